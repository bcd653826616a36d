# Global placement, 1,200 MHz grade

source flow/load.tcl
read_db $build_dir/2_3_scan_swap.odb
read_mode $main_mode
set_dont_use $dont_use_cells

# Keep the NAND-NAND clock muxes as built, so that rise and fall pass the same stages
foreach pattern $kept_cells {
  set_dont_touch [get_cells $pattern]
}
source flow/fcp1200/pins.tcl
source flow/fcp1200/link_stage.tcl

# Place once for wire length, to order the scan chains
global_placement -density $place_density
save_stage 3_1_place_first

source flow/fcp1200/scan_stitch.tcl
save_stage 3_2_scan_stitch

# Place again for timing, with the chains in
global_placement -timing_driven -density $place_density

# Add the spare cells, then legalize
source flow/fcp1200/spares.tcl
detailed_placement
save_stage 3_3_place_global
