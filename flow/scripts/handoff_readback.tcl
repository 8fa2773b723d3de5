set design $::env(READBACK_DESIGN)
set corner $::env(READBACK_CORNER)

# VIEWS
# The level's own LEF list holds the flow's copy of a block's abstract, so the
# hand-off copy named in READBACK_BLOCK_LEFS is read in its place.
set block_lefs $::env(READBACK_BLOCK_LEFS)
set skipped [lmap lef $block_lefs { file tail $lef }]
foreach lef $::env(READBACK_LEFS) {
  if {[file tail $lef] ni $skipped} {
    read_lef $lef
  }
}
foreach lef $block_lefs {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $design
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# ANNOTATION
# Drivers of unconnected outputs have no parasitics and need none. Any other
# driver without them fails the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "readback: unannotated driver $name is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing $name
  }
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "readback: no annotation summary"
}
if {[llength $missing]} {
  error "readback: [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
}

# WORST PATH
set side $::env(READBACK_PATH_DELAY)
set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$path eq ""} {
  error "readback: no $side path"
}
set slack [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]
set startpoint [get_full_name [get_property $path startpoint]]
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout}

# SIGN-OFF FIGURE
set channel [open $::env(READBACK_REPORT) r]
set report [read $channel]
close $channel
set figure $::env(READBACK_FIGURE)
if {![regexp "\"$figure\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $report -> signoff]} {
  error "readback: no $figure in $::env(READBACK_REPORT)"
}
set signoff [expr {$signoff * 1000.0}]

set channel [open $::env(READBACK_RESULT) w]
puts $channel "design $design"
puts $channel "corner $corner"
puts $channel "check [expr {$side eq "max" ? "setup" : "hold"}]"
puts $channel [format "readback_ps %.2f" $slack]
puts $channel [format "signoff_ps %.2f" $signoff]
puts $channel "signoff_figure $figure"
puts $channel "endpoint $endpoint"
puts $channel "startpoint $startpoint"
puts $channel "unannotated_unloaded $unannotated"
close $channel
puts [format "readback %s %s %s on %s: %+.1f ps, sign-off %+.1f ps" $design $corner \
  [expr {$side eq "max" ? "setup" : "hold"}] [file tail $::env(READBACK_SPEF)] $slack $signoff]
