# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Below M7 the grid serves the band and the channels, since the slices take
# M1 to M6. M7 straps cross every slice's M6 supply pins, and M8 and M9 carry
# the supply from the bumps down to M7. At an M7 pitch of 10.8 um the drop to
# the slices read 1.73% of VDD, against 1.6%; at 5.4 um, 1.40% (full runs
# top-s1 and top-s2, each slice drawing its own run's power).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.30
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# BUMP STRAPS
# M8 and M9 run only under the bump rows and columns, each as a group of
# parallel straps as wide as the pad. The deck allows no M8 or M9 shape wider
# than 2 um, so the group stands in for one wide strap.
source $::env(FLOW_SCRIPTS)/top_bumps.tcl
set strap_width 2.0
set strap_spacing 1.2
set group [expr {int(($::bump_pad + $strap_spacing) / ($strap_width + $strap_spacing))}]
set group_half [expr {($group - 1) * ($strap_width + $strap_spacing) / 2}]
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
foreach net {VDD VSS} {
  set first_column [lindex [dict get $::bump_columns $net] 0]
  set first_row [lindex [dict get $::bump_rows $net] 0]
  add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $::bump_pitch \
    -offset [expr {$first_row - $group_half - $core_y}] -nets [lrepeat $group $net]
  add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $::bump_pitch \
    -offset [expr {$first_column - $group_half - $core_x}] -nets [lrepeat $group $net]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias above M6 get a wider cut pitch than pdngen's default, which breaks the
# deck's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
define_pdn_grid -name slice -voltage_domains CORE -macro -cells srch_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
