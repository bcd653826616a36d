Integration notes
=================

Satinwood-FCP is one flat hardened block, ``fcp_top``, of 277.40 x 126.09 um on ASAP7. You place it once for each
switch port, with its west edge against the port's PCS and its south edge towards the crossbar. The link pins are
on the west edge and the crossbar pins on the south edge. The register port, the core, management and scan clocks,
the resets and the test controls are on the north edge. This page gives what your level must provide and what it
can rely on. The ports and their behaviour are specified in *Satinwood-FCP interface*, and the floorplan is derived
in *Physical design*.

Release 1.3 is the current release of the 1,062.5 MHz grade. It is the routed layout of release 1.2 with a
second functional ECO, which changes the function in two places (*Satinwood-FCP interface*, Speed grades). The
read-ahead buffer at the crossbar output holds three words and at most four beats, so that ``xbar_valid`` falls
only when no lane has a unit ready. ``STATUS`` bit 0 (free list loaded) is now a register that the packer's
first cell take sets, and it rises at core edge 259 after a core reset instead of 256. An ``ENABLE`` write that
is taken can then no longer race the packer's first cell, so the rule that releases 1.2 and 2.0 set for software
(*Satinwood-FCP interface*, Register port) is not needed from release 1.3 on.

Nothing changes at the functional ports, in the pins, their order or the outline, in the SRAM places or in the
power grid on M8 and M9. The sign-off command holds all of these against the final DEF of release 1.2, and
releases 1.2, 1.3 and 2.0 share one abstract, so a chip built for release 1.2 takes release 1.3 without a
floorplan change. What changes for you is listed below.

=============== ==================================================================================================
Item            Release 1.3 against release 1.2
=============== ==================================================================================================
Scan chains     Chains 0 and 1 are longer. Generate the patterns again (Scan).
Power-on        ``STATUS`` bit 0 rises 259 core cycles after the core reset ends, not 256 (Resets).
Hand-off views  The netlist, parasitics, timing views and GDS are written from ECO 2's database. Read release
                1.3's own (Hand-off views).
Clock trees     Release 1.2's trees, with the new registers on their leaf nets. Balance to the arrivals of
                release 1.3's sign-off run (Clocks).
=============== ==================================================================================================

ECO 2 adds 280 scan flip-flops: the third buffer entry (256 data and 16 information bits), a 3-bit beat count,
2-bit read and write pointers in place of two 1-bit ones, and the loaded report. It removes the two 1-bit
pointers and 1,906 gates whose logic its new cones replace. Its synthesized patch has 3,141 cells, and repair
adds buffers and hold cells to it. The final cell counts are given in ``runs/eco2_layout.rst``. The new cells
stand in free sites around the crossbar output stage. Every cell of release 1.2 that the ECO keeps has its
place, orientation and cell as before, and only its threshold may have changed (``make check-eco2-kept``).

Release 1.2 is the layout of release 1.1 with one functional ECO, which the specification describes under
Frame FIFO read gap: the core takes at most one frame FIFO entry in two core cycles, and the credit manager
takes a frame's credit on the credit that the packer saw. Nothing changed at the functional ports, in the pins,
their order or the outline, in the clock pins' loads or in the power grid on M8 and M9, so a chip built around
release 1.1 takes release 1.2 without change. The scan chains did change (see Scan), and the timing views were
rebuilt from the ECO's database.

The release 1.1 layout has no spare cells, so that ECO placed new ones. It added 44 cells in the rows' free sites,
16 scan flip-flops and 28 gates, with every other cell locked in place, and took out and put back only the fill
around them. The new flip-flops hang on the clock tree's existing leaf nets, beside the registers that feed them,
so the tree's buffers and its insertion delay were unchanged. The sign-off figures of each release are in the
README.

Clocks
------

=========== ============ ================================= ========== ==================
Clock       Period (ps)  Source                            Pin        Setup uncertainty
=========== ============ ================================= ========== ==================
core_clk    941.18       chip PLL, 1,062.5 MHz             north, M5  28.24 ps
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

