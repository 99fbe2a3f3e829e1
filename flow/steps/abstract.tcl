source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set corner $::env(CORNER)
set view_dir $::build_dir/abstract
read_kit_liberty $corner
read_db $::build_dir/place.odb

# The views are timed without the input drivers, because the timing model would count the clock
# port's driver into every arc.
set source [open constraints/$::env(LEVEL)/func.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set view_sdc $view_dir/func_without_drivers.sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $view_sdc
source $::platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::design_top\_$corner -cell_name $::design_top \
    $view_dir/$::design_top\_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::design_top.lef
}
