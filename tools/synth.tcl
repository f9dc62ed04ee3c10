lassign $argv kit sdc views folder threads
set sources [lrange $argv 5 end]
set pdk $::env(PDK_ROOT)

# libraries and layout views
switch $kit {
  sky130hd {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
    read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach macro $macros {
      read_liberty $views/${macro}_TT_1p8V_25C.lib
    }
    read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
    read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach macro $macros {
      read_lef -library $views/$macro.lef
    }
    set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
    set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
    set clock_gates sky130_fd_sc_hd__sdlclkp_*
  }
  ihp_sg13g2 {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set memories $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
    read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros {
      read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
    }
    read_lef -tech $cells/lef/sg13g2_tech.lef
    read_lef -library $cells/lef/sg13g2_stdcell.lef
    foreach macro $macros {
      read_lef -library $memories/lef/$macro.lef
    }
    set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
    # the library bars the clock gate that the wrapper instantiates
    unset_dont_use sg13g2_slgcp_1
    set clock_gates sg13g2_slgcp_*
  }
  default {
    error "unknown kit $kit"
  }
}

# design
set_thread_count $threads
# Registers keep their names and are neither joined nor dropped when equal or constant, so the
# register-level checks of sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Each metal revision bit stays a tie cell of its own, read by a gate of the register read path,
# so that a metal-only change can move it to the tie's other output. The flat netlist names these
# cells by their kept module's path.
set_keep_hierarchy -in_place rsc_revision_bit
read_rtl -top rsc {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# the clock gates of the wrappers stay even where an enable is constant
set_dont_touch [get_cells -hierarchical *.gate -filter "ref_name =~ $clock_gates"]

# build
file mkdir $folder
synthesize -stages $folder/stages
write_netlist -flat -paths $folder/rsc.v
report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns
