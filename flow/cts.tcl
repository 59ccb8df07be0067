source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

read_db $build/6_dpl.odb
define_corners slow fast
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [list $fast_cell_lib] $fast_macro_libs] {
  read_liberty -corner fast $lib
}
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_corner_rc
set_dont_use $dont_use_cells

# clock nets are routed on Metal4 and Metal5, so they are estimated there
set_clock_rc $clock_wire_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc loads_of {output} {
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# latest arrival of a rising clock at a pin, at one corner
proc clock_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} {
      continue
    }
    if {$path_corner ne $corner} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

# buffers every step from one point to the first of the given loads, built from
# the loads back so that the first buffer made drives them; gives the buffer at
# the start
proc repeat_to {loads from_x from_y cell step name} {
  set tail [sta::sta_to_db_pin [lindex $loads 0]]
  lassign [location_of $tail] to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($distance / $step)))}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {($index - 0.5) / $count}]
    set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
    set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
    insert_buffer -load_pins $loads -buffer_cell $cell -location [off_macros [list $x $y]] -buffer_name $name \
      -net_name ${name}_net
    set buffer [[[$tail getNet] getFirstOutput] getInst]
    set tail [$buffer findITerm A]
    set loads [get_pins [$buffer getName]/A]
  }
  return $buffer
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_gate_cell}]
}

proc mean_arrival {pins} {
  return [lindex [arrival_range $pins] 0]
}

# mean and latest arrival over a set of clock pins, at the slow corner
proc arrival_range {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set latest 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin slow]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list [expr {$sum / [llength $pins]}] $latest]
}

proc spread_of {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc mean_point {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A point on a macro moves to the nearest point beside it, outside its halo, and
# outside the channels between macros where it can. A cell that serves more than
# one channel then stands at their mouths, and one that serves a single channel
# is moved into it once the tree is built.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

# channels between facing macros, which open only at their ends
set channels {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach lower $macros {
  foreach upper $macros {
    set x0 [expr {max([$lower xMin], [$upper xMin])}]
    set x1 [expr {min([$lower xMax], [$upper xMax])}]
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {$x1 > $x0 && $gap > 0 && $gap <= round($channel_gap_limit * $dbu)} {
      lappend channels [list $x0 [$lower yMax] $x1 [$upper yMin]]
    }
  }
}

proc channel_at {x y {margin 0.0}} {
  set index 0
  foreach channel $::channels {
    lassign [lmap value $channel {expr {$value / double($::dbu)}}] x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return $index
    }
    incr index
  }
  return -1
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    set margin $::clock_cell_macro_clearance
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return $box
    }
  }
  return ""
}

proc off_macros {point {loads {}}} {
  lassign $point x y
  set core $::core
  set x [expr {min(max($x, [$core xMin] / double($::dbu)), [$core xMax] / double($::dbu))}]
  set y [expr {min(max($y, [$core yMin] / double($::dbu)), [$core yMax] / double($::dbu))}]
  set box [on_macro $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set margin $::clock_cell_macro_clearance
  set margin [expr {$margin + 1.0}]
  set moves {}
  foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
      [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
    lassign $candidate to_x to_y
    if {$to_x < [$core xMin] / double($::dbu) || $to_x > [$core xMax] / double($::dbu) ||
        $to_y < [$core yMin] / double($::dbu) || $to_y > [$core yMax] / double($::dbu)} {
      continue
    }
    set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
    if {[on_macro $to_x $to_y] ne ""} {
      set distance [expr {$distance + 1e6}]
    } elseif {[set channel [channel_at $to_x $to_y]] >= 0} {
      foreach load $loads {
        if {[channel_at {*}[lrange $load 0 1]] != $channel} {
          set distance [expr {$distance + 1e5}]
          break
        }
      }
      if {![llength $loads]} {
        set distance [expr {$distance + 1e5}]
      }
    }
    lappend moves [list $distance $to_x $to_y]
  }
  return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
}

# a cell at the centre of the points that it serves
proc place_at {inst points} {
  lassign [off_macros [mean_point $points] $points] x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# registers behind a clock output, through the gates that synthesis inferred
proc register_points {output} {
  set points {}
  foreach iterm [loads_of $output] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend points {*}[register_points [$inst findITerm GCLK]]
    } else {
      lappend points [location_of $iterm]
    }
  }
  return $points
}

