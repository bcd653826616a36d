Satinwood-FCP specification
===========================

Satinwood-FCP is the receive side of one 64GFC/32GFC Fibre Channel switch port. It takes four transmission
words per link cycle from the PCS, delimits and checks frames, stores them in a pool of 256 cells of 128 bytes,
and forwards them to the crossbar one 128-bit beat per core cycle. It grants buffer-to-buffer credit per virtual
lane and tracks the partner's credit for the local transmitter. What is seen at the ports and registers is in
the interface page; this page describes how the block is built. The credit scheme follows the virtual-channel
flow control of SpaceFibre (*SpaceFibre virtual channels and flow control*, flow control section), in which a
receiver returns one credit per freed buffer.

Clocks and domains
------------------

========== =========== ================= =====================================================================
Clock      Period      Root              Contents
========== =========== ================= =====================================================================
core_clk   941.18 ps   test mux          FIFO read sides, packer, store, descriptors, credits, forwarding,
                                         crossbar output, register file
link       2,352.9 ps  rate mux, then    decoder, partner credits, credit request output, FIFO write sides
           or 4,705.9  test mux
mgmt_clk   8 ns        test mux          register port handshake
scan_clk   10 ns       every test mux    shift and capture
========== =========== ================= =====================================================================

The rate mux selects ``lnk64_clk`` or ``lnk32_clk`` without glitches. Each input clock has its own request and
enable registers. A change of ``lnk_rate_sel`` first clears the old clock's enable, at a falling edge of the old
clock, and only once that is seen on the new clock sets the new clock's enable, again at a falling edge. A clock
is asked for only while the other clock is neither enabled nor requested, and the request is read through a twin
of the request register (``u_taken64``, ``u_taken32``) on the same clock net, because the request register is the
first stage of the select's synchronizer and feeds its enable register alone. Each request is held until a rising
edge of its clock has seen its enable, so a clock that is enabled at all runs for two rising edges at least. The
output is ``NAND(NAND(clk64, en64), NAND(clk32, en32))``, so rise and fall pass through the same number of
inverting stages. The test muxes have the same two-level NAND form, with ``test_mode`` as a static select.

``lnk_rate_busy`` is 0 only while one clock is requested and enabled alone, that clock matches ``lnk_rate_sel``,
and the link domain has held that rate for three edges, so that the decoder has cut the frame that was open. Busy
is a NOR of two AND terms of six inputs, which disagree on five of them, so it moves once for a change of one
input. It rises as soon as the pin changes and falls once the switch is done, also when the pin changes back
before the switch is done. A twin and its request register sample the same input at the same edge, so they
disagree only when the select changes within a register's resolution window of that edge. A frame that the port
starts after the fall is never taken for the frame in flight. While both reset pins are low the mux runs on
``lnk64_clk`` whatever the select and busy is 0; a select of 32GFC is taken at the release and raises busy then.

The 1,200 MHz grade
~~~~~~~~~~~~~~~~~~~

The block is also built as a 1,200 MHz grade, in which ``core_clk`` has a period of 833.33 ps and every other
clock is as in the table. From releases 1.4 and 2.1 on, both grades take the same RTL, the frozen sources with the
patches in ``eco/``, and each is synthesized and laid out for its own core clock. No pipeline stage differs, and
every count of this page and the interface page holds for both grades. Times that are counted in core cycles
shrink by the ratio of the periods, and the cut-through bound becomes 21.8 ns in place of 23.1 ns at 64GFC and
33.5 ns in place of 34.8 ns at 32GFC (interface page, Speed grades). Rules that rest on the ratio of the clocks
keep more room. Two core cycles are now 1.67 ns against a link cycle of at least 2.34 ns (Frame FIFO read gap),
and every crossing is bounded to the shorter core period. The grades' layouts are described in the physical
design page.

Resets
------

Each reset pin has a synchronizer in every domain that must see it. The synchronizer clears two registers
asynchronously and releases them through the clock. Two more registers, without asynchronous reset, follow it,
so that the assertion as well as the release reaches the domain's logic at a clock edge. The domain's logic uses
that output as a synchronous reset.

