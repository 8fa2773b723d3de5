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

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
