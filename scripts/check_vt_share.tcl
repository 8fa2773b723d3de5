source [file join [file dirname [info script]] check_lib.tcl]

check::begin "check_vt_share [file tail [check::input CHECK_DEF]]"

check::run {
  set block [check::read_layout [check::input_file CHECK_DEF]]
  set limit [check::input CHECK_SLVT_PERCENT]

  # CELLS BY THRESHOLD
  # The suffix of an ASAP7 cell name gives its threshold. Taps, fillers,
  # decaps and hardened blocks are not counted.
  proc threshold_counts {block} {
    set counts {R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [check::is_physical $master] || [string match DECAP* [$master getName]]} {
        continue
      }
      if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        error "cannot tell the threshold of [$master getName] ([check::plain [$inst getName]])"
      }
      dict incr counts $vt
    }
    if {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] == 0} {
      error "no standard cells in [$block getName]"
    }
    return $counts
  }

  proc share_result {name counts limit what} {
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set percent [expr {100.0 * [dict get $counts SL] / $total}]
    check::result $name [expr {$percent <= $limit}] \
      [format "%.1f%% SLVT of %d cells%s (%d RVT, %d LVT), at most %s%%" \
        $percent $total $what [dict get $counts R] [dict get $counts L] $limit]
  }

  # SHARE AT THIS LEVEL
  set counts [threshold_counts $block]
  share_result slvt $counts $limit ""

  # SHARE OVER THE HIERARCHY
  # Each hardened block's own cells count once for every instance of it.
  if {[info exists ::env(CHECK_BLOCK_DEF)]} {
    set block_db [odb::dbDatabase_create]
    odb::read_lef $block_db [check::input TECH_LEF]
    foreach lef [concat [check::input SC_LEF] [check::input CHECK_BLOCK_LEFS]] {
      odb::read_lef $block_db $lef
    }
    set block_chip [odb::read_def [$block_db getTech] [check::input_file CHECK_BLOCK_DEF]]
    if {$block_chip eq "NULL"} {
      error "cannot read [check::input CHECK_BLOCK_DEF]"
    }
    set inner [$block_chip getBlock]
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq [$inner getName]} {
        incr copies
      }
    }
    if {$copies == 0} {
      error "no instance of [$inner getName] in [check::input CHECK_DEF]"
    }
    set inner_counts [threshold_counts $inner]
    set overall $counts
    foreach vt {R L SL} {
      dict incr overall $vt [expr {$copies * [dict get $inner_counts $vt]}]
    }
    share_result slvt_overall $overall $limit " with $copies instances of [$inner getName]"
  }
}
