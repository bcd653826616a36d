Layout of the 1,200 MHz grade
=============================

The grade's layout is ``make fcp1200-layout`` in ``build/fcp1200``: release 1.2's sources with the grade's
read-ahead patch, synthesized at 833.33 ps to RVT and LVT, the base floorplan with release 1.2's pins and link
clock stage put back, the grade's placement, spare cells and clock trees, and the base grade's routing, finish
and timing ECO. Four layouts decided it, in this order.

============ ======================================================== ==========================================
Layout       What it was                                              What it showed
============ ======================================================== ==========================================
trial 1      release 1.2's RTL, the base grade's clock tree script,   every class met at placement; core tree
             no spares (``build/g1200_t1``)                           388 ps on the estimate, 373.1 ps
                                                                      extracted; sign-off found a chain ending
                                                                      on a first synchronizer stage
trial 3      trial 1's placement with LVT tree buffers and the        core 367.8 ps and link 441.4 ps on the
             trimmed root (``build/g1200_t3``)                        estimate, 600 hold buffers
layout 1     the patched RTL, the grade's scripts, spares after       sign-off: 29 checks passed, the record
             global placement                                         check had no row yet; the core tree's
                                                                      root buffer 27.9 um from a spare group
layout 2     as layout 1, with spare groups added after the clock     adopted
             trees for cells beyond reach
============ ======================================================== ==========================================

Setup by class
--------------

``make fcp1200-classes`` reports the worst setup path into each class in ``func64`` at SS. The first column is
release 1.2's final layout on the flow's extraction (the same script with the base grade's constraints), the
second that column less the 104.6 ps that every core path loses at 833.33 ps, as the physical design page derives
it. The grade's columns are layout 2.

===================== ============ ============= ================== ==================
Class                 Release 1.2  Release 1.2's  Grade, placement   Grade, final
                                   cells at 833   (estimated wires)  (extracted)
===================== ============ ============= ================== ==================
BB_SCs recovery       +40.2 ps     -64.4 ps      +75.9 ps           +46.7 ps
Credit loop           +51.4 ps     -53.2 ps      +74.7 ps           +33.7 ps
Pair registers        +180.3 ps    +75.7 ps      +222.0 ps          +110.1 ps
Bank inputs           +82.3 ps     -22.3 ps      +69.9 ps           +67.7 ps
Crossbar inputs       +59.0 ps     -45.6 ps      +77.0 ps           +31.0 ps
Crossbar outputs      +91.0 ps     -13.6 ps      +112.2 ps          +81.3 ps
Worst path            +21.7 ps     -82.9 ps      +50.3 ps           +31.0 ps
===================== ============ ============= ================== ==================

The worst path of each class, by ``flow/fcp1200/classes.tcl`` in func64 at SS: before, on release 1.2's final
layout with the base grade's constraints (``make grade-classes BUILD=build/fcp_eco1 FCP_STAGE=6_3_eco1``; at
833.33 ps each slack would be 104.6 ps less); at the grade's placement, before routing; and on the grade's final
layout (``make fcp1200-classes``). All three were run again on the release 2.0 clone (``runs/release.rst``) and
gave the figures and paths below. Slack in ps, then logic depth, start and end.

.. code-block:: text

   recovery     release 1.2   40.2  30 levels  u_rst_core_core.u_stage3                 -> u_credit_mgr.recover_lost[3]
                placement     75.9  23 levels  u_frame_fifo.rd_bin[1]                   -> u_credit_mgr.recover_lost[0]
                final         46.7  26 levels  u_datapath.u_packer.frame_lane[1]        -> u_credit_mgr.recover_count[0]
   credit_loop  release 1.2   51.4  27 levels  u_datapath.u_forward.rel_lane[3]         -> u_credit_mgr.load[5]
                placement     74.7  18 levels  u_datapath.u_forward.rel_valid           -> u_credit_mgr.load[23]
                final         33.7  22 levels  u_datapath.u_forward.rel_lane[2]         -> u_credit_mgr.load[23]
   pair_select  release 1.2  180.3  14 levels  u_datapath.u_xbar_out.pair_select[1]     -> u_datapath.u_xbar_out.pair_data[1][131]
                placement    222.0   7 levels  u_datapath.u_xbar_out.pair_select[1]     -> u_datapath.u_xbar_out.pair_data[1][132]
                final        110.1  15 levels  u_datapath.u_xbar_out.pair_select[1]     -> u_datapath.u_xbar_out.pair_data[1][222]
   bank_inputs  release 1.2   82.3  20 levels  u_datapath.u_xbar_out.skid_count[0]      -> u_bank1.u_macro/ce_in
                placement     69.9  16 levels  u_datapath.u_xbar_out.skid_count[1]      -> u_bank3.u_macro/ce_in
                final         67.7  23 levels  u_datapath.u_xbar_out.ahead_info[0][0]   -> u_bank1.u_macro/ce_in
   xbar_inputs  release 1.2   59.0   7 levels  xbar_ready                               -> u_datapath.u_xbar_out.out_info[8]
                placement     77.0   5 levels  xbar_ready                               -> u_datapath.u_xbar_out.out_info[0]
                final         31.0   6 levels  xbar_ready                               -> u_datapath.u_xbar_out.out_info[9]
   xbar_outputs release 1.2   91.0  11 levels  u_datapath.u_xbar_out.out_info[9]        -> xbar_lane[2]
                placement    112.2   3 levels  u_datapath.u_xbar_out.xbar_data[22]      -> xbar_data[22]
                final         81.3  12 levels  u_datapath.u_xbar_out.xbar_data[5]       -> xbar_data[5]
   worst        release 1.2   21.7             u_datapath.u_forward.fetch_ptr[9][0]     -> u_datapath.u_forward.following_eligible[9]
                placement     50.3             u_datapath.u_forward.grant_hot[13]       -> u_datapath.u_forward.desc_rd_addr[0]
                final         31.0             xbar_ready                               -> u_datapath.u_xbar_out.out_info[9]

