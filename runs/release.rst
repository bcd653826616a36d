Release runs
============

Releases 1.5 and 2.2
--------------------

The layouts of releases 1.5 and 2.2 were made in the working build from ``1d18b91``'s sources, and their timing
ECO stages ran again with the setup floor of ``087978e`` (``runs/forward_repairs.rst``).
``make signoff-1.5 SIGNOFF_ARGS=--record`` and ``make signoff-2.2 SIGNOFF_ARGS=--record`` then ran one after the
other in that build, gave ``SIGNOFF PASS`` on both configurations (29 checks each) and wrote their figures into
``runs/signoff.csv``, and every project check passed after each (``runs/signoff_release15.rst``,
``runs/signoff_release22.rst``). ``make release-runs`` passed in the same build with the bench of ``5fd35d4``
(57 outcomes as expected, the two new runs failing on release 1.4's RTL), ``make release-runs-fails`` refused
release 1.3's RTL, and ``make prove-buffer-four``, ``make prove-buffer-four-fails`` and
``make prove-room-release14`` passed.

The release run was made at ``b91c19a`` in a clean clone with a link to the locked files beside it, so that the lock
was compared. Its build folder was seeded with the working build's folders of the frozen chain and both grades
(``build/fcp``, ``build/fcp_eco1``, ``build/fcp_release14``, ``build/fcp1200_release21``), which the same committed
scripts had made, and make skipped every layout stage whose inputs were unchanged. ``make -j2 signoff
SIGNOFF_ARGS=--release`` ran from 22:30 to 23:40:

.. code-block:: text

   SIGNOFF PASS fcp_release14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fcp1200_release21: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the locked files (0 of 44 missing or changed), and the record check found all 24 figures of
each within their bounds of the ``--record`` runs. Every project check of ``make checks-release14`` and
``make checks-release21`` passed after its sign-off, and ``make signoff`` exited 0. At a release the extra bench is
not counted, and the mutants and coverage bars held on the design's own bench alone: 29 of 30 and 15 of 20 mutants,
95.6% of lines and 94.6% of branches on release 1.5, and 28 of 30 and 15 of 20, 95.0% and 94.0% on release 2.2
(survivors in ``tb/README.rst``). ``make grade-table`` then wrote ``runs/grades.rst`` from these reports.
``make views`` and ``make check-views`` passed in the working build on the same layouts; they were not run in the
release clone.

CI (``.ci/run`` with an empty ``HOME``) passed at ``b91c19a`` in another clean clone while the release run went on
(exit 0, 19 minutes 39 seconds, with both on the machine).

The commits after ``b91c19a`` change documents and run records, the release names in the grade table's headings,
and a comment and a message in ``flow/releases.mk``; no stage's inputs.

Releases 1.4 and 2.1
--------------------

The release run of releases 1.4 and 2.1 was made at ``02d7743`` in a clean clone with a link to the locked files
beside it, so that the lock was compared. Its build folder was seeded with the frozen chain's folders
(``build/fcp``, ``build/fcp_eco1``) of the earlier release clone, which the same committed scripts had made, and
make skipped them. ``make eco1`` and ``make -j2 signoff SIGNOFF_ARGS=--record`` ran from 13:49 to 14:58 and built
both grades from their sources:

.. code-block:: text

   SIGNOFF PASS fcp_release14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcp1200_release21: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check of ``make checks-release14`` and ``make checks-release21`` passed after its sign-off (scan
shift and capture, four-state reset, SLVT share, chains, rate switch, clock targets, link clock stage, spare cells
and the places table), and ``make signoff`` exited 0. The run wrote the figures of both configurations into
``runs/signoff.csv``. Both final DEFs are byte for byte those of the trial layouts in ``runs/core_trim.rst``.

``signoff run --release`` then ran on each grade's layout in the same clone, one after the other, from 15:31 to
16:39:

.. code-block:: text

   SIGNOFF PASS fcp_release14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fcp1200_release21: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the locked files (none missing or changed), and the record check found all 24 figures of
each within their bounds. At a release the extra bench is not counted, and the mutants and coverage bars held on
the design's own bench alone (30 of 30 and 16 of 20 mutants, 97.0% of lines and branches, on both grades).
``make grade-table`` then wrote ``runs/grades.rst`` from these reports. ``make check-views`` was not run in this
clone. ``make release-runs`` and the proofs were not run again, because the RTL, the patches and the bench are
those of ``bfcde94``.

CI (``.ci/run`` with an empty ``HOME``) passed at ``02d7743`` in another clean clone after the release runs
(exit 0, 13 minutes 56 seconds).

First release run
~~~~~~~~~~~~~~~~~

The release runs of releases 1.4 and 2.1 were made at ``bfcde94`` in a clean clone with a link to the locked files
beside it, so that the lock was compared. Its build folder was seeded with the frozen chain's folders
(``build/fcp``, ``build/fcp_eco1``) of the working build of this session, which the same committed scripts had
made; make re-ran each stage whose inputs' content had changed (the frozen chain's timing ECO stage, whose script
gained the hold floor, and whose output was unchanged, so ECO 1's stages were skipped) and built both grades from
their sources. ``make eco1`` ran first in the same clone, then ``make -j2 signoff SIGNOFF_ARGS=--record``, from
10:12 to 11:43. Both layouts' timing ECO stages repaired hold below 10 ps (about 4,700 hold buffers each).

.. code-block:: text

   SIGNOFF PASS fcp_release14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fcp1200_release21 (not signed off): 27 passed; failed: coverage, mutants; not applicable:
   antenna, rebuilt, levels, faults, record

Release 2.1 failed coverage and mutants on ECO 2's ``enable_in_traffic`` in its extra bench, which cannot aim at
833.33 ps. With it left out (``9c4d3d9``), ``signoff run signoff/fcp1200_release21.toml --only coverage,mutants``
on the same layout passed both (``runs/signoff_release21.rst``). The run wrote 44 figures of the two
configurations into ``runs/signoff.csv``. The project's checks after each sign-off failed scan capture on both,
and on release 2.1 the core insertion delay and the link stage (``tb/pending``); on release 1.4 the other checks
passed (the four that make skipped after the capture miss were run with ``make -k checks-release14``).
``signoff run --release`` was not run. After the release run, ``make check-views`` at ``8699469`` in the same clone
read both grades' views back and found the LEF abstracts of releases 1.2, 1.4 and 2.1 the same file.

CI (``.ci/run`` with an empty ``HOME``) failed at ``c1f6a32`` on the coverage check's rise race that ``bfcde94``
fixed, and passed at ``9c4d3d9`` in another clean clone (exit 0, 11 min 19 s), beside the release run's checks.

Two earlier release runs stopped: at ``d861f4b`` release 1.4 failed global route on the link clock crossing of the
rate mux's twins (fixed in ``29bd14e``), and at ``29bd14e`` both layouts and views were built but the frozen chain
stopped because make -j2 started two ECO steps together (fixed in ``a9e252c``); its release 2.1 sign-off failed
hold by 6.05 ps in shift and capture and coverage on a race of the bench's rise checker (both fixed in
``bfcde94``).

