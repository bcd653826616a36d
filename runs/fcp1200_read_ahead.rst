Read-ahead buffer at 833.33 ps
==============================

The first run of the locked testbench on release 1.2's sources at the grade's clock was
``signoff run signoff/fcp1200.toml --only lock,design,bench`` at commit ``8a64d43``, with the grade's design
description (core clock 0.83333 ns). Eleven of the twelve runs and the ECO's four runs passed. The ``workload``
run failed:

.. code-block:: text

   phase: stored backlog released while full-size frames arrive
     no beat offered at 8685.576 ns with 4 backlog frames waiting
     no beat offered at 8686.410 ns with 4 backlog frames waiting
     no beat offered at 9896.544 ns with 4 backlog frames waiting
     no beat offered at 9897.378 ns with 4 backlog frames waiting
     backlog: 168 beats in 172 core cycles, 4 cycles without xbar_valid
   ERROR at 9903.628 ns: xbar_valid fell while a stored backlog waited

Cause
-----

A probe of the read path, in a copy of the testbench that is not used for any verdict, traced the first gap
cycle by cycle. The forwarder's round robin keeps the backlog lanes in step, so at the end of the backlog every
lane's last unit is the same cell word: one beat, in bank 2, read through pair 1. Consecutive reads then use the
same pair, and each one-beat word needs a read every cycle instead of every other cycle. The pair rule holds a
read back twice while the pair register still holds a word, a packer write to bank 2 takes one more slot, and
the two-word read-ahead buffer runs dry. The serializer then waits one cycle before it starts again with one
word in hand, so each underflow costs two cycles.

The locked testbench fails between 0.80 and 0.84 ns and passes from 0.85 to 1.00 ns. That is a matter of
phase, not of rate: at 941.18 ps a write comes every 5.0 core cycles, and with the testbench's release point
the writes in the tail land on banks 1 and 3. The same copy of the testbench, with the backlog's release delayed
in 250 ps steps, shows the gap at 941.18 ps for 19 of 77 delays, so release 1.2 has the fault too (design
review G5).

Fix
---

``eco/fcp1200_rtl.patch`` changes only ``fcp_xbar_out.sv``. The read-ahead buffer holds three words but never
more than four beats, so a word stays in reserve behind one-beat frame ends. With two-beat words only, the
move rule and the pair rule reduce to release 1.2's. Two simpler changes were tried and dropped: a looser pair
rule without more storage still failed the locked testbench at 833.33 ps, and a plain three-word buffer let more
beats wait behind the output than the crossbar's lane ready allowance, which the ``link_reset`` run refused at
941.18 ps.

========================================= =================== ===================
Figure                                    Release 1.2's RTL   With the patch
========================================= =================== ===================
``workload`` at 833.33 ps                 fail, 4 gap cycles  pass
Crossbar beats per core cycle, backlog    0.9767              1.0000
Core periods passing, 0.70 to 1.00 ns     23 of 27            27 of 27
Release delays passing at 941.18 ps       58 of 77            77 of 77
Cut-through latency, 833.33 ps            18.863 ns           18.863 ns
Credit latency, 833.33 ps                 5.995 ns            5.995 ns
Registers added                                               277
========================================= =================== ===================

With the patch, ``signoff run signoff/fcp1200.toml --only lock,design,bench`` at commit ``2de027f`` passed all
12 runs and the ECO's four runs (19 of 19 items). At 941.18 ps the ports behave as release 1.2's in 12 of the 16
runs cycle for cycle. In ``workload``, ``reset_link``, ``reset_mgmt`` and ``xbar_stress`` some VC_RDYs are offered
one link cycle earlier and some one-beat frame ends leave earlier, because cells come back sooner, and no beat
is offered later. The lane order and the interleaving stay within the interface page's rules.

The patch leaves every other file of release 1.2's sources byte for byte as it is (``cmp`` of
``build/fcp1200/src/rtl`` against ``build/fcp_eco1/src/rtl``). The room proof reads only the packer, the free
list, the frame FIFO, the credit manager, its arbiter and the register file, so ``make prove-room`` proves the
grade's sources as it proves release 1.2's, and the credit pipeline model does not model the crossbar output.
The ECO's four runs are part of the grade's sign-off bench check, where they pass. The patch was reviewed before
the grade's layout (design review, 1,200 MHz grade).
