Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. The
table keeps each fault that was shown, the fix that the specification now carries, and the testbench run or flow
step that covers it. Bench runs are named by their ``+test=`` argument (see ``tb/README.rst``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one credit request in flight, the round trip of 10 to 13 ns is longer than the 8.8 ns between
       back-to-back minimum frames at 64GFC, so the partner runs at 56 to 89% of line rate.
     - serious
     - Credits cross in a 16-entry request FIFO pushed once per core cycle; the link side offers one VC_RDY per
       link cycle as valid/ready and inserts BB_SCr after every 2^BB_SC_N VC_RDYs of a lane.
     - ``workload``, ``sustained32``
   * - R2
     - Cell words 0 and 1 in one bank pair behind one read register lose read slots to writes, and
       ``xbar_valid`` drops about 1.7% of cycles while short frames drain.
     - moderate
     - Cell words 0 to 3 go to banks 0, 2, 1 and 3, so reads alternate pairs, behind a two-entry read-ahead
       buffer.
     - ``workload`` (``xbar_words_per_core_cycle``)
   * - R3
     - A full-size cut-through frame holds the crossbar for 134 link cycles, so the output runs at 40% while
       complete frames on other lanes wait.
     - moderate
     - The forwarder keeps read state per lane and chooses a lane at every bank word; a cut-through frame that
       waits for data yields its slot.
     - ``workload``, ``sustained32``
   * - R4
     - At 425 MHz each phase is 1,176.5 ps; eight or nine non-inverting stages with 5 ps of rise-fall
       difference each leave about 1,140 ps low phase.
     - serious
     - The 1.17 ns floor is measured at the link root. The input stage, rate mux and test mux are built from
       NAND pairs; duty-cycle distortion to the root is budgeted at 5 ps; below the root the timer checks
       pulse width.
     - ``rate_switch``; ``make check-rate-switch`` (phases at the link root in a netlist simulation);
       duty-cycle report and pulse-width slack after the clock tree
   * - R5
     - Allotments 8,1,1,1,1,1,1,1 with lane 0's credits out; writing lane 0 to 1 and lane 1 to 8 keeps the sum
       at 15 but lets the partner hold 22 credits. At 15 lanes the same case is 4,1,...,1 with lane 0 lowered
       and lane 1 raised to 4.
     - serious
     - A credit is issued only while the lane's granted plus held frames stay below its allotment and the total
       stays below 15.
     - ``registers``
   * - R6
     - A reset of one domain alone loses the credit agreement: phantom BB_SCs recoveries, a re-grant to 30,
       a partner credit stuck at 0, a frame arriving during free-list load.
     - serious
     - Lanes come out of reset disabled; ``lnk_reset_req`` asks for a Link Reset; credits load when the Link
       Reset completes, in order with the frames; enables are refused while the free list loads.
     - ``reset_core``, ``reset_link``, ``reset_mgmt``
   * - R7
     - 14 full frames held and a 15th credited frame of 2,400 bytes needs 257 cells; the free list runs dry.
     - serious
     - The decoder ends a frame at 134 beats, or at an SOF or IDLE before its EOF, with EOFa; the pool budget
       counts the prefetched cell.
     - ``oversize``, ``errors``
   * - R8
     - BB_SCs and BB_SCr without a lane recover a credit on the wrong lane.
     - serious
     - Both carry a lane, and primitives of one link cycle are counted in word order.
     - ``recovery``
   * - R9
     - The kit's fakeram models OR writes into the old word; freeing cells out of order hands a cell out twice.
     - moderate
     - The project's own overwrite models stand for all three macros.
     - macro unit tests; ``workload`` (over 512 cell allocations, lanes out of arrival order)
   * - R10
     - Sixteen lanes with 15 credits leave a lane without an allotment.
     - moderate
     - ``NUM_LANES`` is 4 to 15, and every enabled lane has an allotment of at least 1.
     - ``workload`` (every lane)
   * - R11
     - With ``xbar_ready`` registered before use, a beat shown in the cycle in which ready drops is skipped.
     - moderate
     - ``xbar_ready`` advances the output register directly; a two-entry skid buffer gives the registered ready
       upstream.
     - ``xbar_stress``; timing from ``xbar_ready`` at SS in the sign-off timing check
   * - R12
     - The timer has no ``-datapath_only``, so the planned crossing bound does not load.
     - moderate
     - Each crossing is ``set_max_delay`` of at most 941 ps with ``-ignore_clock_latency`` and
       ``set_false_path -hold`` on the same endpoints.
     - ``make early`` (sign-off's sdc, constrained and exceptions items)

Second review
-------------

A second reading of the plan against the requirements found the cases below. Each held for the plan; the
fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Credits loaded at lane enable: after a Link Reset the partner sends its frames before software enables the
       lane; they are dropped without a VC_RDY, the enable loads granted equal to the allotment, and the lane
       never gets a credit again.
     - serious
     - Credits restart when the Link Reset completes (new input ``lnk_reset_done``), through a marker in order
       with the frames: granted is cleared, the port advertises a login credit of 0, and VC_RDYs then give each
       lane its allotment. Enable only decides whether a frame is stored; a dropped frame's credit is returned.
     - ``link_reset``, ``reset_core``
   * - S2
     - Fifteen full frames held during a link-domain reset; the Link Reset then grants 15 more credits with one
       cell left.
     - serious
     - Granted is cleared at the completion, so the grant rule gives only ``allot - held``; ``lnk_reset_req``
       also waits until no frame is held, and a frame that finds fewer than 17 free cells is dropped.
     - ``link_reset``, ``reset_link``
   * - S3
     - While the link clock is stopped for a rate switch, ``lnk_rdy_req`` stays high and the PCS, on its own
       clock, takes one VC_RDY several times.
     - serious
     - New output ``lnk_rate_busy``, from the pin change until the new clock runs; the PCS makes no transfer
       while it is 1.
     - ``rate_switch``
   * - S4
     - An asynchronously asserted reset reaches some registers of a running domain a cycle before others, and
       the free list loses a cell.
     - serious
     - Each reset synchronizer is followed by two registers without asynchronous reset, so assertion is timed
       to the clock as well as release.
     - ``reset_core``, ``reset_link``; structure of ``fcp_reset_sync``
   * - S5
     - A link-domain reset clears the decoder and both FIFO sides, so the abort marker of the open frame is lost
       and its buffer is never freed.
     - serious
     - The packer ends its open frame with EOFa when it sees the link domain enter reset.
     - ``reset_link``
   * - S6
     - Beats of a lane already chosen still come after its ``xbar_lane_ready`` falls, with no stated bound.
     - moderate
     - The interface states at most 16 beats; the design gives at most 13 (11 measured).
     - ``xbar_stress``

Findings of this project
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Credit primitives granted just before a Link Reset completes are still in the request FIFO afterwards and
       give the partner extra credits.
     - serious
     - Each request carries an epoch bit that toggles at each completion; the link side discards stale ones.
     - ``link_reset``; credit protocol model
   * - P2
     - A reset pulse of one domain shorter than the other domain's synchronizer delay lets one FIFO side come out
       of reset while the other still runs with old pointers, and stale entries are read.
     - serious
     - Every reset pin must stay low for at least 100 ns; both sides are then in reset together.
     - ``reset_core``, ``reset_link`` (100 ns pulses and more); integration notes
   * - P3
     - Allotments that sum above 15 let a Link Reset completion grant more credits than the pool backs.
     - serious
     - Allotment writes that take the sum above 15 are refused.
     - control unit test ``tb_regs``; ``registers``
   * - P4
     - Model checking (see the models page): with credits loaded from the allotment at a Link Reset, a
       completion that races the allotment writes, or credits given while a Link Reset is pending, leave the
       partner with more credits than the pool.
     - serious
     - Granted is cleared at the completion and no credit is given while ``LR_REQ`` is 1.
     - ``link_reset``, ``reset_core``; ``make model``
   * - P5
     - A link-domain reset stopped the link clock, because the rate mux was reset with it, so the reset could
       not reach the link registers and the link outputs stayed high during reset.
     - serious
     - The rate mux is reset only when the core and link resets are both low, and resets to ``lnk64_clk``.
     - ``reset_link``
   * - P6
     - The first frame after a rate switch was cut as the frame in flight, because the decoder saw the rate
       change two cycles after the port could send again.
     - moderate
     - ``lnk_rate_busy`` falls only once the decoder has seen the new rate.
     - ``rate_switch``
   * - P7
     - A frame that the partner sends without credit right behind a BB_SCs marker is dropped only if the frame
       FIFO's entries reach the core at most once in two core cycles. A write-pointer synchronizer that resolves
       a cycle late can deliver two entries in adjacent cycles, and the frame is then stored instead. The credit
       count stays consistent.
     - low
     - Fixed in release 1.2 by the frame FIFO read gap (specification, Frame FIFO read gap): the read side shows
       the FIFO empty in the cycle after each read, so entries reach the core at most once in two core cycles.
       Release 1.1 stores the frame in rounds 13 and 14 of ``adjacent_bb_scs``.
     - ``adjacent_bb_scs`` (fails on release 1.1, passes on 1.2); pipeline model with the check-to-take lag
   * - P8
     - Found by the runs for P7: when late resolutions bring first beats two core cycles apart several times in a
       row, a credited frame finds neither the packer's spare cell nor the free-list output and is dropped in
       ``DROP_NO_BUFFER`` with the pool nearly empty (release 1.1, rounds 2 and 3 of ``adjacent_first_beats``).
     - moderate
     - Fixed in release 1.2 by the same read gap, which keeps first beats at least four core cycles apart.
     - ``adjacent_first_beats`` (fails on release 1.1, passes on 1.2)

ECO review
----------

The ECO of release 1.2 (``eco/rtl.patch``) was reviewed before it was laid out, against the requirements, the
specification and the patch, by working the cases below through the patched RTL cycle by cycle: adjacent first
beats, a BB_SCs or Link Reset marker next to a first beat, a disabled lane, the no-buffer row, and a core or link
reset in mid-traffic. Each passed for the read gap. A second review of the whole patch, once it held the credit
take, worked the grant race, a recovery, Link Reset or release next to a check, and the resets through it, and
proved the credit take's properties on the packer and the patched credit manager with the FIFO's read side reduced
to its gap register (26 of 28 properties unbounded, the two on the pool total to a bound of 11 steps at 4 lanes
and 24 at 2). It found no fault in the RTL. The faults that both reviews showed are in the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The netlist patch added the gap register as a plain flip-flop on no scan chain. In capture its value is
       unknown to pattern generation, so no fault that needs a frame FIFO entry to reach the packer or the
       credit manager could be tested.
     - moderate
     - Every register that the ECO adds is a scan flop, stitched into its neighbour's chain right after it
       (``scripts/eco_netlist.py``), and the ECO writes its own chain list.
     - ``make checks-eco1`` (scan shift through every chain of the ECO netlist, chain lengths and domains)
   * - E2
     - The packer checks a first beat against ``credit_avail`` in cycle c, and the credit manager took the credit
       on ``credit_avail`` in c+1. A grant to the lane in cycle c let a frame that found no credit (dropped as
       uncredited, or on a disabled lane) take the new credit, so the partner held one credit more than
       ``granted``. Older than the ECO and independent of entry spacing, reachable only by a partner that sends
       without credit.
     - low
     - The credit manager takes the credit that the packer saw (``avail_seen``, ``credit_avail`` one cycle
       late). With the read gap no marker or other first beat is read between the check and the take.
     - ``grant_race`` (fails on release 1.1 and with the read gap alone, passes on 1.2)
   * - E3
     - The specification said that ``rd_gap`` is set by every pop and that the cell supply refills within two
       cycles. ``rd_gap`` holds the previous cycle's pop, and the free-list output refills in the third cycle.
     - low
     - The text was corrected.
     - Review of the text
   * - E4
     - The ECO's bench patch did not exist yet, so no run reached the case that the ECO fixes.
     - moderate
     - ``eco/tb.patch`` adds the runs of the ECO's extra bench.
     - ``adjacent_bb_scs``, ``adjacent_link_reset``, ``adjacent_first_beats``, ``grant_race``
   * - E5
     - At the second review no run covered the credit take: the runs of the bench patch passed with the read gap
       alone, so a credit manager that takes on ``credit_avail`` again would pass them all.
     - moderate
     - ``grant_race`` was added to the bench patch and to the ECO's extra bench.
     - ``grant_race``, ``make eco-runs``
   * - E6
     - The control unit bench models the release 1.1 credit take and drives first beats and markers in adjacent
       cycles, so ``credit_mgr_8`` and ``credit_mgr_15`` fail on the patched credit manager.
     - moderate
     - The ECO's bench patch changes the unit bench's model to take on the credit of the check, spaces its events
       as the read gap does, and adds a grant-race phase.
     - ``make unit-eco1``
   * - E7
     - With the credit take, a stored frame always takes its credit, so ``step_up1``, ``pool_up1`` and, with the
       gap, ``mark_alloc`` can never be 1. The two mutant survivors there become equivalent.
     - low
     - None in the RTL, to keep the patch small. The testbench page lists the two survivors as equivalent with
       this reason.
     - Mutants check of the ECO configuration
   * - E8
     - The interface page said that release 1.1 broke the drop table only with adjacent entries. The grant race
       breaks it at any spacing.
     - low
     - The text was corrected.
     - Review of the text
   * - E9
     - The interface page said that frames arriving before a Link Reset completion find ``granted`` at 0. After a
       link reset alone the lanes keep ``granted`` and are disabled, so such a frame counts in ``DROP_DISABLED``
       and takes a credit, or is stored once software has enabled the lane again. The text is older than the ECO.
     - low
     - The text was corrected.
     - ``reset_link``, ``link_reset``

After release 1.2
-----------------

A formal proof of the packer's room check on the release 1.2 RTL (``make prove-room``), written to answer the
last mutant survivor, found the case below. It holds in release 1.1 too.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The register file refuses ``ENABLE`` only while the free list loads, and the packer's spare cell and the
       free list's output fill a few core cycles after the load ends. A lane granted during the load (a Link
       Reset completed and an allotment written then), an ``ENABLE`` write that lands in the cycle in which the
       load ends, and a credited first beat on that lane in the next cycle drop the frame in ``DROP_NO_BUFFER``
       with the pool full, which the drop table does not allow. The credit is taken, so no credit is lost.
     - low
     - Not fixed in the RTL. The interface page now asks software to write ``ENABLE`` only after ``STATUS`` has
       shown the free list loaded, which leaves the cell registers time to fill. An RTL fix would report the list
       loaded only once the packer holds a cell, and is left for a later ECO.
     - ``make prove-room`` (with the software rule), ``make prove-room-edge`` (fails without it). No bench run
       reaches the case.

1,200 MHz grade
---------------

Review of the grade's plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan of the 1,200 MHz grade (its sections of the physical design page and the specification) and its locked
limits (``signoff/fcp1200.limits.toml``) were reviewed before layout, once and independently of their writing,
against the requirements and release 1.2's documents, RTL and run records, by working concrete cases through the
grade's budgets, clock targets, spare cells and retiming fallback. The review found the four faults in the table
and none in the limits. The plan now carries each fix, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The BB_SCs recovery registers kept 40.2 ps on release 1.2's flow extraction, behind the read gap's OR
       gate. At 833.33 ps every core path loses 104.6 ps (107.85 ps of period less 3.24 ps of uncertainty), so
       they fall to -64.4 ps, below the credit loop's -53.2 ps, while the plan named only the credit loop. A
       retiming fallback held only to the locked bench could add a cycle under the read gap, the credit take,
       the pipeline model (CX11, CX12) and the room proof without any run noticing.
     - serious
     - The physical design page derives the recovery path beside the credit loop and names it the worst class.
       The first lever places the frame FIFO's read side and the marker decode beside the credit manager. A
       retiming patch, if one is made, reruns ``make model``, the room proof and the ECO runs before layout.
     - ``make fcp1200-classes`` (setup slack by class at placement and on the final layout,
       ``runs/fcp1200_layout.rst``); the pipeline model, ``make prove-room`` and ``make eco-runs`` on a
       retiming patch, of which none has been made
   * - G2
     - The new trees were held only to 350 ps within 12.5 ps, 420 ps within 35.3 ps and a 5 ps duty-cycle
       budget. A link tree 30 ps early misses hold at the adjacent PCS, which has 0 ps minimum delay outside, by
       about 22 ps. A new rate mux placement with 3 ps of ``lnk64_clk`` distortion leaves 1,169.1 ps at the link
       root against the 1,170 ps floor, because the chip keeps 4.4 ps.
     - serious
     - The link tree keeps the base grade's limit of 8 ps early and the 2 ps ``lnk64_clk`` share. The link
       input stage, rate mux and link test mux keep release 1.2's cells and places. The chip balances to the
       grade's own measured means (integration notes).
     - ``make check-clocks-1200`` (core 350 ps within 12.5 ps, link 420 ps from 8 ps early to 35.3 ps late,
       distortion 2 ps for ``lnk64_clk`` and 5 ps for ``lnk32_clk``) and ``make check-link-stage`` on the
       grade's layout, each with its ``-fails`` target; the rate switch on the grade's netlist
       (``make checks-fcp1200``); sign-off hold at the link ports
   * - G3
     - RVT-only spares up to 25 um away cannot mend the cones that this grade closes by threshold. In ECO 1 one
       OR gate cost the recovery registers 34 ps, and here they start at -64.4 ps, so a metal-only fix there
       would miss timing by design.
     - moderate
     - Groups with LVT and SLVT gates stand within about 10 um of the credit manager, the frame FIFO's read side
       and marker decode, and the forwarder. RVT groups stand within about 25 um elsewhere.
     - ``scripts/check_spares.py`` on the grade's layout (``make check-spares``), seen refusing a layout without
       one group (``make check-spares-fails``)
   * - G4
     - The SRAM read row took a 218 ps access and a 4:1 select ahead of the pair register. With the 10% derate
       the access is 239.8 ps, the select there is 2:1, and the early SRAM clock that helps the reads costs the
       bank inputs as much, for which the plan had no row.
     - low
     - The read row is 833 - 25 - 240 = 568 ps plus the early launch, and a new row gives the bank inputs 667 to
       698 ps.
     - ``make fcp1200-classes`` (pair registers and bank inputs at placement and on the final layout,
       ``runs/fcp1200_layout.rst``), as estimates on the typical-only SRAM view

Findings of the grade's own runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench found one fault of release 1.2's function as soon as it ran at the grade's clock. It is
fixed in the grade by a patch of its own, which was reviewed before the grade's layout (below).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G5
     - At 833.33 ps the ``workload`` run of the locked testbench sees ``xbar_valid`` low for 4 of 172 core cycles
       while a stored backlog waits (``bench_xbar_words_per_core_cycle`` 0.9767). The round robin keeps the
       backlog lanes in step, so at the end of the backlog every lane's last unit is the same one-beat cell word
       in bank 2, and consecutive reads use the same pair. One packer write to bank 2 then takes a read slot, the
       two-word read-ahead buffer runs dry, and the serializer's start wait costs a second cycle. At 941.18 ps
       the locked testbench releases the backlog at a phase that misses it, but a copy of the testbench that
       delays the release shows the same gap in release 1.2 for 19 of 77 delays.
     - serious
     - The grade's patch ``eco/fcp1200_rtl.patch`` lets the read-ahead buffer hold three words but never more
       than four beats, so a word stays in reserve behind one-beat frame ends. With two-beat words only, its
       rules are release 1.2's. Release 1.2 is not changed: the fix needs 277 flip-flops, which no metal-only
       change can add, and it stays listed for a later ECO of the base grade.
     - ``workload`` of the locked testbench at 833.33 ps, failing on release 1.2's RTL and passing with the patch
       (``runs/fcp1200_read_ahead.rst``); every run of the locked testbench and the ECO's four runs at 833.33 and
       941.18 ps

Review of the grade's scripts, patch and first placed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's section of the physical design page, its scripts and constraints, the read-ahead patch and the first
placed timing of the patched RTL were reviewed before the adopted layout was routed, in a separate review pass
that had no part in writing any of them. The review proved the patch's buffer invariants by k-induction (counts and pointers at wrap, at
most three words and four beats, no pair register overwritten while its word waits; the review's proof and test
files were its own and are not in the repository, so this proof is not rerun here), ran the locked testbench and
a random order, loss and hold test on it, compared the drop-in abstract of two grade layouts with release 1.2's
(pins, die, SRAM places, M8, V8 and M9, the hand-off LEF) and found it equal, and recomputed the plan's budgets.
It found the four faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G6
     - The specification, the interface page and the integration notes said that the grade behaves as release 1.2
       cycle for cycle. With the patch, reads run further ahead: at 941.18 ps the ``xbar_stress`` run offers a beat
       of lane 0 at core cycle 3392 where release 1.2 offers lane 5's first beat, and ``workload`` raises
       ``lnk_rdy_req`` for lane 4 one link cycle earlier at link cycle 3696.
     - moderate
     - The three pages now say that every rule and bound holds for both grades and that lane interleaving and the
       cycle of a credit request can differ by a few cycles. The specification's data flow describes the deeper
       buffer.
     - the pages; the locked testbench at both clocks (``runs/fcp1200_read_ahead.rst``)
   * - G7
     - The patched buffer reads ``ahead_info`` and ``ahead_data`` with a two-bit pointer into three entries, so
       the equivalence job of the grade finds reads past the end of an array and compares with an unknown value
       of the reference free to match anything, where release 1.2 is proved with unknowns compared strictly.
     - moderate
     - Not fixed in release 2.0: the fix (an explicit three-way select, or one-hot pointers) changes the RTL, which
       would take the grade through synthesis, layout and sign-off again. The pointer never reaches 3 (proved by the
       review's induction, which is not in the repository), the sign-off command's own equivalence and RTL checks pass, and the item stands in
       the pending list for the grade's next release.
     - ``make fcp1200-ci`` (equivalence at global placement, with the reads it lets off printed); pending row
       ``fcp1200-equivalence-strict``
   * - G8
     - The interface page promised that ``xbar_valid`` falls only when no lane has a unit ready, for both grades.
       Release 1.2 breaks it at 19 of 77 release times of a backlog in 250 ps steps (G5), so a chip testbench
       written from the page would fail against it.
     - moderate
     - The interface page and the README state release 1.2's exception with its figure, and the pending list
       keeps it open until an ECO of the base grade takes the deeper buffer.
     - pending row ``fcp_eco1-read-ahead``; ``runs/fcp1200_read_ahead.rst``
   * - G9
     - The bank input row assumes an SRAM clock 60 to 91 ps ahead of the core mean. On the grade's final extraction
       the SRAM clocks lead by 58 to 113 ps (core mean 353.1 ps, SRAMs 239.8 to 294.9 ps), because the SRAM branches
       came earlier from estimate to extraction than the tree did. That leaves the bank inputs about 645 to 700 ps.
     - low
     - The physical design page gives the measured lead and the narrower row. The worst bank input path still
       meets setup with +67.7 ps. The SRAM aim is kept, because a later SRAM clock would take hold margin from
       the SRAM inputs.
     - ``make fcp1200-classes`` (bank inputs on the final layout, ``runs/fcp1200_layout.rst``), as estimates on
       the typical-only SRAM view

ECO 2 on the base grade (release 1.3)
-------------------------------------

Review of the plan
~~~~~~~~~~~~~~~~~~

The section of the plan on ECO 2 was read against the requirements, the whole plan and the project's records,
and worked against ordinary operation, limits, mode changes and the budgets, before any of its work began. It
found no serious fault and the three below. It checked as sound that the three-word, four-beat buffer keeps
release 2.0's rules and the 16-beat lane ready bound, that latencies do not change (cut-through 20.129 ns against
23.1 ns), that ECO 1's read gap and credit take are untouched, that a latched loaded report fixes A1 through
resets, Link Reset and an access right after a reset, the size (about 170 um2, utilization near 57.2%), core
insertion (355.2 ps against 364.1 ps) and the longest chain (at most 1,555 flops).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A loaded report built as a level (the list loaded and the packer's spare cell valid) falls in traffic. A
       9-beat frame's last beat opens a cell at t, the next first beat takes the spare at t+2 while the free
       list's output is still empty, the spare is invalid at t+3, and an ``ENABLE`` written then is refused and
       acknowledged. The lane stays off and its frames count as ``DROP_DISABLED``. A gate in the datapath would
       also lie outside the room proof's harness.
     - moderate
     - The report is a register in ``fcp_free_list`` (``loaded_report``), set by the first ``cell_take`` after
       the load and cleared only by a core reset. An ``ENABLE`` in the cycle after the first take still finds a
       cell at the first beat.
     - ``make prove-room-eco2`` (without the ``STATUS`` rule); the ``enable_in_traffic`` run, which passes on
       release 1.3 and fails on a level report (``make eco-runs-fails``); the ``enable_at_load`` sweep
   * - H2
     - The third entry's 277 registers sit beside the 544 of entries 0 and 1 and add about 124 fF of clock pins
       (0.448 fF each at SS) to their leaves before wire. A single 25 fF SRAM pin once moved a leaf from 353 ps
       to between 301 and 498 ps. A new leaf buffer with sinks moved onto it breaks a ``[frozen]`` clock tree
       whose except list names only new sinks and replaced cells, and without one, entries 0 and 1 arrive late
       and the bank inputs (+82.3 ps) lose margin.
     - moderate
     - A stated limit on the load of a kept leaf, derived from the tree stage's own leaf loads, and beyond it a
       new leaf buffer from the same parent, named in the except list with its moved sinks.
     - the ECO's clock record (``runs/eco2_layout.rst``), the sign-off command's frozen and clocks checks, and
       ``make check-clocks`` on the ECO layout
   * - H3
     - CI took 19 min 53 s on an idle machine after release 2.0. Adding ``fcp_eco2``'s bench and mutants, the
       room proof on release 1.3 and two induction proofs to its serial part would take it well past 20 minutes.
     - low
     - CI checks the newest release of each grade, so ``fcp_eco2.toml`` replaces ``fcp_eco1.toml`` there, and
       the proofs run beside the serial part.
     - CI's recorded run time at the release commit (``runs/release.rst``)

Release 1.3 closes A1, G5 and G8 in the 1,062.5 MHz grade, and its buffer is written with three-way selects, so
G7 does not arise there. ``make eco-runs`` shows each fault on release 1.2's RTL and its absence on release 1.3's:
the backlog released 6.25 ns and 9.00 ns late (G5, G8) and the ``ENABLE`` write swept over the end of the load
with a credited first beat behind it (A1). The A1 row above says that no bench run reaches the case. The
``enable_at_load`` run of ECO 2's bench patch reaches it on release 1.2 by completing a partner Link Reset and
writing the allotment during the load, which breaks the software rule on purpose. Release 2.0 keeps A1 and G7
until its next release: ``enable_at_load`` fails on release 2.0's RTL at 833.33 ps, so it is not in the grade's
configuration. ``make prove-same-buffer`` proves release 1.3's crossbar output equal to release 2.0's from reset.

Review of the patch, its tests and the first placed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL patch, the bench and unit patches, the proofs, the layout scripts and the first placed timing (commit
``ef7de33``) were reviewed before the adopted layout was routed, in a separate review pass that had no part in
writing any of them. Its record, with what it read and ran, is ``runs/eco2_review.rst``. It found the RTL sound:
the selects stay in range and equal release 2.0's rules, and the latched report closes A1 and refuses H1's level
form through every reset. It found the nine faults below, which the commits after ``ef7de33`` answer as the last
column says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The placement at ``ef7de33`` changed 80 kept cells of release 1.2: 21 took another drive and 14 moved,
       because the kit's Liberty names no footprints and the repair that was meant to swap thresholds resized
       them.
     - serious
     - The start's cells are locked in place and untouched while the new cells are repaired, and may then change
       only their threshold. The layout stage stops if a kept cell moves or changes drive, and
       ``make check-eco2-kept`` holds the final DEF to it (refusing a copy with one cell moved by a site).
     - ``make check-eco2-kept`` and ``check-eco2-kept-fails``; the sign-off command's frozen check
   * - J2
     - The placed slack was +5.7 ps on the bank inputs, +5.2 ps from ``xbar_ready`` and +5.2 ps in all, against
       +82.3, +59.0 and +21.7 ps in release 1.2. The patch carries the forwarder's grant and the bank enables
       whole, because they change through ``pair_ready``: 1,330 endpoints, far more cells than planned.
     - serious
     - Not narrowed. The new cells are now repaired with their own high-fanout nets buffered (fanout at most 32)
       and the start's nets taking at most eight new loads each. On the adopted layout's own extraction setup is
       met with +19.4 ps, the bank inputs with +95.2 ps and ``xbar_ready`` with +38.9 ps
       (``runs/eco2_layout.rst``). The patch stays larger than the plan's estimate.
     - ``make eco2-classes`` (classes before, placed and final); the sign-off command's slack check
   * - J3
     - The local density around the output stage was not read before routing.
     - moderate
     - ``make eco2-density`` reads it per 10 um square on both DEFs and the layout record gives it. The router
       finished with no violation.
     - ``make eco2-density``; the sign-off command's routing check
   * - J4
     - ``fcp_eco2.toml``'s frozen except list missed eight new registers, the two removed pointers and the 1,906
       removed gates, and it had no goals.
     - moderate
     - The frozen table is generated from the netlist patch (``make eco2-frozen``) and checked against it, and
       the goals come from the patch's size.
     - ``make check-eco2-frozen``; the sign-off command's frozen and goals checks
   * - J5
     - The buffer invariants job neither follows data nor holds the rules to release 2.0's, and the proof that
       does was in neither CI nor the ECO's checks.
     - moderate
     - ``make prove-same-buffer`` and its refusal target are committed and run in CI and in ``checks-eco2``.
     - ``make prove-same-buffer``, ``make prove-same-buffer-fails``
   * - J6
     - The proof record named the RTL before ``e14d1a1``.
     - low
     - The proofs were run again on the patch that is laid out, and the record says so.
     - ``runs/eco2_proofs.rst``
   * - J7
     - The unit bench, which checks the latched report in every cycle, ran in neither CI nor the ECO's
       sign-off, and ``enable_in_traffic`` does not check that it still reaches its cycle.
     - low
     - ``unit-eco2`` runs in ``checks-eco2``. The run's self-check is not added and stays a known weakness.
     - ``make checks-eco2``
   * - J8
     - The clock record gave the limit and placed estimates only, no routed loads and no arrival shift of the
       kept sinks.
     - low
     - ``make eco2-clock-record`` gives each leaf's load on both layouts' own extraction and the shift of every
       kept sink's arrival at SS.
     - ``make eco2-clock-record``; ``make check-clocks`` on the ECO layout
   * - J9
     - No project equivalence run showed the strict comparison that the in-range selects were written for.
     - low
     - The project's equivalence job ran on release 1.3's final netlist.
     - ``runs/eco2_layout.rst``

Releases 1.4 and 2.1
--------------------

The repairs of the link path, the rate mux and the crossbar output change the architecture of the path from the
decoder to the core, so their patches, the specification and the interface page were reviewed against the
requirements before sign-off, by working cases through the patched RTL, the placed and routed netlists of the
first layout, the unit benches and the buffer proof. The review found the frame FIFO path, its read gap, the
bypass order, the abort count and the 12-beat output stage sound, and the eight faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The grade's link stage took release 1.2's XOR2 for the rate mux's ``u_busy``, now a NOR of the two done
       terms, so the first layout of release 1.4 drove ``lnk_rate_busy`` inverted from placement on.
     - serious
     - The link stage takes release 1.2's cell only in another drive or threshold of the same function
       (``65d85d0``), and the layouts were made again.
     - the sign-off command's equiv check; ``make checks-release14`` (link stage, rate switch)
   * - K2
     - A select that returns within half a clock period after the new clock's request is taken enables both
       clocks for a moment, with a link root phase of 0.69 ns in 19 of 232 returns, because each clock waited for
       the other's enable and not its request. The frozen mux has done so since release 1.0.
     - serious
     - Each want gate also waits for the other request's twin to drop (``ce17654``).
     - ``tb_rate_mux`` (0 of 248 switches with both enables, shortest phase 1.177 ns); ``rate_reverse``
   * - K3
     - A twin that takes the select at an edge where its request register does not lets busy fall, rise and fall
       again, and the root misses a pulse.
     - moderate
     - The twins hang on the request register's clock net beside it (K4), so both take the same input at the same
       edge and can disagree only within a register's resolution window. Not removed: reading the request
       register itself would break the select's synchronizer.
     - the specification's Clocks and domains states it; no run
   * - K4
     - The tree builder put the twins and dwell registers on link tree leaves, one insertion delay after the
       request registers.
     - moderate
     - ``flow/fcp1200/cts.tcl`` hangs them on the request register's net (``65d85d0``).
     - the layout records (``runs/release14_layout.rst``)
   * - K5
     - A run of one-beat units that meets three or four packer writes of the banks it reads drops ``xbar_valid``
       for one or two cycles; the buffer hides two.
     - moderate
     - Releases 1.5 and 2.2 let the read keep its bank and hold the write in one of two entries (L1).
     - ``unit_slots``; ``tb_xbar_out`` (0 to 2 slots must pass; 3 and 4 are reported)
   * - K6
     - The integration notes still named release 1.3 as current, its three-word buffer, busy as a function of a
       link-domain register, and busy falling two link cycles after the new clock runs.
     - moderate
     - The integration notes describe releases 1.4 and 2.1.
     - reading of the integration notes
   * - K7
     - The interface page said that a returned select loses the frame in progress, which happens only if the link
       domain saw the other rate.
     - low
     - The Rate switch section says so.
     - ``rate_reverse``
   * - K8
     - A frame on a lane of ``NUM_LANES`` or more that finds no room in an overload is counted in ``ABORTS``, not
       ``DROP_LANE``, which the interface page did not say.
     - low
     - The Link receive section states what overload does.
     - ``dense_cuts`` (no overload); no overload run

Releases 1.5 and 2.2
--------------------

The forwarder's held bank writes, the reads served from them and the kept closing descriptor writes change the
architecture of the frame store's read path, so the patch was reviewed against the requirements, the
specification and the interface page before sign-off, by working cases through the patched RTL and by simulation
probes: the datapath unit bench with a monitor and two added stress phases (70 seeds at 15 and 8 lanes, 732 reads
of a held write, 18 cycles with both entries waiting on the read's bank, 261 kept closing writes), and the
top-level bench runs ``unit_slots``, ``queued_short``, ``dense_frames``, ``unit_backlog``, ``xbar_stress``,
``workload``, ``reset_core``, ``link_reset``, ``short_frames``, ``cut_latency`` and ``dense_cuts``, with the
monitor. No read returned stale data, no holding entry was written after its cell was freed, no closing write was
applied to the wrong descriptor, and ``xbar_valid`` never fell while a stored unit waited. The review found the
order of held writes, the capture timing of a held word, the count of outstanding fetches, and the reset of the
new state sound, and the two gaps below. Timing, netlist simulation and a proof of the bound on waiting reads were
not part of it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The project's tests hardly reach the new paths: the datapath unit bench reads no held word and keeps no
       closing write, the top-level runs read two held words in all, and no run has both entries waiting on the
       read's bank.
     - moderate
     - ``tb_xbar_out`` repeats its cases with every third word taken from a held write, the datapath unit bench
       counts held writes, held reads, waiting reads and kept closing writes, and ``xbar_stress`` gains a phase
       with frames queued behind a backlog. No project run makes a read wait for a holding entry; the
       specification's Held writes section bounds it by reasoning, not by a proof.
     - ``tb_xbar_out``; ``xbar_stress``; ``queued_short``
   * - L2
     - The interface page, the specification and finding K5 still said that a packer write takes the read's
       bank.
     - low
     - They describe the held writes.
     - reading of the documents

