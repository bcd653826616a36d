Satinwood-FCP interface
=======================

Satinwood-FCP receives frames and primitives from one Fibre Channel port's PCS, stores the frames in a shared
pool of 256 cells of 128 bytes, forwards them to the crossbar, and keeps the buffer-to-buffer credit of the
link per virtual lane. This page gives everything that is seen at the ports and registers. A testbench can be
written from it alone. Times are in cycles of the clock named for each port group.

The block is built with the parameters below. Lane fields are ``LANE_BITS`` wide.

=============== ======= ==============================================================
Parameter       Default Meaning
=============== ======= ==============================================================
``NUM_LANES``   15      Virtual lanes, 4 to 15
``LANE_BITS``   4       ``$clog2(NUM_LANES)``
``SCAN_CHAINS`` 8       Scan chains; the ports are tied low until scan insertion
=============== ======= ==============================================================

Ports
-----

Every input is sampled, and every output is driven, at the rising edge of the clock in the last column, except
where the column says otherwise.

=========================== ===== ==================== ================================================
Port                        Dir   Clock                Meaning
=========================== ===== ==================== ================================================
``lnk_rx_valid``            in    link                 The four words on ``lnk_rx_data`` are valid
``lnk_rx_data[127:0]``      in    link                 Four 32-bit transmission words, word k in bits 32k+31:32k
``lnk_rx_ctrl[3:0]``        in    link                 Bit k is 1 when word k is an ordered set
``lnk_rx_sync``             in    link                 The PCS has word synchronization
``lnk_rdy_req``             out   link                 A credit primitive is offered
``lnk_rdy_kind``            out   link                 0 VC_RDY, 1 BB_SCr
``lnk_rdy_lane``            out   link                 Lane of the offered primitive
``lnk_rdy_ack``             in    link                 The transmitter takes the offered primitive
``lnk_reset_req``           out   link                 The block asks the port for a Link Reset
``lnk_reset_done``          in    link                 One-cycle pulse: a Link Reset has completed
``lnk_tx_start``            in    link                 One-cycle pulse: the local transmitter starts a frame
``lnk_tx_lane``             in    link                 Lane of that frame
``lnk_tx_credit[N-1:0]``    out   link                 Bit i is 1 while the partner has credit on lane i
``lnk_rate_sel``            in    none (asynchronous)  0 selects 64GFC (``lnk64_clk``), 1 selects 32GFC
``lnk_rate_busy``           out   none                 A rate switch is in progress
``lnk64_clk``               in    clock                425 MHz SerDes word clock
``lnk32_clk``               in    clock                212.5 MHz SerDes word clock
``xbar_valid``              out   core                 A beat is offered to the crossbar
``xbar_data[127:0]``        out   core                 Four 32-bit frame words, the first in bits 31:0
``xbar_sof``                out   core                 First beat of a frame
``xbar_eof``                out   core                 Last beat of a frame
``xbar_lane``               out   core                 Lane of the beat
``xbar_delim[2:0]``         out   core                 SOF kind on the first beat, EOF kind on the last
``xbar_words[1:0]``         out   core                 Valid words in the beat, minus one
``xbar_ready``              in    core                 The crossbar takes the offered beat
``xbar_lane_ready[N-1:0]``  in    core                 Bit i is 1 while the crossbar has room on lane i
``reg_req``                 in    mgmt                 Register access request
``reg_wr``                  in    mgmt                 1 write, 0 read
``reg_addr[15:0]``          in    mgmt                 Byte address; bits 1:0 are ignored
``reg_wdata[31:0]``         in    mgmt                 Write data
``reg_ack``                 out   mgmt                 One-cycle pulse: the access is complete
``reg_rdata[31:0]``         out   mgmt                 Read data, valid while ``reg_ack`` is 1
``core_clk``                in    clock                Core clock, 1,062.5 or 1,200 MHz by speed grade
``mgmt_clk``                in    clock                125 MHz management clock
``scan_clk``                in    clock                100 MHz scan clock
``rst_core_n``              in    asynchronous         Core domain reset, active low
``rst_lnk_n``               in    asynchronous         Link domain reset, active low
``rst_mgmt_n``              in    asynchronous         Management domain reset, active low
``test_mode``               in    static               1 puts ``scan_clk`` on every clock root
``scan_en``                 in    static               Scan shift enable, 0 in capture
``scan_in[C-1:0]``          in    scan                 Scan chain inputs
``scan_out[C-1:0]``         out   scan                 Scan chain outputs
=========================== ===== ==================== ================================================

