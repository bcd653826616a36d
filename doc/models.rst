Credit models
=============

Two Murphi models check the buffer-to-buffer credit scheme of the interface and specification pages. They
were written before the credit manager's RTL. ``formal/credit_protocol.m`` follows the messages between the
block, the link and the partner. ``formal/credit_pipeline.m`` follows the credit manager one ``core_clk`` cycle
at a time. Both have two lanes and the smallest counts at which credit requests collide, and rumur explores
every reachable state of each.

Every specification change proposed below is a boolean constant in the models. At ``true`` the model follows
the change, and at ``false`` it follows the pages as they are written now. The files hold ``true``, so the
models pass only with every change in place. The failing traces of the text as written are in
``formal/counterexamples.rst``.

Running the models
------------------

Install rumur once (``apt-get install -y rumur``), then run from the top of the repository::

    make -f formal/model.mk model

The make file can also be included by the top-level make file. Each run copies its model to
``build/model/NAME.m`` with its constants set, generates the verifier with one thread, compiles it with
``cc -std=c11 -O2 -mcx16`` and runs it for at most 300 s. A run fails on an invariant, an assertion, an
``error`` statement, a deadlock (a state with no enabled rule) or a liveness failure, and also when rumur or
the compiler is missing, a constant is not found, no state count is printed or the time limit is reached. The
log of each run is ``build/model/NAME.log``, with the failing trace where there is one.

::

    make -f formal/model.mk model-as-written

runs each counterexample again and fails unless every one fails with its expected message. You can run a
single case with ``sh formal/run_model.sh MODEL NAME EXPECT CONSTANT=value ...``, where ``EXPECT`` is ``pass``
or a part of the failure message that the run must end with. The settings change a size or a proposed change
without editing the model.

These are the results of the last ``make -f formal/model.mk model``, with the pipeline model of release 1.2
(see Credit check lag), 8 minutes 37 seconds in all on one thread of a shared machine. Each run stays under five
minutes.

=========================== ======================================= ========== =========== ======= ======
Run                         Settings                                States     Rules fired Time    Result
=========================== ======================================= ========== =========== ======= ======
``protocol``                as in the file                          2,826,070  15,566,659  170 s   pass
``pipeline``                as in the file                          2,489,388  12,899,482  182 s   pass
``pipeline_window4``        ``WINDOW=4 UNCREDITED_FRAMES=false``    1,898,816  11,153,568  143 s   pass
=========================== ======================================= ========== =========== ======= ======

Before the check-to-take lag was modelled, ``pipeline`` took 270,400 states in 18 s and ``pipeline_window4``
896,704 states in 61 s.

The protocol model at allotments 1 and 1 (``sh formal/run_model.sh formal/credit_protocol.m protocol_small
pass ALLOT_0=1``) also passes, with 2,048,050 states in 117 s. It is left out of ``make model`` to keep the
target's protocol run under five minutes. ``make -f formal/model.mk model-as-written`` took 4 minutes 38
seconds, and all 18 of its runs failed as expected.

Protocol model
--------------

The model is a set of agents that exchange messages through in-order queues.

======================== ==================================================================================
Agent                    What it does
======================== ==================================================================================
Partner                  Keeps a credit per lane, sends a frame only on credit, sends BB_SCs after every
                         2^BB_SC_N frames of a lane, counts VC_RDYs and recovers from BB_SCr, and starts
                         Link Resets
Link                     One queue each way. It can lose a frame, a VC_RDY or a BB_SCr
Port                     Runs the Link Reset exchange for the block, starts one while ``lnk_reset_req`` is 1,
                         and pulses ``lnk_reset_done``
Credit request output    Pops the request FIFO into its offer register, drops stale requests, and owes a
                         BB_SCr after every 2^BB_SC_N VC_RDYs taken for a lane
Frame FIFO               Frames, BB_SCs markers and Link Reset markers in order
Core                     ``granted``, ``held``, ``scs_count``, ``allot``, ``ENABLE``, the epoch, ``LR_REQ``,
                         the grant rule, the packer's accept or drop decision and the forwarder's release
