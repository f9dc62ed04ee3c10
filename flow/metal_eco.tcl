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

proc cluster_of {inst} {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    error "metal: [$inst getName] is not a spare cell"
  }
  return $number
}

# a free spare of one of the roles in the nearest cluster to a place, optionally on one clock,
# taken for a row of the change
# A flop's clock gate opens for good, so its GATE pin leaves the test_mode net. Where that net
# runs on a held layer the cluster is passed over: held during the route, the net keeps its
# other wire but loses the gate's area, and its SCE branch then breaks the antenna rule.
set touched [dict create]
proc by_reach {place first second} {
  expr {[distance $place [dict get $::clusters $first place]] - [distance $place [dict get $::clusters $second place]]}
}

proc take {place roles row {clock ""}} {
  set best ""
  dict for {number properties} $::clusters {
    if {$clock ne "" && [dict get $properties clock] ne $clock} continue
    if {$clock ne "" && [on_held_layers [pin_net [spare $number gate] GATE]]} continue
    foreach role $roles {
      set inst [spare $number $role]
      if {[dict exists $::touched [$inst getName]]} continue
      set reach [distance $place [dict get $properties place]]
      if {$best eq "" || $reach < $best_reach} {
        set best $inst
        set best_reach $reach
      }
      break
    }
  }
  if {$best eq ""} {
    error "metal: no free spare for $row"
  }
  dict set ::touched [$best getName] $row
  return $best
}

proc cut_layer {via} {
  dict get {li1 mcon met1 via met2 via2 met3 via3 met4 via4} [[$via getBottomLayer] getName]
}

# shapes of a net's wire on each layer, vias by their cut layer
set shape_itr [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
proc layer_counts {net} {
  set counts [dict create]
  if {[$net getWire] eq "NULL"} {
    return $counts
  }
  $::shape_itr begin [$net getWire]
  while {[$::shape_itr next $::wire_shape]} {
    if {[$::wire_shape isVia]} {
      dict incr counts [cut_layer [$::wire_shape getTechVia]]
    } else {
      dict incr counts [[$::wire_shape getTechLayer] getName]
    }
  }
  return $counts
}
set held_layers {met4 via3 met5 via4}

proc on_held_layers {net} {
  set counts [layer_counts $net]
  foreach layer $::held_layers {
    if {[dict exists $counts $layer]} {
      return 1
    }
  }
  return 0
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
      if {[regexp {__(buf|clkbuf|dlygate)[a-z0-9]*_[0-9]+$} $master]} {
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

# every copy of a net's value in its buffer tree, each with its polarity against the net
proc all_copies {net} {
  lassign [tree_root $net] root parity
  concat {*}[lmap {copy inverted} [copies $root] {list $copy [expr {$inverted ^ $parity}]}]
}

# the root of a buffer tree that a net belongs to, and the net's polarity against it
proc tree_root {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(buf|clkbuf|dlygate)[a-z0-9]*_[0-9]+$} $master]} {
      set flip 0
    } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
      set flip 1
    } else {
      break
    }
    set net [pin_net [$driver getInst] A]
    set inverted [expr {$inverted ^ $flip}]
  }
  list $net $inverted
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
  set found [dict create]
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
              if {$match && ![dict exists $found $net]} {
                puts "metal: STATUS select [$net getName] beside $anchor, [expr {$polarity ? "true" : "false"}] on a read of 0x00C"
                dict set found $net [expr {!$polarity}]
              }
            }
          }
        }
      }
    }
  }
  if {![dict size $found]} {
    error "metal: no STATUS read select found in the base"
  }
  return $found
}

# nets of the base by function
# A net is taken for what its cone computes from the registers named, tried on a set of leaf
# values; the equivalence check of the result proves the choice.
proc cone_value {values} {
  foreach {leaf name} $::cone_leaves {
    set value($leaf) [dict get $values $name]
  }
  foreach {net function inputs} $::cone_nodes {
    array unset in
    foreach {pin input} $inputs {
      set in($pin) $value($input)
    }
    set value($net) [expr $function]
  }
  return $value([lindex $::cone_nodes end-2])
}

proc fanin {net depth} {
  set found [list $net]
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return $found
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[fanin [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# the nets near some pins that give a function of the leaves on the vectors, each with its
# polarity (1 where true), and of them the root, whose driver reads none of the others
proc find_function {label nets leaves vectors} {
  set candidates {}
  foreach net $nets {
    lappend candidates {*}[fanin $net 8]
  }
  set found [dict create]
  foreach net [lsort -unique $candidates] {
    if {![cone $net $leaves] || ![llength $::cone_nodes]} continue
    if {[llength [lsort -unique [dict values $::cone_leaves]]] != [llength $leaves]} continue
    foreach polarity {1 0} {
      set match 1
      foreach {values wanted} $vectors {
        if {[cone_value $values] != ($polarity ? $wanted : !$wanted)} {
          set match 0
          break
        }
      }
      if {$match} {
        dict set found $net $polarity
      }
    }
  }
  set roots {}
  dict for {net polarity} $found {
    set reads 0
    foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $found [$iterm getNet]]} {
        set reads 1
      }
    }
    if {!$reads} {
      lappend roots $net $polarity
    }
  }
  if {[llength $roots] != 2} {
    error "metal: [expr {[llength $roots] / 2}] root nets give $label"
  }
  lassign $roots net polarity
  puts "metal: $label is [expr {$polarity ? "" : "the complement of "}][$net getName], driven by\
    [[[$net getFirstOutput] getInst] getName], with [expr {[dict size $found] - 1}] copies"
  return $roots
}

