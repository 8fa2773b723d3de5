lassign $argv kind file instance donor
if {[llength $argv] ni {3 4} || ![file isfile $file]} {
  puts stderr "usage: tclsh netlist_damage.tcl KIND NETLIST INSTANCE \[DONOR\]"
  exit 2
}
set channel [open $file r]
set text [read $channel]
close $channel

# Returns the first and last index of the statement that places an instance.
proc statement_of {name} {
  set escaped [regsub -all {\W} $name {\\&}]
  if {![regexp -indices "\n\\s*\[A-Za-z0-9_\]+\\s+\\\\?$escaped\\s+\\(" $::text header]} {
    puts stderr "damage $::kind: no instance $name in $::file"
    exit 1
  }
  set first [expr {[lindex $header 0] + 1}]
  set last [string first ";" $::text $first]
  return [list $first $last]
}

switch $kind {
  close-gate {
    # The clock gate's enable tied low, so its registers never see the reset.
    lassign [statement_of $instance] first last
    set statement [string range $text $first $last]
    if {![regsub {\.ENA\([^()]*\)} $statement {.ENA(1'b0)} statement]} {
      puts stderr "damage $kind: $instance has no ENA pin"
      exit 1
    }
    set text [string replace $text $first $last $statement]
  }
  rewire-enable {
    # The clock gate takes the enable of another gate, DONOR, so it can stay shut in a cycle that
    # its own SRAM is enabled.
    lassign [statement_of $donor] first last
    if {![regexp {\.ENA\(([^()]*)\)} [string range $text $first $last] -> net]} {
      puts stderr "damage $kind: $donor has no ENA pin"
      exit 1
    }
    lassign [statement_of $instance] first last
    set statement [string range $text $first $last]
    set replacement ".ENA([string map {\\ \\\\ & \\&} $net])"
    if {![regsub {\.ENA\([^()]*\)} $statement $replacement statement]} {
      puts stderr "damage $kind: $instance has no ENA pin"
      exit 1
    }
    set text [string replace $text $first $last $statement]
  }
  late-valid {
    # A register stage on the broadcast valid of one slice, so its words arrive a cycle late.
    lassign [statement_of $instance] first last
    set statement [string range $text $first $last]
    if {![regexp {\.bc_in_valid\(([^()]*)\)} $statement -> net]} {
      puts stderr "damage $kind: $instance has no bc_in_valid pin"
      exit 1
    }
    regsub {\.bc_in_valid\([^()]*\)} $statement {.bc_in_valid(late_bc_in_valid)} statement
    set stage " wire late_bc_in_valid;\n DFFHQx4_ASAP7_75t_R late_bc_in_valid_reg (.CLK(clk),\n    .D($net),\n    .Q(late_bc_in_valid));\n"
    set text [string replace $text $first $last "$stage$statement"]
  }
  default {
    puts stderr "damage: unknown kind $kind"
    exit 2
  }
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "damage $kind: $instance in $file"
