# Core clock leaf loads and sink arrivals of a layout, for ECO 2's clock record

source flow/load.tcl
source flow/eco1_report.tcl
source flow/eco2_common.tcl
set layout $::env(FCP_CLOCK_LAYOUT)
load_eco_start $layout.odb $layout.spef

# Write the load of every core clock leaf and the arrival of every core sink at SS
set out [open $::env(FCP_CLOCK_OUT) w]
foreach net [lsort [dict keys [core_leaves]]] {
  puts $out [format "leaf %s %.2f" $net [net_load $net]]
}
dict for {pin latency} [clock_sinks core_clk func64_ss] {
  puts $out [format "sink %s %.1f" [string map {" " "_"} $pin] $latency]
}
close $out
