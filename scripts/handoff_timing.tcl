# routed netlist and parasitics
# In OpenROAD the cells' LEF is read first, so that the constraints can tell the macros apart.
source [file dirname [info script]]/read_views.tcl
read_verilog $::env(RSC_NETLIST)
link_design rsc
read_spef $::env(RSC_SPEF)

# constraints, then the parasitics again for loads set after the first arrival query
set ::clock_tree_built 1
source $::env(RSC_SDC)
read_spef $::env(RSC_SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source [file dirname [info script]]/port_paths.tcl

set result [open $::env(RSC_RESULT) w]
puts $result "worst\tmax\t[ns [sta::worst_slack_cmd max]]"
puts $result "worst\tmin\t[ns [sta::worst_slack_cmd min]]"

write_port_paths $result
close $result
puts "wrote $::env(RSC_RESULT)"
