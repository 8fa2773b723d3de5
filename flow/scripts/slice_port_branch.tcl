# The register behind an input of the register branch has the narrowest
# window of the slice: the budget bounds the branch from above, the zero
# minimum input delay asks hold padding from below, and OCV on the clocks of
# the reference register and this register shrinks it from both sides. Where
# setup fails, the register and then each cell on the branch that is slower
# at the slow corner than it needs to be for hold at the fast one (a buffer,
# or the gate of a synchronous reset) is swapped to its SLVT twin, which has
# the same footprint, a shorter setup time and the smallest ratio of slow to
# fast delay. A swap that breaks hold is taken back. Where hold then falls
# short of its margin, the branch's cells and its register step to slower
# thresholds one at a time, as long as setup keeps its margin.
proc branch_slack {pin side} {
  get_property $pin slack_$side
}

# The cells from an input port of the register branch to its first
# register, feedthrough buffers aside: {register {cell ...}}, or an empty
# register where none is found within eight cells.
proc branch_cells {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set cells {}
  set register ""
  for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match feed_* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        set register $inst
      } elseif {[$inst findITerm Y] ne "NULL"} {
        lappend cells $inst
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  list $register $cells
}

proc balance_port_branches {ports {setup_margin 0} {hold_margin 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set slowed 0
  foreach name $ports {
    lassign [branch_cells $name] register cells
    if {$register eq ""} {
      continue
    }
    set data_pin [get_pins [$register getName]/D]
    foreach inst [concat [list $register] $cells] {
      if {[branch_slack $data_pin max] >= $setup_margin} {
        break
      }
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      $inst swapMaster $twin
      if {[branch_slack $data_pin min] < 0} {
        $inst swapMaster $master
      } else {
        incr swapped
      }
    }
    # Hold: one step at a time, each a cell of the branch or the register
    # going from SLVT to LVT or from LVT to RVT. Of the steps that keep setup
    # at its margin and gain hold, the one that reaches the hold margin with
    # the most setup left is taken, or else the one with the most hold gained
    # for the setup it costs.
    set slower {SL L L R}
    while {[branch_slack $data_pin min] < $hold_margin} {
      set hold [branch_slack $data_pin min]
      set setup [branch_slack $data_pin max]
      set best ""
      set best_reach 0
      set best_score -1e9
      foreach inst [concat $cells [list $register]] {
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
          continue
        }
        set twin [$db findMaster ${stem}[dict get $slower $vt]]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        set new_setup [branch_slack $data_pin max]
        set new_hold [branch_slack $data_pin min]
        $inst swapMaster $master
        if {$new_setup < $setup_margin || $new_hold <= $hold} {
          continue
        }
        set reach [expr {$new_hold >= $hold_margin}]
        if {$reach} {
          set score $new_setup
        } else {
          set score [expr {($new_hold - $hold) / max(0.1, $setup - $new_setup)}]
        }
        if {$reach > $best_reach || ($reach == $best_reach && $score > $best_score)} {
          set best [list $inst $twin]
          set best_reach $reach
          set best_score $score
        }
      }
      if {$best eq ""} {
        break
      }
      [lindex $best 0] swapMaster [lindex $best 1]
      incr slowed
    }
  }
  puts "port branches: $swapped cells swapped to SLVT, $slowed cells to a slower threshold for hold"
  return [expr {$swapped + $slowed}]
}
