Scan capture simulation
=======================

Capture was timed and signed off in releases 1.1 and 1.2, but no capture cycle had been simulated. ``make
check-capture`` (``scripts/check_capture.py`` with ``scripts/sim/fcp_capture_tb.sv``) now simulates capture on
the final routed netlist and compares every flop's captured value with a reference that does not come from that
netlist.

How the check works
-------------------

The netlist under test runs from an unknown state with ``test_mode`` at 1, the resets released and the four
functional clocks running, so that the test muxes must keep them off the roots. Each pattern is a random state
for every chain flop and a random value for every functional input, drawn from a fixed seed (20261). It is
shifted into all eight chains on ``scan_clk`` with ``scan_en`` at 1. ``scan_en`` then falls while ``scan_clk`` is
low, exactly one ``scan_clk`` pulse captures, and ``scan_en`` rises again, so that the capture is shifted out
while the next pattern goes in. The inputs are held from the start of a pattern's shift to its capture. Eight
patterns are run, and one more shift unloads the last. The script traces every scan path in the netlist (scan
input of each flop back to the QN of the flop before it, through buffers and inverters), so it knows the
inversion up to each flop, and it fails when the path disagrees with the chain list.

The reference is the synthesized netlist before scan (``1_synth.v``), which has the same register names. Its
registers are replaced by a model whose state the testbench sets. Each pattern's state is loaded directly, the
same inputs are applied, every register takes its next value from D before the edge, and one ``scan_clk`` edge is
applied with ``scan_en`` at 0. The test muxes, the clock gates (the kit's ICG model) and the combinational cells
are those of the synthesized netlist. The SRAM models of ``rtl/macros`` are in the reference too, and their read
data is made unknown before each capture, because a macro holds no data that the reference could know. A
register whose reference value is unknown is counted but not compared. The check fails on any compared bit that
differs (an unknown value in the netlist included), when fewer than 90% of the flop bits are compared, on a
missing file, a line that it cannot read, or a simulator error or time-out.

Resets and the rate mux in test mode
------------------------------------

The check relies on this reading of the RTL. Each reset synchronizer clears its first two registers
asynchronously from its pin, and otherwise shifts a constant 1 through four registers on its domain's clock,
which is ``scan_clk`` in test mode. With the pins held high, four ``scan_clk`` edges after the shift starts every
synchronizer output is 0 (QN of its stages 0 to 3 is 0, 1, 0, 1), so no domain is in reset in capture. The 28
synchronizer registers are on no chain, so the synchronous reset of every register is 0 in every pattern. The
rate mux's four registers are on no chain either and stay on ``lnk64_clk`` and ``lnk32_clk``. They settle on
``lnk_rate_sel`` (``en32`` equal to the pin, ``en64`` its inverse), which the link domain sees through
``u_decoder.u_rate_sync``. The reference loads these 32 registers with their settled values, and the check reads
them in the netlist before every capture and fails if any differs.

Results
-------

Both netlists were checked with ``SIM_THREADS=4`` on the machine's 15 cores, which a sign-off run shared:

================================ ========================= =========================
Figure                           Release 1.2               Release 1.1
================================ ========================= =========================
netlist                          ``fcp_eco1/6_3_eco1.v``   ``fcp/6_2_eco.v``
reference                        ``fcp_eco1/1_synth.v``    ``fcp/1_synth.v``
chain flops, longest chain       8,887, 1,278              8,871, 1,268
patterns                         8                         8
flop bits captured               71,096                    70,968
compared                         66,688 (93.8%)            66,552 (93.8%)
changed by the capture           10,992                    11,642
unknown in the reference         4,408                     4,416
mismatches                       0                         0
registers off the chains settled 32 of 32, every pattern   32 of 32, every pattern
run time, script                 31.9 s                    31.6 s
run time, ``make check-capture`` 33.4 s                    28.7 s
================================ ========================= =========================

Both runs pass. ``make checks-eco1`` was then run on the ECO layout with the check in ``make checks``, and every
check of it passed. The ``make check-capture`` runs had the variables of ``make checks-eco1`` for release 1.2 and
``CHECKS_STAGE=6_2_eco`` for release 1.1, with the work and figure folders moved to a scratch folder. Lines of the
release 1.2 run::

  check_capture: reference: 8919 registers, 32 of them off the chains (reset synchronizers and rate mux), 32 clock gates, 7 macros
  check_capture: reference pattern 4: 8 of 32 clock gates open at the capture edge
  check_capture: reference pattern 5: 0 of 32 clock gates open at the capture edge
    ok   pattern 0 chain 0: 1269 flops, 941 compared (69 changed by the capture), 328 unknown, 0 mismatches
    ok   pattern 0 chain 4: 1246 flops, 1246 compared (263 changed by the capture), 0 unknown, 0 mismatches
  check_capture: capture_ok=1, 8 patterns, 66688 of 71096 flop bits compared (93.8%, 10992 changed by the capture), 4408 unknown, 0 mismatches, written to ...
  check_capture: PASS

Between 0 and 8 of the 32 clock gates are open at a capture edge, so flops behind open and closed gates are both
compared. About one compared bit in six changes at the capture, and the rest are flops that hold.

Every unknown bit is a register that captures a macro's read data, in every pattern on release 1.2:

=========================================== ==================
Registers                                   Unknown per pattern
=========================================== ==================
``u_datapath.u_xbar_out.pair_data``         512
``u_datapath.u_desc_queues.rd_data``        26
``u_datapath.u_forward.entry_data``         8
``u_datapath.u_free_list.cell_next``        about 5
=========================================== ==================

A netlist that the check must refuse
------------------------------------

``make checks-selftest`` ties SE of one scan flop (``u_datapath.u_packer.ev_abort``) to 1, so that the flop takes
its scan input at the capture edge. The check refused the copies of both releases in 7 of the 8 patterns::

    FAIL pattern 0 chain 1: 1273 flops, 1050 compared (156 changed by the capture), 223 unknown, 1 mismatches: u_datapath.u_packer.ev_abort$_SDFF_PP0_ (netlist 0, reference 1)
  check_capture: capture_ok=0, 8 patterns, 66688 of 71096 flop bits compared (93.8%, 10992 changed by the capture), 4408 unknown, 7 mismatches, written to ...
  check_capture: FAIL
  checks-selftest: capture refused, as it must be

The whole self-test passed on the release 1.2 netlist (67 s) and on the release 1.1 placement (62 s). By hand,
a copy of release 1.2 with the core test mux's scan branch tied off (``u_core_tmux.u_scan_nand`` B at 0) was
refused too, in a run of two patterns: the 12 reset synchronizer registers of the core domain never settled,
and every core chain unloaded unknown values.

What the run does not cover
---------------------------

- The simulator runs without delays, so the order of the capture edges is the simulator's event order and not
  the clock arrival. Setup and hold in capture are covered by timing alone.
- The patterns are random and there is no fault model, so no fault coverage is claimed.
- The read data of the macros is never compared, which leaves the paths from the SRAMs into the 551 registers
  above unchecked in capture.
- The resets are released in every pattern, so the synchronous reset terms and the reset synchronizers are not
  exercised. Only one capture pulse is applied, and the outputs at the ports are not observed.
- The reference shares the kit's cell models, the ICG model and the simulator with the netlist under test, so a
  fault in one of those would be in both. The position of each flop in its chain comes from the netlist's scan
  path, which ``make check-scan`` checks separately.
