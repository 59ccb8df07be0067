source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
source flow/sram_diodes.tcl

# band word fields
set vector_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 23 24 25 26 27 28 29 30 31}
set weight_bits {14 15 16 17 18 19 20 21 22}

# The tie rule of every bank as gates on the bank's own nets. Inputs name a bit
# of new_word (n) or of the stored_word mux (s), another gate of the list, or the
# loop_force register (force). The last gate takes the compare gate's input from
# the inverted loop_force, so the compare gate keeps driving the compare net.
set tie_gates {}
for {set k 0} {$k < 8} {incr k} {
  lappend tie_gates [list d$k xor2 n[lindex $weight_bits $k] s[lindex $weight_bits $k]]
}
lappend tie_gates [list q8 xnor2 n[lindex $weight_bits 8] s[lindex $weight_bits 8]] \
  {e0 nor4 d0 d1 d2 d3} {e1 nor4 d4 d5 d6 d7}

# The stored word settles late and slowly behind its mux, so its test is four
# levels of AND and NOR at most, and the strong gates near the stored word drive
# the long wire to the compare gate.
lappend tie_gates {z0 nor4 s0 s1 s2 s3} {z1 nor4 s4 s5 s6 s7} {z2 nor4 s8 s9 s10 s11} \
  {z3 nor4 s23 s24 s25 s26} {z4 nor4 s27 s28 s29 s30} {z5 nor2 s12 s31} \
  {zero_low and3 z0 z1 z2} {zero_high and4 z3 z4 z5 q8} \
  {stored_ok and4 zero_low zero_high e0 e1}

# The new vector arrives from a register early in the cycle, so its test is
# built mostly from two-input spares.
lappend tie_gates {c0 nor4 n0 n1 n2 n3} {c1 nor4 n4 n5 n6 n7} {c2 nor4 n8 n9 n10 n11} \
  {y0 nor2 n23 n24} {y1 nor2 n25 n26} {y2 nor2 n27 n28} {y3 nor2 n29 n30} {y4 nor2 n12 n31} \
  {g0 nand2 c0 c1} {g1 nand2 c2 y4} {g2 nand2 y0 y1} {g3 nand2 y2 y3} \
  {h0 or2 g0 g1} {h1 or2 g2 g3} {moves or2 h0 h1}
lappend tie_gates {keep aoi21 stored_ok moves force}

# Each function with the spares that can take it, then the new cell. A mux2 with
# its select on the data input A1 is an OR, and an a21oi with both AND inputs
# joined is a NOR. A new cell counts once against the budget whatever its
# size, so the new cells are the stronger ones.
set cell_options {
  xor2  {{spare sg13g2_xor2_1 X {A B}} {new sg13g2_xor2_1 X {A B}}}
  xnor2 {{new sg13g2_xnor2_1 Y {A B}}}
  nand2 {{spare sg13g2_nand2_1 Y {A B}} {new sg13g2_nand2_1 Y {A B}}}
  nor2  {{spare sg13g2_nor2_1 Y {A B}} {spare sg13g2_a21oi_1 Y {{A1 A2} B1}} {new sg13g2_nor2_1 Y {A B}}}
  or2   {{spare sg13g2_mux2_1 X {A0 {A1 S}}} {new sg13g2_or2_1 X {A B}}}
  aoi21 {{spare sg13g2_a21oi_1 Y {A1 A2 B1}} {new sg13g2_a21oi_2 Y {A1 A2 B1}}}
  nor4  {{new sg13g2_nor4_2 Y {A B C D}}}
  and3  {{new sg13g2_and3_2 X {A B C}}}
  and4  {{new sg13g2_and4_2 X {A B C D}}}
}

# A spare is used only within these distances of where its gate belongs, on
# the collision loop (behind the stored word) and beside it. The new vector's
# test is early but long: spares anywhere in the channel strung it across the
# channel and back, 4.2 ns from its registers. A weak spare 250 um from the
# stored word slowed the loop by more than its own delay.
set loop_reach 150.0
set side_reach 500.0

# limits of the change
set cell_budget 200

set base $::env(BASE_BUILD)
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(ECO_THREADS)

read_db $base/final.odb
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

proc loop_pins {} {
  return [concat [get_pins -hierarchical *u_loop.u_bank.u_macro/A_WEN] [get_pins -hierarchical *u_loop.wr_q*/D]]
}

