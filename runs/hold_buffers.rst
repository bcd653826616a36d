Hold buffers
============

The layout of the placement in ``build/fcp`` ends with 4,712 hold buffers among 50,515 cells (fill and taps
left out): 2,918 from the clock tree stage and 1,794 from repair at global route. The ECO stage found every
scene met on the extraction and added none. The account below was taken in ``build/h_hold`` from copies of
``3_5_place_detail.odb``, ``4_1_cts.odb`` and the final database with its SPEF. Each chain of hold buffers was
traced from its first buffer to the pins it drives (through logic to the timing endpoints where a chain ends
on a gate), the buffers were removed by name, and the endpoints were timed again in every mode at SS and FF.

Cause
-----

In shift, scan_clk drives all three trees through their test muxes, and the trees keep the insertion delays
that they were built for in the functional modes. On estimated wires the mean arrival in shift at SS is
481.7 ps on the core tree, 549.8 ps on the link tree and 275.6 ps on the mgmt tree (260, 302 and 140 ps at
FF). Crossings that are asynchronous in func64 and func32, and carry a false hold path there, become paths of
one clock with up to 274 ps of skew. The worst case is the register port request:

.. code-block:: text

   Startpoint: u_reg_port.req_toggle$_DFFE_PP_ (clocked by scan_clk), mgmt tree, clock at 252.2
   Endpoint: u_reg_core.u_req_sync.u_stage0 (clocked by scan_clk), core tree, clock at 522.0
   Mode: shift   Corner: shift_ss
       -181.5   slack (VIOLATED)

Every one of these ends is the D input of a scan flop. The SDFH views check D against CLK with two arcs that
the condition ``!SE`` gates and a third arc with no condition, so the case analysis on ``scan_en`` leaves the
check in place although the flop loads SI in shift and captures nothing at D.

The same offsets reach the ports. In shift every port budget counts from the mean arrival of scan_clk over
all registers, which lies between the core and link clusters. No register sits near that mean at both
corners, so the reference pin that the constraints pick moves from one session to the next: the clock tree
stage picked ``u_rst_core_lnk.u_stage0`` (517.8 ps early arrival at SS), the route stage
``u_credit_fifo.g_entry[15].value[0]`` (447.2 ps) and the final timing ``u_regfile.counter[56]`` (414.8 ps).
Each stage then padded the ports against its own reference, the crossbar outputs at the clock tree stage and
the link inputs again at global route.

Two settings add to this. Hold repair pads ends that already meet the 5 ps margin unless told otherwise, and
it does so at both stages (1,413 buffers on SI pins that meet 5 ps without them). The bar on ``*xp*`` cells
also bars the kit's hold cells, HB1xp67 to HB4xp67, so every chain is built from BUFx2 and BUFx4 at about
12 ps each at FF.

Account
-------

Endpoints under 0 ps with every hold buffer removed from ``4_1_cts.odb``, timed on placement estimates with
the constraints read as in the clock tree stage (count / worst slack in ps):

===================================== ========== ========== ========== ========== ========== ==========
Class                                 func64 SS  func64 FF  func32 SS  func32 FF  shift SS   shift FF
===================================== ========== ========== ========== ========== ========== ==========
link inputs to D pins                 134 / -56  134 / -37  134 / -58  134 / -38  134 / -130 134 / -81
scan_in ports to SI                   0          0          0          0          2 / -40    2 / -22
SI pins, one tree                     0          28 / -7    0          28 / -7    0          28 / -7
D of scan flops, core to link tree    0          0          0          0          78 / -84   79 / -57
D of scan flops, mgmt to core tree    0          0          0          0          26 / -182  26 / -110
outputs from the mgmt tree            0          0          0          0          34 / -107  34 / -79
===================================== ========== ========== ========== ========== ========== ==========

No SRAM input, D input of a non-scan flop or functional register path misses at 0 ps. The repair in the
clock tree stage, which read the constraints in its own session, saw 716 endpoints under its 5 ps margin:
342 SI pins and 9 SRAM inputs at FF, and in shift 91 crossbar outputs at FF and link inputs at -59 ps, both
against its late reference pin. The crossing and mgmt rows were as above.

Hold buffers of the final layout by the class of the worst endpoint that their chain serves, with the
buffers removed and the layout timed on placement estimates:

============================================== ====== ====== ====== ========================================
Class                                          CTS    route  total  needed
============================================== ====== ====== ====== ========================================
SI pins that meet 5 ps without the buffers     780    633    1,413  no, padding beyond the margin
link inputs to D pins                          485    870    1,355  about 480, for the functional budget
D of scan flops in shift, across trees         587    176    763    no, D is not captured with SE at 1
outputs from the mgmt tree in shift            376    0      376    no, with the trees balanced in shift
SI pins short of 5 ps                          347    26     373    yes, shift path within one tree
crossbar outputs, over 5 ps without them       313    0      313    no, padded against a late reference
other, every end over 60 ps without them       0      67     67     no
SRAM inputs                                    30     0      30     yes
scan_in ports to SI                            0      14     14     yes
functional register paths that meet 5 ps       0      8      8      no
total                                          2,918  1,794  4,712
============================================== ====== ====== ====== ========================================

