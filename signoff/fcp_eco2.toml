# Satinwood-FCP sign-off configuration of ECO 2 (release 1.3): the three-word read-ahead buffer and the latched
# loaded report, on the release 1.2 layout

include = ["signoff/fcp.limits.toml", "signoff/fcp_eco2_frozen.toml"]
design = "$design"

# The twice-patched sources, their synthesis, and the layout of ECO 2 on the release 1.2 database
[vars]
design = "build/fcp_eco2/src/design.json"
build = "build/fcp_eco2"

[files]
synth = "$build/1_synth.v"
def = "$build/6_4_eco2.def"
gds = "$build/6_4_eco2.gds"

# ECO 2 starts from the final layout of release 1.2, which make rebuilds from the frozen scripts and ECO 1. Its
# [frozen] table, with the new registers and the removed cells by name, is generated from the netlist patch
# into signoff/fcp_eco2_frozen.toml.

# The patch synthesizes to 3,141 cells (280 registers and 2,861 gates of their fan-in cones and of the changed
# endpoints' cones), connects 5,471 nets and removes 1,908 cells (1,906 gates that its cones replace and two
# registers). Repair may add up to half as many cells again, buffers and hold cells, and removes none, because
# the start's cells stay locked. The router may move a neighbour's wire for each net that the patch or its
# repair connects.
[[goal]]
figure = "cells_added"
max = 4700

[[goal]]
figure = "cells_removed"
max = 1908

[[goal]]
figure = "nets_rerouted"
max = 14000

# ECO 1's runs, and ECO 2's: the stored backlog released where release 1.2 drops xbar_valid, the ENABLE write
# swept over the end of the free list's load, and ENABLE written while new cells are taken two cycles apart
[[extra_bench]]
top = "fcp_tb"
files = ["build/fcp_eco2/src/tb/fcp_tb_pkg.sv", "build/fcp_eco2/src/tb/fcp_tb_scoreboard.sv",
         "build/fcp_eco2/src/tb/fcp_tb_partner.sv", "build/fcp_eco2/src/tb/fcp_tb_transmitter.sv",
         "build/fcp_eco2/src/tb/fcp_tb_xbar.sv", "build/fcp_eco2/src/tb/fcp_tb_regs.sv",
         "build/fcp_eco2/src/tb/fcp_tb_checkers.sv", "build/fcp_eco2/src/tb/fcp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=adjacent_bb_scs +core_ps=1250", "+test=adjacent_link_reset +core_ps=1250",
            "+test=adjacent_first_beats +core_ps=2500", "+test=grant_race",
            "+test=backlog_release +release_ps=6250", "+test=backlog_release +release_ps=9000",
            "+test=enable_at_load", "+test=enable_in_traffic"]

[[mode]]
name = "func64"
sdc = ["constraints/func64.sdc"]

[[mode]]
name = "func32"
sdc = ["constraints/func32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# The kit ships no model for this one; the project's own stands in.
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the synthesized netlist has neither"

# The register port ignores the byte offset, and no register field uses these data bits
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reg_addr[1:0] are ignored (word registers) and these reg_wdata bits belong to no register field; see the register map"

# Clock-domain crossings and asynchronous inputs; the first entry that matches a crossing takes it
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
reason = "scan_out carries the last flop of a chain, which means something only in shift, where every chain runs on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["lnk_rate_sel"]
to = ["u_rate_mux.u_req64", "u_rate_mux.u_req32"]
gated_by = ["u_rate_mux.u_en32", "u_rate_mux.u_en64"]
reason = "the asynchronous rate select enters the glitch-free mux through a request register on each link clock; the other clock's enable gates it for break-before-make"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.ack_toggle", "u_cfg_cross.lr_req_core", "u_cfg_cross.req_toggle", "u_credit_fifo.rd_gray", "u_credit_fifo.wr_gray", "u_frame_fifo.rd_gray", "u_frame_fifo.wr_gray", "u_reg_core.ack_toggle", "u_reg_port.req_toggle"]
reason = "Gray-coded FIFO pointers, handshake toggles and the Link Reset request level, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_frame_fifo.g_entry[*].value", "u_credit_fifo.g_entry[*].value"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_wr", "u_reg_port.req_addr", "u_reg_port.req_wdata", "u_reg_core.ack_rdata", "u_cfg_cross.held"]
reason = "handshake data held stable while its toggle crosses, and taken behind the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lnk_n", "rst_mgmt_n"]
modes = ["func64", "func32"]
reason = "each reset pin enters every domain through its own reset synchronizer"

# In capture scan_clk clocks every domain's reset synchronizer, while the reset pins stay asynchronous
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lnk_n", "rst_mgmt_n"]
modes = ["capture"]
reason = "in capture each reset pin still enters every domain through its own reset synchronizer, which scan_clk clocks"

# In capture the rate mux's enables are free: each link clock's enable reaches the other clock's request
# register, and the 32GFC enable reaches the link domain, which scan_clk clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.u_en64", "u_rate_mux.u_en32"]
to = ["u_rate_mux.u_req32", "u_rate_mux.u_req64"]
gated_by = ["lnk_rate_sel"]
modes = ["capture"]
reason = "break-before-make: each clock's enable enters the other clock's request register, the first of the two registers (request, then enable) that synchronize the select on that clock, where it joins the rate select; the functional modes hold both enables by case analysis"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.u_en32"]
to = ["u_decoder.u_rate_sync.u_stage0"]
modes = ["capture"]
reason = "the 32GFC enable reaches the link domain only through the two-register synchronizer u_decoder.u_rate_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lnk_n"]
to = ["u_rate_mux.u_req64", "u_rate_mux.u_req32", "u_rate_mux.u_en64", "u_rate_mux.u_en32"]
reason = "power-on reset of the rate mux, taken only while both pins are low; at release each register's input equals its reset value unless the rate select has changed, and that change is synchronized by the same registers"
