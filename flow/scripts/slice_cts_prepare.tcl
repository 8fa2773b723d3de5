# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Their clock pins leave the clock net for the build and
# join the ungated register tree afterwards, each through a buffer of its own.
global sram_clock_pins
set sram_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins set aside"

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
