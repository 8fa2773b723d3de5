source [file join [file dirname [info script]] check_lib.tcl]

check::begin "check_handoff_lef"

proc judge {name ok detail} {
  if {[check::wanted $name]} {
    check::result $name $ok $detail
  }
}

proc metal_level {layer} {
  if {[regexp {^M([0-9]+)$} $layer -> level]} {
    return $level
  }
  return 0
}

check::run {

# READ
set lef [check::input_file CHECK_LEF]
set channel [open $lef r]
set lines [split [read $channel] "\n"]
close $channel

set pins {}
set uses {}
set obstructions {}
set pin ""
set layer ""
set in_obs 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin {}
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    set layer ""
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $pin ne ""} {
    dict set uses $pin $use
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$in_obs} {
      lappend obstructions $layer
    }
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$pin ne "" && $layer ne ""} {
      dict lappend pins $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {!$in_obs} {
      error "RECT outside a pin or the blockages: $line"
    }
  }
}
if {![dict size $pins]} {
  error "no pin in $lef"
}

# SUPPLY PINS
set supply_layers $::env(CHECK_SUPPLY_LAYERS)
foreach supply $::env(CHECK_SUPPLIES) {
  set found {}
  if {[dict exists $pins $supply]} {
    foreach shape [dict get $pins $supply] {
      dict incr found [lindex $shape 0]
    }
  }
  set missing [lmap layer $supply_layers { if {[dict exists $found $layer]} continue; set layer }]
  judge supply_$supply [expr {![llength $missing]}] \
    "[join [lmap {layer count} $found { list $layer $count }] {, }][expr {[llength $missing] ? "; none on [join $missing {, }]" : ""}]"
}

# BLOCKAGES
set top_level [metal_level $::env(CHECK_TOP_BLOCKED_LAYER)]
set above [lmap layer $obstructions { if {[metal_level $layer] <= $top_level} continue; set layer }]
set blocked [lmap layer $obstructions { if {[metal_level $layer] == 0} continue; set layer }]
judge blockages [expr {![llength $above] && $top_level in [lmap layer $blocked { metal_level $layer }]}] \
  "metal blocked: [join $blocked { }][expr {[llength $above] ? "; above $::env(CHECK_TOP_BLOCKED_LAYER): [join $above { }]" : ""}]"

# SIGNAL PINS
# Every signal pin must touch the south edge on the pin layer.
set off {}
set count 0
dict for {name shapes} $pins {
  if {[dict exists $uses $name] && [dict get $uses $name] in {POWER GROUND}} {
    continue
  }
  incr count
  if {![llength $shapes]} {
    lappend off "$name (no shape)"
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne $::env(CHECK_PIN_LAYER) || $y1 != 0} {
      lappend off "$name ($layer at y $y1)"
      break
    }
  }
}
judge signal_pins [expr {![llength $off] && $count == $::env(CHECK_SIGNAL_PINS)}] \
  "$count of $::env(CHECK_SIGNAL_PINS) signal pins, [llength $off] off the south edge or layer[expr {[llength $off] ? ": [join [lrange $off 0 4] {, }]" : ""}]"

}
