source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Every object query of the constraints is recorded while they are read, and
# one that finds nothing is a fault.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach command $queries {
  rename $command plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [plain_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command $queries {
  rename $command {}
  rename plain_$command $command
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

# ENDPOINTS
# CHECK_SETUP narrows the categories where a level has inputs that the
# constraints leave untimed by design.
set setup_categories {}
if {[info exists ::env(CHECK_SETUP)]} {
  set setup_categories $::env(CHECK_SETUP)
}
if {![check_setup -verbose {*}$setup_categories]} {
  lappend faults "unconstrained or unclocked endpoints, or missing port delays (listed above)"
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid,
# unrotated and clear of every other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name is rotated ([$inst getOrient])"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend faults "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin of every cell and macro is on a supply net of its kind, and
# the shapes of each supply net form one grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 20} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 20} {
  lappend faults "[expr {$open_pins - 20}] more supply pins are open"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} connected] || !$connected} {
    lappend faults "supply net [$net getName] is not one connected grid"
  }
}

# VERDICT
foreach fault $faults {
  puts "CHECK FAULT: $fault"
}
puts "checks: [llength $macros] macros, [llength $faults] faults"
if {[llength $faults] > 0} {
  exit 1
}
