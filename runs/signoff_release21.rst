Sign-off of release 2.1
=======================

This record is of the first release run at ``bfcde94``. The layout of ``02d7743``, with the core tree trimmed
nearer its plan, gave ``SIGNOFF PASS`` with and without the release bars (``runs/release.rst``, ``runs/grades.rst``).

``make -j2 signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/fcp1200_release21.toml --record`` on the
layout in ``build/fcp1200_release21`` in the release clone at ``bfcde94`` (``runs/release.rst``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  frozen       7 of 7 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  electrical   25 of 25 items passed, 372 s
   PASS  parasitics   3 of 3 items passed, 373 s
   PASS  corners      17 of 17 items passed, 378 s
   PASS  slack        96 of 96 items passed, 380 s
   PASS  crossings    19 of 19 items passed, 386 s
   PASS  macros       15 of 15 items passed, 513 s
   PASS  power        7 of 7 items passed, 604 s
   ERROR coverage     1 of 2 items passed, 647 s
   PASS  routing      6 of 6 items passed, 683 s
   PASS  bench        19 of 19 items passed, 693 s
   PASS  ir           2 of 2 items passed, 695 s
   ERROR mutants      0 of 1 items passed, 695 s
   PASS  drc          3 of 3 items passed, 713 s
   PASS  gatesim      24 of 24 items passed, 714 s
   PASS  rtl          7 of 7 items passed, 1139 s
   PASS  constrained  33 of 33 items passed, 1512 s
   PASS  clocks       32 of 32 items passed, 1512 s
   PASS  exceptions   3 of 3 items passed, 1512 s
   PASS  sdc          46 of 46 items passed, 1513 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fcp1200_release21 (not signed off): 27 passed; failed: coverage, mutants; not applicable: antenna, rebuilt, levels, faults, record

Coverage and mutants failed only because ECO 2's ``enable_in_traffic`` run, in the configuration's extra bench,
cannot aim at 833.33 ps ("no request and SOF edges put the ENABLE write 0 core cycles after the first beat"), as
``make release-runs`` had found; the design's own bench passed. ``9c4d3d9`` leaves the run out of the grade's
extra bench, and ``signoff run signoff/fcp1200_release21.toml --only coverage,mutants`` on the same layout then
gave PASS on both (coverage 96.1% of lines and 95.4% of branches, mutants 2 of 2 items with the four survivors of release 1.4).

Main figures: setup slack +31.2 ps and hold slack +10.8 ps, 60,792 cells placed, 70.2 mW (55.2 mW SRAMs,
estimate), static IR drop 2.14%, port skew 12.9 ps. The project's checks (``make checks-release21``) passed scan
shift, four-state reset, SLVT share, chains, the rate switch and the spare cells, and failed the scan capture
check (as release 1.4), the core insertion delay (369.5 ps flow, 371.5 ps sign-off, against 350 ps within
12.5 ps) and the link clock stage (the rate buffer of ``lnk32_clk`` moved 0.27 um); ``tb/pending`` lists all three.