"Link" is the link clock, which is ``lnk64_clk`` while ``lnk_rate_sel`` is 0 and ``lnk32_clk`` while it is 1.
In functional operation ``test_mode`` and ``scan_en`` are 0.

Speed grades
------------

The block comes in two speed grades that differ in the period of ``core_clk``. Release 1.5 is the current
release of the 1,062.5 MHz grade, and release 2.2 that of the 1,200 MHz grade. Both have the same RTL, and every
port, register, encoding and bound on this page holds for both. Earlier releases are described by this page at
their own commits, which the README names. Times that are counted in core cycles are shorter in the 1,200 MHz
grade, and times counted in link or mgmt cycles are unchanged. The bounds of this page that involve the core
clock come to the times below. The cut-through rows run from the SOF at ``lnk_rx_data`` to the first beat at
``xbar_data``, the freed-buffer row to the rise of ``lnk_rdy_req``, and the last row from a core reset to the rise
of ``STATUS`` bit 0 (Register port).

=============================== ================= ============================= =============================
Bound                           Cycles            1,062.5 MHz (941.18 ps)       1,200 MHz (833.33 ps)
=============================== ================= ============================= =============================
Cut-through at 64GFC            5 link + 12 core  11.76 + 11.29 = 23.1 ns       11.76 + 10.0 = 21.8 ns
Cut-through at 32GFC            5 link + 12 core  23.53 + 11.29 = 34.8 ns       23.53 + 10.0 = 33.5 ns
Freed buffer at 64GFC           4 core + 4 link   3.76 + 9.41 = 13.2 ns         3.33 + 9.41 = 12.7 ns
Reset to loaded                 259 core          243.8 ns                      215.8 ns
=============================== ================= ============================= =============================

Link receive
------------

The PCS presents four transmission words per link cycle. Word 0 is the first in time. A cycle with
``lnk_rx_valid`` at 0 carries nothing and is skipped. Data words have their ``lnk_rx_ctrl`` bit at 0. An ordered
set has its bit at 1 and the form below, where byte 0 is bits 7:0 of the word.

=========== ======== ============ ================================================
Ordered set Byte 0   Byte 1       Byte 2 (byte 3 is ignored)
=========== ======== ============ ================================================
IDLE        ``BC``   ``95``       any
SOF         ``BC``   ``B5``       SOF kind: 0 SOFi3, 1 SOFn3, 2 SOFi2, 3 SOFn2
EOF         ``BC``   ``F5``       EOF kind: 0 EOFn, 1 EOFt, 2 EOFni, 3 EOFa
VC_RDY      ``BC``   ``D5``       Lane
BB_SCs      ``BC``   ``96``       Lane
BB_SCr      ``BC``   ``D6``       Lane
=========== ======== ============ ================================================

Any other ordered set is ignored. A primitive whose lane is ``NUM_LANES`` or more is ignored. Primitives in one
cycle are taken in word order, so two VC_RDYs for one lane in one cycle count twice.

A frame is an SOF, the frame words, and an EOF. The frame words are the 24-byte header, the payload and the CRC
word. The lane of a frame is byte 3 of the second frame word (bits 31:24 of header word 1, the CS_CTL/priority
byte). A frame whose lane is ``NUM_LANES`` or more is dropped and counted in ``DROP_LANE``.

