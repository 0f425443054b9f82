# ---------------------------------------------------------------
# finish.tcl   final database, netlist, abstract and parasitics
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
set_thread_count $threads

read_stage_db $build_dir/eco_shift.odb
read_built_constraints 0
source [file join [file dirname [info script]] parasitics.tcl]
set_corner_rc

set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------

global_connect

# Written ahead of extraction, which drops the router's patches
write_db  $build_dir/final.odb
write_def $build_dir/final.def

set physical_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_sdc $build_dir/final.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------

# The kit's extraction rules hold one nominal model: final.spef is that
# model with the kit's via resistances, and each corner reads it with its
# capacitance scaled as in sign-off. Sign-off extracts each corner afresh.
extract_corners $build_dir/final.spef
report_parasitic_annotation

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes slow -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -fields {slew cap fanout} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
write_clock_summary $reports/final_clock.txt
write_timing_summary $reports/final_summary.txt "final, extracted"

# ---------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------

save_image -width 800 \
  -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  $reports/final.png
