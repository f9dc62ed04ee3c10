set platform $::env(FLOW_HOME)/platforms/sky130hd
set corner $::env(RSC_CORNER)
set out $::env(RSC_OUT)

# layout and corner
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(RSC_LEFS) {
  read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(RSC_LIBS) {
  read_liberty $lib
}
read_def $::env(RSC_DEF)

# parasitics
# The extraction rules hold no via resistance, so the cuts take the kit's values in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RSC_RULES)
write_spef $out/rsc_$corner.spef
read_spef $out/rsc_$corner.spef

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
