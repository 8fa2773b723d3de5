proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Paths in a file list count from the repository root, else from the list's folder.
proc read_file_list {list_file} {
  set files {}
  set includes {}
  set base [file dirname $list_file]
  set channel [open $list_file r]
  foreach line [split [read $channel] "\n"] {
    regsub {//.*$|#.*$} $line "" line
    foreach word $line {
      if {[string match +incdir+* $word]} {
        foreach dir [lrange [split $word +] 2 end] {
          if {$dir ne ""} { lappend includes $dir }
        }
      } elseif {[file exists $word]} {
        lappend files $word
      } elseif {[file exists [file join $base $word]]} {
        lappend files [file join $base $word]
      } else {
        error "file list $list_file names $word, which does not exist"
      }
    }
  }
  close $channel
  return [list $files $includes]
}

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count [env_or NUM_CORES 8]

# LIBRARIES
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use -quiet [env_or SYNTH_MAY_USE ""]

# REGISTERS
# Registers keep their names and polarity, so that the placed flops swap to scan
# flops one for one and the equivalence check pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
lassign [read_file_list $::env(RTL_FILE_LIST)] rtl_files rtl_includes
set read_options [list -top $top]
foreach dir $rtl_includes {
  lappend read_options -include $dir
}
foreach box [env_or SYNTH_BLACKBOXES ""] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
set stage_options {}
if {[env_or SYNTH_STAGES_DIR ""] ne ""} {
  lappend stage_options -stages $::env(SYNTH_STAGES_DIR)
}
synthesize -effort [env_or SYNTH_EFFORT medium] {*}$stage_options

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt

write_netlist $results/1_2_yosys.v
