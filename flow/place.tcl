source flow/settings.tcl
source flow/parasitics.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)

read_db $build/4_pdn.odb
define_corners slow fast
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [list $fast_cell_lib] $fast_macro_libs] {
  read_liberty -corner fast $lib
}
read_sdc $::env(FLOW_SDC)

# scan_en and scan_mode stay free in the flow, so that repair buffers their nets
# and shift paths get hold repair; sign-off holds them by case analysis per mode
unset_case_analysis [get_ports {scan_en scan_mode}]
set_corner_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -density $place_density {*}[expr {$place_timing_driven ? "-timing_driven" : ""}]

# Every sram output drives one buffer at its pin. The macros allow 64 fF on an
# output, which a capture register a few rows away already came close to.
set sram_output_buffer sg13g2_buf_2
set buffer_master [[ord::get_db] findMaster $sram_output_buffer]
set buffer_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
      set y [expr {[$macro yMin] - round(($macro_halo + 4.0) * $dbu)}]
    } else {
      set y [expr {[$macro yMax] + round($macro_halo * $dbu)}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_out_$buffer_count]
    set pin_net [odb::dbNet_create $block sram_out_net_$buffer_count]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffer_count
  }
}
puts "sram output buffers $buffer_count"

# scan chains by location

proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $pin connect $net
  }
  return $net
}

# a synchronizer's first stage shifts straight into its second stage, so no chain
# breaks or ends between them
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match $sync_first_stage [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      dict set second_stage [$inst getName] [$iterm getInst]
    }
  }
}
set followers [dict values $second_stage]

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm SCD] eq "NULL" || [string match sg13g2_slgcp* [$master getName]]} {
    continue
  }
  if {$inst in $followers} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set group [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend group [dict get $second_stage [$inst getName]]
  }
  dict lappend units $domain [list $x $y $group]
}

# snake through horizontal bands, then cut the order into chains of equal length
set band [expr {round(100.0 * $dbu)}]
proc snake_order {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y group
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $group]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

set chain_plan [list clk_core 0 $core_chains clk_fabric $core_chains $fabric_chains]
set file [open $reports/scan_chains.txt w]
foreach {domain first count} $chain_plan {
  if {![dict exists $units $domain]} {
    error "no scan flops on $domain"
  }
  set ordered [snake_order [dict get $units $domain] $band]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set last [expr {int(ceil(double([llength $ordered]) / ($count - $chain))) - 1}]
    # keep each first stage with its second stage
    while {$last < [llength $ordered] - 1 && [string match $sync_first_stage [[lindex $ordered $last] getName]]} {
      incr last
    }
    set members [lrange $ordered 0 $last]
    set ordered [lrange $ordered [expr {$last + 1}] end]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [output_net $inst]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    $out disconnect
    $out connect $previous
    puts $file "chain $index $domain [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
close $file
puts [exec cat $reports/scan_chains.txt]

# Synthesis leaves one tie cell of each kind for the whole design, mostly on the
# reset pins of flops without a reset. Nearby loads are taken in bands, west to
# east, and each group of up to the kit's fanout limit gets a tie at its middle.
set db [ord::get_db]
set tie_count 0
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set old_ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend old_ties $inst
    }
  }
  set loads {}
  foreach inst $old_ties {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set net_loads {}
    foreach iterm [$net getITerms] {
      set load_inst [$iterm getInst]
      if {$load_inst eq $inst} {
        continue
      }
      if {![[$load_inst getMaster] isBlock]} {
        lassign [$load_inst getLocation] x y
        lappend net_loads [list [expr {$y / round($tie_band * $dbu)}] $x $iterm]
        continue
      }

      # an sram pin is taken at its own position, in the row outside the macro's
      # pin edge, since the macro's origin is the same for all its pins
      set macro [$load_inst getBBox]
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] - [$macro yMin] < [$macro yMax] - [$pin_box yMax]} {
        set y [expr {[$macro yMin] - round(($macro_halo + 4.0) * $dbu)}]
      } else {
        set y [expr {[$macro yMax] + round($macro_halo * $dbu)}]
      }
      lappend net_loads [list [expr {$y / round($tie_band * $dbu)}] $x $iterm $y]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend net_loads [list [expr {[$box yMin] / round($tie_band * $dbu)}] [$box xMin] $bterm]
    }

    # ports leave the net first, since destroying a net destroys its ports
    foreach load $net_loads {
      [lindex $load 2] disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend loads {*}$net_loads
  }
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
    lassign $load band x object
    if {[llength $group] == $tie_max_fanout || ([llength $group] > 0 &&
        ($band != [lindex $group 0 0] || $x - [lindex $group 0 1] > round($tie_reach * $dbu)))} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  set master [$db findMaster $cell]
  set macro_groups 0
  foreach group $groups {
    set tie [odb::dbInst_create $block $master tie_${cell}_$tie_count]
    set net [odb::dbNet_create $block tie_${cell}_net_$tie_count]
    [$tie findITerm $pin] connect $net
    set xs {}
    set ys {}
    set macro_loads 0
    foreach load $group {
      set object [lindex $load 2]
      if {[string match *dbITerm $object] && [[[$object getInst] getMaster] isBlock]} {
        incr macro_loads
      }
      lappend xs [lindex $load 1]
      lappend ys [expr {[llength $load] > 3 ? [lindex $load 3] : [lindex $load 0] * round($tie_band * $dbu)}]
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex $ys 0]

    # A tie cell alone gave the sram test and mask inputs 0.45 ns of slew at the
    # fast corner against their limit of 0.38 ns, so a group with sram pins is
    # driven through a buffer.
    if {$macro_loads > 0} {
      set buffer [odb::dbInst_create $block $buffer_master tie_buffer_$tie_count]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block tie_buffer_net_$tie_count]
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr macro_groups
    }
    foreach load $group {
      [lindex $load 2] connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr tie_count
  }
  puts "$cell: [llength $loads] loads on [llength $groups] tie cells, $macro_groups of them buffered for sram pins"
}

