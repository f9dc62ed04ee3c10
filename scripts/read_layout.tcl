# Reads the final layout at one corner and annotates parasitics extracted from it. The caller
# names the SPEF file in the variable spef and the corner in RSC_CORNER.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set corner $::env(RSC_CORNER)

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
# The extraction rules and the technology LEF hold no via resistance, so the cuts take the
# kit's values in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RSC_RULES)
write_spef $spef
read_spef $spef