The CRC is CRC-32 with the polynomial ``04C11DB7``, taken over the frame words in order, most significant bit
first, from an initial value of ``FFFFFFFF``. Run over every frame word including the CRC word, the remainder of
a good frame is ``C704DD7B``. A frame with another remainder is forwarded with the delimiter EOFni and counted in
``CRC_ERRORS``. The EOF kind of a good frame is passed on unchanged.

The block ends a frame itself with the delimiter EOFa, and counts it in ``ABORTS``, when any of these happens
before its EOF:

- ``lnk_rx_sync`` is 0 in a valid cycle,
- an SOF or an IDLE arrives,
- the frame reaches 134 beats of 128 bits (2,144 bytes),
- the link rate changes,
- the link domain is reset.

After an oversize cut the rest of the frame is discarded up to the next SOF. A frame is at least 7 words (two
beats); a shorter one is ended with EOFa as well. A frame of two words or more is judged by its lane like any
other (Credits) and delivered with its words and EOFa. A frame that ends before its second word has no lane and
is counted in ``ABORTS`` alone.

The path to the core takes 1.25 frame beats or markers per 64GFC link cycle on average, enough for frames of seven
words or more at any spacing and a BB_SCs after every second frame of a lane (specification, Frame FIFO rate).
Traffic that gives more for long enough, such as runs of frames shorter than seven words, fills it. A frame that
then finds no room is ended by the block and counted in ``ABORTS``, also on a lane of ``NUM_LANES`` or more, and a
BB_SCs that finds no room is lost, so that the next BB_SCs of its lane recovers its credits. Data words outside a frame, and an EOF with no frame open, are ignored.

Credits
-------

A credit stands for one full-size frame buffer of 17 cells. Every frame that is received takes one credit,
whatever its length. The pool of 256 cells backs 15 credits plus the one cell that the packer holds ahead.

For each lane i the block keeps:

=================== =================================================================================
Count               Meaning
=================== =================================================================================
``allot[i]``        Register ``LANE_CFG[i].ALLOT``, the lane's share of the 15 credits
``granted[i]``      Credits given to the partner and not yet used by a frame
``held[i]``         Frames of the lane that are stored and not yet freed
``scs_count[i]``    Frames received on the lane since the last BB_SCs, modulo 2^BB_SC_N
=================== =================================================================================

A credit (one VC_RDY) is issued for lane i only while ``granted[i] + held[i] < allot[i]`` and the sum of
``granted + held`` over all lanes is below 15. At most one credit is issued per core cycle, and lanes are served
round robin. A lowered allotment therefore takes effect as credits come back, and the partner never holds more
credits than the pool can back.

When a frame's first word reaches the packer, one credit is taken from ``granted[i]`` if it is above zero, and
``scs_count[i]`` is advanced. The frame is then stored, unless one of these holds, in this order:

========================================== ============================== =========================
Condition                                  Outcome                        Counter
========================================== ============================== =========================
Lane is ``NUM_LANES`` or more              Dropped, no credit taken       ``DROP_LANE``
Lane disabled (``LANE_CFG[i].ENABLE`` 0)   Dropped, credit taken          ``DROP_DISABLED``
``granted[i]`` was 0                       Dropped                        ``DROP_UNCREDITED``
Fewer than 17 free cells, or the lane's    Dropped, credit taken          ``DROP_NO_BUFFER``
descriptor queue is full
========================================== ============================== =========================

A stored frame adds one to ``held[i]``, and the frame's buffer is freed when its last word has been read from
the store; ``held[i]`` then falls by one. A frame dropped with its credit taken frees that credit at once. In
both cases the rule above returns a VC_RDY for the lane. The "no buffer" row cannot happen while the partner
keeps to its credit; it protects the pool from one that does not.

