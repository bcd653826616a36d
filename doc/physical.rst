Physical design
===============

The block is one flat ASAP7 layout with seven SRAM macros, closed in the modes func64, func32, shift and capture. This
page derives the floorplan, the power grid, the clock structure and the scan plan from the data flow. The
scripts that build them are in ``flow/``; their settings are in ``flow/settings.tcl``, stage by stage.

Size
----

The outline was sized once, at RTL freeze, from the synthesized netlist before scan at 53% utilization of the
core. It is fixed in ``flow/settings.tcl`` as 459 rows and 5,097 sites, so that a later synthesis run cannot move it.

===================================== ================ ===========================================
Item                                  Area (um2)       Source
===================================== ================ ===========================================
4 x fakeram7_256x256 (33.25 x 84 um)  11,172.0         LEF
2 x fakeram7_256x32 (8.36 x 42 um)    702.2            LEF
1 x fakeram7_64x28 (14.63 x 6 um)     87.8             LEF
Macros                                11,962.0
Standard cells, 15 lanes, before scan 6,090.8          synthesis, placement run of ``runs/``
Core = (cells + macros) / 0.53        34,114           275.24 x 123.93 um at 2.2:1
===================================== ================ ===========================================

The die adds a margin of 1.08 um, which gives 277.40 x 126.09 um (34,977 um2). The banks are 84 um tall, so a band of
about 40 um is left along the south edge for the packer, the forwarder and the crossbar output.

Floorplan
---------

.. code-block:: text

    north: reg_*, core_clk, mgmt_clk, scan_*, rst_*, test_mode
   +--------+------+--+------+--------+------+--+------+----------+
   |keep-out| bank0|  | bank1| next,  | bank2|  | bank3| register |
   |--------|  MY  |ch|  R0  | free,  |  MY  |ch|  R0  | file     |
   | link   |      |A |      | desc,  |      |B |      |          |
   | clocks |      |  |      | credit |      |  |      |          |
   | decoder+------+--+------+--------+------+--+------+          |
   | FIFOs  |  packer    |  forwarding | crossbar output |        |
   +--------+------------+-------------+-----------------+--------+
    west: lnk_*, lnk64_clk, lnk32_clk    south: xbar_*

The keep-out at the northwest corner is a quarter of the short edge on a side (31.52 um) and blocks placement
and routing on M1 to M5; the rows under it are cut and end-capped. The fakeram pins lie on one long edge of
each macro, on M4, so the banks stand flush with the north edge in two facing pairs: bank 0 and bank 2 mirrored
(MY), bank 1 and bank 3 unrotated (R0), each pair's pins facing a 12 um channel that holds its write data
drivers and read register. Macros are never turned by 90 degrees, because their M4 pins would then share one
track. The next-cell and free-list memories stand back to back in the centre column, two sites (0.108 um) apart, the descriptor memory
below them, with the credit manager around them so that the single-cycle credit loop and the forwarding
arbiter stay local. The smallest gap between two macros is the widest spacing that the technology asks between
wide shapes on the layers of the SRAMs' pins and obstructions (0.072 um on M4), rounded up to whole sites. The
floorplan script derives it from the technology LEF and stops when two macros stand closer.

The link pins and clocks are on the west edge below the keep-out, with the rate mux and the link test mux beside
them. The crossbar pins are spread over a stretch centred on the south edge, under the output stage, which the
470 ps budget outside needs: at 443 ps left inside, the output registers and the ``xbar_ready`` register must
sit within about 20 um of their pins.

Power grid
----------

M1 and M2 carry the rails. M5, M6 and M7 carry straps, and M8 and M9 a mesh over the whole block, SRAMs included,
with the block's supply pins on M9. The M7 straps and the mesh stand 10.8 um apart, so that no M6 strap carries
current more than 5.4 um to an M7 strap. The SRAM supply pins on M4 are reached by M5 straps over each macro,
5.4 um apart over the banks and 0.54 um apart over the three small SRAMs. A small SRAM is crossed by only one or
two M6 straps, and its current enters its M4 pins through single V4 cuts of about 12 ohm, so it needs the
closer straps. The vias between M6 and M7 and between M8 and M9 use cut pitches of 0.078 and 0.114 um, as the
kit's rules need. Signals route on M1 to M7.

Static IR drop is budgeted at 3% per rail, with 6 mW per 256x256 macro, 1.5 mW per 256x32 and 1 mW for the
64x28, which the sign-off power check adds to the cells' power from the workload run.

Clocks
------

