set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(RSC_LEFS) {
  read_lef $lef
}
read_def $::env(RSC_DEF)

# cells, macros and signal wires, without the grid and fill that hide them
# Display controls work only with the viewer running, so the picture is taken inside it.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  save_image -width 1400 $::env(RSC_IMAGE)
} false
