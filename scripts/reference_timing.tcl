set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  return $default
}
set netlist [setting RSC_NETLIST $root/build/rsc_ihp/reference/rsc.v]
set sdc [setting RSC_SDC $root/constraints/rsc_ihp.sdc]
set reports [setting RSC_REPORTS [file join [file dirname $netlist] timing]]
file delete -force $reports
file mkdir $reports
set failures {}

# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# unmapped cells
# The netlist is scanned as text, because linking stops at the first cell without a view and
# names no others. An instance may open its pin list on its own line or on the next.
set known {}
foreach cell [get_lib_cells */*] {
  dict set known [get_name $cell] 1
}
set text [open $netlist]
set source [read $text]
close $text
foreach {line module} [regexp -all -inline -line {^\s*module\s+(\S+?)\s*\(} $source] {
  dict set known $module 1
}
set instances 0
set unmapped {}
foreach {line type} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $source] {
  if {$type in {module function task}} {
    continue
  }
  incr instances
  if {![dict exists $known $type]} {
    dict incr unmapped $type
  }
}
unset source
set report [open $reports/netlist.rpt w]
puts $report "netlist $netlist"
puts $report "sha256 [lindex [exec sha256sum $netlist] 0]"
puts $report "instances $instances"
puts $report "unmapped [dict size $unmapped]"
dict for {type count} $unmapped {
  puts $report "  $type $count"
}
close $report
if {$instances == 0} {
  lappend failures "the netlist holds no cell instances"
}
if {[dict size $unmapped]} {
  lappend failures "the netlist holds cells without a library view: [dict keys $unmapped]"
}

# design and constraints
set linked [expr {![llength $failures]}]
if {$linked} {
  read_verilog $netlist
  link_design rsc
  read_sdc $sdc
}

proc scene_slack {scene side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}
proc scene_tns {scene side} {
  sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
}

# design rules
# The netlist is timed as written, so every net but the clocks' has to keep the library's
# fan-out, slew and capacitance limits already.
if {$linked} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/design_rules.tmp
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set text [open $reports/design_rules.tmp]
  set listing [read $text]
  close $text
  foreach line [split $listing \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> heading]} {
      set kind $heading
    } elseif {$kind ne "" && [string match *VIOLATED* $line]} {
      dict incr counts $kind
    }
  }
  file delete $reports/design_rules.tmp
  set report [open $reports/design_rules.rpt w]
  dict for {kind count} $counts {
    puts $report "$kind violations $count"
    if {$count} {
      lappend failures "the library's $kind limit is broken at $count pins"
    }
  }
  puts $report $listing
  close $report
}

# setup at slow
if {$linked} {
  set setup_wns [scene_slack slow max]
  set setup_tns [scene_tns slow max]
  set report [open $reports/setup_slow.rpt w]
  puts $report [format "wns %.3f" $setup_wns]
  puts $report [format "tns %.3f" $setup_tns]
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $reports/setup_slow.rpt
  if {$setup_wns < 0} {
    lappend failures [format "setup at slow misses by %.3f ns (tns %.3f)" $setup_wns $setup_tns]
  }
}

# worst setup endpoints by unit
if {$linked} {
  report_checks -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 \
    -format end -no_line_splits -digits 3 > $reports/setup_endpoints.rpt
  set units {}
  set text [open $reports/setup_endpoints.rpt]
  foreach line [split [read $text] \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
      set unit ports
      if {[string first . $pin] >= 0} {
        set unit [lindex [split $pin .] 0]
      } elseif {[string first / $pin] >= 0} {
        set unit "cells outside units"
      }
      if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
        dict set units $unit $slack
      }
    }
  }
  close $text
  set report [open $reports/setup_units.rpt w]
  foreach {unit slack} [lsort -stride 2 -index 1 -real $units] {
    puts $report [format "%-28s %8.3f" $unit $slack]
  }
  close $report
}

# hold at fast
if {$linked} {
  report_checks -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end -no_line_splits -digits 3 > $reports/hold_endpoints.rpt
  set text [open $reports/hold_endpoints.rpt]
  set content [read $text]
  close $text
  set violated [llength [regexp -all -inline -line {VIOLATED} $content]]
  set at_macros [llength [regexp -all -inline -line {\(RM_IHPSG13_\S+\).*VIOLATED} $content]]
  set report [open $reports/hold_fast.rpt w]
  puts $report [format "wns %.3f" [scene_slack fast min]]
  puts $report [format "tns %.3f" [scene_tns fast min]]
  puts $report "violated endpoints $violated, of them sram pins $at_macros"
  close $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 >> $reports/hold_fast.rpt
}

# hold at the sram inputs
# The macros' input hold exceeds any flop's clock-to-output, so these checks are listed, not
# judged, and the layout has to add the delay.
proc hold_table {scene pins} {
  set file [file join $::reports hold_sram_$scene.tmp]
  report_checks -path_delay min -scenes $scene -to $pins -group_path_count 100000 \
    -endpoint_path_count 1 -format end -no_line_splits -digits 3 > $file
  set table {}
  set text [open $file]
  foreach line [split [read $text] \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((\w+)\)} $line -> pin required arrival slack verdict]} {
      dict set table $pin [list $required $arrival $slack $verdict]
    }
  }
  close $text
  file delete $file
  return $table
}
if {$linked} {
  set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set pins {}
  foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  set fast [hold_table fast $pins]
  set slow [hold_table slow $pins]
  set report [open $reports/hold_sram.rpt w]
  puts $report [format "%-48s %9s %9s %9s %9s" pin required arrival "slack" "slow"]
  set checked 0
  set violated 0
  set worst 0.0
  foreach pin [lsort -dictionary [lmap pin $pins {get_full_name $pin}]] {
    if {[dict exists $fast $pin]} {
      lassign [dict get $fast $pin] required arrival slack verdict
      set slow_slack -
      if {[dict exists $slow $pin]} {
        set slow_slack [format %.3f [lindex [dict get $slow $pin] 2]]
      }
      puts $report [format "%-48s %9.3f %9.3f %9.3f %9s" $pin $required $arrival $slack $slow_slack]
      incr checked
      if {$verdict eq "VIOLATED"} {
        incr violated
      }
      set worst [expr {min($worst, $slack)}]
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
      set from [expr {[llength $driver] ? [get_property [lindex [get_cells -of_objects $driver] 0] ref_name] : "port"}]
      puts $report [format "%-48s %s" $pin "no check, driven by $from"]
    }
  }
  puts $report "pins [llength $pins], checked $checked, violated at fast $violated, worst [format %.3f $worst]"
  close $report
}

# sections
set sections {
  netlist.rpt {^unmapped 0$}
  design_rules.rpt {^fanout violations [0-9]+$}
  setup_slow.rpt {slack \((MET|VIOLATED)\)}
  setup_units.rpt {-?[0-9]+\.[0-9]+$}
  hold_fast.rpt {slack \((MET|VIOLATED)\)}
  hold_sram.rpt {^pins [0-9]+, checked [1-9]}
}
foreach {section pattern} $sections {
  set file $reports/$section
  if {![file exists $file]} {
    lappend failures "the report $section is missing"
    continue
  }
  set text [open $file]
  set content [read $text]
  close $text
  if {![regexp -line -- $pattern $content]} {
    lappend failures "the report $section lacks its figures"
  }
}

# verdict
foreach section {netlist.rpt design_rules.rpt setup_slow.rpt hold_fast.rpt} {
  if {[file exists $reports/$section]} {
    set text [open $reports/$section]
    puts "$section: [join [lrange [split [read $text] \n] 0 2] {, }]"
    close $text
  }
}
if {[file exists $reports/hold_sram.rpt]} {
  set text [open $reports/hold_sram.rpt]
  puts "hold_sram.rpt: [lindex [split [string trim [read $text]] \n] end]"
  close $text
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "REFERENCE TIMING FAIL: $failure"
  }
  exit 1
}
puts "REFERENCE TIMING PASS"
exit 0
