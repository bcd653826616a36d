Sign-off of the release 1.1 layout
==================================

``make signoff SIGNOFF_ARGS="-j 10 --record"`` at commit ``7db3912`` judged the layout in ``build/fcp``. The flow's
stages were current (the same scripts had built the layout from synthesis on, and only the views and the
picture ran again), and the sign-off command took 37 minutes: ``SIGNOFF PASS`` against the four-mode limits,
28 checks passed and none open. The project's checks then passed on the same layout, and ``make check-views``
read every view back, capture's included.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  routing      6 of 6 items passed, 791 s
   PASS  parasitics   3 of 3 items passed, 932 s
   PASS  electrical   25 of 25 items passed, 933 s
   PASS  slack        96 of 96 items passed, 942 s
   PASS  corners      17 of 17 items passed, 946 s
   PASS  coverage     3 of 3 items passed, 951 s
   PASS  crossings    16 of 16 items passed, 958 s
   PASS  bench        19 of 19 items passed, 1047 s
   PASS  macros       15 of 15 items passed, 1106 s
   PASS  power        7 of 7 items passed, 1194 s
   PASS  gatesim      24 of 24 items passed, 1412 s
   PASS  ir           2 of 2 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 1705 s
   PASS  rtl          7 of 7 items passed, 2084 s
   PASS  exceptions   3 of 3 items passed, 2205 s
   PASS  constrained  33 of 33 items passed, 2205 s
   PASS  clocks       32 of 32 items passed, 2205 s
   PASS  sdc          46 of 46 items passed, 2206 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_scan: PASS
   check_xprop: PASS
   check_slvt: PASS
   check_chains: PASS
   check_rate_switch: PASS
   check_clocks: PASS

========================================= ==============================================
Figure (sign-off unless a check is named) release 1.1 layout (``build/fcp``)
========================================= ==============================================
setup slack, worst                        +42.8 ps (func64 and func32 at SS)
hold slack, worst                         +3.4 ps (shift and capture at TT)
setup / hold slack in capture             +610.4 ps at SS / +3.4 ps at TT
static IR drop, VDD / VSS                 1.90% / 1.63%, at ``u_desc.u_macro``
power, workload                           61.2 mW, 48.9 mW of it in the SRAMs (estimate)
placed cells / cell area                  47,080 / 7,241.6 um2
hold buffers                              1,210
signal wire / vias                        396,026 um / 516,297
die                                       277.40 x 126.09 um, 34,977 um2
core / link insertion at SS               351.9 / 414.4 ps on the flow's extraction, 355.1 / 415.4 ps
                                          on sign-off's (``make check-clocks``)
worst skew                                22.1 ps, core at SS (``make check-clocks``)
link root duty-cycle distortion           1.50 ps lnk64_clk, 3.81 ps lnk32_clk, at SS (``make duty-cycle``)
========================================= ==============================================

Against the layout of release 1.0 (``signoff_final.rst``), setup is 14.2 ps lower, from one core path whose
launch and capture hang on different leaves of the new tree, and the 210 further hold buffers serve paths
between the trees in shift and capture (``hold_buffers.rst``). Power, IR drop and wire length moved by under
2%.