The table holds whatever the spacing of the frames and markers at the link. In particular, a frame sent without
credit right behind a BB_SCs or a Link Reset completion is judged on the credit that remains once that marker has
been applied, with any credit issued for the lane after the marker and before the check, and is dropped and counted
in ``DROP_UNCREDITED`` when none remains. A credit that is issued for the lane while such a frame's first word is
checked stays with the partner. A credited frame is never dropped in ``DROP_NO_BUFFER`` while the pool has room,
however closely it follows the frame before it. Release 1.1 breaks it when frames and markers reach the core in
adjacent core cycles, which a late synchronizer resolution can give, and when a credit is issued for the lane in
the cycle in which a frame without credit is checked (see Frame FIFO read gap in the specification).

Credit requests
---------------

Credits cross to the link domain in a request FIFO of 16 entries, and the link side offers one primitive per
link cycle on ``lnk_rdy_req``, ``lnk_rdy_kind`` and ``lnk_rdy_lane``. This is a valid/ready handshake: a
primitive is taken at a rising link edge where ``lnk_rdy_req`` and ``lnk_rdy_ack`` are both 1. While
``lnk_rdy_req`` is 1 and not taken, the kind and lane hold, except that a Link Reset completion withdraws it.
``lnk_rdy_ack`` may be 1 at any time outside a Link Reset exchange.

After every 2^BB_SC_N VC_RDYs taken for one lane, the block offers a BB_SCr for that lane next, ahead of the
lane's further VC_RDYs.

From a freed buffer to ``lnk_rdy_req`` for its credit takes at most 4 core plus 4 link cycles without
contention, counted from the core edge at which the crossbar takes the ``xbar_eof`` beat to the link edge that
raises ``lnk_rdy_req``.

Partner credits
---------------

For the local transmitter the block keeps, per lane, the credit that the partner has given: ``LANE_CFG[i].LOGIN``
at each Link Reset completion, plus one for every VC_RDY received on the lane, minus one for every
``lnk_tx_start`` on the lane. ``lnk_tx_credit[i]`` is 1 while this count is above zero. The count saturates at 0
and at 31. ``lnk_tx_credit`` follows an ``lnk_tx_start`` or ``lnk_reset_done`` from the link edge that samples it,
and a VC_RDY or BB_SCr from the fourth link edge after the one that samples it.

The count of VC_RDYs received on each lane is kept modulo 2^BB_SC_N. When a BB_SCr arrives for a lane, the
VC_RDYs lost since the last one, (2^BB_SC_N minus the count) modulo 2^BB_SC_N, are added to the lane's credit,
and the count is cleared.

BB_SCs recovery
---------------

When a BB_SCs arrives for lane i, the frames lost since the last one, (2^BB_SC_N minus ``scs_count[i]``) modulo
2^BB_SC_N, are taken from ``granted[i]`` (not below 0), so that the grant rule returns their credits, and
``scs_count[i]`` is cleared. The credits taken from ``granted[i]`` are counted in ``BB_SCS_RECOVERED``. A BB_SCs
travels through the frame FIFO in order with the frames, so it is always counted after the frames that came before
it on the link. ``BB_SC_N`` is in ``LINK_CTRL`` and may be 1 to 8; 0 turns both recoveries off.

Link Reset
----------

``lnk_reset_req`` is 1 when a Link Reset is wanted, ``STATUS`` reports the free list loaded and no frame is held
or being received. A Link Reset is wanted after every reset of the core or link domain, and after software writes
1 to ``LINK_CTRL.LR_REQ``. The port then performs the Link Reset and pulses ``lnk_reset_done`` for one link cycle
when it completes, whether the block or the partner started it. ``lnk_reset_req`` falls within 8 link cycles
after the pulse.

The port advertises a login BB_Credit of 0 on every lane, so that after every Link Reset the partner's credit
for this block is 0, and the block then gives credit with VC_RDYs up to each allotment. While ``LR_REQ`` is 1
the block gives no credit.

At ``lnk_reset_done``:

- each lane's partner credit is set to ``LANE_CFG[i].LOGIN`` and its VC_RDY and BB_SCr counts are cleared, in
  the link domain, at once;
