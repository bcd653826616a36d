Release runs
============

Release 1.1
-----------

Both release runs were made at commit ``677a652``, the commit whose message begins "Release 1.1", in a clean
clone with an empty build folder. The release is named by that commit.

``make signoff SIGNOFF_ARGS="-j 7"`` built the layout from synthesis through the ECO stage and the GDS in about
19 minutes, then the views, the picture and the duty-cycle figures, ran the sign-off command (72 minutes,
``SIGNOFF PASS`` against the four-mode limits, 29 checks passed, none open) and then the project's checks on the
final layout, which all passed: about 96 minutes in all, with the run below sharing the machine from its
twentieth minute. Its final DEF is byte for byte the DEF of ``build/fcp`` that ``signoff_release11.rst``
records, and its record check found every main figure within 2% of ``runs/signoff.csv`` (24 of 24). Every
figure of its report equals that of the recorded run but the RTL simulation's run time.

.. code-block:: text

   SIGNOFF PASS fcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_scan: PASS
   check_xprop: PASS
   check_slvt: PASS
   check_chains: PASS
   check_rate_switch: PASS
   check_clocks: PASS

``signoff run signoff/fcp.toml -D build=build/fcp --release -j 6`` applied the release bars to the same layout
once its GDS was written (77 minutes):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  lvs          7 of 7 items passed, 293 s
   PASS  equiv        6 of 6 items passed, 670 s
   PASS  crossings    16 of 16 items passed, 1127 s
   PASS  power        7 of 7 items passed, 1574 s
   PASS  coverage     3 of 3 items passed, 1657 s
   PASS  electrical   25 of 25 items passed, 1769 s
   PASS  parasitics   3 of 3 items passed, 1771 s
   PASS  slack        96 of 96 items passed, 1778 s
   PASS  corners      17 of 17 items passed, 1778 s
   PASS  macros       15 of 15 items passed, 1960 s
   PASS  bench        19 of 19 items passed, 1961 s
   PASS  ir           2 of 2 items passed, 2052 s
   PASS  routing      6 of 6 items passed, 2098 s
   PASS  gatesim      24 of 24 items passed, 2823 s
   PASS  drc          3 of 3 items passed, 3115 s
   PASS  mutants      2 of 2 items passed, 3342 s
   PASS  rtl          7 of 7 items passed, 3524 s
   PASS  exceptions   3 of 3 items passed, 4606 s
   PASS  constrained  33 of 33 items passed, 4606 s
   PASS  clocks       32 of 32 items passed, 4607 s
   PASS  sdc          46 of 46 items passed, 4608 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` passed at the same commit in another clean clone with an empty ``HOME`` (exit 0, 17 minutes). Its
lock check found no locked limits to compare there and was not applicable; the two runs above passed it.

Release 1.0
-----------

Both release runs were made at commit ``d7a7549``. The release is named by that commit.

``make signoff SIGNOFF_ARGS="-j 6"`` ran in a clean clone of that commit, with an empty build folder. It built
the layout from synthesis through the ECO stage, the GDS, the views, the picture and the duty-cycle figures in
about 14 minutes, ran the sign-off command (65 minutes, ``SIGNOFF PASS``, 29 checks passed, none open) and then
the project's checks on the final layout, which all passed, about 80 minutes in all on six threads. Its final DEF is byte for byte the DEF of
``build/fcp4`` that the recorded sign-off run judged (``signoff_final.rst``), and its record check found every
main figure within 2% of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS fcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_scan: PASS
   check_xprop: PASS
   check_slvt: PASS
   check_chains: PASS
   check_rate_switch: PASS
   check_clocks: PASS

``signoff run signoff/fcp.toml -D build=build/fcp4 --release -j 6`` applied the release bars to the same layout
(64 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 903 s
   PASS  crossings    11 of 11 items passed, 905 s
   PASS  routing      6 of 6 items passed, 1045 s
   PASS  parasitics   3 of 3 items passed, 1190 s
   PASS  electrical   19 of 19 items passed, 1190 s
   PASS  slack        69 of 69 items passed, 1195 s
   PASS  corners      14 of 14 items passed, 1196 s
   PASS  bench        19 of 19 items passed, 1266 s
   PASS  coverage     3 of 3 items passed, 1556 s
   PASS  power        7 of 7 items passed, 1851 s
   PASS  macros       15 of 15 items passed, 1920 s
   PASS  ir           2 of 2 items passed, 2078 s
   PASS  gatesim      24 of 24 items passed, 2208 s
   PASS  drc          3 of 3 items passed, 2493 s
   PASS  rtl          7 of 7 items passed, 2538 s
   PASS  mutants      2 of 2 items passed, 2728 s
   PASS  constrained  26 of 26 items passed, 3848 s
   PASS  clocks       27 of 27 items passed, 3848 s
   PASS  exceptions   3 of 3 items passed, 3848 s
   PASS  sdc          36 of 36 items passed, 3848 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, f

==================================== ============================ ============================
Figure                               ``make signoff``, clean      ``--release``
==================================== ============================ ============================
verdict                              ``SIGNOFF PASS``             ``SIGNOFF PASS``
setup slack, worst                   +57.0 ps                     +57.0 ps
hold slack, worst                    +3.5 ps                      +3.5 ps
static IR drop, VDD                  1.90%                        1.90%
power, workload                      61.2 mW (estimate)           61.2 mW (estimate)
placed cells                         46,906                       46,906
==================================== ============================ ============================

The release bars leave out the extra benches, and no fault of the project's own is listed, so ``faults`` has
nothing to judge in either run. The SRAM figures rest on typical-only views and the specification's macro
powers and are estimates.
