set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
source $settings

# targets
set target_utilization 0.53
set utilization_margin 0.02
set least_channel 80.0
set target_chains 9
set top_signal_layer Metal5

read_db $::env(CHECK_DB)
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty $lib
}
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# constraints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  fail "check_setup:\n$text"
}

# utilization
set low [expr {$target_utilization - $utilization_margin}]
set high [expr {$target_utilization + $utilization_margin}]
if {$core_utilization < $low || $core_utilization > $high} {
  fail "core_utilization setting $core_utilization is outside $low to $high"
}
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  fail "the database has no floorplan utilization"
} else {
  set utilization [expr {[$property getValue] / 100.0}]
  if {$utilization < $low || $utilization > $high} {
    fail [format "floorplan utilization %.3f is outside %.2f to %.2f" $utilization $low $high]
  }
}

# macros: legal, inside the core, on grid, R0 or MX
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name has orientation [$inst getOrient]"
  }
}

# channels: pin edges (the lower edge of R0, the upper edge of MX) and side-by-side
# macros keep the full channel, backs of stacked macros keep the back gap
proc pin_edge {inst} {
  return [expr {[$inst getOrient] eq "MX" ? "top" : "bottom"}]
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [lindex $macros $i]
  set box_a [$a getBBox]
  foreach edge {bottom top} {
    if {[pin_edge $a] ne $edge} {
      continue
    }
    set room [expr {$edge eq "bottom" ? [$box_a yMin] - [$core yMin] : [$core yMax] - [$box_a yMax]}]
    if {[microns $room] < $least_channel && $room > 0} {
      fail "pins of [$a getName] face the core edge [format %.2f [microns $room]] um away"
    }
  }
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [lindex $macros $j]
    set box_b [$b getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    set pair "[$a getName] and [$b getName]"
    if {$overlap_x > 0 && $overlap_y > 0} {
      fail "$pair overlap"
    } elseif {$overlap_x > 0} {
      if {[$box_a yMin] < [$box_b yMin]} {
        lassign [list $a $b] lower upper
      } else {
        lassign [list $b $a] lower upper
      }
      set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
      set facing [expr {[pin_edge $lower] eq "top" || [pin_edge $upper] eq "bottom"}]
      set least [expr {$facing ? $least_channel : $macro_back_gap}]
      if {$gap < $least} {
        fail [format "%s are %.2f um apart, below %.1f" $pair $gap $least]
      }
    } elseif {$overlap_y > 0} {
      set gap [microns [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]]
      if {$gap < $least_channel} {
        fail [format "%s are %.2f um apart side by side, below %.1f" $pair $gap $least_channel]
      }
    }
  }
}

# spare gates for the functional change, at least 40 in each bank channel
set least_spares 40
set channels {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq [lindex $macro_masters 0] && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend channels [list [$box xMin] [expr {[$box yMin] - round($least_channel * $dbu)}] [$box xMax] [$box yMin]]
  }
}
set spares [lmap channel $channels {expr 0}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq [lindex $tie_low 0]} {
    continue
  }
  lassign [$inst getLocation] x y
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lset spares $index [expr {[lindex $spares $index] + 1}]
    }
    incr index
  }
}
if {[llength $channels] != 4} {
  fail "found [llength $channels] bank channels, expected 4"
}
foreach count $spares {
  if {$count < $least_spares} {
    fail "a bank channel holds $count spare gates, below $least_spares"
  }
}

# pin sides
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set south 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set south 1
    }
  }
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side none
  }
  set expected [expr {$south ? "south" : "west"}]
  if {$side ne $expected} {
    fail "pin $name is on the $side side, expected $expected"
  }
}

# routing layers
if {$max_signal_layer ne $top_signal_layer} {
  fail "signal routing reaches $max_signal_layer"
}
if {$macro_channel < $least_channel} {
  fail "macro_channel setting $macro_channel is below $least_channel"
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] lies above Metal5"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [[$net getWire] getGeometry] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed above Metal5"
      break
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# scan chains: follow each scan input through buffer trees, scan data pins and flops
proc next_net {start} {
  set queue [list $start]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {$net ne $start && [string match scan_out* [$bterm getName]]} {
        return [list "" $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set inst [$iterm getInst]
        return [list $inst [[$inst findITerm Q] getNet]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}
set chains 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set last ""
  set length 0
  set reached 0
  for {set step 0} {$step < 200000 && $net ne "NULL"} {incr step} {
    foreach out [$net getBTerms] {
      if {[$out getName] eq "scan_out\[$index\]"} {
        set reached 1
      }
    }
    if {$reached} {
      break
    }
    set next [next_net $net]
    if {$next eq {}} {
      break
    }
    lassign $next inst net
    if {$inst ne ""} {
      set last $inst
      incr length
    }
  }
  if {$reached && $length > 0} {
    incr chains
    incr chained $length
    if {[string match $sync_first_stage [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$core_chains + $fabric_chains != $target_chains} {
  fail "the settings ask for [expr {$core_chains + $fabric_chains}] scan chains"
}
if {$chains != $target_chains} {
  fail "$chains scan chains reach their outputs, expected $target_chains"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

puts "checked [llength $macros] macros, $chains chains with $chained flops, $failures failures"
if {$failures} {
  exit 1
}
