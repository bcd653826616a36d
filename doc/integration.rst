Integration notes
=================

Satinwood-FCP is one flat hardened block, ``fcp_top``, of 277.40 x 126.09 um on ASAP7. You place it once for each
switch port, with its west edge against the port's PCS and its south edge towards the crossbar. The link pins are
on the west edge and the crossbar pins on the south edge. The register port, the core, management and scan clocks,
the resets and the test controls are on the north edge. This page gives what your level must provide and what it
can rely on. The ports and their behaviour are specified in *Satinwood-FCP interface*, and the floorplan is derived
in *Physical design*.

The block comes in two speed grades, which differ in the period of ``core_clk`` alone. Release 1.5 is the current
release of the 1,062.5 MHz grade (941.18 ps), and release 2.2 that of the 1,200 MHz grade (833.33 ps). Both are
built from the same RTL and laid out anew by the same layout scripts, each for its own core clock, so every port,
register and procedure on this page applies to both. Where a figure differs, this page gives it for each release.
Releases 1.3, 1.4, 2.0 and 2.1 are superseded by them.

Both releases keep the abstract of release 1.2: the outline, the keep-out obstruction on M1 to M5, every signal
pin with its layer, place and order, and the ``VDD`` and ``VSS`` stripes on M9. Releases 1.3 and 2.0 kept it as
well, so a chip built for any of these releases takes release 1.5 or 2.2 without a floorplan change. The sign-off
command holds both layouts to the final DEF of release 1.2. What changes for you against release 1.2 or 2.0 is
listed below. Against releases 1.4 and 2.1, ``xbar_valid`` no longer falls while a lane has a unit ready, and the
layouts, scan chains, clock trees, spare cells and views are new.

=============== ==================================================================================================
Item            Releases 1.5 and 2.2 against releases 1.2 and 2.0
=============== ==================================================================================================
Function        A frame that ends before its third word is counted in ``ABORTS``, and one of two words takes
                its credit. A frame that finds the path to the core full is counted, also on a lane of
                ``NUM_LANES`` or more. A cut-through frame reaches the crossbar one link cycle sooner, and the
                read-ahead buffer holds four words. ``xbar_valid`` falls only when no lane has a unit ready
                (*Satinwood-FCP interface*, Link receive, Credits and Crossbar output).
Power-on        ``STATUS`` bit 0 rises 259 core cycles after the core reset ends, not 256 (Resets).
Rate switch     ``lnk_rate_busy`` falls only once the selected clock runs alone and the link domain has settled,
                also when ``lnk_rate_sel`` returns before the switch is done (Link clocks and rate switch).
Scan chains     Every chain is stitched anew, and every ``scan_out`` inverts. Generate the patterns again (Scan).
Clock trees     New in both grades. Balance to the arrivals of the release's own sign-off run (Clocks).
Spare cells     Release 1.5 carries spare cells like the 1,200 MHz grade, and their flip-flops are listed as
                unclocked (Spare cells).
Hand-off views  New netlist, parasitics, timing views and GDS for each release (Hand-off views).
=============== ==================================================================================================

Clocks
------

=========== ============ ================================= ========== ==================
Clock       Period (ps)  Source                            Pin        Setup uncertainty
=========== ============ ================================= ========== ==================
core_clk    941.18       chip PLL, 1,062.5 MHz (1.5)       north, M5  28.24 ps
core_clk    833.33       chip PLL, 1,200 MHz (2.2)         north, M5  25.00 ps
lnk64_clk   2,352.95     SerDes word clock, 425 MHz        west, M4   70.59 ps
lnk32_clk   4,705.89     SerDes word clock, 212.5 MHz      west, M4   141.18 ps
mgmt_clk    8,000        management processor, 125 MHz     north, M5  240 ps
scan_clk    10,000       test pin, 100 MHz                 north, M5  300 ps
=========== ============ ================================= ========== ==================

