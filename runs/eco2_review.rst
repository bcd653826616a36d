Review of ECO 2 before routing
==============================

ECO 2 makes release 1.3 of the base grade: release 1.2 with a read-ahead buffer of three words and four beats at
the crossbar output and a latched free list loaded report. This review was made before the adopted layout is
routed, by a reviewer with no part in the change. It covers commit ``ef7de33``.

What was read and run
---------------------

The requirements, the plan's section ECO 2 on the base grade (release 1.3), the design review (A1, G5 to G9 and
H1 to H3), the specification, the interface page and the README were read, with the records Read-ahead buffer at
833.33 ps, ECO 2 runs on the release 1.2 RTL and Proofs of release 1.3. The RTL patch was applied to copies of the
sources under ``build/review`` and compared with release 2.0's patch line by line. The bench and unit patches,
the ECO runs script, the proofs, the netlist patch script, the placement, clock leaf and routing scripts, the
netlist patch report, the placed timing and worst paths, and the clock leaf record were read. The output stage
equivalence job (``formal/same_buffer.*``) was still being written and is not in the commit; it was run from a
copy.

Every run below used at most two cores and wrote only under ``build/review``. The sign-off checks ran on a copy
of the ECO's configuration that names the placed DEF, and the bench runs on a copy without its extra bench.

================================================ ==============================================================
Run                                              Result
================================================ ==============================================================
Buffer invariants by k-induction                 pass on release 1.3 as patched at ``ef7de33`` (9 s) and on
                                                 release 2.0 (8 s)
Buffer mutants on release 1.3                    the four-beat limit raised to five fails on ``beats_bound``
                                                 at step 6, the loosened pair rule on ``pair_kept`` at step 5
Room proof on release 1.3                        without the ``STATUS`` rule, pass by k-induction (23 s); the
                                                 ``edge`` case passes its 300-step bounded run (36 s)
Output stage, release 1.3 against release 2.0    every register and output equal, pass by k-induction (77 s);
                                                 the narrowed-room mutant fails at step 4 on
                                                 ``same_pair_ready``
Mutant: head select reads entry 2 for pointer 1  the buffer invariants still pass (8 s); the output stage
                                                 equivalence fails at step 5; ``xbar_stress`` fails with 25
                                                 errors (lane 1 frame 78 beat 2 word 0 read as 0)
Mutant: narrower room, two-beat move and capture ``backlog_release`` at 9.00 ns and ``xbar_stress`` pass; the
                                                 buffer invariants end undecided, their induction step failing
                                                 on ``pair_kept``; the output stage equivalence fails at step 4
Datapath unit bench of release 1.3               pass in both lane counts; at most 12 beats after a lane stop
                                                 (limit 16); report set 3 times, once per core reset
Sign-off ``rtl`` check                           release 1.3 RTL against its synthesis, pass, 7 of 7 (70 CRC
                                                 compare points of the unchanged decoder rest on random cycles)
Sign-off ``equiv`` check                         placed netlist against the synthesis, pass, 6 of 6 (9,197
                                                 registers, 196 outputs, 1,191 macro inputs)
Sign-off ``frozen`` check on the placed DEF      fail, 8 of 10 items (placement 1,922 changes, clock tree 10)
Chain check on the placed netlist                pass, 8 chains, longest 1,447 flops, one domain each
Placed DEF against release 1.2's final DEF       80 kept cells changed master, 14 moved; SLVT 2.98% of cells;
                                                 cell area per 10 um square up to 83.1% (release 1.2: 74.3%)
================================================ ==============================================================

Not run: the top-level bench and the ECO runs on release 1.3 (two mutant runs apart), mutants, coverage, scan
shift and capture, the rate switch, and anything after routing. The placed report gives SS and FF only, so TT
was not seen. CI's run time with ``fcp_eco2.toml`` (H3) has not been measured yet.

While this review ran, the working tree held uncommitted changes to the placement script, the netlist patch
script and the proof make file, and the ECO stages were being run again. Those changes were not reviewed. The
layout figures here are those of the placement at ``ef7de33`` (placed DEF with SHA-256 beginning ``26d988a8``).

Five commits landed while the review ran (``dc0b7a4`` to ``0d95701``). By their messages and the make files and
configuration they change, they commit the output stage equivalence job and run it in CI and in
``checks-eco2`` (J5), keep the kept cells locked during repair with threshold swaps only (J1), and write the
``[frozen]`` table and the ECO's goals from the patch (J4). The configuration's comment gives the new patch as
3,141 synthesized cells and 1,908 removed, which bears on J2. These commits were not reviewed, and each finding
stays open until its covering run is recorded on the adopted layout.

Placement against the plan's budgets
------------------------------------