proc leaf_values {names setting} {
  set values [dict create]
  set bit 0
  foreach name $names {
    dict set values $name [expr {($setting >> $bit) & 1}]
    incr bit
  }
  return $values
}

# decoded writes: write & address == X, with serve = synchronized request & ~acknowledge
set decode_leaves [concat $address_registers u_bridge.request_write u_regs.request_sync.second_stage u_regs.acknowledge]
proc write_vectors {address} {
  expr {srand(7)}
  set settings [list [expr {$address | (0b011 << 12)}]]
  for {set bit 0} {$bit < 15} {incr bit} {
    lappend settings [expr {($address | (0b011 << 12)) ^ (1 << $bit)}]
  }
  for {set count 0} {$count < 400} {incr count} {
    lappend settings [expr {int(rand() * 32768)}]
    lappend settings [expr {(int(rand() * 8) << 12) | $address}]
  }
  set vectors {}
  foreach setting $settings {
    set wanted [expr {($setting & 0xfff) == $address && (($setting >> 12) & 7) == 0b011}]
    lappend vectors [leaf_values $::decode_leaves $setting] $wanted
  }
  return $vectors
}

proc d_nets {prefix count} {
  set nets {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend nets [pin_net [register "$prefix\[$bit\]"] D]
  }
  return $nets
}

set function_nets [dict create]
dict set function_nets counter_clear [find_function counter_clear \
  [concat [pin_net [cell u_regs.busy_cycles_gate.gate] GATE] [d_nets u_regs.busy_cycles 4]] \
  $decode_leaves [write_vectors 0x020]]
dict set function_nets spoke_errors_clear [find_function spoke_errors_clear \
  [concat [pin_net [cell u_regs.spoke_errors_gate.gate] GATE] [d_nets u_regs.spoke_errors 16]] \
  $decode_leaves [write_vectors 0x010]]
dict set function_nets short_spokes_clear [find_function short_spokes_clear \
  [concat [pin_net [cell u_regs.short_spokes_gate.gate] GATE] [d_nets u_regs.short_spokes 16]] \
  $decode_leaves [write_vectors 0x014]]

# the writer's header_ok: enable & ~busy[bank], tried on every setting of its twelve leaves
set writer_leaves [list u_regs.enable]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend writer_leaves "u_writer.busy\[$bit\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend writer_leaves "u_writer.bank\[$bit\]"
}
set vectors {}
for {set setting 0} {$setting < 4096} {incr setting} {
  set busy [expr {($setting >> (1 + (($setting >> 9) & 7))) & 1}]
  lappend vectors [leaf_values $writer_leaves $setting] [expr {($setting & 1) && !$busy}]
}
dict set function_nets header_ok [find_function header_ok [list [pin_net [register u_writer.spk_ready] D]] \
  $writer_leaves $vectors]
step_done "search"

# antenna and wire limits of a hop
# A hop's wire may carry the side area that the layer's ratio allows for the gates it reaches,
# with the ratio taken at the driver's diffusion area. The layers' figures come from the
# technology LEF and the pins' from the cell LEF.
proc read_lef_figures {file} {
  set stream [open $file]
  set layer ""
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { if {$macro eq ""} { set layer [lindex $words 1] } }
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      THICKNESS { dict set ::lef $layer thickness [lindex $words 1] }
      RESISTANCE { if {[lindex $words 1] eq "RPERSQ"} { dict set ::lef $layer rpersq [lindex $words 2] } }
      CAPACITANCE { if {[lindex $words 1] eq "CPERSQDIST"} { dict set ::lef $layer cpersq [lindex $words 2] } }
      EDGECAPACITANCE { dict set ::lef $layer edge [lindex $words 1] }
      WIDTH { if {$macro eq "" && [lindex $words 2] eq ";"} { dict set ::lef $layer width [lindex $words 1] } }
      ANTENNADIFFSIDEAREARATIO {
        dict set ::lef $layer ratio [regexp -all -inline {[0-9.]+} [lrange $words 2 end]]
      }
      ANTENNAGATEAREA { dict set ::lef $macro/$pin gate [lindex $words 1] }
      ANTENNADIFFAREA { dict set ::lef $macro/$pin diff [lindex $words 1] }
    }
  }
  close $stream
}
set lef [dict create]
read_lef_figures $::env(TECH_LEF)
read_lef_figures $::env(SC_LEF)

proc lef_figure {key name} {
  if {![dict exists $::lef $key $name]} {
    error "metal: the LEF gives no $name for $key"
  }
  dict get $::lef $key $name
}