# every inferred gate at the centre of its registers, where its own tree starts,
# ahead of the trees above it
proc centre_inferred_gates {} {
  foreach inst [$::block getInsts] {
    if {[is_gate $inst] && ![string match *u_cell* [$inst getName]]} {
      set points [register_points [$inst findITerm GCLK]]
      if {[llength $points]} {
        place_at $inst $points
      }
    }
  }
}
centre_inferred_gates

# unit gates of the rtl on clk_core, and the lane gates behind the compensator's
set gate_names {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [string match *u_cell* [$inst getName]]} {
    lappend gate_names [$inst getName]
  }
}
set gates [lmap name [lsort $gate_names] {$block findInst $name}]
set clock_port_net [$block findNet clk_core]
set unit_gates {}
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] eq $clock_port_net} {
    lappend unit_gates $gate
  } else {
    place_at $gate [register_points [$gate findITerm GCLK]]
  }
}

# A unit whose loads spread wide gets a copy of its gate, with the same enable
# and test input, for each region of them, so that no register's clock runs past
# its region and back. The loads are halved at the median register across the
# longer side until each region spans at most the set width and height together.
proc clone_gate {gate suffix} {
  set clone [odb::dbInst_create $::block [$gate getMaster] [$gate getName]_$suffix]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$clone findITerm GCLK] connect [odb::dbNet_create $::block [$gate getName]_${suffix}_clock]
  return $clone
}

proc split_region {entries} {
  lassign [spread_of $entries] width height
  if {$width + $height <= $::gate_region_span || [llength $entries] < 2} {
    return [list $entries]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $entries]
  set total [tcl::mathop::+ {*}[lmap entry $sorted {lindex $entry 3}]]
  set sum 0
  set cut 1
  foreach entry [lrange $sorted 0 end-1] {
    incr sum [lindex $entry 3]
    if {2 * $sum >= $total} {
      break
    }
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [split_region [lrange $sorted 0 [expr {$cut - 1}]]] [split_region [lrange $sorted $cut end]]]
}

set gate_copies {}
foreach gate $unit_gates {
  set entries {}
  foreach iterm [loads_of [$gate findITerm GCLK]] {
    set inst [$iterm getInst]
    set weight 1
    if {[is_gate $inst]} {
      set weight [llength [register_points [$inst findITerm GCLK]]]
    }
    lappend entries [concat [location_of $iterm] [list $iterm $weight]]
  }
  set regions [split_region $entries]
  set index 0
  foreach region [lrange $regions 1 end] {
    incr index
    set clone [clone_gate $gate copy$index]
    set net [[$clone findITerm GCLK] getNet]
    foreach entry $region {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend gate_copies $clone
  }
}
lappend gates {*}$gate_copies
lappend unit_gates {*}$gate_copies
global_connect
puts "unit gate copies for regions: [llength $gate_copies]"

# every unit gate and copy at the centre of its registers, lane gates counted at
# their own place
proc load_points {output} {
  set points {}
  foreach iterm [loads_of $output] {
    set inst [$iterm getInst]
    if {[is_gate $inst] && ![string match *u_cell* [$inst getName]]} {
      lappend points {*}[register_points [$inst findITerm GCLK]]
    } else {
      lappend points [location_of $iterm]
    }
  }
  return $points
}
foreach gate $unit_gates {
  place_at $gate [load_points [$gate findITerm GCLK]]
}

# the sram clock pins leave the tree and get their own branches after it
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      dict lappend sram_pins [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "sram clock pins detached from [dict size $sram_pins] macros"

# one driver, at their centre, for the registers that are behind no unit gate
set ungated {}
set ungated_points {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getInst] ni $unit_gates} {
    lappend ungated [pin_of $iterm]
    lappend ungated_points [location_of $iterm]
  }
}
lassign [off_macros [mean_point $ungated_points] $ungated_points] ungated_x ungated_y
insert_buffer -load_pins $ungated -buffer_cell $clock_branch_driver -location [list $ungated_x $ungated_y] \
  -buffer_name clock_ungated -net_name clock_ungated_net
