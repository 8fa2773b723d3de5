# TIMING OF THE ECO'S NEW PATHS
# One corner and one mode a session. The spare flop and the link come from the ECO script's record.
foreach lib $::env(PATHS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
set ::env(SIGNOFF_MODE) $::env(PATHS_MODE)
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

set flop ""
set record [open $::env(PATHS_RECORD)]
while {[gets $record line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    gate { if {[string match SDFH* [lindex $fields 2]]} { set flop [lindex $fields 1] } }
    link { lassign [lrange $fields 2 3] link_a link_b }
  }
}
close $record
if {$flop eq "" || ![info exists link_a]} {
  puts "FAIL eco paths: no spare flop or link in $::env(PATHS_RECORD)"
  exit 1
}

# One line for each path group: its worst path, start and end.
proc worst {label delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  set out [open $::env(PATHS_OUT) a]
  if {[llength $paths] == 0} {
    puts $out [join [list $::env(PATHS_MODE) $::env(PATHS_CORNER) $label $delay untimed - -] "\t"]
    puts "eco paths $::env(PATHS_MODE) $::env(PATHS_CORNER) $label $delay: untimed"
  } else {
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [join [list $::env(PATHS_MODE) $::env(PATHS_CORNER) $label $delay $slack $start $end] "\t"]
    puts "eco paths $::env(PATHS_MODE) $::env(PATHS_CORNER) $label $delay: $slack ($start to $end)"
  }
  close $out
}

set delay [expr {$::env(PATHS_CORNER) eq "FF" ? "min" : "max"}]
worst register $delay -to [get_pins $flop/D]
worst offer $delay -through [get_nets eco_truncate]
worst read $delay -through [get_nets eco_read_data_14]
worst link_in $delay -from [get_pins $link_a/CLK] -to [get_pins $flop/SI]
worst link_out $delay -from [get_pins $flop/CLK] -to [get_pins $link_b/SI]
