set corner $::env(RSC_CORNER)

# routed netlist and parasitics
# In OpenROAD the cells' LEF is read first, so that the constraints can tell the macros apart.
if {[info commands read_lef] ne ""} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $::env(RSC_LEFS) {
    read_lef $lef
  }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(RSC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RSC_NETLIST)
link_design rsc
read_spef $::env(RSC_SPEF)

# constraints, then the parasitics again for loads set after the first arrival query
set ::clock_tree_built 1
source $::env(RSC_SDC)
read_spef $::env(RSC_SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# slack in ns; the timer's own commands give seconds
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

set result [open $::env(RSC_RESULT) w]
puts $result "worst\tmax\t[ns [sta::worst_slack_cmd max]]"
puts $result "worst\tmin\t[ns [sta::worst_slack_cmd min]]"

# worst path through each port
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
    puts $result "port\t$name\t$side\t[ns [$end slack]]\t$bound\t[join $clocks \t]\t[get_full_name [$end pin]]"
  }
}
close $result
puts "wrote $::env(RSC_RESULT)"
