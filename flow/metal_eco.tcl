source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_metal_start.odb 5_5_metal_start.sdc

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set step_start [clock seconds]

proc step_done {name} {
  set now [clock seconds]
  puts "metal: $name in [expr {$now - $::step_start}] s"
  set ::step_start $now
}

# registers of the routed block by their RTL names
# Instance names carry the synthesized register's suffix and escaped brackets, which these names
# leave out.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] eq "NULL"} continue
  set name [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "metal: no register $name"
  }
  dict get $::registers $name
}

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# start cells and the pins of every net, kept for the checks at the end
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [place_of $inst]
}
set start_pins [dict create]
set start_wire [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [pin_list $net]
    dict set start_wire [$net getName] [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  }
}

# spare clusters and the clock that each one's flops take
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate|clkdlybuf4s|dlymetal)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {__(sdlclkp|dlclkp)} $master]} {
      set net [pin_net $inst CLK]
    } else {
      return ""
    }
  }
  return ""
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> number]} {
    dict set clusters $number [dict create place [centre $inst] \
      clock [clock_port [pin_net [cell spare_${number}_gate] CLK]]]
  }
}
if {[dict size $clusters] == 0} {
  error "metal: no spare clusters"
}

proc spare {cluster role} {
  cell spare_${cluster}_$role
}

# the nearest cluster to a register that none of the chosen ones is, optionally on one clock
proc nearest_cluster {anchor {clock ""}} {
  set place [centre [register $anchor]]
  set best ""
  dict for {number properties} $::clusters {
    if {$number in $::chosen} continue
    if {$clock ne "" && [dict get $properties clock] ne $clock} continue
    set reach [distance $place [dict get $properties place]]
    if {$best eq "" || $reach < $best_reach} {
      set best $number
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "metal: no free cluster near $anchor"
  }
  lappend ::chosen $best
  puts [format "metal: cluster %s for %s, %.0f um away, on %s" $best $anchor [expr {$best_reach * $::to_um}] \
    [dict get $::clusters $best clock]]
  return $best
}

# nets that carry a net's value through buffers, delay cells and inverters, without ports, each
# with its polarity (1 where inverted)
proc copies {net} {
  set found {}
  set seen [dict create]
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    if {[llength [$current getBTerms]] == 0} {
      lappend found $current $inverted
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|dlygate)[a-z0-9]*_[0-9]+$} $master]} {
        set output [[$inst findITerm X] getNet]
        set flip 0
      } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
        set output [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output [expr {$inverted ^ $flip}]
      }
    }
  }
  return $found
}

# of the copies of a net, the one with a pin nearest to a cell, and its polarity; polarity 0 or 1
# asks for that one only
proc nearest_copy {net inst {polarity ""}} {
  set place [centre $inst]
  set best ""
  foreach {copy inverted} [copies $net] {
    if {$polarity ne "" && $inverted != $polarity} continue
    foreach iterm [$copy getITerms] {
      set reach [distance $place [centre [$iterm getInst]]]
      if {$best eq "" || $reach < $best_reach} {
        set best [list $copy $inverted]
        set best_reach $reach
      }
    }
  }
  if {$best eq ""} {
    error "metal: no copy of [$net getName] to tap"
  }
  return $best
}

# The value itself, from the nearest copy: an inverted one goes through a free inverter of the
# cluster, and with none free the nearest true copy is taken.
proc true_copy {net inst cluster} {
  lassign [nearest_copy $net $inst] copy inverted
  if {!$inverted} {
    return $copy
  }
  foreach role {inv_0 inv_1} {
    set inverter [spare $cluster $role]
    if {[dict exists $::touched [$inverter getName]]} continue
    set row [string map {\\ {} [ _ ] {}} [$net getName]]_$cluster
    dict set ::touched [$inverter getName] $row
    set output [odb::dbNet_create $::block metal_$row]
    connect [$inverter findITerm Y] $output
    lappend ::plan $inverter A $copy
    return $output
  }
  lindex [nearest_copy $net $inst 0] 0
}

