set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The band's tree is routed on
# M5 and above, so its estimates take M5.
set_wire_rc -clock -layer M5

# SLICE CLOCK PINS
# The tree builder would put the slices and the lockup latches on one macro
# tree with the band's registers and balance them coarsely. They are taken off
# the clock net here, so that the builder sees the band alone, and the trunk
# in the central channel picks them up after the tree.
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srch_slice"} {
    set pin [$inst findITerm clk]
  } elseif {[regexp {^u_slice_[0-7]_lockup_[0-3]$} [$inst getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    incr detached
  }
}
puts "clock: $detached slice and lockup clock pins taken off for the tree"
