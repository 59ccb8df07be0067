source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $droute_thread_count

read_db $build/9_droute.odb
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
source flow/sram_diodes.tcl

define_process_corner -ext_model_index 0 X

proc slack_summary {label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s: %s setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
  }
  return [join $lines \n]
}

extract_corners 9_droute
set summary [list [slack_summary routed]]
lappend summary "routed: slew pins over [sta::max_slew_violation_count], capacitance pins over [sta::max_capacitance_violation_count]"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/routed_setup.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/routed_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/routed_hold_fast.txt

# The repair runs in passes on the routed database. A pass times the nets that
# it changes without their wires until they are routed again (EST-0027), so its
# own slack reads high: in the fifth layout the pass ended at +0.220 ns and the
# extraction after it read -0.334 ns. A second pass starts from that extraction
# when setup or hold is still missed at either corner. Every pass routes all
# signal nets again, so a pass that meets timing can leave new slew pins: in the
# seventh layout the second pass left four sram address pins at up to 0.648 ns
# against 0.595 ns, so slew and capacitance also call for another pass.
set repair_passes 3
for {set pass 1} {$pass <= $repair_passes} {incr pass} {
  # what each cell and net looked like before the repair
  set block [ord::get_db_block]
  array unset cell_before
  array set cell_before {}
  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  array unset net_before
  array set net_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set net_before([$net getName]) [lsort $pins]
  }

  # A net whose routed slew at the slow corner is over the limit less repair_design's
  # margin gets a strong buffer at its driver, on the extracted parasitics.
  # repair_design and repair_timing size such nets by a Steiner tree that crosses
  # the macros, while the route runs round them: in the fifth layout 113 pins of
  # cache nets from a pair's channel round the upper SRAM read up to 3.43 ns at
  # sign-off, routed at 0.22 pF behind an o21ai_1, and the repair judged them at
  # 1.07 ns on placement estimates (RSZ-0075 on their drivers). The buffers keep
  # their place through the repairs of this stage.
  set split_slew_ns 2.0
  set split_buffer sg13g2_buf_8
  set dbu [$block getDbUnitsPerMicron]
  proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  # Nets with a load pin over its own slew limit on the extraction get the same
  # buffer. repair_design left bank 7's B_ADDR[2] of the seventh layout at 0.648 ns
  # against the sram's 0.595 ns behind an sg13g2_inv_1, and in a trial it stayed over through three passes.
  set over_report $reports/repair_routed_slew_pass$pass.txt
  report_check_types -max_slew -violators > $over_report
  set over_nets {}
  set channel [open $over_report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set over_pin [get_pins -quiet $name]
      if {$over_pin eq ""} {
        error "no pin $name from $over_report"
      }
      dict set over_nets [[[sta::sta_to_db_pin $over_pin] getNet] getName] 1
    }
  }
  close $channel

  set split_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set pin [sta_pin $driver]
    if {[sta::is_clock $pin] ||
        ([get_property $pin slew_max] <= $split_slew_ns && ![dict exists $over_nets [$net getName]])} {
      continue
    }
    lappend split_nets $net
  }
  # The nets that the repair creates or moves are timed without their wires until
  # they are routed again, so setup is repaired to a margin.
  set routed_setup_margin 0.2

  # slew and capacitance, setup, then hold, on extracted parasitics; cells that were
  # placed stay put and only new and resized ones are legalised
  global_route -start_incremental

  # the buffers for the slew found above, inside the incremental route
  set split_buffers {}
  foreach net $split_nets {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] -buffer_cell $split_buffer \
      -location [list $x $y] -buffer_name slew_split -net_name slew_split_net
    lappend split_buffers [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
  }
  foreach inst $split_buffers {
    set_dont_touch [get_cells [$inst getName]]
  }
  lappend summary "pass $pass: nets over $split_slew_ns ns of routed slew or with a load over its limit, buffered at the driver: [llength $split_buffers]"

  # fanout repair with the weakest buffer left 1 ns chains on long nets. The margins
  # cover the typical corner, where the srams' pins allow less slew, and the
  # reroute that follows.
  set_dont_use [concat $dont_use_cells sg13g2_buf_1]

  # every switching port gets a buffer of its own at its pin, as strong as the
  # driver that the constraints assume outside
  if {$pass == 1} {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  }
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $routed_setup_margin -max_buffer_percent $max_buffer_percent

  # The buffers are free again before hold repair, which only adds cells. With a
  # register's only load a held buffer, hold repair stopped with RSZ-3009 when it
  # found no load to put a delay cell before (trial r3 of the tree from the data flow).
  foreach inst $split_buffers {
    unset_dont_touch [get_cells [$inst getName]]
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
  # a repair buffer between an SRAM and its neighbours gets its own diode
  # (flow/sram_diodes.tcl); the new diodes are legalised with the new buffers
  set sram_diode_cells [sram_diodes]
  global_connect
  lappend summary "pass $pass: sram diodes added [llength $sram_diode_cells]"
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || [lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
      lappend changed_cells $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # nets whose pins changed or moved
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      set before [expr {[info exists cell_before([$inst getName])] ? $cell_before([$inst getName]) : ""}]
      if {$before ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set moved 1
      }
    }
    if {$moved || ![info exists net_before($name)] || $net_before($name) ne [lsort $pins]} {
      incr touched
    }
  }
  # detailed routing judges what the repair's buffers leave, so a little
  # global overflow here does not stop the stage
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/repair_routed_congestion.rpt
  lappend summary "pass $pass: cells added or resized [llength $changed_cells], nets with changed pins $touched"

  # Every signal wire is removed and routed again from the guides. Rerouting only
  # the changed nets stopped the router on wires that it read back with diagonal
  # segments at macro and port pins (DRT-1010).
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/repair_routed_drc.rpt -verbose 1
  # diodes with a margin on the ratio, in rounds, since each detailed route can
  # leave a few nets over the limit
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
    detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/repair_routed_drc.rpt -verbose 1
  }
  set antennas [check_antennas -report_file $reports/repair_routed_antennas.txt]
  set violations [detailed_route_num_drvs]
  lappend summary "pass $pass: router violations $violations, antenna violations $antennas"

  # written before extraction, which drops the router's patches
  if {$violations > 0} {
    write_db $build/10_repair_failed.odb
    error "routing after the repair left $violations violations, see $reports/repair_routed_drc.rpt"
  }
  write_db $build/10_repair.odb

  extract_corners 10_repair
  lappend summary [slack_summary "repaired, pass $pass"]
  set slew_pins [sta::max_slew_violation_count]
  set capacitance_pins [sta::max_capacitance_violation_count]
  lappend summary "repaired, pass $pass: slew pins over $slew_pins, capacitance pins over $capacitance_pins"
  set missed [expr {$slew_pins > 0 || $capacitance_pins > 0}]
  foreach corner {slow fast} {
    foreach path {max min} {
      if {[sta::worst_slack_scene $corner $path] < 0} {
        set missed 1
      }
    }
  }
  if {!$missed} {
    break
  }
}
set file [open $reports/repair_routed.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/repaired_setup.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/repaired_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/repaired_hold_fast.txt
