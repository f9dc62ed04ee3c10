source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UNIT_DATABASE) $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_slice\[\d\]\.} $name]} {
    return slice
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return [string range $unit 2 end]
  }
  return port
}

# stage delays of one path
# A stage is a cell arc and the net that it drives. The wire share is the net delay against the
# whole data path, and the fanout figure is the largest load count on the path.
proc path_stages {path_end} {
  set stages {}
  set previous_arrival ""
  set previous_pin ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne ""} {
      lappend stages [list $previous_pin [get_full_name $pin] [expr {$arrival - $previous_arrival}] \
        [get_property $pin direction]]
    }
    set previous_arrival $arrival
    set previous_pin [get_full_name $pin]
  }
  return $stages
}

proc fanout_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# a port start counts from the mean arrival, so it has no clock arrival of its own
proc clock_arrival {pin which} {
  if {$pin eq "" || [catch {get_property $pin is_port} port] || $port} {
    return ""
  }
  get_property $pin arrival_${which}_rise
}

# cause of one failing path
# gate: the enable of a clock gate, whose clock pin lies ahead of the leaves; clock: the path would
# meet with launch and capture clocks equal; fanout: drivers of 16 loads or more take a quarter of
# the data path; wire: nets take a third of it; otherwise logic depth.
proc cause_of {path_end stages} {
  set end [get_full_name [get_property $path_end endpoint]]
  set start_pin [get_property $path_end startpoint]
  set data 0.0
  set wire 0.0
  set fanout_delay 0.0
  set depth 0
  set widest 0
  foreach stage $stages {
    lassign $stage from to delay direction
    set data [expr {$data + $delay}]
    if {$direction eq "input"} {
      set wire [expr {$wire + $delay}]
    } else {
      incr depth
      set loads [fanout_of $to]
      if {$loads > $widest} {
        set widest $loads
      }
      if {$loads >= 16} {
        set fanout_delay [expr {$fanout_delay + $delay}]
      }
    }
  }
  set skew 0.0
  set launch [clock_arrival $start_pin max]
  set capture [clock_arrival [get_property $path_end endpoint_clock_pin] max]
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {$launch - $capture}]
  }
  set figures [list $data $wire $depth $widest $skew]
  if {[regexp {/GATE$} $end]} {
    return [list gate {*}$figures]
  }
  if {[get_property $path_end slack] + $skew >= 0.0} {
    return [list clock {*}$figures]
  }
  if {$data > 0 && $fanout_delay >= 0.25 * $data} {
    return [list fanout {*}$figures]
  }
  if {$data > 0 && $wire >= 0.33 * $data} {
    return [list wire {*}$figures]
  }
  return [list depth {*}$figures]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
puts "failing: [llength $paths] setup endpoints with negative slack"

# failing endpoints by unit pair and cause
set classes {}
foreach path_end $paths {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key "[unit_of $start]>[unit_of $end]"
  set slack [get_property $path_end slack]
  set stages [path_stages $path_end]
  set found [cause_of $path_end $stages]
  set cause [lindex $found 0]
  set class "$key $cause"
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $path_end $found]
  }
  lassign [dict get $classes $class] count worst worst_path worst_found
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_path $path_end
    set worst_found $found
  }
  dict set classes $class [list $count $worst $worst_path $worst_found]
}

puts "class: from>to cause endpoints worst_slack data_ns wire_ns depth widest_fanout launch_minus_capture_ns"
set order [lsort -real -index 1 [lmap class [dict keys $classes] {list $class [lindex [dict get $classes $class] 1]}]]
foreach entry $order {
  set class [lindex $entry 0]
  lassign [dict get $classes $class] count worst path_end found
  lassign $found cause data wire depth widest skew
  puts [format "class %-26s %-7s %6d %8.3f %7.3f %7.3f %4d %5d %7.3f" [lindex $class 0] $cause $count $worst \
    $data $wire $depth $widest $skew]
}

# worst path of each class, stage by stage
foreach entry $order {
  set class [lindex $entry 0]
  lassign [dict get $classes $class] count worst path_end found
  puts "worst: $class"
  report_checks -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
    -fields {fanout cap slew} -digits 3
}
