proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Removes a tie cell or buffer that drives nothing any more, and the net
# behind it.
proc remove_dangling {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Moves an input pin from its tie net onto another net.
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dangling $old
  }
  $iterm connect $net
}

# The RTL ties each scan output low. A port that has an output buffer keeps
# it, and the buffer takes the end of the chain.
proc drive_port {name net} {
  set port_net [port_net $name]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan output $name has no driver"
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        rewire $iterm $net
      }
    }
  } else {
    set port [[ord::get_db_block] findBTerm $name]
    $port disconnect
    remove_dangling $port_net
    $port connect $net
  }
}

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