The functional clocks are asynchronous to each other. The link domain runs from ``lnk64_clk`` or ``lnk32_clk``
through the block's glitch-free rate mux, and each of the three roots passes a test mux that selects ``scan_clk``
while ``test_mode`` is 1. The setup uncertainty is the only allowance that the block's timing makes for the jitter
of the clocks you deliver. Hold uncertainty is 8 ps on every clock, and every path is derated by 5% for on-chip
variation.

Every port budget is counted from the mean arrival of its clock at the block's registers, not from the clock pin.
Your tree must therefore bring each clock to the registers on your side of an interface at the same time as the
block's mean, or take the difference out of your budget (on setup in one direction and on hold in the other). The
link interface needs the most care. The PCS registers that launch ``lnk_rx_*`` and capture the link outputs must
see the SerDes word clock at the block's link mean, which is planned at 420 ps after the link clock pins at SS and
includes the rate mux and the test mux. The crossbar registers must see ``core_clk`` at the block's core mean,
planned at 350 ps at SS. The same rule holds for ``mgmt_clk``, which is balanced to no other clock and has a far
wider budget.

You can plan your tree on 350 ps and 420 ps. The block holds its core mean at SS to within 14.1 ps of the plan
in release 1.5 and 12.5 ps in release 2.2, half of the core clock's setup uncertainty, and leaves you the other
half for your own tree and for jitter. The link mean may be up to 35.3 ps late
and no more than 8 ps early in both releases, because the PCS has no minimum delay outside. Balance your final
tree to the mean arrivals that the release's sign-off run measures on the sign-off command's own extraction, which
are given in ``runs/signoff_release15.rst`` and ``runs/signoff_release22.rst``. The block's port budgets are
signed off against those arrivals.

The table gives the mean insertion delay and the skew over the flip-flops of each domain at SS, measured by the
flow on each final layout (``6_2_eco.txt`` in ``build/fcp_release14`` and ``build/fcp1200_release21``). The core
and mgmt figures of func32 are those of func64, and capture has the figures of shift. In shift and capture every
domain is clocked by ``scan_clk``, and delay cells ahead of the scan clock inputs of the core and mgmt test muxes
bring those trees close to the link tree's arrival, so that paths between the trees need few hold buffers. The
SRAM row is the arrival at the seven SRAM clock pins, which are deliberately clocked ahead of the core registers
to save hold buffers on their inputs.

======== ============================ =========== ============== ============== ============== ==============
Mode     Domain                       Plan at SS  1.5 mean (ps)  1.5 skew (ps)  2.2 mean (ps)  2.2 skew (ps)
======== ============================ =========== ============== ============== ============== ==============
func64   core                         350 ps      356.3          17.6           350.1          30.3
func64   link (``lnk64_clk``)         420 ps      423.6          20.7           425.8          15.1
func64   mgmt                         none        140.1          1.1            132.1          0.8
func32   link (``lnk32_clk``)         420 ps      423.0          20.7           425.1          15.1
shift    core                         none        504.4          17.6           503.5          30.3
shift    link                         none        488.5          20.7           490.9          15.1
shift    mgmt                         none        511.6          1.1            503.6          0.8
func64   SRAM clock pins (estimate)   none        246.0 to 276.0                233.1 to 291.0
======== ============================ =========== ============== ============== ============== ==============

Link clocks and rate switch
---------------------------

``lnk64_clk`` and ``lnk32_clk`` enter on M4 at the west edge just below the keep-out, beside ``lnk_rate_sel`` and
``lnk_rate_busy``. The rate mux and the link test mux are placed in a region next to these pins. Both link clocks
must run at all times, including reset and rate switches. The mux turns the new clock on only after it has seen the
old clock's enable fall, and a stopped clock would therefore stall the switch.

No phase at the link root may be shorter than 1.17 ns. At 425 MHz a perfect clock gives phases of 1,176.5 ps, and
the 6.5 ps between them is shared. The block holds the duty-cycle distortion from its link clock pins to the link
root to 2 ps at every corner, and you may spend 4.4 ps. Deliver ``lnk64_clk`` with phases of at least 1,172.1 ps
at the pins, a duty cycle between 49.81% and 50.19%. At 212.5 MHz the phases are 2,352.9 ps, and the block holds
its distortion to 5 ps. The distortion measured on each release is given in its sign-off record.