Each functional root passes a test mux (``u_core_tmux``, ``u_lnk_tmux``, ``u_mgmt_tmux``) that selects
``scan_clk`` when ``test_mode`` is 1. The link root is the output of the glitch-free rate mux (``u_rate_mux``)
behind which its test mux stands, and the link tree is built once behind both and must meet skew and hold at
both rates and in the two test modes. The input stage, the rate mux and the test muxes are NAND pairs, so rise
and fall pass through the same inverting stages.

=================== ================== ==================== =============================================
Target              core_clk           link                 Note
=================== ================== ==================== =============================================
Insertion delay     350 ps             420 ps               mean at SS to the domain's flip-flops
Insertion tolerance 14.1 ps            35.3 ps              half the setup uncertainty, derived below
Skew                80 ps              80 ps                per domain and mode, over flip-flops
Setup uncertainty   28.2 ps            70.6 / 141.2 ps      3% of the period
Hold uncertainty    8 ps               8 ps
Duty-cycle          none               2 ps at 425 MHz,     distortion from the link pins to the link
distortion                             5 ps at 212.5 MHz    root, every corner, derived below
=================== ================== ==================== =============================================

Clock gates are left out of the skew. A gate's clock pin arrives ahead of the flip-flops behind it by the
gate's own delay and the tree that it drives, so counting it would report a balanced tree as skewed. The
gate's enable is timed against that early clock by the setup and hold checks in every mode and corner.

Port budgets count from the mean clock arrival at the registers, so the constraints are read again after the
clock trees are built.

Insertion tolerance
~~~~~~~~~~~~~~~~~~~

The chip balances its registers at the crossbar and link interfaces to the planned insertion delays, 350 ps
for ``core_clk`` and 420 ps for the link clock at SS. If the block's tree arrives later than its plan by some
offset, every interface path moves by that offset. An output then leaves later, which the chip must take out
of its setup budget on the path from the pin, and an input is captured later, which it must cover with
minimum delay. The interface budgets fill the period on both sides (470 ps each way at the crossbar, 40% of
the link period each way at the link, 0 ps minimum outside). The only term of an interface path that neither
side's logic owns is the clock's setup uncertainty, 3% of the period, which has to cover jitter and the skew
between the chip's register and the block's register together.

The block takes half of that uncertainty for the error of its insertion delay and leaves the other half to
the chip's own tree and the jitter. This gives 14.1 ps for ``core_clk`` (half of 28.24 ps) and 35.3 ps for the
link tree (half of 70.59 ps). The link tree serves both rates, and the 425 MHz clock's uncertainty is the
smaller. Both tolerances lie inside the 40 ps (half the skew budget) of the architecture. On the hold side an
early tree asks the chip for as much more minimum delay on the block's outputs, and a late one on its inputs.
The crossbar crosses the die, and its wires give far more than 14 ps. At the adjacent PCS the final link tree
is 5.6 ps early, inside the 8 ps hold uncertainty. ``make check-clocks`` holds the mean arrival at SS to these
tolerances on the flow's extraction and on the sign-off run's own extraction.

Core tree
~~~~~~~~~

The ``core_clk`` pin and the core test mux sit at the north edge, and the core registers lie mostly in the
south half around the banks. The tree builder puts its root buffer next to the test mux, and the root drives
two second-level buffers about 100 um away. The seven SRAM clock pins are hung on the tree at a point that
makes them arrive about 70 ps before the registers, which covers the SRAMs' hold time. In release 1.0 that
point was the root net itself, so the root also drove about 80 um of wire along the north edge to seven SRAM
branches. This slowed the root and the wire to the second level (52 ps at FF) and made the core tree 23 ps
late (373.2 ps on the extraction). The SRAM branches now hang on a buffer of their own beside the root buffer
(``sram_clock_trunk``). The root's load fell from 33 to 23 fF, and the mean insertion delay at SS came to
351.9 ps.

Upsizing the test mux's output NAND (NAND2xp5 to NAND2x2) alone gained nothing, because its larger input slowed
the functional NAND ahead of it by as much. Moving the root buffer halfway towards the second level gained
10 ps with the larger NAND and lost 74 ps without it, so neither is in the flow. ``runs/core_insertion.rst``
records the trials.

Link duty cycle
~~~~~~~~~~~~~~~

At 425 MHz each phase is 1,176.5 ps, and no phase at the link root may be shorter than 1.17 ns. The 6.5 ps
between them is split between the chip and the block. The block measures 1.50 ps of distortion from the link
pins to the root at SS on the final layouts of releases 1.0 and 1.1 (0.72 ps at TT, 0.23 ps at FF), and it
takes 2 ps. The chip keeps 4.4 ps, so it must deliver phases of at least 1,172.1 ps at the pins. At 212.5 MHz
the phase is 2,352.9 ps, far from the floor, and the specification's 5 ps stands. ``make duty-cycle`` and
``make check-clocks`` hold each clock to its share.

