# the flow sources hooks inside a procedure, so the names that the procedures below share are global
global block db to_um domains tree_leaf_loads tree_fanout tree_leaf_cell tree_branch_cell tree_root_cell
set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set chain_count 8
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set port_buffer_cell sky130_fd_sc_hd__buf_4
set first_stage_pattern {*.first_stage*}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {($::to_um * ([$box xMin] + [$box xMax])) / 2}] [expr {($::to_um * ([$box yMin] + [$box yMax])) / 2}]
}

proc port_place {name} {
  # the pin's centre, held inside the core so that new cells there can be legalized
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  list [expr {$x * $::to_um}] [expr {$y * $::to_um}]
}

proc new_cell {master name place} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round([lindex $place 0] / $::to_um)}] [expr {round([lindex $place 1] / $::to_um)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc clock_root {net} {
  # the port behind a clock net, through buffers, inverters and clock gates
  if {[info exists ::roots($net)]} {
    return $::roots($net)
  }
  set start $net
  set inverted ""
  while 1 {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      set root [lindex $ports 0]$inverted
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      set root [$inst getName]$inverted
      break
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set inverted [expr {$inverted eq "" ? "~" : ""}]
    }
    set net $next
  }
  set ::roots($start) $root
  return $root
}

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + [distance $a $b]}]
  }
  return $length
}

proc nearest_path {records from} {
  # greedy walk that always takes the nearest flop not yet taken
  set path {}
  while {[llength $records]} {
    lassign $from - x y
    set best 0
    set best_distance Inf
    set index 0
    foreach record $records {
      set d [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set from [lindex $records $best]
    set records [lreplace $records $best $best]
    lappend path $from
  }
  return $path
}

proc split_groups {points groups} {
  # recursive bisection across the longer side into groups of near equal size
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$groups / 2}]
  set cut [expr {round([llength $points] * double($first) / $groups)}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$groups - $first}]]
}

proc buffer_tree {port} {
  # The static test inputs reach thousands of pins, and repair leaves nets under case analysis
  # alone, so their trees are built here and kept from later buffer removal.
  set net [[$::block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[centre [$iterm getInst]] $iterm]
    }
  }
  set sinks [llength $loads]
  set level 0
  set buffers 0
  set tree {}
  while {[llength $loads] > $::tree_fanout} {
    set size [expr {$level == 0 ? $::tree_leaf_loads : $::tree_fanout}]
    set master [expr {$level == 0 ? $::tree_leaf_cell : $::tree_branch_cell}]
    set groups [split_groups $loads [expr {([llength $loads] + $size - 1) / $size}]]
    set loads {}
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set buffer [new_cell $master "${port}_buffer_${level}_$index" [list $x $y]]
      set output [odb::dbNet_create $::block "${port}_${level}_$index"]
      [$buffer findITerm X] connect $output
      foreach point $group {
        move_pin [lindex $point 2] $output
      }
      [$buffer findITerm A] connect $net
      lappend tree $buffer
      lappend loads [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    incr level
  }
  set root [new_cell $::tree_root_cell "${port}_buffer_root" [port_place $port]]
  set output [odb::dbNet_create $::block "${port}_root"]
  [$root findITerm X] connect $output
  foreach point $loads {
    move_pin [lindex $point 2] $output
  }
  [$root findITerm A] connect $net
  foreach buffer [lappend tree $root] {
    $buffer setDoNotTouch 1
  }
  puts "scan_stitch: $port drives $sinks pins through [expr {$buffers + 1}] buffers in [expr {$level + 1}] levels"
}

# first placement
# The flow skips its placement without ports when every pin is placed already, so the cells get
# their first places here.
set scan_flops [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
set unplaced [llength [lmap inst $scan_flops {expr {[$inst isPlaced] ? [continue] : $inst}}]]
if {$unplaced > [llength $scan_flops] / 2} {
  global_placement -density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.6}]
}

# spare cells join the chains below
if {[info exists ::env(SPARES_TCL)]} {
  source $::env(SPARES_TCL)
  set scan_flops [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
}

# flops by clock domain
# A record is {instance x y domain}. Flops behind clock gates count with the root clock.
set domains {}
set first_stages {}
foreach inst $scan_flops {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] has no rising-edge clock"
  }
  set domain [clock_root [$clock getNet]]
  dict lappend domains $domain [list $inst {*}[centre $inst] $domain]
  if {[string match $first_stage_pattern [$inst getName]]} {
    set first_stage($inst) 1
    lappend first_stages [$inst getName]
  }
}
if {![llength $first_stages]} {
  error "scan_stitch: no synchronizer first stage matches $first_stage_pattern"
}
set total [llength $scan_flops]
set order [lsort -command {apply {{a b} {expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}}}} [dict keys $domains]]
puts "scan_stitch: $total flops, [join [lmap domain $order {string cat "$domain [llength [dict get $domains $domain]]"}] {, }]"
puts "scan_stitch: synchronizer first stages [join $first_stages {, }]"

# chain lengths
set targets {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend targets [expr {$total / $chain_count + ($k < $total % $chain_count)}]
}

