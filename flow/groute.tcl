source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

read_db $build/7_cts.odb
define_corners slow fast
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [list $fast_cell_lib] $fast_macro_libs] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_corner_rc
set_clock_rc $clock_wire_layers
set_dont_use $dont_use_cells

# routing layers, with TopMetal1 left to the grid. The clock takes Metal4 and
# Metal5, whose resistance is a quarter of the lower layers', as the tree assumed.
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock [lindex $clock_wire_layers 0]-[lindex $clock_wire_layers end]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# diodes beside the SRAMs' pins and the gates that they drive, placed before the
# first route so that every route joins them (flow/sram_diodes.tcl), and again
# where legalising took one out of reach
source flow/sram_diodes.tcl
set sram_diode_lines {}
for {set round 1} {$round <= 3} {incr round} {
  set sram_diode_cells [sram_diodes]
  lappend sram_diode_lines "before global route, round $round: sram diodes added [llength $sram_diode_cells]"
  if {![llength $sram_diode_cells]} {
    break
  }
  global_connect
  detailed_placement
}
check_placement
lappend sram_diode_lines [sram_diode_summary "before global route"]

# a congested result is kept with its map, and the stage then fails
set congestion_report $reports/groute_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations $groute_congestion_iterations -congestion_report_file $congestion_report \
  -allow_congestion -verbose
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  write_db $build/8_groute_congested.odb
  error "global route left overflow, see $congestion_report"
}

# global-route parasitics read about 0.6 ns worse than extraction, so setup is
# repaired there to zero and no further
set groute_setup_margin 0.0

# repair on global-route parasitics: slew and capacitance first, then setup and
# hold at both corners; each round legalises and reroutes only the nets it moved
proc reroute_moved {name {add_sram_diodes 0}} {
  global_route -start_incremental
  if {$add_sram_diodes} {
    set ::sram_diode_cells [sram_diodes]
    global_connect
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/groute_congestion_$name.rpt
  if {[file exists $::reports/groute_congestion_$name.rpt] && [file size $::reports/groute_congestion_$name.rpt] > 0} {
    write_db $::build/8_groute_congested.odb
    error "global route after $name left overflow"
  }
}
estimate_parasitics -global_routing
set file [open $reports/groute.txt w]
foreach corner {slow fast} {
  puts $file [format "before repair: %s setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
close $file
repair_design
reroute_moved repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $groute_setup_margin -max_buffer_percent $max_buffer_percent
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
# a repair buffer between an SRAM and its neighbours gets its own diode, inside
# the incremental route that legalises the repair
reroute_moved repair_timing 1
lappend sram_diode_lines "after repair: sram diodes added [llength $sram_diode_cells]" \
  [sram_diode_summary "after repair"]

repair_antennas $antenna_diode -iterations $antenna_iterations
check_placement
check_antennas -report_file $reports/groute_antennas.txt

# timing on global-route parasitics
estimate_parasitics -global_routing
set file [open $reports/groute.txt a]
foreach corner {slow fast} {
  puts $file [format "after repair: %s setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
puts $file [join $sram_diode_lines \n]
close $file
report_checks -path_delay max -scenes slow -format full_clock_expanded > $reports/groute_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $reports/groute_hold.txt
puts [exec cat $reports/groute.txt]

write_db $build/8_groute.odb
