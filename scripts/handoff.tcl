set out $::env(RSC_OUT)

set spef $out/rsc_$::env(RSC_CORNER).spef
source [file dirname [info script]]/read_layout.tcl

# timing view, one corner a session
# The constraints are read without their driving cells, which the timing model would otherwise
# count into every arc.
set ::clock_tree_built 1
read_sdc $::env(RSC_SDC)
write_timing_model -library_name rsc_$corner $out/rsc_$corner.lib

# abstract and netlist, once
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef $out/rsc.lef
  write_verilog $out/rsc.v
}