Release 1.3
-----------

Release 1.3's release run was made at commit ``35ed3c3`` in a clean clone with an empty build folder, with a link
to the locked files beside it, so that the lock was compared. ``make -j2 signoff SIGNOFF_ARGS=--record`` ran from
21:32 to 23:43 (131 minutes) and exited with an error. It rebuilt release 1.1's final DEF (``d3d38bd1...``) and
release 1.2's (``4ee2d7a7...``) byte for byte, then ECO 2 (``6e8df2e4...``, byte for byte the adopted layout of
``runs/eco2_layout.rst``), and the 1,200 MHz grade (``4f11e4da...``, byte for byte release 2.0's). The grade's
sign-off run took the lock file first, and the base grade's ran after it:

.. code-block:: text

   SIGNOFF PASS fcp1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fcp_eco2 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels,
   faults, record

The equivalence check of release 1.3 found 1,347 registers of the frame decoder unlike the ECO's synthesized
netlist (``runs/signoff_eco2.rst``). The grade's 22 recorded figures equal the committed ones, and the run wrote 22
figures under ``fcp_eco2`` into ``runs/signoff.csv``. The project's checks then all passed: ``make checks-fcp1200``
on the grade, and ``make checks-eco2`` on release 1.3 (scan shift through 8 chains, the longest 1,447 flops, scan
capture with 0 mismatches, four-state reset, SLVT share, chains, the rate switch, the clock targets with core
insertion 356.2 ps on the flow's and 358.0 ps on the sign-off's arrivals, the frozen table against the patch, no
kept cell moved or resized, the unit testbenches, the strict equivalence of the synthesized netlist, 24 ECO run
outcomes as expected, and the proofs). ``signoff run --release`` on ``fcp_eco2.toml`` was not run, because the
sign-off fails. Release 1.3 is not signed off.

CI (``.ci/run`` with an empty ``HOME``) ran at the same commit in another clean clone from 21:32, beside the
release run's layout stages, and passed (exit 0) in 22 minutes 32 seconds. It was not timed on an idle machine.

Release 2.0
-----------

Release 2.0 is the first release of the 1,200 MHz grade. Its release runs were made at commit ``a57d460`` in a
clean clone with an empty build folder, on a machine that had none of the earlier sessions' build folders, so
that both grades were rebuilt from the committed files.

``make -j2 signoff SIGNOFF_ARGS=--record`` ran from 13:31 to 15:35 (124 minutes). It rebuilt release 1.1's layout
through its ECO stage by 13:58 and release 1.2's ECO on it by 14:04, with the CI run below sharing the machine
until 13:55, and the grade's layout in ``build/fcp1200`` by 14:02; the views of both were written by 14:11. The
grade's sign-off run took the lock file first and ran from 14:09 to 14:49, and the base grade's from 14:49 to
15:29. Both gave ``SIGNOFF PASS`` in func64, func32, shift and capture, 28 checks passed and none open, with the
lock not applicable (the clone had no copy of the locked files beside it) and the record check writing
figures: every figure that the two runs wrote into ``runs/signoff.csv``, 22 under ``fcp_eco1`` and 22 under
``fcp1200``, equals the committed one digit for digit, so both layouts were rebuilt as they had been signed off.
The project's checks of both grades, ``make eco-runs`` and ``make prove-room`` then passed, and the target exited
0. The grade's run and its figures are in ``runs/fcp1200_signoff.rst``, and both grades side by side in
``runs/grades.rst``.

.. code-block:: text

   SIGNOFF PASS fcp1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check_scan: PASS
   check_capture: PASS
   check_xprop: PASS
   check_slvt: PASS
   check_chains: PASS
   check_rate_switch: PASS
   check_clocks: PASS
   check_link_stage: PASS
   check_spares: PASS
   release_places: PASS: flow/fcp1200/release12_places.txt holds the places of build/fcp_eco1/6_3_eco1.def
   SIGNOFF PASS fcp_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check_scan: PASS
   check_xprop: PASS
   check_slvt: PASS
   check_chains: PASS
   check_capture: PASS
   check_clocks: PASS
   check_rate_switch: PASS
   eco_runs: PASS
   room_prove: pass, successful proof by k-induction (35 s)
   room_reach: fails as expected, failed assertion fcp_room_props.decided_never (33 s)

The final DEFs' SHA-256 sums, so that a later rebuild can be compared byte for byte:

.. code-block:: text

   d3d38bd14321502503434376d9cab6d9ccf11f629842dfa623c7b26754643d7f  build/fcp/6_2_eco.def (release 1.1)
   4ee2d7a71ca39636071a8dd9c10350cd371b033f347f622b80dae8f28f0a6ee4  build/fcp_eco1/6_3_eco1.def (release 1.2)
   4f11e4da9d5b0bc18b3ef3dfcde8fbb26e444a91810e32ed6a6457f16ac4a29f  build/fcp1200/6_2_eco.def (release 2.0)

The two grades' hand-off LEF abstracts, ``build/fcp_eco1/views/fcp_top.lef`` and
``build/fcp1200/views/fcp_top.lef``, are byte for byte the same (``cmp``).

The first attempt at this commit's parent, ``a5898d3``, ran both sign-off runs side by side with the CI run, and
the machine ran out of memory: the kernel killed the grade's sign-off run, and CI failed because the grade's lock
run judged nothing in a clone without the locked files. ``a57d460`` makes the sign-off runs take one lock file in
turn and runs the grade's lock in CI together with its design description; nothing else changed.

``make check-views`` then read both grades' hand-off views back in the same clone, the grade's first: 7 of 7
checks passed for each (abstract, netlist, parasitics, GDS with its DEF, timing views against the block's port
timing, and each mode's hand-off constraints), in 9 minutes 19 seconds beside the release run below.

After the release run below, the grade's refusal targets ran on the same clone: ``make check-clocks-1200-fails`` (a core tree late on the
sign-off arrivals and a link tree early were refused), ``make check-link-stage-fails`` (a link stage cell moved
by one site was refused) and ``make check-spares-fails`` (a layout with a spare group taken from the grid, and one
with a fast group taken from a control cone, were refused). ``make check-flow-spares-fails`` ran in CI below.

``signoff run signoff/fcp1200.toml --release --out build/signoff/fcp1200_release`` then applied the release bars
to the grade's layout in the same clone, from 15:30 to 16:21 (51 minutes, with the base grade's checks and
``make check-views`` beside it). It waited for the base grade's sign-off run under the same lock file. For this run
a link to the locked files was put beside the clone where the command looks for them, and removed afterwards:
the lock check compared 44 locked files (none missing or changed), found no pending row off the locked list, and
found the grade's locked limits included. ``SIGNOFF PASS``, 30 checks passed and none open, and the record check
found all 24 figures within their bounds of ``runs/signoff.csv``. At a release the extra bench is not counted, and
the mutants and coverage bars held on the design's own bench alone (30 of 30 and 16 of 20 mutants, 96.4% of lines
and 95.4% of branches).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  design       14 of 14 items passed, 339 s
   PASS  frozen       7 of 7 items passed, 375 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 641 s
   PASS  crossings    16 of 16 items passed, 783 s
   PASS  parasitics   3 of 3 items passed, 811 s
   PASS  electrical   25 of 25 items passed, 811 s
   PASS  slack        96 of 96 items passed, 826 s
   PASS  corners      17 of 17 items passed, 830 s
   PASS  routing      6 of 6 items passed, 965 s
   PASS  macros       15 of 15 items passed, 971 s
   PASS  bench        19 of 19 items passed, 1067 s
   PASS  coverage     3 of 3 items passed, 1164 s
   PASS  gatesim      24 of 24 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  mutants      2 of 2 items passed, 1620 s
   PASS  power        7 of 7 items passed, 1659 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  rtl          7 of 7 items passed, 2353 s
   PASS  exceptions   3 of 3 items passed, 3048 s
   PASS  clocks       32 of 32 items passed, 3048 s
   PASS  constrained  33 of 33 items passed, 3048 s
   PASS  sdc          46 of 46 items passed, 3050 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcp1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's own release run is the one below, at ``4578095``; this run's ``make signoff`` signed it off again