# logic cones of the base
# A net's value is worked out from its drivers' Liberty functions back to register outputs and
# tie cells, so that a net of the base is taken for its function and never for its name. A cone
# that reaches a register outside the allowed ones is given up at once.
set functions [dict create]
proc pin_function {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$in(\1)} function
    dict set ::functions $key [string map {* && + ||} $function]
  }
  dict get $::functions $key
}

proc cone {net allowed} {
  set ::cone_nodes {}
  set ::cone_leaves [dict create]
  set ::cone_seen [dict create]
  cone_walk $net $allowed
}

proc cone_walk {net allowed} {
  if {[dict exists $::cone_seen $net]} {
    return 1
  }
  dict set ::cone_seen $net 1
  if {[dict size $::cone_seen] > 300} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    set name [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
    if {$name ni $allowed} {
      return 0
    }
    dict set ::cone_leaves $net $name
    return 1
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input eq "NULL" || ![cone_walk $input $allowed]} {
      return 0
    }
    lappend inputs [[$iterm getMTerm] getName] $input
  }
  lappend ::cone_nodes $net [pin_function [$master getName] [[$driver getMTerm] getName]] $inputs
  return 1
}

# the value of the last cone for each setting of its leaves, as a list indexed by the setting
proc cone_table {order} {
  set table {}
  set count [llength $order]
  for {set setting 0} {$setting < (1 << $count)} {incr setting} {
    array unset value
    for {set bit 0} {$bit < $count} {incr bit} {
      set value([lindex $order $bit]) [expr {($setting >> $bit) & 1}]
    }
    foreach {net function inputs} $::cone_nodes {
      array unset in
      foreach {pin input} $inputs {
        set in($pin) $value($input)
      }
      set value($net) [expr $function]
    }
    lappend table $value([lindex $::cone_nodes end-2])
  }
  return $table
}