proc loop_slack {} {
  set path [find_timing_paths -to [loop_pins] -path_delay max -corner slow]
  return [sta::time_sta_ui [$path slack]]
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
  lappend lines [format "%s: collision loop setup slow %.3f ns" $label [loop_slack]]
  return [join $lines \n]
}

# The base is not extracted in this session. With an extraction ahead of the
# change, the router read wires of untouched nets at macro and port pins back
# as diagonal segments (DRT-1010); without it only the changed nets are routed.
set summary {}
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
global_route -start_incremental

# what each cell looked like before the change
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# netlist queries
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

proc inputs_of {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend terms $iterm
    }
  }
  return $terms
}

# the net ahead of buffers and inverters
proc source_net {net} {
  while {[set out [driver $net]] ne "NULL" && [is_repeater [$out getInst]]} {
    set net [[lindex [inputs_of [$out getInst]] 0] getNet]
  }
  return $net
}

# the net ahead of buffers and inverters, with the number of inverters passed
proc source_parity {net} {
  set inversions 0
  while {[set out [driver $net]] ne "NULL" && [is_repeater [$out getInst]]} {
    if {[string match sg13g2_inv_* [[[$out getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[lindex [inputs_of [$out getInst]] 0] getNet]
  }
  return [list $net [expr {$inversions % 2}]]
}

# nets in the combinational fan-in, down to registers and the nets in stop
proc fanin {nets stop} {
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    set out [driver $net]
    if {$net in $stop || $out eq "NULL" || [is_register [$out getInst]]} {
      continue
    }
    foreach iterm [inputs_of [$out getInst]] {
      lappend nets [$iterm getNet]
    }
  }
  return [dict values $seen]
}

proc location {iterm} {
  return [[$iterm getInst] getLocation]
}

# spare gates by bank channel, each channel where its row of spares lies
set spares {}
set channel_rows {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> channel]} {
    dict lappend spares $channel $inst
    dict lappend channel_rows $channel [$inst getLocation]
  }
}
if {[dict size $spares] == 0} {
  error "no spare gates in the base database"
}

set dbu [$block getDbUnitsPerMicron]
set banks {}
set new_cells {}
set used_spares {}
set touched_nets {}
foreach macro [$block getInsts] {
  if {![regexp {^(.*u_loop\.)u_bank\.u_macro$} [$macro getName] -> prefix]} {
    continue
  }
  regexp {g_bank\\\[(\d+)\\\]} $prefix -> bank

  # the channel next to the bank's pin edge
  set box [$macro getBBox]
  set channel ""
  set best ""
  dict for {index points} $channel_rows {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + min(abs($y - [$box yMin]), abs($y - [$box yMax]))}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set channel $index
    }
  }

  # win is loop_active NAND the old compare result ahead of the macro's A_WEN
  set enable [source_net [[$macro findITerm A_WEN] getNet]]
  set gate [[driver $enable] getInst]
  set active [[$block findInst "${prefix}loop_active\$_DFF_PN0_"] findITerm Q]
  set compare ""
  if {[string match sg13g2_nand2_* [[$gate getMaster] getName]]} {
    foreach iterm [inputs_of $gate] {
      if {[source_net [$iterm getNet]] ne [$active getNet]} {
        set compare [$iterm getNet]
      }
    }
  }
  if {$compare eq "" || [llength [inputs_of $gate]] != 2} {
    error "bank $bank: A_WEN is not driven by loop_active NAND a compare net"
  }

  # every path from the compare logic to A_WEN and to the wr_q inputs must pass
  # the compare net, or the change would reach only part of the loop; gates that
  # the compare shares with the stored_word mux are left out
  set stored_nets {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend stored_nets [$block findNet "${prefix}stored_word\\\[$bit\\\]"]
  }
  set mux_logic {}
  foreach net [fanin $stored_nets {}] {
    dict set mux_logic [$net getName] 1
  }
  set compare_logic {}
  foreach net [fanin [list $compare] {}] {
    set out [driver $net]
    if {$net ne $compare && $out ne "NULL" && ![is_register [$out getInst]] && ![is_repeater [$out getInst]]
        && ![dict exists $mux_logic [$net getName]]} {
      dict set compare_logic [$net getName] 1
    }
  }
  set endpoints [list [[$macro findITerm A_WEN] getNet]]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend endpoints [[[$block findInst "${prefix}wr_q\\\[$bit\\\]\$_DFF_P_"] findITerm D] getNet]
  }
  foreach net [fanin $endpoints [list $compare]] {
    if {[dict exists $compare_logic [$net getName]]} {
      error "bank $bank: [$net getName] reaches the loop's registers past the compare net"
    }
  }

  # The compare gate is a NAND of the old result and the inverted loop_force.
  # Its loop_force input becomes NOT (loop_force OR tie), which adds the tie to
  # the compare net and leaves the gate and its wires in place.
  set compare_driver [driver $compare]
  set force [[$block findInst "${prefix}loop_force\$_DFF_PN0_"] findITerm Q]
  set force_pin ""
  if {[string match sg13g2_nand2_* [[[$compare_driver getInst] getMaster] getName]]} {
    foreach iterm [inputs_of [$compare_driver getInst]] {
      if {[source_parity [$iterm getNet]] eq [list [$force getNet] 1]} {
        set force_pin $iterm
      }
    }
  }
  if {$force_pin eq ""} {
    error "bank $bank: the compare net is not driven by a NAND with the inverted loop_force"
  }

  # the bank's inputs to the tie rule
  set signals [dict create force [$force getNet]]
  foreach bit [concat $vector_bits $weight_bits] {
    set flop [$block findInst "${prefix}new_word\\\[$bit\\\]\$_DFF_P_"]
    set stored [$block findNet "${prefix}stored_word\\\[$bit\\\]"]
    if {$flop eq "NULL" || $stored eq "NULL"} {
      error "bank $bank: new_word or stored_word bit $bit not found"
    }
    dict set signals n$bit [[$flop findITerm Q] getNet]
    dict set signals s$bit $stored
  }

  # Each gate is aimed at the mean of its sources and the compare gate. A gate
  # behind the stored word counts only those of its sources that are too and
  # not the compare gate, so that the loop's test sits by the stored word and
  # one strong gate drives the long wire to the last gate at the compare gate.
  set anchor [location $compare_driver]
  set points {}
  set loop_gates {}
  foreach entry $tie_gates {
    set inputs [lassign $entry name function]
    set loop_inputs [lsearch -all -inline -regexp $inputs {^s\d+$}]
    foreach input $inputs {
      if {[dict exists $loop_gates $input]} {
        lappend loop_inputs $input
      }
    }
    if {$entry eq [lindex $tie_gates end]} {
      dict set loop_gates $name 1
      dict set points $name $anchor
      continue
    }
    set weight 1
    if {[llength $loop_inputs]} {
      dict set loop_gates $name 1
      set inputs $loop_inputs
      set weight 0
    }
    lassign $anchor x y
    set x [expr {$x * $weight}]
    set y [expr {$y * $weight}]
    foreach input $inputs {
      if {[dict exists $points $input]} {
        lassign [dict get $points $input] input_x input_y
      } else {
        lassign [location [driver [dict get $signals $input]]] input_x input_y
      }
      set x [expr {$x + $input_x}]
      set y [expr {$y + $input_y}]
    }
    set count [expr {[llength $inputs] + $weight}]
    dict set points $name [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  dict set banks $bank [dict create channel $channel force_pin $force_pin signals $signals \
    anchor $anchor points $points loop_gates $loop_gates]
  puts "bank $bank: compare net [$compare getName], channel $channel"
}

# Spares go to the loop's gates first, channel by channel, closest pairs first;
# a gate takes its first kind of spare before the second.
set assigned {}
set taken {}
dict for {channel channel_spares} $spares {
  set pairs {}
  dict for {bank info} $banks {
    if {[dict get $info channel] ne $channel} {
      continue
    }
    foreach entry $tie_gates {
      lassign $entry name function
      if {![dict exists [dict get $info loop_gates] $name]} {
        continue
      }
      lassign [dict get $info points $name] x y
      set rank 0
      foreach option [dict get $cell_options $function] {
        lassign $option kind master_name
        if {$kind eq "spare"} {
          foreach spare $channel_spares {
            if {[[$spare getMaster] getName] ne $master_name} {
              continue
            }
            lassign [$spare getLocation] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance <= round($loop_reach * $dbu)} {
              lappend pairs [list $rank $distance $bank $name $spare $option]
            }
          }
        }
        incr rank
      }
    }
  }
  foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
    lassign $pair rank distance bank name spare option
    if {[dict exists $assigned $bank,$name] || [dict exists $taken $spare]} {
      continue
    }
    dict set assigned $bank,$name [list $spare $option]
    dict set taken $spare 1
  }
}

