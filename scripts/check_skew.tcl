set limit $::env(RSC_SKEW_LIMIT)

set spef $::env(RSC_WORK)/$::env(RSC_CORNER).spef
source [file dirname [info script]]/read_layout.tcl

# macro clock pins, which must be among the sinks
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(RSC_MACRO_CLOCK_PINS)} {
      lappend macro_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {![llength $macro_pins]} {
  error "check_skew: no macro clock pin found"
}

set failed 0
foreach {mode sdc} $::env(RSC_MODES) {
  set ::clock_tree_built 1
  read_sdc $sdc

  set sinks [all_registers -clock_pins -clock [get_clocks clk]]
  set names [lmap pin $sinks {get_full_name $pin}]
  foreach pin $macro_pins {
    if {[string map {\\ ""} $pin] ni $names} {
      error "check_skew: $mode: macro clock pin $pin is not clocked by clk"
    }
  }

  # late and early arrivals of the rising edge
  foreach kind {max min} {
    # A spare flop's clock gate is shut by its tie in functional mode, so it has no arrival
    # there. It is timed in shift mode, where test_mode opens the gate.
    set arrivals {}
    set stopped 0
    foreach pin $sinks {
      set arrival [get_property $pin arrival_${kind}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        if {$mode ne "shift" && [string match $::env(RSC_SPARE_FLOPS) [get_full_name $pin]]} {
          incr stopped
          continue
        }
        error "check_skew: $mode: [get_full_name $pin] has no $kind arrival"
      }
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew <= $limit ? "pass" : "FAIL"}]
    if {$skew > $limit} {
      set failed 1
    }
    puts [format "skew %s %s %s: %.3f ns (limit %.3f) over %d sinks, %d macro clock pins, %d spare flops stopped: earliest %.3f %s, latest %.3f %s: %s" \
      $corner $mode $kind $skew $limit [llength $arrivals] [llength $macro_pins] $stopped $earliest $first $latest $last $verdict]
  }
}
exit $failed
