Repairs of releases 1.4 and 2.1
===============================

Release 1.3 had four faults at its ports, each shown by simulation at the specification's clocks: frames and
BB_SCs lost or cut in the decoder when frames and markers come close together, ``lnk_rate_busy`` falling while
the link clock is stopped when ``lnk_rate_sel`` changes back during a switch, frames ended before their third word
neither delivered nor counted, and ``xbar_valid`` falling for a cycle after a backlog of one-beat units. The
cut-through latency was also measured from one link cycle after the SOF reaches ``lnk_rx_data``, and at 64GFC
only. This record gives the runs of the repairs in ``eco/eco3_*.patch``, which both grades take from releases 1.4
and 2.1 on.

Bench runs
----------

``eco/eco3_tb.patch`` adds seven runs (``tb/README.rst``). Each was first run in the simulator on release 1.3's
RTL with the patched testbench, where it failed as follows:

==================== ===============================================================================
Run                  First failing lines on release 1.3
==================== ===============================================================================
``dense_markers``    lane 1 frame 853 beat 2 word 0: 00000000, expected b556a331; ended at beat 2 with
                     delimiter 3
``dense_frames``     lane 9 frame 880 beat 2 word 0: 00000000, expected 3258949b
``dense_cuts``       DROP_LANE is 300, expected 400; ABORTS is 303, expected 400
``rate_reverse``     at 3.0 ns: lnk_rate_busy rose without a change of lnk_rate_sel; frame 843 never
                     delivered; busy rose 2 times and fell 2 times
``short_frames``     counter ABORTS is 0, expected 1 (0 words), expected 2 (1 word); the 2-word frame
                     never delivered
``unit_backlog``     round 16: xbar_valid fell for 1 core cycle 310 ps after the release (2 of 60)
``cut_latency``      64GFC worst 22.584 ns (limit 23.059 ns), 32GFC worst 36.689 ns (limit 34.824 ns),
                     6.0 link plus 9.0 core cycles
==================== ===============================================================================

``make release-runs`` runs them, with ECO 1's and ECO 2's runs, through the sign-off command's bench check, on
release 1.3's RTL and on release 1.4's at 941.18 ps, and on release 2.1's at 833.33 ps; ``release_runs.txt`` in
each build folder keeps the outcomes. ``unit_backlog +core_ps=833.33`` passes on release 1.3 too: at that clock
its buffer hides the lost slots of this traffic. ECO 2's ``enable_in_traffic`` is not run on release 2.1, because
its sweep cannot aim at 833.33 ps (``scripts/eco_runs.py``); it passes on release 1.4.

