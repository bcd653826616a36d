ECO 2 runs on the release 1.2 RTL
=================================

Release 1.2 has two faults that ECO 2 fixes. Its two-word read-ahead buffer at the crossbar output runs dry when a
stored backlog of one-beat frame ends meets a bank write (design review G5 and G8), and an ``ENABLE`` write that
lands in the cycle in which the free list finishes loading can have the lane's first credited frame dropped for
no buffer (design review A1). ``eco/eco2_tb.patch`` adds three runs that aim at them and a fourth that guards the
fix of A1 against the level report of design review H1. ``make eco-runs`` ran the four runs and ECO 1's four
through the sign-off command's bench check with the twice-patched testbench, once on release 1.2's RTL and once
on release 1.3's (commit ``7b92c94``, with the ECO 2 RTL patch of ``e14d1a1``), and ECO 1's runs on release
1.1's and release 1.2's RTL as before. It took 6 min 36 s on the machine's 15 shared cores, and all 24 outcomes
were as expected.

============================================ ============= =============
Run                                          Release 1.2   Release 1.3
============================================ ============= =============
``+test=backlog_release +release_ps=6250``   fail          pass
``+test=backlog_release +release_ps=9000``   fail          pass
``+test=enable_at_load``                     fail          pass
``+test=enable_in_traffic``                  pass          pass
ECO 1's four runs                            pass          pass
============================================ ============= =============

The twelve runs of the locked testbench passed on release 1.3 with both testbench patches applied
(``signoff run signoff/fcp_eco2.toml --only bench``, 19 of 19 items). ``make eco-runs-fails`` was refused, as it
must be, for release 1.2's RTL standing in for release 1.1's, for release 1.3's standing in for release 1.2's,
and for release 1.3's RTL with a level loaded report (below). It took 3 min 40 s.

Stored backlog released later
-----------------------------

``backlog_release`` builds the stored backlog of the ``workload`` run (48-byte and 176-byte frames on lanes 0 to
11, held at the crossbar) and releases it twice while full-size frames arrive on lanes 12 to 14, as that run
does, but ``+release_ps`` later than the point in a full-size frame at which it releases. Every backlog frame is
stored and its lane ready until it is delivered, so by the interface page's rule (Crossbar output)
``xbar_valid`` must not fall before the last backlog frame has left. The delay was swept from 0 to 19 ns in
250 ps steps at 941.18 ps, once with the simulator and once with the bench check's own, with the same outcome:

================== =============================== =============
Release delay      Release 1.2                     Release 1.3
================== =============================== =============
0 to 5.75 ns       pass                            pass
6.00 to 6.75 ns    1 core cycle without a beat     pass
7.00 to 7.75 ns    3 core cycles without a beat    pass
8.00 to 10.50 ns   4 core cycles without a beat    pass
10.75 to 19.00 ns  pass                            pass
================== =============================== =============

That is 19 of 77 delays on release 1.2 and none on release 1.3. The runs use 6.25 ns from the one-cycle band and
9.00 ns from the four-cycle band. On release 1.2 the bench check printed:

.. code-block:: text

   phase: stored backlog released 9.000 ns later while full-size frames arrive
     no beat offered at 1691.190 ns with 3 backlog frames waiting
     no beat offered at 1692.132 ns with 3 backlog frames waiting
     no beat offered at 2902.602 ns with 3 backlog frames waiting
     no beat offered at 2903.544 ns with 3 backlog frames waiting
     backlog: 168 beats in 172 core cycles, 4 cycles without xbar_valid
   ERROR at 2908.964 ns: xbar_valid fell for 4 core cycles while backlog lanes had units ready
   FIGURE xbar_words_per_core_cycle 0.9767

   phase: stored backlog released 6.250 ns later while full-size frames arrive
     no beat offered at 2902.602 ns with 1 backlog frames waiting
     backlog: 168 beats in 169 core cycles, 1 cycles without xbar_valid
   ERROR at 2906.214 ns: xbar_valid fell for 1 core cycles while backlog lanes had units ready

The cause is that of design review G5. The round robin leaves every backlog lane's last unit as a one-beat word
in the same bank, a packer write to that bank takes a read slot, and the two-word buffer runs dry. On release 1.3 the third
word in reserve covers the slot, and both runs print ``backlog: 168 beats in 168 core cycles, 0 cycles without
xbar_valid``.

ENABLE at the end of the load
-----------------------------

``enable_at_load`` makes 18 rounds, each from a core reset. While the free list loads, the partner completes a
Link Reset and lane 3 is written an allotment of 1, so that the partner holds the lane's credit when the load
ends. ``ENABLE`` is then written on lane 3 so that the write reaches the register file from 1 core cycle before
to 4 cycles after the first cycle in which release 1.2 takes it, and a credited minimum frame on the lane reaches
the packer 0, 1 or 2 cycles after the write. The frame may be stored, or dropped in ``DROP_DISABLED`` when the
write was refused or came too late for it, since the order of a write and a frame in the same few cycles is free,
but it must never be dropped in ``DROP_NO_BUFFER`` (interface page, Credits). The bench places the request's
mgmt edge, the SOF's link edge and the release of ``rst_core_n`` from the edges of its own clocks, with the
latencies of the register crossing, of the link pipeline and frame FIFO, and of the load in core cycles, which a
probe of the block measured once (the probe is not kept). Every event is kept at least 150 ps from a core edge.

