set out $::env(RSC_OUT)

set spef $out/rsc_$::env(RSC_CORNER).spef
source [file dirname [info script]]/read_layout.tcl

# timing view, one corner a session
# With a second corner loaded the fast view would take the slow clock-to-output, so the session
# stops if the cells have more than one Liberty library. The constraints are read without their
# driving cells, which the timing model would otherwise count into every arc.
set cell_libraries [get_libs sky130_fd_sc_hd__*]
if {[llength $cell_libraries] != 1} {
  error "timing view of $corner: [llength $cell_libraries] cell libraries loaded, one expected"
}
set ::clock_tree_built 1
read_sdc $::env(RSC_SDC)
write_timing_model -library_name rsc_$corner $out/rsc_$corner.lib

# abstract and netlist, once
# The netlist leaves out the cells without signal pins (fill, decap and taps), as the layout
# comparison does.
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $::env(RSC_WORK)/rsc_occupied.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
      if {1 ni $signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/rsc.v
}
