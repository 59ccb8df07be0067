source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
source flow/sram_diodes.tcl

set cell_budget 200
set loop_slack_limit 0.0
set slew_buffer sg13g2_buf_8
set loop_repair_target 0.2
set loop_repair_limit 6
set loop_repair_masters {sg13g2_mux2_1 sg13g2_mux2_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_a21oi_1 sg13g2_a21oi_2}

set build $::env(ECO_BUILD)
set reports $build/reports
set_thread_count $::env(ECO_THREADS)

# The change reroutes its own nets, and the router also moves wires of nets
# beside them. On the seventh layout's trial that lengthened the input net of
# the inverter that drives bank 7's B_ADDR[2] from 75 to 87 fF, and the pin went
# from 0.657 to 0.703 ns of slew against 0.595. The stage therefore reads the
# change's own extraction, and every net with a load over its slew limit or a
# driver over its capacitance limit gets a strong buffer. The layout is read as
# written ahead of that extraction, so that only the nets touched here are
# routed again.
#
# Where the net's loads include SRAM inputs, the buffer drives only those pins
# and stands in front of them, outside the macro's clearance: a buffer at the
# driver makes the path into the SRAM faster, and the SRAMs' data and address
# pins need 0.92 ns of hold at the slow corner against a clock that reaches
# them about 0.3 ns before their registers'. Other nets get the buffer at
# their driver. The stage fails if setup or hold at either
# corner, or a pin's slew or capacitance, is missed after its route.
#
# The change's gates lie between the stored word and the compare gate, and their
# wires are first seen on this extraction: on the eleventh layout the change read
# +2.703 ns at its global route and -0.349 ns here, on bank 2's path from
# loop_near through two sg13g2_buf_1 that drive 0.10 and 0.12 pF. Where the loop
# is under loop_repair_target, the cell on its worst path whose larger size gains
# most is resized, timed on this extraction, until the target is met or
# loop_repair_limit cells are resized. Only data cells of the loop are resized:
# no register, no clock cell.
read_db $build/final.odb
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
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock [lindex $clock_wire_layers 0]-[lindex $clock_wire_layers end]
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}

proc loop_pins {} {
  return [concat [get_pins -hierarchical *u_loop.u_bank.u_macro/A_WEN] [get_pins -hierarchical *u_loop.wr_q*/D]]
}

proc loop_slack {} {
  set path [find_timing_paths -to [loop_pins] -path_delay max -corner slow]
  return [sta::time_sta_ui [$path slack]]
}

proc check_loop {} {
  set slack [loop_slack]
  if {$slack < $::loop_slack_limit} {
    error [format "collision loop setup slack %.3f ns is under %.3f ns" $slack $::loop_slack_limit]
  }
}

# setup and hold at both corners, slew and capacitance, on the extraction read last
proc check_closure {} {
  set missed {}
  foreach corner {slow fast} {
    foreach {kind check} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $check]]
      if {$slack < 0.0} {
        lappend missed [format "%s %s %.3f ns" $corner $kind $slack]
      }
    }
  }
  set slew_over [sta::max_slew_violation_count]
  set capacitance_over [sta::max_capacitance_violation_count]
  if {$slew_over > 0 || $capacitance_over > 0} {
    lappend missed "$slew_over slew and $capacitance_over capacitance pins over their limits"
  }
  if {[llength $missed]} {
    error "the ECO misses [join $missed {, }]"
  }
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# pins over their limits, by net
set over_report $reports/eco_repair_violators.txt
report_check_types -max_slew -max_capacitance -violators > $over_report
set block [ord::get_db_block]
set db [ord::get_db]
set over_nets {}
set channel [open $over_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    set over_pin [get_pins -quiet $name]
    if {$over_pin eq ""} {
      error "no pin $name from $over_report"
    }
    set net [[sta::sta_to_db_pin $over_pin] getNet]
    if {$net eq "NULL"} {
      error "pin $name from $over_report has no net"
    }
    dict set over_nets [$net getName] $net
  }
}
close $channel

# the loop's resizes, chosen on this extraction and undone until the
# incremental global route has started
set loop_before [loop_slack]
set loop_resizes {}
while {[llength $loop_resizes] < $loop_repair_limit && [loop_slack] < $loop_repair_target} {
  set path [find_timing_paths -to [loop_pins] -path_delay max -corner slow]
  set best {}
  foreach pin [[$path path] pins] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $loop_repair_masters $master]} {
      continue
    }
    set name [$inst getName]
    replace_cell $name [dict get $loop_repair_masters $master]
    set slack [loop_slack]
    replace_cell $name $master
    if {![llength $best] || $slack > [lindex $best 0]} {
      set best [list $slack $name $master]
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best slack name master
  replace_cell $name [dict get $loop_repair_masters $master]
  lappend loop_resizes [list $name $master [dict get $loop_repair_masters $master] $slack]
}
set loop_after [loop_slack]
foreach entry $loop_resizes {
  lassign $entry name master
  replace_cell $name $master
}

set file [open $reports/eco.txt a]
puts $file "slew or capacitance over the limit after the change: [dict size $over_nets] nets"
puts $file [format "collision loop setup slow %.3f ns after the change, %.3f ns timed with %d loop cells resized" \
  $loop_before $loop_after [llength $loop_resizes]]