========================== ============ ==========================================================
Reset                      Domain       Resets
========================== ============ ==========================================================
``rst_core_n``             core         everything in the core domain
``rst_core_n``             link         link side of both FIFOs
``rst_core_n``             mgmt         register port handshake
``rst_lnk_n``              link         everything in the link domain
``rst_lnk_n``              core         core side of both FIFOs; packer closes its open frame
``rst_mgmt_n``             mgmt         register port
``rst_mgmt_n``             core         core side of the register handshake
========================== ============ ==========================================================

Because every reset pin stays low for at least 100 ns, both sides of a crossing are in reset together for a
while, and either side may come out first. The side still in reset holds its pointer and its synchronized copy
of the other pointer at 0, so the two agree once both are out.

Data flow
---------

The decoder registers the four words, classifies them, aligns the frame words so that the first word after the
SOF lands in word 0, checks the CRC over 128 bits per cycle, and writes 128-bit beats into the frame FIFO. BB_SCs
primitives and Link Reset completions travel through the same FIFO as markers, in order with the frames.
VC_RDY and BB_SCr go to the partner credit counters in the link domain.

One link cycle can give up to five entries (a held full beat, a last beat or a pad beat, a Link Reset marker and
BB_SCs markers), so the decoder places them in an output queue of eight entries and moves up to two a cycle from
it into the frame FIFO, oldest first. When the queue is empty the cycle's entries go to the FIFO in the same cycle,
so an idle path adds no link cycle to a frame. A frame whose lane is ``NUM_LANES`` or more is sent as one entry at
its end, first and last at once and carrying its delimiter, because the packer drops it at its first beat. A
frame with fewer than two words has no lane, and a frame whose first entry finds the queue full cannot be
delivered. Neither takes credit. The decoder counts them and sends the count as one entry of kind 3, up to 15
frames at a time, which the packer adds to ``ABORTS``. A two-word frame inside one link cycle (SOF in word 0, the
ending delimiter in word 3) is delivered like any other two-word frame, as a beat and a pad beat.

On the core side the FIFO is read whenever it is not empty, except in the cycle after a read, so it never holds
back the link. The packer pairs
beats into 256-bit bank words and writes cell word w of a cell to bank 0, 2, 1 and 3 for w = 0, 1, 2 and 3. It
takes a cell from the free list every four bank words, links cells in the next-cell memory, writes the lane's
descriptor at the first beat and completes it at the last.

The forwarder keeps read state for one frame per lane, with up to two fetched descriptors and the next-cell
pointer. For each bank word it chooses a lane round robin and reads the word into the read-ahead buffer in the
crossbar output, which serializes each bank word into two beats. A lane may be chosen in consecutive
cycles, because a frame with an odd number of beats ends with a one-beat unit, and a strict two-cycle slot
would then lose an output cycle. The descriptor carries the last beat's word count, so that a one-cell frame
starts without a second, dependent read of the next-cell memory. A closing descriptor write that comes while the
lane's fetch of that descriptor is on its way is kept for the lane and applied to the descriptor as the fetch
returns, because the fetch may have read it before the write. A frame stored behind two fetched descriptors is
therefore complete when it reaches the head of its lane.

A read keeps its bank over a packer write in the same cycle. The write waits in one of two holding entries and
goes to its bank in the first cycle in which no read uses that bank, oldest first, one write a cycle on the shared
write data bus. A read of a word that is still held takes the word from its entry, and the pair register captures
it from there. Each pair register loads only in its capture cycle.

Within one frame, consecutive reads alternate between the bank pairs (banks 0 and 1, banks 2 and 3). At the end of
a backlog of several lanes the round robin can leave every lane's last unit as a one-beat word, so that a run of
one-beat units leaves one a cycle and the buffer cannot gain on the output. The buffer holds up to four
words but never more than four beats. A word moves in only if fewer than four words are held or one leaves in the
same cycle, and if the beats held, less the beat leaving, plus its own come to at most four. A bank pair whose
register is still capturing a word takes a new read only if that word will fit by the same count. The entries are
written and read through explicit four-way selects on two-bit pointers. The beat cap keeps the beats that can wait
behind the output at 12 (the output register, the skid buffer, the buffer, the two pair registers and the word
being captured), which the buffer proof shows, so the crossbar's lane ready allowance holds with the grant
register's two beats, and so do the frames whose buffers are already freed while their last beats still wait.

