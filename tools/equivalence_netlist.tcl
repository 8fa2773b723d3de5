if {[info exists ::env(EQUIV_VERILOG)]} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(EQUIV_VERILOG)
  link_design $::env(EQUIV_TOP)
  set source $::env(EQUIV_VERILOG)
} else {
  read_db $::env(EQUIV_ODB)
  set source $::env(EQUIV_ODB)
}

# The RTL ties the scan outputs low and the reference leaves them out, so the
# copy that is compared has them as inner nets.
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$port getName]]} {
    odb::dbBTerm_destroy $port
    incr removed
  }
}
if {$removed == 0} {
  error "no scan output ports in $source"
}

# TIED PINS
# The layout joins the slices' scan inputs to the chains, where the RTL ties
# them low. The copy ties them low again, as sign-off holds them in its
# functional comparison, and the scan input check of the layout shows that
# nothing else drives them.
if {[info exists ::env(EQUIV_TIE_LOW)] && $::env(EQUIV_TIE_LOW) ne ""} {
  set tie_master [[ord::get_db] findMaster $::env(EQUIV_TIE_CELL)]
  if {$tie_master eq "NULL"} {
    error "no cell $::env(EQUIV_TIE_CELL) in the libraries"
  }
  set tie_net [odb::dbNet_create $block equivalence_tie_low]
  set tie [odb::dbInst_create $block $tie_master equivalence_tie_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      $iterm connect $tie_net
    }
  }

  foreach pattern $::env(EQUIV_TIE_LOW) {
    lassign [split $pattern /] inst_pattern pin_pattern
    set tied 0
    foreach inst [$block getInsts] {
      if {![string match $inst_pattern [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            $net setDoNotTouch 0
          }
          $iterm disconnect
          $iterm connect $tie_net
          incr tied
        }
      }
    }
    if {$tied == 0} {
      error "no pin $pattern in $source"
    }
    puts "equivalence netlist: $tied pins $pattern tied low"
  }
}

# Fill, decap and tap cells carry no signal, so they stay out of the copy.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(EQUIV_NETLIST)