Release 1.2 takes the write from the first cycle after the load, and round 4, with the first beat in the cycle
after the write, drops the frame with every cell free:

.. code-block:: text

   phase: round 4, ENABLE on lane 3 written 0 core cycles after the load ends, first beat 1 cycles later
     round 4: ENABLE taken, frame dropped, DROP_DISABLED 0, DROP_NO_BUFFER 1
   ERROR at 5602.900 ns: round 4: credited frame on lane 3 dropped for no buffer with every cell free
     9 frames stored, 3 ENABLE writes refused

Release 1.3 refuses the write for three more cycles, until its report rises, and stores the frame that follows
the first write that it takes:

.. code-block:: text

     round 11: ENABLE refused, frame dropped, DROP_DISABLED 1, DROP_NO_BUFFER 0
     round 12: ENABLE taken, frame dropped, DROP_DISABLED 1, DROP_NO_BUFFER 0
     round 13: ENABLE taken, frame stored, DROP_DISABLED 0, DROP_NO_BUFFER 0
     4 frames stored, 12 ENABLE writes refused
   BENCH PASS

The run writes ``ENABLE`` before ``STATUS`` has shown the free list loaded, which the interface page (Register
port) asks software not to do on releases 1.2 and 2.0 and which release 1.3 allows. A bench run therefore now
reaches A1, which the design review's table said no bench run did. The room proof on release 1.3 without the
software rule (``make prove-room-eco2``) holds the same rule for every timing.

ENABLE in mid-traffic
---------------------

``enable_in_traffic`` makes 12 rounds. Each sends a nine-beat frame (lanes 1, 2, 5 and 11 in turn) with a minimum
frame on lane 0 right behind it, placed as above so that the nine-beat frame's last beat opens a cell and the
next frame's first beat takes the spare two core cycles later, while the free-list output is still empty.
``ENABLE`` on lane 7, cleared before each round, is written so that it reaches the register file in the cycle of
that first beat or in one of the two after it. The write must be taken, as a read of ``LANE_CFG`` shows, and the
lane's next frame must be stored. Both releases pass, because neither report falls in traffic: release 1.2's is
the load itself and release 1.3's is a register that only a core reset clears. Release 1.2 has no fault here.

The run is there for the report that design review H1 refused, a level of the load and the packer's spare cell.
``make eco-runs-fails`` builds release 1.3's RTL with that level in place of the register, and the run refuses it
in every round whose write comes one cycle after the first beat:

.. code-block:: text

   ERROR at 1826.900 ns: round 1: ENABLE write on lane 7 refused in mid-traffic
   ERROR at 2962.900 ns: round 4: ENABLE write on lane 7 refused in mid-traffic
   ERROR at 4098.900 ns: round 7: ENABLE write on lane 7 refused in mid-traffic
   ERROR at 5154.900 ns: round 10: ENABLE write on lane 7 refused in mid-traffic
   BENCH FAIL: 4 errors

Unit testbench
--------------

``eco/eco2_unit.patch`` changes the datapath unit testbench. The report must now come 259 to 261 cycles after the
reset with 255 free cells (it came at 259), since it waits for the packer's first cell. In every cycle
``free_list_ready`` must equal a model that is set by the first cell taken after a core reset and cleared only by
the next core reset, which holds it through all the traffic phases and two later resets. After the last reset a
credited first beat reaches the packer in the cycle after the report rises, as after an ``ENABLE`` write in the
report's first cycle, and must be stored. A fault ``report`` joins the testbench's injected faults. ``make
unit-eco2`` passed with the link, datapath and control scripts, and the fault run caught every fault. With
release 1.2's RTL the new checks fail (lines from the run):

.. code-block:: text

     free list reported loaded after 256 cycles with 256 free cells
   ERROR cycle 264: free list load
   ERROR cycle 264: free_list_ready 1, expected 0: set by the first cell taken, cleared only by a core reset
   ERROR cycle 68061: no room for a credited frame: 256 free cells
   ERROR cycle 68062: frame 524 decision 4, expected 0
   FAIL tb_datapath lanes=8: 12 errors

``make unit-eco1`` still passes on release 1.2, since ECO 2's unit patch applies only to ECO 2's copy.

What was not checked
--------------------

The two sweeps of ``ENABLE`` rest on latencies that the bench cannot see at the ports. The load sweep fails if it
does not reach both sides of the end of the refusal, so a latency that moves by more than its margin shows, but
the traffic sweep has no such check and would quietly miss its cycle if the register crossing or the link
pipeline changed. The delayed release was swept only with the ``workload`` run's backlog and at 941.18 ps. The
same ``enable_at_load`` run fails on release 2.0's RTL at 833.33 ps (round 4, as on release 1.2), because release
2.0 keeps the loaded report of release 1.2. The bench check's simulator loses the fraction of ``$realtime`` when
it is multiplied within one expression, so the bench takes it into a variable first.