without the release bars. A ``--release`` run on ``fcp_eco1.toml`` was not made at ``a57d460``.

``.ci/run`` ran at ``a57d460`` in another clean clone with an empty ``HOME`` and only the machine's tool paths in
its environment, from 13:32, beside the layout stages of ``make signoff`` above (a load of up to about 22 on the
15 cores). It ended with exit 0 after 23 minutes 13 seconds. The base grade's part passed as before: the model's
self-test, lock, design, bench, coverage and mutants on ``fcp.toml``, lock, design, bench and mutants on
``fcp_eco1.toml``, the room proof with its two expected failures, and the flow through global placement with its
constraint check, equivalence, ``signoff --early`` and the floorplan check with its refusals. The grade's part
ran beside it: ``signoff run`` of lock and design on ``fcp1200.toml`` (design 14 of 14), the grade's flow through
global placement, its constraint check with the spare flops' clock pins allowed and ``check-flow-spares-fails``
refusing a functional flop's clock pin, equivalence at global placement, ``signoff --early`` (placement,
exceptions, constrained and sdc passed, the lock not applicable), the floorplan check and the spare cell check.

After the release commit
~~~~~~~~~~~~~~~~~~~~~~~~

The commits after ``a57d460`` add records, the side-by-side table's generator, a make file message kept in
``tools/`` and README text, and leave the RTL, patches, constraints, layout scripts and settings of both grades
as they were. ``.ci/run`` was run twice more in clean clones with an empty ``HOME``, on an otherwise idle machine:

