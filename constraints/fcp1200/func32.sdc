# Satinwood-FCP 1,200 MHz grade, mode func32: link at 212.5 MHz

set ::fcp_mode func32
set ::fcp_link_clock lnk32_clk
# Bound the paths between the two link clocks as crossings, since each link clock's request twin gates the
# other clock's request in the rate mux
set ::fcp_crossing_clocks {core_clk lnk32_clk lnk64_clk mgmt_clk}

source constraints/fcp1200/fcp_clocks.sdc

# Select lnk32_clk in the rate mux
set_case_analysis 0 [get_pins u_rate_mux.u_en64/QN] ;# enable of lnk64_clk held off at 32GFC
set_case_analysis 1 [get_pins u_rate_mux.u_en32/QN] ;# enable of lnk32_clk held on at 32GFC
set_case_analysis 1 [get_pins u_rate_mux.u_gate64/Y] ;# NAND of lnk64_clk and its enable, constant while the enable is off

# Hold the test controls off
set_case_analysis 0 [get_ports test_mode] ;# functional mode
set_case_analysis 0 [get_ports scan_en] ;# functional mode
set_case_analysis 0 [get_ports scan_in*] ;# the tester holds the scan inputs outside test
set_case_analysis 1 [get_pins {u_core_tmux.u_scan_nand/Y u_lnk_tmux.u_scan_nand/Y u_mgmt_tmux.u_scan_nand/Y}] ;# scan_clk branch of each test mux, constant while test_mode is 0

source constraints/fcp_ports.sdc
source constraints/fcp1200/fcp_crossings.sdc