About 900 of the 4,712 buffers serve checks that remain once the trees are balanced in shift and the
padding beyond the margin is left out.

Estimated and extracted wires
-----------------------------

The final layout, with its buffers in place, was timed on the extraction and on placement estimates. Hold
slack at the same endpoints differs by -2 to +3 ps (tenth to ninetieth percentile) on register paths, by
-10 to 0 ps at link inputs at SS, and by +16 to +29 ps at SRAM inputs, which the estimates take too short.
Clock arrivals come out earlier on the extraction, and by more on the large trees: at SS in shift by 40.5 ps
on the core tree, 51.4 ps on the link tree and 19.1 ps on the mgmt tree. The skew between trees in shift is
thus 11 to 32 ps smaller on the extraction.

Stripped and repaired on the extraction, the final layout needed 3,468 hold buffers in one pass. That pass
padded SI pins once (762 buffers) rather than at two stages (1,413), met one reference pin for the shift port
budgets rather than two, and saw the smaller skew between trees. The 5 ps margin and the allowed buffers were
the same in both, so they do not explain the difference. The earlier trial on another layout (3,030 against
4,171) fits the same pattern.

Trial
-----

The clock tree stage was run again from ``3_5_place_detail.odb`` in ``build/h_hold``, followed by the route,
finish and ECO stages, with these changes:

- Before repair, BUFx4 delay cells are put ahead of the scan clock input of the core and mgmt test muxes
  until each tree's mean arrival in shift at SS comes up to the link tree's. The functional clocks do not
  pass through these cells.
- Hold repair may use HB1xp67 to HB4xp67, at every stage.
- Hold repair takes ``-hold_missed_only``, so ends that already meet 5 ps are not padded.
- Trial B only: in shift, a false hold path from the registers to the D inputs of the scan flops.

Trial A stopped the delay chain at the nearest mean (9 cells on the mgmt mux, 2 on the core mux) and kept
the constraints. Trial B stopped it before the link tree's mean (8 and 2 cells). Figures on the extraction of
the final layout:

======================================= ================ ================ ================
Figure                                  before           trial A          trial B
======================================= ================ ================ ================
hold before repair, func64 SS / FF      -55.9 / -36.6    -56.1 / -36.7    -56.1 / -36.7
hold before repair, shift SS / FF       -180.8 / -124.3  -59.3 / -35.3    -59.4 / -35.3
hold cells after the clock tree stage   2,991            767              658
hold cells added at global route        1,794            119              198
hold cells added by the ECO stage       0                53               48
hold cells in the final layout          4,712            939              904
cells, fill and taps left out           50,515           46,704           46,769
setup, func64 and func32 at SS          +24.4            +43.9            +67.8
setup, func64 and func32 at FF          +213.5           +228.0           +238.5
setup, shift at SS / FF                 +699.7 / +829.1  +699.7 / +829.1  +698.6 / +828.6
hold, func64 and func32 at SS / FF      +22.7 / +8.3     +19.3 / +5.1     +20.0 / +5.1
hold, shift at SS / FF                  +22.7 / +8.3     +5.3 / +5.1      +15.8 / +5.1
shift arrival at SS, core/link/mgmt     442/500/257      504/502/544      501/497/509
router violations                       0                0                0
sign-off slack, setup / hold            not run          +56.8 / -1.0     +78.3 / +3.0
======================================= ================ ================ ================

Slack is in ps. The "before repair" rows are the clock tree stage's own report on estimated wires. The
functional clock arrivals did not change (core 369 to 370 ps, link 413 ps at SS on the extraction). In trial
A the mgmt tree, balanced on estimates, came out 42 ps later than the link tree on the extraction, and the
finish stage saw shift hold at -18.5 ps (``reg_req`` into ``u_reg_port.busy``). In trial B the finish stage
saw -12.1 ps from ``reg_wdata[11]`` into ``u_reg_port.req_wdata[11]``, against a reference pin behind a clock
gate. The ECO stage repaired both.

The sign-off slack check (``--only slack``) passed 69 of 69 items on trial B. On trial A it missed hold in
shift at FF by 1.0 ps at one endpoint, ``u_frame_fifo.g_entry[7].value[110]`` (link tree) into the D input of
``u_datapath.u_packer.bank_wr_data[110]`` (core tree), which is a path that trial B's false hold path removes.
The exceptions and constrained checks passed on trial B, with the note that the false path inside scan_clk
needs the project's proof, and took 75 minutes on three cores. With the trees balanced and the repair settings
as in trial A, the false hold path saved 91 hold buffers at the clock tree stage. Without the balanced trees,
with the stock repair settings, it saved 592.

Not checked
-----------

- Sign-off slack was not run on the layout before the change. Hold at FF is +5.1 ps in the flow's report,
  against +8.3 ps before, because nothing is padded beyond the margin.