======================================== ======================== =================== ========================
Item                                     Budget or target         Release 1.2         ECO 2 placed
======================================== ======================== =================== ========================
Setup WNS, func64 and func32 at SS       no negative slack        +21.7 ps            +5.2 ps
Bank inputs                              +82.3 ps on release 1.2  +82.3 ps            +5.7 ps
``xbar_ready`` to the output stage       +59.0 ps on release 1.2  +59.0 ps            +5.2 ps
Forwarder grant                          no negative slack                            +6.9 ps
Hold at FF, every mode                   no negative slack        +4.0 ps             +5.2 ps
Core insertion at SS                     350 ps within 14.1 ps    352.1 ps            353.1 ps
Core skew at SS                          at most 80 ps            22.1 ps             22.3 ps
SLVT share                               at most 32%              2.93%               2.98%
Longest scan chain                       at most 2,000 flops      1,278               1,447
Cells added                              800 to 1,200                                 2,493, and 77 by repair
Cells removed                            some hundreds                                1,906
======================================== ======================== =================== ========================

The bank input path ends at ``u_bank1`` ``ce_in`` from ``pending_older``, the ``xbar_ready`` path at
``skid_write``, and the grant path runs from ``grant_hot`` to ``grant`` in the forwarder. Release 1.2's
figures are those of its flow extraction, and its two path budgets are the plan's.

Found sound
-----------

- The three-entry buffer reads and writes only entries 0 to 2, and the head select sends pointer 3, which never
  occurs, to entry 2. Release 1.3's output stage equals release 2.0's in every register and output from reset for
  any forwarder input, so its rules are release 2.0's exactly, and the 16-beat lane ready bound and the latencies
  are unchanged.
- The room decode of ``e14d1a1`` equals release 2.0's sums. Its 3-bit sum wraps only for four beats held and
  ``k`` = 4, which is used only when a two-beat word moves without a push, and that move cannot occur with four
  beats held.
- ``loaded_report`` cannot be set before the load ends, because ``cell_valid`` stays 0 until then. It rises at
  core edge 259, only a core reset clears it, and a link or management reset leaves it set. ``ENABLE`` and the
  Link Reset request are gated by it, so an ``ENABLE`` is taken at edge 260 at the earliest, when the packer
  already holds its cell. The room proof holds without the software rule, which closes A1, and a level report
  (H1) is refused by the unit bench in every cycle and by ``enable_in_traffic``.