Scan trees
~~~~~~~~~~

In shift and capture ``scan_clk`` drives all three trees, which keep the insertion delays of the functional
modes, so the mgmt tree would arrive about 230 ps before the core and link trees. Paths that cross between
domains in the functional modes then become paths of one clock and would need about 1,900 hold buffers. The
clock tree stage therefore puts delay cells ahead of the scan clock input of the core and mgmt test muxes
until each tree's mean arrival in shift at SS comes up to the link tree's without passing it. A tree that ends
later than the link tree loses hold margin on the paths from the link tree into it, and the sign-off extraction
puts the core tree later against the link tree than the flow's does. No functional clock passes the delay
cells. Hold repair may use the kit's hold cells (HB1xp67 to HB4xp67), which the bar on weak cells
would otherwise take out, and it leaves ends that already meet its 5 ps margin alone.

Scan capture
~~~~~~~~~~~~

In capture ``test_mode`` is 1 and ``scan_en`` is 0, and ``scan_clk`` drives every root at 100 MHz. Each scan
flip-flop takes its functional input, each clock gate follows its enable, and the SRAMs, the reset
synchronizers and the registers of the three trees talk to each other as registers of one clock. The
functional crossings' bounds do not apply there, and ``constraints/capture.sdc`` keeps exceptions of two
kinds only. The reset pins, ``lnk_rate_sel`` and ``lnk_rate_busy`` stay asynchronous with their one-period
bound, as in every mode. The rate mux's four flip-flops stay on ``lnk64_clk`` and ``lnk32_clk``, so their crossings to each
other and to the link domain keep the same bound. The scan outputs are ordinary ports on ``scan_clk``. No
exception lies inside ``scan_clk``. Every timed port is held to 40% of the scan period (4,000 ps) against
``scan_clk``, as in shift.

Every layout stage times capture at SS and FF beside the other three modes, and hold repair sees all four at
once. The timer gives capture the same endpoints and the same slack as shift, clock gate enables included,
because the scan flip-flop's D checks carry no condition on ``scan_en``. Capture therefore added no hold
buffer (``runs/hold_buffers.rst``).

Scan
----

Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after a first global
placement. Every chain holds at most 2,000 flip-flops of one domain; with a tenth in reserve, the 15-lane netlist
needs eight chains.

======= ======== ======= =============================================
Chains  Domain   Flops   Length
======= ======== ======= =============================================
0 to 3  core     5,070   1,268 or 1,266
4 to 6  link     3,738   1,246
7       mgmt     63      63
======= ======== ======= =============================================

ASAP7's scan flip-flop has only an inverting output, so a chain inverts at every stage; ``build/fcp/scan_chains.txt``
records whether each ``scan_out`` is inverted. The rate mux's four flip-flops (``u_rate_mux.u_req64``,
``u_req32``, ``u_en64``, ``u_en32``) and every reset synchronizer's four flip-flops stay off the chains, because a
shift through them would stop the link clock or reset a domain.

Functional ECO
--------------

Release 1.2 changes the function of release 1.1 by an ECO on its routed database, so that the floorplan, the
grid, the clock trees and the placement of every other cell stay as they were signed off. ``make eco1`` applies
``eco/rtl.patch`` to a copy of the frozen RTL and synthesizes that copy with the frozen settings, building each
operator as the frozen release's synthesis built it wherever the patched text leaves it alike. A reference run
of the frozen RTL with the same script must give the frozen netlist byte for byte, and it records how each
operator was built. Without that guide a flat synthesis maps unchanged logic differently (the CRC of the
decoder came out with 543 cells in place of 534), and sign-off's equivalence of the layout with the new netlist
could not decide the decoder's CRC and slot registers within its time. The script then compares the new netlist
with the database's (``scripts/eco_netlist.py``). No tool computes the patch, so the script carries the change
over by the RTL's own structure:

- Each register that the new netlist has and the database lacks is added with the fan-in cone that synthesis
  gave it. The cone's leaves are registers or ports that both netlists have, and registers keep their RTL names
  in both, so every leaf is found in the database by name.