# The new vector's gates follow, leaves first and the banks in turn. Each is
# aimed at where its inputs lie by then and takes the closest free spare, so
# that the tree runs from the registers toward the compare gate without
# crossing the channel back and forth.
foreach entry $tie_gates {
  set inputs [lassign $entry name function]
  dict for {bank info} $banks {
    if {[dict exists [dict get $info loop_gates] $name]} {
      continue
    }
    set points [dict get $info points]
    lassign [dict get $info anchor] x y
    foreach input $inputs {
      if {[dict exists $points $input]} {
        lassign [dict get $points $input] input_x input_y
      } else {
        lassign [location [driver [dict get $info signals $input]]] input_x input_y
      }
      set x [expr {$x + $input_x}]
      set y [expr {$y + $input_y}]
    }
    set x [expr {$x / ([llength $inputs] + 1)}]
    set y [expr {$y / ([llength $inputs] + 1)}]
    set best ""
    foreach option [dict get $cell_options $function] {
      lassign $option kind master_name
      if {$kind ne "spare"} {
        continue
      }
      foreach spare [dict get $spares [dict get $info channel]] {
        if {[[$spare getMaster] getName] ne $master_name || [dict exists $taken $spare]} {
          continue
        }
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= round($side_reach * $dbu) && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $spare $option]
        }
      }
    }
    if {$best ne ""} {
      lassign $best distance spare option
      dict set assigned $bank,$name [list $spare $option]
      dict set taken $spare 1
      dict set banks $bank points $name [$spare getLocation]
    } else {
      dict set banks $bank points $name [list $x $y]
    }
  }
}