Software                 Writes the allotments and enables after the free list loads, and writes
                         ``LR_REQ``
Resets                   A core domain reset and a link domain reset, each as one step
======================== ==================================================================================

Losses, domain resets, software ``LR_REQ`` writes and Link Resets started by the partner are faults. They are
allowed until a rule ends them, after which only normal traffic, the Link Reset that the block still wants and
the partner's credit time-out remain. The link loses fewer than 2^BB_SC_N frames in one BB_SCs window and
fewer than 2^BB_SC_N VC_RDYs between two BB_SCr that arrive, which is the most that BB_SC can recover.

================================ ========= =================================================================
Size                             Model     Block
================================ ========= =================================================================
Lanes                            2         4 to 15
Pool                             2         15
Allotments                       2 and 1   up to 64 / ``NUM_LANES`` each
Descriptor queue per lane        2         64 / ``NUM_LANES``
BB_SC_N                          1         1 to 8
Credit request FIFO              3         16 (pool + 1 in both)
Link queue each way              3         not a limit
Frame FIFO                       2         not a limit
================================ ========= =================================================================

The checks are:

=================================================== =============================================== ======
Check                                               Meaning                                         Result
=================================================== =============================================== ======
partner credit stays within the pool                the partner's credits plus the frames held are  holds
                                                    at most the pool
partner credit stays within each descriptor queue   the same per lane, against the queue depth      holds
no frame is stored without a buffer                 held frames fit the pool and the queues, and a  holds
                                                    credited frame always finds a buffer
both sides agree on every lane's credit             outside a Link Reset and after every domain     holds
                                                    reset has been followed by one, ``granted[i]``
                                                    equals the partner's credit plus everything in
                                                    flight plus the losses not yet recovered
BB_SCs and BB_SCr recover exactly                   each recovery equals the frames or VC_RDYs lost holds
                                                    in its window, and never exceeds ``granted``
messages that a state does not expect               LR, LRR or IDLE out of turn, or a frame while   none
                                                    the port answers a Link Reset
deadlock                                            a state with no enabled rule                    none
every lane stores frames again once faults stop     from every state, a state with both lanes       holds
                                                    enabled and holding a frame can be reached
                                                    without a further fault
=================================================== =============================================== ======

Per-lane order is not a separate check. Every queue in the model is in order, and the two recovery checks
fail if a BB_SCs is counted out of order with the frames of its window or a BB_SCr with the VC_RDYs of its
window.

Pipeline model
--------------

