Formal proof of the packer's room check
=======================================

The mutants check of ``signoff/fcp_eco1.toml`` leaves one survivor that it neither kills nor proves
equivalent. In the patched ``fcp_packer.sv`` at line 141 it holds the term ``spare_valid || cell_valid`` of
``room`` at 1, so that the room check finds a cell when neither the spare cell nor the free-list output is valid.
``room`` is read only in ``accept`` (line 142) and in ``ev_drop_nobuf`` (line 296). Both reads, and every use of
``accept`` (lines 146, 185, 186, 250, 292 and 297), are qualified by a first beat on a valid, enabled lane with
credit. The mutant can therefore change a signal only at a first beat for which all of these hold:
``beat_first``, ``lane_ok``, ``enable_slots[lane]``, ``avail_slots[lane]``, ``free_cells >= 17`` and
``!full_slots[lane]``, while neither register is valid. The proof shows that such a beat never comes on the
release 1.2 RTL, with one exception in the first cycle after the free list has loaded.

Model
-----

``formal/room_props.sv`` wires the patched units as ``fcp_datapath`` and ``fcp_top`` do, at 15 lanes. Every
unit on the path from the frame FIFO to the room check is the real RTL, and each cut leaves a free input.

======================================= ===================================================================
Part                                    In the proof
======================================= ===================================================================
``fcp_packer``, ``fcp_free_list``       real, from ``build/fcp_eco1/src/rtl``
``fcp_async_fifo`` (frame FIFO)         real read side with ``READ_GAP`` set as in ``fcp_top``. The write
                                        pointer synchronizers and the entry registers are cut, so the
                                        synchronized pointer takes any value in any core cycle and entries
                                        hold any content.
``fcp_reg_core``, ``fcp_regfile``       real. The request toggle's synchronizer is cut, and the request's
                                        write flag, address and data are free.
``fcp_credit_mgr``                      real, but cut at ``credit_avail`` in the proof runs, so that any lane
                                        may hold credit in any cycle. It is kept whole for the ``loading``
                                        cover.
Descriptor queues, forwarder            ``queue_full``, ``queue_push_ptr``, cell returns and frame releases
                                        free
Free-list memory                        read data free
Resets                                  core reset in the first cycle, then core, link and management
                                        resets free in every cycle, single-cycle pulses included
======================================= ===================================================================

The black boxes for the synchronizer and the clock gate are in ``formal/room_cuts.sv``, and the proof script
turns their outputs, and the FIFO's entries, into free values.

Assumptions
-----------

================================ ================================================================================
Assumption                       Reason and justification
================================ ================================================================================
Core reset in the first cycle    The interface page (Resets) leaves the outputs undefined until the first reset
                                 after power-on. Later resets are unconstrained.
