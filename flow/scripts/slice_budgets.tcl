# Port budgets segment by segment, at the slow corner: the pin-to-pin delay of
# each feedthrough against 95 ps, the own link from its register's clock pin
# to the pin against 140 ps, and the setup and hold slack of the registers
# behind the register-branch inputs. The two figures are the shares of
# constraints/srch_slice.sdc. Pin-to-pin and clock-to-pin delays need no
# reference clock, so they read the same in every timer.
proc budget_signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc budget_arrival {pin} {
  tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

proc report_port_budgets {file} {
  set block [ord::get_db_block]

  # FEEDTHROUGHS
  set worst_feed 0
  set worst_feed_name ""
  foreach inst [$block getInsts] {
    if {![string match feed_out_* [$inst getName]]} {
      continue
    }
    set out_port [lindex [[budget_signal_net $inst 1] getBTerms] 0]
    set net [budget_signal_net $inst 0]
    while {[llength [$net getBTerms]] == 0} {
      set net [budget_signal_net [[$net getFirstOutput] getInst] 0]
    }
    set in_port [lindex [$net getBTerms] 0]
    set delay [expr {[budget_arrival [get_ports [$out_port getName]]] - [budget_arrival [get_ports [$in_port getName]]]}]
    if {$delay > $worst_feed} {
      set worst_feed $delay
      set worst_feed_name "[$in_port getName] to [$out_port getName]"
    }
  }

  # OWN LINK
  set worst_link 0
  set worst_link_name ""
  set offsets {}
  foreach port [get_ports {res_out_valid[0] res_out_data[*]}] {
    set name [get_full_name $port]
    if {[regexp {\[([0-9]+)\]} $name -> bit] && [string match res_out_data* $name] && $bit > 63} {
      continue
    }
    set net [[$block findBTerm $name] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set inst [[$net getFirstOutput] getInst]
      if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        break
      }
      set net [budget_signal_net $inst 0]
    }
    set clock_arrival 0.0
    if {[get_property [get_clocks clk] is_propagated]} {
      set clock_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set delay [expr {[budget_arrival $port] - $clock_arrival}]
    lappend offsets $clock_arrival
    if {$delay > $worst_link} {
      set worst_link $delay
      set worst_link_name $name
    }
  }

  # REGISTER BRANCH
  set setup ""
  set hold ""
  foreach port [get_ports {rst_n slice_id[*] bc_in_valid bc_in_data[*] res_out_ready[0]}] {
    foreach path [find_timing_paths -from $port -to [all_registers -data_pins] -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
      }
    }
    foreach path [find_timing_paths -from $port -to [all_registers -data_pins] -path_delay min -group_path_count 1] {
      set slack [get_property $path slack]
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
    }
  }

  set channel [open $file a]
  puts $channel "PORT BUDGETS (slow corner)"
  puts $channel [format "feedthrough pin to pin:     %6.1f ps of 95 (%s)" $worst_feed $worst_feed_name]
  puts $channel [format "own link clock pin to pin:  %6.1f ps of 140 (%s)" $worst_link $worst_link_name]
  puts $channel [format "own link clock arrival:     %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  puts $channel [format "register branch slack:      setup %6.1f ps, hold %6.1f ps" $setup $hold]
  close $channel
}
