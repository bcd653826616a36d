Integration notes
=================

Satinwood-FCP is one flat hardened block, ``fcp_top``, placed once per switch port between the port's PCS and
the crossbar. This page lists what the chip level must provide and what it receives. The ports and their
behaviour are in the interface page.

Clocks
------

========== =========== ======================================= =========================================
Clock      Period      Source                                  Insertion delay planned at SS (mean)
========== =========== ======================================= =========================================
core_clk   941.18 ps   chip PLL, north pin                     350 ps to the core flip-flops
lnk64_clk  2,352.9 ps  SerDes word clock, west pin             420 ps through the rate and test muxes
lnk32_clk  4,705.9 ps  SerDes word clock, west pin             420 ps through the rate and test muxes
mgmt_clk   8 ns        management processor, north pin         not balanced to any other clock
scan_clk   10 ns       test pin, north                         every root in shift
========== =========== ======================================= =========================================

All functional clocks are asynchronous to each other. Both link clocks must run whenever ``rst_lnk_n`` is high,
including during a rate switch. Duty-cycle distortion from the link clock pins to the block's link root is held
to 5 ps, so a 425 MHz clock with 1,176.5 ps phases at the pins keeps the 1.17 ns floor at the root; the chip
level must deliver those phases at the pins.

Resets
------

Each domain has its own active-low reset pin, taken asynchronously. Hold each pin low for at least 100 ns with
every clock running, so that both sides of every crossing are in reset together. At power-on assert all three
together: the rate mux is reset only while ``rst_core_n`` and ``rst_lnk_n`` are both low, and then runs the link
root from ``lnk64_clk``.

Port timing
-----------

The block's constraints assume the budgets below, counted from the mean clock arrival at the block's port
registers.

============== ==================== ======================================================================
Ports          Budget outside       Note
============== ==================== ======================================================================
``lnk_*``      40% of the link      the PCS is adjacent on the west edge; 941 ps at 425 MHz, 1,882 ps at
               period, in and out   212.5 MHz
``xbar_*``     470 ps in and out    the crossbar is across the die; ``xbar_ready`` feeds the output
                                    register directly
``reg_*``      3.6 ns in and out    management clock
============== ==================== ======================================================================

``lnk_rate_sel`` is asynchronous and ``lnk_rate_busy`` is a combinational function of it and of a link-domain
register; synchronize ``lnk_rate_busy`` in the PCS.

Port rules
----------

The PCS must keep these rules, which the block relies on:

- From the cycle in which it changes ``lnk_rate_sel`` until ``lnk_rate_busy`` is 0 again, make no transfer:
  ignore ``lnk_rdy_req`` and ``lnk_tx_credit``, hold ``lnk_rdy_ack``, ``lnk_tx_start`` and ``lnk_reset_done``
  at 0, and keep ``lnk_rx_valid`` at 0.
- Advertise a login BB_Credit of 0 on every lane, perform a Link Reset when ``lnk_reset_req`` is 1, hold
  ``lnk_rdy_ack`` at 0 from sending LR or LRR until the Link Reset completes, pulse ``lnk_reset_done`` at every
  completion, and space the pulses at least 32 link cycles apart.
- The crossbar must lower ``xbar_lane_ready[i]`` while it still has room for 16 beats of lane i.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty timing views per corner, the netlist, the SPEF per
corner and the three mode constraint sets into ``build/fcp/views``. The views are built from the committed
scripts and are not committed.