set ungated_net [[sta::sta_to_db_pin [lindex $ungated 0]] getNet]
set ungated_driver [[$ungated_net getFirstOutput] getInst]
set ungated_location [$ungated_driver getLocation]
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# Each unit gate, copy and the ungated driver is fed from the port by a repeated
# trunk of its own. The trunks start at buffers beside the port, eight at most to
# a buffer, taken from west to east.
set port_box [[$block findBTerm clk_core] getBBox]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set heads [concat [lmap gate $unit_gates {$gate findITerm CLK}] [list [$ungated_driver findITerm A]]]
set heads [lsort -real -index 0 [lmap iterm $heads {list [lindex [location_of $iterm] 0] $iterm}]]
set trunk_ends {}
foreach entry $heads {
  set head [lindex $entry 1]
  set last [repeat_to [list [pin_of $head]] $port_x $port_y $clock_root_buffer $clock_repeater_distance clock_trunk]
  lappend trunk_ends [pin_of [$last findITerm A]]
}
set count [expr {int(ceil([llength $trunk_ends] / double($clock_tree_fanout)))}]
set size [expr {int(ceil([llength $trunk_ends] / double($count)))}]
for {set first 0} {$first < [llength $trunk_ends]} {incr first $size} {
  insert_buffer -load_pins [lrange $trunk_ends $first [expr {$first + $size - 1}]] -buffer_cell $clock_root_buffer \
    -location [list $port_x [expr {$port_y + $row_height}]] -buffer_name clock_port -net_name clock_port_net
}
puts "clock trunks [llength $trunk_ends] from $count port buffers"

