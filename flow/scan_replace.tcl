set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flops and their scan twins
# Every flip-flop of the kit is named df* or edf*, and its scan twin adds an s in front with the
# same drive, so sdlclkp and cells that are already scan cells never match.
set flops {}
set twins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> cell]} continue
  if {![dict exists $twins $master]} {
    dict set twins $master [$db findMaster sky130_fd_sc_hd__s$cell]
  }
  lappend flops $inst
}
set missing [dict keys [dict filter $twins value NULL]]
if {[llength $missing]} {
  error "scan_replace: no scan twin for [join $missing {, }]"
}

# swap in place
set counts {}
foreach inst $flops {
  set name [$inst getName]
  set master [$inst getMaster]
  set twin [dict get $twins [$master getName]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }

  # the flop's own output holds its scan input until the chains are stitched
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "$name.scan_q"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable
  if {$dont_touch} {
    $scan setDoNotTouch 1
  }
  dict incr counts "[$master getName] [$twin getName]"
}

dict for {pair count} [lsort -stride 2 -index 0 $counts] {
  lassign $pair from to
  puts [format "scan_replace: %5d %s -> %s" $count $from $to]
}
puts "scan_replace: [llength $flops] flops on scan_en"