# spare gates in the bank channels for the functional change, inputs tied low.
# A tie cell serves two gates, to stay within the kit's fanout limit of 8.
set db [ord::get_db]
set spare_masters {}
foreach name $spare_cells {
  lappend spare_masters [$db findMaster $name]
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $macro_masters 0] || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  lappend channels [list [$box xMin] [expr {[$box yMin] - round($macro_channel * $dbu)}] [$box xMax] [$box yMin]]
}
if {[llength $channels] != 4} {
  error "expected 4 bank channels, found [llength $channels]"
}
set spare_count 0
set tie_nets {}
set spare_insts {}
foreach channel [lsort -integer -index 0 [lsort -integer -index 1 $channels]] {
  lassign $channel x0 y0 x1 y1
  set channel_index [expr {$spare_count / $spares_per_channel}]
  set step [expr {($x1 - $x0) / ($spares_per_channel + 1)}]
  set y [expr {($y0 + $y1) / 2}]
  for {set index 0} {$index < $spares_per_channel} {incr index} {
    set x [expr {$x0 + ($index + 1) * $step}]
    if {$index % 2 == 0} {
      set tie [odb::dbInst_create $block $tie_master spare_tie_${channel_index}_$index]
      set tie_net [odb::dbNet_create $block spare_low_${channel_index}_$index]
      [$tie findITerm $tie_pin] connect $tie_net
      lappend tie_nets $tie_net
      $tie setLocation $x [expr {$y + round(5 * $dbu)}]
      $tie setPlacementStatus PLACED
      lappend spare_insts $tie
    }
    set master [lindex $spare_masters [expr {$index % [llength $spare_masters]}]]
    set spare [odb::dbInst_create $block $master spare_${channel_index}_$index]
    foreach term [$spare getITerms] {
      if {[$term isInputSignal]} {
        $term connect $tie_net
      }
    }
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    lappend spare_insts $spare
    incr spare_count
  }
}

# supplies first, since global_connect leaves dont_touch instances alone
global_connect
foreach object [concat $spare_insts $tie_nets] {
  $object setDoNotTouch 1
}
puts "spare gates $spare_count in [llength $channels] bank channels"

write_db $build/5_gpl.odb

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin -max_passes $place_repair_passes
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at the slow corner with the fast corner for hold
estimate_parasitics -placement
set file [open $reports/place_timing.txt w]
foreach clock {clk_core clk_fabric} {
  foreach {side corner} {max slow min slow min fast} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1]
    set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : 0.0}]
    set total 0.0
    foreach path $paths {
      set slack [$path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts $file [format "%-10s %-5s %-4s endpoints %6d  WNS %8.3f ns  TNS %10.3f ns" $clock \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner [llength $paths] [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}

# collision loop, which keeps a margin for the functional change
set loop_pins [concat [get_pins -hierarchical *u_loop.u_bank.u_macro/A_WEN] [get_pins -hierarchical *u_loop.wr_q*/D]]
set loop_path [find_timing_paths -to $loop_pins -path_delay max -corner slow]
puts $file [format "collision loop setup slow  WNS %8.3f ns" [sta::time_sta_ui [$loop_path slack]]]
close $file
puts [exec cat $reports/place_timing.txt]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $reports/place_timing.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $reports/place_timing.txt
report_design_area

write_db $build/6_dpl.odb
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/placed.png
