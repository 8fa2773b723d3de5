namespace eval eco {
  variable block
  variable used {}
  variable nets {}
  variable gates {}
  variable lines {}
  variable top_layer 5
}

proc eco::begin {db_block} {
  variable block
  set block $db_block
}

proc eco::fail {text} {
  puts "ECO STOP: $text"
  error "eco: $text"
}

# LOOKUP
proc eco::inst {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { eco::fail "no instance $name" }
  return $inst
}

proc eco::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco::fail "[$inst getName]/$pin is on no net" }
  return [$iterm getNet]
}

proc eco::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  eco::fail "[$net getName] has no driving cell"
}

proc eco::master {inst} {
  return [[$inst getMaster] getName]
}

proc eco::expect_master {inst pattern} {
  if {![string match $pattern [eco::master $inst]]} {
    eco::fail "[$inst getName] is a [eco::master $inst], not $pattern"
  }
}

proc eco::input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return [lsort -unique $nets]
}

proc eco::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  eco::fail "[$inst getName] drives no net"
}

proc eco::pin_of {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} { return [[$iterm getMTerm] getName] }
  }
  eco::fail "[$inst getName] has no input on [$net getName]"
}

proc eco::loads {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend cells [$iterm getInst] }
  }
  return $cells
}

proc eco::is_inverter {inst} { string match INV* [eco::master $inst] }
proc eco::is_buffer {inst} { string match BUF* [eco::master $inst] }

proc eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco::um {dbu} {
  variable block
  return [format %.1f [expr {double($dbu) / [$block getDbUnitsPerMicron]}]]
}

