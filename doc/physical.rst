Physical design
===============

The block is one flat ASAP7 layout with seven SRAM macros, closed in the modes func64, func32, shift and capture.
Both speed grades are laid out from the same sources by the same scripts, each for its own core clock: release 1.5
with ``core_clk`` at 941.18 ps and release 2.2 at 833.33 ps. This page derives the floorplan, the power grid, the
clock structure and the scan plan from the data flow, and then gives the layout stages of the two releases. The
scripts are in ``flow/`` and ``flow/fcp1200/``, and their settings in ``flow/settings.tcl``, stage by stage.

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

Static IR drop is budgeted at 3% per rail. The sign-off power check adds the SRAMs' power to the cells' power
from the workload run, with 6 mW per 256x256 macro, 1.5 mW per 256x32 and 1 mW for the 64x28 in release 1.5, and
with those powers scaled to 1,200 MHz in release 2.2 (Budgets of the two periods).

Clocks
------

Each functional root passes a test mux (``u_core_tmux``, ``u_lnk_tmux``, ``u_mgmt_tmux``) that selects
``scan_clk`` when ``test_mode`` is 1. The link root is the output of the glitch-free rate mux (``u_rate_mux``)
behind which its test mux stands, and the link tree is built once behind both and must meet skew and hold at
both rates and in the two test modes. The input stage, the rate mux and the test muxes are NAND pairs, so rise
and fall pass through the same inverting stages.

=================== ======================= ==================== =============================================
Target              core_clk                link                 Note
=================== ======================= ==================== =============================================
Insertion delay     350 ps                  420 ps               mean at SS to the domain's flip-flops
Insertion tolerance 14.1 ps (1.5),          8 ps early,          derived below
                    12.5 ps (2.2)           35.3 ps late
Skew                80 ps                   80 ps                per domain and mode, over flip-flops
Setup uncertainty   28.2 ps (1.5),          70.6 / 141.2 ps      3% of the period
                    25.0 ps (2.2)
Hold uncertainty    8 ps                    8 ps
Duty-cycle          none                    2 ps at 425 MHz,     distortion from the link pins to the link
distortion                                  5 ps at 212.5 MHz    root, every corner, derived below
=================== ======================= ==================== =============================================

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
the chip's own tree and the jitter. This gives 14.1 ps for ``core_clk`` at 941.18 ps (half of 28.24 ps),
12.5 ps at 833.33 ps (half of 25.0 ps) and 35.3 ps for a late link tree (half of 70.59 ps). The link tree serves
both rates, and the 425 MHz clock's uncertainty is the smaller. Both tolerances lie inside the 40 ps (half the
skew budget) of the architecture. On the hold side an early tree asks the chip for as much more minimum delay on
the block's outputs, and a late one on its inputs. The crossbar crosses the die, and its wires give far more than
14 ps. The PCS is adjacent and has 0 ps minimum delay outside, so the link tree may come early by no more than
the 8 ps hold uncertainty. A link tree 30 ps early would miss hold there by about 22 ps. The clock check of each
release (``make checks-release14`` and ``make checks-release21``) holds the mean arrival at SS to these
tolerances on the flow's extraction and on the sign-off run's own extraction.

Link duty cycle
~~~~~~~~~~~~~~~

At 425 MHz each phase is 1,176.5 ps, and no phase at the link root may be shorter than 1.17 ns. The 6.5 ps between
them is split between the chip and the block. The block measured 1.50 ps of distortion from the link pins to the
root at SS on the final layouts of releases 1.0 and 1.1 (0.72 ps at TT, 0.23 ps at FF), and it takes 2 ps. The chip
keeps 4.4 ps, so it must deliver phases of at least 1,172.1 ps at the pins. At 212.5 MHz the phase is 2,352.9 ps,
far from the floor, and the specification's 5 ps stands. A new stage with 3 ps of distortion would leave 1,176.5 -
4.4 - 3 = 1,169.1 ps at the root, under the floor, so both releases keep release 1.2's link input stage, rate mux
and link test mux on the path to the root, cell for cell and place for place (Layout stages). ``make duty-cycle``
measures each layout, and the clock check holds each clock to its share.

Clock trees
~~~~~~~~~~~

