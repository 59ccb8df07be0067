source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
source flow/sram_diodes.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $droute_thread_count

set slew_buffer sg13g2_buf_8
set port_fix_threshold 0.35

# The routed repair stops after its last pass even when that pass's new route
# leaves a pin over its limit. On the eleventh layout it left bank 0's B_ADDR[3]
# at 0.599 ns against 0.595 ns, behind an sg13g2_inv_1. This stage reads the
# repair's own extraction and gives each net with a load over its slew limit or a
# driver over its capacitance limit a strong buffer at its driver, as the ECO's
# last step does, then routes only those nets again. The layout is read as the
# repair wrote it ahead of its extraction.
#
# The tree stage pads early clk_core port registers only. On the eleventh layout
# u_ahb_regs.write_phase, which has no reset and samples the bus every cycle,
# hangs on the ungated clk_fabric branch: its clock came 0.526 ns before the mean
# arrival of clk_fabric at the slow corner, against the 0.5 ns the port budgets
# allow. The budgets count from the mean over all registers of the clock, which
# the constraints take from mean_clock_arrival. This stage therefore gives every
# port register of either clock whose clock comes more than port_fix_threshold
# before that mean a delay cell at its clock pin, one step at a time until it is
# within port_skew_margin of the mean, as the tree stage does, and routes the
# clock net again. The ports are those of the functional mode: the scan ports are left
# out, since the functional constraints hold scan_en and scan_mode at 0.
read_db $build/10_repair.odb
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
  read_spef -corner $corner $build/10_repair_$corner.spef
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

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

# clock arrival of a register clock pin at the slow corner, with its clock
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
      continue
    }
    if {$corner ne "slow"} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $clock]
    }
  }
  if {$latest eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $latest
}

# registers on the paths from and to the functional ports, as clock pins by
# clock, found in the functional mode: with scan_mode free, the reset bypass
# puts every register with a reset on a path from rst_core_n or rst_fabric_n
proc port_register_pins {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_fabric} || [string match scan_* $name]} {
      continue
    }
    switch [get_property $port direction] {
      input {
        lappend inputs $port
      }
      output {
        lappend outputs $port
      }
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
    lappend registers [[sta::sta_to_db_pin [$path pin]] getInst]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend registers [[sta::sta_to_db_pin $pin] getInst]
        break
      }
    }
  }
  set by_clock {}
  foreach name [lsort -unique [lmap inst $registers {$inst getName}]] {
    set inst [[ord::get_db_block] findInst $name]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq $::clock_gate_cell || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/CLK]
    dict lappend by_clock [lindex [clock_arrival $pin] 1] $pin
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  return $by_clock
}

# the earliest and latest port register of each clock against the clock's mean
proc port_skew_summary {by_clock label} {
  sta::worst_slack_cmd max
  set lines {}
  dict for {clock pins} $by_clock {
    set arrivals [lmap pin $pins {lindex [clock_arrival $pin] 0}]
    set mean [mean_clock_arrival $clock slow]
    set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
    set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    lappend lines [format "%s: %s %d port registers, mean of all registers %.3f ns, earliest %.3f ns before, latest %.3f ns after" \
      $label $clock [llength $pins] $mean $early $late]
  }
  return [join $lines \n]
}

# early port registers, before the nets over their limits are read
set block [ord::get_db_block]
sta::worst_slack_cmd max
set port_pins [port_register_pins]
set port_pads {}
dict for {clock pins} $port_pins {
  set mean [mean_clock_arrival $clock slow]
  foreach pin $pins {
    if {[lindex [clock_arrival $pin] 0] < $mean - $port_fix_threshold} {
      lappend port_pads [list $pin $mean]
    }
  }
}

# pins over their limits, by net
set over_report $reports/fix_routed_violators.txt
report_check_types -max_slew -max_capacitance -violators > $over_report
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

set summary [list "repaired: slew pins over [sta::max_slew_violation_count], capacitance pins over [sta::max_capacitance_violation_count], nets [dict size $over_nets]"]
lappend summary [port_skew_summary $port_pins repaired]

