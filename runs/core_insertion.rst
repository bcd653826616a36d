Core clock insertion delay
==========================

The final layout of release 1.0 (``build/fcp4``) brought ``core_clk`` to its flip-flops 373.2 ps after the pin at
SS on the extraction, against a plan of 350 ps. The link tree came to 414.9 ps against 420 ps. The physical
design page now holds each tree to half its clock's setup uncertainty (14.1 ps for the core), so the core tree
missed by 9.1 ps.

Cause
-----

The clock path to a typical core flip-flop on the 1.0 layout, at FF on the extraction (``func64``):

.. code-block:: text

     Cap   Slew  Delay   Time   Description
     4.4   44.2   21.1   39.6 ^ u_core_tmux.u_out_nand/Y (NAND2xp5_ASAP7_75t_R)
    33.1   19.7   20.7   60.3 ^ clkbuf_0__09940_/Y (BUFx12f_ASAP7_75t_R)
    23.2   19.8   52.1  112.3 ^ clkbuf_2_1_0__09940_/Y (BUFx12f_ASAP7_75t_R)
    12.8   12.3   21.4  133.7 ^ clkbuf_3_2_0__09940_/Y (BUFx12f_ASAP7_75t_R)

The root buffer stands next to the test mux at the north edge (232.4, 108.3 um), and its two second-level
buffers lie in the south half (199.5, 27.3 and 182.4, 39.7 um), near the centre of the core registers at
(184.9, 39.0 um). The root net also carried the seven SRAM clock branches: the flow hangs each SRAM pin on the
tree net that lets it arrive 70 ps before the registers, and only the root net was early enough. That put
about 80 um of wire along the north edge and seven more loads on the root (200 um of wire on the net in all).

Trials
------

Each trial ran the clock tree stage from the placement of ``build/fcp4`` (``3_5_place_detail.odb``, the same
placement as the final one) and stopped after the SRAM clocks were hung. Mean insertion delay of the core tree
at SS on placement estimates (clock wires as M5), before and after the SRAM branches were connected:

================================================================ =============== ===============
Trial                                                            before SRAMs    after SRAMs
================================================================ =============== ===============
release 1.0 flow, SRAM branches on the root net                  370.0           394.5
test mux output NAND2xp5 to NAND2x2                              379.2           394.2
NAND2x2, SRAM trunk at the SRAMs' centre fed ahead of the root   379.2           467.2
the same, root buffer moved halfway to the second level          359.8           433.4
SRAM trunk beside the root buffer, any net below it allowed      370.0           382.7
the same with NAND2x2                                            379.2           392.0
the same with NAND2x2 and the root moved halfway                 359.8           365.2
SRAM trunk beside the root, root moved halfway, NAND2xp5         443.9           498.9
SRAM trunk beside the root buffer, only the trunk allowed        370.0           372.0
================================================================ =============== ===============

The larger NAND drives the root faster, but its larger input slows the functional NAND ahead of it by as much
(12.6 to 24.1 ps at SS). A trunk fed ahead of the root puts its long wire on the test mux's output. Moved
halfway, the root gains about 10 ps with the larger NAND and loses 74 ps with the small one, which then drives
55 um of wire. Where the SRAM branches may take any net below the root, they move to a second-level net and
slow that level instead. The last row was adopted: the SRAM branches hang on ``sram_clock_trunk``, a BUFx12f
beside the root buffer, and on nothing else. It changes neither the test mux nor the root.

Placement estimates read the clock trees about 21 ps later than the extraction on both layouts, for the core
and the link tree alike (394.5 against 373.2 ps on ``build/fcp4``).

Result
------

The full flow with the change gave, on the extraction (``build/fcp``, the layout of release 1.1):

=================================== ==================== ====================
Figure                              release 1.0          with the SRAM trunk
=================================== ==================== ====================
core tree, mean at SS               373.2 ps             351.9 ps
core tree, mean at FF               204.4 ps             188.7 ps
core tree, sign-off mean at SS      378.2 ps             355.1 ps
root net load at FF                 33.1 fF              22.8 fF
root to second level at FF          52.1 ps              38.0 ps
core skew at SS                     20.7 ps              22.1 ps
link tree, mean at SS               414.9 ps             414.4 ps
SRAM clock pins at SS               268.8 to 290.5 ps    260.8 to 291.8 ps
=================================== ==================== ====================

The SRAM pins arrive at about the same time as before, so they now come 60 to 91 ps before the core registers
rather than 83 to 104 ps. The sign-off mean is the sign-off command's own arrival over the registers on its own
extraction (``signoff --only`` run ``so_b1`` on this layout).

The earlier core tree also moves the core tree earlier in shift and capture, where the delay cells ahead of the
core test mux's scan input stop before the link tree's mean. It now ends 31 ps before the link tree on
estimates (21 ps on the extraction), and the layout takes 1,210 hold buffers against 1,000
(``hold_buffers.rst``).