# each rtl gate drives one buffer beside it, which heads its tree. The lane gates
# leave the compensator's tree and hang on that buffer after it is built.
set tree_nets [list [$ungated_net getName]]
set lane_gates {}
foreach gate $gates {
  set driver [$gate findITerm GCLK]
  set loads {}
  foreach iterm [loads_of $driver] {
    if {[$iterm getInst] in $gates} {
      dict lappend lane_gates [$gate getName] [$iterm getInst]
      $iterm disconnect
    } else {
      lappend loads [pin_of $iterm]
    }
  }
  insert_buffer -load_pins $loads -buffer_cell $clock_branch_driver -location [location_of $driver] \
    -buffer_name clock_gate_buffer -net_name clock_gate_net
  lappend tree_nets [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
}
lappend tree_nets clk_fabric

# an inferred gate whose registers spread far gets a clone for each part of
# them, split at the median of the longer side, because its one deep tree made
# those registers the latest of the design
proc split_sinks {entries} {
  lassign [spread_of $entries] width height
  if {$width + $height <= $::gate_clone_span || [llength $entries] <= $::clock_cluster_size} {
    return [list $entries]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set clones 0
foreach inst [$block getInsts] {
  if {![is_gate $inst] || $inst in $gates} {
    continue
  }
  set output [$inst findITerm GCLK]
  set entries [lmap iterm [loads_of $output] {concat [location_of $iterm] [list $iterm]}]
  if {![llength $entries]} {
    continue
  }
  set parts [split_sinks $entries]
  foreach part [lrange $parts 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$clones]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$inst getName]_clone${clones}_clock]
    [$clone findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $part {
      lassign $entry x y iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {round($sum_x / [llength $part] * $dbu)}] [expr {round($sum_y / [llength $part] * $dbu)}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect
centre_inferred_gates
puts "inferred gate clones $clones"

# registers on a tree net without a gate of their own get a weak driver for every
# small cluster, so that every register sits one gate-like stage below its tree
proc cluster_registers {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [is_gate [$iterm getInst]]} {
      continue
    }
    lassign [location_of $iterm] x y
    set key [list [expr {int($x / $::register_cluster_pitch)}] [expr {int($y / $::register_cluster_pitch)}]]
    dict lappend cells $key [list $x $y [pin_of $iterm]]
  }
  set nets {}
  dict for {key members} $cells {
    set members [lsort -real -index 0 $members]
    set count [expr {int(ceil([llength $members] / double($::register_cluster_size)))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
      }
      set loads [lmap member $group {lindex $member 2}]
      insert_buffer -load_pins $loads -buffer_cell $::register_cluster_driver \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name clock_cluster -net_name clock_cluster_net
      lappend nets [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
    }
  }
  return $nets
}

# register clusters on every net below the trunks: rtl gate buffers, the ungated
# driver and the fabric clock
set head_nets [lrange $tree_nets 0 end-1]
foreach net_name [lrange $tree_nets 0 end] {
  lappend tree_nets {*}[cluster_registers [$block findNet $net_name]]
}

# The tool builds binary trees, which put nine buffer levels between the
# compensator's gate buffer and its inferred gates. The nets that head a branch
# get a tree of seven loads to a buffer instead, split by place, so that every
# load of such a net sits the same number of levels below it. The eighth place
# is kept for an antenna diode, and two more on a head net for the lane gates
# and sram branches that join it later.
proc split_groups {entries count} {
  if {$count <= 1} {
    return [list $entries]
  }
  lassign [spread_of $entries] width height
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $entries]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * $first_count / double($count)))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# the clock port upstream of a net
proc branch_clock {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# wire from a driver to each point, as a star
proc star_length {from points} {
  lassign $from x y
  return [tcl::mathop::+ 0.0 {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
}

proc fanout_tree {output width} {
  set entries [lmap iterm [loads_of $output] {concat [location_of $iterm] [list $iterm]}]
  set from [location_of $output]
  if {[llength $entries] <= $width && [star_length $from $entries] <= $::clock_net_length} {
    return 0
  }
  set capacity $::clock_tree_fanout
  while {$width * $capacity < [llength $entries]} {
    set capacity [expr {$capacity * $::clock_tree_fanout}]
  }
  set count [expr {min($width, max(2, int(ceil([llength $entries] / double($capacity)))))}]

  # Loads in different channels between macros are grouped by channel first, so
  # that each group's buffer can stand in its channel. Otherwise fewer, deeper
  # groups are made while the wires to their centres are too long to drive.
  set channel_groups {}
  foreach entry $entries {
    dict lappend channel_groups [channel_at {*}[lrange $entry 0 1]] $entry
  }
  if {[dict size $channel_groups] > 1 && [dict size $channel_groups] <= $width} {
    set groups [dict values $channel_groups]
  } else {
    set groups [split_groups $entries $count]
    while {$count > 2 && [star_length $from [lmap group $groups {mean_point $group}]] > $::clock_net_length} {
      incr count -1
      set groups [split_groups $entries $count]
    }
  }
  set made 0
  foreach group $groups {
    if {[llength $group] == 1} {
      continue
    }
    lassign [off_macros [mean_point $group] $group] x y
    insert_buffer -load_pins [lmap entry $group {pin_of [lindex $entry 2]}] -buffer_cell $::clock_root_buffer \
      -location [list $x $y] -buffer_name clock_fanout -net_name clock_fanout_net
    set buffer [[[[lindex $group 0 2] getNet] getFirstOutput] getInst]
    incr made
    incr made [fanout_tree [$buffer findITerm X] $::clock_tree_fanout]
  }
  return $made
}

set fanout_buffers 0
foreach net_name $head_nets {
  set net [$block findNet $net_name]
  incr fanout_buffers [fanout_tree [$net getFirstOutput] [expr {$clock_tree_fanout - $head_reserve}]]
}
puts "branch head trees: $fanout_buffers buffers on [llength $head_nets] nets"

# The same trees below each inferred gate and register cluster driver on clk_core,
# behind one buffer at the centre of their registers, since the weak gate can't
# drive more. The tool's binary trees there had three levels for as few as nine
# registers, which put an inferred gate's clock 0.8 ns ahead of its registers'
# and made its enable the worst path at global route.
set fabric_nets {}
foreach net_name [lrange $tree_nets [llength $head_nets] end] {
  set net [$block findNet $net_name]
  if {$net_name eq "clk_fabric" || [branch_clock $net] eq "clk_fabric"} {
    lappend fabric_nets $net_name
  } else {
    incr fanout_buffers [fanout_tree [$net getFirstOutput] 1]
  }
}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && $inst ni $gates} {
    set net [[$inst findITerm GCLK] getNet]
    if {[branch_clock $net] eq "clk_fabric"} {
      lappend fabric_nets [$net getName]
    } else {
      incr fanout_buffers [fanout_tree [$inst findITerm GCLK] 1]
    }
  }
}
puts "clk_core trees: $fanout_buffers buffers"

# the tool's trees on the fabric clock
set tree_nets $fabric_nets
puts "clock tree nets [llength $tree_nets]"
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# the tool moves the driver of each tree towards its sinks, so the gate buffers
# and the ungated driver go back to where their trunks end
foreach gate $gates {
  set buffer [[lindex [loads_of [$gate findITerm GCLK]] 0] getInst]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}
$ungated_driver setLocation {*}$ungated_location
$ungated_driver setPlacementStatus PLACED

# cells of the clock network, found from the clock ports
set clock_masters [concat $clock_buffers $clock_gate_cell $register_cluster_driver $clock_branch_driver \
  $clock_pad_buffer $sram_branch_buffer $sram_delay_cells]
set clock_cells {}
set frontier [list [$block findNet clk_core] [$block findNet clk_fabric]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ni {A CLK} ||
          [[$inst getMaster] getName] ni $clock_masters || [dict exists $clock_cells [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set clock_cells [$inst getName] $output
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# The tool keeps its buffers out of the channels, and the routed net from such a
# buffer to registers in a channel ran round the end of the macros at four times
# its length. A clock cell whose loads all lie in one channel goes to their
# centre inside it, from the leaves up, so that a gate follows its moved buffer.
# The trunks and the unit gates at their ends stay where they were placed.
set trunk_cells {}
foreach inst [concat $unit_gates [list $ungated_driver]] {
  dict set trunk_cells [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]] || [string match clock_port* [$inst getName]]} {
    dict set trunk_cells [$inst getName] 1
  }
}
set moved_into_channels 0
for {set pass 0} {$pass < 10} {incr pass} {
  set moved 0
  dict for {name output} $clock_cells {
    if {[dict exists $trunk_cells $name]} {
      continue
    }
    set inst [$block findInst $name]
    set points [lmap iterm [loads_of $output] {location_of $iterm}]
    if {![llength $points]} {
      continue
    }
    lassign [location_of $output] own_x own_y
    foreach channel $channels {
      lassign [lmap value $channel {expr {$value / double($dbu)}}] x0 y0 x1 y1
      set inside 1
      foreach point $points {
        lassign $point x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          set inside 0
          break
        }
      }
      if {!$inside || ($own_x >= $x0 && $own_x <= $x1 && $own_y >= $y0 && $own_y <= $y1)} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved
      break
    }
  }
  incr moved_into_channels $moved
  if {!$moved} {
    break
  }
}
puts "clock cells moved into macro channels: $moved_into_channels"

# The tool shares a tree's registers among its leaf buffers without regard to the
# macros, so a leaf outside a channel can drive registers inside it, round the
# end of the macros. In the seventh layout three hole filler registers in the line
# buffers' channel read 176 ps of clock slew at the typical corner, against 150 ps,
# from a leaf 190 um south of them, while a sibling leaf stood in the channel. Such
# a register moves to a sibling leaf in its channel that has room, farthest first.
proc channel_of {iterm} {
  lassign [location_of $iterm] x y
  set index 0
  foreach channel $::channels {
    lassign [lmap value $channel {expr {$value / double($::dbu)}}] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

set leaf_groups {}
dict for {name output} $clock_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set loads [loads_of $output]
  set registers_only [llength $loads]
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[dict exists $clock_cells [$load getName]] || [[$load getMaster] isBlock]} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    dict lappend leaf_groups [[[$inst findITerm A] getNet] getName] $output
  }
}
set moved_to_channel_leaves 0
set left_outside 0
dict for {parent outputs} $leaf_groups {
  set strays {}
  foreach output $outputs {
    set own [channel_of $output]
    lassign [location_of $output] own_x own_y
    foreach iterm [loads_of $output] {
      set channel [channel_of $iterm]
      if {$channel >= 0 && $channel != $own} {
        lassign [location_of $iterm] x y
        lappend strays [list [expr {abs($x - $own_x) + abs($y - $own_y)}] $iterm $output $channel]
      }
    }
  }
  foreach stray [lsort -real -decreasing -index 0 $strays] {
    lassign $stray reach iterm output channel
    set target ""
    foreach other $outputs {
      if {$other ne $output && [channel_of $other] == $channel && [llength [loads_of $other]] < $clock_tree_fanout} {
        set target $other
        break
      }
    }
    if {$target eq "" || [llength [loads_of $output]] <= 1} {
      incr left_outside
      continue
    }
    set net [$target getNet]
    $iterm disconnect
    $iterm connect $net
    incr moved_to_channel_leaves
  }
}
puts "channel registers moved to a leaf in their channel: $moved_to_channel_leaves, left on a leaf outside: $left_outside"

# lane gates back on the compensator's gate buffer, beside its tree
proc gate_buffer_net {gate} {
  set buffer [[lindex [loads_of [$gate findITerm GCLK]] 0] getInst]
  return [[$buffer findITerm X] getNet]
}
dict for {name lanes} $lane_gates {
  set net [gate_buffer_net [$block findInst $name]]
  foreach lane $lanes {
    [$lane findITerm CLK] connect $net
  }
}

# sram branches leave the gate buffers ahead of the trees, one trunk for the
# macros whose clock pins face one channel and one buffer for each macro. With
# one trunk for a whole bank column, its last buffer drove pins 540 um apart at
# 0.43 ns of slew, and the banks led their capture registers by 0.04 to 0.17 ns.
set groups {}
dict for {name pins} $sram_pins {
  set inst [$block findInst $name]
  set gate [[[$block findNet [lindex $pins 0 1]] getFirstOutput] getInst]
  set net [gate_buffer_net $gate]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  set channel [channel_at {*}[location_of [$inst findITerm [lindex $pins 0 0]]] $sram_pin_reach]
  if {$channel < 0} {
    set box [$inst getBBox]
    set channel [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $centre_x ? "west" : "east"}]
  }
  dict lappend groups [list [$net getName] $channel] $name
}
set branch_ends {}
dict for {group names} $groups {
  set net [$block findNet [lindex $group 0]]
  set macro_loads {}
  foreach name $names {
    set loads {}
    foreach pin [dict get $sram_pins $name] {
      lappend loads [get_pins $name/[lindex $pin 0]]
    }
    insert_buffer -load_pins $loads -buffer_cell $sram_branch_buffer \
      -location [location_of [sta::sta_to_db_pin [lindex $loads 0]]] -buffer_name sram_clock -net_name sram_clock_net
    set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    dict set branch_ends $name [[$buffer findITerm X] getNet]
    lappend macro_loads [get_pins [$buffer getName]/A]
  }
  lassign [location_of [$net getFirstOutput]] from_x from_y
  repeat_to $macro_loads $from_x $from_y $sram_branch_buffer $sram_branch_distance sram_trunk
}