- The read gap changes only the read side's view of the write pointer, which feeds nothing but the pointer
  compare. The script follows the four synchronized pointer bits forward to the one net where they join (the
  compare's AND), and every load of that net moves to an OR of it with the gap register. The gap is ANDed with the
  read side's not-reset, taken from the net that already gates each pointer bit into the compare. A first
  version took it from the two reset synchronizers' outputs, and the extra load on those weak flip-flops slowed
  the core reset's first buffer by 20 ps and the worst path by 2.4 ps.
- The credit take moves each lane's loads of ``credit_avail`` inside the credit manager to ``avail_seen``. A load
  whose logic reaches both the credit manager and the packer would stop the script, and none does.
- Cells that the moved loads leave without a load are swept, and there are none.

Every new register is the scan twin of the synthesized flip-flop. It takes its clock from the leaf net of the
register that feeds it and follows that register in its scan chain. ``flow/eco1.tcl`` then places each new cell
at the middle of the cells it connects to and legalizes it with every other cell locked, after taking out the
fill. It repairs setup and hold in all four modes at SS and FF only where they miss, because the start's
endpoints met sign-off, and requires 5 ps of hold on each new register's data and scan inputs. It routes
again every net that a new or changed cell touches, fills the rows and extracts the result. The sign-off
configuration ``signoff/fcp_eco1.toml`` holds the result to the release 1.1 layout in its frozen table, and bounds
the cells added and removed and the nets routed again from the patch's own size.

ECO 2 (release 1.3)
-------------------

Release 1.3 is a second functional ECO on the routed database of release 1.2, made by ``make eco2`` in
``build/fcp_eco2``. It gives the crossbar output a read-ahead buffer of three words and at most four beats and
makes the free list's loaded report a register (*Satinwood-FCP interface*, Speed grades). As in the first ECO,
the floorplan and the grid stay as they were signed off, every kept cell keeps its place and changes at most its
threshold, and the clock trees keep every buffer. ``eco/eco2_rtl.patch`` applies after ``eco/rtl.patch`` to a copy of the frozen RTL, and
the copy is synthesized with the frozen settings, guided by the record of how release 1.2's synthesis built each
operator.

The patch also changes endpoints outside the buffer, among them the forwarder's grant, the four bank enables and
the register file's ``ENABLE`` bits, so it is not carried over by a rule for each change as the first ECO's was.
``scripts/eco2_netlist.py`` finds it by simulating three netlists on the same 4,096 random values at every
register, macro output and input port: the routed netlist of release 1.2, the synthesis of release 1.2's RTL and
the synthesis of the patched RTL.

- Registers keep their RTL names in both syntheses. A register that only the patched synthesis has is added, and
  one that only release 1.2's synthesis has is removed.
- A register or macro input is a changed endpoint when its values, or the registers and ports on which it
  depends, differ between the two syntheses.
- The logic of each changed endpoint is copied from the patched synthesis back to registers and ports. Where a
  net of release 1.2 gives the same values from the same registers and ports, that net is used instead of a
  copy, for at most eight new loads on any one net, so that no kept driver takes a load that it was not sized
  for. A net that is seldom 0 or seldom 1 in the vectors is never matched this way, because its values tell too
  little of its logic.
- Gates of release 1.2 that are left without a load are removed.

The patch adds 3,141 cells (280 scan flip-flops and 2,861 gates) and removes 1,908 (two registers and 1,906
gates). ``build/fcp_eco2/patch.txt`` lists its changed endpoints, cells and moved pins.

The ECO stage (``flow/eco2_place.tcl`` and ``flow/eco2_route.tcl``) takes out the fill and applies the patch to
release 1.2's database. Every cell of release 1.2 stays locked while new cells are placed and legalized. Each new
cell is first set at the middle of the placed pins that it connects to, in several passes so that cells joined
only to new cells follow them, and nets of more than 32 pins count only for a cell that has no other neighbour.
Legalization then puts the new cells into the nearest free sites, which lie around ``u_datapath.u_xbar_out``,
between the pair registers under the banks and the crossbar pins on the south edge. ``make eco2-density``
records the cell density around the output stage before and after.

Repair keeps a setup margin of 5 ps in every mode and runs in this order:

1. Slew, capacitance, fanout and setup on the new cells only, with every kept cell untouched.
2. Setup on the kept cells by threshold swaps alone, which keep their footprints and places, and by buffers on
   the nets that they drive.
3. Setup on the new cells once more.
4. Slew again, and hold in every mode at SS and FF on the ends that miss the 5 ps margin, with the kit's hold
   cells in free sites and no cell moved.

Every net whose pins were added, moved or changed is then routed again, the fill is put back and the layout is
extracted. The stage stops when a kept cell has moved or changed its drive, and ``make check-eco2-kept`` holds
every kept cell's place, orientation and cell to release 1.2's final DEF, its threshold aside.

The new registers are sinks of ``core_clk`` on the tree's existing leaf nets. A leaf may take new sinks up to
38.81 fF, the largest load that the tree stage gave a leaf on release 1.2's extraction, so that no leaf carries
more than the tree was built for. Each new register joins the nearest of the leaves that share a parent with its
neighbour's leaf and stay within that limit with it, so that it arrives with its neighbour. A new sink counts its
clock pin (0.448 fF at SS) and the wire from the leaf's nearest sink, and at least 0.8 fF, because the leaves of a
first routed trial gained 0.64 to 1.0 fF for each sink they took. A register that fits on no such leaf would go
to a new leaf buffer of the same cell as its neighbour's leaf buffer, driven from the same parent net, which takes
the half of that leaf's flip-flops, old and new, that lie farthest from the old buffer. In release 1.3 no leaf
needed one: 280 sinks went to 30 leaves, the largest of which came to 37.2 fF on the routed extraction. The stage writes the
limit, the loads and any new buffer to ``build/fcp_eco2/eco2_clock_leaves.txt``. ``make eco2-clock-record`` gives
the load of every leaf that took new sinks, before and after, and how far the kept sinks' arrivals moved at SS.

Each new flip-flop is the scan twin of the synthesized one, with the scan enable of a neighbour, and is stitched
into the neighbour's chain right after it. Each bit of the third buffer entry follows the same bit of the second
entry, and the beat count, the pointers and the loaded report follow a register of their own module. The two
removed registers are bridged, and the patch is refused when a chain would pass 2,000 flops. The chains are
written to ``build/fcp_eco2/scan_chains.txt``, and their lengths are given in the integration notes, Scan.

The sign-off configuration ``signoff/fcp_eco2.toml`` includes the locked limits. Its frozen table, which
``make eco2-frozen`` writes from the patch report and the clock record, starts from release 1.2's final DEF and
keeps the ports, the pins and their order, the outline, the placement, the clock tree and the layers M8, V8 and
M9. It excepts only the new sinks, any new leaf buffer with the sinks moved onto it, and the removed cells, and
gives the reason. Its goals bound the cells added and removed and the nets routed again from the patch's size,
with room for repair. The review of the placed ECO before routing is recorded in ``runs/eco2_review.rst``, and the
layout's figures (final cell counts, threshold swaps, nets routed again, slack and clock leaf loads) in
``runs/eco2_layout.rst``.

The 1,200 MHz grade
-------------------

The block has a second speed grade, with ``core_clk`` at 833.33 ps (1,200 MHz). It is release 1.2's design laid
out anew: the frozen RTL with the patches in ``eco/``, synthesized for the faster clock and placed and routed
again in ``build/fcp1200``. One further patch, ``eco/fcp1200_rtl.patch``, gives the crossbar output a read-ahead
buffer of three words and four beats, because release 1.2's two-word buffer ran dry at the grade's clock (design
review G5, the specification's Data flow). The link, management and scan clocks, the four modes, the port
budgets and every other target are those of release 1.2. The grade's constraints are in
``constraints/fcp1200``, under the base grade's file names, and its sign-off configuration
``signoff/fcp1200.toml`` includes its own locked limits, ``signoff/fcp1200.limits.toml``.

Budgets at 833.33 ps
~~~~~~~~~~~~~~~~~~~~

The budgets of the base grade are derived again below for the shorter period, by the same method. The SRAM rows
rest on the macros' typical-only view with its 10% derate, so they are estimates.

=================================== ================================== ==================================
Item                                1,062.5 MHz (release 1.2)          1,200 MHz
=================================== ================================== ==================================
``core_clk`` period                 941.18 ps                          833.33 ps
Setup uncertainty, 3%               28.2 ps                            25.0 ps
Crossing bound, one core period     941 ps                             833 ps
Crossbar port, left inside          941 - 470 - 28 = 443 ps            833 - 470 - 25 = 338 ps
SRAM read to the pair register      941 - 28 - 240 = 673 ps, plus      833 - 25 - 240 = 568 ps, plus
                                    the 60 to 91 ps lead               the 60 to 91 ps lead
Bank inputs                         941 - 28 - 50 - (60 to 91) =       833 - 25 - 50 - (60 to 91) =
                                    772 to 803 ps                      667 to 698 ps
Core insertion tolerance            14.1 ps                            12.5 ps
Link insertion tolerance            8 ps early, 35.3 ps late           8 ps early, 35.3 ps late
Link duty-cycle distortion          2 ps ``lnk64_clk``, 5 ps           2 ps ``lnk64_clk``, 5 ps
                                    ``lnk32_clk``                      ``lnk32_clk``
Macro power for static IR drop      6, 1.5 and 1 mW                    6.78, 1.70 and 1.13 mW
Cut-through bound at 64GFC          11.76 + 11.29 = 23.1 ns            11.76 + 10.0 = 21.8 ns
=================================== ================================== ==================================

The crossbar's 470 ps outside does not change, so the block keeps 338 ps of the period where release 1.2 kept
443 ps. The output registers and the ``xbar_ready`` register must then stand within about 15 um of their pins,
and ``xbar_ready`` must reach the output register through one or two gates.

The SRAMs' read access is 218 ps in their view, 239.8 ps with the derate. What is left carries the read data
through the 2:1 pair select and the channel's wires to the pair register, and the SRAM clock adds its lead over
the registers. The clock tree stage hangs the SRAM clock pins 70 ps ahead of the core mean, and on the base
grade's layout they arrive 60 to 91 ps ahead (260.8 to 291.8 ps against 351.9 ps at SS, integration notes).
The same lead is lost on the paths into the SRAMs, so the address, enables and write data have the period less
the uncertainty, the SRAMs' 50 ps setup time and the lead. On the grade's final extraction the SRAM clocks lead
the core mean by 58 to 113 ps, because the SRAM branches came earlier from the tree stage's estimate to the
extraction than the tree itself did, which narrows the bank input row to about 645 to 700 ps. The worst bank
input path still meets setup with 67.7 ps to spare (``runs/fcp1200_layout.rst``).

Every path inside the core domain loses 104.6 ps against release 1.2: the period is 107.85 ps shorter
(941.18 - 833.33 ps), and the setup uncertainty is 3.24 ps smaller (28.24 - 25.00 ps). Taken on release 1.2's
cells and places, with the setup slack of its flow extraction (``runs/eco1_layout.rst``), the classes that decide
the grade would stand as below.

=========================================== ================= =================
Class                                       Release 1.2       At 833.33 ps
=========================================== ================= =================
BB_SCs recovery registers                   +40.2 ps          -64.4 ps
Credit loop                                 +51.4 ps          -53.2 ps
Worst path of the layout                    +21.7 ps          -82.9 ps
=========================================== ================= =================

The recovery path runs from the frame FIFO's read side through the read gap's OR gate and the marker decode to
the credit manager's recovery registers. That OR gate cost it 34 ps in release 1.2, and it is now the worst named
class, ahead of the credit loop (the per-lane counts, eligibility and the lane arbiter), which the specification
keeps single-cycle. Neither can be met on release 1.2's netlist, which is why the grade is synthesized again for
its own clock and placed anew.

The core tree keeps its 350 ps plan, and its tolerance is half of the new setup uncertainty, by the argument of
Insertion tolerance above. The link clocks, the adjacent PCS and the link input stage do not change, so the link
tree keeps the base grade's 420 ps and its limits. It may come late by 35.3 ps, and early by no more than the
8 ps hold uncertainty, because the PCS has 0 ps minimum delay outside. A tree 30 ps early would miss hold there
by about 22 ps. The duty-cycle shares are unchanged as well, and the chip keeps its 4.4 ps at 425 MHz. A stage
with 3 ps of distortion would leave 1,176.5 - 4.4 - 3 = 1,169.1 ps at the root, under the 1.17 ns floor, so the
grade keeps release 1.2's link clock stage, on which the 2 ps share was measured (see below).

The macro powers for the static IR drop scale with the core clock, by 1,200 / 1,062.5 = 1.129, and are rounded
up. The drop stays limited to 3% per rail. The cut-through bound counts 5 link cycles of 2,352.9 ps and 12 core
cycles, so only its core part shrinks.

What is kept and what is new
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.2's abstract, so that the chip can take either grade without touching its floorplan:
the outline, the keep-out, the places and orientations of the seven SRAMs, the signal pins with their layers,
places and order, and the M8/M9 mesh with its supply pins on M9. The sign-off configuration holds it there with
a frozen table that starts from release 1.2's final DEF and keeps the ports, the pins, their order, the outline
and the layers M8, V8 and M9. The netlist, the placement and the clock trees are new.

================== =============================================== ===========================================
Stage              Scripts                                         Against the base grade
================== =============================================== ===========================================
Synthesis          the base grade's synthesis                      RVT and LVT only, ``func64`` at 833.33 ps
Floorplan, power   ``flow/floorplan.tcl``, ``pdn.tcl``,            the same scripts and settings
grid, scan swap    ``scan_swap.tcl``
Global placement   ``flow/fcp1200/place_global.tcl``,              release 1.2's pins and link clock stage
                   ``scan_stitch.tcl``, ``spares.tcl``             put back first, first synchronizer stages
                                                                   found through inverters, spare cells added
                                                                   after the timing-driven pass
Placement repair   ``flow/fcp1200/place_detail.tcl``               setup repaired with RVT and LVT, then
                                                                   with SLVT
Clock trees        ``flow/fcp1200/cts.tcl``,                       LVT tree buffers, aims 20 ps above plan,
                   ``spares_fill.tcl``                             root buffer trimmed by its cell, SRAM trunk
                                                                   ahead of the root buffer, spare groups for
                                                                   cells beyond reach
Routing to timing  ``flow/route.tcl``, ``finish.tcl``,             the same scripts, with the grade's
ECO                ``eco.tcl``                                     constraints
================== =============================================== ===========================================

Each layout stage of the grade runs inside ``flow/grade.tcl``, which has the stage read the grade's file
wherever it reads a mode's constraints from ``constraints/`` and the grade has a file of the same name. The base
grade's scripts and constraints therefore stay as they are. The grade's files differ from the base grade's only
in the core clock's period and setup uncertainty and in the crossing bound. The port budgets come from the same
``constraints/fcp_ports.sdc``.

The outline is fixed in rows and sites in ``flow/settings.tcl``, so the new netlist lands in the same outline,
SRAM places and grid. The pins are another matter, because the pin placer follows the netlist. Before its first
pass, global placement therefore puts every signal pin back where release 1.2 has it, on the same layer and with
the same shape, and gives the rate mux and the link test mux release 1.2's cells, places and orientations, fixed
in place. Both come from ``flow/fcp1200/release12_places.txt``, a table that ``scripts/release_places.py``
generates from release 1.2's final DEF. The grade's checks generate it again from that DEF and fail when the
committed table differs.

Synthesis maps to RVT and LVT cells only, so that SLVT enters through layout repair and only where it is needed.
Placement repair mends setup first with SLVT barred, then lets SLVT in for the ends that still miss. SLVT stays
at most 32% of the cells (release 1.2 has 2.93%). Synthesized for its own clock, the grade met every class with
margin at placement, so no lever beyond timing-driven placement and the two repair passes was needed
(``runs/fcp1200_layout.rst``). Had a class still missed, the levers would have been taken in this order, each
tried and recorded before the next:

1. Placement: the frame FIFO's read side and the marker decode beside the credit manager, the credit manager
   and the arbiter around the centre column, the pair select in the channels, and timing-driven placement with
   the credit loop's nets weighted.
2. LVT, then SLVT, on the failing cones only.
3. Sizing and buffering.
4. Skew, within the 80 ps budget.

A retiming change comes only after all four. It would be a further patch applied after ``eco/rtl.patch``, leave
the frozen sources alone and keep the locked testbench passing unchanged, and the base grade never takes it. It
changes the cycle counts on which the frame FIFO read gap, the credit take, the pipeline model and the packer's
room proof rest, so ``make model``, the room proof and the ECO runs must be run again on it, and it is reviewed,
before layout. No such patch has been made. The grade's one RTL patch, the read-ahead buffer, adds no cycle
anywhere and touches none of the modules that those rest on (design review G5).

``make fcp1200-classes`` reports the worst setup path of each class in ``func64`` at SS, with its depth and
ends, at placement and on the final layout: the recovery registers, the credit loop, the pair registers, the bank
inputs, and the crossbar inputs and outputs. The grade's figures by class at both stages, and the side-by-side
table of the two grades, are in ``runs/fcp1200_layout.rst``.

Clock trees
~~~~~~~~~~~

The grade builds its trees with ``flow/fcp1200/cts.tcl``, the base grade's script with four changes. Built of
RVT buffers as in the base grade, the core tree came to 388 ps at SS on a trial placement of the grade, 38 ps
over its plan before any root buffer, so the tree buffers are LVT. The base grade's extraction put both trees 20
to 22 ps earlier than the placement's wire estimate on which the root buffers are added (``runs/core_insertion.rst``),
so the grade aims at 370 and 440 ps on that estimate for its plans of 350 and 420 ps. A root buffer moves the mean
by about 30 ps, more than twice the core tree's 12.5 ps tolerance, so once the count is set the buffer next to
the test mux takes whichever buffer or hold cell, RVT or LVT, brings the mean nearest its aim, or one more such
buffer is added where that comes nearer. Behind the root buffer, as in the base grade, the SRAMs' trunk left
their clocks 35 to 65 ps later than the planned 70 ps lead over the registers with the faster tree, so the trunk
takes its clock from the net ahead of the root buffer, and the core tree is trimmed once more for the trunk's
load. The trees are checked at SS on the flow's and the sign-off's arrivals against the targets of
``make check-clocks-1200``.

Hold
~~~~

Fast cells make hold at FF harder, so the grade repairs hold as the base grade does, with the same scripts and
margins. Repair runs at the clock tree stage, on the global routes and in the timing ECO, in all four modes at SS
and FF, and pads only the ends that miss the 5 ps margin kept for the extraction. It may use the kit's hold
cells (HB1xp67 to HB4xp67). Detailed routing is not started while the global routes leave setup more than 10 ps
or hold more than 2 ps negative. The grade's hold buffers, cells and SLVT share are recorded in
``runs/fcp1200_layout.rst``, beside release 1.2's.

Spare cells
~~~~~~~~~~~

The grade's base layers carry spare cells, so that a later functional fix can be made in metal only. A metal-only
fix can change no threshold, size or place, and the cones that this grade closes by threshold would be out of
reach of RVT cells 25 um away. In ECO 1 a single OR gate cost the recovery registers 34 ps. The spares therefore
come in two kinds of group, each with its own tie cell.

========= =================================================================== =============================
Group     Cells                                                               Distance
========= =================================================================== =============================
RVT       2 scan flip-flops, 2 NAND2, 2 NOR2, an AOI22, an inverter and a     every logic cell within
          buffer, all RVT                                                     25 um of a group
Fast      a scan flip-flop (RVT), NAND2, NOR2, AOI22 and a buffer in LVT,     every register of the
          and NAND2, NOR2, AOI22, an inverter and a buffer in SLVT            control cones within 10 um
========= =================================================================== =============================

The control cones are the credit manager with the marker decode, the frame FIFO's read side with the write
pointer synchronizers into it, and the forwarder. Distances are taken along x plus y, to the nearest cell of a
group other than its tie cell. The spares are meant to be about 1 to 2% of the cells.

``flow/fcp1200/spares.tcl`` adds the groups after the timing-driven global placement, once the scan chains are
stitched, and the legalization that follows moves them with the other cells. Every input is tied low through the
group's tie cell and every output is left open, so the spares are on no scan chain and in no clock tree. The
fast groups are placed first, because their reach is the shorter: one at the lattice point nearest to each cone
register, then more wherever a register is still beyond reach. The RVT groups then stand on a lattice over the
whole core, with more filled in where macros and the keep-out leave cells beyond reach. Each lattice takes
alternate corners of a grid whose two steps add up to at most twice the reach, which covers every point of the
core along x plus y with half the points of a full grid. The script aims at 9.5 and 24 um, to leave room for
legalization and repair to move cells. Each cell takes the free sites nearest to its group's point. Every spare
but the flip-flops is set dont_touch, so that repair leaves it alone. The flip-flops are left free, because the
clock tree builder stops at a dont_touch flip-flop even when its clock pin is tied.

Every spare is named ``spare_g<group>_<kind>_<n>``, and its group's tie cell ``spare_g<group>_tie`` drives the net
``spare_g<group>_tie_net``. ``scripts/check_spares.py`` (``make check-spares``) reads a layout's DEF with the
kit's LEF views. It counts the groups and their cells by master, checks that every spare input is tied by its own
group's tie cell and reaches no other cell, clock net or port, and that every spare output is open, and measures
both distances against their limits. ``make check-spares-fails`` takes out of one copy of the layout the fast
group nearest to the cone register that is furthest from one, and out of another the group nearest to the
furthest logic cell, and passes only when both copies are refused. The counts, the share and both largest
distances on the grade's layout are recorded in ``runs/fcp1200_layout.rst``.

Make targets
~~~~~~~~~~~~

=============================== ==================================================================================
Target                          What it does
=============================== ==================================================================================
``make fcp1200-place``          release 1.2's patched sources, synthesis, floorplan, placement and timing of
                                every mode, in ``build/fcp1200``
``make fcp1200-ci``             the lock on the grade's configuration, then the flow through global placement
                                with the constraint check, equivalence, ``signoff --early``, the floorplan check
                                and the spare cells
``make fcp1200-layout``         clock trees, routing, finish and the timing ECO
``make fcp1200-classes``        setup slack by class at placement and on the final layout
``make signoff-1200``           the grade's layout, GDS, views and picture, the sign-off command on
                                ``fcp1200.toml``, then ``make checks-fcp1200``
``make checks-fcp1200``         the project's checks on the grade's final layout: scan shift and capture,
                                four-state reset, SLVT share, chains, the rate switch on the grade's netlist,
                                ``check-clocks-1200``, ``check-link-stage``, ``check-spares`` and the places table
``make check-clocks-1200``      insertion delay, skew and link duty cycle against the grade's targets, on the
                                flow's and the sign-off run's arrivals
``make check-link-stage``       masters, places, orientations and nets of the link input stage, the rate mux and
                                the link test mux against release 1.2's final DEF
=============================== ==================================================================================

``make check-clocks-1200-fails``, ``make check-link-stage-fails`` and ``make check-spares-fails`` show each check
refusing a doctored copy: a core tree 14 ps late (which the base grade's 14.1 ps would pass), a link tree 10 ps
early, a 64GFC input NAND moved by one site, and a layout without one spare group. The grade's measured insertion
delays, skew and duty-cycle distortion are in ``runs/fcp1200_layout.rst``, and its sign-off run, with its final
slacks and the sign-off run's own clock arrivals, in ``runs/fcp1200_signoff.rst``.
