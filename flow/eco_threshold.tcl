source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set prefix eco_threshold_

# registers of the routed block by their RTL names
# Instance names carry the synthesized register's suffix and escaped brackets, which the names in
# the patch leave out.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm Q] eq "NULL"} continue
  set name [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# start cells, their places and the pins of every net, kept for the later steps
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [place_of $inst]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [pin_list $net]
  }
}

# timing of the start block, on the same extraction as the repair below
# The design rule misses that it already has are the baseline, since repair may touch only the
# nets that the patch changes.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract_corners {} {
  foreach {corner rules} [list slow $::env(ECO_RULES_MAX) fast $::env(ECO_RULES_MIN)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set spef $::env(RESULTS_DIR)/5_10_eco_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc worst_slack {kind} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return 0.0
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc violations {} {
  set found [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    setup [worst_slack max] \
    hold [worst_slack min]]
  puts [format "eco: slew %d, capacitance %d, fanout %d, setup %.3f ns, hold %.3f ns" {*}[dict values $found]]
  return $found
}

set_propagated_clock [all_clocks]
extract_corners
set baseline [violations]
set baseline_misses [expr {[dict get $baseline slew] + [dict get $baseline capacitance] + [dict get $baseline fanout]}]

# the router follows every edit from here on
global_route -start_incremental

# the patch
# Each row is a new cell: its name, its kit cell and its inputs. q:NAME is a start register's
# output and d:NAME the net at its D pin as routed, which the new logic takes over. Other inputs
# name a row, whose output net is the row's name with _net added. The registers of the patch carry the names
# that synthesis gives the RTL's registers, so that the proofs pair them.
set patch {
  address_high_zero      nor4_1   {A q:u_bridge.request_address[11] B q:u_bridge.request_address[10] C q:u_bridge.request_address[9] D q:u_bridge.request_address[8]}
  address_low_zero       nor4_1   {A q:u_bridge.request_address[7] B q:u_bridge.request_address[6] C q:u_bridge.request_address[1] D q:u_bridge.request_address[0]}
  address_common         and3b_1  {A_N q:u_bridge.request_address[4] B address_high_zero C address_low_zero}
  select_threshold       and4b_1  {A_N q:u_bridge.request_address[3] B address_common C q:u_bridge.request_address[5] D q:u_bridge.request_address[2]}
  select_status          and4b_1  {A_N q:u_bridge.request_address[5] B address_common C q:u_bridge.request_address[3] D q:u_bridge.request_address[2]}
  serve                  and2b_1  {A_N q:u_regs.acknowledge B q:u_regs.request_sync.second_stage}
  threshold_load         and3_1   {A serve B q:u_bridge.request_write C select_threshold}
  read_threshold         and2b_1  {A_N q:u_bridge.request_write B select_threshold}
  read_status            and2b_1  {A_N q:u_bridge.request_write B select_status}
  response_error         and2b_1  {A_N select_threshold B d:u_regs.response_error}
  threshold_pending_next a21o_1   {A1 q:u_regs.threshold_pending A2 drain_ready_n B1 threshold_load}

  drain_state            nor3b_1  {A q:u_sequencer.state[2] B q:u_sequencer.state[0] C_N q:u_sequencer.state[1]}
  walker_quiet_0         nor4_1   {A q:u_walker.u_setup.working B q:u_walker.u_setup.prepared_valid C q:u_walker.u_rows.a_active D q:u_walker.u_rows.b_valid}
  walker_quiet_1         nor4_1   {A q:u_walker.u_rows.held B q:u_walker.u_issue.row_valid C q:u_walker.u_issue.pixel_valid D q:u_walker.u_fifo.count[4]}
  walker_quiet_2         nor4_1   {A q:u_walker.u_fifo.count[0] B q:u_walker.u_fifo.count[1] C q:u_walker.u_fifo.count[2] D q:u_walker.u_fifo.count[3]}
  walker_quiet           and3_1   {A walker_quiet_0 B walker_quiet_1 C walker_quiet_2}
  output_quiet_0         nor4_1   {A q:u_output.in_flight[0] B q:u_output.in_flight[1] C q:u_output.in_flight[2] D q:u_output.in_flight[3]}
  output_quiet_1         nor4_1   {A q:u_output.in_flight[4] B q:u_output.in_flight[5] C q:u_output.count[0] D q:u_output.count[1]}
  output_quiet_2         nor4_1   {A q:u_output.count[2] B q:u_output.count[3] C q:u_output.count[4] D q:u_output.count[5]}
  output_quiet_3         nor2_1   {A q:u_output.pending_valid B q:u_output.pix_valid}
  output_quiet           and4_1   {A output_quiet_0 B output_quiet_1 C output_quiet_2 D output_quiet_3}
  drain_ready_all        and3_1   {A q:u_sequencer.drained B walker_quiet C output_quiet}
  drain_ready_n          nand2_1  {A drain_state B drain_ready_all}
  threshold_activate     and2b_1  {A_N drain_ready_n B q:u_regs.threshold_pending}
  drain_hold             and4bb_1 {A_N q:u_sequencer.scale_pending B_N drain_ready_all C drain_state D q:u_regs.threshold_pending}
  state_0                and2b_1  {A_N drain_hold B d:u_sequencer.state[0]}
  state_1                or2_1    {A drain_hold B d:u_sequencer.state[1]}
  state_2                and2b_1  {A_N drain_hold B d:u_sequencer.state[2]}
}

# THRESHOLD, the active threshold and the two compares of the output packer
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patch threshold_next_$bit mux2_1 [list A0 q:u_regs.threshold\[$bit\] A1 q:u_bridge.request_data\[$bit\] S threshold_load]
  lappend patch active_next_$bit mux2_1 [list A0 q:u_output.threshold_active\[$bit\] A1 q:u_regs.threshold\[$bit\] S threshold_activate]
  if {$bit == 4} {
    lappend patch response_data_$bit a221o_1 [list A1 read_threshold A2 q:u_regs.threshold\[$bit\] B1 read_status \
      B2 q:u_regs.threshold_pending C1 d:u_regs.response_data\[$bit\]]
  } else {
    lappend patch response_data_$bit a21o_1 [list A1 read_threshold A2 q:u_regs.threshold\[$bit\] B1 d:u_regs.response_data\[$bit\]]
  }
}
# Each lane compares its amplitude a with the active threshold t from bitwise greater and equal
# terms in two groups of four, in NAND form for speed, and zeroes a where it is below t. The upper
# lane reads the head bits in front of the send strobe, which comes late from pix_ready.
proc amplitude {lane first bit} {
  set register u_output.pix_data\[[expr {$first + $bit}]\]
  expr {$lane eq "lower" ? "d:$register" : "h:$register"}
}

