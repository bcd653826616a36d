# Synthesis of fcp_top for an ECO

set platform $env(FCP_PLATFORM)
set out $env(FCP_SYNTH_DIR)
set lib_dir $platform/lib/NLDM

# Read the slow corner in every threshold the flow may use
foreach vt $env(FCP_VT_LIST) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
}
foreach macro $env(FCP_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $env(FCP_VT_LIST) {
  set tag [string map {RVT R LVT L SLVT SL} ${vt}VT]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $env(FCP_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Keep scan flops, clock gates, latches and weak cells for later steps
set_dont_use $env(FCP_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $env(FCP_THREADS)

# Keep every register under its own name, stored true, so that equivalence and scan see the RTL's registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design, with any parameter of the top that the make call sets
set parameters {}
foreach parameter $env(FCP_PARAMS) {
  lappend parameters -parameter $parameter
}
read_rtl -top fcp_top {*}$parameters {*}$env(FCP_RTL)
read_sdc -read_dir /opt/signoff -read_dir [pwd] $env(FCP_SDC)

# Build the operators as the frozen release's synthesis built them, where the patched text leaves them alike,
# so that the new netlist stays close to the layout it patches and can be proved against it
set like {}
if {[info exists env(FCP_LIKE)] && $env(FCP_LIKE) ne ""} {
  set like [list -like $env(FCP_LIKE)]
}
synthesize -effort $env(FCP_EFFORT) -stages $out/stages {*}$like
report_choices > $out/choices.txt
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/fcp_top.v
