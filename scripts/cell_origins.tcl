read_db $::env(RSC_DB)

# where a chain of hold buffers ends: an SRAM pin, a register, an output port or other logic
proc chain_end {inst} {
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set next [$load getInst]
      set master [$next getMaster]
      if {[string match hold* [$next getName]]} {
        lappend ends {*}[chain_end $next]
      } elseif {[$master isBlock]} {
        lappend ends sram
      } elseif {[$master isSequential]} {
        lappend ends register
      } else {
        lappend ends logic
      }
    }
  }
  return $ends
}

# whether a hold buffer's chain starts at an input port
proc chain_start {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set source [$driver getInst]
      if {[regexp {^(hold|input)\d} [$source getName]]} {
        return [chain_start $source]
      }
    }
  }
  return logic
}

set out [open $::env(RSC_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  set line "[$inst getName] [[$inst getMaster] getName]"
  if {[info exists ::env(RSC_CHAINS)] && $::env(RSC_CHAINS) ne "" && [regexp {^(hold|input)\d} [$inst getName]]} {
    append line " [chain_start $inst] [join [lsort -unique [chain_end $inst]] ,]"
  }
  puts $out $line
}
close $out