dict for {bank info} $banks {
  dict with info {}
  foreach entry $tie_gates {
    set inputs [lassign $entry name function]
    set nets {}
    foreach input $inputs {
      lappend nets [dict get $signals $input]
    }
    if {[dict exists $assigned $bank,$name]} {
      lassign [dict get $assigned $bank,$name] inst choice
      lappend used_spares $inst
    } else {
      set choice [lindex [dict get $cell_options $function] end]
      set inst [odb::dbInst_create $block [$db findMaster [lindex $choice 1]] eco_${bank}_$name]
      lassign [dict get $points $name] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
    lassign $choice kind master_name output pins

    # a used spare is released from its tie cell
    $inst setDoNotTouch 0
    foreach iterm [inputs_of $inst] {
      set tie_net [$iterm getNet]
      $tie_net setDoNotTouch 0
      $iterm disconnect
      lappend touched_nets $tie_net
    }
    foreach group $pins net $nets {
      foreach pin $group {
        [$inst findITerm $pin] connect $net
      }
    }
    # a net named like an instance is misread from the SPEF (STA-1652), so the
    # parasitics of the whole net are lost
    set out_net [odb::dbNet_create $block eco_net_${bank}_$name]
    [$inst findITerm $output] connect $out_net
    dict set signals $name $out_net
    lappend touched_nets {*}$nets $out_net
  }

  # the compare gate takes the tie rule in place of the inverted loop_force
  lappend touched_nets [$force_pin getNet]
  $force_pin disconnect
  $force_pin connect $out_net
}

# a new cell between an SRAM and its neighbours gets its own diode
# (flow/sram_diodes.tcl), legalised and routed with the new cells
set sram_diode_cells [sram_diodes]
global_connect
foreach diode $sram_diode_cells {
  lappend new_cells $diode
  lappend touched_nets [[$diode findITerm $sram_diode_pin] getNet]
}
lappend summary "sram diodes added [llength $sram_diode_cells]"

# new cells are legalised, every other cell stays put
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# cells added, resized or moved against the base, fill aside
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::fill_cells} {
      continue
    }
    set name [$inst getName]
    if {![info exists ::cell_before($name)]} {
      lappend changed "added $name $master"
    } elseif {[lindex $::cell_before($name) 0] ne $master} {
      lappend changed "resized $name $master"
    } elseif {[lrange $::cell_before($name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend changed "moved $name $master"
    }
  }
  return $changed
}

proc check_budget {changed} {
  set file [open $::reports/eco_cells.txt w]
  puts $file [join [concat [lmap spare $::used_spares {list rewired [$spare getName] [[$spare getMaster] getName]}] $changed] \n]
  close $file
  foreach line $changed {
    if {[[[ord::get_db] findMaster [lindex $line 2]] findMTerm CLK] ne "NULL"} {
      error "the change touches a register: $line"
    }
  }
  if {[llength $changed] > $::cell_budget} {
    error "[llength $changed] cells added, resized or moved, over the budget of $::cell_budget"
  }
}

