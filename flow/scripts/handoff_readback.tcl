set design $::env(READBACK_DESIGN)
set corner $::env(READBACK_CORNER)
set view netlist
if {[info exists ::env(READBACK_VIEW)]} {
  set view $::env(READBACK_VIEW)
}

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

proc sdc_statements {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set statements {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend statements $line
    }
  }
  return $statements
}

if {$view eq "liberty"} {
  # WRAPPER
  # The level's Liberty cell stands alone in a wrapper whose ports carry the
  # level's port names, so that its SDC lines on ports and clocks read as
  # they are.
  set buses {}
  set directions {}
  foreach pin [get_lib_pins $design/$design/*] {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_name $pin]
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict set directions $name [get_property $pin direction]
    dict lappend buses $name $bit
  }
  if {![dict size $directions]} {
    error "readback: no Liberty cell $design"
  }
  set ports {}
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range ""
    if {[lindex $bits 0] ne ""} {
      set bits [lsort -integer $bits]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend ports $name
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".${name}(${name})"
  }
  set channel [open $::env(READBACK_WRAPPER) w]
  puts $channel "// Written by flow/scripts/handoff_readback.tcl from the Liberty view of $design"
  puts $channel "module ${design}_context ([join $ports {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design u_$design ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $::env(READBACK_WRAPPER)
  link_design ${design}_context

  # ENVIRONMENT
  # Clocks, port delays and loads of the functional SDC, with no exception and
  # no case analysis, which is what the view alone gives an integrator. The
  # port delays lose their reference register, which lies inside the view, so
  # they count from the clock pins. That moves a port path by the register's
  # latency, but not a bound, which ignores latency or cuts the path.
  set kept 0
  foreach statement [sdc_statements $::env(READBACK_SDC)] {
    set command [lindex [split $statement] 0]
    if {$command ni {create_clock set_clock_uncertainty set_timing_derate set_input_delay set_output_delay set_load set_driving_cell}} {
      continue
    }
    set statement [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $statement {}]
    if {[string match {*get_pins*} $statement]} {
      error "readback: a line of the environment names an inner pin: $statement"
    }
    eval $statement
    incr kept
  }
  puts "readback: $kept lines of [file tail $::env(READBACK_SDC)] taken for the view's environment"
} else {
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
puts $channel "view $view"
puts $channel "corner $corner"
puts $channel "check [expr {$side eq "max" ? "setup" : "hold"}]"
puts $channel [format "readback_ps %.2f" $slack]
puts $channel [format "signoff_ps %.2f" $signoff]
puts $channel "signoff_figure $figure"
puts $channel "endpoint $endpoint"
puts $channel "startpoint $startpoint"
if {$view eq "netlist"} {
  puts $channel "unannotated_unloaded $unannotated"
}

# CROSSING BOUNDS
# Each bound is read on the level's own ports and clocks, before and after the
# bounds file. A bound that is applied must then time its paths, and a cut
# must leave none. The netlist's SDC already holds every bound but that of
# scan_en, so its worst path must not move. Its case analysis holds scan_en
# constant, and is lifted for the rows of scan_en alone, as the flow times it.
proc bound_slack {side from to} {
  lassign $from kind name
  set options [list -path_delay $side -group_path_count 1]
  lappend options -from [expr {$kind eq "clock" ? [get_clocks $name] : [get_ports $name]}]
  if {$to ne ""} {
    lappend options -to [get_clocks $to]
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} {
    return none
  }
  format %.2f [get_property $path slack]
}

if {[info exists ::env(READBACK_BOUNDS)]} {
  # name, side, start, end clock, outcome with the bounds in each view
  set rows {
    {register_main_to_control max {clock clk} ctl_clk {netlist timed liberty any}}
    {register_control_to_main max {clock ctl_clk} clk {netlist timed liberty any}}
    {reset_main max {port rst_n} {} {netlist timed liberty timed}}
    {reset_control max {port ctl_rst_n} {} {netlist timed liberty timed}}
    {scan_enable_main min {port scan_en} clk {netlist timed liberty timed}}
    {scan_enable_control min {port scan_en} ctl_clk {netlist cut liberty cut}}
  }
  set rows [lsearch -all -inline -index 1 $rows $side]

  set without {}
  if {$view eq "liberty"} {
    foreach row $rows {
      lassign $row name row_side from to
      dict set without $name [bound_slack $row_side $from $to]
    }
  }

  read_sdc $::env(READBACK_BOUNDS)
  set bounded [get_property [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0] slack]
  if {$view eq "netlist" && abs($bounded - $slack) > 0.005} {
    error [format "readback: the bounds move the netlist's worst %s path from %+.2f to %+.2f ps" $side $slack $bounded]
  }
  puts $channel [format "bounds_ps %.2f" $bounded]

  if {$view eq "netlist" && "scan_en" in [lmap row $rows { lindex $row 2 1 }]} {
    unset_case_analysis [get_ports scan_en]
  }
  set failed {}
  foreach row $rows {
    lassign $row name row_side from to outcomes
    set with [bound_slack $row_side $from $to]
    set outcome [dict get $outcomes $view]
    if {($outcome eq "timed" && $with eq "none") || ($outcome eq "cut" && $with ne "none")} {
      lappend failed "$name ($with, $outcome expected)"
    }
    set before [expr {[dict exists $without $name] ? [dict get $without $name] : "-"}]
    puts $channel "bound $name $row_side $before $with"
    puts "readback bound $design $view $corner $name: without $before, with $with"
  }
  if {[llength $failed]} {
    close $channel
    error "readback: crossing bounds FAIL in the $view view: [join $failed {, }]"
  }
}
close $channel
puts [format "readback %s %s %s %s on %s: %+.1f ps, sign-off %+.1f ps" $design $view $corner \
  [expr {$side eq "max" ? "setup" : "hold"}] [expr {$view eq "netlist" ? [file tail $::env(READBACK_SPEF)] : "no parasitics"}] $slack $signoff]