# the tool leaves a few tree nets with up to 16 loads, so each group of eight
# loads, taken from west to east, gets a buffer of its own
proc split_fanout {net} {
  set loads [lsort -real -index 0 [lmap iterm [loads_of [$net getFirstOutput]] {list [lindex [location_of $iterm] 0] $iterm}]]
  set count [expr {int(ceil([llength $loads] / double($::clock_max_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($count)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] {lindex $entry 1}]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [location_of $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -load_pins [lmap iterm $group {pin_of $iterm}] -buffer_cell $::clock_root_buffer \
      -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
      -buffer_name clock_split -net_name clock_split_net
  }
}
set clock_masters [lmap name [concat $clock_buffers [list $clock_branch_driver $register_cluster_driver $clock_gate_cell]] {
  [ord::get_db] findMaster $name
}]
set split 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $clock_masters} {
    continue
  }
  set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
  if {[$output getNet] eq "NULL" || [llength [loads_of $output]] <= $clock_max_fanout || ![sta::is_clock [pin_of $output]]} {
    continue
  }
  split_fanout [$output getNet]
  incr split
}
puts "clock nets split for fanout: $split"
detailed_placement
estimate_parasitics -placement

# the rtl gate upstream of a clk_core pin, the root, or nothing for clk_fabric
proc branch_of {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$iterm getNet] eq [[ord::get_db_block] findNet clk_core] ? "root" : ""}]
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      if {$inst in $::gates} {
        return [$inst getName]
      }
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} {
        return ""
      }
    }
  }
}

