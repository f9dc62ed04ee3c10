# The kit's technology and cell LEFs, the macros' LEFs named in RSC_LEFS, then the layout in RSC_DEF.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(RSC_LEFS) {
  read_lef $lef
}
read_def $::env(RSC_DEF)