# the STATUS read select of the base: a net that is true exactly when the held address is 0x00C
# (and possibly the access a read), found beside a STATUS bit on the read path
set address_registers [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat u_bridge.request_address\[ $bit \]}]
set decode_registers [concat $address_registers u_bridge.request_write]
proc status_select {} {
  foreach anchor {u_regs.threshold_pending u_sequencer.lead_valid} {
    foreach {copy inverted} [copies [pin_net [register $anchor] Q]] {
      foreach iterm [$copy getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach other [[$iterm getInst] getITerms] {
          set net [$other getNet]
          if {![$other isInputSignal] || $net eq "NULL" || $net eq $copy} continue
          if {![cone $net $::decode_registers]} continue
          set order [dict keys $::cone_leaves]
          set names [lmap leaf $order {dict get $::cone_leaves $leaf}]
          if {[llength [lsearch -all -glob $names {u_bridge.request_address\[*}]] != 12} continue
          set table [cone_table $order]
          foreach polarity {1 0} {
            foreach with_write {0 1} {
              set match 1
              for {set setting 0} {$setting < [llength $table]} {incr setting} {
                set address 0
                set write 0
                set position 0
                foreach name $names {
                  set bit [expr {($setting >> $position) & 1}]
                  incr position
                  if {[regexp {\[([0-9]+)\]} $name -> index]} {
                    incr address [expr {$bit << $index}]
                  } else {
                    set write $bit
                  }
                }
                set wanted [expr {$address == 0x00C && !($with_write && $write)}]
                if {[lindex $table $setting] != ($polarity ? $wanted : !$wanted)} {
                  set match 0
                  break
                }
              }
              if {$match} {
                puts "metal: STATUS select [$net getName] beside $anchor, [expr {$polarity ? "true" : "false"}] on a read of 0x00C"
                return [list $net $polarity]
              }
            }
          }
        }
      }
    }
  }
  error "metal: no STATUS read select found in the base"
}

set chosen {}
set read_cluster [nearest_cluster u_regs.response_data\[5\]]
set flag_cluster [nearest_cluster u_output.pix_valid clk]
lassign [status_select] select_net select_polarity

# the change
# Each row is a spare cell: its cluster, its role and its inputs, pin by pin. Its output drives a
# new net named after the row. Inputs name a row, a net of the base by name (n:NAME), a register's
# output (q:NAME), the net at a register's D pin (d:NAME), the reset at a register's RESET_B pin
# (r:NAME), a port behind its input buffer (p:NAME) or the cluster tie's outputs (high, low).
# Where the base holds buffered copies of a net, the copy nearest the spare is taken.
set change [list \
  stalled_ready_late   $flag_cluster    delay   {A p:pix_ready} \
  stalled_valid_low    $flag_cluster    inv_0   {A q:u_output.pix_valid} \
  stalled_flag_low     $flag_cluster    inv_1   {A stalled_flag} \
  stalled_next         $flag_cluster    oai     {A1 stalled_valid_low A2 stalled_ready_late B1 stalled_flag_low} \
  stalled_far_0        $flag_cluster    buffer  {A stalled_flag} \
]

# The flag crosses the block from the output unit to the register file. Spare buffers of the
# clusters on the way repeat it every 450 um at most, so that its slew stays within the limit.
set reach_limit [expr {450.0 / $to_um}]
set here [dict get $clusters $flag_cluster place]
set there [dict get $clusters $read_cluster place]
set repeats 0
while {[distance $here $there] > $reach_limit} {
  set best ""
  dict for {number properties} $clusters {
    if {$number in $chosen} continue
    set place [dict get $properties place]
    if {[distance $here $place] > $reach_limit || [distance $place $there] >= [distance $here $there]} continue
    if {$best eq "" || [distance $place $there] < [distance $best_place $there]} {
      set best $number
      set best_place $place
    }
  }
  if {$best eq ""} {
    error "metal: no spare buffer on the way to cluster $read_cluster"
  }
  lappend chosen $best
  lappend change stalled_far_[expr {$repeats + 1}] $best buffer [list A stalled_far_$repeats]
  incr repeats
  set here $best_place
  puts "metal: cluster $best repeats the flag"
}

# STATUS bit 5 reads the flag on a read of STATUS: the select, ANDed with the flag and with the
# access being a read, is ORed into the bit's read value.
if {$select_polarity} {
  lappend change \
    stalled_select_low   $read_cluster    nand_0  [list A n:[$select_net getName] B stalled_far_$repeats] \
    stalled_selected     $read_cluster    nor_0   {A stalled_select_low B q:u_bridge.request_write}
} else {
  lappend change \
    stalled_select_read  $read_cluster    nor_0   [list A n:[$select_net getName] B q:u_bridge.request_write] \
    stalled_selected     $read_cluster    and     [list A stalled_select_read B stalled_far_$repeats]
}
lappend change \
  stalled_read         $read_cluster    or      {A stalled_selected B d:u_regs.response_data[5]}

# the flag register: a spare flop of the core clock, its data from the row above, its reset the
# core reset after the synchronizer, and its clock gate opened for good
set flag_flop [spare $flag_cluster flop_0]
set flag_gate [spare $flag_cluster gate]
set flag_net [pin_net $flag_flop Q]

# registers whose D pin moves to a row
set rewired {u_regs.response_data[5] stalled_read}

# metal revision of the change, one tie cell a bit
set revision 0x02

# Spares and the revision ties are dont_touch in the base, which keeps repair away from them. The
# mark is lifted only while a pin moves.
proc connect {iterm net} {
  set inst [$iterm getInst]
  set marks [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $marks 0]
  $net setDoNotTouch [lindex $marks 1]
}

# the cells as the rows name them, and their output nets
set touched [dict create]
set outputs [dict create stalled_flag $flag_net]
foreach {row cluster role inputs} $change {
  set inst [spare $cluster $role]
  if {[dict exists $touched [$inst getName]]} {
    error "metal: [$inst getName] is taken twice"
  }
  dict set touched [$inst getName] $row
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[$output getNet] ne "NULL"} {
    error "metal: [$inst getName] already drives [[$output getNet] getName]"
  }
  set net [odb::dbNet_create $block metal_$row]
  connect $output $net
  dict set outputs $row $net
}