You can plan your tree on 350 ps and 420 ps. The block holds its mean insertion delay at SS to within 14.1 ps of
the core plan and 35.3 ps of the link plan, half of each clock's setup uncertainty, and leaves you the other half
for your own tree and for jitter (*Physical design*, Insertion tolerance). Balance your final tree to the mean
that the sign-off run measures, given below the table. The block's port budgets were signed off against that
arrival, on the sign-off command's own extraction. The flow's extraction, from which the timing views are also
written, puts the core tree about 3 ps earlier (351.9 ps against 355.1 ps on this layout) and the link tree
within 1 ps of the sign-off figure.

The table gives the mean insertion delay and the skew over the flip-flops of each domain, measured by the flow on
the routed layout at SS, with the FF figures beside them (the final layout of release 1.1, ``make finish eco``).
In shift and capture every domain is clocked by ``scan_clk``, and delay cells ahead of the scan clock inputs of
the core and mgmt test muxes bring those trees close to the link tree's arrival, so that paths between the trees
need few hold buffers. The SRAM row is the arrival at the seven SRAM clock pins, which are deliberately clocked
ahead of the core registers to save hold buffers on their inputs.

======== ============================ =========== ============== ============== ============== ==============
Mode     Domain                       Plan at SS  Mean, SS (ps)  Skew, SS (ps)  Mean, FF (ps)  Skew, FF (ps)
======== ============================ =========== ============== ============== ============== ==============
func64   core                         350 ps      351.9          22.1           188.7          16.4
func64   link (``lnk64_clk``)         420 ps      414.4          14.3           222.3          8.8
func64   mgmt                         none        188.3          1.1            96.6           1.1
func64   SRAM clock pins (estimate)   none        260.8 to 291.8                138.1 to 151.9
func32   core                         350 ps      351.9          22.1           188.7          16.4
func32   link (``lnk32_clk``)         420 ps      413.3          14.3           221.4          8.8
func32   mgmt                         none        188.3          1.1            96.6           1.1
shift    core                         none        487.2          22.1           256.2          16.4
shift    link                         none        508.3          14.3           277.1          8.8
shift    mgmt                         none        514.6          1.1            262.8          1.1
capture  core, link, mgmt             none        as in shift
======== ============================ =========== ============== ============== ============== ==============

The sign-off run's own mean arrivals at SS are 355.1 ps for ``core_clk``, 415.4 ps for ``lnk64_clk`` in func64,
415.6 ps for ``lnk32_clk`` in func32 and 187.9 ps for ``mgmt_clk``. In shift and capture the mean of
``scan_clk`` over every register is 503.6 ps.

Release 1.3 keeps the clock trees of release 1.2, their buffers and their places. ECO 2 hangs each new register
on an existing ``core_clk`` leaf net beside its neighbour's and lets no leaf's load grow past 38.81 fF, the
largest load that the tree stage gave a leaf on release 1.2's extraction. No leaf needed a new buffer. The
insertion delay and skew of release 1.3, and the sign-off run's own mean arrivals to which you balance your trees
for that release, are given in its sign-off record, ``runs/signoff_eco2.rst``.

Link clocks and rate switch
---------------------------

``lnk64_clk`` and ``lnk32_clk`` enter on M4 at the west edge just below the keep-out, beside ``lnk_rate_sel`` and
``lnk_rate_busy``. The rate mux and the link test mux are placed in a region next to these pins. Both link clocks
must run at all times, including reset and rate switches. The mux turns the new clock on only after it has seen the
old clock's enable fall, and a stopped clock would therefore stall the switch.

No phase at the link root may be shorter than 1.17 ns. At 425 MHz a perfect clock gives phases of 1,176.5 ps, and
the 6.5 ps between them is shared. The block holds the duty-cycle distortion from its link clock pins to the link
root to 2 ps at every corner (1.50 ps measured at SS), and you may spend 4.4 ps. Deliver ``lnk64_clk`` with
phases of at least 1,172.1 ps at the pins, a duty cycle between 49.81% and 50.19%. At 212.5 MHz the phases are
2,352.9 ps, and the block holds its distortion to 5 ps.

The PCS switches the rate as follows:

1. It changes ``lnk_rate_sel`` (0 for 64GFC, 1 for 32GFC) at any time while both link clocks run. ``lnk_rate_busy``
   rises in the same cycle, because it is a combinational function of ``lnk_rate_sel`` and a link-domain register.