- at ``6c34d43`` it failed after 12 minutes 51 seconds. The sign-off command's mutants check on
  ``fcp_eco1.toml`` could not start one of its bench runs: ``prlimit: failed to execute
  .../mutants/bench1/test=adjacent_first_beats,core_ps=2500.sh: Text file busy``. The script is one that the
  command writes and runs itself, and the same check passed in every other run of this page, so this was
  recorded as an intermittent fault of the command's mutant runner. It is not on the pending list, since a row
  under which nothing fails must be removed, and a row for it would let a real mutant failure pass.
- at ``022a902`` it passed (exit 0) in 19 minutes 53 seconds.

Release 1.2
-----------

Both release runs of release 1.2 were made at commit ``4578095``, the commit whose message begins "Release 1.2",
in a clean clone with an empty build folder. The release is named by that commit.

``make signoff`` started at 03:48. It rebuilt the release 1.1 layout from synthesis through its ECO stage in 21
minutes, with the CI run below sharing the machine, and its final DEF is byte for byte that of ``build/fcp``. The
ECO then synthesized the frozen RTL as a reference (byte for byte the frozen netlist) and the patched RTL like it,
wrote the netlist patch and laid it out in 6 minutes, and its DEF is byte for byte that of the ECO layout of
``runs/signoff_eco1.rst``. The GDS, the views, the picture and the duty-cycle figures took 4 minutes. The
sign-off command then ran on ``signoff/fcp_eco1.toml`` for 37 minutes: ``SIGNOFF PASS`` in func64, func32, shift
and capture, 29 checks passed and none open, and the record check found every main figure within 2% of
``runs/signoff.csv`` (24 of 24). The project's checks on the ECO layout and ``make eco-runs`` then passed. The
whole run took 73 minutes. The clone has no copy of the locked files beside it, so its lock check was not applicable; the run below
compared the lock.