Held writes
~~~~~~~~~~~

A read waits for a bank write only when a third write of its bank arrives while both holding entries wait on that
bank. The held write then goes first and the read follows a cycle later. An entry waits only while reads of its
bank come in consecutive cycles. That needs a run of one-beat units from lanes whose last units lie in that bank,
because a lane's consecutive units alternate between the bank pairs and reads of two-beat units soon fill the
buffer and pause. Writes come at most one per two link cycles, which is 4 to 6 core cycles at 941.18 ps and 5 or 6
at 833.33 ps, apart from the closing writes of a frame cut by a link domain reset. A third write of one bank in a
run therefore needs at least nine consecutive reads of that bank, with every write of the lane being stored in the
same bank (frames of one bank word). A run has at most 15 one-beat units, one for each lane, so at most two reads
in it can wait, and the four one-beat words in reserve at the start of a run hide two.

Memories
--------

============== ================== ===================================================================
Instance       Macro              Word
============== ================== ===================================================================
``u_bank0..3`` fakeram7_256x256   256 bits of frame data, address = cell
``u_next``     fakeram7_256x32    [7:0] next cell, [8] last cell of its frame, [11:9] beats in the
                                  cell minus one, [13:12] valid words in the last beat minus one;
                                  [31:14] written as 0
``u_free``     fakeram7_256x32    [7:0] a free cell number; [31:8] written as 0
``u_desc``     fakeram7_64x28     [7:0] head cell, [17:8] length in beats ([17:16] always 0),
                                  [20:18] SOF kind, [23:21] EOF kind, [24] CRC good, [26:25] valid
                                  words in the last beat minus one; [27] written as 0
============== ================== ===================================================================

The descriptor memory holds one circular queue per lane, of 64 / ``NUM_LANES`` entries rounded down, at base
lane × depth. The free list is a circular list of cell numbers, loaded with cells 0 to 255 after a core reset
(see Free list loaded report).

The kit's models of these macros OR each write into the old word, and fakeram7_64x28 ships no model, so the
project has its own models in ``rtl/macros``. They overwrite on write and give read data in the cycle after a
read access; the output holds otherwise. Every read is captured in a register in the next cycle.

Units
-----

Every unit is one module in one file under ``rtl``. Wrappers hide the kit cells and macros.

========================== ====== ========================================================================
Module                     Domain Function
========================== ====== ========================================================================
``fcp_top``                all    port list, clocks, resets, unit wiring
``fcp_clk_rate_mux``       link   glitch-free rate mux and ``lnk_rate_busy``
``fcp_clk_test_mux``       all    ``scan_clk`` selection on each root
``fcp_reset_sync``         all    reset synchronizer with two more stages
``fcp_sync_bit``           all    two-register bit synchronizer
``fcp_clk_gate``           all    ICG wrapper, test enable on ``scan_en``
``fcp_sram_256x256``       core   bank wrapper
``fcp_sram_256x32``        core   next-cell and free-list wrapper
``fcp_sram_64x28``         core   descriptor wrapper
``fcp_os_decoder``         link   classify, align, cut, frame FIFO writes
``fcp_crc32_d128``         link   CRC-32 over 1 to 4 words
``fcp_partner_credit``     link   partner credits and BB_SCr recovery
``fcp_rdy_out``            link   credit request output with BB_SCr insertion
``fcp_async_fifo``         both   Gray-pointer FIFO, used for frames and credit requests
``fcp_cfg_cross``          both   login values, BB_SC_N and the Link Reset request to the link domain
``fcp_packer``             core   bank words, cells, descriptors, accept or drop
``fcp_free_list``          core   free list on ``u_free`` and its loaded report
``fcp_desc_queues``        core   per-lane descriptor queues on ``u_desc``
``fcp_forward``            core   per-lane read state, lane arbiter, bank reads, read-ahead
``fcp_xbar_out``           core   pair select, serializer, output register and skid buffer
``fcp_credit_mgr``         core   granted, held, BB_SCs counts and the credit arbiter
``fcp_rr_arbiter``         core   round-robin arbiter
``fcp_regfile``            core   registers and counters
``fcp_reg_port``           mgmt   register port handshake, management side
``fcp_reg_core``           core   register handshake, core side
``fcp_datapath``           core   packer, free list, descriptors, forwarder and output, with their memory ports
========================== ====== ========================================================================

