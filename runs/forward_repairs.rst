Repairs of releases 1.5 and 2.2
===============================

Releases 1.4 and 2.1 dropped ``xbar_valid`` while lanes had units ready in two cases, both against the interface
page's rule for the crossbar output. Both faults were in ``rtl/fcp_forward.sv``, and ``eco/eco4_forward_rtl.patch``
mends them in both grades.

Faults and fixes
----------------

A packer write to a bank won over a read of the same bank in the same cycle, so each write that met the read of a
one-beat unit in its bank cost a read slot. In a run of one-beat units the reads only keep pace with the output, and
the four-word read-ahead buffer hides two lost slots. With frame lengths that put each lane's last unit in the bank
that the packer writes as its read comes up, a run lost three and ``xbar_valid`` fell for two cycles. The read now
keeps its bank. The write waits in one of two holding entries and goes to its bank in the first cycle in which no
read uses it, and a read of a held word takes it from the entry through ``held_data``, which the pair register
captures. The pair registers now load only in their capture cycle. A read waits only for a third write of its bank
while both entries wait on it (specification, Held writes).

A frame whose first beat reached the forwarder while its lane held two fetched descriptors was fetched later. When
a place freed, the fetch was issued one core cycle before the packer's closing descriptor write, the write was not
applied because a fetch was on its way, and the fetch returned the descriptor as it was before the write (length 0).
The frame stayed open until it reached the head of its lane, where the descriptor was read again while the lane was
not offered, and ``xbar_valid`` fell for four cycles. A closing write that meets the lane's fetch on its way is now
kept for the lane and applied to the descriptor of the fetch that returns last among those outstanding at the write.

Bench runs
----------

``eco/eco4_tb.patch`` adds ``unit_slots`` and ``queued_short`` (``tb/README.rst``), with a check in the crossbar
model that fails a run on any core edge with ``xbar_valid`` at 0 while a lane has had ``xbar_lane_ready`` at 1 for 12
core cycles and a unit stored for 5 link plus 12 core cycles. ``make release-runs`` ran them through the sign-off
command's bench check at 1d18b91:

================ ========================================================= ========================
Run              Release 1.4's RTL at 941.18 ps                            Releases 1.5 and 2.2
================ ========================================================= ========================
``unit_slots``   fails: ``xbar_valid`` fell 7 times for 14 core cycles in  pass, pass
                 120 releases, each after lane 7's beat with lanes 8 to 10
                 ready
``queued_short`` fails: ``xbar_valid`` fell 10 times for 40 core cycles in pass, pass
                 40 releases, with lane 14's next frame stored
================ ========================================================= ========================

In simulator runs outside ``make release-runs``, both runs also passed on release 1.4's RTL at 833.33 ps, so they
show the faults only at 941.18 ps. The same
release run passed every earlier run on release 1.5 and release 2.2 (57 outcomes, 0 unlike the expected).

Unit benches and proofs
-----------------------

``tb_xbar_out`` repeats its lost-slot cases with every third word taken from a held write and checks every beat (0
wrong beats). ``tb_datapath`` counts the new paths. In its random traffic at 8 and 5 lanes the holding entries took
363 and 229 writes, no read found a held word or waited for an entry, and no closing write met a fetch, so the unit
bench alone does not reach them. ``make prove-buffer-four`` proves the buffer's invariants on the new output stage
with the held-word inputs at 0 and the pair registers loading only in their capture cycle (8 s), and
``make prove-buffer-four-fails`` refuses its three mutants.

The mutants check of the sign-off command drew three mutants in the kept closing writes, which survived the
design's own runs until ``xbar_stress`` gained a phase in which lanes 10 and 2 stream short frames behind a held
backlog and release four stored frames among other lanes' frames. Two are caught since, at 941.18 ps; the one
that stays and the one that release 2.2's bench does not reach at 833.33 ps are listed in ``tb/README.rst``.

Layouts
-------

Both grades were laid out anew from ``1d18b91``'s sources in the working build, with 8 threads for the two runs
side by side. At placement both met every mode on the flow's estimate (59,537 and 60,221 cells). After routing and
the timing ECO, release 1.5 read +17.9 ps of setup and +17.6 ps of hold at its worst corner on the flow's
extraction, and release 2.2 +1.1 ps and +15.9 ps. The sign-off command's slack check read release 2.2 at
-3.6 ps, nine endpoints from ``xbar_ready`` to the crossbar output registers (``out_info``, ``xbar_data``), the
path that leaves 338 ps inside the block at 833.33 ps. None of them passes through the new logic. The timing ECO
stage now repairs setup under 10 ps as well (``087978e``); it reran on both routed layouts, left release 1.5 as it
was (+17.9 ps) and took release 2.2 to +9.5 ps on the flow's extraction and +5.3 ps in sign-off.

========================= ================ ================ =================
Figure                    Release 1.5      Release 2.2      Run
========================= ================ ================ =================
Setup, SS (flow)          +17.9 ps         +1.1 / +9.5 ps   ``6_2_eco.txt``
Setup, sign-off           +29.4 ps         -3.6 / +5.3 ps   ``--only slack``,
                                                            ``--record``
Hold, sign-off            +17.3 ps         +13.6 ps         ``--record``
Cells placed              66,247           67,851           ``--record``
Hold buffers, timing ECO  5,138            4,792            ``eco.log``
========================= ================ ================ =================

The figures before and after the slash in release 2.2's column are those of its timing ECO without and with the
setup floor. The frozen chain's timing ECO stage ran again because its script changed, and its final DEF was
byte for byte the one before, so ECO 1's stages were skipped.

A sign-off run of release 1.5 started beside the slack run of release 2.2 was ended by the operating system when
memory ran out (``openroad exited with -9``), and both were run again one at a time.