One rule firing is one ``core_clk`` cycle. In every cycle the credit manager takes the head of the frame FIFO
(a frame's first beat, a BB_SCs marker or a Link Reset marker), the forwarder may release one held frame, the
arbiter may grant one lane, and the link side may pop one request. The registered state is ``granted``,
``held`` and ``scs_count`` per lane, the total register, the round-robin pointer, the epoch and ``LR_REQ``,
with the 16-entry request FIFO scaled to 4. Between cycles the partner sends frames on its credit, the link
loses frames, software lowers the lane 0 allotment from 2 to 1 and restores it, disables and enables lanes and
writes ``LR_REQ``, and ``lnk_reset_done`` puts a marker into the frame FIFO. The pool is 3, the allotments 2 and
2, the descriptor queue 2 and BB_SC_N 1 (2 in ``pipeline_window4``).

The model has only the stalls and bypasses that the pages state. With the proposed changes these are two stalls
of the arbiter (C2 and C6), and no bypass.

========================================================== =============================================== ======
Check                                                      Meaning                                         Result
========================================================== =============================================== ======
total register equals the sum of granted and held          the incremental total never drifts              holds
granted and held stay within the pool                      never a grant beyond the rule                   holds
partner credit stays within the pool, and per lane         as in the protocol model                        holds
round robin serves an eligible lane within LANES cycles    no lane waits while another is served twice     holds
every grant, frame and recovery is counted once            as the agreement check of the protocol model    holds
credit request FIFO overflow, BB_SCs recovery assertions   no request lost, recovery exact                 none
every lane stores frames again once faults stop            per lane                                        holds
========================================================== =============================================== ======

Credit check lag
----------------

The packer judges a frame at its first beat from the registered ``credit_avail`` and reports the decision on
``alloc_valid`` and ``alloc_store`` one cycle later, when the credit manager takes the credit. ``held`` rises
with ``alloc_store`` in that cycle. A BB_SCs marker reaches ``granted`` only in the cycle after the core reads it,
because the recovery is registered, while a Link Reset marker loads ``granted`` in its own cycle. The pipeline
model follows these steps. A first beat is judged in the cycle that reads it, and its credit is taken in the
next cycle, which reads the frame's second beat (every frame has at least two). Two constants select the
frame FIFO read side and the take:

============= ======================================================= =====================================
Constant      ``true`` (release 1.2, in the file)                     ``false`` (release 1.1)
============= ======================================================= =====================================
``READ_GAP``  the FIFO shows empty in the cycle after each read       an entry is read in every cycle in
              (``rd_gap``), so the core reads at most one entry in    which the FIFO is not empty
              two cycles
``TAKE_SEEN`` the take uses the credit that the packer saw            the take uses the current
              (``avail_seen``)                                        ``credit_avail``
============= ======================================================= =====================================

With ``READ_GAP`` at ``false`` two entries can be read in adjacent cycles. This stands for a write-pointer
synchronizer that resolves a cycle late.

A partner that keeps to its credit never reaches the window, so the model adds a fault
(``UNCREDITED_FRAMES``). The partner may send a frame without credit while it holds no credit, none is on its
way and no loss is unrecovered on the lane. It does so only right behind a BB_SCs marker of the same lane or a
Link Reset marker, and one such frame at a time. Three checks state the drop rule of the interface page:

=================================================== ========================================================
Check                                               Meaning
=================================================== ========================================================
no frame is stored without taking a credit          ``alloc_store`` comes only with a credit taken
a credit is taken only for a frame that found one   a frame dropped as uncredited takes no credit granted
                                                    since its check
a credit is taken only while the lane has one       ``granted`` is above 0 in the cycle of the take
=================================================== ========================================================

Two cover properties make the run fail unless a frame without credit is reached right behind each kind of
marker. Such a frame can still be stored on a credit granted after it was sent, which is correct. The
partner's count and the block's then differ, so the partner and software wait for the next Link Reset, and the
credit agreement checks are off until its marker is read.

You can run the cases with::

    make -f formal/model.mk model
    make -f formal/model.mk model-as-written

========================= ====================================== ========= =========== ===== ===========
Run                       Settings                               States    Rules fired Time  Result
========================= ====================================== ========= =========== ===== ===========
``pipeline``              as in the file                         2,489,388 12,899,482  182 s pass
``pipeline_window4``      ``WINDOW=4 UNCREDITED_FRAMES=false``   1,898,816 11,153,568  143 s pass
``pipeline_no_read_gap``  ``READ_GAP=false``                     19,106    57,718      1 s   fails, CX11
``pipeline_no_take_seen`` ``TAKE_SEEN=false``                    206       473         0 s   fails, CX12
========================= ====================================== ========= =========== ===== ===========

The figures are from one thread of a shared machine. ``make -f formal/model.mk model`` now takes 8 minutes 37
seconds in all, with the protocol run at 170 s, and every run stays under its five minutes.
``make -f formal/model.mk model-as-written`` took 4 minutes 38 seconds, and all 18 of its runs failed as
expected. ``make model`` and ``make model-as-written`` from the repository's Makefile later gave the same states
and rules in every run, in 10 minutes 47 seconds and 6 minutes 41 seconds, with a sign-off run sharing the
machine (protocol 186 s, pipeline 220 s, ``pipeline_window4`` 209 s). In the ``pipeline`` run a frame without credit is right behind a BB_SCs marker that recovers a credit
in 54,144 states, and right behind a Link Reset marker in 162,496 states. ``pipeline_window4`` has no frames
without credit, because with them the run did not finish within five minutes.

Release 1.1 (``READ_GAP=false TAKE_SEEN=false``) fails first with CX12, whose trace is shorter (72 states).
With that check taken out of the model, it stores the frame of CX11 without taking a credit (16,480 states).
The read gap alone still fails with CX12, and ``avail_seen`` alone with CX11, so release 1.2 needs both. A frame
without credit right behind a Link Reset marker finds ``credit_avail`` at 0 in both releases, because the
marker clears it in its own cycle.

The lag model leaves out:

- the credit manager's stalls around markers (no grant on a recovering lane for two cycles, the pool closed
  for three cycles after a Link Reset marker and one after a recovery), so the model can grant earlier than
  the design,