2. From the cycle of the change until ``lnk_rate_busy`` is 0 again, it makes no transfer. It ignores
   ``lnk_rdy_req`` and ``lnk_tx_credit``, holds ``lnk_rdy_ack``, ``lnk_tx_start`` and ``lnk_reset_done`` at 0, and
   keeps ``lnk_rx_valid`` at 0.
3. The block's link clock stops for part of the switch, and the link outputs hold their last values. The switch is
   done within 16 cycles of ``lnk32_clk``, and ``lnk_rate_busy`` falls two link cycles after the new clock runs.

The fall of ``lnk_rate_busy`` is asynchronous to the PCS, so synchronize it there. A frame in progress at the
change is ended with EOFa, and no other frame is lost. After a reset of both the core and the link domain the mux
starts from ``lnk64_clk``. If ``lnk_rate_sel`` is 1 at that time, ``lnk_rate_busy`` stays 1 until the switch to
``lnk32_clk`` is done, and the same rule applies.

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
   in release 1.3 (256 in releases 1.2 and 2.0), and then write ``LANE_CFG`` for each lane. A lane enable written
   earlier is refused.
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

``rst_core_n``, ``rst_lnk_n``, ``rst_mgmt_n`` and ``lnk_rate_sel`` are asynchronous and reach only synchronizers
and the rate mux. Inside the block their paths are bounded to one core period (941.18 ps) without a hold check, and
they carry no budget towards you. ``lnk_rate_busy`` is bounded the same way inside. ``test_mode`` and ``scan_en``
are static and must be 0 in functional operation. In the functional modes ``scan_out`` follows functional
flip-flops and toggles.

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
The block's own worst static drop is given in the README's results table. The analysis adds 6 mW for each 256x256
bank, 1.5 mW for each 256x32 macro and 1 mW for the 64x28 macro to the cells' power from the workload run.

Scan
----

With ``test_mode`` at 1, ``scan_clk`` drives every clock root, whatever the functional clocks do. ``scan_en`` at 1
shifts the chains and opens every clock gate, and ``scan_en`` at 0 gives a capture cycle, in which every scan
flip-flop takes its functional input and every clock gate follows its enable. Hold the three reset pins high and
``lnk_rate_sel`` steady while you shift and capture, and keep both link clocks running, since the rate mux's four
flip-flops stay on them. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and holds flip-flops of one domain
only.

Both test modes are closed at 100 MHz. Drive every input and strobe every output against ``scan_clk`` within 40%
of its period (4,000 ps) of the block's mean arrival of ``scan_clk``, with no minimum delay outside. This covers
the link, crossbar and register ports, ``scan_in`` and ``scan_out``. The reset pins and ``lnk_rate_sel`` stay
asynchronous in both modes. Each mode holds ``test_mode`` and ``scan_en`` constant, so neither is timed. Change
``scan_en`` at least one ``scan_clk`` period ahead of the edge that should shift or capture.

======= ======== ============ ============ ================== ============ ==================
Chain   Domain   Length, 1.1  Length, 1.2  ``scan_out``, 1.2  Length, 1.3  ``scan_out``, 1.3
======= ======== ============ ============ ================== ============ ==================
0       core     1,268        1,269        inverted           1,447        inverted
1       core     1,268        1,273        inverted           1,373        inverted
2       core     1,268        1,278        true               1,278        true
3       core     1,266        1,266        true               1,266        true
4       link     1,246        1,246        true               1,246        true
5       link     1,246        1,246        true               1,246        true
6       link     1,246        1,246        true               1,246        true
7       mgmt     63           63           inverted           63           inverted
======= ======== ============ ============ ================== ============ ==================

ASAP7's scan flip-flop has only an inverting output (QN), and the chains are stitched from QN to the next scan
input, so the data inverts at every stage. A chain of odd length therefore shows its input inverted at
``scan_out``. The ECO of release 1.2 stitches each of its 16 flip-flops into the chain of the register that feeds
it, right after that register, so chains 0, 1 and 2 are longer than in release 1.1 and chains 0 and 1 now invert.

ECO 2 stitches each of its 280 new flip-flops into a core chain right after a neighbour. Each bit of the third
buffer entry follows the same bit of the second entry, and the beat count, the pointers and the loaded report
follow a register of their own module. The two 1-bit pointers that it removes are bridged. Chain 0 grows by 178
flops and chain 1 by 100. Both still have an odd length and invert, and chains 2 to 7 are as in release 1.2.

