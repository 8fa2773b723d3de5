lassign $argv kind file
if {[llength $argv] < 2 || ![file isfile $file]} {
  puts stderr "usage: tclsh damage.tcl KIND FILE \[ARGS\]"
  exit 2
}
set channel [open $file r]
set text [read $channel]
close $channel

# Replaces one match of a pattern, and fails where nothing matches.
proc replace_once {pattern replacement} {
  if {![regsub -line $pattern $::text $replacement ::text]} {
    puts stderr "damage $::kind: nothing in $::file matches $pattern"
    exit 1
  }
}

# NETS SECTION OF A DEF
proc quote {name} {
  regsub -all {[][\\$.^*+?(){}|]} $name {\\&}
}

proc nets_start {} {
  set at [string first "\nNETS " $::text]
  if {$at < 0} {
    puts stderr "damage $::kind: no NETS section in $::file"
    exit 1
  }
  return $at
}

# The net that holds a pin, and the text of its pin list.
proc pin_net {inst pin} {
  set at [string first "( $inst $pin )" $::text [nets_start]]
  if {$at < 0} {
    puts stderr "damage $::kind: $inst $pin is on no net in $::file"
    exit 1
  }
  set start $at
  while {![regexp {^\n\s*- (\S+) } [string range $::text $start $at] -> net]} {
    set start [string last "\n" $::text [expr {$start - 1}]]
    if {$start < 0} {
      puts stderr "damage $::kind: cannot find the net of $inst $pin in $::file"
      exit 1
    }
  }
  regexp -start $start {\n\s*- \S+ ([^+;]*)} $::text -> pins
  list $net $pins
}

proc move_pin {inst pin net} {
  set token "( $inst $pin )"
  set at [string first $token $::text [nets_start]]
  if {$at < 0} {
    puts stderr "damage $::kind: $inst $pin is on no net in $::file"
    exit 1
  }
  set end [expr {$at + [string length $token] - 1}]
  if {[string index $::text $end+1] eq " "} {
    incr end
  }
  set ::text [string replace $::text $at $end]
  if {![regexp -indices -start [nets_start] "\n\\s*- [quote $net] " $::text found]} {
    puts stderr "damage $::kind: no net $net in $::file"
    exit 1
  }
  set ::text [string replace $::text [lindex $found 1] [lindex $found 1] " $token "]
}

# The first spare flop whose SI has left its group's tie net, and its group.
proc stitched_spare_flop {} {
  set pattern {\( (spare_(x[0-9]{2}y[0-9]{2}|ch[0-9]+_[0-9]{2}|cc_[0-9]{2})_flop_[0-9]+) SI \)}
  foreach {match flop group} [regexp -all -inline -start [nets_start] $pattern $::text] {
    if {[lindex [pin_net $flop SI] 0] ne "spare_${group}_tielo"} {
      return [list $flop $group]
    }
  }
  puts stderr "damage $::kind: no spare flop on a chain in $::file"
  exit 1
}

