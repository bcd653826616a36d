# Placement repair and detailed placement, 1,200 MHz grade

source flow/load.tcl
read_db $build_dir/3_3_place_global.odb
read_mode $main_mode
set_dont_use $dont_use_cells
foreach pattern $kept_cells {
  set_dont_touch [get_cells $pattern]
}
estimate_parasitics -placement

# Repair slew, load and fan-out, with the scan enable free so that its tree is buffered too
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup with RVT and LVT first, then let SLVT in for the ends that still miss
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $repair_setup_margin
save_stage 3_4_place_repair

detailed_placement
check_placement
save_stage 3_5_place_detail
