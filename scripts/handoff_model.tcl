set corner $::env(RSC_CORNER)
set work $::env(RSC_WORK)

# wrapper with the block as one instance, ports taken from the hand-off netlist
set netlist [open $::env(RSC_NETLIST)]
set names {}
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  }
}
close $netlist
set wrapper $work/rsc_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module rsc_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  rsc block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $file "endmodule"
close $file

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(RSC_MODEL)
read_verilog $wrapper
link_design rsc_wrapper

# port budgets of the functional hand-off constraints
# Derates and exceptions stay out, since the model's arcs already carry the block's own, and the
# exceptions name the block's inner clocks and pins.
set kept {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_input_delay
  set_output_delay set_load set_driving_cell}
set sdc [open $::env(RSC_SDC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set constraints $work/rsc_wrapper_$corner.sdc
set file [open $constraints w]
set left_out [open $work/rsc_wrapper_$corner.left_out w]
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in $kept} {
    puts $file $line
  } elseif {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    puts $left_out [regsub -all {\s+} $line " "]
  }
}
close $file
close $left_out
read_sdc $constraints

# worst path through each port
source [file dirname [info script]]/port_paths.tcl
set result [open $::env(RSC_RESULT) w]
write_port_paths $result
close $result
puts "wrote $::env(RSC_RESULT)"