Generate the test patterns again for each release from its own netlist and chain list. The netlist carries the
inversion for pattern generation, and the stitching step writes the order of every chain and the polarity of its
``scan_out`` to ``scan_chains.txt`` in the build folder: ``build/fcp_eco2/scan_chains.txt`` for release 1.3 and
``build/fcp_eco1/scan_chains.txt`` for release 1.2, where each ECO writes its own. The scan shift check of
``make checks`` shifts a marker through every chain of the netlist and compares the length and polarity that it
measures with that list.

Thirty-two flip-flops stay off the chains, because a shift through them would stop the link clock or reset a
domain. They are the rate mux's four (``u_rate_mux.u_req64``, ``u_req32``, ``u_en64`` and ``u_en32``) and the four
of each of the seven reset synchronizers. With the reset pins high, the synchronizers release their domains four
``scan_clk`` edges after that clock starts, so let at least four edges pass before the first capture.

``make check-capture`` simulates capture cycles on the final netlist without delays and compares every flip-flop
on the chains with the synthesized netlist before scan. The flip-flops that take an SRAM's read data are not
compared there, because the macros hold no known data in that run.

Estimates
---------

The SRAM macros have a single typical Liberty view. The block's timing uses it at every corner, with a 10% derate
on the macro arcs in place of the 5% on the cells. The figures that rest on it are estimates: the timing of every
path into or out of an SRAM, the clock arrival at the SRAM clock pins in the table above, and the SRAM power in the
IR-drop analysis.

Hand-off views
--------------

``make views`` builds the hand-off views of release 1.3 from ECO 2's routed database into
``build/fcp_eco2/views``, those of release 1.2 into ``build/fcp_eco1/views`` (``make views-1.2`` alone) and those
of the 1,200 MHz grade. ``make check-views`` reads the views of releases 1.3 and 2.0 back and compares each with
its block, and fails unless the abstracts of releases 1.2, 1.3 and 2.0 are the same file. ``make views-1.1``
builds those of release 1.1 into ``build/fcp/views``. The views are built from the committed scripts and are not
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

Each timing view comes from a session of its own and is written without the ports' driving cells, which you
supply at the chip level. The model generator does not follow the arcs between the two outputs of a full adder,
so the same session times every setup and hold table of the model again at its first point and writes the
worse of the model and the timer over the whole table where the timer's is worse. On the release 1.1 layout
this raised the setup of ``xbar_ready`` (falling) in every mode, by 3.9 ps at SS and 0.3 ps at TT. Its setup and hold arcs contain the block's 5% on-chip variation. Its
clock-to-output arcs leave it out, because your derate of the block's arcs applies it, and clock uncertainty
is yours to set. The timing model drops exceptions that end on a pin, so the ports that only a
``set_max_delay`` bounds (the resets, ``lnk_rate_sel``, ``lnk_rate_busy`` and, in the functional modes,
``scan_out``) carry plain arcs.

In the block's own constraints a port budget counts from the mean clock arrival at the block's registers. In
the hand-off constraints that arrival is added into each number, late at SS for the ``-max`` delays and early
at FF for the ``-min`` delays, so the numbers count from the clock's edge at its pin and need no file beside
them. At TT both sides are pessimistic. With clock reconvergence pessimism removal on, an output launched from
the register that its budget counts from shows up to 65 ps less setup slack (``func64`` at SS) with the
hand-off constraints than with the block's own, because a budget counted from the pin shares no clock path
with the block.

``make check-views`` compares the abstract's size and pins, layers and shapes included, with the final DEF,
and checks the keep-out, routing and supply layers. It compares the GDS's cells with the DEF and the netlist's
ports and cells with the DEF, and it checks that every parasitic net has the netlist's name at its driver. It
reads the database back and compares the DEF that it gives with the view's DEF.
Every setup, hold and clock-to-output arc of each timing view must lie within 2 ps of the block's own timing
at that port, mode and corner. Each mode's hand-off constraints must give the same clocks and the same
statements, port delay values aside, and the same slack at every port within 0.01 ps, timed with pessimism
removal off. ``make check-views-fails`` runs the same check on an abstract with one pin moved and on
constraints with one budget 25 ps longer, and passes only when both are refused.

