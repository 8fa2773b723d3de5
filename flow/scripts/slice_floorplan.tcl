set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $plain]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# WINDOW AND REPLICA COLUMN
# The three 64x256 macros stand along the west edge, mirrored so that their
# pins face east into the alignment and lane array. The replica is in the
# middle, next to both window banks.
set column_gap 4.23
set column_pitch [expr {46.8 + $column_gap}]
set column [list \
  [find_macro fakeram7_64x256 {u_window[./]g_bank\[0\][./]u_sram[./]u_macro$}] \
  [find_macro fakeram7_64x256 {u_replica[./]u_sram[./]u_macro$}] \
  [find_macro fakeram7_64x256 {u_window[./]g_bank\[1\][./]u_sram[./]u_macro$}]]
set y [expr {$core_bottom + 4.32}]
foreach name $column {
  place_at $name $core_left $y MY
  set y [expr {$y + $column_pitch}]
}

# ACCUMULATOR ROWS
# Banks 0 to 3 form the south row and banks 4 to 7 the north row, each set
# back 10.26 um from the edge for the port registers and feedthrough buffers.
# The banks stand in back-to-back pairs with their pins facing out, so that
# each pin edge has a gap of 15 um or more for the read-modify-write logic and
# the hold buffers, and no row beside a macro is too short for its taps. The
# channel between the pairs takes two pin edges and the result logic that
# feeds the own link at the south pins, so it is the widest gap (27.3 um). At
# 16 um the placer packed it to 85% and global routing overflowed there.
# The rows in the halo band of a bank end at the halo, and their cells are
# fed along the rails from the last M5 strap that they cross. Pair 1 stands
# so that bank 2's halo begins just past a strap pair. With 4.7 um of rail
# from the strap, a clump of clock buffers at that row end read 0.79% of
# supply drop.
set row_inset 10.26
set bank_width 16.72
set bank_height 42.0
set pair_x [list [expr {$core_left + 60.0}] [expr {$core_left + 120.75}]]
set row_y [list [expr {$core_bottom + $row_inset}] [expr {$core_top - $row_inset - $bank_height}]]
for {set bank 0} {$bank < 8} {incr bank} {
  set name [find_macro fakeram_256x64 "u_accum\[./\]g_bank\\\[$bank\\\]\[./\]u_sram\[./\]u_macro\$"]
  set y [lindex $row_y [expr {$bank / 4}]]
  set x [lindex $pair_x [expr {($bank % 4) / 2}]]
  if {$bank % 2 == 0} {
    place_at $name $x $y R0
  } else {
    place_at $name [expr {$x + $bank_width}] $y MY
  }
}

# PORT BAND
# The broadcast input register, the reset and index registers and the output
# register of the own link are held to a band along the south edge, under the
# accumulator row, so that each path between them and the pins stays short.
proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc port_registers {port} {
  set found {}
  set net [$port getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach next [$inst getITerms] {
        set other [$next getNet]
        if {([$next isInputSignal] || [$next isOutputSignal]) && $other ne "NULL" && $other ne $net} {
          lappend found {*}[port_registers_behind $other]
        }
      }
    }
  }
  return $found
}

proc port_registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[is_flop [$iterm getInst]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set band_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^(bc_in_|res_out_ready\[0\]|res_out_valid\[0\]|res_out_data\[([0-9]|[1-5][0-9]|6[0-3])\]$|rst_n|slice_id)} [$port getName]]} {
    lappend band_ports $port
  }
}
set band_left [ord::microns_to_dbu [expr {$core_left + $::env(SLICE_PIN_START) - 4.0}]]
set band_height [ord::microns_to_dbu [expr {$row_inset - 1.08}]]
set band [odb::dbRegion_create $block south_ports]
$band setRegionType INCLUSIVE
odb::dbBox_create $band $band_left [$core yMin] [$core xMax] [expr {[$core yMin] + $band_height}]

set members 0
foreach port $band_ports {
  foreach inst [lsort -unique [port_registers $port]] {
    if {[$inst getRegion] eq "NULL"} {
      $band addInst $inst
      incr members
    }
  }
}
puts "port band: $members registers for [llength $band_ports] ports"