proc source_net {source inst cluster} {
  switch -regexp -matchvar match -- $source {
    {^q:(.*)$} { return [true_copy [pin_net [register [lindex $match 1]] Q] $inst $cluster] }
    {^n:(.*)$} { return [true_copy [$::block findNet [lindex $match 1]] $inst $cluster] }
    {^d:(.*)$} { return [pin_net [register [lindex $match 1]] D] }
    {^r:(.*)$} { return [true_copy [pin_net [register [lindex $match 1]] RESET_B] $inst $cluster] }
    {^p:(.*)$} {
      set port [$::block findBTerm [lindex $match 1]]
      if {$port eq "NULL"} {
        error "metal: no port [lindex $match 1]"
      }
      return [true_copy [$port getNet] $inst $cluster]
    }
    {^(high|low)$} { return [pin_net [spare $cluster tie] [expr {$source eq "high" ? "HI" : "LO"}]] }
    default {
      if {![dict exists $::outputs $source]} {
        error "metal: no row $source"
      }
      return [dict get $::outputs $source]
    }
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  connect $iterm $net
}

# Every net is found before any pin moves, so that d: names the D net of the base.
set plan {}
foreach {row cluster role inputs} $change {
  set inst [spare $cluster $role]
  foreach {pin source} $inputs {
    lappend plan $inst $pin [source_net $source $inst $cluster]
  }
}
lappend plan $flag_flop RESET_B [source_net r:u_output.pix_valid $flag_flop $flag_cluster]
lappend plan $flag_flop D [dict get $outputs stalled_next]
lappend plan $flag_gate GATE [source_net high $flag_gate $flag_cluster]
dict set touched [$flag_flop getName] stalled_flag
dict set touched [$flag_gate getName] stalled_gate
foreach {register row} $rewired {
  lappend plan [register $register] D [dict get $outputs $row]
  dict set touched [[register $register] getName] $row
}
foreach {inst pin net} $plan {
  reconnect $inst $pin $net
}

# revision bits that the new value flips move to their tie's other output
set revision_ties 0
foreach inst [$block getInsts] {
  if {![regexp {^u_regs\.u_revision\.g_bit\\?\[([0-9])\\?\]\.} [$inst getName] -> bit]} continue
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  incr revision_ties
  set wanted [expr {($revision >> $bit) & 1 ? "HI" : "LO"}]
  set other [expr {$wanted eq "HI" ? "LO" : "HI"}]
  set net [[$inst findITerm $other] getNet]
  if {$net eq "NULL"} continue
  set mark [$net isDoNotTouch]
  $net setDoNotTouch 0
  set inst_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $other] disconnect
  $inst setDoNotTouch $inst_mark
  $net setDoNotTouch $mark
  connect [$inst findITerm $wanted] $net
  dict set touched [$inst getName] revision_$bit
  puts "metal: revision bit $bit moves to $wanted"
}
if {$revision_ties != 8} {
  error "metal: $revision_ties revision tie cells, 8 expected"
}

# changed nets
# A net that only gains pins keeps its wires, and the router adds the branches to the new pins.
# A net that loses a pin loses its wires, so that no stub is left at the pin it no longer has.
set changed [dict create]
set extended 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [pin_list $net]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} continue
  dict set changed $name 1
  set lost [expr {![dict exists $start_pins $name]}]
  if {!$lost} {
    foreach pin [dict get $start_pins $name] {
      if {$pin ni $pins} {
        set lost 1
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    if {$lost} {
      odb::dbWire_destroy [$net getWire]
    } else {
      incr extended
    }
  }
}
puts "metal: [dict size $touched] cells reconnected, [dict size $changed] nets changed, $extended of them extended"
step_done "reconnection"

# the base held
# Every other net is special during the route, so the router keeps its wires as they stand and
# routes around them. A signature of each held net's wiring shows afterwards that none moved.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  $::itr begin $wire
  set count 0
  set sum 0
  while {[$::itr next $::shape]} {
    set box [$::shape getBox]
    incr count
    incr sum [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
  }
  return "$count $sum"
}

set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  dict set held $net [signature $net]
  $net setSpecial
}
puts "metal: [dict size $held] nets held"
step_done "hold"