proc ratio_at {layer diff} {
  set points [lef_figure $layer ratio]
  set ratio [lindex $points 1]
  foreach {x y} $points {
    if {$diff >= $x} {
      set low_x $x
      set low_y $y
      set ratio $y
    } else {
      set ratio [expr {$low_y + ($y - $low_y) * ($diff - $low_x) / ($x - $low_x)}]
      break
    }
  }
  return $ratio
}

set antenna_margin 0.85
set slew_limit 0.75
proc hop_limits {driver receivers {extra 0.0}} {
  set diff [lef_figure $driver diff]
  set gate 0.0
  set load 0.0
  foreach receiver $receivers {
    set gate [expr {$gate + [lef_figure $receiver gate]}]
    set load [expr {$load + [get_property [lindex [get_lib_pins */$receiver] 0] capacitance]}]
  }
  set limits {}
  foreach layer {met2 met3} {
    lappend limits [expr {$::antenna_margin * [ratio_at $layer $diff] * $gate / (2.0 * [lef_figure $layer thickness])}]
  }
  # a transition of about the driver's resistance times its load on met3, the wire at twice the
  # LEF's capacitance for coupling, as the base's extracted nets show
  set width [lef_figure met3 width]
  set farads [expr {2.0 * ([lef_figure met3 cpersq] * $width + 2 * [lef_figure met3 edge])}]
  set ohms [expr {[lef_figure met3 rpersq] / $width / 1000.0}]
  set drive [get_property [lindex [get_lib_pins */$driver] 0] drive_resistance]
  set length 0
  while {$length < 5000 && $drive * ($farads * ($length + 10) + $load + $extra)
      + $ohms * $farads * ($length + 10) * ($length + 10) < $::slew_limit} {
    incr length 10
  }
  lappend limits $length
  return $limits
}

# a route's horizontal and vertical wire between two places, its vertical run in a gap between
# the macros that lie across its way
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc runs {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set blocked {}
  foreach box $::macros {
    lassign $box left bottom right top
    if {$top > $low && $bottom < $high} {
      lappend blocked $left $right
    }
  }
  set edges [list $x0 $x1]
  foreach {left right} $blocked {
    lappend edges [expr {$left - 2000}] [expr {$right + 2000}]
  }
  set horizontal ""
  foreach x $edges {
    set free 1
    foreach {left right} $blocked {
      if {$x > $left && $x < $right} {
        set free 0
      }
    }
    if {!$free} continue
    set run [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) ? abs($x0 - $x1) : abs($x0 - $x) + abs($x - $x1)}]
    if {$horizontal eq "" || $run < $horizontal} {
      set horizontal $run
    }
  }
  list [expr {$horizontal * $::to_um}] [expr {($high - $low) * $::to_um}]
}

proc hop_fits {from to driver receivers {extra 0.0}} {
  lassign [runs $from $to] horizontal vertical
  lassign [hop_limits $driver $receivers $extra] vertical_limit horizontal_limit slew_length
  expr {$horizontal <= $horizontal_limit && $vertical <= $vertical_limit && $horizontal + $vertical <= $slew_length}
}

proc master_pin {inst pin} {
  string cat [[$inst getMaster] getName] / $pin
}

# Repeats a value from a driver to receivers in one place through spare buffers, each hop sized
# by hop_fits, and gives the row that the receivers read.
proc carry {source driver_inst driver_pin place receivers} {
  set base $source
  set here [centre $driver_inst]
  set driver [master_pin $driver_inst $driver_pin]
  set count 0
  while {![hop_fits $here $place $driver $receivers]} {
    set best ""
    dict for {number properties} $::clusters {
      set buffer [spare $number buffer]
      if {[dict exists $::touched [$buffer getName]]} continue
      set there [dict get $properties place]
      if {[distance $there $place] >= [distance $here $place]} continue
      if {![hop_fits $here $there $driver [list [master_pin $buffer A]]]} continue
      if {$best eq "" || [distance $there $place] < [distance $best_place $place]} {
        set best $buffer
        set best_place $there
      }
    }
    # a weak driver first drives the nearest buffer that it reaches
    if {$best eq "" && ![string match *__buf_4/X $driver]} {
      dict for {number properties} $::clusters {
        set buffer [spare $number buffer]
        if {[dict exists $::touched [$buffer getName]]} continue
        set there [dict get $properties place]
        if {![hop_fits $here $there $driver [list [master_pin $buffer A]]]} continue
        if {$best eq "" || [distance $there $here] < [distance $best_place $here]} {
          set best $buffer
          set best_place $there
        }
      }
    }
    if {$best eq ""} {
      error "metal: no spare buffer takes $source further from [format {(%.0f, %.0f)} {*}[lmap v $here {expr {$v * $::to_um}}]]"
    }
    lassign [runs $here $best_place] horizontal vertical
    set row ${base}_hop_$count
    dict set ::touched [$best getName] $row
    lappend ::change $row $best [list A $source] {}
    puts [format "metal: %s repeats %s, %.0f um across and %.0f um up or down" [$best getName] $source $horizontal $vertical]
    set source $row
    set here $best_place
    set driver [master_pin $best X]
    incr count
  }
  lassign [runs $here $place] horizontal vertical
  puts [format "metal: the last hop of %s runs %.0f um across and %.0f um up or down" $source $horizontal $vertical]
  return $source
}