foreach entry $loop_resizes {
  puts $file [format "  loop resize %s %s to %s, loop %.3f ns" {*}$entry]
}
close $file
if {![dict size $over_nets] && ![llength $loop_resizes]} {
  puts "no slew or capacitance pin over its limit and the loop met after the change"
  check_loop
  check_closure
  exit
}

# the change's own count, from the stage that made it
set eco_cells_file [open $reports/eco_cells.txt]
set eco_cells [lsearch -all -inline -regexp [split [read $eco_cells_file] \n] {^(added|resized|moved) }]
close $eco_cells_file

array set location_before {}
foreach inst [$block getInsts] {
  set location_before([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set touched_nets {}
set buffers {}
set sram_buffers 0
set resized {}
foreach entry $loop_resizes {
  lassign $entry name master target
  set inst [$block findInst $name]
  $inst swapMaster [$db findMaster $target]
  lappend resized $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
dict for {name net} $over_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [llength [$net getBTerms]]} {
    error "net $name over its limit has no cell driver to buffer"
  }
  if {[sta::is_clock [sta_pin $driver]]} {
    error "net $name over its limit is a clock net, which the change keeps"
  }
  set loads {}
  set sram_loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_loads $iterm
      }
    }
  }
  if {[llength $sram_loads]} {
    # in front of the first SRAM pin, just outside the clearance on the pin's edge
    set loads $sram_loads
    lassign [sram_diode_centre [lindex $sram_loads 0]] px py
    set macro_box [[[lindex $sram_loads 0] getInst] getBBox]
    set clearance [expr {round(($macro_halo + 0.5) * $dbu)}]
    set buffer_height [[$db findMaster $slew_buffer] getHeight]
    if {abs($py - [$macro_box yMin]) <= abs([$macro_box yMax] - $py)} {
      set py [expr {[$macro_box yMin] - $clearance - $buffer_height / 2}]
    } else {
      set py [expr {[$macro_box yMax] + $clearance + $buffer_height / 2}]
    }
    set x [expr {double($px) / $dbu}]
    set y [expr {double($py) / $dbu}]
    incr sram_buffers
  } else {
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  insert_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] -buffer_cell $slew_buffer \
    -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net
  set buffer [[[lindex $loads 0] getNet] getFirstOutput]
  lappend buffers [$buffer getInst]
  lappend touched_nets $net [[lindex $loads 0] getNet]
}

# a new buffer between an SRAM and its neighbours gets its own diode
# (flow/sram_diodes.tcl), legalised and routed with the buffers
set sram_diode_cells [sram_diodes]
global_connect
foreach diode $sram_diode_cells {
  lappend buffers $diode
  lappend touched_nets [[$diode findITerm $sram_diode_pin] getNet]
}

# only the new buffers and the resized cells are legalised
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $buffers && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt

detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/eco_repair_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
  detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/eco_repair_drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $reports/eco_repair_antennas.txt]
set violations [detailed_route_num_drvs]
if {$violations > 0 || $antennas > 0} {
  write_db $build/eco_repair_failed.odb
  error "routing after the slew buffers left $violations violations and $antennas antenna violations"
}

# the buffers, their diodes and the resized cells count against the change,
# each once, and no other cell may have moved
set counted [lmap line $eco_cells {lindex $line 1}]
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  set name [$inst getName]
  if {![info exists location_before($name)]} {
    lappend added "added $name $master"
  } elseif {$inst in $resized} {
    if {$name ni $counted} {
      lappend added "resized $name $master"
    }
  } elseif {$location_before($name) ne [list [$inst getLocation] [$inst getOrient]]} {
    error "cell $name moved while the slew buffers were placed"
  }
}
set changed [concat $eco_cells $added]
set file [open $reports/eco_cells.txt a]
puts $file [join $added \n]
close $file
if {[llength $changed] > $cell_budget} {
  error "[llength $changed] cells added, resized or moved, over the budget of $cell_budget"
}

filler_placement $fill_cells
check_placement
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/eco_grid_$net.txt
}

write_db $build/final.odb
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/routed.png
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# the technology's LEF paths count from the DEF's folder, or the stream loses its vias
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $build/final.lyt --reference-dir $build \
  --lef-files $tech_lef $cell_lef {*}$macro_lefs --map-files $platform_dir/sg13g2.map
set ::env(GDS_ALLOW_EMPTY) $empty_gds_cells
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$build/final.def \
  -rd in_files=[join [concat [list $cell_gds_file] $sram_gds_files]] -rd seal_file= \
  -rd out_file=$build/final.gds -rd tech_file=$build/final.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $reports/eco_repair_stream.log
foreach line [split [exec cat $reports/eco_repair_stream.log] \n] {
  if {[string match Warning:* $line] && ![string match "*purpose 'BLOCKAGE'*" $line]} {
    error "stream: $line"
  }
}

extract_corners final
set summary [list "slew buffers [expr {[llength $buffers] - [llength $sram_diode_cells]}] ($sram_buffers in front of SRAM pins), sram diodes [llength $sram_diode_cells], loop cells resized [llength $resized], cells added, resized or moved in all [llength $changed]"]
foreach corner {slow fast} {
  lappend summary [format "eco repaired: %s setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
lappend summary [format "eco repaired: collision loop setup slow %.3f ns" [loop_slack]]
lappend summary "eco repaired: slew pins over [sta::max_slew_violation_count], capacitance pins over [sta::max_capacitance_violation_count]"
set file [open $reports/eco.txt a]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_repair_violators_after.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/eco_repair_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/eco_repair_hold_fast.txt

check_loop
check_closure