# route of the changed nets on met1 to met4
# Bridges alone cure antennas here, since a metal-only change adds no diode cell.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 50
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_metal_route_drc.rpt -bridge_antennas -verbose 1
step_done "route"

# antennas left after the bridges take the nearest free spare diode at the far end of the net
proc free_diode {place} {
  set best ""
  dict for {number properties} $::clusters {
    set diode [spare $number diode]
    if {[[$diode findITerm DIODE] getNet] ne "NULL"} continue
    set reach [distance $place [dict get $properties place]]
    if {$best eq "" || $reach < $best_reach} {
      set best $diode
      set best_reach $reach
    }
  }
  return $best
}

set diodes 0
for {set round 0} {$round < 3} {incr round} {
  set violating {}
  foreach name [dict keys $changed] {
    if {[check_antennas -net $name] > 0} {
      lappend violating [$block findNet $name]
    }
  }
  if {![llength $violating]} break
  foreach net $violating {
    set driver [centre [[$net getFirstOutput] getInst]]
    set far ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set reach [distance $driver [centre [$iterm getInst]]]
      if {$far eq "" || $reach > $far_reach} {
        set far [$iterm getInst]
        set far_reach $reach
      }
    }
    set diode [free_diode [centre $far]]
    if {$diode eq ""} {
      error "metal: no free spare diode for [$net getName]"
    }
    connect [$diode findITerm DIODE] $net
    dict set touched [$diode getName] antenna
    odb::dbWire_destroy [$net getWire]
    incr diodes
    puts "metal: [$diode getName] on [$net getName]"
  }
  global_route -congestion_iterations 50
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_metal_route_drc.rpt -bridge_antennas -verbose 1
}
set antennas 0
foreach name [dict keys $changed] {
  incr antennas [check_antennas -net $name]
}
step_done "antennas"

# the held nets as they were
set disturbed 0
dict for {net mark} $held {
  $net clearSpecial
  if {[signature $net] ne $mark} {
    puts "metal: held net [$net getName] was routed again"
    incr disturbed
  }
}

# checks: no cell added, removed, moved or resized, every net routed, nothing left to mend
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "metal: cell $name added"
    incr moved
  } elseif {[dict get $start_cells $name] ne [place_of $inst]} {
    puts "metal: cell $name changed from [dict get $start_cells $name] to [place_of $inst]"
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - [llength [$block getInsts]] + $moved}]
set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "metal: $name is not routed"
    incr unrouted
  }
}
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_6_metal_check_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
set wire_before 0
set wire_after 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[dict exists $start_wire $name]} {
    incr wire_before [dict get $start_wire $name]
  }
  if {[$net getWire] ne "NULL"} {
    incr wire_after [[$net getWire] getLength]
  }
}
set faults [check_wiring]

set stream [open $::env(RESULTS_DIR)/metal_change.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream "cell $name [dict get $touched $name]"
}
foreach name [lsort [dict keys $changed]] {
  puts $stream "net $name"
}
close $stream

puts [format "metal: %d cells reconnected, %d nets routed again, their wire from %.0f to %.0f um, %d spare diodes" \
  [dict size $touched] [dict size $changed] [expr {$wire_before * $to_um}] [expr {$wire_after * $to_um}] $diodes]
puts "metal: $moved cells added, moved or resized, $removed removed, $disturbed held nets disturbed, $unrouted nets unrouted, $faults wiring faults, $antennas antenna violations, $violations routing violations"
if {$moved || $removed || $disturbed || $unrouted || $faults || $antennas || $violations} {
  error "metal: the change is not clean"
}
step_done "checks"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