The PCS switches the rate as follows:

1. It changes ``lnk_rate_sel`` (0 for 64GFC, 1 for 32GFC) at any time while both link clocks run. ``lnk_rate_busy``
   rises in the same cycle, because it is a combinational function of ``lnk_rate_sel`` and of registers in the
   rate mux and the link domain.
2. From the cycle of the change until ``lnk_rate_busy`` is 0 again, it makes no transfer. It ignores
   ``lnk_rdy_req`` and ``lnk_tx_credit``, holds ``lnk_rdy_ack``, ``lnk_tx_start`` and ``lnk_reset_done`` at 0, and
   keeps ``lnk_rx_valid`` at 0.
3. The block's link clock stops for part of the switch, and the link outputs hold their last values. The switch is
   done within 16 cycles of ``lnk32_clk``. ``lnk_rate_busy`` falls once the selected clock alone is requested and
   enabled and the link domain has held the new rate for three edges (*Satinwood-FCP specification*, Clocks and
   domains).

The fall of ``lnk_rate_busy`` is asynchronous to the PCS, so synchronize it there. It falls once for each switch,
also when ``lnk_rate_sel`` returns to its old value before the switch is done. A frame in progress at the change is
ended with EOFa (after a return, only if the link domain saw the other rate), and no other frame is lost. While
``rst_core_n`` and ``rst_lnk_n`` are both low, the link clock runs from ``lnk64_clk`` and ``lnk_rate_busy`` is 0,
whatever ``lnk_rate_sel``. A select of 32GFC is taken when they are released, and ``lnk_rate_busy`` is then 1 until
the switch to ``lnk32_clk`` is done.

Resets
------

Each domain has its own active-low reset pin, taken asynchronously. Both the assertion and the release reach the
domain's registers through a synchronizer on that domain's clock, within 4 edges of the clock. A reset pin must
stay low for at least 100 ns with every clock running, so that both sides of every crossing are in reset together.
Until the first reset after power-on has reached the registers, the outputs are undefined.

At power-on, bring the block up in this order:

1. Start all four functional clocks, with ``test_mode`` and ``scan_en`` at 0.
2. Assert ``rst_core_n``, ``rst_lnk_n`` and ``rst_mgmt_n`` together and hold them for at least 100 ns. The rate mux
   is reset only while ``rst_core_n`` and ``rst_lnk_n`` are both low.
3. Release the three pins in any order.
4. Wait until ``STATUS`` bit 0 shows the free list loaded, which takes 259 core cycles after the core reset ends
   (256 in releases 1.2 and 2.0), and then write ``LANE_CFG`` for each lane. A lane enable written earlier is
   refused.
5. When ``lnk_reset_req`` rises, perform the Link Reset described in the next section. This step need not
   wait for step 4.

A reset of one domain alone is handled as a link failure. The frame FIFO and the credit request FIFO are reset on
both sides when either the core or the link domain is reset, and the register crossing when the core or the
management domain is. No port accepts a transfer while the logic behind it is in reset, and *Satinwood-FCP
interface*, Resets, gives the edge from which each output is 0.

=============== ======================================================== ==========================================
Reset alone     Effect                                                   What you do afterwards
=============== ======================================================== ==========================================
``rst_core_n``  Frame store, free list, the core's credit counts,        Write ``LANE_CFG`` again once the free
                registers and counters cleared, and the partner credits  list has loaded, and perform the Link
                kept. Every lane comes out disabled, and frames in       Reset.
                progress are lost. The link side drops frames until
                the core is out of reset. A Link Reset is requested.
``rst_lnk_n``   Decoder, partner credits and credit request output       Set ``ENABLE`` again (the other lane
                cleared. The open frame is ended with EOFa, and stored   fields are kept), and perform the Link
                frames are still forwarded. Every ``ENABLE`` is          Reset.
                cleared, and a Link Reset is requested.
