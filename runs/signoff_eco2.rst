Sign-off of release 1.3
=======================

Release 1.3's sign-off run is the one that ``make signoff`` made at commit ``35ed3c3`` in a clean clone with an
empty build folder (``runs/release.rst``, Release 1.3). The clone rebuilt release 1.1's layout and release 1.2's
ECO byte for byte, then ECO 2 on it; its final DEF (SHA-256 ``6e8df2e4...``) is byte for byte that of the adopted
layout of ``runs/eco2_layout.rst``. ``signoff run signoff/fcp_eco2.toml --record`` ran on it from about 22:47 to
23:31 (45 minutes), after the 1,200 MHz grade's run under the same lock file.

Verdict
-------

``SIGNOFF FAIL``: 28 checks passed, and the equivalence check failed. Release 1.3 is therefore not signed off.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 67 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 272 s
   PASS  frozen       10 of 10 items passed, 337 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  parasitics   3 of 3 items passed, 540 s
   PASS  electrical   25 of 25 items passed, 541 s
   PASS  slack        96 of 96 items passed, 549 s
   PASS  corners      17 of 17 items passed, 550 s
   PASS  crossings    16 of 16 items passed, 620 s
   PASS  coverage     3 of 3 items passed, 848 s
   PASS  macros       15 of 15 items passed, 902 s
   PASS  routing      6 of 6 items passed, 1035 s
   PASS  power        7 of 7 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1179 s
   PASS  bench        19 of 19 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 1285 s
   PASS  ir           2 of 2 items passed, 1294 s
   PASS  mutants      2 of 2 items passed, 1390 s
   PASS  rtl          7 of 7 items passed, 1988 s
   PASS  constrained  33 of 33 items passed, 1988 s
   PASS  clocks       32 of 32 items passed, 1989 s
   PASS  exceptions   3 of 3 items passed, 1989 s
   PASS  sdc          46 of 46 items passed, 1990 s
   FAIL  equiv        5 of 6 items passed, 2695 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fcp_eco2 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

The failing item:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 2695 s
           fail registers: 1347 of 9286 registers' next states differ from the synthesised netlist:
                u_decoder.g_slot[0].value[0], ... and 1342 more
           note: 18 registers of the final netlist have no partner: u_decoder.sorted_tail[0], ... and 13 more

Every point that it did not prove lies in the link-side frame decoder, which ECO 2 does not change: 1,315
registers differ (1,064 ``g_slot`` values, 128 ``part_word``, 110 ``sorted_tail``, 8 ``lane_byte``, 5
``term_beat``), 32 ``crc`` registers are unmatched, 32 ``g_slot`` values undecided, and 18 ``sorted_tail``
registers have no partner. The outputs (196 of 196), clocks, resets and macro inputs (1,191 of 1,191) were all
proved equal.

Diagnosis
---------

The check compares the final netlist with ``files.synth``, the synthesis of the twice-patched RTL. ECO 2 keeps
release 1.2's decoder cell for cell: simulating release 1.2's routed netlist and release 1.3's on the same 4,096
random values of every register, macro output and input gave every register outside the patch's 1,330 changed
endpoints the same next-state values. The new synthesis, though, built the decoder differently from release 1.2's
(it names 128 ``sorted_tail`` registers ``$_DFF_P_`` where release 1.2 has ``$_SDFF_PP0_``, with the synchronous
reset outside the register), so the register-by-register comparison of the decoder has nothing like to compare.
The same check passed (6 of 6, 9,197 registers) on an earlier trial layout of the same patch with the same
synthesized netlist (``runs/runs.csv``, ``eco2_route_trial3``), whose decoder was also release 1.2's, so the
outcome depends on how the check pairs registers, not on a change of function. This was not found before the
release run because the adopted layout's trial sign-off was stopped after its frozen check, to leave memory to the release run.

The fix is to give the sign-off a ``files.synth`` that matches the layout: release 1.2's synthesized netlist with
the same netlist patch applied (the cones that ``scripts/eco2_netlist.py`` carries, written as a netlist), so that
the equivalence check compares like with like and the RTL check proves that netlist against the twice-patched RTL.
It was not made in this session.

Other figures
-------------

=================================== =========================================
Figure                              Value
=================================== =========================================
Setup, worst of every mode at SS    +33.0 ps
Hold, worst of every mode at FF     +4.4 ps
Core insertion at SS (sign-off)     358.0 ps (target 350 +- 14.1 ps)
Link insertion at SS, func64/func32 415.9 ps, 416.1 ps
Cells added, removed (goals)        3,863 (at most 4,700), 1,908 (at most 1,908)
Nets routed again (goals)           8,905 (at most 14,000)
Kept cells moved, resized           0, 0
Power, workload (estimate)          61.8 mW
Static IR drop (estimate)           VDD 1.90%, VSS 1.63%
Coverage, lines and branches        96.4%, 95.6%
Mutants, all and control            30 of 30, 16 of 20
DRC, router violations              0, 0
=================================== =========================================

SRAM paths, power and IR drop are estimates on the SRAMs' typical-only views. The frozen check held ports, pins,
pin order, outline, placement, clock tree and M8, V8 and M9 to release 1.2's final DEF with the generated except
list (10 of 10 items). The bench ran the locked workload with ECO 1's and ECO 2's eight runs on the twice-patched
bench (19 of 19).