# The value of a net or its complement for a spare's input: the copy of that polarity whose driver
# reaches the pin within the hop limits, with the load it already has, and is slowed least by the
# branch (its drive resistance times the branch's load), or else a free
# inverter of the spare's cluster fed by a copy of the other polarity that reaches it. Copies on a
# held layer are left alone, since the router would route them again on met1 to met3.
proc net_load {net} {
  set load 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [expr {$load + [get_property [lindex [get_lib_pins */[master_pin [$iterm getInst] [[$iterm getMTerm] getName]]] 0] capacitance]}]
    }
  }
  set wire [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength] * $::to_um}]
  expr {$load + 2.0 * ([lef_figure met3 cpersq] * [lef_figure met3 width] + 2 * [lef_figure met3 edge]) * $wire}
}

proc reaching_copy {candidates inst pin polarity} {
  set place [centre $inst]
  set best ""
  foreach {copy inverted} $candidates {
    if {$inverted != $polarity} continue
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_pin [master_pin [$driver getInst] [[$driver getMTerm] getName]]
    set load [net_load $copy]
    set drive [get_property [lindex [get_lib_pins */$driver_pin] 0] drive_resistance]
    foreach iterm [$copy getITerms] {
      set there [centre [$iterm getInst]]
      if {![hop_fits $there $place $driver_pin [list [master_pin $inst $pin]] $load]} continue
      set delay [expr {$drive * ([wire_farads] * [distance $place $there] * $::to_um + [pin_load [master_pin $inst $pin]])}]
      if {$best eq "" || $delay < $best_delay} {
        set best $copy
        set best_delay $delay
      }
    }
  }
  return $best
}

proc wire_farads {} {
  expr {2.0 * ([lef_figure met3 cpersq] * [lef_figure met3 width] + 2 * [lef_figure met3 edge])}
}

# The seeds are nets, each with 1 where the value wanted is its complement. Every copy of each
# seed off the held layers is a candidate, with 0 where it carries the value wanted.
proc copy_of {seeds inst pin} {
  set candidates {}
  foreach {net inverted} $seeds {
    foreach {copy polarity} [all_copies $net] {
      if {![on_held_layers $copy]} {
        lappend candidates $copy [expr {$polarity ^ $inverted}]
      }
    }
  }
  set copy [reaching_copy $candidates $inst $pin 0]
  if {$copy ne ""} {
    return $copy
  }
  set cluster [cluster_of $inst]
  foreach role {inv_0 inv_1} {
    set inverter [spare $cluster $role]
    if {[dict exists $::touched [$inverter getName]]} continue
    set copy [reaching_copy $candidates $inverter A 1]
    if {$copy eq ""} break
    puts "metal: [$inverter getName] inverts [$copy getName] for [$inst getName]/$pin"
    return [insert_spare $inverter Y $copy [plain_name $copy]_inverted_$cluster]
  }

  # the nearest copy repeated through spare buffers or delay cells
  set nearest ""
  foreach {copy polarity} $candidates {
    if {$polarity} continue
    set reach [distance [centre $inst] [centre [[$copy getFirstOutput] getInst]]]
    if {$nearest eq "" || $reach < $nearest_reach} {
      set nearest $copy
      set nearest_reach $reach
    }
  }
  if {$nearest ne ""} {
    set repeated [repeat_copy $nearest $inst $pin]
    if {$repeated ne ""} {
      return $repeated
    }
  }

  # none within the limits: the copy with the shortest slew estimate, named in the log for the
  # sign-off's slew check to judge
  set best ""
  foreach {copy polarity} $candidates {
    if {$polarity} continue
    set driver [$copy getFirstOutput]
    set estimate [slew_estimate [master_pin [$driver getInst] [[$driver getMTerm] getName]] \
      [distance [centre $inst] [centre [$driver getInst]]] [expr {[net_load $copy] + [pin_load [master_pin $inst $pin]]}]]
    if {$best eq "" || $estimate < $best_estimate} {
      set best $copy
      set best_estimate $estimate
    }
  }
  if {$best eq ""} {
    error "metal: no copy of [lindex $seeds 0 0] for [$inst getName]/$pin"
  }
  puts [format "metal: no copy reaches %s/%s within the limits; %s taken, %.2f ns estimated" \
    [$inst getName] $pin [$best getName] $best_estimate]
  return $best
}

# a spare taken for a row: its output on a new net named after the row, and its input A on a net,
# connected with the rest of the plan
proc insert_spare {inst output_pin source row} {
  dict set ::touched [$inst getName] $row
  set output [odb::dbNet_create $::block metal_$row]
  connect [$inst findITerm $output_pin] $output
  lappend ::plan $inst A $source
  return $output
}

proc plain_name {net} {
  string map {\\ {} [ _ ] {}} [$net getName]
}