The levels count every cell on the path, buffers included. What took each class from release 1.2's cells at
833.33 ps to a met path is the same for all: synthesis for the grade's clock gave shallower cones (the recovery
path from 30 to 23 levels at placement, the credit loop from 27 to 18), and the placement's repair passes sized
them, with SLVT barred in the first pass; routing, the clock trees and hold repair then took back 2 to 112 ps
of each class's placement slack. The release 1.2 paths are those of its own netlist, so a start point can differ
between the columns (the recovery path of release 1.2 starts at the core reset synchronizer).

Synthesis for the grade's own clock closed every named class. It met 833 ps with 3 ps to spare on its own
estimate, with 40,962 cells (release 1.2's synthesis had 41,284 at 941 ps). Timing-driven global placement and the
two repair passes then left every class 70 ps or more positive at placement, so none of the plan's further levers
(placing the read side beside the credit manager, weighting the loop's nets, skew) was needed, and no retiming
patch was made. On the final layout the worst path is the crossbar input ``xbar_ready`` into the output stage's
``out_info`` register, at +31.0 ps, in the 338 ps that the crossbar's budget leaves inside the block. The read-ahead
patch's new state appears as the start of the worst bank input path (``ahead_info[0][0]`` into ``ce_in``), at
+67.7 ps. The SRAM figures rest on the typical-only view with its 10% derate and are estimates.

Clock trees
-----------

Built of RVT buffers by the base grade's script, the core tree came to 388 ps on trial 1's placement estimate
before any root buffer, and 373.1 ps once extracted: 23 ps over the plan, beyond the 12.5 ps tolerance. Built of
LVT buffers, it came to 277 to 329 ps, and root buffers then brought it to its aim. Each root buffer moved the mean
by about 31 ps, so the grade's script trims with the cell of the buffer next to the test mux.

====================================== ========== ========== ========== ==========
Figure at SS, ps                       Trial 1    Layout 1   Layout 2   Target
====================================== ========== ========== ========== ==========
Core mean, estimate at the tree stage  387.9      368.4      368.4      aim 370
Core mean, final extraction            373.1      352.5      353.1      350 +- 12.5
Link mean (64GFC), final extraction    408.0      428.0      428.2      420 -8/+35.3
Core skew, final extraction            24.5       13.9       14.3       80
====================================== ========== ========== ========== ==========

On the final extraction the trees came 15.3 ps (core) and 14.2 ps (link) earlier than on the tree stage's
estimate, against the 20 to 22 ps of the base grade, so both land a few picoseconds over their plans and inside
their windows. The sign-off run's own arrivals are in ``runs/fcp1200_signoff.rst``. The link input stage, rate
mux and link test mux are release 1.2's cell for cell (``make check-link-stage``), and their duty-cycle distortion
at SS is 1.44 ps for ``lnk64_clk`` and 3.78 ps for ``lnk32_clk`` (release 1.2: 1.50 and 3.81 ps).

Hold
----

The grade takes 481 hold buffers, against 1,210 in release 1.2: 401 at the clock tree stage and the rest in
repair on the global routes and in the timing ECO. The two layouts' trees were not compared path by path, so the
difference is recorded and not explained. The routed layout missed hold in shift and capture by 9.9 ps at SS and
1.4 ps at FF on the path from ``scan_in[7]`` through its port buffer to the first flop of chain 7. The timing ECO
stage padded 15 ends and left hold at +11.4 ps in
shift at SS and +5.2 ps at FF in every mode. Trial 1 had shown the same path 3.4 ps short at sign-off while the
flow read +5.2 ps, so the stage's 5 ps margin is the one thing that stands between the two, and the sign-off run of
layout 2 decides it.

Threshold mix and size
----------------------

=============================== ====================== ======================
Figure (final DEF)              Release 1.2            1,200 MHz grade
=============================== ====================== ======================
Standard cells (no taps, fill)  47,124                 46,903
of them RVT                     41,740                 41,027
of them LVT                     4,005                  4,400
of them SLVT                    1,379 (2.93%)          1,476 (3.15%)
Hold buffers                    1,210                  481
Spare cells                     none                   1,046 in 99 groups
=============================== ====================== ======================

SLVT comes from layout repair alone: synthesis used RVT and LVT, and the first repair pass at placement ran with
SLVT barred. ``make check-slvt`` counts it against the specification's 32% (its figure, which counts the cells as
the check defines them, is in ``runs/fcp1200_signoff.rst``).

Spare cells
-----------

The 99 groups (56 with LVT and SLVT gates) hold 1,046 cells, 2.23% of the layout's cells, a little over the plan's
1 to 2%, because the groups around the control cones are about 10 um apart. Global placement added 97 groups and
the clock tree stage 2, for cells that the trees and repair had placed beyond reach. ``make check-spares`` on the
final DEF:

.. code-block:: text

   check_spares: 45857 logic cells, largest distance to a group 21.68 um at _58323_ (group 62, limit 25 um)
   check_spares: 2286 cone registers, largest distance to a fast group 8.77 um at u_datapath.u_forward.ahead[12][0][0]$_DFF_P_ (group 14, limit 10 um)
   check_spares: PASS

Layout 1 had only the first 97 groups, and ``clkbuf_0__10233_``, the core tree's root buffer, stood 27.9 um from
the nearest one. The clock tree stage now adds a group
for every cell beyond 24 um.
