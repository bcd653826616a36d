Duty-cycle distortion of the link clock
=======================================

The link clock passes four NAND stages from its pins to the link root (``u_lnk_tmux.u_out_nand/Y``): the input
NAND of the rate mux, its output NAND, and the two NANDs of the test mux. Rise and fall at the root both come
from two rising and two falling stage outputs, so the stages' own differences mostly cancel.
``make duty-cycle`` (``flow/duty_cycle.tcl``) times both edges from each pin to the root in a session of each
corner, on the final layout's parasitics, and fails when the difference exceeds the specification's 5 ps.

On the first routed layout it failed at SS for ``lnk32_clk``:

.. code-block:: text

   duty cycle lnk64_clk ss: rise 90.25 ps, fall 93.20 ps, distortion 2.95 ps (limit 5.0)
   duty cycle lnk32_clk ss: rise 79.59 ps, fall 84.92 ps, distortion 5.33 ps (limit 5.0)
   duty cycle: FAIL, lnk32_clk at ss: 5.33 ps of distortion, over 5.0 ps

The tree builder had put a root buffer on each link clock pin net (``clkbuf_0_lnk32_clk``,
``clkbuf_0_lnk64_clk``) ahead of the rate mux's input NANDs. A buffer does not invert, so its rise and fall
delays add to the distortion instead of cancelling. The clock tree stage now connects each input NAND straight
to its pin after the build and removes the buffers that drove nothing else. The NANDs then see only the pin
wire and the small rate buffer.

========= ==================== ======================== ========================
Corner    Pin                  Distortion, first route  Distortion, pins direct
========= ==================== ======================== ========================
SS        ``lnk64_clk``        2.95 ps                  1.55 ps
SS        ``lnk32_clk``        5.33 ps                  3.81 ps
TT        ``lnk64_clk``        not run                  0.75 ps
TT        ``lnk32_clk``        not run                  2.14 ps
FF        ``lnk64_clk``        not run                  0.26 ps
FF        ``lnk32_clk``        not run                  1.44 ps
========= ==================== ======================== ========================

The first route stopped at SS, so TT and FF were not timed on it. The second column rests on the placement
of 08:33, which is also a different placement from the first. ``lnk32_clk`` keeps the larger share. Its path
enters the output NAND of the rate mux on pin B, whose rise and fall arcs differ from those of pin A, which
``lnk64_clk`` uses; the cause was not looked into further. The check was also run without the SPEF file and stopped with an error, as it
must.
