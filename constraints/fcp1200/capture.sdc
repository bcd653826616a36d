# Satinwood-FCP 1,200 MHz grade, mode capture: scan_clk on every root, and the scan flops, clock gates and SRAMs take their
# functional inputs for the capture cycle of scan test

set ::fcp_mode capture
set ::fcp_link_clock lnk64_clk
set ::fcp_crossing_clocks {scan_clk lnk64_clk lnk32_clk}

source constraints/fcp1200/fcp_clocks.sdc

# Select scan_clk and capture
set_case_analysis 1 [get_ports test_mode] ;# test mode
set_case_analysis 0 [get_ports scan_en] ;# capture: each scan flop takes its D input, each clock gate follows its enable
set_case_analysis 1 [get_pins {u_core_tmux.u_func_nand/Y u_lnk_tmux.u_func_nand/Y u_mgmt_tmux.u_func_nand/Y}] ;# functional branch of each test mux, constant while test_mode is 1

source constraints/fcp_ports.sdc
source constraints/fcp1200/fcp_crossings.sdc