- the second beat in release 1.2, which lets a marker follow a first beat two cycles later instead of four,
- the cell supply of the packer and the free list (P8 in the design review),
- frames without credit at BB_SC_N = 2, several of them in flight, or behind a frame.

What the models found
---------------------

The text as written fails. Each of the changes below is needed, because the models fail with any one of them
left out, and together they pass.

======= ========================================================== ===================================
Change  Failure with the change left out                           Counterexample
======= ========================================================== ===================================
C1      the partner holds more credits than the pool after a       CX1, CX2
        Link Reset
C2      the block grants before the Link Reset that follows a      CX3
        core reset
C3      the epochs stay inverted after a core or link domain       CX4
        reset, and no VC_RDY is sent again
C4      a VC_RDY offered at ``lnk_reset_done`` is sent after it    CX5
C5      a VC_RDY taken while the port answers a Link Reset         CX6
        reaches the partner after its completion
C6      the request FIFO overflows, because stale requests and     CX7
        new ones can exceed 16
C7      a stale request becomes live again after quick Link        CX8
        Resets, because the epoch has one bit
C8      a lane whose outstanding credit is all lost is never       CX9
        recovered by BB_SC
======= ========================================================== ===================================

The pipeline model found no hazard of its own under the choices listed below. CX10 shows why one of them has
to be written down.

Specification changes
---------------------

The interface page now carries C1, C2, C4, C5, C7 and C8. C6 holds in the design as built: the credit manager
keeps a granted request in its holding register until the FIFO takes it, and grants nothing meanwhile. C3 was
not taken. In the design both epoch copies are cleared whenever either domain is reset, since the credit request
FIFO's two sides and the credit manager are reset together, so the inverted epochs of CX4, which come from a
reset of one copy alone, cannot arise; the ``reset_core`` and ``reset_link`` bench runs cover it.

C1
   At the Link Reset marker ``granted[i]`` is set to 0 for every lane, not to ``allot[i]``. The port
   advertises a login credit of 0 on every lane, and the grant rule then gives each lane its allotment by
   VC_RDY, within the 15 credits and after the frames still held. The "no buffer" drop can then happen only if
   the partner breaks its credit.
C2
   No credit is issued while ``LR_REQ`` is 1. Frames that arrive between a core reset and the Link Reset marker
   then find ``granted`` at 0, as the Link Reset section says.
C3
   The Link Reset marker carries the link side's epoch after its toggle at ``lnk_reset_done``, and the core
   loads that value instead of toggling its own.
C4
   At ``lnk_reset_done`` the credit request output withdraws a primitive that is offered and not yet taken.
   This is an exception to the rule that ``lnk_rdy_req`` holds until taken.
C5
   The port holds ``lnk_rdy_ack`` at 0 from the LR or LRR that it sends until ``lnk_reset_done``.
C6
   No credit is issued while the credit request FIFO is full as its write side sees it.
C7
   Two ``lnk_reset_done`` pulses are at least 32 link cycles apart, which replaces "the port can pulse
   ``lnk_reset_done`` at any time". The model's form of this rule is that the port completes a Link Reset only
   after the core has taken the previous marker and the link side has dropped every stale request. That takes
   the frame FIFO's latency and at most 16 pops, one per link cycle. A wider epoch would relax the bound.
