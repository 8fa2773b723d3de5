# NETLIST
foreach lib $::env(EXPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(EXPORT_ODB)
write_verilog $::env(EXPORT_NETLIST)

# PARASITICS
# Extracted parasitics are taken as they are once the level has them. The
# script runs at top level, where a return would be an error.
if {[info exists ::env(EXPORT_EXTRACTED)] && [file exists $::env(EXPORT_EXTRACTED)]} {
  file copy -force $::env(EXPORT_EXTRACTED) $::env(EXPORT_SPEF)
  puts "flat export: extracted parasitics from $::env(EXPORT_EXTRACTED)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Global routes give the better estimate once they exist.
  if {[catch {estimate_parasitics -global_routing -spef_file $::env(EXPORT_SPEF)}]} {
    estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
    puts "flat export: parasitics estimated from the placement of $::env(EXPORT_ODB)"
  } else {
    puts "flat export: parasitics estimated from the global routes of $::env(EXPORT_ODB)"
  }
}