switch $kind {
  flip-sram {
    # A window SRAM turned about its own axis, so its pins face the die edge.
    replace_once {^(\s+- u_window\.g_bank\\\[0\\\]\.u_sram\.u_macro fakeram7_64x256 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;} {\1 N ;}
  }
  crowd-sram {
    # An accumulator bank moved 15 um toward the pins of its neighbour.
    set pattern {^(\s+- u_accum\.g_bank\\\[2\\\]\.u_sram\.u_macro fakeram_256x64 \+ FIXED \( )([0-9]+)( [0-9]+ \))}
    if {![regexp -line $pattern $text -> head x tail]} {
      puts stderr "damage $kind: no accumulator bank 2 in $file"
      exit 1
    }
    replace_once $pattern "\\1[expr {$x - 15000}]\\3"
  }
  cell-in-halo {
    # The first scan flop moved to touch the east side of the replica SRAM.
    set pattern {^\s+- u_replica\.u_sram\.u_macro fakeram7_64x256 \+ FIXED \( ([0-9]+) ([0-9]+) \)}
    if {![regexp -line $pattern $text -> x y]} {
      puts stderr "damage $kind: no replica SRAM in $file"
      exit 1
    }
    replace_once {^(\s+- \S+ SDFHx[0-9]_ASAP7_75t_[A-Z]+ \+ PLACED \( )[0-9]+ [0-9]+( \))} \
      "\\1[expr {$x + 33250 + 270}] [expr {$y + 10800}]\\2"
  }
  remove-spare-group {
    # One spare group taken out whole: its cells, its tie net and its pins
    # on other nets, with the section counts kept right.
    set group [lindex $argv 2]
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$group eq "" || $start < 0 || $end < 0} {
      puts stderr "damage $kind: a group name and a COMPONENTS section are needed"
      exit 1
    }
    set section [string range $text $start $end]
    set cells [regsub -all "\n\\s+- spare_${group}_\[a-z0-9\]+_\[0-9\]+ \[^;\]*;" $section "" section]
    if {$cells == 0} {
      puts stderr "damage $kind: no cell of group $group in $file"
      exit 1
    }
    set text [string replace $text $start $end $section]
    if {![regsub "\n\\s+- spare_${group}_tielo \[^;\]*;" $text "" text]} {
      puts stderr "damage $kind: no tie net of group $group in $file"
      exit 1
    }
    regsub -all " ?\\( spare_${group}_\[a-z0-9\]+_\[0-9\]+ \[A-Z0-9\]+ \\)" $text "" text
    foreach {section removed} [list COMPONENTS $cells NETS 1] {
      if {![regexp -line "^$section (\[0-9\]+) ;" $text -> count]} {
        puts stderr "damage $kind: no $section count in $file"
        exit 1
      }
      regsub -line "^$section $count ;" $text "$section [expr {$count - $removed}] ;" text
    }
  }
  spare-in-halo {
    # The first spare cell moved to touch the east side of the replica SRAM.
    set pattern {^\s+- u_replica\.u_sram\.u_macro fakeram7_64x256 \+ FIXED \( ([0-9]+) ([0-9]+) \)}
    if {![regexp -line $pattern $text -> x y]} {
      puts stderr "damage $kind: no replica SRAM in $file"
      exit 1
    }
    replace_once {^(\s+- spare_\S+ \S+ \+ FIXED \( )[0-9]+ [0-9]+( \))} \
      "\\1[expr {$x + 33250 + 270}] [expr {$y + 10800}]\\2"
  }
  unfix-spare {
    # The first spare cell left free to move.
    replace_once {^(\s+- spare_\S+ \S+ \+ )FIXED } {\1PLACED }
  }
  float-spare-input {
    # Input A of the first spare NAND2 taken off its tie net.
    replace_once {\( spare_[a-z0-9_]+_nand2_0 A \) ?} {}
  }
  spare-flop-live-d {
    # The D of the first spare flop moved from its tie net to the output of a
    # working flop.
    if {![regexp -indices {\( spare_[a-z0-9_]+_flop_[0-9]+ D \) ?} $text found]} {
      puts stderr "damage $kind: no spare flop in $file"
      exit 1
    }
    regexp {spare_[a-z0-9_]+_flop_[0-9]+} [string range $text {*}$found] flop
    set text [string replace $text {*}$found]
    if {![regexp -indices {\( (?!spare_)\S+ QN \)} $text output]} {
      puts stderr "damage $kind: no flop output in $file"
      exit 1
    }
    set text [string replace $text [lindex $output 1] [lindex $output 1] ") ( $flop D )"]
  }
  unstitch-spare-flop {
    # A spare flop put on a chain taken off it again, its D left live: the next
    # flop's SI goes back to the net of the spare's SI, and the spare's SI and
    # SE to its group's tie net.
    lassign [stitched_spare_flop] flop group
    set chain_net [lindex [pin_net $flop SI] 0]
    lassign [pin_net $flop QN] output pins
    if {![regexp {\( (\S+) SI \)} $pins -> next]} {
      puts stderr "damage $kind: $flop QN drives no scan input on $output"
      exit 1
    }
    move_pin $next SI $chain_net
    move_pin $flop SI spare_${group}_tielo
    move_pin $flop SE spare_${group}_tielo
  }
  tie-spare-flop-enable {
    # The SE of a spare flop put on a chain moved to its group's tie net.
    lassign [stitched_spare_flop] flop group
    move_pin $flop SE spare_${group}_tielo
  }
  move-pin {
    # A broadcast output pin moved one track off its input's x.
    set pattern {^(\s+\+ (?:PLACED|FIXED) \( )([0-9]+)( [0-9]+ \) [A-Z]+ ;)}
    set start [string first "- bc_out_data\[5\] + NET bc_out_data\[5\]" $text]
    if {$start < 0} {
      puts stderr "damage $kind: no pin bc_out_data\[5\] in $file"
      exit 1
    }
    set head [string range $text 0 [expr {$start - 1}]]
    set rest [string range $text $start end]
    if {![regexp -line -indices $pattern $rest match]} {
      puts stderr "damage $kind: no placement of bc_out_data\[5\] in $file"
      exit 1
    }
    regexp -line $pattern $rest -> before x after
    set rest [string replace $rest {*}$match "$before[expr {$x + 48}]$after"]
    set text "$head$rest"
  }
  cut-chain {
    # The scan input of one flop taken off its chain.
    replace_once {^(\s+- [^\n]*) \( [^ ()]+ SI \)} {\1}
  }
  swap-scan-inputs {
    # The scan inputs of the first two chained scan flops of a netlist swapped.
    # Spare flops hold SI on their group's tie net, and are passed over.
    set found {}
    foreach {match net} [regexp -all -inline -indices {\.SI\(([^()]+)\)} $text] {
      if {![string match {spare_*} [string trim [string range $text {*}$net]]]} {
        lappend found $match $net
      }
    }
    if {[llength $found] < 4} {
      puts stderr "damage $kind: fewer than two chained scan inputs in $file"
      exit 1
    }
    lassign [lindex $found 1] first_start first_end
    lassign [lindex $found 3] second_start second_end
    set first [string range $text $first_start $first_end]
    set second [string range $text $second_start $second_end]
    set text [string replace $text $second_start $second_end $first]
    set text [string replace $text $first_start $first_end $second]
  }
  supply-pin-layer {
    # The first shape of the VDD pin moved from M6 to M5.
    replace_once {^(\s+- VDD \+ NET VDD \+ SPECIAL[^\n]*\n\s+\+ PORT\n\s+\+ LAYER )M6 } {\1M5 }
  }
  turn-slice {
    # One slice of the top mirrored about its horizontal axis.
    replace_once {^(\s+- u_slice_5 srch_slice \+ FIXED \( [0-9]+ [0-9]+ \)) N ;} {\1 FS ;}
  }
  swap-pins {
    # Two pins given after the file trade places.
    set spots {}
    foreach name [lrange $argv 2 3] {
      set at [string first "- $name + NET " $text]
      if {$at < 0 || ![regexp -indices -start $at {\+ (?:PLACED|FIXED) \( (-?[0-9]+ -?[0-9]+) \)} $text -> spot]
          || [lindex $spot 0] > [string first ";" $text $at]} {
        puts stderr "damage $kind: no placed pin '$name' in $file"
        exit 1
      }
      lappend spots $spot
    }
    if {[llength $spots] != 2} {
      puts stderr "damage $kind: two pin names are needed"
      exit 1
    }
    # The later one first, so that the earlier one's indices still hold.
    lassign [lsort -integer -index 0 $spots] earlier later
    set earlier_place [string range $text {*}$earlier]
    set later_place [string range $text {*}$later]
    set text [string replace $text {*}$later $earlier_place]
    set text [string replace $text {*}$earlier $later_place]
  }
  all-slvt {
    # Every regular threshold cell swapped for its SLVT twin.
    if {![regsub -all {(\s- \S+ [A-Za-z0-9]+_ASAP7_75t_)R } $text {\1SL } text]} {
      puts stderr "damage $kind: no RVT cell in $file"
      exit 1
    }
  }
  bus-detour {
    # 50 um of M7 out and back added at the start of the broadcast hop into u_slice_1.
    set at [string first "( u_slice_1 bc_in_valid )" $text]
    if {$at < 0 || ![regexp -indices -start $at {\+ ROUTED \S+ \( ([0-9]+) ([0-9]+) } $text match x y]
        || [lindex $match 0] > [string first ";" $text $at]} {
      puts stderr "damage $kind: no routed net on u_slice_1 bc_in_valid in $file"
      exit 1
    }
    set x [string range $text {*}$x]
    set y [string range $text {*}$y]
    set far [expr {$x + 50000}]
    set text [string replace $text [lindex $match 0] [expr {[lindex $match 0] + 8}] \
      "+ ROUTED M7 ( $x $y ) ( $far * ) NEW M7 ( $far $y ) ( $x * ) NEW "]
  }
  reset-detour {
    # The longest straight wire of the reset net into u_slice_3 led 50 um aside and back on its
    # own layer. Only a wire that no other point of the net touches between its ends is taken,
    # so that every branch stays joined.
    set net [lindex [pin_net u_slice_3 rst_n] 0]
    if {![regexp -indices -start [nets_start] "\n\\s*- [quote $net] " $text found]} {
      puts stderr "damage $kind: no net $net in $file"
      exit 1
    }
    set start [lindex $found 0]
    set end [string first ";" $text $start]
    set routing [string range $text $start $end]
    set points {}
    set wires {}
    foreach {line layer rest} [regexp -all -inline -line {(?:\+ ROUTED|NEW) (\S+) (.*)$} $routing] {
      set x ""
      set y ""
      set path {}
      foreach {match next_x next_y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
        if {$next_x ne "*"} {
          set x $next_x
        }
        if {$next_y ne "*"} {
          set y $next_y
        }
        lappend points [list $x $y]
        lappend path $x $y
      }
      if {[llength $path] == 4 && [regexp {^(\( \S+ \S+ \) ?){2}$} [string trim $rest]]} {
        lappend wires [list $line $layer {*}$path]
      }
    }
    set best {}
    set longest 0
    foreach wire $wires {
      lassign $wire line layer x1 y1 x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$length <= $longest} {
        continue
      }
      set touched 0
      foreach point $points {
        lassign $point x y
        if {[list $x $y] ni [list [list $x1 $y1] [list $x2 $y2]]
            && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
          set touched 1
          break
        }
      }
      if {!$touched} {
        set best $wire
        set longest $length
      }
    }
    if {$best eq {}} {
      puts stderr "damage $kind: no free straight wire on $net in $file"
      exit 1
    }
    lassign $best line layer x1 y1 x2 y2
    if {$y1 == $y2} {
      set detour "( $x1 $y1 ) ( * [expr {$y1 + 50000}] ) ( $x2 * ) ( * $y2 )"
    } else {
      set detour "( $x1 $y1 ) ( [expr {$x1 + 50000}] * ) ( * $y2 ) ( $x2 * )"
    }
    set at [expr {$start + [string first $line $routing]}]
    set head [lindex [regexp -inline {^(?:\+ ROUTED|NEW) \S+ } $line] 0]
    set text [string replace $text $at [expr {$at + [string length $line] - 1}] "$head$detour"]
  }
  ir-over {
    # The VDD drop of a sign-off report raised to 2.5% of the supply.
    replace_once {("name": "drop/VDD",\s+"status": "[a-z]+",\s+"text": ")[0-9.]+} {\12.5}
  }
  outside-marker {
    # A marker of the deck's M4 width rule in the band, outside every slice.
    append text "M4.W.3 20.0 10.0 20.0 10.096\n"
  }
  off-pin-marker {
    # The first marker of the deck's M4 width rule moved up half a supply-pin pitch (0.192 um),
    # into the gap between two pins of its SRAM.
    set pattern {^(M4\.W\.3 )(\S+) (\S+) (\S+) (\S+)$}
    if {![regexp -line $pattern $text -> head x0 y0 x1 y1]} {
      puts stderr "damage $kind: no marker of M4.W.3 in $file"
      exit 1
    }
    replace_once $pattern [format "\\1%s %.3f %s %.3f" $x0 [expr {$y0 + 0.192}] $x1 [expr {$y1 + 0.192}]]
  }
  replace {
    lassign [lrange $argv 2 end] old new
    set at [string first $old $text]
    if {$old eq "" || $at < 0} {
      puts stderr "damage replace: $file does not contain '$old'"
      exit 1
    }
    set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
  }
  default {
    puts stderr "damage: unknown kind $kind"
    exit 2
  }
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel
puts "damage $kind: $file"
