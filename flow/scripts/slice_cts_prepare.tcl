# SRAM CLOCK GATES
# Each SRAM is clocked through a clock gate of its own. The tree builder would
# give the gates a tree of their own, balanced apart from the registers, so the
# gates' clock pins leave the clock net for the build and join the ungated
# register tree afterwards, each through a buffer of its own.
global sram_clock_pins
set sram_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set clock_iterm [$inst findITerm clk]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    error "clock tree: [$inst getName] has no clock pin"
  }
  set driver [[$clock_iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    error "clock tree: the clock of [$inst getName] comes from no clock gate"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] ne $clock_net} {
    error "clock tree: the gate [$gate getName] of [$inst getName] is not on the clock port's net"
  }
  lappend sram_clock_pins [list [$inst getName] [[$clock_iterm getMTerm] getName] [$gate getName]]
  $gate_clock disconnect

  # The placer leaves a gate beside its enable logic, up to 35 um from the
  # SRAM, and a single-drive gate then took 130 to 170 ps to the SRAM's clock
  # pin. The gate takes a stronger cell and stands at the pin.
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
  set pin_box [$clock_iterm getBBox]
  $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $gate setPlacementStatus PLACED
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock gates set aside, of $srams SRAMs"
if {[llength $sram_clock_pins] != $::env(SRAM_CLOCKS)} {
  error "clock tree: [llength $sram_clock_pins] SRAM clock gates set aside, $::env(SRAM_CLOCKS) expected"
}

# CLOCK GATE THRESHOLD
# Most registers sit behind a clock gate, so the gates set the mean clock
# arrival, and the tree buffers are SLVT. An LVT or RVT gate slows more from
# the fast to the slow corner than the buffers do, which left the ungated port
# registers 35 ps before the mean at SS and 27 ps after it at FF, and the
# register branch could then meet neither budget nor hold. Every gate takes
# its SLVT twin before the build, and the repairs may not pick another.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(ICGx[0-9]+_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swapped
  }
}
puts "clock tree: $swapped clock gates swapped to SLVT"
