# LIBRARIES
# All three corners are loaded, so that the reference pin of the port budgets
# is the register nearest the mean clock arrival at every corner at once.
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)

# The writer names the slow library of the driving cell, which a session at
# another corner does not load, so the library is left to the reader.
set channel [open $::env(HANDOFF_SDC) r]
set text [read $channel]
close $channel
set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# Written by flow/scripts/handoff_views.tcl from $::env(HANDOFF_CONSTRAINTS), mode $::env(HANDOFF_MODE), for $design"
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $channel

# CROSSING BOUNDS
# The Liberty view keeps no exception that names an end clock, and a reader of
# it would time scan_en into ctl_clk as a plain crossing and leave the resets
# untimed. The bounds go to the integrator as SDC of their own, on the level's
# ports and clocks, taken from the SDC files as written, so that they are
# exactly what sign-off reads.
if {[info exists ::env(HANDOFF_BOUNDS)]} {
  set statements {}
  foreach {mode file} $::env(HANDOFF_BOUND_SDCS) {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set lines {}
    foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
      lappend lines [regsub -all {\s+} [string trim $line] " "]
    }
    dict set statements $mode $lines
  }
  set func [dict get $statements func]

  set clock_bounds [lsearch -all -inline -regexp $func \
    {^set_(max_delay|false_path) .*-from \[get_clocks \{\S+\}\] -to \[get_clocks \{\S+\}\]}]

  # The resets are the ports bounded by a max delay with no end, and their
  # group holds every exception from the same ports.
  set port_list {(\[list (?:\[get_ports \{[^\}]+\}\] ?)+\]|\[get_ports \{[^\}]+\}\])}
  set reset_bounds {}
  foreach statement $func {
    if {[regexp "^set_max_delay .*-from $port_list \[0-9.\]+$" $statement -> from]} {
      foreach other $func {
        if {[regexp "^set_(max_delay|false_path) .*-from ${port_list}( \[0-9.\]+)?$" $other -> kind other_from] \
            && $other_from eq $from && $other ni $reset_bounds} {
          lappend reset_bounds $other
        }
      }
    }
  }

  # A static port is held by case analysis in every mode, yet has a port
  # delay. Sign-off times none of its paths. The view keeps its hold arcs,
  # into its own clock and across the crossing.
  set cases {}
  dict for {mode lines} $statements {
    foreach line $lines {
      if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port]} {
        dict incr cases $port
      }
    }
  }
  set static_bounds {}
  dict for {port count} $cases {
    if {$count < [dict size $statements]} {
      continue
    }
    set delays [lsearch -all -inline -glob $func "set_input_delay * \\\[get_ports {$port}\\\]"]
    if {![llength $delays]} {
      continue
    }
    regexp {\-clock \[get_clocks \{(\S+)\}\]} [lindex $delays 0] -> clock
    lappend static_bounds "set_false_path -setup -from \[get_ports {$port}\]"
    foreach bound $clock_bounds {
      if {[regexp "^set_false_path -hold -from \\\[get_clocks \\{$clock\\}\\\] -to \\\[get_clocks \\{(\\S+)\\}\\\]$" $bound -> other]} {
        lappend static_bounds "set_false_path -hold -from \[get_ports {$port}\] -to \[get_clocks {$other}\]"
      }
    }
  }

  foreach {group found} [list "clock crossing" $clock_bounds reset $reset_bounds "static port" $static_bounds] {
    if {![llength $found]} {
      error "crossing bounds: no $group bound in $::env(HANDOFF_BOUND_SDCS)"
    }
  }

  set source $::env(HANDOFF_CONSTRAINTS)
  set channel [open $::env(HANDOFF_BOUNDS) w]
  puts $channel "# Written by flow/scripts/handoff_views.tcl from the SDC of each mode of $design as written"
  puts $channel "# Crossing bounds of $design in ps, on its own ports and clocks"
  puts $channel ""
  puts $channel "# REGISTER PORT"
  puts $channel "# One main clock period each way across the handshake and no hold, as in CLOCK CROSSING of $source"
  puts $channel [join $clock_bounds "\n"]
  puts $channel ""
  puts $channel "# RESETS"
  puts $channel "# One main clock period from each reset pin and no hold, as in RESETS of $source"
  puts $channel [join $reset_bounds "\n"]
  puts $channel ""
  puts $channel "# SCAN ENABLE"
  puts $channel "# Held constant in every mode (MODE of $source), so no setup, and no hold across the crossing"
  puts $channel [join $static_bounds "\n"]
  close $channel
}