foreach {lane first} {lower 0 upper 32} {
  foreach bit {0 1 2 4 5 6} {
    lappend patch ${lane}_greater_$bit and2b_1 [list A_N q:u_output.threshold_active\[$bit\] B [amplitude $lane $first $bit]]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend patch ${lane}_equal_$bit xnor2_1 [list A q:u_output.threshold_active\[$bit\] B [amplitude $lane $first $bit]]
  }
  foreach {group low} {low 0 high 4} {
    set top [expr {$low + 3}]
    lappend patch ${lane}_${group}_not_greater nand2b_1 [list A_N q:u_output.threshold_active\[$top\] B [amplitude $lane $first $top]]
    lappend patch ${lane}_${group}_not_2 nand2_1 [list A ${lane}_equal_$top B ${lane}_greater_[expr {$low + 2}]]
    lappend patch ${lane}_${group}_not_1 nand3_1 [list A ${lane}_equal_$top B ${lane}_equal_[expr {$low + 2}] C ${lane}_greater_[expr {$low + 1}]]
    lappend patch ${lane}_${group}_not_0 nand4_1 [list A ${lane}_equal_$top B ${lane}_equal_[expr {$low + 2}] \
      C ${lane}_equal_[expr {$low + 1}] D ${lane}_greater_$low]
    lappend patch ${lane}_${group}_greater nand4_1 [list A ${lane}_${group}_not_greater B ${lane}_${group}_not_2 \
      C ${lane}_${group}_not_1 D ${lane}_${group}_not_0]
    lappend patch ${lane}_${group}_equal and4_1 [list A ${lane}_equal_$low B ${lane}_equal_[expr {$low + 1}] \
      C ${lane}_equal_[expr {$low + 2}] D ${lane}_equal_$top]
  }
  lappend patch ${lane}_below a221oi_1 [list A1 ${lane}_high_equal A2 ${lane}_low_greater B1 ${lane}_high_equal \
    B2 ${lane}_low_equal C1 ${lane}_high_greater]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend patch ${lane}_amplitude_$bit and2b_1 [list A_N ${lane}_below B d:u_output.pix_data\[[expr {$first + $bit}]\]]
  }
}

