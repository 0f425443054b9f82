# ---------------------------------------------------------------
# views.tcl   Liberty timing view and timing of one corner
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
set_thread_count $threads

# One corner a session, as sign-off reads it, so that the forwarded
# tx_clk and the view take no latency from another corner
set corner $::env(VIEW_CORNER)
read_db $build_dir/final.odb
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc [file join $project_dir $sdc]
}
set_propagated_clock [all_clocks]
# The slow and fast corners read the extraction with their capacitance
# scale (parasitics.tcl), as sign-off does; the typical corner reads it
# as extracted
source [file join [file dirname [info script]] parasitics.tcl]
if {[dict exists $corner_cap_scale $corner]} {
  read_spef [corner_spef $build_dir/final.spef $corner]
} else {
  read_spef $build_dir/final.spef
}

set reports $build_dir/reports
file mkdir $reports
write_timing_summary $reports/final_${corner}_summary.txt "final, extracted, $corner corner alone"

# The forwarded clock is defined on the tx_clk port, and with it the model
# times that port from itself and gives clk a negative clock tree latency.
# Without it the port takes its arc from the falling edge of clk.
delete_generated_clock [get_clocks tx_clk]
write_timing_model -library_name otsego_chip_$corner -cell_name $top $build_dir/otsego_chip_$corner.lib