# ABSTRACT
# The abstract writer makes supply pins of the bump straps on M9 alone and
# blocks every layer up to M9. The straps of the other supply layers are added
# to the pins here, in this session only, and the blockages above the top
# blocked layer are dropped afterwards, so that the chip can reach the meshes.
if {[info exists ::env(HANDOFF_LEF)]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach name {VDD VSS} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        set shape [list [$layer getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {[$layer getName] ni $::env(HANDOFF_SUPPLY_LAYERS) || $shape in $shapes} {
          continue
        }
        odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
        lappend shapes $shape
      }
    }
  }

  set raw $::env(HANDOFF_LEF).raw
  write_abstract_lef -bloat_occupied_layers $raw
  set top_level [[$tech findLayer $::env(HANDOFF_TOP_BLOCKED_LAYER)] getRoutingLevel]
  set input [open $raw r]
  set output [open $::env(HANDOFF_LEF) w]
  puts $output "# Written by flow/scripts/handoff_views.tcl from the final database of $design"
  set in_obs 0
  set dropping 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set dropping 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer [$tech findLayer $name]
      set dropping [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level}]
    }
    if {!$dropping} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $raw
}

# PORT BUDGETS
# The table is read back from the SDC files as written, so it holds exactly
# what an integrator's timer reads. Every port delay line must parse.
proc bit_ranges {bits} {
  set bits [lsort -integer -unique $bits]
  set ranges {}
  set first [lindex $bits 0]
  set last $first
  foreach bit [lrange $bits 1 end] {
    if {$bit == $last + 1} {
      set last $bit
      continue
    }
    lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
    set first $bit
    set last $bit
  }
  lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
  join [lreverse $ranges] ,
}

if {[info exists ::env(HANDOFF_BUDGETS)]} {
  set pattern {^set_(input|output)_delay\s+(-?[0-9.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-(min|max)\s+-add_delay(?:\s+-reference_pin\s+\[get_pins\s+\{(\S+)\}\])?\s+\[get_ports\s+\{(\S+)\}\]$}
  set rows {}
  set references {}
  set timed {}
  foreach {mode file} $::env(HANDOFF_BUDGET_SDCS) {
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      if {![regexp {^set_(input|output)_delay\s} $line]} {
        continue
      }
      if {![regexp $pattern $line -> direction value clock side reference port]} {
        error "port budgets: unparsed line in $file: $line"
      }
      set base $port
      set bit ""
      regexp {^(.*)\[([0-9]+)\]$} $port -> base bit
      dict set delays $mode $direction $base $clock $bit $side $value
      dict set references $mode $reference 1
      dict set timed $mode $port 1
    }
    close $channel
    if {![dict exists $timed $mode]} {
      error "port budgets: $file holds no port delay"
    }
  }

  set channel [open $::env(HANDOFF_BUDGETS) w]
  puts $channel "# Written by flow/scripts/handoff_views.tcl from the SDC files of $design as written for each mode"
  puts $channel "# Port delays in ps, counted from the mean clock arrival of the registers of $design"
  puts $channel ""
  puts $channel [format "%-6s %-9s %-26s %-6s %8s %8s" mode direction port clock "min ps" "max ps"]
  dict for {mode directions} $delays {
    dict for {direction bases} $directions {
      foreach base [lsort -dictionary [dict keys $bases]] {
        dict for {clock bits} [dict get $bases $base] {
          set groups {}
          dict for {bit sides} $bits {
            dict lappend groups [list [dict get $sides min] [dict get $sides max]] $bit
          }
          dict for {values group} $groups {
            set name $base
            if {[lindex $group 0] ne ""} {
              set name "$base\[[bit_ranges $group]\]"
            }
            puts $channel [format "%-6s %-9s %-26s %-6s %8.1f %8.1f" $mode $direction $name $clock {*}$values]
          }
        }
      }
    }
  }

  puts $channel ""
  dict for {mode pins} $references {
    set untimed {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $timed $mode $name]} {
        lappend untimed $name
      }
    }
    puts $channel "$mode reference pin: [join [dict keys $pins] {, }]"
    puts $channel "$mode ports without a delay: [join [lsort -dictionary $untimed] { }]"
  }
  close $channel
}