# new registers: name, D input from the patch, reset and clock taken from the unit's own registers
set new_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_registers u_regs.threshold\[$bit\] {$_DFFE_PP0P_} threshold_next_$bit u_regs.
  lappend new_registers u_output.threshold_active\[$bit\] {$_DFFE_PP0P_} active_next_$bit u_output.
}
lappend new_registers u_regs.threshold_pending {$_DFF_PP0_} threshold_pending_next u_regs.

# start registers whose D input the patch takes over
set rewired {u_regs.response_error response_error u_sequencer.state[0] state_0 u_sequencer.state[1] state_1
  u_sequencer.state[2] state_2}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend rewired u_regs.response_data\[$bit\] response_data_$bit
  lappend rewired u_output.pix_data\[$bit\] lower_amplitude_$bit
  lappend rewired u_output.pix_data\[[expr {32 + $bit}]\] upper_amplitude_$bit
}

# the nets of the start block that the patch reads, found before anything changes
# h:NAME is the head bit that the gate in front of an upper amplitude register ANDs with the send
# strobe. The strobe's copies trace back through buffers and inverters to one net, which the
# eight gates share, and the other input is the bit.
proc trace_back {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc gate_inputs {register} {
  set inst [[pin_net [register $register] D] getFirstOutput]
  if {$inst eq "NULL"} {
    error "eco: no gate in front of $register"
  }
  set inst [$inst getInst]
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getNet] [trace_back [$iterm getNet]]] : [continue]}
  }
}

set sources [dict create]
set upper_inputs [dict create]
for {set bit 32} {$bit < 40} {incr bit} {
  dict set upper_inputs $bit [gate_inputs u_output.pix_data\[$bit\]]
}
set shared {}
foreach input [dict get $upper_inputs 32] {
  set root [lindex $input 3]
  if {[llength [lsearch -all -index 3 [concat {*}[dict values $upper_inputs]] $root]] == 8} {
    lappend shared $root
  }
}
if {[llength $shared] != 1} {
  error "eco: the upper amplitude gates share [llength $shared] input nets, not one"
}
dict for {bit inputs} $upper_inputs {
  set head [lsearch -all -inline -not -index 3 $inputs [lindex $shared 0]]
  if {[llength $head] != 1} {
    error "eco: no single head bit in front of pix_data\[$bit\]"
  }
  lassign [lindex $head 0] master pin net
  if {!([regexp {__and2_} $master] && $pin in {A B}) && !([regexp {__nor2b_} $master] && $pin eq "B_N")
      && !([regexp {__and2b_} $master] && $pin eq "B")} {
    error "eco: pix_data\[$bit\] is not a plain AND of the head bit ($master/$pin)"
  }
  dict set sources h:u_output.pix_data\[$bit\] $net
}

foreach {name master inputs} $patch {
  foreach {pin source} $inputs {
    if {[regexp {^d:(.*)$} $source -> register]} {
      dict set sources $source [pin_net [register $register] D]
    }
  }
}

# registers first, so that q: finds the new ones too
set new_cells {}
foreach {name suffix input unit} $new_registers {
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dfrtp_1] [string map {[ \\[ ] \\]} $name]$suffix]
  set output [odb::dbNet_create $block [string map {[ \\[ ] \\]} $name]]
  [$inst findITerm Q] connect $output
  dict set registers $name $inst
  dict set register_inputs $inst $input
  dict set register_units $inst $unit
  lappend new_cells $inst
}

foreach {name master inputs} $patch {
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $prefix$name]
  set output [odb::dbNet_create $block $prefix${name}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  dict set cells $name $inst
  lappend new_cells $inst
}

proc source_net {source} {
  if {[regexp {^q:(.*)$} $source -> name]} {
    return [pin_net [register $name] Q]
  }
  if {[dict exists $::sources $source]} {
    return [dict get $::sources $source]
  }
  set net [$::block findNet $::prefix${source}_net]
  if {$net eq "NULL"} {
    error "eco: no patch row $source"
  }
  return $net
}

foreach {name master inputs} $patch {
  set inst [dict get $cells $name]
  foreach {pin source} $inputs {
    [$inst findITerm $pin] connect [source_net $source]
  }
}

foreach {register row} $rewired {
  set pin [[register $register] findITerm D]
  $pin disconnect
  $pin connect [$block findNet $prefix${row}_net]
}