The ``core_clk`` pin and the core test mux sit at the north edge, and the core registers lie mostly in the
south half around the banks. ``flow/fcp1200/cts.tcl`` builds the trees with LVT buffers, because an RVT core
tree came to 388 ps at SS on a trial placement, 38 ps over its plan before any root buffer
(``runs/fcp1200_layout.rst``). Extraction puts the core tree 9 to 10 ps and the link tree 12 to 16 ps earlier
than the placement's wire estimate on which the root buffers are added (``runs/core_trim.rst``), so the script
aims at 360 and 440 ps on that estimate for the plans of 350 and 420 ps. A root buffer moves the mean by about
30 ps, more than twice the core tree's tolerance, so once the count is set the trim tries three changes with every
buffer and hold cell, RVT or LVT: that cell in place of the buffer next to the test mux, one more buffer of that
cell, or that buffer taken out and that cell in place of the one behind it. The change that brings the mean
nearest its aim is kept.

The seven SRAM clock pins hang on a trunk of their own (``sram_clock_trunk``) that takes its clock from the net
ahead of the root buffer, so that they arrive about 70 ps before the registers and cover the SRAMs' hold time.
The core tree is then trimmed once more for the trunk's load. The rate mux's request twins and dwell registers
(``u_taken64``, ``u_taken32``, ``u_dwell64``, ``u_dwell32``) hang on the clock net of the request register of
their own clock, so that a twin samples the select at the same edge as its request register.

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
flip-flop takes its functional input, each clock gate follows its enable, and the SRAMs, the reset synchronizers and
the registers of the three trees talk to each other as registers of one clock. The functional crossings' bounds do
not apply there, and ``constraints/capture.sdc`` keeps exceptions of two kinds only. The reset pins,
``lnk_rate_sel`` and ``lnk_rate_busy`` stay asynchronous with their one-period bound, as in every mode. The rate
mux's flip-flops stay on ``lnk64_clk`` and ``lnk32_clk``, so their crossings to each other and to the link domain
keep the same bound. The scan outputs are ordinary ports on ``scan_clk``. No exception lies inside ``scan_clk``.
Every timed port is held to 40% of the scan period (4,000 ps) against ``scan_clk``, as in shift.

Every layout stage times capture at SS and FF beside the other three modes, and hold repair sees all four at
once. The timer gives capture the same endpoints and the same slack as shift, clock gate enables included,
because the scan flip-flop's D checks carry no condition on ``scan_en``. Capture therefore added no hold
buffer (``runs/hold_buffers.rst``).

Scan
----

Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after a first global
placement. Every chain holds at most 2,000 flip-flops of one domain. With a tenth in reserve, the 15-lane netlist
of releases 1.5 and 2.2 needs four core chains, three link chains and one mgmt chain. Both releases give the
figures below (``scan_chains.txt`` in ``build/fcp_release14`` and ``build/fcp1200_release21``).

======= ======== ======= =============================================
Chains  Domain   Flops   Length
======= ======== ======= =============================================
0 to 3  core     6,673   1,669 or 1,666
4 to 6  link     4,951   1,651 or 1,649
7       mgmt     63      63
======= ======== ======= =============================================

The link domain holds 2,408 of its flip-flops in the frame FIFO, whose words hold two entries, against 1,208 in
release 1.2. ASAP7's scan flip-flop has only an inverting output, so a chain inverts at every stage, and
``scan_chains.txt`` records whether each ``scan_out`` is inverted. The rate mux's eight flip-flops (the request
registers ``u_req64`` and ``u_req32``, their twins ``u_taken64`` and ``u_taken32``, the enables ``u_en64`` and
``u_en32`` and the dwell registers ``u_dwell64`` and ``u_dwell32``) and every reset synchronizer's four flip-flops
stay off the chains, because a shift through them would stop the link clock or reset a domain.

Layout stages
-------------

Releases 1.5 and 2.2 are built from the frozen RTL with ``eco/rtl.patch``, ``eco/eco2_rtl.patch``,
``eco/eco3_link_rtl.patch``, ``eco/eco3_rate_rtl.patch``, ``eco/eco3_output_rtl.patch`` and
``eco/eco4_forward_rtl.patch`` applied in that order to a copy. ``flow/releases.mk`` runs the same stages for both, from ``flow/fcp1200.mk``, with the build folder,
constraints and core clock of each.