The 1,200 MHz grade
-------------------

The block is also built for chips whose crossbar runs at 1,200 MHz. That grade is release 1.2's design with
``core_clk`` at 833.33 ps, synthesized and laid out again for that clock, with a deeper read-ahead buffer in
its crossbar output (*Satinwood-FCP interface*, Speed grades). Every port, register and procedure on this page
applies to it, and every bound of the interface page holds. Lane interleaving at the crossbar and the cycle of a
credit request can differ by a few cycles from release 1.2's. Times counted in core cycles are shorter, and the
figures that rest on the core clock or on the layout change as this section says. Release 1.3 is the current
release of the 1,062.5 MHz grade, and release 2.0 is the first release of the 1,200 MHz grade.

What stays
~~~~~~~~~~

The grade keeps release 1.2's abstract, so you can swap one grade for the other without touching your floorplan.
The outline of 277.40 x 126.09 um, every signal pin with its layer, place and order, the keep-out obstruction on
M1 to M5, and the ``VDD`` and ``VSS`` stripes on M9 are those of release 1.2. The port budgets of the Port
budgets section are unchanged in picoseconds, with the same driving cell and loads: 470 ps outside at the
crossbar, 40% of the link period at the link, 3,600 ps at the register port, and 4,000 ps for every timed port in
shift and capture. The link clocks do not change, and the grade keeps release 1.2's link input stage, rate mux
and link test mux cell for cell and place for place. The duty-cycle split at 425 MHz (2 ps for the block, 4.4 ps
for you) and the rate switch therefore stand as described above, and so do the resets, the Link Reset and the
power-on order.

What you redo
~~~~~~~~~~~~~

The netlist, the placement and the clock trees are new, so nothing of release 1.2's timing carries over.

- Read the grade's own Liberty views and parasitics for every mode and corner.
- Take the grade's constraints, with ``core_clk`` at 833.33 ps and a setup uncertainty of 25.0 ps. The
  asynchronous pins are bounded inside the block to one core period, now 833.33 ps.
- Balance your trees to the grade's own mean arrivals at SS, which ``runs/fcp1200_signoff.rst`` gives for each
  clock and mode. The plans stay 350 ps for ``core_clk`` and 420 ps for the link clock. The block holds its core
  mean within 12.5 ps of the plan, half of the 25.0 ps uncertainty, so your tree and the jitter have the other
  12.5 ps, where release 1.2 left you 14.1 ps. The link tree keeps release 1.2's limits of 35.3 ps late and 8 ps
  early.
- Generate the scan patterns again from the grade's netlist and its chain list,
  ``build/fcp1200/scan_chains.txt``. The chains are stitched anew on the same ``scan_in`` and ``scan_out`` ports.
- Budget your grid against the grade's static IR drop. The block's own drop stays within 3% per rail, with the
  macros taken at 6.78 mW per 256x256 bank, 1.70 mW per 256x32 macro and 1.13 mW for the 64x28 macro (the base
  grade's powers scaled to 1,200 MHz). The measured drop is in ``runs/fcp1200_signoff.rst``.

Spare cells
~~~~~~~~~~~

The grade's base layers carry spare cells, so that a later functional fix can be made in metal only. They stand
in groups of about ten over the standard-cell area, so that every logic cell has a group within 25 um along x
plus y. Around the credit manager, the frame FIFO's read side and marker decode, and the forwarder, groups that
also hold LVT and SLVT gates stand within 10 um of every register, because a metal fix can change no threshold
and these cones are closed by threshold.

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
low, so your timer lists them as unclocked register pins (142 in release 2.0) and nothing else of the block
should appear in that list. The block's own stage check passes a layout whose only unclocked pins are those.

Building the grade
~~~~~~~~~~~~~~~~~~

``make signoff-1200`` builds the grade from release 1.2's sources to its final layout in ``build/fcp1200``,
writes its hand-off views into ``build/fcp1200/views``, runs the sign-off command on ``signoff/fcp1200.toml`` and
then the project's checks on the grade's layout. The views are the files of the Hand-off views table, with the
same names. The grade's sign-off run and its figures are recorded in ``runs/fcp1200_signoff.rst``.
