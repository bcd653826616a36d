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