# FUNCTIONAL QUERIES
proc eco::cone_reaches {net target depth} {
  if {$net eq $target} { return 1 }
  if {$depth == 0} { return 0 }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [string match SDF* [eco::master $driver]]} { return 0 }
  foreach input [eco::input_nets $driver] {
    if {[eco::cone_reaches $input $target [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

# The read data bit enters its register's enable multiplexer on the one input whose cone holds the
# same bit of a register of the register file.
proc eco::read_data_input {mux register} {
  set target [eco::pin_net [eco::inst $register] QN]
  set found {}
  foreach net [eco::input_nets $mux] {
    if {[eco::cone_reaches $net $target 4]} { lappend found $net }
  }
  if {[llength $found] != 1} { eco::fail "[$mux getName] has [llength $found] inputs from $register" }
  return [lindex $found 0]
}

proc eco::inverted_source {net} {
  set driver [eco::driver_inst $net]
  if {![eco::is_inverter $driver]} { eco::fail "[$net getName] is not driven by an inverter" }
  return [lindex [eco::input_nets $driver] 0]
}

# The scan flops have QN alone, so a register's true value is the output of an inverter on QN.
proc eco::flop_true {name} {
  set qn [eco::pin_net [eco::inst $name] QN]
  foreach cell [eco::loads $qn] {
    if {[eco::is_inverter $cell]} { return [eco::output_net $cell] }
  }
  eco::fail "no inverter on the output of $name"
}

proc eco::gate_of {pattern nets} {
  set first [lindex $nets 0]
  foreach cell [eco::loads $first] {
    if {[string match $pattern [eco::master $cell]] && [eco::input_nets $cell] eq [lsort -unique $nets]} {
      return [eco::output_net $cell]
    }
  }
  eco::fail "no $pattern on [join [lmap net $nets {$net getName}] {, }]"
}

# The nets whose AND cone reaches exactly the given register outputs.
proc eco::and_support {net depth} {
  variable support_leaves
  if {$net in $support_leaves} { return [list $net] }
  if {$depth == 0} { return {} }
  set driver [eco::driver_inst $net]
  if {![string match AND* [eco::master $driver]] && ![eco::is_buffer $driver]} { return {} }
  set leaves {}
  foreach input [eco::input_nets $driver] {
    set below [eco::and_support $input [expr {$depth - 1}]]
    if {$below eq ""} { return {} }
    set leaves [concat $leaves $below]
  }
  return [lsort -unique $leaves]
}

# An address above the low bits is nonzero when the AND of the inverted register outputs of those
# bits is low, and the design inverts that AND once for the read selection.
proc eco::address_high_nonzero {prefix low high} {
  variable support_leaves
  set support_leaves {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend support_leaves [eco::pin_net [eco::inst "$prefix\[$bit\]\$_DFFE_PP_"] QN]
  }
  set support_leaves [lsort -unique $support_leaves]
  set frontier [eco::loads [lindex $support_leaves 0]]
  set seen {}
  while {[llength $frontier] > 0} {
    set cell [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$cell in $seen} continue
    lappend seen $cell
    if {![string match AND* [eco::master $cell]] && ![eco::is_buffer $cell]} continue
    set net [eco::output_net $cell]
    if {[eco::and_support $net 6] eq $support_leaves} {
      foreach load [eco::loads $net] {
        if {[eco::is_inverter $load]} { return [eco::output_net $load] }
      }
    }
    set frontier [concat $frontier [eco::loads $net]]
  }
  eco::fail "no inverted AND of the inverted $prefix bits $low to $high"
}

# The registers that a start and the main reset clear share one enable term, and the root of
# those shared nets is the one not derived from another of them.
proc eco::common_root {names} {
  set common {}
  set first 1
  foreach name $names {
    set nets [eco::input_nets [eco::driver_inst [eco::pin_net [eco::inst $name] D]]]
    if {$first} { set common $nets; set first 0; continue }
    set common [lmap net $common {expr {$net in $nets ? $net : [continue]}}]
  }
  set roots [lmap net $common {
    set inputs [eco::input_nets [eco::driver_inst $net]]
    set derived 0
    foreach other $common { if {$other ne $net && $other in $inputs} { set derived 1 } }
    expr {$derived ? [continue] : $net}
  }]
  if {[llength $roots] != 1} { eco::fail "[llength $roots] shared clear terms in the D cones of $names" }
  return [lindex $roots 0]
}

# WIRING
proc eco::wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] { lappend layers $layer }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc eco::layer_level {name} {
  if {[regexp {^M([0-9]+)$} $name -> level]} { return $level }
  return 0
}

proc eco::top_level {net} {
  set level 0
  foreach layer [eco::wire_layers $net] { set level [expr {max($level, [eco::layer_level $layer])}] }
  return $level
}

# A net with wiring above M5 is tapped at a buffered copy of it instead, so that the upper masks
# stay those of the base.
proc eco::reachable {net near} {
  variable top_layer
  if {[eco::top_level $net] <= $top_layer} { return $net }
  set candidates {}
  set driver [eco::driver_inst $net]
  if {[eco::is_buffer $driver]} { lappend candidates [lindex [eco::input_nets $driver] 0] }
  foreach load [eco::loads $net] {
    if {[eco::is_buffer $load]} { lappend candidates [eco::output_net $load] }
  }
  set best ""
  foreach candidate $candidates {
    if {[eco::top_level $candidate] > $top_layer} continue
    set distance [eco::distance [eco::centre [eco::driver_inst $candidate]] $near]
    if {$best eq "" || $distance < $best_distance} { set best $candidate; set best_distance $distance }
  }
  if {$best eq ""} { eco::fail "[$net getName] runs above M$top_layer and has no buffered copy below it" }
  puts "eco: [$net getName] runs above M$top_layer, tapped at [$best getName]"
  return $best
}

# SPARES
proc eco::spare_parts {inst} {
  if {![regexp {^spare_(x[0-9]{2}y[0-9]{2}|ch[0-9]+_[0-9]{2}|cc_[0-9]{2})_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> group role index]} {
    return {}
  }
  return [list $group $role $index]
}

proc eco::tie_net {group} {
  variable block
  set net [$block findNet spare_${group}_tielo]
  if {$net eq "NULL"} { eco::fail "group $group has no tie net" }
  return $net
}

# A spare is free while every input is on its group's TIELO and no output is connected.
proc eco::is_free {inst group} {
  variable used
  if {$inst in $used} { return 0 }
  set tie [eco::tie_net $group]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne $tie} { return 0 }
  }
  return 1
}

proc eco::free_spares {group role} {
  variable block
  set found {}
  foreach inst [$block getInsts] {
    set parts [eco::spare_parts $inst]
    if {$parts eq "" || [lindex $parts 0] ne $group || [lindex $parts 1] ne $role} continue
    if {[eco::is_free $inst $group]} { lappend found $inst }
  }
  return $found
}

proc eco::group_centre {group} {
  variable block
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set parts [eco::spare_parts $inst]
    if {$parts eq "" || [lindex $parts 0] ne $group} continue
    lassign [eco::centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { eco::fail "no group $group" }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The nearest full group that still has the free cells asked for.
proc eco::nearest_group {point needs} {
  variable block
  set groups {}
  foreach inst [$block getInsts] {
    set parts [eco::spare_parts $inst]
    if {$parts ne "" && [string match x* [lindex $parts 0]]} { dict set groups [lindex $parts 0] 1 }
  }
  set best ""
  foreach group [dict keys $groups] {
    set distance [eco::distance [eco::group_centre $group] $point]
    if {$best ne "" && $distance >= $best_distance} continue
    set enough 1
    dict for {role count} $needs {
      if {[llength [eco::free_spares $group $role]] < $count} { set enough 0 }
    }
    if {$enough} { set best $group; set best_distance $distance }
  }
  if {$best eq ""} { eco::fail "no group has $needs" }
  puts "eco: group $best, [eco::um $best_distance] um from ([eco::um [lindex $point 0]], [eco::um [lindex $point 1]])"
  return $best
}

# EDITS
proc eco::note_net {net kind} {
  variable nets
  set name [$net getName]
  if {[dict exists $nets $name]} {
    if {$kind eq "cut" || [dict get $nets $name kind] eq "new"} {
      if {[dict get $nets $name kind] ne "new"} { dict set nets $name kind $kind }
    }
    return
  }
  dict set nets $name kind $kind
  dict set nets $name layers [eco::wire_layers $net]
  dict set nets $name added {}
  dict set nets $name removed {}
}

proc eco::note_pin {net side inst pin} {
  variable nets
  set name [$net getName]
  set pins [dict get $nets $name $side]
  lappend pins "[$inst getName]/$pin"
  dict set nets $name $side $pins
}

proc eco::new_net {name} {
  variable block
  if {[$block findNet $name] ne "NULL"} { eco::fail "net $name exists" }
  set net [odb::dbNet_create $block $name]
  eco::note_net $net new
  return $net
}

# Spares are dont_touch, so that no repair takes them. The mark is lifted for the edit alone.
proc eco::move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    eco::note_net $old cut
    eco::note_pin $old removed $inst $pin
    set old_untouchable [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_untouchable
  }
  eco::note_net $net loaded
  eco::note_pin $net added $inst $pin
  set net_untouchable [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_untouchable
  $inst setDoNotTouch $untouchable
}

# Connects the listed pins of a spare to their nets. An existing net is tapped where its wiring
# stays within the lower masks.
proc eco::connect_spare {inst pins} {
  variable gates
  set tie ""
  set parts [eco::spare_parts $inst]
  set tie [eco::tie_net [lindex $parts 0]]
  set joined {}
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco::fail "[$inst getName] has no pin $pin" }
    if {[$iterm isInputSignal] && [$net getName] ni [eco::new_names]} {
      set net [eco::reachable $net [eco::centre $inst]]
    }
    eco::move_pin $inst $pin $net
    lappend joined "$pin=[$net getName]"
  }
  lassign [eco::centre $inst] x y
  lappend gates [list [$inst getName] [eco::master $inst] [eco::um $x] [eco::um $y] [join $joined " "]]
}

proc eco::new_names {} {
  variable nets
  set names {}
  dict for {name info} $nets {
    if {[dict get $info kind] eq "new"} { lappend names $name }
  }
  return $names
}

# The spare that a gate names must be free and in the group that the query found.
proc eco::spare {name group} {
  variable used
  set inst [eco::inst $name]
  set parts [eco::spare_parts $inst]
  if {$parts eq "" || [lindex $parts 0] ne $group} { eco::fail "$name is not a spare of group $group" }
  if {![eco::is_free $inst $group]} { eco::fail "$name is not free" }
  lappend used $inst
  return $inst
}

# A gate is a named spare of the group, its output a new net.
proc eco::gate {name output group pins} {
  set inst [eco::spare $name $group]
  set net [eco::new_net $output]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs [[$iterm getMTerm] getName] }
  }
  if {[llength $outputs] != 1} { eco::fail "[$inst getName] has [llength $outputs] outputs" }
  eco::connect_spare $inst [concat $pins [list [lindex $outputs 0] $net]]
  return $net
}