======= =========== ============================= ========================== =================================
Release core_clk    Build folder                  Constraints                Sign-off configuration
======= =========== ============================= ========================== =================================
1.5     941.18 ps   ``build/fcp_release14``       ``constraints/``           ``signoff/fcp_release14.toml``
2.2     833.33 ps   ``build/fcp1200_release21``   ``constraints/fcp1200/``   ``signoff/fcp1200_release21.toml``
======= =========== ============================= ========================== =================================

Each layout stage runs inside ``flow/grade.tcl``, which has the stage read the release's file wherever it reads
a mode's constraints and the release's folder has a file of the same name. The 1,200 MHz files differ from the
base files only in the core clock's period and setup uncertainty and in the crossing bound. The port budgets of
both come from ``constraints/fcp_ports.sdc``.

Both releases keep release 1.2's abstract, so that the chip can take either grade without touching its
floorplan: the outline, the keep-out, the places and orientations of the seven SRAMs, the signal pins with their
layers, places and order, and the M8/M9 mesh with its supply pins on M9. Each sign-off configuration holds it
there with a frozen table that starts from release 1.2's final DEF and keeps the ports, the pins, their order,
the outline and the layers M8, V8 and M9. The netlist, the placement, the clock trees and the spare cells are new.

================== =============================================== ===========================================
Stage              Scripts                                         What it does
================== =============================================== ===========================================
Synthesis          the base synthesis                              RVT and LVT only, ``func64`` at the
                                                                   release's period
Floorplan, power   ``flow/floorplan.tcl``, ``pdn.tcl``,            the outline, SRAM places and grid of
grid, scan swap    ``scan_swap.tcl``                               release 1.2
Global placement   ``flow/fcp1200/place_global.tcl``,              release 1.2's pins and link clock stage
                   ``scan_stitch.tcl``, ``spares.tcl``             put back first, first synchronizer stages
                                                                   found through inverters, spare cells added
                                                                   after the timing-driven pass
Placement repair   ``flow/fcp1200/place_detail.tcl``               setup repaired with RVT and LVT, then
                                                                   with SLVT
Clock trees        ``flow/fcp1200/cts.tcl``,                       LVT tree buffers, aims 10 and 20 ps above plan,
                   ``spares_fill.tcl``                             root buffer trimmed by its cell, SRAM trunk
                                                                   ahead of the root buffer, spare groups for
                                                                   cells beyond reach
Routing to timing  ``flow/route.tcl``, ``finish.tcl``,             the base scripts, with the release's
ECO                ``eco.tcl``                                     constraints
================== =============================================== ===========================================

The outline is fixed in rows and sites in ``flow/settings.tcl``, so each netlist lands in the same outline, SRAM
places and grid. The pins are another matter, because the pin placer follows the netlist. Before its first pass,
global placement therefore puts every signal pin back where release 1.2 has it, on the same layer and with the
same shape, and gives the link input stage, the rate mux and the link test mux release 1.2's cells, places and
orientations, fixed in place. The clock tree stage later adds the two buffers from the link clock pins to the
rate mux's own flip-flops (``lnk64_clk_rate_buffer``, ``lnk32_clk_rate_buffer``) and fixes them at release 1.2's
places too. All of these come from ``flow/fcp1200/release12_places.txt``, a table that
``scripts/release_places.py`` generates from release 1.2's final DEF. The checks of each release generate it
again from that DEF and fail when the committed table differs.

``flow/fcp1200/link_stage.tcl`` gives a listed cell release 1.2's master only where that master is another drive or
threshold of the same function, and leaves any other cell to placement. The rate mux's busy logic changed its
function, and its request twins, dwell registers and their gates are new (``u_busy``, ``u_busy_reset``,
``u_busy_wait64``, ``u_busy_wait32``, ``u_busy_done64``, ``u_busy_done32``, ``u_clear64``, ``u_clear32``,
``u_keep64``, ``u_keep32``, ``u_hold64``, ``u_hold32``, ``u_taken64``, ``u_taken32``, ``u_dwell64`` and
``u_dwell32``). They lie off the path to the link root. ``make check-link-stage`` compares every other cell of the
stage with release 1.2's final DEF by master, place, orientation and net, lists these new cells without comparing
them, and fails when one of them drives a net on the path to the root.

