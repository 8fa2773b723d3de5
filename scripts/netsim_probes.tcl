if {[llength $argv] < 4} {
  puts stderr "usage: tclsh netsim_probes.tcl OUTPUT NETLIST SCOPES SIGNAL=REGISTER:WIDTH ..."
  exit 2
}
lassign $argv output netlist scopes
set entries [lrange $argv 3 end]

set channel [open $netlist r]
set text [read $channel]
close $channel

# FLOPS BY NAME
# Synthesis keeps the RTL name of every register and adds a suffix after
# a dollar sign; a bus bit keeps its index. A flop of only QN holds the
# complement of the RTL register.
set flops [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+)\s+\((.*)\)\s*$} $statement -> cell name pins]} {
    continue
  }
  if {[regexp {\.QN\(} $pins]} {
    set pin QN
  } elseif {[regexp {\.Q\(} $pins]} {
    set pin Q
  } else {
    continue
  }
  if {![regexp {^\\(.*?)(?:\[([0-9]+)\])?(?:\$\S*)?$} $name -> register bit]} {
    continue
  }
  if {$bit eq ""} {
    set bit 0
  }
  if {[dict exists $flops $register $bit]} {
    puts stderr "netsim_probes: two flops of $register bit $bit in $netlist"
    exit 1
  }
  dict set flops $register $bit [list $name $pin]
}

# PROBES
# Each entry SIGNAL=REGISTER:WIDTH becomes an array SIGNAL with one word
# for each scope, and fails unless the netlist has exactly WIDTH flops of it.
set lines [list "// Written by scripts/netsim_probes.tcl from $netlist."]
foreach entry $entries {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=([^:]+):([0-9]+)$} $entry -> signal register width]} {
    puts stderr "netsim_probes: entry '$entry' is not SIGNAL=REGISTER:WIDTH"
    exit 2
  }
  if {![dict exists $flops $register]} {
    puts stderr "netsim_probes: no flop of $register in $netlist"
    exit 1
  }
  set bits [dict get $flops $register]
  if {[dict size $bits] != $width} {
    puts stderr "netsim_probes: $register has [dict size $bits] flops in $netlist, expected $width"
    exit 1
  }
  lappend lines "logic \[[expr {$width - 1}]:0\] $signal \[[llength $scopes]\];"
  set index 0
  foreach scope $scopes {
    for {set bit 0} {$bit < $width} {incr bit} {
      if {![dict exists $bits $bit]} {
        puts stderr "netsim_probes: bit $bit of $register is missing in $netlist"
        exit 1
      }
      lassign [dict get $bits $bit] name pin
      set invert [expr {$pin eq "QN" ? "~" : ""}]
      lappend lines "assign $signal\[$index\]\[$bit\] = $invert$scope.$name .$pin;"
    }
    incr index
  }
  puts "netsim_probes: $signal from $width flops of $register in [llength $scopes] scopes"
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
