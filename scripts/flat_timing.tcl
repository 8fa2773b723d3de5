set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_REPORT)

# DESIGN
# Both levels as netlists, the top linked over eight copies of the slice.
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design srch_top

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
for {set slice 0} {$slice < 8} {incr slice} {
  read_spef -path u_slice_$slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode, behind built trees at both levels.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The top's constraints see the slices by their views. Flat, the SRAMs inside
# them are timed, and they have a typical view only, so they carry 10% both
# ways as in the slice's own constraints.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# REPORTS
# Setup at the slow corner, hold at both.
if {$corner eq "slow"} {
  set kinds {max min}
} else {
  set kinds {min}
}
set channel [open $out w]
proc write_report {title args} {
  puts $::channel "\n== $title"
  with_output_to_variable text { {*}$args }
  puts $::channel $text
}

puts $channel "flat timing, mode $mode, corner $corner"
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  puts $channel "$name $::env($name)"
}

# Row 3 of each column: the broadcast trunk from its launch register through
# the three slices below, and the slice's own result lane down to its
# receiver in the band, with the ready that climbs back beside it.
proc lane_pins {slice lane} {
  set pins [get_pins u_slice_$slice/res_out_valid\[$lane\]]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins [get_pins u_slice_$slice/res_out_data\[[expr {64 * $lane + $bit}]\]]
  }
  return $pins
}

set fields {-fields {fanout cap slew} -digits 1}
foreach kind $kinds {
  set check [dict get {max setup min hold} $kind]
  write_report "$check: worst slack" report_worst_slack -$kind -digits 1
  write_report "$check: total negative slack" report_tns -$kind -digits 1
  write_report "$check: worst paths" report_checks -path_delay $kind -group_path_count 5 -digits 1
  foreach {column top bottom} {0 3 0 1 7 4} {
    write_report "$check: broadcast trunk of row 3, column $column" \
      report_checks -path_delay $kind -through [get_pins u_slice_$top/bc_in_*] {*}$fields
    write_report "$check: result lane of row 3, column $column" \
      report_checks -path_delay $kind -through [lane_pins $top 0] -through [lane_pins $bottom 3] {*}$fields
    write_report "$check: ready of the result lane of row 3, column $column" \
      report_checks -path_delay $kind -through [get_pins u_slice_$bottom/res_out_ready\[3\]] \
      -through [get_pins u_slice_$top/res_out_ready\[0\]] {*}$fields
  }
}

# Hold into the slices' port registers, by class: the broadcast into each
# slice's input register, the result lanes and their ready, and the reset.
set classes {
  broadcast {bc_in_*}
  {result lanes} {res_out_valid* res_out_data*}
  ready {res_out_ready*}
  reset {rst_n}
}
if {"min" in $kinds} {
  foreach {class patterns} $classes {
    set pins {}
    for {set slice 0} {$slice < 8} {incr slice} {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet u_slice_$slice/$pattern]
      }
    }
    if {[llength $pins] == 0} {
      puts "flat timing $mode $corner: FAIL, no slice pin matches $patterns"
      exit 1
    }
    write_report "hold: $class into the slices" report_checks -path_delay min -through $pins {*}$fields
  }
}
close $channel

# VERDICT
# Every path must meet, the cross-level ones and those inside either level.
set failed 0
foreach kind $kinds {
  set check [dict get {max setup min hold} $kind]
  with_output_to_variable summary { report_worst_slack -$kind -digits 1 }
  if {![regexp {worst slack \S+ ([-0-9.]+)} $summary -> worst]} {
    puts "flat timing $mode $corner $check: FAIL, no worst slack in '[string trim $summary]'"
    set failed 1
  } elseif {$worst < 0} {
    puts "flat timing $mode $corner $check: FAIL, [string trim $summary], report $out"
    set failed 1
  } else {
    puts "flat timing $mode $corner $check: PASS, [string trim $summary], report $out"
  }
}
exit $failed