Internal interfaces
-------------------

Frame FIFO entry, written by the decoder and read in the core:

============ ========== =====================================================================
Field        Width      Meaning
============ ========== =====================================================================
``kind``     2          0 frame beat, 1 BB_SCs marker, 2 Link Reset completion marker, 3 abort count
``lane``     LANE_BITS  lane of the frame or of the BB_SCs, or the number of frames (1 to 15) of an
                        abort count
``bad_lane`` 1          the frame's lane field is ``NUM_LANES`` or more (frame beats)
``first``    1          first beat of the frame
``last``     1          last beat of the frame
``words``    2          valid words in the beat minus one
``sof``      3          SOF kind (first beat)
``eof``      3          EOF kind as delivered (last beat): the received kind, EOFni for a bad
                        CRC, EOFa for a cut
``crc_ok``   1          CRC good (last beat)
``cut``      3          cause of an EOFa set by the decoder (last beat): 1 sync, 2 oversize,
                        3 early SOF or IDLE or short frame, 4 rate change, 0 otherwise
``data``     128        frame words, word 0 in bits 31:0
============ ========== =====================================================================

A FIFO word holds two entries and a valid bit for the second (bit 2 × ``FF_ENTRY_BITS``), the first entry in
the low bits. The core takes one entry in every cycle in which the FIFO is not empty and which does not follow a
take, and moves the read pointer on after the word's last entry (register ``rd_second`` marks the second). The
packer takes the frame beats and the abort counts, the credit manager the BB_SCs and Link Reset markers.

Frame FIFO read gap
~~~~~~~~~~~~~~~~~~~

The packer judges a frame's credit at its first beat from the registered ``credit_avail``, and the credit
manager takes that credit a cycle later. The recovery that a BB_SCs marker starts reaches ``credit_avail`` two
cycles after the marker is read, one cycle later than a Link Reset completion does. After a new cell the
free-list output refills in the third cycle, and the spare cell covers one more new cell in between. Because
every frame that the packer stores has at least two beats, new cells then come at most in pairs two cycles apart,
followed by at least four cycles without one. All of this holds only if entries reach the core at most once in two
core cycles. A write pointer synchronizer whose first stage resolves a cycle late would delay one word and let the
next follow in the adjacent cycle, and the two entries of a word would follow each other at once.

The read side of the frame FIFO therefore shows the FIFO empty in the core cycle after each read. A register
(``rd_gap``) holds the previous cycle's pop and is cleared by the read side's reset, and while it is set the
read side's view of the write pointer equals its own read pointer. The gap follows the first entry of a word as
well as the second. The core then takes at most one entry in two core cycles whatever the synchronizers do, and a
late resolution only delays an entry by a cycle.

Frame FIFO rate
~~~~~~~~~~~~~~~

The core drains one entry in 1.88 ns, which is 1.25 entries per 64GFC link cycle and 2.5 per 32GFC link cycle.
The link writes at most one FIFO word, so two entries, per link cycle. A frame of W words (7 to 12 here) gives
ceil(W / 4) beats, and with its SOF, its EOF and a gap of G ordered sets it takes (W + 2 + G) / 4 link cycles.
The table gives the entries per 64GFC link cycle for frames back to back, with a gap of one BB_SCs or of none.

=========== ===== ============================== ==============================
Frame words Beats One BB_SCs between frames      No gap
=========== ===== ============================== ==============================
7           2     3 / 2.50 = 1.20                2 / 2.25 = 0.89
8           2     3 / 2.75 = 1.09                2 / 2.50 = 0.80
9           3     4 / 3.00 = 1.33                3 / 2.75 = 1.09
10          3     4 / 3.25 = 1.23                3 / 3.00 = 1.00
11          3     4 / 3.50 = 1.14                3 / 3.25 = 0.92
12          3     4 / 3.75 = 1.07                3 / 3.50 = 0.86
=========== ===== ============================== ==============================