- The new registers are scan flops on the core chains, and the placed netlist is equivalent to the synthesized
  patch. The 280 new sinks joined 29 existing leaves within the stated 38.81 fF, no leaf buffer was added, and
  core insertion and skew stay inside their targets at placement.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Finding
     - Severity
     - Suggested fix
     - Covering test or run
   * - J1
     - The placement breaks the frozen placement of release 1.2. The second setup repair, meant to change only
       thresholds of kept cells, resized 160 cells (38 up, 10 down, 112 threshold). In the placed DEF 80 kept
       cells have another master, 21 of them another drive strength and width, and 14 moved by up to 1.08 um
       (``_47127_``, AND3x2 to AND3x4). The kit's Liberty files name no cell footprints, so footprint matching
       evidently does not hold the drive. The placed slacks rest on these cells: ``_44726_`` (AND2x2 to AND2x6)
       and ``port_buffer_405`` on the ``xbar_ready`` path, ``remap5777`` and seven ``rebuffer`` cells on the
       bank input path, ``_47127_`` and ``_47177_`` on the grant path.
     - serious
     - Restrict the kept cells to threshold swaps within one cell family, and have the stage fail when any kept
       cell moves or changes drive. Then time the three paths again and close what fails on new cells only.
     - Sign-off ``frozen`` check on the placed DEF with no moved kept cell; a count of kept cells by change
       (threshold, drive, place) in the ECO record
   * - J2
     - The plan's budgets are spent before routing. The bank inputs keep 5.7 ps of 82.3 ps, and their path now
       holds seven new cells in series (386 ps), where the plan expected about three more levels to come near the
       budget. ``xbar_ready`` keeps 5.2 ps of 59.0 ps, and its path crosses a 47-load buffer that repair added
       behind the new skid push term (``load_slew8682``, 126 ps, 191.5 ps slew). The grant path keeps 6.9 ps, and
       the block's setup WNS is 5.2 ps against release 1.2's 21.7 ps. Repair aimed at a 5 ps margin, and the new
       nets are still estimates. The cause is the patch's size. It changed 1,330 endpoints, among them the
       forwarder's grant, cell return and release registers and the four bank enables, which change only through
       ``pair_ready``. Their cones came from the unrepaired synthesis, so 2,493 cells came in and 1,906 went
       out, against the 800 to 1,200 planned. The first timing after the patch was -369 ps, and repair of the new
       cells alone stopped at -178.6 ps.
     - serious
     - Narrow the patch so that the forwarder and bank enable cones keep release 1.2's repaired gates and only
       the ``pair_ready`` term is new. Give the skid push term a buffer tree sized for its loads. Place the
       output stage cone by timing, not at pin centroids. Take the setup margin from a routed trial of the patch.
     - Placed and routed slack of the bank inputs, ``xbar_ready`` and grant classes, before and after, in the
       ECO record; sign-off ``slack`` in every mode at SS, TT and FF
   * - J3
     - The local density was not read before routing, as the plan asks. Around ``u_xbar_out`` (x 130 to 150 um,
       y 40 to 60 um) the cell area per 10 um square rises from 58 to 62% to 76 to 83%, above release 1.2's
       densest square (74.3%), and 71 new cells were legalized more than 12 rows from their target, one by
       29.7 um.
     - moderate
     - Record the density map of the region, spread the new cells into the free sites next to it, and read the
       global route overflow there before detailed routing.
     - Density per 10 um square and global route overflow in the ECO record; the router's DRC count
   * - J4
     - The sign-off configuration cannot pass as written. Its ``[frozen]`` except list names only
       ``ahead_data[2]*`` and ``ahead_info[2]*`` (272 registers), not the other eight new registers
       (``ahead_beats``, the two-bit pointers, ``loaded_report``), the two removed one-bit pointers, or the 1,906
       removed cells. It has no ``[[goal]]``, although the plan gives the ECO its own goals for cells added and
       removed and nets routed again, as ECO 1 had.
     - moderate
     - Except the removed cells (listed from the patch report) and all 280 new sinks, each with its true
       reason, and add goals taken from the patch with room for repair, once J1 and J2 have settled the patch.
     - Sign-off ``frozen`` and ``goals`` checks on the placed and the routed DEF
   * - J5
     - The buffer invariants job does not follow data and does not hold the rules to release 2.0's. A head
       select that reads the wrong entry passes it and is caught by the bench (``xbar_stress``). A narrower room
       term for a two-beat word moving beside a two-beat capture passes ``backlog_release`` and ``xbar_stress``
       and leaves the invariants job undecided. Only the output stage equivalence job refutes it with a trace,
       and that job is not committed and is in neither CI nor ``checks-eco2``. The plan's claim that release 1.3
       keeps release 2.0's rules exactly rests on it.
     - moderate
     - Commit the job, add ``prove-same-buffer`` and ``prove-same-buffer-fails`` to CI's proofs and to
       ``checks-eco2``, and record it in Proofs of release 1.3.
     - ``make prove-same-buffer`` and ``make prove-same-buffer-fails`` (pass in 77 s, and fail at step 4 on
       ``same_pair_ready``, in this review)
   * - J6
     - Proofs of release 1.3 records a run on the RTL of ``d8f780b``, before ``e14d1a1`` rewrote the room
       decode. The jobs pass on the current patch in this review, but no record says so.
     - low
     - Run the proof targets on the patch that is laid out and update the record's commit, times and results.
     - ``make prove-room-eco2``, ``make prove-buffer``, ``make prove-buffer-fails``
   * - J7
     - The checks that hold H1 directly are outside the sign-off chain. The unit bench, which compares
       ``free_list_ready`` with a latched model in every cycle, runs only in ``make unit-eco2``, which neither
       CI nor ``make signoff-1.3`` runs. ``enable_in_traffic`` has no check that it still reaches its cycle, as
       its record says.
     - low
     - Add ``unit-eco2`` to ``checks-eco2``. In the unit bench, count new cells taken two core cycles apart and
       fail when none occurs.
     - ``make checks-eco2``; the unit bench's count of cells taken two cycles apart
   * - J8
     - The clock record does not give what H2 asked. It states the limit (38.81 fF, the largest of 349 leaves on
       release 1.2's extraction) and an estimate per leaf after the patch (at most 36.37 fF), but no load before,
       no routed load and no change in the arrival of the kept sinks, such as entries 0 and 1 and the bank input
       launch registers. One leaf took 19 new sinks.
     - low
     - Record each leaf's load before, after placement and after routing, and the arrival shift of its kept
       sinks at SS.
     - The ECO's clock record; ``make check-clocks`` on the routed ECO layout
   * - J9
     - No run shows the strict equivalence that the in-range selects were written for (G7). No project
       equivalence job runs on release 1.3, while the sign-off ``rtl`` and ``equiv`` checks pass.
     - low
     - Run the project's equivalence job with unknowns compared strictly on release 1.3's netlist and record that
       it lets no read off.
     - The equivalence job on release 1.3's netlist