proc eco::use_flop {inst pins} {
  eco::connect_spare $inst $pins
}

# SCAN CHAINS
# A chain is traced from its scan output back through SI pins, repeaters and lockup latches.
proc eco::chain {index} {
  variable block
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} { eco::fail "no port scan_out\[$index\]" }
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [eco::master $driver]
    if {[string match SDF* $master]} {
      lappend flops $driver
      set net [eco::pin_net $driver SI]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set net [eco::pin_net $driver A]
    } elseif {[string match DLL* $master] || [string match DHL* $master]} {
      set net [eco::pin_net $driver D]
    } else {
      break
    }
  }
  return [lreverse $flops]
}

proc eco::plain_flop {inst} {
  set name [$inst getName]
  if {![string match SDFH* [eco::master $inst]]} { return 0 }
  if {[regexp {sync|stage[0-9]|spare_} $name]} { return 0 }
  return 1
}

# The link A to B nearest the spare, between two plain flops on the spare's own clock leaf, with
# B's scan input driven by A alone.
proc eco::pick_link {spare chains} {
  variable lines
  set leaf [eco::pin_net $spare CLK]
  set point [eco::centre $spare]
  set best ""
  foreach index $chains {
    set flops [eco::chain $index]
    lappend lines [list chain $index [llength $flops]]
    for {set at 1} {$at < [llength $flops]} {incr at} {
      set a [lindex $flops [expr {$at - 1}]]
      set b [lindex $flops $at]
      if {![eco::plain_flop $a] || ![eco::plain_flop $b]} continue
      if {[eco::pin_net $a CLK] ne $leaf || [eco::pin_net $b CLK] ne $leaf} continue
      set distance [expr {[eco::distance [eco::centre $a] $point] + [eco::distance [eco::centre $b] $point]}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $a $b $index]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { eco::fail "no link on chains $chains between plain flops on [$leaf getName]" }
  lassign $best a b index
  puts "eco: link [$a getName] -> [$b getName] on chain $index, [eco::um $best_distance] um of travel"
  lappend lines [list link $index [$a getName] [$b getName] [$spare getName] [$leaf getName]]
  return $best
}

# HOLD OF THE NEW LINKS
# Timed only where the session has the fast corner loaded. The new nets have no parasitics yet, so
# their delay is the pins' load alone, which reads hold low.
proc eco::link_hold_before {spare a b} {
  variable hold_links
  set hold_links [list $spare $a $b]
}

proc eco::link_hold {} {
  variable hold_links
  variable lines
  if {![info exists ::env(ECO_HOLD_MODE)]} return
  lassign $hold_links spare a b
  set mode $::env(ECO_HOLD_MODE)
  foreach {from to} [list $a $spare $spare $b] {
    set paths [find_timing_paths -path_delay min -from [get_pins [$from getName]/CLK] \
      -to [get_pins [$to getName]/SI] -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend lines [list hold $mode [$from getName] [$to getName] untimed]
      puts "eco: hold [$from getName] -> [$to getName] ($mode): untimed"
      continue
    }
    set slack [format %.1f [get_property [lindex $paths 0] slack]]
    lappend lines [list hold $mode [$from getName] [$to getName] $slack]
    puts "eco: hold [$from getName] -> [$to getName] ($mode): $slack"
    if {$slack < 0} { eco::fail "the link [$from getName] -> [$to getName] misses hold by $slack in $mode" }
  }
}

# OUTPUT
proc eco::finish {def record} {
  variable block
  variable nets
  variable gates
  variable lines
  eco::link_hold
  dict for {name info} $nets {
    set net [$block findNet $name]
    if {[dict get $info kind] eq "cut"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  set out [open $record w]
  foreach gate $gates { puts $out [join [concat gate $gate] "\t"] }
  dict for {name info} $nets {
    puts $out [join [list net $name [dict get $info kind] [join [dict get $info layers] ,] \
      [join [dict get $info added] ,] [join [dict get $info removed] ,]] "\t"]
  }
  foreach line $lines { puts $out [join $line "\t"] }
  close $out
  if {$def ne ""} { write_def $def }
  puts "eco: [llength $gates] spares used, [dict size $nets] nets edited"
}