# balance the branches: each rtl gate's registers and those behind none
set branches {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set branch [branch_of $iterm]
  if {$branch ne ""} {
    dict lappend branches $branch $pin
  }
}
set summary {}
set target 0.0
dict for {branch pins} $branches {
  set target [expr {max($target, [mean_arrival $pins])}]
}

# pad each early branch at the head of its tree, behind the sram branches, but
# never past the insertion delay limit less a margin for the routed wires
dict for {branch pins} $branches {
  if {$branch eq "root"} {
    set heads [list [$ungated_driver findITerm A]]
  } else {
    set heads {}
    set net [gate_buffer_net [$block findInst $branch]]
    foreach iterm [loads_of [$net getFirstOutput]] {
      if {![string match sram_* [[$iterm getInst] getName]] && ![string match *u_cell* [[$iterm getInst] getName]]} {
        lappend heads $iterm
      }
    }
  }
  set added 0
  while {1} {
    lassign [arrival_range $pins] mean latest
    if {$mean >= $target - $balance_tolerance || $latest + $clock_pad_delay > $insertion_delay_limit - $insertion_margin} {
      break
    }
    set driver [[[lindex $heads 0] getNet] getFirstOutput]
    insert_buffer -load_pins [lmap iterm $heads {pin_of $iterm}] -buffer_cell $clock_pad_buffer \
      -location [location_of $driver] -buffer_name clock_pad -net_name clock_pad_net
    set heads [list [[[[[lindex $heads 0] getNet] getFirstOutput] getInst] findITerm A]]
    incr added
  }
  lappend summary [format "branch %-46s %5d registers, mean %.3f ns, %d pad buffers" $branch [llength $pins] $mean $added]
}

