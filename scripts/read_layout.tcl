# Reads the final layout at one corner and annotates parasitics extracted from it. The caller
# names the SPEF file in the variable spef and the corner in RSC_CORNER.

# layout and corner
source [file dirname [info script]]/read_views.tcl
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