if {[dict size $over_nets] || [llength $port_pads]} {
  remove_fillers
  global_route -start_incremental

  set dbu [$block getDbUnitsPerMicron]
  set touched_nets {}
  set buffers {}
  dict for {name net} $over_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [llength [$net getBTerms]]} {
      error "net $name over its limit has no cell driver to buffer"
    }
    if {[sta::is_clock [sta_pin $driver]]} {
      error "net $name over its limit is a clock net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -load_pins [lmap iterm $loads {sta_pin $iterm}] -buffer_cell $slew_buffer \
      -location [list $x $y] -buffer_name fix_slew -net_name fix_slew_net
    set buffer [[[lindex $loads 0] getNet] getFirstOutput]
    lappend buffers [$buffer getInst]
    lappend touched_nets $net [[lindex $loads 0] getNet]
    lappend summary "buffered $name at [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  }

  # delay cells at each early port register's clock pin, timed without wires on
  # the new net
  foreach entry $port_pads {
    lassign $entry pin mean
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set before [lindex [clock_arrival $pin] 0]
    lappend touched_nets [$iterm getNet]
    for {set step 0} {$step < $port_delay_steps} {incr step} {
      if {[lindex [clock_arrival $pin] 0] >= $mean - $port_skew_margin} {
        break
      }
      set box [[$iterm getInst] getBBox]
      insert_buffer -load_pins $pin -buffer_cell $port_delay_cell \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name fix_port_delay -net_name fix_port_delay_net
      set delay_cell [[[$iterm getNet] getFirstOutput] getInst]
      lappend buffers $delay_cell
      lappend touched_nets [$iterm getNet]
      sta::worst_slack_cmd max
    }
    lappend summary [format "port register %s: clock %.3f ns, mean %.3f ns, %d delay cells, %.3f ns timed without the new wires" \
      $name $before $mean $step [lindex [clock_arrival $pin] 0]]
  }

  # a new buffer between an SRAM and its neighbours gets its own diode
  # (flow/sram_diodes.tcl), legalised and routed with the buffers
  set sram_diode_cells [sram_diodes]
  global_connect
  foreach diode $sram_diode_cells {
    lappend buffers $diode
    lappend touched_nets [[$diode findITerm $sram_diode_pin] getNet]
  }
  lappend summary "sram diodes added [llength $sram_diode_cells]"

  # only the new buffers are legalised
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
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
  global_route -end_incremental -congestion_report_file $reports/fix_routed_congestion.rpt

  detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/fix_routed_drc.rpt -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
    detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/fix_routed_drc.rpt -verbose 1
  }
  set antennas [check_antennas -report_file $reports/fix_routed_antennas.txt]
  set violations [detailed_route_num_drvs]
  lappend summary "router violations $violations, antenna violations $antennas"
  if {$violations > 0 || $antennas > 0} {
    write_db $build/10_fix_failed.odb
    error "routing after the slew buffers left $violations violations and $antennas antenna violations"
  }
}

# written before extraction, which drops the router's patches
write_db $build/10_fix.odb
extract_corners 10_fix
lappend summary [slack_summary fixed]
lappend summary [port_skew_summary $port_pins fixed]
set slew_pins [sta::max_slew_violation_count]
set capacitance_pins [sta::max_capacitance_violation_count]
lappend summary "fixed: slew pins over $slew_pins, capacitance pins over $capacitance_pins"
set file [open $reports/fix_routed.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
report_check_types -max_slew -max_capacitance -violators > $reports/fix_routed_violators_after.txt

sta::worst_slack_cmd max
dict for {clock pins} $port_pins {
  set mean [mean_clock_arrival $clock slow]
  foreach pin $pins {
    if {[lindex [clock_arrival $pin] 0] < $mean - $port_fix_threshold} {
      error "[get_full_name $pin] is clocked more than $port_fix_threshold ns before the mean of the $clock registers after the fix"
    }
  }
}
if {$slew_pins > 0 || $capacitance_pins > 0} {
  error "$slew_pins slew and $capacitance_pins capacitance pins over their limits after the fix"
}
foreach corner {slow fast} {
  foreach path {max min} {
    if {[sta::worst_slack_scene $corner $path] < 0} {
      error "the fix left [expr {$path eq "max" ? "setup" : "hold"}] missed at the $corner corner"
    }
  }
}
