First full sign-off run
=======================

The first full pass on the final RTL (commit ``8d90318``) ran ``make gds picture`` in ``build/fcp`` (clock trees,
routing, fill, finish and GDS in about 15 minutes at four threads), then ``signoff run signoff/fcp.toml
--record``. The clock tree script was changed after this layout was built and before it was committed in
``c6e3593``, so a rebuild from the committed scripts can differ in the rate mux's clock buffers.

The timing of every mode and corner is met on the routed layout, and so are placement, routing, the grid, the
macros and every function check. What failed has three causes.

.. code-block:: text

   PASS  slack        69 of 69 items passed, 889 s
   PASS  corners      14 of 14 items passed, 891 s
   PASS  routing      6 of 6 items passed, 846 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  macros       15 of 15 items passed, 189 s
   PASS  bench        19 of 19 items passed, 321 s
   PASS  coverage     3 of 3 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 1501 s
   PASS  constrained  26 of 26 items passed, 2654 s
   PASS  clocks       27 of 27 items passed, 2655 s
   PASS  exceptions   3 of 3 items passed, 2655 s
   PASS  sdc          36 of 36 items passed, 2656 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL fcp (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
   drc, lvs, parasitics, electrical
   ERROR rtl          0 of 1 items passed, 24 s
           error run: yosys exited with 1: .../layout/final.v:206496: ERROR: Cannot add cell `\lnk32_clk_rate'
           because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 881 s
           fail SS: 2 of 51499 loaded nets have no or partial parasitics (unrouted or open?): lnk32_clk_rate, lnk64_clk_rate
   FAIL  electrical   18 of 19 items passed, 881 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: lnk_rate_sel, scan_in[7]
   FAIL  lvs          1 of 3 items passed, 245 s
           fail gds/cells: 141922 cells differ between the GDS and the database: FILLER_101_1000 (DECAPx6_ASAP7_75t_R)
           is not at its place in the GDS, ...
   FAIL  drc          2 of 33 items passed, 1482 s

First, the clock tree script drives the rate mux's flops through two buffers whose instances and nets share a
name (``lnk32_clk_rate``, ``lnk64_clk_rate``). The netlist reader refuses the clash, so the equivalence,
structure, crossing, power, IR and final gate-simulation checks stop before they run, and the two nets are left
without routing after the script reconnects them. The same checks passed on the placed layout (structure 7 of 7,
crossings 11 of 11, gate simulation 24 of 24, equivalence proved). The fix is to give the buffers names of their
own and to reconnect them before global routing.

Second, the GDS stream leaves out the fill and decap cells that the database holds, so DRC and LVS compare
against a different layout (ACTIVE spacing and latch-up markers where rows are empty). The stream must take the
fill cells of every threshold.

Third, the router leaves one M4 spacing marker between the next-cell and free-list SRAMs, which the floorplan
places one site (0.064 um) apart against 0.072 um of wide-metal spacing; two sites are needed.

============================= =====================================
Figure (SS unless named)      Routed layout
============================= =====================================
Setup slack, sign-off         +47.9 ps (flow's own report +33.8 ps)
Hold slack, sign-off          +8.4 ps
Core insertion delay, skew    357.7 ps, 23.3 ps
Link insertion delay, skew    413.3 ps, 14.9 ps
Standard cells (fill aside)   49,783 with taps and buffers
Utilization                   57.6%
SLVT share                    3.45%
============================= =====================================
