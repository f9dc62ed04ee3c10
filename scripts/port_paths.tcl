# write_port_paths CHANNEL: the worst max and min path through each port that is not a clock
# source, one tab-separated line each, with its slack in ns, whether a clock or an exception
# bounds it, the launch and capture clocks and the endpoint
proc write_port_paths {channel} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_full_name [get_property $clock sources]]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set through "-from"
    } elseif {$direction eq "output"} {
      set through "-to"
    } else {
      continue
    }
    foreach side {max min} {
      set ends [find_timing_paths $through $port -path_delay $side]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      set bound [expr {[$end is_path_delay] ? "exception" : "clock"}]
      set launch [get_property $end startpoint_clock]
      set capture [$end target_clk]
      set clocks [lmap clock [list $launch $capture] { expr {$clock in {NULL {}} ? "-" : [get_full_name $clock]} }]
      puts $channel "port\t$name\t$side\t[ns [$end slack]]\t$bound\t[join $clocks \t]\t[get_full_name [$end pin]]"
    }
  }
}

# slack in ns; the timer's own commands give seconds
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}