# smaller domains first
# They fill chains from the scan pins on, each walked from the nearest flop, and the last chain
# that they open is filled up with the main domain's flops nearest to its end.
set main [lindex $order end]
set sequence {}
set from [list {} {*}[port_place "scan_in\[0\]"]]
foreach domain [lrange $order 0 end-1] {
  set path [nearest_path [dict get $domains $domain] $from]
  lappend sequence {*}$path
  set from [lindex $path end]
}
set chains {}
set chain {}
foreach record $sequence {
  lappend chain $record
  if {[llength $chain] == [lindex $targets [llength $chains]]} {
    lappend chains $chain
    set chain {}
  }
}
set rest [dict get $domains $main]
if {[llength $chain]} {
  set from [lindex $chain end]
  set need [expr {[lindex $targets [llength $chains]] - [llength $chain]}]
  set by_distance [lsort -real -index 0 [lmap record $rest {list [distance $record $from] $record}]]
  set nearest [lmap pair [lrange $by_distance 0 [expr {$need - 1}]] {lindex $pair 1}]
  set rest [lmap pair [lrange $by_distance $need end] {lindex $pair 1}]
  lappend chains [concat $chain [nearest_path $nearest $from]]
}

# main domain
# Each remaining chain runs east along one band of rows and back west along the band above it,
# so both of its ends lie at the west end with the scan pins. A band is taken in order of x, or
# where that is shorter, as a walk to the nearest flop, which serves the sparse bands around the
# macros.
set rest [lsort -real -index 2 $rest]
while {[llength $chains] < $chain_count} {
  set size [lindex $targets [llength $chains]]
  set east [expr {($size + 1) / 2}]
  set outward [lrange $rest 0 [expr {$east - 1}]]
  set inward [lrange $rest $east [expr {$size - 1}]]
  set along [concat [lsort -real -index 1 $outward] [lsort -real -decreasing -index 1 $inward]]
  set walk [nearest_path $outward [lindex [lsort -real -index 1 $outward] 0]]
  set walk [concat $walk [nearest_path $inward [lindex $walk end]]]
  lappend chains [expr {[path_length $walk] < [path_length $along] ? $walk : $along}]
  set rest [lrange $rest $size end]
}

# no chain ends on a synchronizer's first stage
# Its output may feed only the second stage in functional mode, and a scan port or a lockup
# latch would be a second load, so such a flop trades places with an earlier flop of its domain.
set moved 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set record [lindex $chain $position]
    set next [lindex $chain [expr {$position + 1}]]
    if {![info exists first_stage([lindex $record 0])]} continue
    if {$next ne "" && [lindex $next 3] eq [lindex $record 3]} continue
    set swap [expr {$position - 1}]
    while {$swap >= 0 && [lindex $chain $swap 3] eq [lindex $record 3] &&
           [info exists first_stage([lindex $chain $swap 0])]} {
      incr swap -1
    }
    if {$swap < 0 || [lindex $chain $swap 3] ne [lindex $record 3]} {
      error "scan_stitch: chain $k must end on [[lindex $record 0] getName]"
    }
    set other [lindex $chain $swap]
    lset chain $swap $record
    lset chain $position $other
    incr moved
  }
  lset chains $k $chain
}

# stitch
set lockups 0
set report {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set input "scan_in\[$k\]"
  set output "scan_out\[$k\]"

  set port_net [[$block findBTerm $input] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $input]
    [$block findBTerm $input] connect $port_net
  }
  set buffer [new_cell $port_buffer_cell "scan_in_buffer_$k" [port_place $input]]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_${k}_buffered"]
  [$buffer findITerm X] connect $net

  set previous {}
  set launch {}
  set lines {}
  foreach record $chain {
    lassign $record inst x y domain
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      # A spare flop's gate never opens in functional mode, and a latch on its clock would make
      # the tree copy that gate, so the latch takes the clock of the last working flop.
      if {$launch eq "" || [lindex $launch 3] ne [lindex $previous 3]} {
        set launch $previous
      }
      set launch_flop [lindex $launch 0]
      set name "scan_lockup_$lockups"
      set latch [new_cell $lockup_cell $name [lrange $previous 1 2]]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch_flop findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lappend lines "lockup $name [lindex $previous 3]"
      incr lockups
    }
    move_pin [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
    lappend lines "flop [$inst getName] $domain"
    set previous $record
    if {![string match spare_* [$inst getName]]} {
      set launch $record
    }
  }

  # the scan output replaces the tie of the netlist
  set port_net [[$block findBTerm $output] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {![llength [lmap other [$tie getITerms] {expr {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND} ? $other : [continue]}}]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [new_cell $port_buffer_cell "scan_out_buffer_$k" [port_place $output]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net

  set domains_used [lsort -unique [lmap record $chain {lindex $record 3}]]
  puts [format "scan_stitch: chain %d %5d flops, clocks %s, %.0f um between flops" \
    $k [llength $chain] [join $domains_used +] [path_length $chain]]
  lappend report "chain $k [llength $chain] $input $output" {*}$lines
}
puts "scan_stitch: $lockups lockup latches, $moved synchronizer stages moved off a chain end"

# static test inputs
set tree_leaf_loads 24
set tree_fanout 8
set tree_leaf_cell sky130_fd_sc_hd__buf_4
set tree_branch_cell sky130_fd_sc_hd__buf_8
set tree_root_cell sky130_fd_sc_hd__buf_16
buffer_tree scan_en
buffer_tree test_mode

# supplies of the new cells
global_connect

# chain list for the checks
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set stream [open $chain_file w]
puts $stream [join $report \n]
close $stream
puts "scan_stitch: chains written to $chain_file"
