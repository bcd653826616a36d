Sign-off of the 1,200 MHz grade
===============================

The grade's sign-off run is the one that ``make signoff`` made at commit ``a57d460`` in a clean clone with an
empty build folder (``runs/release.rst``, Release 2.0). The clone rebuilt the grade from release 1.2's sources
with the grade's patch to its final layout in ``build/fcp1200``, and ``signoff run signoff/fcp1200.toml --record``
ran on it from 14:09 to 14:49 (40 minutes). The layout is the adopted layout 2 of ``runs/fcp1200_layout.rst``,
rebuilt: the 22 figures that the run wrote under ``fcp1200`` in ``runs/signoff.csv`` equal, digit for digit, those
that an earlier run on layout 2 had written on another machine.

Verdict
-------

``SIGNOFF PASS`` in func64, func32, shift and capture: 28 checks passed and none open. The clone has no copy of
the locked files beside it, so the lock was not compared there; the release run on the same layout compared it
(``runs/release.rst``). The record check writes figures under ``--record`` and compares nothing.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 94 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  size         2 of 2 items passed, 134 s
   PASS  structure    7 of 7 items passed, 156 s
   PASS  design       14 of 14 items passed, 336 s
   PASS  frozen       7 of 7 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  lvs          7 of 7 items passed, 645 s
   PASS  parasitics   3 of 3 items passed, 666 s
   PASS  electrical   25 of 25 items passed, 667 s
   PASS  slack        96 of 96 items passed, 682 s
   PASS  corners      17 of 17 items passed, 686 s
   PASS  crossings    16 of 16 items passed, 702 s
   PASS  coverage     3 of 3 items passed, 816 s
   PASS  macros       15 of 15 items passed, 883 s
   PASS  bench        19 of 19 items passed, 1037 s
   PASS  routing      6 of 6 items passed, 1206 s
   PASS  gatesim      24 of 24 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1401 s
   PASS  power        7 of 7 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1465 s
   PASS  ir           2 of 2 items passed, 1618 s
   PASS  rtl          7 of 7 items passed, 2067 s
   PASS  constrained  33 of 33 items passed, 2415 s
   PASS  clocks       32 of 32 items passed, 2415 s
   PASS  exceptions   3 of 3 items passed, 2415 s
   PASS  sdc          46 of 46 items passed, 2416 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcp1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check held the ports, pins, pin order, outline and the layers M8, V8 and M9 to release 1.2's final DEF
(7 of 7 items, no except entry). The bench check ran the locked workload and the ECO's four runs from the grade's
patched bench. Coverage was 96.4% of lines and 95.4% of branches, and the mutants were killed 30 of 30 and 16 of
20 among the control mutants, the same four survivors as release 1.2 (``tb/README.rst``). The sign-off notes that
paths through the SRAMs, their power and the IR drop are estimates, since the SRAM views are typical only.

Project checks
--------------

``make checks-fcp1200`` ran in the same target after the sign-off run, on ``build/fcp1200/6_2_eco.def`` and its
netlist, and every check passed:

============================ ==================================================================================
Check                        Result
============================ ==================================================================================
Scan shift                   8 chains, the longest 1,341 flops, shifted through in 1,550 cycles, none failing
Scan capture                 8 patterns, 68,928 of 73,312 flop bits compared (94.0%), 0 mismatches
Four-state reset             0 of 36 control output bits unknown after reset
SLVT share                   1,476 of 46,903 cells, 3.15% (limit 32%)
Chains                       8 chains of 9,164 flops, at most 1,341, one domain each, no problem
Rate switch                  5 switches on the grade's netlist, 13.97 ns, link root phases at least 1.176 ns
Clock targets                core 353.1 ps (flow) and 355.6 ps (sign-off), link 428.2 and 430.5 ps, worst skew
                             14.3 ps, distortion 1.44 ps ``lnk64_clk`` and 3.78 ps ``lnk32_clk``; no miss
Link clock stage             19 cells and 10 nets equal to release 1.2's final DEF, no miss
Spare cells                  99 groups (56 fast), 1,046 cells (2.23%), 21.68 um and 8.77 um, no tie problem
Places table                 430 signal pins and 18 link stage cells equal to release 1.2's final DEF
============================ ==================================================================================

Clock arrivals for the chip
---------------------------

Mean arrival at the registers of each clock, from the sign-off run's own timing (figures
``clock_arrival_*`` of ``build/signoff/fcp1200/report.json``). Balance the chip's trees to these for the grade.
The flow's extraction reads 353.1 ps for the core and 428.2 ps for ``lnk64_clk`` at SS.

=============== ========= ========== ========== ==========
Clock           Mode      SS         TT         FF
=============== ========= ========== ========== ==========
``core_clk``    func64    355.6 ps   257.6 ps   202.5 ps
``core_clk``    func32    355.6 ps   257.6 ps   202.5 ps
``lnk64_clk``   func64    430.5 ps   304.8 ps   234.1 ps
``lnk32_clk``   func32    430.7 ps   304.8 ps   233.8 ps
``mgmt_clk``    func64    148.4 ps   106.5 ps   83.2 ps
``scan_clk``    shift     510.1 ps   365.5 ps   284.1 ps
``scan_clk``    capture   510.1 ps   365.5 ps   284.1 ps
=============== ========= ========== ========== ==========

Against the plans at SS: the core mean is 5.6 ps over 350 ps (tolerance 12.5 ps), and the link mean is 10.5 ps
over 420 ps (limits 8 ps early and 35.3 ps late). The port registers of each clock lie within 8.4 ps of its mean at
SS (core), against the 41.7 ps that the sign-off allows.

Timing, power and drop
----------------------

Worst setup is +30.4 ps at SS in func64 and func32, from ``xbar_ready`` to the output stage's ``out_info``
register, inside the 338 ps that the crossbar's budget leaves. Worst hold is +4.6 ps at FF in every mode. Setup
in shift and capture is +446.3 ps. No pin breaks a slew or capacitance limit. The workload draws 69.2 mW at TT, of
which the SRAMs take 55.2 mW by the limits' macro powers; release 1.2 drew 61.2 mW. The static drop is 2.14% on
VDD and 1.83% on VSS, at the descriptor SRAM, against 3% per rail. Both figures are estimates, for the reason above.

Both grades side by side
------------------------

``runs/grades.rst`` sets these figures beside release 1.2's, by mode and corner. ``make grade-table`` writes it
after ``make signoff``, from both grades' sign-off reports, final DEFs and clock figures.
