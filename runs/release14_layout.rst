Layouts of releases 1.4 and 2.1
===============================

Both grades are laid out anew from the same sources by the 1,200 MHz grade's stages (``flow/releases.mk``), at
941.18 ps for release 1.4 and 833.33 ps for release 2.1. The figures below are the flow's own, from the layouts of
the release run at ``29bd14e`` in a clean clone (``6_2_eco.txt`` and the stage reports of each build folder). The
sign-off figures are in ``runs/signoff_release14.rst``.

Trials
------

Release 1.3's sources through the grade's stages at 941.18 ps (``build/trial14``) routed with setup +50.5 ps and
hold +1.9 ps in every scene and a core mean of 356.0 ps at SS, so the grade's flow serves the base grade. The link
path patch alone gave 52,766 cells at placement against 45,651, because the paired frame FIFO has twice the storage
(2,408 link flops against 1,208), and no setup miss at the placement estimate. The first layouts of all repairs
routed with setup +46.0 ps and +24.9 ps and hold +4.2 ps and +2.1 ps, but the link stage had swapped the busy gate
back to release 1.2's XOR (design review K1); they were dropped. The first release run at ``d861f4b`` stopped
release 1.4 at global route:

.. code-block:: text

   Startpoint: u_rate_mux.u_taken32 (rising edge-triggered flip-flop clocked by lnk32_clk)
   Endpoint: u_rate_mux.u_req64 (rising edge-triggered flip-flop clocked by lnk64_clk)
   -186.31   slack (VIOLATED)
   route: setup_func64_ss_wns_ps is -190.6 at global route; detailed routing is not started

The interlock of the rate mux sends each request twin into the other link clock's request register, and in func64
lnk32_clk was not a crossing clock, so the timer took the path as synchronous between coinciding edges. Both
grades' functional modes now bound the paths between the link clocks as crossings (``29bd14e``), and placement met
every mode. The release run at ``29bd14e`` then laid out both grades; its frozen chain stopped because make -j2
started two ECO steps together (fixed in ``a9e252c``), and ``make eco1`` followed by ``make -j2 signoff`` in the
same clone went on from the built layouts.

Adopted layouts
---------------

================================= ================ ================
Figure (flow)                     Release 1.4      Release 2.1
================================= ================ ================
Cells at placement                53,990           54,085
SLVT at placement                 1.6%             1.7%
Setup at global route, func64 SS  +18.8 ps         +17.7 ps
Setup, final, func64/func32 SS    +37.1 ps         +33.3 ps
Setup, final, shift/capture SS    +479.7 ps        +399.9 ps
Hold, final, worst scene          +4.2 ps          +2.1 ps
Core mean insertion at SS         361.2 ps         369.5 ps
Core skew at SS                   16.2 ps          13.2 ps
Link mean insertion at SS, 64GFC  424.2 ps         429.3 ps
Spare cells, groups               924, 88          989, 94
Antenna violations after routing  0                0
================================= ================ ================

The timing ECO stage found every scene met on both and kept the routed layouts. Release 2.1's core mean is 7.0 ps
over the 362.5 ps that half of its 25.0 ps setup uncertainty allows. The tree stage trimmed the core root to
371.2 ps on the placement's wire estimate, aiming 20 ps above the plan, but its second trim, after the later
steps of the stage, found the tree at 379.6 ps and no cell that came closer (``cts.log``), and extraction took it
10 ps lower, to 369.5 ps. A new layout of release 2.1 was not made in the time left, so the miss stands in
``tb/pending``. Release 1.4's 361.2 ps is within its 364.1 ps. The rate mux's twins
and dwell registers hang on the request registers' clock nets (``flow/fcp1200/cts.tcl``), and the link stage keeps
release 1.2's cells on the path to the link root.
