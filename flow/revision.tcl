# Tie repair puts a new tie cell beside every tied pin and drops the old one, which would lose the
# metal revision's own ties and their names, so these are kept from it.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_regs.u_revision.g_bit* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    $inst setDoNotTouch 1
    lappend ties [$inst getName]
  }
}
if {[llength $ties] != 8} {
  error "revision: [llength $ties] revision tie cells, 8 expected"
}
puts "revision: [llength $ties] tie cells kept"
