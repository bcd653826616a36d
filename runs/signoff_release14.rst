Sign-off of release 1.4
=======================

This record is of the first release run at ``bfcde94``. The layout of ``02d7743``, with the core tree trimmed
nearer its plan, gave ``SIGNOFF PASS`` with and without the release bars (``runs/release.rst``, ``runs/grades.rst``).

``make -j2 signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/fcp_release14.toml --record`` on the layout in
``build/fcp_release14`` in the release clone at ``bfcde94`` (``runs/release.rst``). It passed every check and wrote
the configuration's figures into ``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  frozen       7 of 7 items passed, 149 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 396 s
   PASS  electrical   25 of 25 items passed, 396 s
   PASS  corners      17 of 17 items passed, 399 s
   PASS  slack        96 of 96 items passed, 399 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  macros       15 of 15 items passed, 516 s
   PASS  crossings    19 of 19 items passed, 558 s
   PASS  bench        19 of 19 items passed, 582 s
   PASS  power        7 of 7 items passed, 588 s
   PASS  routing      6 of 6 items passed, 641 s
   PASS  coverage     3 of 3 items passed, 688 s
   PASS  drc          3 of 3 items passed, 713 s
   PASS  ir           2 of 2 items passed, 718 s
   PASS  gatesim      24 of 24 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 831 s
   PASS  rtl          7 of 7 items passed, 1209 s
   PASS  exceptions   3 of 3 items passed, 1718 s
   PASS  constrained  33 of 33 items passed, 1718 s
   PASS  clocks       32 of 32 items passed, 1718 s
   PASS  sdc          46 of 46 items passed, 1719 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcp_release14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Main figures: setup slack +43.9 ps and hold slack +16.1 ps over the four modes at SS, TT and FF (estimates where a
path touches an SRAM), 60,829 cells placed (49,217 synthesized), power 62.5 mW on the workload (48.9 mW of it the
SRAMs, estimate), static IR drop 2.30%, port skew 21.8 ps, coverage 96.1% of lines and 95.4% of branches, and the
mutants check with 30 of 30 over all modules and 16 of 20 in control logic, the four survivors of
``runs/repairs.rst``. The frozen check held ports, pins, their order, the outline and the M8/V8/M9 mesh to release
1.2's final DEF. The timing ECO stage of the layout repaired hold below its 10 ps floor with about 4,700 hold
buffers before sign-off (``runs/release14_layout.rst``).

The project's checks that followed (``make checks-release14``) passed scan shift, the clock targets (core
361.2 ps on the flow's extraction), the link clock stage and the spare cells, and failed the scan capture check on
the rate mux's registers without reset (``tb/pending``, ``capture-rate-mux``). Make stopped that group at the
capture check, so the four-state reset, SLVT share, chains and rate switch checks were run afterwards in the same
clone with ``make -k checks-release14``: all four passed, and the capture check failed again as before.