- a primitive offered on ``lnk_rdy_req`` and not yet taken is withdrawn, and credit primitives granted before
  the completion and not yet offered are discarded;
- a marker enters the frame FIFO behind every frame received before the pulse. When the marker reaches the core,
  ``granted[i]`` and ``scs_count[i]`` are cleared for every lane, and ``LR_REQ`` is cleared. ``held[i]`` is
  unchanged, so the grant rule gives the partner ``allot[i] - held[i]`` credits and never more than the pool.

The port must hold ``lnk_rdy_ack`` at 0 from the moment it sends LR or LRR until ``lnk_reset_done``, and must
space ``lnk_reset_done`` pulses at least 32 link cycles apart. A lane whose outstanding credits have all been
lost (every frame and every VC_RDY in flight) cannot be recovered by BB_SC, which needs further traffic on the
lane; it is recovered by the next Link Reset, which the partner starts after its credit time-out.

Frames that arrive between a reset and the Link Reset completion are dropped on a disabled lane
(``DROP_DISABLED``). After a core reset a lane enabled again drops them as uncredited (``DROP_UNCREDITED``),
because its ``granted`` is 0. After a link domain reset a lane enabled again stores them with the credit it gave
earlier, because the lanes keep their ``granted`` count until the completion. Software can write allotments and
lane enables at any time once a read of ``STATUS`` has shown the free list loaded. An allotment raised after the
completion is given to the partner by VC_RDYs at once.

Crossbar output
---------------

A beat is taken at a rising ``core_clk`` edge where ``xbar_valid`` and ``xbar_ready`` are both 1. While
``xbar_valid`` is 1 and the beat is not taken, every ``xbar_`` output holds. ``xbar_valid`` does not depend on
``xbar_ready`` in the same cycle. Each frame starts with a beat with ``xbar_sof`` and ends with a beat with
``xbar_eof`` (both on a frame of one beat, which the block never sends). ``xbar_words`` is 3 on every beat but
the last.

The beats of one lane come in order, frame by frame. Beats of different lanes interleave in units of two beats
(one 256-bit bank word, the last unit of a frame possibly one beat). The forwarder chooses a lane round robin for
each unit among lanes that have the unit's words stored and ``xbar_lane_ready`` at 1. A lane in store-and-forward
mode is offered only once its frame is complete. A lane in cut-through mode is offered as soon as its next unit
is stored. ``xbar_valid`` falls only when no lane has a unit ready.

``xbar_lane_ready[i]`` stops the choice of lane i from the cycle after it is sampled 0. Beats of lane i already
chosen still come: at most 16 beats of lane i are offered after a rising edge at which ``xbar_lane_ready[i]`` is
sampled 0. The crossbar must lower ``xbar_lane_ready[i]`` while it still has room for 16 beats of lane i.

Without contention a cut-through frame's first beat is at ``xbar_data`` within 5 link plus 12 core cycles,
counted from the link edge at which the SOF is put on ``lnk_rx_data`` to the core edge that puts the first beat on
``xbar_data``.

Frames ended by the block, and frames with a bad CRC, are delivered with the beats that were stored and EOFa or
EOFni on the last beat. A frame ended within its first beat comes out as two beats: its words followed by zeros,
then a beat of zeros marked ``xbar_words`` 0. A frame cut by a link domain reset may end with a beat that holds no
new words; it is marked ``xbar_words`` 0.

Register port
-------------

An access starts at a rising ``mgmt_clk`` edge at which ``reg_req`` is 1 and no access is in progress. The
block answers with ``reg_ack`` at 1 for exactly one cycle, with ``reg_rdata`` valid in that cycle for a read.
``reg_req``, ``reg_wr``, ``reg_addr`` and ``reg_wdata`` must hold until ``reg_ack``. A ``reg_req`` still at 1 in
the cycle after ``reg_ack`` starts the next access. An access takes at most 16 mgmt cycles. Reads of unused
addresses return 0, and writes to them and to read-only fields are ignored; both are acknowledged. Bits that
the tables do not name read 0, and writes to them are ignored.