Synthesis maps to RVT and LVT cells only, so that SLVT enters through layout repair and only where it is needed.
Placement repair mends setup first with SLVT barred, then lets SLVT in for the ends that still miss. SLVT stays at
most 32% of the cells. Each release is synthesized for its own clock. The 1,200 MHz grade needs this, because every
core path loses 104.6 ps against 941.18 ps (107.85 ps of period less 3.24 ps of setup uncertainty), which would
leave the BB_SCs recovery registers at -64.4 ps and the credit loop at -53.2 ps on release 1.2's cells and places
(``runs/fcp1200_layout.rst``). Should a class miss on a later layout, the levers are taken in this order, each tried
and recorded before the next:

1. Placement: the frame FIFO's read side and the marker decode beside the credit manager, the credit manager
   and the arbiter around the centre column, the pair select in the channels, and timing-driven placement with
   the credit loop's nets weighted.
2. LVT, then SLVT, on the failing cones only.
3. Sizing and buffering.
4. Skew, within the 80 ps budget.

A retiming change comes only after all four. It would be a further patch in ``eco/``, leave the frozen sources
alone and keep the locked testbench passing unchanged. It changes the cycle counts on which the frame FIFO read
gap, the credit take, the pipeline model and the packer's room proof rest, so ``make model``, the room proof and
the release runs must be run again on it, and it is reviewed, before layout.

