# Satinwood-FCP layout settings

# Design and files
set design fcp_top
set platform_dir $::env(FCP_PLATFORM)
set build_dir $::env(FCP_BUILD_DIR)
set threads $::env(FCP_THREADS)
set vt_list {R L SL}
set macros {fakeram7_256x256 fakeram7_256x32 fakeram7_64x28}
set main_mode func64

# Floorplan
set core_utilization 0.53
set outline_ratio 2.2
set core_margin 1.08
set keepout_share 0.25
set keepout_layers {M1 M2 M3 M4 M5}
set bank_channel 12.0
set center_column 28.0
set macro_halo 1.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set xbar_pin_pitch 0.384
set link_clock_width 8.0
set link_clock_height 4.05

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_pitch 0.54
set supply_pin_layer M9

# Scan
set scan_chain_max 2000
set scan_domains {core core_clk link lnk64_clk mgmt mgmt_clk}
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}

# Placement
set place_density 0.60
set repair_setup_margin 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}
set kept_cells {u_*tmux.* u_rate_mux.u_gate* u_rate_mux.u_out_nand u_rate_mux.u_clk*_inv}