The registers are in the core domain, so a management reset alone leaves traffic and settings as they are. An
access in progress when ``rst_mgmt_n`` or ``rst_core_n`` falls may or may not take effect. Its ``reg_ack`` can
still come within 4 mgmt cycles of the pin falling, because the reset reaches the port through its
synchronizer, and never later.

======== ================== ====== ====================================================================
Address  Name               Access Fields
======== ================== ====== ====================================================================
``0000`` ``ID``             RO     [31:16] ``FC01``, [15:8] ``NUM_LANES``, [7:0] descriptor queue depth
``0004`` ``LINK_CTRL``      RW     [0] ``LR_REQ`` (write 1 to set; cleared at Link Reset completion),
                                   [11:8] ``BB_SC_N`` (0 to 8; larger values are written as 8)
``0008`` ``STATUS``         RO     [0] free list loaded, [1] ``lnk_reset_req``, [2] link domain in
                                   reset, [15:8] cells in the free list, without the one that the
                                   packer holds (255 and 256 read as 255), [20:16] sum of
                                   ``granted + held`` over all lanes
``0100`` ``LANE_CFG[i]``    RW     At ``0100 + 4i``. [0] ``ENABLE``, [1] ``CUT`` (1 cut-through,
                                   0 store-and-forward), [11:8] ``ALLOT``, [19:16] ``LOGIN``
``0200`` ``LANE_STAT[i]``   RO     At ``0200 + 4i``. [3:0] ``granted``, [11:8] ``held`` (saturating
                                   at 15), [23:16] ``scs_count``
``0300`` counters           RW     16-bit counters, saturating at ``FFFF``; any write clears one
======== ================== ====== ====================================================================

``STATUS`` bit 0 is 0 from a core reset until the free list is reported loaded, and then stays 1 until the next
core reset. It rises at edge 259, when the packer holds its first cell, one edge after it took the cell from the
free list, counting as edge 0 the core clock edge at which the release of ``rst_core_n`` reaches the core registers
(Resets). A write of ``ENABLE`` at 1 while bit 0 is 0 is refused: ``ENABLE`` stays 0, and the write is
acknowledged. Because the list is reported loaded only once the packer holds a cell, an ``ENABLE`` write that is
taken cannot race the packer's first cell.

A write of ``ALLOT`` above the descriptor queue depth, 64 / ``NUM_LANES`` rounded down, or one that would take
the sum of the allotments above 15, is refused and leaves the old value. A refusal of ``ENABLE`` or ``ALLOT``
applies to that field alone, and the other fields of the write are taken.

======== =========================== ==========================================================
Address  Counter                     Counts
======== =========================== ==========================================================
``0300`` ``RX_FRAMES``               Frames stored
``0304`` ``TX_FRAMES``               Frames whose last beat the crossbar took
``0308`` ``DROP_LANE``               Frames with a lane of ``NUM_LANES`` or more
``030C`` ``DROP_DISABLED``           Frames on a disabled lane
``0310`` ``DROP_UNCREDITED``         Frames that found ``granted`` at 0
``0314`` ``DROP_NO_BUFFER``          Frames dropped for cells or descriptor space
``0318`` ``CRC_ERRORS``              Frames ended by an EOF from the link with a bad CRC
``031C`` ``ABORTS``                  Frames ended by the block with EOFa, stored or not
``0320`` ``BB_SCS_RECOVERED``        Credits recovered from BB_SCs
======== =========================== ==========================================================

An event in the core cycle of the clearing write is counted after the clear.

All registers reset to 0 at a core reset, except ``ID`` and ``LR_REQ``, which resets to 1. A link domain reset
sets ``LR_REQ`` and clears every ``ENABLE``. A write of 1 in the core cycle in which a Link Reset completion
clears ``LR_REQ`` leaves it at 1. Otherwise the later of the two stands.

