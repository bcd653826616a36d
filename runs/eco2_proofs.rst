Proofs of release 1.3
=====================

Release 1.3 changes two units whose rules a formal proof can hold: the free list's loaded report and the
read-ahead buffer at the crossbar output. Three targets cover them. ``make prove-room-eco2`` runs the packer's
room proof on release 1.3 without the ``STATUS`` software rule. ``make prove-buffer`` proves the buffer's
invariants by k-induction on release 1.3 and on release 2.0, and ``make prove-buffer-fails`` runs the same jobs
on three broken buffers, each of which must fail.

The RTL is that of commit ``d8f780b``. Each target patches its own copy of release 1.2's RTL under
``build/proof/src``, release 1.3 with ``eco/eco2_rtl.patch`` and release 2.0 with ``eco/fcp1200_rtl.patch``,
because CI runs the proofs beside its serial part, which writes the ECOs' own source folders. A k-induction job
runs its base case and its induction step as two processes, and every other job as one. The jobs ran one after
another on the machine's 15 shared cores. A job that is still running after 180 s is stopped and fails, and so
does a job that ends undecided. A run of the room job with a 3 s limit was stopped and failed as it should.

Room check without the software rule
------------------------------------

The harness and its cuts are those of release 1.2's proof (Formal proof of the packer's room check, sections
Model and Assumptions). The packer, the free list with its ``loaded_report`` register, the frame FIFO's read
side, the credit manager, the register crossing and the register file are release 1.3's RTL. With
``STATUS_RULE`` = 0 the only assumptions left are the core reset in the first cycle and the decoder's two-beat
rule. ``ENABLE`` and every other register access, the frame FIFO's write side, credit, descriptor queues, cell
returns, free-list read data and later resets of every domain are free in every cycle.

The job asserts ``room_found`` (every first beat that passes the other terms of the room check finds the spare
cell or the free-list output valid), the mutant miter (``same_state``, ``same_outputs``) and five invariants:
``loading_idle``, ``loading_empty``, ``report_loaded``, ``read_or_valid`` and ``cells_counted``. The room proof's
record explains each, and its section Release 1.3 walks through the traces.

All three jobs belong to ``make prove-room-eco2``.

================ ========================================== ========================================== =====
Task             Job                                        Result                                     Time
================ ========================================== ========================================== =====
``eco2``         k-induction (yices), depth 12              pass, closing at 5 steps                   21 s
``eco2_reach``   BMC (abc bmc3) to 300 steps, with a        ``decided_never`` fails at step 260        22 s
                 decided first beat reported as a failure
``eco2_edge``    release 1.2's ``edge`` job, BMC (abc       pass                                       23 s
                 bmc3) to 300 steps
================ ========================================== ========================================== =====

.. code-block:: text

   room_eco2: pass, successful proof by k-induction (21 s)
   summary: engine_0 (abc bmc3) returned FAIL
   summary:   failed assertion fcp_room_props.decided_never at room_props.sv:365.7-365.40 step 260
   room_eco2_reach: fails as expected, failed assertion fcp_room_props.decided_never (22 s)
   summary: engine_0 (abc bmc3) returned PASS
   room_eco2_edge: pass, engine_0 (abc bmc3) returned PASS (23 s)

The same ``edge`` job on release 1.2 (``make prove-room-edge``) still fails ``room_found`` at step 258, and the
k-induction job without the rule, run once by hand on release 1.2's sources, failed its induction step on
``room_found``. ``make prove-room-eco2`` took 67 s in all, with the source copy and the mutant.

Read-ahead buffer
-----------------

``formal/buffer_props.sv`` instantiates one release's ``fcp_xbar_out`` alone, at 15 lanes. Words reach it as they
do in ``fcp_datapath``: each bank gives a word in the cycle after a read of that bank (``bank_ce`` rises only for
the forwarder's read and the packer's write, ``fcp_forward.sv`` lines 377 to 379) and holds it until the bank's
next read, since a write leaves the macro's output alone. The word that a bank gives is free.

