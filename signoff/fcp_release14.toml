# Satinwood-FCP sign-off configuration of release 1.5, the 1,062.5 MHz grade laid out anew

include = "signoff/fcp.limits.toml"
design = "$design"

# The sources of both grades (the frozen RTL with the patches of ECO 1, ECO 2 and the repairs of releases 1.4 and
# 1.5), synthesized and laid out anew at the core clock of 941.18 ps. The names are kept from release 1.4.
[vars]
design = "build/fcp_release14/design.json"
build = "build/fcp_release14"

[files]
synth = "$build/1_synth.v"
def = "$build/6_2_eco.def"
gds = "$build/6_2_eco.gds"

# The grade is a drop-in for release 1.2: same ports, pins and their order, outline and power mesh
[frozen]
start = "build/fcp_eco1/6_3_eco1.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# The ECOs' runs: ECO 1's frame FIFO entries in adjacent core cycles and grant race, ECO 2's backlog release and
# ENABLE at the free list's load, the repairs' runs of the link path, the rate mux and the crossbar output, and
# the runs of the forwarder's held writes and late closing writes
[[extra_bench]]
top = "fcp_tb"
files = ["$build/src/tb/fcp_tb_pkg.sv", "$build/src/tb/fcp_tb_scoreboard.sv",
         "$build/src/tb/fcp_tb_partner.sv", "$build/src/tb/fcp_tb_transmitter.sv",
         "$build/src/tb/fcp_tb_xbar.sv", "$build/src/tb/fcp_tb_regs.sv",
         "$build/src/tb/fcp_tb_checkers.sv", "$build/src/tb/fcp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=adjacent_bb_scs +core_ps=1250", "+test=adjacent_link_reset +core_ps=1250",
            "+test=adjacent_first_beats +core_ps=2500", "+test=grant_race",
            "+test=backlog_release +release_ps=6250", "+test=backlog_release +release_ps=9000",
            "+test=enable_at_load", "+test=enable_in_traffic",
            "+test=dense_markers", "+test=dense_frames", "+test=dense_cuts", "+test=rate_reverse",
            "+test=short_frames", "+test=unit_backlog", "+test=cut_latency",
            "+test=unit_slots", "+test=queued_short"]

[[mode]]
name = "func64"
sdc = ["constraints/release14/func64.sdc"]

[[mode]]
name = "func32"
sdc = ["constraints/release14/func32.sdc"]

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

# Busy reads each link clock's request through a twin of the request register, beside the select's synchronizer
[[crossing]]
scheme = "other"
from = ["lnk_rate_sel", "u_rate_mux.u_en32", "u_rate_mux.u_en64", "u_rate_mux.u_taken32", "u_rate_mux.u_taken64"]
to = ["u_rate_mux.u_taken64", "u_rate_mux.u_taken32"]
reason = "each request register has a twin that takes the same input at the same edge for lnk_rate_busy alone, because the request register is the first stage of the select's synchronizer and feeds its enable register only; the twin feeds no register, only lnk_rate_busy, which the port synchronizes"

[[crossing]]
scheme = "other"
from = ["u_rate_mux.u_taken64", "u_rate_mux.u_taken32", "u_rate_mux.u_en64", "u_rate_mux.u_en32"]
to = ["lnk_rate_busy"]
reason = "lnk_rate_busy is an asynchronous status output that the port synchronizes, a NOR of two AND terms of single registers and the select, which disagree on five of their six inputs so that it moves at most once for a change of one"

# Break before make on the requests as well: a request's twin holds the other clock's request off
[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.u_taken32", "u_rate_mux.u_taken64"]
to = ["u_rate_mux.u_req64", "u_rate_mux.u_req32"]
gated_by = ["lnk_rate_sel", "u_rate_mux.u_en32", "u_rate_mux.u_en64"]
reason = "each request's twin enters the other clock's request register beside that clock's enable, so that a request taken just before the select returns keeps the other clock off; the request register and the enable register synchronize it"

[[crossing]]
scheme = "synchroniser"
from = ["lnk_rate_sel"]
to = ["u_rate_mux.u_req64", "u_rate_mux.u_req32"]
gated_by = ["u_rate_mux.u_en32", "u_rate_mux.u_en64", "u_rate_mux.u_taken32", "u_rate_mux.u_taken64"]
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
gated_by = ["lnk_rate_sel", "u_rate_mux.u_taken32", "u_rate_mux.u_taken64"]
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
