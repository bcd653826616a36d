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

The rate mux selects ``lnk64_clk`` or ``lnk32_clk`` without glitches. Each input clock has its own enable
register pair. A change of ``lnk_rate_sel`` first clears the old clock's enable, at a falling edge of the old
clock, and only once that is seen on the new clock sets the new clock's enable, again at a falling edge. The
output is ``NAND(NAND(clk64, en64), NAND(clk32, en32))``, so rise and fall pass through the same number of
inverting stages. The test muxes have the same two-level NAND form, with ``test_mode`` as a static select.

``lnk_rate_busy`` is the exclusive OR of ``lnk_rate_sel`` and the rate as the link domain sees it, which is the
decoder's synchronized copy of the 32GFC enable. It rises as soon as the pin changes, and falls two cycles after
the new clock runs, once the decoder has cut the frame that was open. A frame that the port starts after the
fall is never taken for the frame in flight.

The 1,200 MHz grade
~~~~~~~~~~~~~~~~~~~

The block is also built as a 1,200 MHz grade, in which ``core_clk`` has a period of 833.33 ps and every other
clock is as in the table. The grade takes release 1.2's RTL (the frozen sources with the patches in ``eco/``) and
one patch of its own, ``eco/fcp1200_rtl.patch``, which deepens the crossbar output's read-ahead buffer (see Data
flow). No pipeline stage is added or moved, and every count of this page and the interface page holds for both
grades. The deeper buffer lets reads run further ahead, so lanes can interleave at the crossbar, and freed cells
come back, a few cycles earlier than in release 1.2. Release 1.3 of the 1,062.5 MHz grade has the same buffer.
Times that are counted in core cycles shrink by the ratio of the periods, and the cut-through bound at 64GFC becomes
21.8 ns in place of 23.1 ns (interface page, Speed grades). Rules that rest on the ratio of the clocks keep more
room. Two core cycles are now 1.67 ns against a link cycle of at least 2.34 ns (Frame FIFO read gap), and every
crossing is bounded to the shorter core period. The grade's layout is described in the physical design page.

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
starts without a second, dependent read of the next-cell memory. A bank write has priority over a read in the
same cycle, so a read can slip by a cycle. The read-ahead buffer hides that slip, because consecutive reads of a
frame alternate between the bank pairs (banks 0 and 1, banks 2 and 3).

That holds within one frame but not at the end of a backlog of several lanes, where the round robin can leave every
lane's last unit as a one-beat word in the same bank, so that consecutive reads use the same pair. A write to that
bank then runs release 1.2's buffer of two words dry (design review G5). Releases 1.3 and 2.0 therefore have a
buffer that holds three words but never more than four beats. A word moves in only if fewer than three words are
held or one leaves in the same cycle, and if the beats held, less the beat leaving, plus its own come to at most
four. A bank pair whose register is still capturing a word takes a new read only if that word will fit by the same
count. The cap keeps the beats that can wait behind the output as they were, so the crossbar's lane ready allowance
holds, and with two-beat words alone these rules are the two-word buffer's.

Release 1.3, which is release 1.2 with ``eco/eco2_rtl.patch``, writes and reads the three entries through explicit
three-way selects on pointers that count 0, 1 and 2 and then wrap, so no select reaches outside the buffer and the
equivalence check can compare unknowns strictly. Release 2.0 indexes the entries with the same two-bit pointers
directly, which never reach 3 (design review G7). The two have the same rules and the same behaviour at the
crossbar.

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
``kind``     2          0 frame beat, 1 BB_SCs marker, 2 Link Reset completion marker
``lane``     LANE_BITS  lane of the frame or of the BB_SCs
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

The core pops the FIFO in every cycle in which it is not empty and which does not follow a pop. The packer
takes the frame beats and the credit manager the markers.

Frame FIFO read gap
~~~~~~~~~~~~~~~~~~~

The packer judges a frame's credit at its first beat from the registered ``credit_avail``, and the credit
manager takes that credit a cycle later. The recovery that a BB_SCs marker starts reaches ``credit_avail`` two
cycles after the marker is read, one cycle later than a Link Reset completion does. After a new cell the
free-list output refills in the third cycle, and the spare cell covers one more new cell in between. Because
every frame has at least two beats, new cells then come at most in pairs two cycles apart, followed by at least
four cycles without one. All of this holds only if entries reach the core at most once in two core cycles. The link writes at most one entry per link cycle, and
a link cycle (at least 2.34 ns, even during a rate switch) is longer than two core cycles (1.88 ns), but a write
pointer synchronizer whose first stage resolves a cycle late delays one entry and lets the next follow in the
adjacent cycle.

The read side of the frame FIFO therefore shows the FIFO empty in the core cycle after each read. A register
(``rd_gap``) holds the previous cycle's pop and is cleared by the read side's reset, and while it is set the
read side's view of the write pointer equals its own read pointer. The core then takes at most one entry in two core cycles
whatever the synchronizers do, and a late resolution only delays an entry by a cycle. The drain rate, one
entry in 1.88 ns, stays above the link's 2.34 ns, so the FIFO never fills at the specification's clocks.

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
