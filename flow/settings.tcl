# Satinwood-FCP layout settings

# Design and files
set design fcp_top
set platform_dir $::env(FCP_PLATFORM)
set build_dir $::env(FCP_BUILD_DIR)
set threads $::env(FCP_THREADS)
set vt_list {R L SL}
set macros {fakeram7_256x256 fakeram7_256x32 fakeram7_64x28}
set main_mode func64

# Modes the flow times and repairs, and those in which scan_clk drives every root
set modes {func64 func32 shift capture}
set test_modes {shift capture}

# Floorplan. The outline is fixed in rows and sites, so that a later synthesis run cannot move it. It was
# derived once from the netlist synthesized at RTL freeze, as the physical design page shows: 53% of the core
# to the cells before scan and the seven SRAMs, a 2.2:1 die around a 1.08 um margin, which gave 459 rows of
# 0.27 um and 5,097 sites of 0.054 um, a die of 277.40 x 126.09 um.
set core_utilization 0.53
set outline_ratio 2.2
set core_margin 1.08
set core_rows 459
set core_sites 5097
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

# Timing repair. The bar on *xp* cells also takes out the kit's hold cells, which hold repair may use.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
