source flow/settings.tcl
source flow/backend_settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $droute_thread_count

read_db $build/8_groute.odb
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty $lib
}
if {![grt::have_routes]} {
  error "8_groute.odb holds no global routes"
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/droute_drc.rpt \
  -output_maze $reports/droute_maze.log -verbose 1

# diodes for what global-route estimates missed, then the router's repair passes again
if {[check_antennas]} {
  repair_antennas $antenna_diode -iterations 1
  detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/droute_drc.rpt \
    -output_maze $reports/droute_maze.log -verbose 1
}
set antennas [check_antennas -report_file $reports/droute_antennas.txt]

set violations [detailed_route_num_drvs]
set file [open $reports/droute.txt w]
puts $file "router violations $violations"
puts $file "antenna violations $antennas"
close $file
puts [exec cat $reports/droute.txt]
if {$violations > 0} {
  write_db $build/9_droute_failed.odb
  error "detailed route left $violations violations, see $reports/droute_drc.rpt"
}

write_db $build/9_droute.odb
