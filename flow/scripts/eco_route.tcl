# SCRATCH ROUTE OF THE EDITED NETS
# The router moves neighbouring nets and clock trunks whatever their wire type, so it runs in a
# scratch copy read from the edited DEF in which every other net is special and holds its shapes as
# special wires. Their pins are taken off them, since the router wants an access point on every pin
# of a net and the held shapes already cover them. A loaded net keeps its base wiring as its own, so
# that the router adds only the branch to the new load. The result is only a source of wiring for
# the splice.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EDITED NETS
set kinds {}
set added {}
set record [open $::env(ECO_EDIT_RECORD)]
while {[gets $record line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "net"} continue
  dict set kinds [lindex $fields 1] [lindex $fields 2]
  dict set added [lindex $fields 1] [split [lindex $fields 4] ,]
}
close $record

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# WINDOW
# Held nets outside the edit's window lose their shapes in this copy, since no route goes there.
set margin [expr {20 * $dbu}]
set xs {}
set ys {}
dict for {name kind} $kinds {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

proc wire_in_window {wire window} {
  set box [$wire getBBox]
  if {$box eq "NULL" || $box eq ""} { return 1 }
  lassign $window x1 y1 x2 y2
  return [expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}]
}

# SPECIAL SHAPES
proc hold_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        set box [$via getBBox]
      } else {
        set via [$shape getVia]
        set box [$via getBBox]
      }
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held 0
set dropped 0
set branches {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $kinds $name]} {
    set kind [dict get $kinds $name]
    if {$kind ne "loaded"} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      continue
    }
    lappend branches $name
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_in_window $wire $window]} {
    hold_shapes $net
    incr held
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
  $net setSpecial
}
puts "eco route: [dict size $kinds] edited nets, $held held as special wires, $dropped outside the window"
puts "eco route: [llength $branches] loaded nets keep their base wiring and pins"

# ROUTE
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

set unrouted {}
dict for {name kind} $kinds {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} {
  puts "ECO ROUTE FAIL: no wiring on [join $unrouted {, }]"
  exit 1
}
write_def $::env(ECO_ROUTED_DEF)