Only 9-word frames each followed by a BB_SCs go above 1.25. With ``BB_SC_N`` of 1 or more a lane sends a BB_SCs
after at most every second of its frames, so a run of frames that are each followed by a BB_SCs has every frame
on a different lane and is at most 15 frames long. Such a run leaves 15 × (4 − 1.25 × 3) = 3.75 entries behind,
and the frames after it, without a BB_SCs, drain them at 0.16 entries per link cycle. Taken over a lane's two
frames the 9-word case gives 7 entries in 5.75 link cycles (1.22). Nine-word frames with one or two ordered sets
between them and a BB_SCs after every second frame give 3.5 entries in 3.25 link cycles (1.08). With ``BB_SC_N``
at 0 the partner sends no BB_SCs, and the no-gap column holds. At 32GFC every case is below 2.5.

Traffic above 1.25 entries per link cycle is not legal traffic, for example runs of frames shorter than seven
words. The FIFO and the output queue then fill, and a frame whose first entry finds no room is counted in the
abort count entry, while one that loses a later entry is ended by the decoder with an EOFa beat as soon as there
is room. In both cases ``ABORTS`` counts it. A BB_SCs marker that finds no room is lost, and the next BB_SCs of
its lane recovers its credits, because the recovery count is taken modulo 2^BB_SC_N.

The credit manager takes a frame's credit a cycle after the packer's check, and it takes it on the credit that
the packer saw (``avail_seen``, ``credit_avail`` one cycle late), not on the current ``credit_avail``. A credit
granted to the lane in the cycle of the check therefore stays with the partner when the check found none. With
the gap no marker and no other first beat is read between the check and the take, so ``granted`` cannot fall in
between, and a credit that the check found is still there to take.

Release 1.1 has neither the gap nor ``avail_seen``. Its behaviour is in the design review table (P7, E2).

Free list loaded report
~~~~~~~~~~~~~~~~~~~~~~~

The free list reports itself loaded on ``free_list_ready``. The register file shows it in ``STATUS`` bit 0, refuses
an ``ENABLE`` write while it is 0, and raises the Link Reset request only while it is 1. Counting as edge 0 the
edge at which the core reset's release reaches the core registers, the load writes one cell per cycle and sets
``loaded`` at edge 256. The free list reads its first cell at edge 257 and offers it (``cell_valid``) from edge 258.
The packer, which holds no spare cell yet, takes it at once (``cell_take``) and holds it as its spare from edge 259.

In releases 1.2 and 2.0 ``free_list_ready`` is ``loaded`` itself. An ``ENABLE`` write taken at edge 257 and a
credited first beat on that lane in the next cycle then find neither the spare cell nor the free list's output,
and the frame is dropped for no buffer (design review A1). The interface page asks software to avoid the case.

In release 1.3 ``free_list_ready`` is a register of its own in ``fcp_free_list`` (``loaded_report``), set by the
first ``cell_take`` after the load and cleared only by a core reset. It rises at edge 259, three cycles after
``loaded`` (two until the packer's first take and one for the register), at the same edge as the packer's spare
cell. An ``ENABLE`` write is then taken at edge 260 at the earliest, when the packer already holds its cell. The
report is latched because a level made of ``loaded`` and the packer's spare would fall in traffic. A new cell taken
two core cycles after another leaves the spare empty for a cycle while the free list's output refills, and an
``ENABLE`` written then would be refused (design review H1).


Packer to credit manager, one cycle pulses:

================= =================================================================
Signal            Meaning
================= =================================================================
``alloc_valid``   a first beat with a valid lane was taken
``alloc_lane``    its lane
``alloc_store``   the frame is stored (``held`` rises)
``rel_valid``     the forwarder freed a frame's buffer (``held`` falls)
``rel_lane``      its lane
================= =================================================================

Credit manager to packer: ``credit_avail[i]`` (``granted[i]`` above 0). Register file to all:
``cfg_enable[i]``, ``cfg_cut[i]``, ``cfg_allot[i]``, ``cfg_login[i]``, ``cfg_bb_sc_n``. The credit manager
pushes ``{epoch, lane}`` into the credit request FIFO. ``epoch`` toggles at each Link Reset marker in the core,
and the link side toggles its own copy at ``lnk_reset_done``; the link side discards requests whose epoch
differs from its own, which are the credits granted before the completion.

Floorplan
---------

The floorplan, the power grid and the clock trees are described in the physical design page.
