namespace eval check {
  variable title ""
  variable passed {}
  variable failed {}
  variable selected {}
  variable open {}
  variable pending {}
}

# RESULTS
# CHECKS (a list of names) narrows a run to some checks, so that a planted
# fault can be tried against the one check that must find it.
# CHECK_PENDING names the project's pending list and CHECK_KEY the prefix of
# this run's keys in it. A failed check whose key (prefix_check) is listed
# there is printed as OPEN and does not fail the run.
proc check::begin {name} {
  variable title $name
  variable selected
  variable pending
  if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
    set channel [open $::env(CHECK_PENDING) r]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*([^\s#]+)\s} $line -> key]} {
        lappend pending $key
      }
    }
    close $channel
  }
  if {[info exists ::env(CHECKS)] && $::env(CHECKS) ne ""} {
    set selected [split $::env(CHECKS) ", "]
  }
}

proc check::wanted {name} {
  variable selected
  expr {[llength $selected] == 0 || $name in $selected}
}

proc check::result {name ok detail} {
  variable passed
  variable failed
  variable open
  variable pending
  set key ""
  if {[info exists ::env(CHECK_KEY)]} {
    set key "$::env(CHECK_KEY)_$name"
  }
  if {$ok} {
    lappend passed $name
    puts "PASS $name: $detail"
  } elseif {$key ne "" && $key in $pending} {
    lappend open $name
    puts "OPEN $name: $detail (listed as $key)"
  } else {
    lappend failed $name
    puts "FAIL $name: $detail"
  }
}

proc check::finish {} {
  variable title
  variable passed
  variable failed
  variable selected
  variable open
  foreach name $selected {
    if {$name ni $passed && $name ni $failed && $name ni $open} {
      lappend failed $name
      puts "FAIL $name: no such check"
    }
  }
  set total [expr {[llength $passed] + [llength $failed] + [llength $open]}]
  if {$total == 0} {
    puts "FAIL $title: no check ran"
    exit 1
  }
  if {[llength $failed] > 0} {
    puts "FAIL $title: [llength $failed] of $total checks failed ([join $failed {, }])"
    exit 1
  }
  if {[llength $open] > 0} {
    puts "OPEN $title: [llength $open] of $total checks open ([join $open {, }]), the rest passed"
    exit 0
  }
  puts "PASS $title: [expr {$total == 1 ? "1 check" : "$total checks"}] passed"
  exit 0
}

# Any error, such as a missing file or a line that cannot be read, ends the
# run as a failure with its message.
proc check::run {body} {
  variable title
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $title: $message"
    exit 1
  }
  finish
}

# INPUTS
proc check::input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc check::input_file {name} {
  set path [input $name]
  if {![file isfile $path]} {
    error "$name names $path, which does not exist"
  }
  return $path
}

proc check::read_layout {def} {
  read_lef [input_file TECH_LEF]
  foreach lef [concat [input SC_LEF] [input ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

# GEOMETRY
proc check::um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}

proc check::is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc check::is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]
}

proc check::is_scan_flop {master} {
  regexp {^SDF} [$master getName]
}

# Plain names, without the backslashes that DEF puts before brackets.
proc check::plain {name} {
  string map {\\ {}} $name
}

proc check::listing {items {count 10}} {
  set text ""
  foreach item [lrange $items 0 [expr {$count - 1}]] {
    append text "\n  $item"
  }
  if {[llength $items] > $count} {
    append text "\n  and [expr {[llength $items] - $count}] more"
  }
  return $text
}