The cut-through latency, counted from the link edge that puts the SOF on ``lnk_rx_data`` to the core edge that
puts the first beat on ``xbar_data``, over 25 frames of 40 to 80 words at each SOF position and rate
(``cut_latency``, in the sign-off command's bench check through ``make release-runs``):

======== =========================== =========================== =====================
Release  64GFC (limit)               32GFC (limit)               Cycles
======== =========================== =========================== =====================
1.3      22.584 ns (23.059 ns)       36.689 ns (34.824 ns)       6 link + 9 core
1.4      20.232 ns (23.059 ns)       32.005 ns (34.824 ns)       5 link + 9 core
2.1      19.266 ns (21.765 ns)       31.023 ns (33.529 ns)       5 link + 9 core
======== =========================== =========================== =====================

The decoder's output queue now passes the cycle's entries straight to the frame FIFO when it is empty, which takes
one link cycle off the first beat. The workload runs report the same reference point under their figure name
(20.214 ns at 64GFC and 31.995 ns at 32GFC in release 1.4's bench check). ECO 2's ``enable_at_load`` and
``enable_in_traffic`` aim at the frame FIFO's timing, so their constants now count one link edge less; with that,
``enable_at_load`` stores and refuses in the same rounds on release 1.4 as it did on release 1.3.

The twelve runs of the locked testbench pass on release 1.4 in the bench check (19 of 19 items, 73 s) and on
release 2.1 (19 of 19, 100 s). Every bench run also passed in the simulator from a random two-state start.

Link path
---------

The frame FIFO's words hold two entries and a valid bit for the second, so the link side writes two entries a
cycle while the core still takes one in two core cycles with the read gap after each (specification, Frame FIFO
rate). The unit benches of ``eco/eco3_link_unit.patch`` pass: the decoder bench checks 0- and 1-word frames in
``ABORTS``, 2-word and in-cycle frames delivered, bad-lane frames as single entries, and a dense case of 7- to
12-word frames with BB_SCs, 9-word frames back to back, bad-lane IDLE cuts and SOF runs (169 two-entry words
written); under FIFO stalls every frame is delivered or counted. ``tb_frame_pairs`` checks order and the read gap
over 4,554 second entries, and the datapath bench checks random abort counts. The register bench steps ``ABORTS``
by the count. ``make prove-room-release14`` proves the packer's room check with the paired FIFO by k-induction
(14 s), shows a first beat still reaching the check, and passes release 1.2's edge case without the STATUS rule.

Rate mux
--------

Three versions of the busy logic were simulated before the one adopted:

============================================== =====================================================================
Version                                        Outcome
============================================== =====================================================================
busy reads the request registers and the       the bench passes; the crossings check, on a placed trial, fails: a
decoder synchronizer's first stage             first stage must feed one register of its own clock
a second request stage, busy on the second     ``rate_reverse`` fails at 1.0 ns: busy falls 0.000 ns after the return
                                               and rises again, since the first stage commits the switch
twins of the request registers, dwell until    passes ``rate_reverse``; ``tb_rate_mux`` counts 19 of 232 returns with
the enable is seen, rate held three edges      both enables on and a 0.69 ns root phase (review K2)
the same, each want gate waiting for the other adopted: 0 of 248 switches with both enables on, shortest root phase
request's twin, busy 0 in the power-on reset   1.177 ns; every bench run passes from a random start
============================================== =====================================================================

The last change came from the sign-off command's coverage build, which starts every register at a random value:
with the select set at the start of the power-on reset, busy could be 1 already and rise with no edge, and the
bench's check of a switch that never ends failed in ``sustained32`` (reproduced in the simulator with a random
two-state start). The crossings check passes on release 1.4's placed DEF with the twins listed (19 of 19 items),
and so do the structure and RTL checks. The rate switch takes 23.4 ns in the bench (16 cycles of ``lnk32_clk``
are 75.3 ns), against 14.0 ns on release 1.2.

Read-ahead buffer
-----------------

A buffer of six words and six beats hides four lost read slots, but the output stage then holds up to 14 beats,
and the locked bench's ``link_reset`` run failed on it ("20 credits outstanding over all lanes (slack 7)"),
because the bench allows 12 beats of frames whose buffers are freed ahead of the crossbar. The adopted buffer holds
four words and at most four beats, keeps the output stage at 12 beats (``make prove-buffer-four``, with the new
``stage_bound`` invariant, k-induction in 7 s; ``make prove-buffer-four-fails`` refuses three mutants), and hides
two lost slots wherever they fall. ``unit_backlog`` passed at seeds 1 to 9 on it and failed at seeds 2 to 5 with
release 1.3's buffer. ``tb_xbar_out`` fails on release 1.3's buffer (4 cases with a gap at two or fewer lost
slots) and passes on release 1.4's; with three and four lost slots ``xbar_valid`` still falls for up to three
cycles, which ``tb/pending`` lists (design review K5).

Mutants
-------

``signoff run signoff/fcp_release14.toml --only coverage,mutants`` on the patched sources before the reset change
passed the mutants check (2 of 2 items) with four survivors, all in control logic:

- ``fcp_packer.sv`` 147, ``spare_valid || cell_valid`` stuck at 1 in ``room``, which is the mutant that
  ``make prove-room-release14`` proves equal to the packer,
- ``fcp_credit_mgr.sv`` 180 (``load_up`` bit 5 stuck at 0) and 215 (bit 3 of ``held[i] + 1`` stuck at 0), and
  ``fcp_packer.sv`` 252 (a constant of the reset branch of ``desc_wr_valid``), the equivalent ones of the
  testbench page's table.

These are release 1.3's four survivors (141, 180, 215 and 246 there), at the lines of the patched sources. The coverage check of that run failed
on the ``sustained32`` case above; the release run checks coverage again on the adopted RTL.