================================== =============================================================================
Assumption                         Reason
================================== =============================================================================
Core reset in the first cycle      The outputs are undefined until the first reset. Later resets are free.
A read only on a ready pair        The forwarder issues a read only when ``pair_ready`` of the word's pair is set
(``pair_rule``)                    (``read_go``, ``fcp_forward.sv`` line 308).
================================== =============================================================================

The word information of every read (lane, delimiters, ``two``, ``last``, ``open``), ``read_queued`` and
``xbar_ready`` are free in every cycle. The harness keeps its own record of which entries hold a word, set by
each ``move`` into ``ahead_write`` and cleared by each ``pop`` from ``ahead_read``, and checks the buffer
against it.

======================= ======================================================================================
Assertion               Holds in every cycle after the first reset
======================= ======================================================================================
``pointers_in_range``   ``ahead_write`` and ``ahead_read`` never hold 3.
``count_stored``        ``ahead_count`` equals the number of entries that hold a word.
``stored_from_read``    The entries that hold a word are the ``ahead_count`` entries from ``ahead_read`` on,
                        counted modulo 3.
``pointers_count``      ``ahead_write`` equals ``ahead_read`` plus ``ahead_count``, modulo 3.
``beats_stored``        ``ahead_beats`` equals the beats of the stored words (two for a word with ``two`` set,
                        else one), less one while the head word's first half has left (``half``).
``beats_bound``         ``ahead_beats`` is at most 4.
``half_head``           ``half`` is set only while the head entry holds a two-beat word.
``entry_free``          A ``move`` writes an empty entry, or the entry that a ``pop`` empties in the same cycle.
``entry_stored``        A ``pop`` takes a stored entry.
``pair_kept``           No word is captured into a pair in a cycle in which that pair's waiting word stays.
``pair_held``           A pair's word that waited and did not move is still pending a cycle later, with the
                        same ``pair_data`` and ``pending_info``.
``pair_follows``        A pair register that no read reached in the previous cycle holds its selected bank's
                        output. This one only helps the induction.
======================= ======================================================================================

At most three words follows from ``count_stored`` with three entries, and at most four beats is
``beats_bound``. Both RTLs pass, and the induction closes at 2 of the 6 steps. The cover jobs reach a full
buffer of three words, four beats with three words, a waiting pair word beside a capture, and a read into a pair
whose word is still being captured, all within 6 cycles of reset, so the assumptions leave the buffer's limits
reachable.

=================== ================= ============================ =========================================== =====
Target              Task              RTL                          Result                                      Time
=================== ================= ============================ =========================================== =====
``prove-buffer``    ``eco2``          release 1.3                  pass, successful proof by k-induction       9 s
``prove-buffer``    ``fcp1200``       release 2.0                  pass, successful proof by k-induction       7 s
``prove-buffer``    ``eco2_cover``    release 1.3                  four covers reached, the last at step 6     2 s
``prove-buffer``    ``fcp1200_cover`` release 2.0                  four covers reached, the last at step 6     1 s
=================== ================= ============================ =========================================== =====

.. code-block:: text

   buffer_eco2: pass, successful proof by k-induction (9 s)
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   buffer_fcp1200: pass, successful proof by k-induction (7 s)
   summary:   reached cover statement fcp_buffer_props.four_beats at buffer_props.sv:194.7-194.92 step 6
   summary:   reached cover statement fcp_buffer_props.three_words at buffer_props.sv:193.7-193.59 step 6

``make prove-buffer`` took 19 s in all. Release 2.0 reads ``ahead_info`` and ``ahead_data`` with the two-bit
``ahead_read`` into three entries. Because ``pointers_in_range`` holds on that RTL, its reads past the end of the
arrays are never made, which is what the equivalence job of the grade cannot see (design review G7). The proof
does not change what that job compares.

Broken buffers
--------------

``make prove-buffer-fails`` writes three mutants with ``sed`` and checks that each changed exactly the lines it
should, then runs the buffer jobs on them as bounded runs of 16 steps. Each must fail on the assertion that its
change breaks.

================= =============================================== ================================= ====== =====
Task              Change                                          Failed assertion                  Step   Time
================= =============================================== ================================= ====== =====
``beats_raised``  release 1.3, the four-beat limit raised to five ``beats_bound``                   6      10 s
                  in ``move`` and ``capture_fits``
