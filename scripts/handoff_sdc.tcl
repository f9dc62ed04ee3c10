# routed layout and its hand-off parasitics
source [file dirname [info script]]/read_views.tcl
read_def $::env(RSC_DEF)
read_spef $::env(RSC_SPEF)

# mode constraints as sign-off reads them
# The parasitics are read again after the constraints, because a load set after the first
# arrival query is not seen until then.
set ::clock_tree_built 1
source $::env(RSC_MODE_SDC)
read_spef $::env(RSC_SPEF)

set effective $::env(RSC_WORK)/[file tail $::env(RSC_HANDOFF_SDC)]
write_sdc -no_timestamp -digits 6 $effective

# clock arrival at a reference pin, early or late
proc reference_arrival {clock pin side} {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  return [expr {$side eq "min" ? $early : $late}]
}

# port budgets against plain clock edges
# Each delay that counts from a reference pin takes that pin's clock arrival at this corner, the
# late one for -max and the early one for -min, as the timer does for the reference pin itself.
set port_delay {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set input [open $effective]
set lines {}
set references {}
set resolved 0
while {[gets $input line] >= 0} {
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {![regexp $port_delay $line -> command direction value clock flags pin ports]} {
    lappend lines $line
    continue
  }
  if {[regexp -- {-clock_fall|-rise|-fall} $flags]} {
    error "reference pin delay on one edge only: $line"
  }
  set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  foreach side $sides {
    set side [string range $side 1 end]
    set arrival [reference_arrival $clock $pin $side]
    dict set references "$clock $side" "$pin $arrival"
    if {$direction eq "input"} {
      set plain [expr {$value + $arrival}]
    } else {
      set plain [expr {$value - $arrival}]
    }
    set rest [string trim [regsub -all -- {-(min|max) } "$flags " {}]]
    lappend lines [format "%s %.6f -clock \[get_clocks {%s}\] -%s %s %s" $command $plain $clock $side $rest $ports]
    incr resolved
  }
}
close $input

# the arrivals in the port delays, noted at the top of the file
set output [open $::env(RSC_HANDOFF_SDC) w]
puts $output "# Port delays count from the clock edge at the block's pins. Each includes the clock arrival at the"
puts $output "# register nearest the mean arrival at $corner, early for -min and late for -max:"
dict for {key value} $references {
  lassign $key clock side
  lassign $value pin arrival
  puts $output "#   $clock $side [format %.6f $arrival] ns at $pin"
  puts "reference $corner $key $value"
}
puts $output [join $lines \n]
close $output
puts "resolved $resolved port delays into [file tail $::env(RSC_HANDOFF_SDC)]"