``flow/fcp1200/classes.tcl`` (``make fcp1200-classes`` with the release's ``GRADE_BUILD`` and ``GRADE_CONSTRAINTS``)
reports the worst setup path of each class in ``func64`` at SS, with its depth and ends, at placement and on the
final layout: the recovery registers, the credit loop, the pair registers, the bank inputs, and the crossbar inputs
and outputs.

Budgets of the two periods
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are derived below for both periods by the same method. The SRAM rows rest on the macros'
typical-only view with its 10% derate, so they are estimates.

=================================== ================================== ==================================
Item                                941.18 ps (release 1.5)            833.33 ps (release 2.2)
=================================== ================================== ==================================
Setup uncertainty, 3%               28.2 ps                            25.0 ps
Crossing bound, one core period     941 ps                             833 ps
Crossbar port, left inside          941 - 470 - 28 = 443 ps            833 - 470 - 25 = 338 ps
SRAM read to the pair register      941 - 28 - 240 = 673 ps, plus      833 - 25 - 240 = 568 ps, plus
                                    the SRAM clock's lead              the SRAM clock's lead
Bank inputs                         941 - 28 - 50 - lead               833 - 25 - 50 - lead
Core insertion tolerance            14.1 ps                            12.5 ps
Link insertion tolerance            8 ps early, 35.3 ps late           8 ps early, 35.3 ps late
Link duty-cycle distortion          2 ps ``lnk64_clk``, 5 ps           2 ps ``lnk64_clk``, 5 ps
                                    ``lnk32_clk``                      ``lnk32_clk``
Macro power for static IR drop      6, 1.5 and 1 mW                    6.78, 1.70 and 1.13 mW
=================================== ================================== ==================================

The crossbar's 470 ps outside is the same in both grades, so release 2.2 keeps 338 ps of the period where release
1.5 keeps 443 ps. Its output registers and its ``xbar_ready`` register must then stand within about 15 um of
their pins, and ``xbar_ready`` must reach the output register through one or two gates.

The SRAMs' read access is 218 ps in their view, 239.8 ps with the derate. What is left carries the read data
through the 2:1 pair select and the channel's wires to the pair register, and the SRAM clock adds its lead over
the registers. The same lead is lost on the paths into the SRAMs, so the address, enables and write data have the
period less the uncertainty, the SRAMs' 50 ps setup time and the lead. The clock tree stage aims the SRAM clock
pins 70 ps ahead of the core mean. On the final layouts at SS they lead the core mean by 80 to 110 ps in release
1.5 and by 59 to 117 ps in release 2.2 (``6_2_eco.txt``), which leaves the bank inputs 753 to 783 ps and
641 to 699 ps.

The macro powers for the static IR drop scale with the core clock, by 1,200 / 1,062.5 = 1.129, and are rounded
up. The drop stays limited to 3% per rail.

Hold
~~~~

Fast cells make hold at FF harder, so both releases repair hold with the base scripts and margins. Repair runs at
the clock tree stage, on the global routes and in the timing ECO, in all four modes at SS and FF, and pads only the
ends that miss the 5 ps margin kept for the extraction. It may use the kit's hold cells (HB1xp67 to HB4xp67).
Detailed routing is not started while the global routes leave setup more than 10 ps or hold more than 2 ps
negative.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a later functional fix can be made in metal only. A metal-only fix can
change no threshold, size or place, and the cones that the 1,200 MHz grade closes by threshold would be out of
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
clock tree builder stops at a dont_touch flip-flop even when its clock pin is tied. The clock tree stage
(``flow/fcp1200/spares_fill.tcl``) adds groups for any cell that the trees and repair have placed beyond reach.

Every spare is named ``spare_g<group>_<kind>_<n>``, and its group's tie cell ``spare_g<group>_tie`` drives the net
``spare_g<group>_tie_net``. ``scripts/check_spares.py`` (``make check-spares``) reads a layout's DEF with the
kit's LEF views. It counts the groups and their cells by master, checks that every spare input is tied by its own
group's tie cell and reaches no other cell, clock net or port, and that every spare output is open, and measures
both distances against their limits. ``make check-spares-fails`` takes out of one copy of the layout the fast
group nearest to the cone register that is furthest from one, and out of another the group nearest to the
furthest logic cell, and passes only when both copies are refused.

=================================== ================ ================
Final DEF (``6_2_eco.def``)         Release 1.5      Release 2.2
=================================== ================ ================
Standard cells (no taps, fill)      66,247           67,851
of them SLVT                        1,841 (2.78%)    6,621 (9.76%)
Spare cells                         1,144 (1.73%)    1,222 (1.80%)
Groups, of them fast                108, 64          115, 72
Largest distance, logic cell        21.84 um         21.79 um
Largest distance, cone register     8.91 um          8.86 um
=================================== ================ ================

Make targets
~~~~~~~~~~~~

=============================== ==================================================================================
Target                          What it does
=============================== ==================================================================================
``make release14-place``        the release's sources, synthesis, floorplan, placement and timing of every mode;
``make release21-place``        ``release14-layout`` and ``release21-layout`` go on to the clock trees, routing,
                                finish and the timing ECO, and ``release14-views`` and ``release21-views`` to the
                                GDS, views, picture and duty cycle
``make release14-ci``           the lock on the release's configuration, then the flow through global placement
``make release21-ci``           with the constraint check, equivalence, ``signoff --early``, the floorplan check
                                and the spare cells
``make signoff-1.5``            the release's layout and views, the sign-off command on its configuration, then
``make signoff-2.2``            the release's checks; ``make signoff`` runs both
``make checks-release14``       the project's checks on the release's final layout: scan shift and capture,
``make checks-release21``       four-state reset, SLVT share, chains, the rate switch on the release's netlist,
                                insertion delay, skew and link duty cycle against the release's targets, the link
                                stage, the spare cells and the places table
``make check-views``            the views of both releases read back and compared with their blocks, and the
                                abstracts of releases 1.2, 1.5 and 2.2 compared
=============================== ==================================================================================

``make check-clocks-1200-fails``, ``make check-link-stage-fails`` and ``make check-spares-fails`` show each check
refusing a doctored copy: a core tree 14 ps late against the 12.5 ps of release 2.2, a link tree 10 ps early, a 64GFC input NAND moved by one site, and a layout without one spare group. The measured insertion
delays and skew of both releases are given in the integration notes, Clocks, and their sign-off runs, with the
final slacks, the duty-cycle distortion and the sign-off run's own clock arrivals, in
``runs/signoff_release15.rst`` and ``runs/signoff_release22.rst``.

Earlier releases
----------------

Release 1.2 is release 1.1's routed layout with one functional ECO (``make eco1`` in ``build/fcp_eco1``), which
applies ``eco/rtl.patch`` to a copy of the frozen RTL, carries the changed logic into the signed-off database
with every other cell locked (``scripts/eco_netlist.py``, ``flow/eco1.tcl``) and is signed off on
``signoff/fcp_eco1.toml``. Its final DEF is the reference for the abstract and the link clock stage of releases
1.5 and 2.2, so ``make signoff`` builds releases 1.1 and 1.2 first. Release 1.3, a second ECO on release 1.2's
database (``make eco2``, ``flow/eco2.mk``), releases 1.4 and 2.1 (``02d7743``), and release 2.0, the first layout of the 1,200 MHz grade
(``make signoff-1200`` in ``build/fcp1200``), are superseded. Their scripts stay in the tree, outside
``make signoff`` and CI, and the README names the commits at which they run.