``rst_mgmt_n``  Register port only. Traffic and settings run on. An      Repeat an access that was in progress,
                access in progress may or may not take effect, and its   since it may not have taken effect.
                ``reg_ack`` can still come within 4 mgmt cycles of the
                pin falling.
=============== ======================================================== ==========================================

Link Reset
----------

The block asks for a Link Reset with ``lnk_reset_req`` after every core or link reset and after software writes 1
to ``LINK_CTRL.LR_REQ``. It raises the request only once ``STATUS`` reports the free list loaded and no frame is
held or being received, and gives no credit while ``LR_REQ`` is 1. Your port must keep these rules:

- Advertise a login BB_Credit of 0 on every lane. The partner then starts with no credit for this block, and the
  block gives credit with VC_RDY up to each lane's allotment.
- Perform a Link Reset while ``lnk_reset_req`` is 1.
- Hold ``lnk_rdy_ack`` at 0 from the moment you send LR or LRR until the Link Reset completes.
- Pulse ``lnk_reset_done`` for one link cycle at every completion, whether the block or the partner started the
  Link Reset, with at least 32 link cycles between pulses.

``lnk_reset_req`` falls within 8 link cycles after the pulse. At the pulse each lane's partner credit, which drives
``lnk_tx_credit``, is loaded from ``LANE_CFG[i].LOGIN``. Software must therefore write there the login BB_Credit
that the partner advertises. A credit primitive offered on ``lnk_rdy_req`` and not yet taken is withdrawn. Frames
that arrive between a reset and the completion are handled as *Satinwood-FCP interface*, Link Reset, describes.

Port budgets
------------

The block's constraints give your level the delays below outside the block, in and out, counted from the mean clock
arrival at the block's registers. On an input your launch and wire must fit in the budget, and on an output your
wire and the setup of your capture register must fit in it. The minimum delay outside is 0 ps on each port. An
input must therefore hold until that mean arrival, and any hold time that your capture register needs beyond it is
yours to cover.

=============================== ========== ==================================== ==================================
Ports                           Clock      Outside, in and out                  Note
=============================== ========== ==================================== ==================================
``lnk_*`` except the rate pins  link       941.18 ps at 425 MHz, 1,882.36 ps    40% of the link period, because
                                           at 212.5 MHz                         the PCS is adjacent
``xbar_*``                      core_clk   470 ps                               the crossbar is across the die
``reg_*``                       mgmt_clk   3,600 ps
every timed port in shift and   scan_clk   4,000 ps                             40% of the scan period
capture
=============================== ========== ==================================== ==================================

The timing assumes that a BUFx4_ASAP7_75t_R drives every input and that each output drives 4 fF, or 8 fF on the
crossbar pins. Buffer any port with a weaker driver or a larger load at your level. ``xbar_ready`` advances the
output register directly, and the crossbar must lower ``xbar_lane_ready[i]`` while it still has room for 16 beats
of lane i.

``rst_core_n``, ``rst_lnk_n``, ``rst_mgmt_n`` and ``lnk_rate_sel`` are asynchronous and reach only synchronizers and
the rate mux. Inside the block their paths are bounded to one core period (941.18 ps in release 1.5, 833.33 ps in
release 2.2) without a hold check, and they carry no budget towards you. ``lnk_rate_busy`` is bounded the same way
inside. ``test_mode`` and ``scan_en`` are static and must be 0 in functional operation. In the functional modes
``scan_out`` follows functional flip-flops and toggles.

Keep-out
--------

The block leaves a square at its northwest corner, a quarter of its short edge on a side (31.52 um), for the SerDes
process and thermal monitor that you place there. Inside the square the block has no cells and no routing on M1 to
M5, and its rows are cut and end-capped at the square's east edge. The block's power straps on M6 and M7, its mesh
on M8 and M9 and a few of its signal wires on M6 and M7 pass over the square, and the monitor must keep to M1 to
M5. The block's abstract shows the square as an obstruction on M1 to M5.

