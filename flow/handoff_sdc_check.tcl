source flow/settings.tcl
set handoff $::env(HANDOFF_BUILD)/handoff
set design $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)

# netlist, slow parasitics and one mode's constraints, as the chip reads them
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_slow.spef
read_sdc $handoff/${design}_$mode.sdc

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne "clk_core clk_fabric"} {
  puts "sdc $mode: clocks $clocks"
  exit 1
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    puts "sdc $mode: [get_name $clock] is not propagated"
    exit 1
  }
}
puts [format "sdc %s: slow corner setup %.3f ns, hold %.3f ns, clocks %s" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $clocks]
