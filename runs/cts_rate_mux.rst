Clock trees balanced to the rate mux's own flops
================================================

The first clock trees were built by ``clock_tree_synthesis`` from the clock pins, on the placement of 07:34
copied into ``build/be`` (15 lanes, 44,665 cells), with a slew of 55 ps and a skew bound of 40 ps at SS. The
tree of ``lnk64_clk`` took in every register that the pin reaches, so the rate mux's request flop
``u_rate_mux.u_req64``, which sits ahead of the rate mux and is clocked straight from the pin, was balanced to the
link flip-flops behind both muxes. The builder put a chain of nine buffers between the pin and that flop, and its
clock arrived at 377 ps instead of about 45 ps. The enable flop behind ``u_clk64_inv`` got the same delay.

Taking the four rate mux pins off their nets during the build removed the chain, but the core tree then came
out about 80 ps later (426 to 443 ps against 346 to 359 ps), because the builder lets the core tree follow the
earliest sink of the link tree. A tree that starts that late can only be padded, never shortened, so the core
could not reach its planned 350 ps.

``flow/cts.tcl`` now drives each pair of rate mux flops from its pin through a buffer of its own
(``lnk64_clk_rate``, ``lnk32_clk_rate``), names the buffered nets in ``set_cts_config -skip_nets``, and after the
build connects the buffers, and the NAND inputs of the rate mux, straight to the pins again, removing whatever
the builder left ahead of them.

=============================== ===================== ===================== =====================
Build (SS, slew 55 to 60 ps)    core tree             link tree             ``u_req64`` clock
=============================== ===================== ===================== =====================
rate flops on the pins          360 to 375 ps         385 to 424 ps         377 ps
rate flops taken off            426 to 443 ps         410 to 418 ps         (not connected)
rate flops buffered, skipped    346 to 359 ps         339 to 420 ps         45 ps
=============================== ===================== ===================== =====================

The latencies are the builder's own report (CTS-0901) before repair. Why the builder ties the core tree to the
link tree is not known; the runs only show that it does.
