# Libraries, technology and design loading

source flow/settings.tcl
set_thread_count $threads

# Read the technology and the cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the slow corner
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_list {
  set tag [string map {R RVT L LVT SL SLVT} $vt]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read a mode's constraints
proc read_mode {mode} {
  read_sdc constraints/$mode.sdc
  source $::platform_dir/setRC.tcl
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
  puts "saved $::build_dir/$name.odb, .def and .v"
}