# reset of each new register from the nearest register of its unit on the core reset, and its
# clock from a leaf of the free-running clock, so that no clock gate is added
# the port behind a clock net, whether a clock gate lies on the way, and whether the clock arrives
# inverted, since the tree is built of inverters as well as buffers
proc clock_source {net} {
  set gated 0
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    if {[string match *lclkp* $master]} {
      set gated 1
    }
    set source NULL
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
        break
      }
    }
    if {$source eq "NULL"} {
      return {}
    }
    set net $source
  }
  list [[lindex [$net getBTerms] 0] getName] $gated $inverted
}

proc clock_is_free {net} {
  expr {[clock_source $net] eq {clk 0 0}}
}

proc nearest {place condition} {
  set best ""
  set best_distance Inf
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]] || ![apply $condition $inst]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register for a new one at $place"
  }
  return $best
}

proc reset_of_unit {unit inst} {
  expr {[string match $unit* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"}
}

# leaves of the free-running clock whose driver is strong enough to take a few more sinks
proc strong_leaves {} {
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm Q] eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_(8|12|16)$} [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_is_free $net]} {
      dict set leaves [$net getName] [centre [$driver getInst]]
    }
  }
  return $leaves
}

# first places
# New registers and the cells of the compares start at a register of their unit. Any other new
# cell starts at the mean of the start cells that it connects, or, with none, at a register of its
# unit.
proc start_pins {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $::start_cells [$neighbour getName]]} {
        lappend places [centre $neighbour]
      }
    }
  }
  return $places
}

proc mean {places} {
  set count [llength $places]
  list [expr {round([tcl::mathop::+ 0 {*}[lmap place $places {lindex $place 0}]] / double($count))}] \
    [expr {round([tcl::mathop::+ 0 {*}[lmap place $places {lindex $place 1}]] / double($count))}]
}

set anchors {
  u_regs.*                   u_regs.acknowledge
  u_output.*                 u_output.pix_data[0]
  *threshold_pending_next    u_regs.acknowledge
  *drain_ready_n             u_sequencer.drained
  *walker_quiet              u_walker.u_setup.working
  *output_quiet              u_output.pending_valid
  *threshold_activate        u_output.pix_data[0]
  *active_*                  u_output.pix_data[0]
  *lower_*                   u_output.pix_data[0]
  *upper_*                   u_output.pix_data[32]
}

set places [dict create]
foreach inst $new_cells {
  foreach {pattern register} $anchors {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      dict set places $inst [centre [register $register]]
      break
    }
  }
  set pins [start_pins $inst]
  if {![dict exists $places $inst] && [llength $pins]} {
    dict set places $inst [mean $pins]
  }
}

foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "eco: no place for [$inst getName]"
  }
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
  dict set places_first [$inst getName] [dict get $places $inst]
}

# Each register's clock comes from the nearest strong driver of a leaf, at most three registers
# to a leaf, and the register moves next to that driver, so that the leaf's slew stays within the
# limit. A weak leaf driver, or one far from the new register, gave 184 to 410 ps of slew, and the
# data nets that grow instead are buffered by the repair.
set leaves [strong_leaves]
set leaf_sinks [dict create]
foreach {inst input} $register_inputs {
  set place [dict get $places $inst]
  set unit [dict get $register_units $inst]
  set reset [nearest $place [list {inst} "reset_of_unit $unit \$inst"]]
  set leaf ""
  set best_distance Inf
  dict for {name driver} $leaves {
    if {[dict exists $leaf_sinks $name] && [dict get $leaf_sinks $name] >= 3} continue
    set distance [expr {abs([lindex $driver 0] - [lindex $place 0]) + abs([lindex $driver 1] - [lindex $place 1])}]
    if {$distance < $best_distance} {
      set leaf $name
      set best_distance $distance
    }
  }
  dict incr leaf_sinks $leaf
  set place [dict get $leaves $leaf]
  $inst setLocation {*}$place
  dict set places_first [$inst getName] $place
  [$inst findITerm D] connect [$block findNet $prefix${input}_net]
  [$inst findITerm RESET_B] connect [pin_net $reset RESET_B]
  [$inst findITerm CLK] connect [$block findNet $leaf]
  puts "eco: [$inst getName] reset as [$reset getName], clocked from $leaf, [expr {round($best_distance * $to_um)}] um from its driver"
}
global_connect
puts "eco: [llength $new_cells] cells added, [expr {[llength $rewired] / 2}] start registers take a new D input"
write_db $::env(RESULTS_DIR)/5_6_eco_cells.odb

