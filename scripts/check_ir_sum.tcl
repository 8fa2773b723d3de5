package require json

source [file join [file dirname [info script]] check_lib.tcl]

check::begin "check_ir_sum"

# Only the checks named in CHECKS are judged, when it is set.
proc judge {name ok detail} {
  if {[check::wanted $name]} {
    check::result $name $ok $detail
  }
}

proc percent {value} {
  expr {$value eq "-" ? "-" : [format %.4f%% $value]}
}

proc clock_text {path} {
  clock format [file mtime $path] -format {%Y-%m-%d %H:%M}
}

# The worst static drop of each rail, in percent of the supply, as the ir
# check of the sign-off command wrote it in its items (drop/NET).
proc read_drops {level path} {
  set channel [open $path r]
  set report [json::json2dict [read $channel]]
  close $channel

  set design [expr {[dict exists $report top] ? [dict get $report top] : "?"}]
  puts "$level: $path ($design, written [clock_text $path])"

  # A layout written after the report is named, because layouts are often
  # rebuilt between sign-off runs. The figures are still the report's.
  if {[dict exists $report inputs]} {
    foreach input [dict get $report inputs] {
      if {[regexp {\.(def|odb)$} $input] && [file exists $input] && [file mtime $input] > [file mtime $path]} {
        puts "  note: $input was written [clock_text $input], after this report"
      }
    }
  }

  if {![dict exists $report checks ir]} {
    set reason [expr {[dict exists $report not_run] && "ir" in [dict get $report not_run]
                      ? "ir was not run" : "no ir check"}]
    error "$reason in $path"
  }
  set ir [dict get $report checks ir]
  puts "  ir check: [dict get $ir status]"
  set drops {}
  set problems {}
  foreach item [dict get $ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} {
      continue
    }
    puts "  $rail: [dict get $item text]"
    if {![regexp {^\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%} [dict get $item text] -> percent]} {
      lappend problems "no figure for $rail ([dict get $item status]: [dict get $item text])"
      continue
    }
    dict set drops $rail $percent
  }
  if {[llength $problems] > 0} {
    error "[join $problems {, }] in $path"
  }
  if {[dict size $drops] == 0} {
    error "no drop/ item in the ir check of $path"
  }
  return [list $design $drops]
}

check::run {
  set limit [check::input CHECK_IR_SUM_PCT]
  set rails [check::input CHECK_IR_RAILS]

  # REPORTS
  set drops {}
  set designs {}
  foreach level {slice top} variable {CHECK_SLICE_REPORT CHECK_TOP_REPORT} {
    set path [check::input $variable]
    if {![file isfile $path]} {
      judge $level 0 "no report at $path"
      continue
    }
    if {[catch {read_drops $level $path} result]} {
      judge $level 0 $result
      continue
    }
    lassign $result design found
    set missing {}
    foreach rail $rails {
      if {![dict exists $found $rail]} {
        lappend missing $rail
      }
    }
    if {[llength $missing] > 0} {
      judge $level 0 "no drop of [join $missing {, }] in $path"
      dict set drops $level $found
    } elseif {$level eq "top" && [dict exists $designs slice] && [dict get $designs slice] eq $design} {
      judge $level 0 "both reports are of $design"
    } else {
      judge $level 1 "drops of [join $rails {, }] from $design"
      dict set drops $level $found
    }
    dict set designs $level $design
  }

  # SUMS
  puts [format "%-6s %9s %9s %9s %9s" rail slice top sum limit]
  foreach rail $rails {
    set figures {}
    set absent {}
    foreach level {slice top} {
      if {[dict exists $drops $level $rail]} {
        lappend figures [dict get $drops $level $rail]
      } else {
        lappend figures -
        lappend absent $level
      }
    }
    if {[llength $absent] > 0} {
      puts [format "%-6s %9s %9s %9s %9s" $rail {*}[lmap value $figures {percent $value}] - $limit%]
      judge $rail 0 "no drop of $rail from the [join $absent { and the }]"
      continue
    }
    set sum [expr {[lindex $figures 0] + [lindex $figures 1]}]
    puts [format "%-6s %9s %9s %9s %9s" $rail {*}[lmap value [list {*}$figures $sum] {percent $value}] $limit%]
    judge $rail [expr {$sum <= $limit}] \
      [format "%.4f%% + %.4f%% = %.4f%%, at most %s%%" {*}$figures $sum $limit]
  }
}
