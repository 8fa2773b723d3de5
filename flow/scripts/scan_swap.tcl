source $::env(FLOW_SCRIPTS)/scan_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Flops that match SCAN_KEEP_PLAIN (a regular expression), such as those of
# the synchronizers, stay plain, so that no chain passes through them.
set keep_plain ""
if {[info exists ::env(SCAN_KEEP_PLAIN)]} {
  set keep_plain $::env(SCAN_KEEP_PLAIN)
}
set scan_enable [port_net scan_en]

# SWAP
# A scan flop has two pins more than its plain twin, so the flop is rebuilt
# under its own name with the same nets.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  if {$keep_plain ne "" && [regexp -- $keep_plain $name]} {
    incr plain
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $plain kept plain"
