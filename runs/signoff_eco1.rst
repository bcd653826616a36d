Sign-off of the ECO layout
==========================

``make signoff SIGNOFF_ARGS=--record`` on the files of commit ``12866bc`` judged the ECO layout in
``build/fcp_eco1``, whose database ``make eco1`` had built from the release 1.1 database in ``build/fcp``. The
make run started at 03:05, and the sign-off command ran from about 03:09 to 03:41: ``SIGNOFF PASS`` on
``signoff/fcp_eco1.toml`` in func64, func32, shift and capture, 29 checks passed and none open. The record check
wrote the run's 22 main figures to ``runs/signoff.csv`` under ``fcp_eco1``. The project's checks then passed on
the ECO layout, and ``make eco-runs`` gave the outcomes of ``runs/eco1_runs.rst``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 272 s
   PASS  frozen       10 of 10 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 570 s
   PASS  crossings    16 of 16 items passed, 572 s
   PASS  electrical   25 of 25 items passed, 586 s
   PASS  parasitics   3 of 3 items passed, 591 s
   PASS  slack        96 of 96 items passed, 603 s
   PASS  corners      17 of 17 items passed, 606 s
   PASS  coverage     3 of 3 items passed, 630 s
   PASS  bench        19 of 19 items passed, 1004 s
   PASS  routing      6 of 6 items passed, 1041 s
   PASS  macros       15 of 15 items passed, 1117 s
   PASS  power        7 of 7 items passed, 1134 s
   PASS  gatesim      24 of 24 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1323 s
   PASS  ir           2 of 2 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1411 s
   PASS  constrained  33 of 33 items passed, 1919 s
   PASS  clocks       32 of 32 items passed, 1920 s
   PASS  exceptions   3 of 3 items passed, 1920 s
   PASS  sdc          46 of 46 items passed, 1920 s
   PASS  rtl          7 of 7 items passed, 1946 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_scan: PASS
   check_xprop: PASS
   check_slvt: PASS
   check_chains: PASS
   check_rate_switch: PASS
   check_clocks: PASS

The frozen table held every item to release 1.1's layout: no change of ports, pins, pin order or outline, of the
placement of any start cell, of the clock tree (its 16 new sinks are the listed exception), or of M8, V8 and M9.
Its figures were 44 cells added, none removed, 7 resized, none moved and 121 nets routed again, within the
goals of 88, 0 and 176. The mutants check caught 30 of 30 over all modules and 16 of 20 in control logic, and
proved one of each equivalent: the two survivors of release 1.1 in the credit manager, whose states the credit
take has made unreachable. Equivalence of the layout's netlist with the resynthesized netlist passed in 570 s.

========================================= ==============================================
Figure (sign-off unless a check is named) ECO layout (``build/fcp_eco1``)
========================================= ==============================================
setup slack, worst                        +42.8 ps (func64 and func32 at SS)
hold slack, worst                         +3.4 ps (shift and capture at TT)
setup / hold slack in capture             +610.4 ps at SS / +3.4 ps at TT
static IR drop, VDD / VSS                 1.90% / 1.63%, at ``u_desc.u_macro`` (estimate)
power, workload at TT                     61.2 mW (estimate)
placed standard cells, cell area          47,124, 7,249.3 um2
insertion delay at SS, core / link        355.2 ps / 415.4 ps (``check_clocks``, sign-off arrivals)
worst skew                                22.1 ps, core at SS (``check_clocks``)
longest scan chain                        1,278 flops of 8 chains (``check_chains``, ``check_scan``)
SLVT share                                2.93% (``check_slvt``)
========================================= ==============================================

``make check-views`` then read every hand-off view of the ECO back from ``build/fcp_eco1/views`` and compared it
with the layout: 7 passed, 0 failed, in 2.5 minutes.
