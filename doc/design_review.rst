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