Power
-----

The supply pins are VDD and VSS on M9, 13 vertical stripes of each net over the full height of the core. Each
stripe is 1.6 um wide, the stripes of one net are 21.6 um apart, and each VDD stripe lies 1.0 um east of a VSS
stripe. The first VSS stripe is centred 5.08 um from the west edge and the first VDD stripe 7.68 um from it.
Connect your grid to every stripe. Inside the block the M9 mesh reaches the cells through an M8 mesh, straps on M5
to M7 and rails on M1 and M2, and the SRAM supply pins on M4 through M5 straps over each macro.

The block's static IR drop, from its M9 pins to the cells, is held to 3% of the supply on each rail. The drop of
your grid up to those pins adds to it. Budget your grid against what your chip's limit leaves after the block's 3%.
The block's own worst static drop is given in the README's results table. The analysis adds the SRAM powers below
to the cells' power from the workload run. Those of release 2.2 are release 1.5's scaled to 1,200 MHz and
rounded up.

=============== ================ ================
Macro           Release 1.5      Release 2.2
=============== ================ ================
256x256 bank    6 mW             6.78 mW
256x32          1.5 mW           1.70 mW
64x28           1 mW             1.13 mW
=============== ================ ================

Scan
----

With ``test_mode`` at 1, ``scan_clk`` drives every clock root, whatever the functional clocks do. ``scan_en`` at 1
shifts the chains and opens every clock gate, and ``scan_en`` at 0 gives a capture cycle, in which every scan
flip-flop takes its functional input and every clock gate follows its enable. Hold the three reset pins high and
``lnk_rate_sel`` steady while you shift and capture, and keep both link clocks running, since the rate mux's
flip-flops stay on them. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and holds flip-flops of one domain
only.

Both test modes are closed at 100 MHz. Drive every input and strobe every output against ``scan_clk`` within 40%
of its period (4,000 ps) of the block's mean arrival of ``scan_clk``, with no minimum delay outside. This covers
the link, crossbar and register ports, ``scan_in`` and ``scan_out``. The reset pins and ``lnk_rate_sel`` stay
asynchronous in both modes. Each mode holds ``test_mode`` and ``scan_en`` constant, so neither is timed. Change
``scan_en`` at least one ``scan_clk`` period ahead of the edge that should shift or capture.

The chains are stitched by location after the first global placement, so every release has its own order.
Releases 1.5 and 2.2 have the same chain lengths. The table gives the lengths and the polarity of ``scan_out`` from
each build folder's ``scan_chains.txt``.

======= ======== ============ ================== ============ ================== ============ ==================
Chain   Domain   Length, 1.2  ``scan_out``, 1.2  Length, 2.0  ``scan_out``, 2.0  Length, 1.5  ``scan_out``, 1.5
                                                                                 and 2.2      and 2.2
======= ======== ============ ================== ============ ================== ============ ==================
0       core     1,269        inverted           1,341        inverted           1,669        inverted
1       core     1,273        inverted           1,341        inverted           1,669        inverted
2       core     1,278        true               1,341        inverted           1,669        inverted
3       core     1,266        true               1,340        true               1,666        true
4       link     1,246        true               1,246        true               1,651        inverted
5       link     1,246        true               1,246        true               1,651        inverted
6       link     1,246        true               1,246        true               1,649        inverted
7       mgmt     63           inverted           63           inverted           63           inverted
======= ======== ============ ================== ============ ================== ============ ==================

ASAP7's scan flip-flop has only an inverting output (QN), and the chains are stitched from QN to the next scan
input, so the data inverts at every stage. A chain of odd length therefore shows its input inverted at
``scan_out``. The link chains are longer than in releases 1.2 and 2.0 because the frame FIFO's words hold two
entries each, and the core chains because the forwarder holds bank writes and closing descriptor writes.