``wrap_removed``  release 2.0, ``ahead_read`` counts on past 2    ``pointers_in_range``             7      14 s
``pair_loosened`` release 1.3, ``pair_ready`` drops its term for  ``g_pair[1].pair_kept``           5      8 s
                  a pair still capturing
================= =============================================== ================================= ====== =====

.. code-block:: text

   summary:   failed assertion fcp_buffer_props.beats_bound at buffer_props.sv:163.7-163.60 step 6
   buffer_beats_raised: fails as expected, failed assertion fcp_buffer_props.beats_bound (10 s)
   summary:   failed assertion fcp_buffer_props.pointers_in_range at buffer_props.sv:158.7-158.99 step 7
   buffer_wrap_removed: fails as expected, failed assertion fcp_buffer_props.pointers_in_range (14 s)
   summary:   failed assertion fcp_buffer_props.\g_pair[1].pair_kept at buffer_props.sv:181.9-181.85 step 5
   buffer_pair_loosened: fails as expected, pair_kept (8 s)

``make prove-buffer-fails`` took 33 s in all.

Not proved
----------

The buffer proof does not follow a word's data from the buffer through the serializer, the skid buffer and the
output register to ``xbar_data``, so order and content at the crossbar rest on the testbench. The pair rule and
the bank outputs are taken from the forwarder's and the macro models' code, and are not proved on
``fcp_forward``. That ``xbar_valid`` falls only when no lane has a unit ready, and the 16-beat lane-ready bound,
are checked by bench runs, not here. The room proof on release 1.3 still rests on the decoder's two-beat rule,
as on release 1.2.

Output stage equal to release 2.0
---------------------------------

Release 1.3's ``fcp_xbar_out`` is meant to behave exactly as release 2.0's, with three-way selects and a decoded
beat room (``beats_room``) in place of 2.0's indexed arrays and sums. ``make prove-same-buffer`` proves this by
k-induction on the RTL of commit ``e14d1a1``. ``formal/same_buffer.sv`` instantiates both releases at 15 lanes,
release 2.0's from a copy under ``build/proof/same_buffer`` whose module is renamed ``fcp_xbar_out_release20``
(the target checks that only that line changed). Both copies take the same clock, reset and inputs, and the
memories are mapped to registers before the proof.

Every input is free in every cycle: the bank words, every field of a read, reads into a pair that is not ready,
``read_queued`` and ``xbar_ready``. The result therefore holds for any forwarder, not only for the pair rule.

==================================== ==========================================================================
Assumption                           Reason
==================================== ==========================================================================
Core reset in the first cycle        The outputs are undefined until the first reset. Later resets are free.
Registers that reset leaves alone    Their power-up values are arbitrary, and the comparison needs the same
hold the same values in both copies  ones in both copies. They are taken after the first reset cycle, because
after the first reset cycle          in that cycle release 2.0 reads past its three entries when its read
(``same_kept``)                      pointer powers up at 3, and the free word it reads can reach the skid
                                     buffer. A bounded run with the same values assumed at power-up instead
                                     failed ``same_output`` at step 1 with ``ahead_read`` at 3 in both copies.
==================================== ==========================================================================

The registers that ``same_kept`` covers are the pair selects and words, the capture and pending information,
``pending_older``, the buffer's entries, the skid entries and ``xbar_data``.

======================= =====================================================================================
Assertion               Holds in every cycle after the first reset cycle
======================= =====================================================================================
``same_pair_ready``     ``pair_ready`` is equal in both releases. Eight more assertions, ``same_xbar_valid``
                        to ``same_ev_tx_frame``, do the same for ``xbar_valid``, ``xbar_data``, ``xbar_sof``,
                        ``xbar_eof``, ``xbar_lane``, ``xbar_delim``, ``xbar_words`` and ``ev_tx_frame``.
``same_pairs``          The pair registers, capture and pending state are equal.
``same_ahead``          The three entries (data and information), both pointers, the count and the beats are
                        equal.