# scan twins
set scan_registers {}
foreach {name suffix input unit} $new_registers {
  set inst [register $name]
  set connections [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} ? [list [[$iterm getMTerm] getName] [$iterm getNet]] : [continue]}
  }]
  set instance_name [$inst getName]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfrtp_1] $instance_name]
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  foreach connection $connections {
    [$scan findITerm [lindex $connection 0]] connect [lindex $connection 1]
  }
  dict set registers $name $scan
  dict lappend scan_registers $unit $scan
}
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]

# scan chains as stitched, from each scan input through buffers, inverters and lockup latches
proc output_net {inst} {
  foreach pin {Q X Y} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}

proc scan_sinks {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ([string match *dlxtn* $master] && $pin eq "D")} {
      lappend found [list cell $inst]
    } elseif {$depth > 0 && $pin eq "A" && [regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} $master]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[scan_sinks $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc chain_flops {cells} {
  lmap inst $cells {expr {[dict exists $::lockups $inst] ? [continue] : $inst}}
}

set chains [dict create]
set lockups [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set flops {}
  while 1 {
    set sinks [scan_sinks $net 12]
    if {[llength $sinks] != 1} {
      error "eco: [$bterm getName] chain forks or ends at [$net getName]"
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} break
    if {[string match *dlxtn* [[$sink getMaster] getName]]} {
      dict set lockups $sink 1
    }
    lappend flops $sink
    set net [output_net $sink]
  }
  dict set chains [$bterm getName] $flops
  puts "eco: chain [$bterm getName] holds [llength [chain_flops $flops]] flops"
}

# Each unit's new registers go into the chain that is shortest at the time, between the chain's
# register of the free-running or gated core clock that lies nearest and the one before it, in
# the order of a nearest-neighbour walk.
proc core_clock {inst} {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  expr {[lindex $source 0] eq "clk" && [lindex $source 2] == 0}
}

foreach unit [dict keys $scan_registers] {
  set group [dict get $scan_registers $unit]
  lassign [mean [lmap inst $group {$inst getLocation}]] x y
  set best ""
  foreach name [lsort [dict keys $chains]] {
    set flops [dict get $chains $name]
    foreach flop [chain_flops $flops] {
      if {![core_clock $flop]} continue
      lassign [$flop getLocation] fx fy
      set score [list [llength [chain_flops $flops]] [expr {abs($fx - $x) + abs($fy - $y)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0]
          || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [list {*}$score $name $flop]
      }
    }
  }
  lassign $best length distance chain after
  set walk {}
  set from [$after getLocation]
  while {[llength $group]} {
    set nearest [lindex [lsort -real -index 1 [lmap inst $group {
      list $inst [expr {abs([lindex [$inst getLocation] 0] - [lindex $from 0]) + abs([lindex [$inst getLocation] 1] - [lindex $from 1])}]
    }]] 0 0]
    set walk [linsert $walk 0 $nearest]
    set group [lsearch -all -inline -not -exact $group $nearest]
    set from [$nearest getLocation]
  }
  set scan_data [$after findITerm SCD]
  set incoming [$scan_data getNet]
  $scan_data disconnect
  foreach inst $walk {
    [$inst findITerm SCD] connect $incoming
    [$inst findITerm SCE] connect [pin_net $after SCE]
    set incoming [pin_net $inst Q]
  }
  $scan_data connect $incoming
  set flops [dict get $chains $chain]
  set index [lsearch -exact $flops $after]
  dict set chains $chain [linsert $flops $index {*}$walk]
  puts "eco: $unit registers ([llength $walk]) join chain $chain before [$after getName], [expr {round($distance * $to_um)}] um away"
}
set lengths [lmap name [dict keys $chains] {llength [chain_flops [dict get $chains $name]]}]
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# chain list for the scan shift check, in the form that the stitching step writes
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach name [lsort -dictionary [dict keys $chains]] {
  regexp {\[([0-9]+)\]} $name -> index
  set cells [dict get $chains $name]
  puts $stream "chain $index [llength [chain_flops $cells]] $name scan_out\[$index\]"
  foreach inst $cells {
    set domain [lindex [clock_source [pin_net $inst [expr {[dict exists $lockups $inst] ? "GATE_N" : "CLK"}]]] 0]
    puts $stream "[expr {[dict exists $lockups $inst] ? "lockup" : "flop"}] [$inst getName] $domain"
  }
}
close $stream
write_db $::env(RESULTS_DIR)/5_7_eco_scan.odb

# new cells into free sites near their first places, with every start cell locked
set fill_cells $::env(FILL_CELLS)
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
proc lock_start_cells {} {
  set statuses {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && ![$inst isFixed]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc legalize_new_cells {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}

set statuses [lock_start_cells]
legalize_new_cells
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

proc moved_start_cells {} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] ne [place_of $inst]} {
      if {$moved < 10} {
        puts "eco: $name from [dict get $::start_cells $name] to [place_of $inst]"
      }
      incr moved
    }
  }
  return $moved
}