C8
   BB_SC cannot recover a lane whose outstanding credit is all lost, because no further frame or VC_RDY ends
   its window. The pages should state that such a lane recovers only by a Link Reset, which the partner starts
   after its credit time-out, and that the port does the same on ``lnk_tx_credit``. The model stands for the
   time-out with a Link Reset that the partner may start once nothing is on its way on a starved lane and no
   frame is held.

Choices the pages leave open
----------------------------

The models make these choices, and the specification should state them.

- The Link Reset exchange is LR, LRR and IDLE, in order with the other traffic. The side that started it
  completes on LRR and sends IDLE, and the other side completes on that IDLE. When both start at once, both
  complete on LRR. The port pulses ``lnk_reset_done`` at its own completion. Neither side sends a frame or a
  BB_SCs during the exchange.
- At ``lnk_reset_done`` the credit request output clears its per-lane count of VC_RDYs taken and any BB_SCr it
  owes. The model reads the "VC_RDY and BB_SCr counts" of the Link Reset section that way. The partner clears
  its own counts at its completion.
- An owed BB_SCr is offered before the next VC_RDY of any lane. The credit request output drops a stale request
  when it pops it, without waiting for ``lnk_rdy_ack``.
- ``scs_count[i]`` advances for every frame with a valid lane that reaches the packer, dropped or stored.
- The grant rule ignores ``ENABLE``. A disabled lane gets credit, its frames are dropped with their credit
  taken, and the credit is returned at once.
- ``lnk_reset_req`` is ``LR_REQ`` with the free list loaded, no frame held and no frame in the frame FIFO. The
  port may start a Link Reset in the cycles after a pulse before ``lnk_reset_req`` falls.
- Every frame is taken as full size, so "fewer than 17 free cells" becomes "15 frames held".
- The packer judges a first beat from the registered ``credit_avail``, and ``alloc_valid`` comes a cycle later,
  with the frame's second beat, when the credit manager takes the credit that the packer saw. A marker is acted
  on in the cycle that reads it, but a BB_SCs recovery reaches ``granted`` a cycle later. The updates therefore
  keep the FIFO's order only while entries are read at most once in two cycles (see Credit check lag).
- The arbiter decides from the registered ``granted``, ``held``, total and the write side's FIFO count. An
  allocation, release or recovery in the same cycle is seen in the next cycle.
- In one cycle ``granted[i]`` becomes ``granted[i] - taken - recovered + grant``, and the total register
  becomes ``total + grant - (taken and not stored) - released - recovered``. A Link Reset marker loads
  ``granted`` instead and reloads the total as the sum. The grant made in the marker's cycle is not counted,
  and its request carries the old epoch, so the link side drops it (CX10).
- Outside a domain reset BB_SCs never recovers more than ``granted[i]`` (checked). The floor at 0 therefore
  acts only after a reset, and its order against a grant in the same cycle does not matter.
- Round robin starts from the lane after the one granted last.

What the models leave out
-------------------------

- The block's sizes. The table above gives the model's sizes, and only BB_SC_N 1 and 2 are run.
- Time. The protocol model has no clock, so the latency and spacing rules are stated as conditions (C7).
- Frame contents, lengths, cells, CRC, aborts, lanes of ``NUM_LANES`` or more, cut-through and
  store-and-forward, and the crossbar. The forwarder may release a held frame at any time.
- The partner credit for the local transmitter (``lnk_tx_start``, ``lnk_tx_credit``, ``LOGIN``, saturation at
  31). Its BB_SCr recovery is the same rule as the partner's in the protocol model.
- Loss of BB_SCs and of the Link Reset ordered sets, more losses in one window than BB_SC can recover,
  several primitives in one link cycle, and BB_SC_N = 0.
- The rate switch, the management domain and its reset, the register port and the counters. Domain resets
  take one step, and the free list loads in one step.
- Allotment changes and software lane disables in the protocol model. The pipeline model has both.