Generate the test patterns again for each release from its own netlist and chain list. The netlist carries the
inversion for pattern generation, and the stitching step writes the order of every chain and the polarity of its
``scan_out`` to ``build/fcp_release14/scan_chains.txt`` for release 1.5 and
``build/fcp1200_release21/scan_chains.txt`` for release 2.2. The scan shift check of ``make checks-release14``
and ``make checks-release21`` shifts a marker through every chain of the netlist and compares the length and
polarity that it measures with that list.

Thirty-six flip-flops stay off the chains, because a shift through them would stop the link clock or reset a
domain. They are the rate mux's eight (the request registers ``u_rate_mux.u_req64`` and ``u_req32``, their twins
``u_taken64`` and ``u_taken32``, the enables ``u_en64`` and ``u_en32`` and the dwell registers ``u_dwell64`` and
``u_dwell32``) and the four of each of the seven reset synchronizers. With the reset pins high, the synchronizers
release their domains four ``scan_clk`` edges after that clock starts, so let at least four edges pass before
the first capture.

The capture check (``make check-capture``, part of each release's checks) simulates capture cycles on the final
netlist without delays and compares every flip-flop on the chains with the synthesized netlist before scan. It
starts with the power-on reset of steps 1 to 3 in Resets, because the rate mux's twin and dwell registers have no
reset and the simulator would keep them unknown from an unknown start. The flip-flops that take an SRAM's read
data are not compared, because the macros hold no known data in that run. The check counts them in every pattern
and fails on any flip-flop that the reference leaves unknown with the read data all 0 or all 1.

Spare cells
-----------

The base layers of both releases carry spare cells, so that a later functional fix can be made in metal only.
They stand in groups of about ten over the standard-cell area, so that every logic cell has a group within 25 um
along x plus y. Around the credit manager, the frame FIFO's read side and marker decode, and the forwarder, groups
that also hold LVT and SLVT gates stand within 10 um of every register, because a metal fix can change no
threshold and these cones are closed by threshold.

========= ===============================================================================================
Group     Cells
========= ===============================================================================================
RVT       2 ``SDFHx1_ASAP7_75t_R``, 2 ``NAND2x1_ASAP7_75t_R``, 2 ``NOR2x1_ASAP7_75t_R``,
          ``AOI22x1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
Fast      ``SDFHx1_ASAP7_75t_R``, then ``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and ``BUFx2`` in LVT (``_L``), and
          ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``INVx2`` and ``BUFx2`` in SLVT (``_SL``)
========= ===============================================================================================

Every spare is named ``spare_g<group>_<kind>_<n>``, for example ``spare_g<group>_nand2_lvt_0``. Its inputs are
tied low through its group's own tie cell, ``spare_g<group>_tie`` (``TIELOx1_ASAP7_75t_R``), on the net
``spare_g<group>_tie_net``, and its outputs are open. The spares are on no scan chain and in no clock tree, and
they are in the netlist, the DEF and the GDS like every other cell. The spare flip-flops' clock pins are tied
low, so your timer lists them as unclocked register pins, and nothing else of the block should appear in that
list. The block's own stage check passes a layout whose only unclocked pins are those.

Release 1.5 has 1,144 spare cells in 108 groups, 152 of them flip-flops, and release 2.2 has 1,222 in 115 groups,
158 of them flip-flops (the final DEF, ``6_2_eco.def``, of each build folder).

Estimates
---------

The SRAM macros have a single typical Liberty view. The block's timing uses it at every corner, with a 10% derate
on the macro arcs in place of the 5% on the cells. The figures that rest on it are estimates: the timing of every
path into or out of an SRAM, the clock arrival at the SRAM clock pins in the table above, and the SRAM power in the
IR-drop analysis.

Hand-off views
--------------

``make views`` builds the hand-off views of release 1.5 into ``build/fcp_release14/views``, those of release 2.2
into ``build/fcp1200_release21/views`` and those of release 1.2 into ``build/fcp_eco1/views``. ``make check-views``
reads the views of releases 1.5 and 2.2 back and compares each with its block, and fails unless the abstracts of
releases 1.2, 1.5 and 2.2 are the same file. The views are built from the committed scripts and are not
committed.

=============================== ==================================================================================
File                            Content
=============================== ==================================================================================
``fcp_top.gds``                 final GDS with its fill cells, a copy of the layout's stream
``fcp_top.lef``                 abstract: signal pins on M4 and M5, ``VDD`` and ``VSS`` on M9, M1 to M8 blocked over
                                the whole block, which covers the keep-out on M1 to M5
``fcp_top.v``                   netlist, without supply connections
``fcp_top.odb``, ``.def``       routed database of the layout tool named in ``tools/README.rst``, and its DEF for
                                other tools
``fcp_top_<corner>.spef``       parasitics for ``ss``, ``tt`` and ``ff``, all three the one final extraction
``fcp_top_<mode>_<corner>.lib`` timing view of ``func64``, ``func32``, ``shift`` and ``capture`` at SS, TT and
                                FF
``fcp_top_<mode>.sdc``          the mode's constraints, standing alone, with every port delay written as a number
=============================== ==================================================================================

The kit has one set of extraction rules, so the three parasitic files are the same. A net inside the block
that carries a port's name without being that port's net is renamed to ``net_<name>`` in the views
(``net_xbar_words_1_`` for ``xbar_words[1]``), so that the netlist, the parasitics, the DEF and the database
name every net alike.

Each timing view comes from a session of its own and is written without the ports' driving cells, which you supply
at the chip level. The model generator does not follow the arcs between the two outputs of a full adder, so the same
session times every setup and hold table of the model again at its first point and writes the worse of the model and
the timer over the whole table where the timer's is worse. Its setup and hold arcs contain the block's 5% on-chip
variation. Its clock-to-output arcs leave it out, because your derate of the block's arcs applies it, and clock
uncertainty is yours to set. The timing model drops exceptions that end on a pin, so the ports that only a
``set_max_delay`` bounds (the resets, ``lnk_rate_sel``, ``lnk_rate_busy`` and, in the functional modes,
``scan_out``) carry plain arcs.

In the block's own constraints a port budget counts from the mean clock arrival at the block's registers. In the
hand-off constraints that arrival is added into each number, late at SS for the ``-max`` delays and early at FF for
the ``-min`` delays, so the numbers count from the clock's edge at its pin and need no file beside them. At TT both
sides are pessimistic. With clock reconvergence pessimism removal on, an output launched from the register that its
budget counts from shows less setup slack with the hand-off constraints than with the block's own, because a budget
counted from the pin shares no clock path with the block.

``make check-views`` compares the abstract's size and pins, layers and shapes included, with the final DEF, and
checks the keep-out, routing and supply layers. It compares the GDS's cells with the DEF and the netlist's ports and
cells with the DEF, and it checks that every parasitic net has the netlist's name at its driver. It reads the
database back and compares the DEF that it gives with the view's DEF. Every setup, hold and clock-to-output arc of
each timing view must lie within 2 ps of the block's own timing at that port, mode and corner. Each mode's hand-off
constraints must give the same clocks and the same statements, port delay values aside, and the same slack at every
port within 0.01 ps, timed with pessimism removal off. ``make check-views-fails`` runs the same check on an abstract
with one pin moved and on constraints with one budget 25 ps longer, and passes only when both are refused.

Building the releases
---------------------

``make signoff`` runs ``make signoff-1.5`` and ``make signoff-2.2``. Each builds its release from the frozen RTL
and the patches in ``eco/`` to the final layout in ``build/fcp_release14`` or ``build/fcp1200_release21``, writes
the hand-off views, runs the sign-off command on ``signoff/fcp_release14.toml`` or
``signoff/fcp1200_release21.toml`` and then the project's checks on the layout (``make checks-release14`` or
``make checks-release21``). Both need release 1.2's final layout, whose abstract they keep, and build it first.
The sign-off runs and their figures are recorded in ``runs/signoff_release15.rst`` and
``runs/signoff_release22.rst``.
