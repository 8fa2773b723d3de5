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

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
