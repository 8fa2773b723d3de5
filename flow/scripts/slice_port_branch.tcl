# The register behind an input of the register branch has the narrowest
# window of the slice: the budget bounds the branch from above, the zero
# minimum input delay asks hold padding from below, and OCV on the clocks of
# the reference register and this register shrinks it from both sides. Where
# setup fails, the register and then each cell on the branch that is slower
# at the slow corner than it needs to be for hold at the fast one (a buffer,
# or the gate of a synchronous reset) is swapped to its SLVT twin, which has
# the same footprint, a shorter setup time and the smallest ratio of slow to
# fast delay. A swap that breaks hold is taken back. Where hold then falls
# short of its margin, SLVT cells on the branch go back to LVT, then RVT, as
# long as setup keeps its margin.
proc branch_slack {pin side} {
  get_property $pin slack_$side
}

proc balance_port_branches {ports {setup_margin 0} {hold_margin 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set slowed 0
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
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
    foreach inst $cells {
      if {[branch_slack $data_pin min] >= $hold_margin} {
        break
      }
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem] || [$inst isDoNotTouch]} {
        continue
      }
      foreach vt {L R} {
        set twin [$db findMaster ${stem}$vt]
        if {$twin eq "NULL"} {
          continue
        }
        set hold [branch_slack $data_pin min]
        $inst swapMaster $twin
        if {[branch_slack $data_pin max] < $setup_margin || [branch_slack $data_pin min] <= $hold} {
          $inst swapMaster $master
          break
        }
        set master $twin
        incr slowed
        if {[branch_slack $data_pin min] >= $hold_margin} {
          break
        }
      }
    }
  }
  puts "port branches: $swapped cells swapped to SLVT, $slowed cells to a slower threshold for hold"
  return [expr {$swapped + $slowed}]
}