.. code-block:: text

   N/A   lock         (the command found no locked files beside the clone, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  size         2 of 2 items passed, 117 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  design       14 of 14 items passed, 305 s
   PASS  frozen       10 of 10 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 533 s
   PASS  crossings    16 of 16 items passed, 612 s
   PASS  parasitics   3 of 3 items passed, 639 s
   PASS  electrical   25 of 25 items passed, 640 s
   PASS  slack        96 of 96 items passed, 650 s
   PASS  corners      17 of 17 items passed, 652 s
   PASS  equiv        6 of 6 items passed, 693 s
   PASS  coverage     3 of 3 items passed, 696 s
   PASS  routing      6 of 6 items passed, 878 s
   PASS  macros       15 of 15 items passed, 885 s
   PASS  power        7 of 7 items passed, 1143 s
   PASS  bench        19 of 19 items passed, 1233 s
   PASS  gatesim      24 of 24 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1412 s
   PASS  rtl          7 of 7 items passed, 2042 s
   PASS  exceptions   3 of 3 items passed, 2238 s
   PASS  constrained  33 of 33 items passed, 2239 s
   PASS  clocks       32 of 32 items passed, 2239 s
   PASS  sdc          46 of 46 items passed, 2241 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   check_scan: PASS
   check_xprop: PASS
   check_slvt: PASS
   check_chains: PASS
   check_rate_switch: PASS
   check_clocks: PASS
   eco_runs: PASS

``signoff run signoff/fcp_eco1.toml --release --out build/signoff/fcp_eco1_release`` then applied the release
bars to the same layout, from 05:04 to 05:40 (36 minutes): ``SIGNOFF PASS``, 30 checks passed and none open. For
this run a link to the locked files was put beside the clone where the command looks for them, which the lock check compared (40 files,
none changed), and the link was removed afterwards. At a release the extra bench is not counted, and the mutants
and coverage bars held on the design's own bench alone (30 of 30 and 16 of 20 mutants, 96.3% of lines and 95.3% of
branches).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 88 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  size         2 of 2 items passed, 113 s
   PASS  structure    7 of 7 items passed, 133 s
   PASS  design       14 of 14 items passed, 338 s
   PASS  frozen       10 of 10 items passed, 403 s
   PASS  electrical   25 of 25 items passed, 680 s
   PASS  parasitics   3 of 3 items passed, 682 s
   PASS  lvs          7 of 7 items passed, 696 s
   PASS  slack        96 of 96 items passed, 698 s
   PASS  corners      17 of 17 items passed, 699 s
   PASS  crossings    16 of 16 items passed, 723 s
   PASS  coverage     3 of 3 items passed, 745 s
   PASS  bench        19 of 19 items passed, 747 s
   PASS  equiv        6 of 6 items passed, 813 s
   PASS  routing      6 of 6 items passed, 1040 s
   PASS  macros       15 of 15 items passed, 1116 s
   PASS  power        7 of 7 items passed, 1118 s
   PASS  gatesim      24 of 24 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 1311 s
   PASS  ir           2 of 2 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1415 s
   PASS  rtl          7 of 7 items passed, 1991 s
   PASS  constrained  33 of 33 items passed, 2154 s
   PASS  clocks       32 of 32 items passed, 2154 s
   PASS  exceptions   3 of 3 items passed, 2154 s
   PASS  sdc          46 of 46 items passed, 2155 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` ran at the same commit in another clean clone with an empty ``HOME``, from 03:48, beside the run
above. Every step passed and ``make ci`` ended after its last step, the floorplan check's refusals, in 17 minutes
47 seconds. Its lock checks found no locked limits to compare there and were not applicable. The checks of
``signoff/fcp_eco1.toml`` in it (lock, design, bench and mutants) passed in 3.5 minutes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        19 of 19 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 207 s
   SIGNOFF PARTIAL fcp_eco1 (not signed off): 3 passed; not applicable: lock; not run: coverage, ...

Release 1.1 at the release 1.2 commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1.1`` ran at 06:04 in the same clean clone of ``4578095``, on the build folder of the runs above. It
found the release 1.1 layout unchanged, wrote its views, picture and duty-cycle figures, and ran the sign-off
command on ``signoff/fcp.toml`` with the frozen design description: ``SIGNOFF PASS`` in the four modes, 28 checks
passed and none open, the record check 24 of 24 within 2% of ``runs/signoff.csv``. Its figures equal those of
``signoff_release11.rst`` (setup +42.8 ps, hold +3.4 ps, 47,080 cells, 61.2 mW, IR drop 1.90%). The project's checks on the release 1.1 layout then passed. The
whole run took 47 minutes. As above, the clone has no copy of the locked files beside it, so its lock check was not applicable.

.. code-block:: text

   PASS  slack        96 of 96 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 1662 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check_scan: PASS
   check_xprop: PASS
   check_slvt: PASS
   check_chains: PASS
   check_rate_switch: PASS
   check_clocks: PASS

``make check-views`` and ``make check-views-fails`` then ran in that clone on the release 1.2 views of the runs
above. The views were read back (7 passed, 0 failed, 5 minutes), and the doctored abstract with a moved pin and
the doctored constraints with a longer budget were both refused.

``.ci/run`` with the room proof in ``make ci`` (commit ``8fd65a9``) ran in a clean clone with an empty ``HOME``
and ended with exit 0 in 19 minutes 43 seconds. The proof passed and its release 1.1 run failed as it must.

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
