Sign-off of release 2.2
=======================

``make signoff-2.2 SIGNOFF_ARGS=--record`` ran ``signoff run signoff/fcp1200_release21.toml --record`` on the
layout in ``build/fcp1200_release21`` in the working build at ``60324d5``, whose RTL, bench and layout scripts are
those of the release run (``runs/release.rst``). It passed every check and wrote the configuration's figures into
``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  frozen       7 of 7 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 483 s
   PASS  electrical   25 of 25 items passed, 485 s
   PASS  slack        96 of 96 items passed, 492 s
   PASS  corners      17 of 17 items passed, 492 s
   PASS  crossings    19 of 19 items passed, 760 s
   PASS  macros       15 of 15 items passed, 810 s
   PASS  coverage     3 of 3 items passed, 849 s
   PASS  bench        19 of 19 items passed, 895 s
   PASS  gatesim      24 of 24 items passed, 915 s
   PASS  drc          3 of 3 items passed, 924 s
   PASS  routing      6 of 6 items passed, 942 s
   PASS  power        7 of 7 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  rtl          7 of 7 items passed, 1424 s
   PASS  constrained  33 of 33 items passed, 1834 s
   PASS  exceptions   3 of 3 items passed, 1835 s
   PASS  clocks       32 of 32 items passed, 1835 s
   PASS  sdc          46 of 46 items passed, 1835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcp1200_release21: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Main figures: setup slack +5.3 ps and hold slack +13.6 ps over the four modes at SS, TT and FF (estimates where a
path touches an SRAM), 67,851 cells placed (54,802 synthesized), power 73.3 mW on the workload (55.2 mW of it the
SRAMs, estimate), static IR drop 2.15%, port skew 20.2 ps, coverage 95.9% of lines and 95.5% of branches, and the
mutants check with 29 of 30 over all modules and 15 of 20 in control logic (survivors in ``tb/README.rst``). The
frozen check held ports, pins, their order, the outline and the M8/V8/M9 mesh to release 1.2's final DEF.

The first layout of this release met setup by +1.1 ps on the flow's extraction after its timing ECO, and the
sign-off command read it at -3.6 ps (``signoff run --only slack,electrical``), with nine endpoints from
``xbar_ready`` to the output register missing by 12.0 ps in all. The timing ECO now also repairs setup paths under
a floor of 10 ps (``RELEASE_SETUP_FLOOR`` in ``flow/releases.mk``). On the same routed layout it took the flow's
worst setup from -6.9 ps before the ECO to +9.5 ps, with 4,792 hold buffers for the 10 ps hold floor, and the
sign-off command then read +5.3 ps.

The sign-off command's mean clock arrivals at SS, which the integration notes ask you to balance to:

========== ======== ==================
Clock      Mode     Mean arrival (ps)
========== ======== ==================
core_clk   func64   352.5
lnk64_clk  func64   429.5
lnk32_clk  func32   429.3
mgmt_clk   func64   131.6
scan_clk   shift    507.4
========== ======== ==================

The project's checks that followed (``make checks-release21``) all passed: scan shift and capture, four-state
reset, SLVT share, chains, rate switch (23.4 ns, shortest link root phase 1.176 ns), link duty-cycle distortion
from the pins to the link root of 1.61, 0.70 and 0.16 ps for ``lnk64_clk`` and 3.89, 2.12 and 1.37 ps for
``lnk32_clk`` at SS, TT and FF (limits 2 and 5 ps), clock targets (core 350.1 ps on the flow's extraction, 352.5 ps
in sign-off; worst skew 35.7 ps, core at func64 FF), link clock stage, spare cells (1,222 in 115 groups) and the
places table.
