Sign-off of release 1.5
=======================

``make signoff-1.5 SIGNOFF_ARGS=--record`` ran ``signoff run signoff/fcp_release14.toml --record`` on the layout
in ``build/fcp_release14`` in the working build at ``087978e``. The bench of ``5fd35d4``, whose testbench files are
those of the release run (``runs/release.rst``), was written into the build folder while it ran, and the bench,
coverage and mutants checks read it. It passed every check and wrote the configuration's figures into
``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  frozen       7 of 7 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 350 s
   PASS  crossings    19 of 19 items passed, 471 s
   PASS  electrical   25 of 25 items passed, 484 s
   PASS  parasitics   3 of 3 items passed, 486 s
   PASS  slack        96 of 96 items passed, 492 s
   PASS  corners      17 of 17 items passed, 492 s
   PASS  macros       15 of 15 items passed, 604 s
   PASS  coverage     3 of 3 items passed, 720 s
   PASS  bench        19 of 19 items passed, 720 s
   PASS  routing      6 of 6 items passed, 822 s
   PASS  drc          3 of 3 items passed, 892 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 1024 s
   PASS  power        7 of 7 items passed, 1043 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  rtl          7 of 7 items passed, 1376 s
   PASS  constrained  33 of 33 items passed, 1782 s
   PASS  clocks       32 of 32 items passed, 1783 s
   PASS  exceptions   3 of 3 items passed, 1783 s
   PASS  sdc          46 of 46 items passed, 1783 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcp_release14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Main figures: setup slack +29.4 ps and hold slack +17.3 ps over the four modes at SS, TT and FF (estimates where a
path touches an SRAM), 66,247 cells placed (54,201 synthesized), power 64.7 mW on the workload (48.9 mW of it the
SRAMs, estimate), static IR drop 1.91%, port skew 12.1 ps, coverage 96.5% of lines and 96.1% of branches, and the
mutants check with 30 of 30 over all modules and 15 of 20 in control logic (survivors in ``tb/README.rst``). The
frozen check held ports, pins, their order, the outline and the M8/V8/M9 mesh to release 1.2's final DEF. The
timing ECO stage repaired hold below its 10 ps floor with 5,138 hold buffers; setup was above its 10 ps floor on
the flow's extraction (+17.9 ps).

The sign-off command's mean clock arrivals at SS, which the integration notes ask you to balance to:

========== ======== ==================
Clock      Mode     Mean arrival (ps)
========== ======== ==================
core_clk   func64   354.7
lnk64_clk  func64   425.1
lnk32_clk  func32   425.0
mgmt_clk   func64   138.8
scan_clk   shift    505.7
========== ======== ==================

The project's checks that followed (``make checks-release14``) all passed: scan shift and capture, four-state
reset, SLVT share, chains, rate switch (23.4 ns, shortest link root phase 1.176 ns), link duty-cycle distortion
from the pins to the link root of 1.20, 0.65 and 0.29 ps for ``lnk64_clk`` and 3.58, 2.13 and 1.52 ps for
``lnk32_clk`` at SS, TT and FF (limits 2 and 5 ps), clock targets (core 356.3 ps on
the flow's extraction, 354.7 ps in sign-off; worst skew 20.7 ps, link at func64), link clock stage, spare cells
(1,144 in 108 groups) and the places table.