# a base net carried to a spare's pin through free spare buffers, or delay cells where no buffer
# is left, each hop within the limits; empty where no such path exists
proc repeat_copy {copy inst pin} {
  set driver [$copy getFirstOutput]
  set here [centre [$driver getInst]]
  set driver_pin [master_pin [$driver getInst] [[$driver getMTerm] getName]]
  set place [centre $inst]
  set receivers [list [master_pin $inst $pin]]
  set load [net_load $copy]
  set hops {}
  while {![hop_fits $here $place $driver_pin $receivers $load]} {
    set best ""
    foreach role {buffer delay} {
      dict for {number properties} $::clusters {
        set repeater [spare $number $role]
        if {[dict exists $::touched [$repeater getName]] || [lsearch -exact $hops $repeater] >= 0} continue
        set there [dict get $properties place]
        if {[distance $there $place] >= [distance $here $place]} continue
        if {![hop_fits $here $there $driver_pin [list [master_pin $repeater A]] $load]} continue
        if {$best eq "" || [distance $there $place] < [distance $best_place $place]} {
          set best $repeater
          set best_place $there
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      return ""
    }
    lappend hops $best
    set here $best_place
    set driver_pin [master_pin $best X]
    set load 0.0
  }
  set current $copy
  set count 0
  foreach repeater $hops {
    puts "metal: [$repeater getName] repeats [$current getName] for [$inst getName]/$pin"
    set current [insert_spare $repeater X $current [plain_name $copy]_repeat_$count]
    incr count
  }
  return $current
}

proc pin_load {master_pin} {
  get_property [lindex [get_lib_pins */$master_pin] 0] capacitance
}

proc slew_estimate {driver length load} {
  set width [lef_figure met3 width]
  set farads [expr {2.0 * ([lef_figure met3 cpersq] * $width + 2 * [lef_figure met3 edge])}]
  set ohms [expr {[lef_figure met3 rpersq] / $width / 1000.0}]
  set length [expr {$length * $::to_um}]
  set drive [get_property [lindex [get_lib_pins */$driver] 0] drive_resistance]
  expr {$drive * ($farads * $length + $load) + $ohms * $farads * $length * $length}
}


# the change
# Each row is a spare cell and its inputs, pin by pin. Its output drives a new net named after the
# row, or the base net named by a fourth item. Inputs name a row, a net of the base by name
# (n:NAME), a function found above or its complement (f:NAME, f~NAME), any of a set of nets that
# give one value or its complement (s:NAME, s~NAME), a register's output
# (q:NAME), the net at a register's D pin (d:NAME), the reset at a register's RESET_B pin
# (r:NAME), a port behind its input buffer (p:NAME) or the cluster tie's outputs (high, low).
# Where the base holds copies of a value, the copy nearest the spare is taken.
set change {}
set writer_place [centre [register u_writer.writing]]
set read_place [centre [register u_regs.response_data\[5\]]]

# the refusal, registered beside the writer: a header offered outside an open spoke while
# enabled with its bank busy
# The writer's ~header_ok comes from a weak buffer 200 um away, so it enters on the spare OAI's
# B1 pin, the lightest input at the writer's end of the cluster. The OAI's A2 stays on the tie's
# low output, which makes it a NAND of A1 and B1.
set refused_flop [take $writer_place {flop_0 flop_1} refused clk]
set refused_place [centre $refused_flop]
lappend change \
  offered_low    [take $refused_place {nand_0 nand_1} offered_low]   {A p:spk_valid B p:spk_header} {} \
  offered_idle   [take $refused_place {nor_0 nor_1} offered_idle]    {A offered_low B q:u_writer.writing} {} \
  offered_enabled [take $refused_place and offered_enabled]          {A offered_idle B q:u_regs.enable} {} \
  refused_low    [take $refused_place oai refused_low]               {A1 offered_enabled B1 f~header_ok} {} \
  refused_next   [take $refused_place {inv_0 inv_1} refused_next]    {A refused_low} {}

# STATUS bit 5 reads the flag on a read of STATUS: the select, ANDed with the flag and with the
# access being a read, is ORed into the bit's read value
# The select's true copies hang on a weak AND gate, so the complement is read, at the cluster
# nearest the read flop that one of its copies reaches, and the merge into the read value is a
# NAND of two complements beside the flop.
set seed_sets [dict create select [status_select]]
set select_cell ""
foreach number [lsort -command [list by_reach $read_place] [dict keys $clusters]] {
  set candidate [spare $number nor_0]
  if {[dict exists $touched [$candidate getName]]} continue
  set candidates {}
  dict for {net inverted} [dict get $seed_sets select] {
    foreach {copy polarity} [all_copies $net] {
      if {![on_held_layers $copy]} {
        lappend candidates $copy [expr {$polarity ^ $inverted ^ 1}]
      }
    }
  }
  if {[reaching_copy $candidates $candidate A 0] ne ""} {
    set select_cell [take [dict get $clusters $number place] {nor_0 nor_1} read_selected]
    break
  }
}
if {$select_cell eq ""} {
  error "metal: no cluster is reached by a copy of the STATUS select's complement"
}
set select_place [centre $select_cell]
set select_nand [take $select_place {nand_0 nand_1} held_read_low]
set merge_cell [take $read_place {nand_0 nand_1} held_read]
set old_read_cell [take [centre $merge_cell] {inv_0 inv_1} old_read_low]

# The counter clear joins each error count's clear at the root of its copies, so that the count's
# clock gate enable and next state both follow. The root's driver moves to a new net, and the
# spare gate drives the root in its place, through a spare buffer where the root has many loads.
set moved_drivers {}
foreach count {spoke_errors short_spokes} {
  lassign [dict get $function_nets ${count}_clear] root polarity
  set driver [$root getFirstOutput]
  set place [centre [$driver getInst]]
  set loads [expr {[llength [$root getITerms]] - 1}]
  set gate [take $place [expr {$polarity ? "or" : "and"}] ${count}_clear]
  set inputs [list A ${count}_clear_base B [expr {$polarity ? "f:counter_clear" : "f~counter_clear"}]]
  if {$loads > 4} {
    lappend change ${count}_clear_joined $gate $inputs {}
    lappend change ${count}_clear_buffered [take [centre $gate] buffer ${count}_clear_buffered] \
      [list A ${count}_clear_joined] [$root getName]
  } else {
    lappend change ${count}_clear_joined $gate $inputs [$root getName]
  }
  lappend moved_drivers $driver ${count}_clear_base
}

# the flag beside the register file: the registered refusal, or the flag held but for a counter
# clear
set held_flop [take [centre [register u_regs.acknowledge]] {flop_0 flop_1} held clk]
set held_place [centre $held_flop]
set held_gate [take $held_place aoi held_next_low]
set held_inverter [take $held_place {inv_0 inv_1} held_next]
set refused_far [carry refused $refused_flop Q $held_place [list [master_pin $held_gate B1]]]
set held_far [carry held $held_flop Q $select_place [list [master_pin $select_nand B]]]
set read_far [carry held_read_low $select_nand Y [centre $merge_cell] [list [master_pin $merge_cell A]]]
lappend change \
  held_next_low  $held_gate     [list A1 held A2 f~counter_clear B1 $refused_far] {} \
  held_next      $held_inverter {A held_next_low} {} \
  read_selected  $select_cell   {A s~select B q:u_bridge.request_write} {} \
  held_read_low  $select_nand   [list A read_selected B $held_far] {} \
  old_read_low   $old_read_cell {A d:u_regs.response_data[5]} {} \
  held_read      $merge_cell    [list A $read_far B old_read_low] {}

# the flops' connections, and the registers whose D pin moves to a row
set flops [list $refused_flop refused_next u_writer.writing $held_flop held_next u_regs.acknowledge]
set rewired {u_regs.response_data[5] held_read}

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

# output nets: the flops' own Q nets, the moved drivers' new nets and one per row
set outputs [dict create refused [pin_net $refused_flop Q] held [pin_net $held_flop Q]]
foreach {driver row} $moved_drivers {
  dict set outputs $row [odb::dbNet_create $block metal_$row]
}
foreach {row inst inputs target} $change {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[$output getNet] ne "NULL"} {
    error "metal: [$inst getName] already drives [[$output getNet] getName]"
  }
  if {$target eq ""} {
    set net [odb::dbNet_create $block metal_$row]
    connect $output $net
  } else {
    set net [$block findNet $target]
  }
  dict set outputs $row $net
}

proc source_net {source inst pin} {
  switch -regexp -matchvar match -- $source {
    {^f([:~])(.*)$} {
      lassign [dict get $::function_nets [lindex $match 2]] net polarity
      return [copy_of [list $net [expr {[lindex $match 1] eq "~" ? $polarity : !$polarity}]] $inst $pin]
    }
    {^s([:~])(.*)$} {
      set seeds [dict get $::seed_sets [lindex $match 2]]
      if {[lindex $match 1] eq "~"} {
        set seeds [concat {*}[lmap {net inverted} $seeds {list $net [expr {!$inverted}]}]]
      }
      return [copy_of $seeds $inst $pin]
    }
    {^q:(.*)$} { return [copy_of [list [pin_net [register [lindex $match 1]] Q] 0] $inst $pin] }
    {^n:(.*)$} { return [copy_of [list [$::block findNet [lindex $match 1]] 0] $inst $pin] }
    {^d:(.*)$} { return [pin_net [register [lindex $match 1]] D] }
    {^r:(.*)$} {
      lassign [tree_root [pin_net [register [lindex $match 1]] RESET_B]] root inverted
      return [copy_of [list $root $inverted] $inst $pin]
    }
    {^p:(.*)$} {
      set port [$::block findBTerm [lindex $match 1]]
      if {$port eq "NULL"} {
        error "metal: no port [lindex $match 1]"
      }
      return [copy_of [list [$port getNet] 0] $inst $pin]
    }
    {^(high|low)$} { return [pin_net [spare [cluster_of $inst] tie] [expr {$source eq "high" ? "HI" : "LO"}]] }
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

# Every net is found before any pin moves, so that d: names the D net of the base. Each used
# flop takes its data, the core reset after the synchronizer and its gate opened for good.
set plan {}
foreach {row inst inputs target} $change {
  foreach {pin source} $inputs {
    lappend plan $inst $pin [source_net $source $inst $pin]
  }
}
foreach {flop row anchor} $flops {
  set gate [spare [cluster_of $flop] gate]
  lappend plan $flop RESET_B [source_net r:$anchor $flop RESET_B]
  lappend plan $flop D [dict get $outputs $row]
  lappend plan $gate GATE [source_net high $gate GATE]
  dict set touched [$gate getName] [dict get $touched [$flop getName]]_gate
}
foreach {register row} $rewired {
  lappend plan [register $register] D [dict get $outputs $row]
  dict set touched [[register $register] getName] $row
}
foreach {driver row} $moved_drivers {
  connect $driver [dict get $outputs $row]
  dict set touched [[$driver getInst] getName] $row
}
foreach {row inst inputs target} $change {
  if {$target ne ""} {
    connect [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] \
      [dict get $outputs $row]
  }
}
foreach {inst pin net} $plan {
  reconnect $inst $pin $net
  puts "metal: [$inst getName]/$pin on [$net getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts "metal: $name [dict get $touched $name]"
}

# branches of a base net that lead only to pins it lost
# The router writes each wire path as one element: a segment between two points, a via at a
# point or a patch at a point. Elements whose shapes touch form a graph. Segments and vias that
# touch a single other element and no pin of the net are cut, one at a time, a patch goes with
# the last element it touches, and the rest is written back element by element, so its shapes
# stay as they were.
proc wire_elements {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set elements {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        lappend elements [list segment $layer $type $last $point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend elements [list via $layer $type $last $via]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend elements [list patch $layer $type $last [$decoder getRect]]
    } else {
      error "metal: [$net getName] has a wire element ($op) that the cut does not handle"
    }
  }
  return $elements
}

# an element's shapes as {layer xMin yMin xMax yMax}
proc element_shapes {element} {
  lassign $element kind layer type first second
  lassign $first x0 y0
  switch $kind {
    segment {
      lassign $second x1 y1
      set half [expr {[$layer getWidth] / 2}]
      return [list [list [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]]
    }
    via {
      set shapes {}
      foreach box [$second getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
        lappend shapes [list [$box_layer getName] [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
          [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
      }
      return $shapes
    }
    patch {
      lassign $second left bottom right top
      return [list [list [$layer getName] [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]]]
    }
  }
}

proc touching {first second} {
  foreach a $first {
    lassign $a layer x0 y0 x1 y1
    foreach b $second {
      lassign $b other u0 v0 u1 v1
      if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        return 1
      }
    }
  }
  return 0
}

proc cut_lost_branches {net} {
  set elements [wire_elements $net]
  set count [llength $elements]
  set shapes [lmap element $elements {element_shapes $element}]

  # neighbours, and the pins of the net that each element meets
  for {set index 0} {$index < $count} {incr index} {
    set neighbours($index) {}
  }
  for {set index 0} {$index < $count} {incr index} {
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      if {[touching [lindex $shapes $index] [lindex $shapes $other]]} {
        lappend neighbours($index) $other
        lappend neighbours($other) $index
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [lmap shape [$iterm getGeometries] {
      lassign $shape layer rect
      list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
  }
  foreach bterm [$net getBTerms] {
    set pin_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $pin_shapes
  }
  for {set index 0} {$index < $count} {incr index} {
    set meets($index) {}
    set number 0
    foreach pin $pins {
      if {[touching [lindex $shapes $index] $pin]} {
        lappend meets($index) $number
      }
      incr number
    }
    set kept($index) 1
  }

  # pins connected to the first pin's wire, before and after the cut
  proc reached {count} {
    upvar neighbours neighbours meets meets kept kept
    set start ""
    for {set index 0} {$index < $count} {incr index} {
      if {$kept($index) && [llength $meets($index)]} {
        set start $index
        break
      }
    }
    set found [dict create]
    if {$start eq ""} {
      return $found
    }
    set seen [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
      set queue [lassign $queue index]
      foreach pin $meets($index) {
        dict set found $pin 1
      }
      foreach other $neighbours($index) {
        if {$kept($other) && ![dict exists $seen $other]} {
          dict set seen $other 1
          lappend queue $other
        }
      }
    }
    return $found
  }
  set before [reached $count]

  set cut 0
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < $count} {incr index} {
      if {!$kept($index) || [lindex $elements $index 0] eq "patch" || [llength $meets($index)]} continue
      set live 0
      foreach other $neighbours($index) {
        if {$kept($other) && [lindex $elements $other 0] ne "patch"} {
          incr live
        }
      }
      if {$live <= 1} {
        set kept($index) 0
        incr cut
        set changed 1
      }
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $elements $index 0] ne "patch" || [llength $meets($index)]} continue
    set live 0
    foreach other $neighbours($index) {
      if {$kept($other) && [lindex $elements $other 0] ne "patch"} {
        incr live
      }
    }
    if {!$live} {
      set kept($index) 0
      incr cut
    }
  }
  if {!$cut} {
    return {0 {}}
  }
  set after [reached $count]
  if {[dict size $before] != [dict size $after]} {
    error "metal: cutting [$net getName] leaves [expr {[dict size $before] - [dict size $after]}] of its pins apart from its wire"
  }

  # the cut pieces by layer, and the wire again without them
  set cut_layers [dict create]
  for {set index 0} {$index < $count} {incr index} {
    if {!$kept($index)} {
      lassign [lindex $elements $index] kind layer type first second
      dict incr cut_layers [expr {$kind eq "via" ? [cut_layer $second] : [$layer getName]}]
    }
  }
  set encoder [odb::dbWireEncoder]
  odb::dbWire_destroy [$net getWire]
  $encoder begin [odb::dbWire_create $net]
  for {set index 0} {$index < $count} {incr index} {
    if {!$kept($index)} continue
    lassign [lindex $elements $index] kind layer type first second
    $encoder newPath $layer $type
    $encoder addPoint {*}$first
    switch $kind {
      segment { $encoder addPoint {*}$second }
      via { $encoder addTechVia $second }
      patch { $encoder addRect {*}$second }
    }
  }
  $encoder end
  list $cut $cut_layers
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
# A net that loses a pin loses only the branch that led to it. One that only loses pins and runs
# on a held layer is held during the route with the rest of its wire, which the router would
# otherwise route again on met1 to met3.
set changed [dict create]
set held_before [dict create]
set cut_only [dict create]
set extended 0
set cut_nets 0
set cut_layers [dict create]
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
  set gained [expr {![dict exists $start_pins $name]}]
  if {!$gained} {
    foreach pin $pins {
      if {$pin ni [dict get $start_pins $name]} {
        set gained 1
      }
    }
  }
  dict set held_before $name [layer_counts $net]
  if {!$gained && [on_held_layers $net]} {
    dict set cut_only $name 1
    puts "metal: $name runs on a held layer and only loses [lmap pin [dict get $start_pins $name] {expr {$pin in $pins ? [continue] : $pin}}]"
  }
  if {[$net getWire] eq "NULL"} continue
  if {$lost} {
    lassign [cut_lost_branches $net] cut layers
    if {$cut} {
      incr cut_nets
      dict for {layer count} $layers {
        dict incr cut_layers $layer $count
      }
    }
  } else {
    incr extended
  }
}
puts "metal: [dict size $changed] nets changed, $extended of them only extended, $cut_nets cut back ([dict size $cut_only] of them losing pins alone on held layers, held during the route): $cut_layers"
foreach layer $held_layers {
  if {[dict exists $cut_layers $layer]} {
    puts "metal: held layer $layer loses [dict get $cut_layers $layer] pieces of wire that served lost pins alone"
  }
}
puts "metal: [dict size $touched] cells reconnected"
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
  if {[$net isSpecial] || ([dict exists $changed [$net getName]] && ![dict exists $cut_only [$net getName]])} continue
  dict set held $net [signature $net]
  $net setSpecial
}
puts "metal: [dict size $held] nets held"
step_done "hold"

# route of the changed nets on met1 to met3
# Met4, via3 and everything above stay as the base has them, so the changed masks are those of
# met3 and below.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal met1-met3
global_route -congestion_iterations 50
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_metal_route_drc.rpt -bottom_routing_layer met1 \
  -top_routing_layer met3 -bridge_antennas -verbose 1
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

# METAL_DIODE_TRIAL names a changed net that takes a spare diode in the first round as if it
# broke the rule, so that the fallback can be tried on a scratch copy.
set diodes 0
for {set round 0} {$round < 3} {incr round} {
  set violating {}
  foreach name [dict keys $changed] {
    if {[check_antennas -net $name] > 0 || ($round == 0 && $name eq [expr {[info exists ::env(METAL_DIODE_TRIAL)] ? $::env(METAL_DIODE_TRIAL) : ""}])} {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_metal_route_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met3 -bridge_antennas -verbose 1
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
set held_changed 0
foreach name [dict keys $changed] {
  set after [layer_counts [$block findNet $name]]
  foreach layer $held_layers {
    set was [expr {[dict exists $held_before $name $layer] ? [dict get $held_before $name $layer] : 0}]
    set now [expr {[dict exists $after $layer] ? [dict get $after $layer] : 0}]
    if {$was != $now} {
      puts "metal: $name has $now shapes on $layer, $was before"
      incr held_changed
    }
  }
}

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
puts "metal: $moved cells added, moved or resized, $removed removed, $disturbed held nets disturbed, $held_changed held layers changed on the changed nets, $unrouted nets unrouted, $faults wiring faults, $antennas antenna violations, $violations routing violations"
if {$moved || $removed || $disturbed || $held_changed || $unrouted || $faults || $antennas || $violations} {
  error "metal: the change is not clean"
}
step_done "checks"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