# The change takes 2.0 to 2.2 ns of the loop on every layout so far, and on the
# layout of commit 6508fff it left the loop at -0.015 ns after extraction. The
# loop's slowest paths run from loop_near through three sg13g2_buf_1 at about
# 0.6 ns each, the stored word's sg13g2_mux2_1, which the change loads too
# (about 1.0 ns), and two or three more weak buffers. Those cells of the base on
# the loop paths under loop_resize_slack are resized, the mux first, then the
# buffers of drive 1 and 2 in path order, slowest path first, timed on the base's
# extraction with the changed nets still without wires. Eight such cells and
# their rerouted nets took 18 antenna diodes and 201 cells in all, over the
# budget, so at most loop_resize_limit cells are resized.
set loop_resize_slack 1.0
set loop_resize_limit 5
set loop_resize_masters {sg13g2_mux2_1 {0 sg13g2_mux2_2} sg13g2_buf_1 {1 sg13g2_buf_4} sg13g2_buf_2 {2 sg13g2_buf_4}}
foreach corner {slow fast} {
  read_spef -corner $corner $base/10_fix_$corner.spef
}
set candidates {}
set order 0
foreach path_end [find_timing_paths -to [loop_pins] -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1] {
  if {[sta::time_sta_ui [$path_end slack]] >= $loop_resize_slack} {
    continue
  }
  foreach pin [[$path_end path] pins] {
    # the clock tree is frozen: only data pins of the path count
    if {[sta::is_clock $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $loop_resize_masters $master] || ![info exists cell_before([$inst getName])]} {
      continue
    }
    if {![dict exists $candidates $inst]} {
      lassign [dict get $loop_resize_masters $master] priority target
      dict set candidates $inst [list $priority [incr order] $target]
    }
  }
}
set ranked [lsort -index 0 -integer [lsort -index 1 -integer [lmap {inst info} $candidates {list [lindex $info 0] [lindex $info 1] $inst [lindex $info 2]}]]]
set loop_resized {}
foreach entry [lrange $ranked 0 [expr {$loop_resize_limit - 1}]] {
  lassign $entry - - inst target
  $inst swapMaster [$db findMaster $target]
  lappend loop_resized $inst
  foreach other [$inst getITerms] {
    if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
      lappend touched_nets [$other getNet]
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $loop_resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
lappend summary "loop cells resized [llength $loop_resized]: [lmap inst $loop_resized {$inst getName}]"
puts [lindex $summary end]

set changed [changed_cells]
lappend summary "spares rewired [llength $used_spares], cells added, resized or moved [llength $changed]"
puts [lindex $summary end]
check_budget $changed

# only the nets whose pins changed are routed again; the incremental global
# route gives them new guides
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
lappend summary "nets with changed pins [llength $touched_nets]"

estimate_parasitics -global_routing
lappend summary [format "global route: collision loop setup slow %.3f ns" [loop_slack]]
puts [lindex $summary end]
report_checks -to [loop_pins] -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/eco_groute_loop.txt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
  write_db $build/eco_groute.odb
  puts [join $summary \n]
  exit
}

detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/eco_drc.rpt -verbose 1
# diodes with a margin on the ratio, in rounds, since each detailed route can
# leave a few nets over the limit
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
  detailed_route -droute_end_iter $droute_end_iteration -output_drc $reports/eco_drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set violations [detailed_route_num_drvs]
lappend summary "router violations $violations" "antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  write_db $build/eco_failed.odb
  error "routing after the change left $violations violations and $antennas antenna violations"
}

# antenna diodes count against the change too
set changed [changed_cells]
lappend summary "cells added, resized or moved after antenna repair [llength $changed]"
puts [lindex $summary end]
check_budget $changed

# fill, supplies and the final views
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
  -r $::env(FLOW_HOME)/util/def2stream.py >& $reports/eco_stream.log
foreach line [split [exec cat $reports/eco_stream.log] \n] {
  if {[string match Warning:* $line] && ![string match "*purpose 'BLOCKAGE'*" $line]} {
    error "stream: $line"
  }
}

# sign-off's extraction and capacitance scaling
extract_corners final
lappend summary [slack_summary eco]
set file [open $reports/eco.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/eco_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/eco_hold_fast.txt
report_checks -to [loop_pins] -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/eco_loop.txt

# the loop is held to its limit after the repair stage, which resizes the
# loop's weak cells on this extraction where the change left it short
