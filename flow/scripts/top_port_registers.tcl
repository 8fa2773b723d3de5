set block [ord::get_db_block]

# PORT REGISTERS
# The front end's input registers, the candidate port's registers and the
# register port's registers stand over their own pins, in the rows above the
# port buffers. Global placement has them near their ports already, and
# detailed placement makes the rows legal. They are moved, not fenced, so
# that hold buffers in front of them find room beside them.
proc is_register {inst} {
  regexp {^SDF} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Registers on a port's net, also behind one buffer or inverter.
proc registers_of {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  set found {}
  foreach next [lsort -unique $nets] {
    foreach iterm [$next getITerms] {
      if {[is_register [$iterm getInst]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  lsort -unique $found
}

set row_height [ord::microns_to_dbu 0.27]
set first_row [expr {[[$block getCoreArea] yMin] + 4 * $row_height}]
set ports {}
foreach port [$block getBTerms] {
  if {[regexp {^(dfe_|cand_|ctl_(req|we|addr|wdata|ack|rdata))} [$port getName]]} {
    set box [$port getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $port]
  }
}

# Neighbouring pins are closer than a register is wide, so the registers of
# neighbouring pins alternate between two rows.
set placed {}
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry x port
  foreach inst [registers_of $port] {
    if {[dict exists $placed $inst]} {
      continue
    }
    set row [expr {[dict size $placed] % 2}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$first_row + $row * $row_height}]
    dict set placed $inst 1
  }
}
set moved [dict size $placed]
puts "port registers: $moved registers over their pins"

# BROADCAST LAUNCH REGISTERS
# Each broadcast bit leaves the band from a register and an inverter, straight
# into the pin of its row-0 slice. The placer left them up to 75 um from the
# pin, and the repair step's repeaters then took the segment to 338 ps, which
# no check bounds alone. They stand below their pins, in the band's top rows.
# Their cells are left to the repairs: stronger ones would take the hold
# margin at row 0 that the slices' minimum input budget rests on.
proc launch_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    lappend cells $inst
    if {[is_register $inst] || ![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

set launched 0
foreach slice $::env(BROADCAST_ROW0_SLICES) {
  set slice_inst [$block findInst $slice]
  set slice_bottom [lindex [$slice_inst getLocation] 1]
  set pins {}
  foreach iterm [$slice_inst getITerms] {
    if {[regexp {^bc_in_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
  }
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x iterm
    set cells [launch_cells $iterm]
    if {[llength $cells] == 1 && [regexp {^TIE} [[[lindex $cells 0] getMaster] getName]]} {
      continue
    }
    if {[llength $cells] == 0 || ![is_register [lindex $cells end]]} {
      error "launch registers: [$slice_inst getName]/[[$iterm getMTerm] getName] has no launch register"
    }
    foreach inst $cells {
      set row [expr {[is_register $inst] ? 1 + $launched % 2 : 0}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$slice_bottom - (2 + $row) * $row_height}]
    }
    incr launched
  }
}
puts "launch registers: $launched broadcast bits below their row-0 pins"

# LINK RECEIVERS
# The write side of each result link (its valid, ready, occupancy and
# write-pointer registers, the entry clock gates and the logic from the valid
# pin to them) stands just east of its lane's pins at row 0. Left to the
# placer, column 1's stood over 100 um away toward the arbiter, and its band
# segment missed its share. Each entry data register stands under its own bit.
proc is_receiver_end {inst} {
  regexp {^(SDF|ICG)} [[$inst getMaster] getName]
}

proc valid_cone {iterm} {
  set cells {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock] || $inst in $cells} {
        continue
      }
      lappend cells $inst
      if {![is_receiver_end $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Rows 2 to 4 below the slice hold the broadcast launch cells.
set data_row 6
set control_width [ord::microns_to_dbu 12]
set received 0
foreach slice $::env(LINK_ROW0_SLICES) {
  set slice_inst [$block findInst $slice]
  set slice_bottom [lindex [$slice_inst getLocation] 1]
  set control_x 0
  foreach iterm [$slice_inst getITerms] {
    if {[regexp {^res_out_(valid|ready)} [[$iterm getMTerm] getName]]} {
      set control_x [expr {max($control_x, [[$iterm getBBox] xMax] + [ord::microns_to_dbu 1])}]
    }
  }
  set x $control_x
  set row $data_row
  for {set lane 0} {$lane < 4} {incr lane} {
    set link [expr {[regexp -inline {\d+$} $slice] + $lane}]

    # Write side
    set cells [valid_cone [$slice_inst findITerm "res_out_valid\[$lane\]"]]
    set ends 0
    foreach inst $cells {
      if {[is_receiver_end $inst]} {
        if {[string first "u_links.g_link\[$link\]." [plain_name $inst]] != 0} {
          error "link receivers: $slice/res_out_valid\[$lane\] reaches [plain_name $inst]"
        }
        incr ends
      }
    }
    if {$ends == 0} {
      error "link receivers: $slice/res_out_valid\[$lane\] reaches no receiver of link $link"
    }
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $control_x + $control_width} {
        set x $control_x
        incr row
      }
      $inst setLocation $x [expr {$slice_bottom - $row * $row_height}]
      incr x $width
      incr received
    }

    # Entry data registers
    for {set bit 0} {$bit < 64} {incr bit} {
      set iterm [$slice_inst findITerm "res_out_data\[[expr {64 * $lane + $bit}]\]"]
      # Synthesis removes the registers of bits that the top never reads (31 to 45).
      set registers [registers_of $iterm]
      if {[llength $registers] ni {0 4}} {
        error "link receivers: $slice/res_out_data of lane $lane bit $bit has [llength $registers] registers"
      }
      foreach inst $registers {
        regexp {g_entry\\?\[(\d)} [$inst getName] -> entry
        set data_y [expr {$slice_bottom - ($data_row + 2 * (4 * $lane + $entry) + $bit % 2) * $row_height}]
        $inst setLocation [expr {[pin_x $iterm] - [[$inst getMaster] getWidth] / 2}] $data_y
        incr received
      }
    }
  }
}
puts "link receivers: $received cells beside and under their row-0 pins"

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
