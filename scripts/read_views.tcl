# Reads the cell and macro views at the corner RSC_CORNER. A timer without a layout database,
# such as a bare OpenSTA session, has no read_lef and takes Liberty alone.
set corner $::env(RSC_CORNER)

if {[info commands read_lef] ne ""} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $::env(RSC_LEFS) {
    read_lef $lef
  }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(RSC_LIBS) {
  read_liberty $lib
}
