read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]
set faults 0

# FAN-OUT OF EACH SCAN INPUT
# The functional cut on scan_in holds only while every load behind the port
# is a repeater, a slice scan input or the SI pin of a scan flop.
proc is_repeater {master} {
  regexp {^(BUF|HB)[^_]*_ASAP7} [$master getName]
}

set width [llength [lsearch -all [lmap term [$block getBTerms] { $term getName }] {scan_in\[*\]}]]
for {set bit 0} {$bit < $width} {incr bit} {
  set port "scan_in\[$bit\]"
  set bterm [$block findBTerm $port]
  set repeaters 0
  set ends {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master getName] eq "srch_slice" && [string match {scan_in\[*\]} $pin]} {
        lappend ends "[$inst getName]/$pin"
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend ends "[$inst getName]/SI"
      } else {
        puts $report "FAULT $port reaches [$inst getName]/$pin ([$master getName])"
        incr faults
      }
    }
  }
  if {[llength $ends] != 1} {
    puts $report "FAULT $port has [llength $ends] scan ends"
    incr faults
  }
  puts $report [format "%-13s %2d repeaters  %s" $port $repeaters [join $ends " "]]
}

close $report
puts "scan inputs: $faults faults"
if {$faults > 0} {
  exit 1
}