- The trial ran on one placement and one seed. Duty cycle, views, GDS and the scan shift simulation were not
  run on it.
- Power and leakage of the HB cells were not compared, and the reason for barring ``*xp*`` cells was not
  found.
- The false hold path of trial B lies inside scan_clk and needs a proof. On the final layout before the
  change, every SE pin of the 8,871 SDFH cells and of the 32 clock gates is driven from ``scan_en`` through
  buffers and pairs of inverters only, checked by a script on the DEF. The scan shift simulation loads every
  chain through SI with ``scan_en`` at 1, but no assertion on SE was added to it.
- No capture mode is defined. Paths across trees into D inputs would be real hold paths in a capture cycle
  on scan_clk. The balanced trees make them close to the functional figures, but they are timed in no mode.

Adopted in the flow
-------------------

The flow now balances the trees in shift as in trial B (delay cells stop before the link tree's mean), lets
hold repair use HB1xp67 to HB4xp67 and passes ``-hold_missed_only`` at every stage. The false hold path into
the D inputs of scan flops in shift was not taken: it saves about 90 buffers once the trees are balanced, and
it would lie inside scan_clk with half of its proof written. The sign-off run of the layout built this way
(``signoff_final.rst``) passed slack in every mode and corner without it.

============================== ======================= =======================
Figure                         before (``build/fcp3``) after (``build/fcp4``)
============================== ======================= =======================
hold buffers                   4,865                   1,000
placed cells                   50,688                  46,906
power, leakage                 61.45 mW, 0.94 mW       61.22 mW, 0.93 mW
sign-off setup, hold           +55.9 ps, +4.9 ps       +57.0 ps, +3.5 ps
shift arrival at SS, core/link 442 / 501 / 257 ps      509 / 505 / 515 ps
/mgmt
============================== ======================= =======================

The two layouts also differ in their power grid (``ir_drop.rst``), which does not touch hold.

Release 1.1
-----------

Capture added no hold buffer. Two layouts built from the same placement, one timing the three modes of release
1.0 and one with capture as well, inserted the same buffers and ended in byte-identical DEFs
(``capture.rst``).

The SRAM clock trunk (``core_insertion.rst``) moved the core tree about 20 ps earlier in every mode. The delay
cells ahead of the core test mux's scan input stop before passing the link tree's mean, and the third cell
would have passed it by 0.4 ps, so the core tree now ends 31 ps before the link tree in shift and capture
(520.5 against 551.5 ps at SS on estimates, 487.2 against 508.3 ps on the extraction). The layout took 210 more
hold buffers than release 1.0, on paths between the trees in the two test modes.

A trial stopped the delay cells at the one nearest the link tree's mean instead (``build/fcp5``, core 551.9
and link 551.5 ps on estimates). It took 1,014 hold buffers and met hold in the flow (+7.7 ps in shift at SS),
but on the extraction the core tree came 13 ps after the link tree, and further after it on the sign-off
command's own extraction. Sign-off hold missed by 6.1 ps in shift and capture at SS:

.. code-block:: text

   fail hold/shift/SS: -0.006085 ns (at least 0), u_cfg_cross.ack_toggle$_SDFFE_PP0P_/QN to
   u_cfg_cross.u_ack_sync.u_stage0/D; 1 of 18923 endpoints miss, by 0.006085 ns in all

The path runs from a link tree register into a core tree synchronizer, and the flow, timing on its own
extraction, saw no miss there. The trial was not adopted, and the stop before the link tree's mean stays.

Hold buffers by stage, and the flow's figures on the extraction (slack in ps):

================================== ===================== ===================== =====================
Figure                             release 1.0           release 1.1           nearest cell, trial
                                   (``build/fcp4``)      (``build/fcp``)       (``build/fcp5``)
================================== ===================== ===================== =====================
hold buffers, clock tree stage     776                   920                   859
hold buffers, global route         185                   290                   123
hold buffers, ECO stage            39                    0                     32
hold buffers in all                1,000                 1,210                 1,014
placed cells                       46,906                47,080                46,886
setup, func64 and func32 at SS     +48.4                 +21.7                 +48.6
hold, func64 and func32 at FF      +5.1                  +4.2                  +5.1
hold, shift and capture at SS      +10.5                 +4.7                  +7.7
hold, shift and capture at FF      +5.1                  +3.9                  +5.1
core tree in shift at SS           508.5                 487.2                 521.8
link tree in shift at SS           504.5                 508.3                 508.6
mgmt tree in shift at SS           514.8                 514.6                 549.5
sign-off hold, worst               +3.5                  +3.4 (``so_b1``)      -6.1 (shift, SS)
================================== ===================== ===================== =====================

The 1.0 layout had no capture mode; its shift figures stand for both test modes. The flow's setup figure of the
release 1.1 layout comes from one core path whose launch and capture hang on different leaves, and sign-off
read +42.8 ps there (``so_b1``). Its full sign-off figures and power are in ``signoff_release11.rst``.
