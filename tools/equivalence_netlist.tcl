read_db $::env(EQUIV_ODB)

# The RTL ties the scan outputs low and the reference leaves them out, so the
# copy that is compared has them as inner nets.
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$port getName]]} {
    odb::dbBTerm_destroy $port
    incr removed
  }
}
if {$removed == 0} {
  error "no scan output ports in $::env(EQUIV_ODB)"
}
write_verilog $::env(EQUIV_NETLIST)