Two first beats read from the    The decoder pads a frame whose only beat is its first with an empty last beat
frame FIFO have a later beat of  (``fcp_os_decoder.sv`` lines 507 to 528 and 564 to 572). A frame that loses a later
a frame between them, counted    beat for want of queue room is closed by a terminator beat (lines 702 to 706 and
from the read side's last reset  766 to 795), which the beats behind it wait for (lines 693 to 696). A frame whose
(``two_beats``)                  first beat is lost writes nothing more (lines 642, 684, 705 and 826 to 827). During and after
                                 a write-side reset the queue writes nothing and is emptied (lines 749 and 753 to
                                 763). The FIFO keeps its entries in order, and a reset of either domain resets
                                 both of its sides (``fcp_top.sv`` lines 143 and 144) together for at least
                                 100 ns (design review P2). Not proved formally, see below.
Software sets ``ENABLE`` only    A rule for software, not a property of the RTL. The interface page lets software
after a ``STATUS`` read has      write allotments and enables once the free list has loaded. The register file
shown the free list loaded       refuses ``ENABLE`` only while the list loads (``fcp_regfile.sv`` line 164), so a
(``status_first``)               write that lands in the cycle in which loading ends is taken. The ``edge`` run
                                 below shows that the proof needs this rule.
================================ ================================================================================

The register file itself is in the model, so its reset and its clearing of ``ENABLE`` at a link reset
(lines 155 and 161 to 162) need no assumption. The induction needs five invariants, which are proved with the
property. A sixth, ``report_loaded``, was added for release 1.3 (see below) and holds on every release:

============================== ==================================================================================
Invariant                      Holds in every cycle after the first reset
============================== ==================================================================================
``loading_idle``               Until the list reports itself loaded, no lane is enabled and the packer stores
                               nothing.
``loading_empty``              While the list loads, neither cell register is valid and no read is pending.
``report_loaded``              The list reports itself loaded only after it has loaded.
``enable_seen``                An enabled lane implies an earlier ``STATUS`` read that found the list loaded.
``read_or_valid``              The free-list output and its pending read are never set together.
``cells_counted``              ``free_cells`` is the list count plus the pending read plus the output.
============================== ==================================================================================

Runs
----

All runs were made from the repository's root with the patched sources of ``make eco-source``, one after the
other. The proof runs its base case and induction as two single-threaded processes (``sby -j 2``), and the other
runs use one. Times are wall-clock times of each task, on the machine's 15 cores shared with other runs.

============================ ========== ============================== ================================= ======
Target                       Task       RTL and engine                 Result                            Time
============================ ========== ============================== ================================= ======
``make prove-room``          prove      patched, k-induction (yices),  pass: the property, the five      26 s
                                        depth 12                       invariants and the mutant miter
``make prove-room``          reach      patched, BMC (abc bmc3), 300   a decided first beat at step 260  30 s
                                        steps                          (``decided_never`` fails)
``make prove-room-fails``    release11  release 1.1 (``rtl/``), BMC    fails as required:                42 s
                                        (abc bmc3), 300 steps          ``room_found`` at step 264
``make prove-room-edge``     edge       patched without the            fails as required:                39 s
                                        ``STATUS`` rule, BMC           ``room_found`` at step 258
``make prove-room-edge``     loading    patched, credit manager        reached: ``credit_loading`` at    7 s
                                        whole, cover (yices)           step 7
============================ ========== ============================== ================================= ======

.. code-block:: text

   room_prove: pass, successful proof by k-induction (26 s)
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   summary:   failed assertion fcp_room_props.decided_never at room_props.sv:361.7-361.40 step 260
   room_reach: fails as expected, failed assertion fcp_room_props.decided_never (30 s)

   room_release11: fails as expected, failed assertion fcp_room_props.room_found (42 s)
   summary: engine_0 (abc bmc3) returned FAIL
   summary:   failed assertion fcp_room_props.room_found at room_props.sv:355.5-355.73 step 264

   summary:   failed assertion fcp_room_props.room_found at room_props.sv:355.5-355.73 step 258
   room_edge: fails as expected, failed assertion fcp_room_props.room_found (39 s)
   summary:   reached cover statement fcp_room_props.credit_loading at room_props.sv:378.7-378.80 step 7
   room_loading: pass, reached cover statement fcp_room_props.credit_loading (7 s)

The induction closes at 5 of the 12 steps. The ``reach`` run holds the same assumptions and shows that they
still let a first beat pass every other term, three cycles after the free list has loaded, so the proof is not
empty. ``make prove-room`` takes 57 s with both tasks, so it can run in CI after
``make eco-source``.

Release 1.2 and release 1.1
---------------------------

On the patched RTL every first beat that passes the other terms finds the spare cell or the free-list output
valid, and the mutant, run beside the packer from the same register values, matches all 32 of its registers
and every output in every cycle (``same_state``, ``same_outputs``). Because the FIFO's synchronized write
pointer is free, this holds however the entries are spaced at the write side. The miter was checked once
against a mutant that does change a register (``desc_wr_valid`` set by the reset, the survivor at line 246),
and its base case failed at step 1 on ``same_state`` and ``same_outputs``.

The same job on release 1.1 fails. The free list finishes loading at step 257, a ``STATUS`` read in that cycle
and an ``ENABLE`` write two cycles later enable the lane at step 260, and from then on the FIFO gives an entry in
every cycle, with first beats at 260, 262 and 264. The first takes the spare cell, the second the free-list output, and the third finds neither
while the read issued at step 263 is pending. This is the state that ``cell_supply.py 1`` reaches with beats one
cycle apart. ``free_cells`` shows 257 in that trace because the cut forwarder returns cells that were never
taken. A returned cell only refills the free-list output sooner.

The first cycle after loading
-----------------------------

Without the ``STATUS`` rule the check fails on the patched RTL too. The free list finishes loading at step 257,
an ``ENABLE`` write for lane 13 lands in that cycle and is taken, and at step 258 a first beat on lane 13 with
credit finds neither register valid, since the free list's first read is still pending. The packer then drops a
credited frame in ``DROP_NO_BUFFER`` with 256 free cells, which the drop table of the interface page does not
allow, and the mutant would store it in a cell number that was never taken from the list.

The lane can hold credit in that cycle only if it was granted during the load. The ``loading`` cover, with the
credit manager whole and no buffer freed, reaches a credit on lane 14 seven cycles after a core reset: a Link
Reset completion marker is read at step 1 and clears ``LR_REQ``, an allotment is written at step 4, and the
lane is granted, while the list still has 250 cycles to load. The credit manager's grant does not depend on the
free list (``fcp_credit_mgr.sv`` line 136), the marker clears ``LR_REQ`` two cycles after it is read (``fcp_regfile.sv``
lines 105 and 106), and an allotment write is not refused during the load. A partner may complete a Link Reset at any
time (interface page, Link Reset). The window is therefore open to a run in which the partner completes a Link
Reset during the load, software writes the allotment during the load, an ``ENABLE`` write lands in the cycle in
which loading ends, and the frame's first beat reaches the packer in the next cycle. A run of that kind would
tell the packer from the mutant, and it would also find the packer outside the drop table. No such run was
made. The case is finding A1 of the design review. The RTL was not changed, and the interface page now asks
software to write ``ENABLE`` only after ``STATUS`` has shown the free list loaded, which is the proof's rule.

Release 1.3
-----------

Release 1.3 fixes finding A1 in the RTL. Its free list reports itself loaded (``free_list_ready``, which gates
``STATUS`` and the register file's ``ENABLE`` and Link Reset) from a register that the packer's first
``cell_take`` after the load sets and that only a core reset clears. ``make prove-room-eco2`` runs the proof on
release 1.3's units, with that free list as it is, and without the ``STATUS`` rule (``STATUS_RULE`` = 0), so
software may write ``ENABLE`` in any cycle. Its sources are a copy of release 1.2's RTL with release 1.3's patch,
which the target writes under ``build/proof/src``.

============================== ========== ============================== ================================ ======
Target                         Task       RTL and engine                 Result                           Time
============================== ========== ============================== ================================ ======
``make prove-room-eco2``       eco2       release 1.3 without the rule,  pass: the property, the five     21 s
                                          k-induction (yices), depth 12  invariants and the mutant miter
``make prove-room-eco2``       eco2_reach release 1.3 without the rule,  a decided first beat at step 260 22 s
                                          BMC (abc bmc3), 300 steps      (``decided_never`` fails)
``make prove-room-eco2``       eco2_edge  the ``edge`` job on release    pass, no failure in 300 steps    23 s
                                          1.3, BMC (abc bmc3)
============================== ========== ============================== ================================ ======

The induction closes at 5 of the 12 steps, as on release 1.2. In the ``eco2_reach`` trace the list finishes
loading at step 257 and the packer takes its first cell at step 258. The report rises at step 259, an
``ENABLE`` write for lane 0 is taken in that cycle, and the lane's first beat at step 260 finds the spare
cell valid. An ``ENABLE`` write in the cycle in which the load ends, which fails release 1.2, is refused on
release 1.3, because the report is still low then.

=========================================== ================================== ==================================
Job without the ``STATUS`` rule             Release 1.2                        Release 1.3
=========================================== ================================== ==================================
``edge``, BMC to 300 steps                  ``room_found`` fails at step 258   pass
k-induction to 12 steps, with the miter     induction fails on ``room_found``  ``successful proof by
                                            (run once by hand)                 k-induction``
=========================================== ================================== ==================================

The release 1.2 and 1.1 runs above were repeated with the invariants as they now stand. They gave the same
results at the same steps, in 18, 22, 31, 25 and 4 s.

Not checked
-----------

The two-beat rule rests on the decoder lines in the table above and on the decoder's unit testbench, which
compares every entry's ``first`` and ``last`` bits. A proof of it on ``fcp_os_decoder`` was tried and did not
finish. A PDR run with the queue's clock gates modeled was stopped after about 20 minutes, and a bounded run
with those gates replaced by their enables and the CRC left free reached 12 link cycles from reset in 4
minutes. Neither is kept. The
cell returns, frame releases, descriptor queue state and credit are free in the proof, so it does not depend on
those units, but it says nothing about them either.