``same_serial``         ``half`` and ``waited`` are equal.
``same_output``         The skid buffer, its pointers, ``skid_ready`` and the output register are equal.
``same_steps``          The decisions taken from them are equal: ``move``, ``move_pair``, ``move_beats``,
                        ``pop``, ``push``, ``start_wait``, ``capture_fits``, ``stays``, ``capturing``, the next
                        count and beats, the head's information, the beat's data and information,
                        ``out_load``, ``skid_push`` and ``skid_pop``.
``pointers_in_range``   Release 2.0's ``ahead_write`` and ``ahead_read`` never hold 3.
======================= =====================================================================================

The register and decision assertions only strengthen the induction, which then closes in one step. Without
``pointers_in_range`` release 2.0's reads past its entries would be free in the induction step.

The mutant of ``make prove-same-buffer-fails`` changes one line of release 1.3's beat-room select, so that a
two-beat word that moves while a two-beat word is captured and no beat leaves needs room for three beats
instead of four (``3'b110:  both_fit = beats_room[3];``). The target's ``sed`` must change exactly that line.

=========================== =================== =================================================== =====
Target                      Task                Result                                              Time
=========================== =================== =================================================== =====
``prove-same-buffer``       ``eco2``            pass, successful proof by k-induction (yices,       30 s
                                                depth 5, induction closing at one step)
``prove-same-buffer-fails`` ``room_narrowed``   ``same_pair_ready`` and ``same_steps`` fail at      23 s
                                                step 4
=========================== =================== =================================================== =====

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: engine_0 did not produce any traces
   summary: successful proof by k-induction.
   same_buffer_eco2: pass, successful proof by k-induction (30 s)

   buffer-mutants: wrote build/proof/buffer/fcp_xbar_out_room.sv, lines changed: 1
   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary: engine_0 (smtbmc yices) returned FAIL for induction
   summary:   failed assertion fcp_same_buffer.same_pair_ready at same_buffer.sv:151.7-151.64 step 4
   summary:   failed assertion fcp_same_buffer.same_steps at same_buffer.sv:167.7-167.89 step 4
   same_buffer_room_narrowed: fails as expected, failed assertion fcp_same_buffer.same_pair_ready (23 s)

In the mutant's trace a one-beat word is read into pair 0 after reset, then two-beat words into pair 1 and pair
0. At step 4 the buffer holds the one-beat word and waits its one cycle before the first beat, the word in pair
1 moves, and pair 0 is capturing the second two-beat word, which would make five beats. Release 2.0 clears
``pair_ready[0]`` and the mutant keeps it set.

The times are the jobs' own, on the shared machine at a load average of about 9, and each target took about
one second more with its source copies. At a load average of 11 the proof took 39 s. Each job runs its base case and induction step as two
processes. Almost all of the time goes to the 256-bit entries, and a trial without the data words finished in
2 s.

The job does not cover the first reset cycle itself, in which the two releases may differ (see the
assumption above), and it stops at the boundary of ``fcp_xbar_out``. Because it compares release 1.3 with
release 2.0, it would carry over any fault of 2.0, whose own rules the buffer proof above and the bench runs
cover. The free list's loaded report, the other half of ECO 2, is not part of this job.

Runs on the patch that is laid out
----------------------------------

The room decode of the read-ahead buffer was rewritten in ``e14d1a1``, after the first runs above. Every proof of
this record was run again on that RTL, which is the one laid out for release 1.3:

================================ ============================================================= ========
Target                           Result                                                        Seconds
================================ ============================================================= ========
``make prove-buffer``            ``buffer_eco2`` and ``buffer_fcp1200`` pass by k-induction,    8, 12,
                                 both covers reached                                           1, 2
``make prove-buffer-fails``      ``beats_bound``, ``pointers_in_range`` and ``pair_kept`` fail  13, 20,
                                 on their mutants (the four-beat mutant now changes one line)  11
``make prove-room-eco2``         ``room_eco2`` passes by k-induction, ``decided_never`` reached, 25, 26,
                                 the edge job passes                                           39
``make prove-same-buffer``       see the section above                                         30
================================ ============================================================= ========
