# Satinwood-FCP crossings and asynchronous ports, 1,200 MHz grade

# Each bound is one core period from the launching edge, with clock latency left out. Each bounded endpoint
# also drops its hold check, because the two clocks have no fixed phase.
set crossing_bound 833.33

# Find the registers that a clock reaches once case analysis has blocked the idle branch of each clock mux
proc fcp_clock_registers {clock} {
  set cells {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach found [get_property $pin clocks] {
      if {[get_name $found] eq $clock} {
        lappend cells [$pin instance]
        break
      }
    }
  }
  return $cells
}

# Find the pins of one clock's registers that registers of another clock reach
proc fcp_crossing_ends {launch capture} {
  set sources [fcp_clock_registers $launch]
  if {![llength $sources]} {
    return {}
  }
  set captured {}
  foreach cell [fcp_clock_registers $capture] {
    dict set captured [get_full_name $cell] 1
  }
  set ends {}
  foreach pin [get_fanout -from [get_pins -of_objects $sources -filter "direction == output"] -endpoints_only -flat] {
    if {![get_property $pin is_port] && [dict exists $captured [get_full_name [$pin instance]]]} {
      lappend ends $pin
    }
  }
  return $ends
}

# Bound every register path between the clocks of the mode: Gray pointers into synchronizer first stages,
# FIFO words read by the other side, register handshake data and the rate mux requests.
foreach launch $::fcp_crossing_clocks {
  foreach capture $::fcp_crossing_clocks {
    if {$launch eq $capture} {
      continue
    }
    set ends [fcp_crossing_ends $launch $capture]
    if {![llength $ends]} {
      continue
    }
    puts "crossing $launch to $capture: [llength $ends] pins"
    # Asynchronous clocks: bound the crossing and drop its hold check
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to $ends
    set_false_path -hold -from [get_clocks $launch] -to $ends
  }
}

# Asynchronous ports carry a zero delay on a clock of their own domain only so that the timer follows their
# paths; the bound below is what constrains them.
if {$::fcp_mode in {shift capture}} {
  set reset_clocks {rst_core_n scan_clk rst_lnk_n scan_clk rst_mgmt_n scan_clk}
  set rate_clock scan_clk
} else {
  set reset_clocks [list rst_core_n core_clk rst_lnk_n $::fcp_link_clock rst_mgmt_n mgmt_clk]
  set rate_clock $::fcp_link_clock
}

# Reset pins are asserted asynchronously and reach only the reset synchronizers' clear and preset pins and
# the rate mux, so they are bounded like a crossing.
foreach {port clock} $reset_clocks {
  set_input_delay 0 -clock $clock [get_ports $port]
}
set reset_ports [get_ports {rst_core_n rst_lnk_n rst_mgmt_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# lnk_rate_sel is asynchronous and is synchronized on each link clock inside the rate mux.
set_input_delay 0 -clock $rate_clock [get_ports lnk_rate_sel]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports lnk_rate_sel]
set_false_path -hold -from [get_ports lnk_rate_sel]

# lnk_rate_busy follows lnk_rate_sel and the enables of both link clocks, so the port sees it as asynchronous.
set_output_delay 0 -clock $rate_clock [get_ports lnk_rate_busy]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports lnk_rate_busy]
set_false_path -hold -to [get_ports lnk_rate_busy]

# In the functional modes the scan outputs follow functional flops and only the tester reads them, on
# scan_clk, so they are bounded like a crossing. In shift and capture they are ports on scan_clk.
if {$::fcp_mode ni {shift capture}} {
  set_output_delay 0 -clock scan_clk [get_ports scan_out*]
  set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
