# Satinwood-FCP clocks, 1,200 MHz grade

# Core clock, 1,200 MHz (times in ps)
create_clock -name core_clk -period 833.33 [get_ports core_clk]
set_clock_uncertainty -setup 25.00 [get_clocks core_clk]

# Link clocks, 425 MHz and 212.5 MHz
create_clock -name lnk64_clk -period 2352.95 [get_ports lnk64_clk]
create_clock -name lnk32_clk -period 4705.89 [get_ports lnk32_clk]
set_clock_uncertainty -setup 70.59 [get_clocks lnk64_clk]
set_clock_uncertainty -setup 141.18 [get_clocks lnk32_clk]

# Management clock, 125 MHz
create_clock -name mgmt_clk -period 8000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 240 [get_clocks mgmt_clk]

# Scan clock, 100 MHz
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]

# Hold margin
set_clock_uncertainty -hold 8 [all_clocks]

# Set planned insertion delays until the tree is built
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 350 [get_clocks {core_clk mgmt_clk scan_clk}]
  set_clock_latency 420 [get_clocks {lnk64_clk lnk32_clk}]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs take 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]