Resets
------

Each domain has its own reset pin, taken asynchronously and passed to the domain's registers through a synchronizer
on its own clock, so that both the assertion and the release reach the registers at a clock edge, at most 4 edges
of the domain's clock after the pin changes. A reset pin must stay low for at least 100 ns, with every clock
running. No port accepts a transfer while the logic behind it is in reset. From the fourth edge of a domain's clock
after its pin falls, that domain's transfer outputs are 0 (``lnk_rdy_req``, ``lnk_reset_req`` and ``lnk_tx_credit``
for the link, ``xbar_valid`` for the core and ``reg_ack`` for management). A core reset alone also holds
``lnk_rdy_req`` and ``lnk_reset_req`` at 0 from the fourth link edge after ``rst_core_n`` falls. Before the first
reset after power-on has reached the registers, the outputs are undefined.

================= ==========================================================================================
Reset             Effect
================= ==========================================================================================
``rst_core_n``    Clears the store, the free list (reloaded in 256 core cycles), the core's credit counts
                  (``granted``, ``held``, ``scs_count``), the registers and the counters. The partner credits
                  are kept. Frames in progress are lost. The link side drops received frames
                  until the core is out of reset. A Link Reset is wanted afterwards.
``rst_lnk_n``     Clears the decoder, the partner credits and the credit request output. A frame being stored
                  is ended by the packer with EOFa; stored frames stay and are forwarded. Lanes are disabled
                  (``ENABLE`` cleared), and a Link Reset is wanted afterwards.
``rst_mgmt_n``    Clears the register port only. Traffic and settings are unchanged.
================= ==========================================================================================

The frame FIFO and the credit request FIFO are reset on both sides when either domain is reset, and the
register crossing when the core or management domain is. A core reset also disables the lanes, since it clears
``LANE_CFG``. The first access after a management reset, and the first frame or primitive after a link or core
reset, are handled normally.

Rate switch
-----------

Speed negotiation may change ``lnk_rate_sel`` at any time while both link clocks run. ``lnk_rate_busy`` rises
with the change and stays 1 until the link clock runs from the newly selected source. The
switch is done within 16 cycles of ``lnk32_clk``. The link clock of the block stops for part of that time, and
its outputs hold their last values. The port therefore makes no transfer from the cycle in which it changes
``lnk_rate_sel`` until ``lnk_rate_busy`` is 0 again: it ignores ``lnk_rdy_req`` and ``lnk_tx_credit``, holds
``lnk_rdy_ack``, ``lnk_tx_start`` and ``lnk_reset_done`` at 0, and sends nothing on ``lnk_rx_data``
(``lnk_rx_valid`` 0). ``lnk_rate_busy`` is a combinational output of ``lnk_rate_sel`` and the rate mux, so the
port sees it rise in the same cycle as its own change.

No phase of the link clock at the block's link root is shorter than 1.17 ns during the switch. A frame in
progress when the rate changes is ended with EOFa; no other frame is lost. If ``lnk_rate_sel`` returns to its
old value before the switch is done, ``lnk_rate_busy`` stays 1 until the link clock runs again from the selected
source and the link domain has settled, and falls once. A frame in progress is then ended with EOFa if the link
domain saw the other rate, and the link root may miss a few cycles. While ``rst_core_n`` and ``rst_lnk_n`` are
both low the link clock runs from ``lnk64_clk`` and ``lnk_rate_busy`` is 0. A select of 32GFC is taken when they
are released, and ``lnk_rate_busy`` is 1 from then until the switch is done.

Test
----

With ``test_mode`` at 1 every clock root takes ``scan_clk``. ``scan_en`` at 1 shifts the chains, and ``scan_en``
at 0 gives a capture cycle, in which every flip-flop takes its functional input. The chains and the cells left
off them are listed in the test notes.