set moved [moved_start_cells]
set farthest 0
foreach inst $new_cells {
  lassign [dict get $places_first [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  set farthest [expr {max($farthest, abs($nx - $x) + abs($ny - $y))}]
}
puts "eco: $fillers fillers taken out, $moved start cells moved, new cells placed up to [expr {round($farthest * $to_um)}] um from their first places"
if {$moved} {
  error "eco: start cells moved"
}
write_db $::env(RESULTS_DIR)/5_8_eco_placed.odb

# changed nets routed again
# Every net whose pins changed loses its wires, and the router draws them anew from the
# incremental global route. Other nets keep their wires.
proc route_changed {name} {
  set rerouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set net_name [$net getName]
    if {[dict exists $::start_pins $net_name] && [dict get $::start_pins $net_name] eq [pin_list $net]} continue
    dict set ::changed_nets $net_name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$name.rpt -verbose 1
  set tries 0
  while {[check_antennas] && $tries < 3} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/$name.rpt -verbose 1
    incr tries
  }
  if {[detailed_route_num_drvs]} {
    error "eco: [detailed_route_num_drvs] router violations left"
  }
  puts "eco: $rerouted nets routed again"
  return $rerouted
}

set changed_nets [dict create]
route_changed 5_9_eco_routed
write_db $::env(RESULTS_DIR)/5_9_eco_routed.odb

# repair on the extracted wires, of the changed nets alone
# Start cells and the nets that the patch left alone are set dont_touch, so that repair can only
# add buffers on changed nets and size the new cells, and legalizing moves none of the start cells.
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Hold is repaired to a margin, since sign-off's extraction differs from this one by some ps.
set hold_margin 0.05
extract_corners
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
set round 0
while 1 {
  set found [violations]
  set design_misses [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > $baseline_misses}]
  set setup_miss [expr {[dict get $found setup] < 0}]
  set hold_miss [expr {[dict get $found hold] < $hold_margin}]
  if {!$design_misses && !$setup_miss && !$hold_miss} break
  if {$round == 3} {
    if {!$design_misses && !$setup_miss && [dict get $found hold] >= 0} break
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_check_types -max_slew -violators
    error "eco: violations remain after 3 rounds of repair"
  }
  incr round

  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set start_pins [$net getName] [pin_list $net]
    }
  }
  global_route -start_incremental
  set statuses [lock_start_cells]
  if {$design_misses} {
    repair_design
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0.05
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $hold_margin
  }

  legalize_new_cells
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  if {[moved_start_cells]} {
    error "eco: repair moved start cells"
  }
  route_changed 5_10_eco_repaired
  extract_corners
}
puts "eco: $round rounds of repair"
report_checks -path_delay min -group_path_count 2 -digits 3
write_db $::env(RESULTS_DIR)/5_10_eco_repaired.odb

# fill
filler_placement $fill_cells
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: unrouted nets"
}

set added [lmap inst [$block getInsts] {
  expr {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getName] in $fill_cells ? [continue] : $inst}
}]
set removed [llength [lmap name [dict keys $start_cells] {
  expr {[$block findInst $name] ne "NULL" || [lindex [dict get $start_cells $name] 0] in $fill_cells ? [continue] : $name}
}]]
set stream [open $::env(RESULTS_DIR)/eco_cells.txt w]
set masters [dict create]
foreach inst $added {
  puts $stream [$inst getName]
  dict incr masters [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
}
close $stream
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  lappend counts "$count $master"
}
puts "eco: added cells by kind: [join $counts {, }]"
puts "eco: [dict size $changed_nets] nets routed again, [llength $added] cells added, $removed start cells removed"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
