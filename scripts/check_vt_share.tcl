source [file join [file dirname [info script]] check_lib.tcl]

check::begin "check_vt_share [file tail [check::input CHECK_DEF]]"

check::run {
  set block [check::read_layout [check::input_file CHECK_DEF]]
  set limit [check::input CHECK_SLVT_PERCENT]

  # CELLS BY THRESHOLD
  # The suffix of an ASAP7 cell name gives its threshold. Taps, fillers and
  # hardened blocks are not counted.
  set counts {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [check::is_physical $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      error "cannot tell the threshold of [$master getName] ([check::plain [$inst getName]])"
    }
    dict incr counts $vt
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    error "no standard cells in [check::input CHECK_DEF]"
  }

  # SHARE
  set percent [expr {100.0 * [dict get $counts SL] / $total}]
  check::result slvt [expr {$percent <= $limit}] \
    [format "%.1f%% SLVT of %d cells (%d RVT, %d LVT), at most %s%%" \
      $percent $total [dict get $counts R] [dict get $counts L] $limit]
}