# registers that capture each sram's read data, found through at most a few
# gates so that a register placed straight at the pins is found first
proc capture_clock_pins {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set registers {}
  for {set depth 0} {$depth < $::capture_search_depth && ![llength $registers]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[$master isBlock]} {
          continue
        } elseif {[$master isSequential]} {
          lappend registers [[$load getInst] getName]
        } else {
          foreach output [[$load getInst] getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lmap name [lsort -unique [lmap net $next {$net getName}]] {[ord::get_db_block] findNet $name}]
  }
  set pins {}
  foreach name [lsort -unique $registers] {
    foreach pin [get_pins -quiet $name/*] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc sram_lead {name} {
  set inst [[ord::get_db_block] findInst $name]
  set captures [capture_clock_pins $inst]
  if {![llength $captures]} {
    return ""
  }
  set mean [mean_arrival $captures]
  set latest 0.0
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [$iterm getIoType] eq "INPUT" && [sta::is_clock $pin]} {
      set latest [expr {max($latest, [clock_arrival $pin slow])}]
    }
  }
  return [expr {$mean - $latest}]
}

# delay cells at each sram until it leads its capture registers by no more than
# the window allows, and a cell that overshoots is swapped for the next smaller one
dict for {name end_net} $branch_ends {
  set lead [sram_lead $name]
  if {$lead eq ""} {
    lappend summary "$name has no capture register, branch left as built"
    continue
  }
  while {$lead > $sram_lead_max} {
    set driver [$end_net getFirstOutput]
    lassign [location_of $driver] x y
    insert_buffer -load_pins [lmap iterm [loads_of $driver] {pin_of $iterm}] -buffer_cell [lindex $sram_delay_cells 0] \
      -location [list $x $y] -buffer_name sram_delay -net_name sram_delay_net
    set delay_cell [[lindex [loads_of $driver] 0] getInst]
    set end_net [[$delay_cell findITerm X] getNet]
    set lead [sram_lead $name]
    foreach smaller [lrange $sram_delay_cells 1 end] {
      if {$lead >= $sram_lead_min} {
        break
      }
      $delay_cell swapMaster [[ord::get_db] findMaster $smaller]
      set lead [sram_lead $name]
    }
    if {$lead < $sram_lead_min} {
      break
    }
  }
  set note [expr {$lead < $sram_lead_min || $lead > $sram_lead_max ? ", outside $sram_lead_min to $sram_lead_max ns" : ""}]
  lappend summary [format "%s leads its capture registers by %.3f ns%s" $name $lead $note]
}

# registers on the port paths of clk_core
set port_inputs {}
set port_outputs {}
foreach port [get_ports $core_port_patterns] {
  if {[get_property $port direction] eq "input"} {
    lappend port_inputs $port
  } else {
    lappend port_outputs $port
  }
}
set port_pins {}
foreach path [find_timing_paths -to $port_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path path] pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend port_pins $pin
      break
    }
  }
}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [$path pin]
}
set port_registers {}
foreach pin $port_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && ![is_gate $inst] && [$inst findITerm CLK] ne "NULL"} {
    lappend port_registers [$inst getName]
  }
}

# sorted by name: a list of database objects sorts by their addresses, which
# changed the order, and so the names, of the delay cells from run to run
set port_clock_pins [lmap name [lsort -unique $port_registers] {pin_of [[$block findInst $name] findITerm CLK]}]

# The port budgets count from the mean clock arrival of these registers, so an
# early one gets delay cells at its clock pin until it is within the margin.
set port_mean [mean_arrival $port_clock_pins]
set port_delays 0
foreach pin $port_clock_pins {
  for {set step 0} {$step < $port_delay_steps} {incr step} {
    if {[clock_arrival $pin slow] >= $port_mean - $port_skew_margin} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    insert_buffer -load_pins $pin -buffer_cell $port_delay_cell -location [location_of $iterm] \
      -buffer_name port_delay -net_name port_delay_net
    incr port_delays
    sta::worst_slack_cmd max
  }
}
lappend summary [format "%d port registers, mean %.3f ns, %d delay cells at early ones" \
  [llength $port_clock_pins] $port_mean $port_delays]
detailed_placement

# fanout of every net in the clock network
set widest 0
set widest_net ""
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]] eq ""} {
    continue
  }
  if {![sta::is_clock [pin_of $driver]]} {
    continue
  }
  set fanout [llength [loads_of $driver]]
  if {$fanout > $widest} {
    set widest $fanout
    set widest_net [$net getName]
  }
}
lappend summary "largest clock net fanout $widest ($widest_net)"

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# timing repair at both corners
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  lappend summary [format "%s setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
set file [open $reports/cts.txt w]
puts $file [join $summary \n]
close $file
report_checks -path_delay max -scenes slow -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $reports/cts_hold.txt
puts [exec cat $reports/cts.txt]

write_db $build/7_cts.odb
