source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

set database $build/final.odb
if {[info exists ::env(CLOCK_TREE_DB)]} {
  set database $::env(CLOCK_TREE_DB)
}
if {[info exists ::env(INSERTION_DELAY_LIMIT)]} {
  set insertion_delay_limit $::env(INSERTION_DELAY_LIMIT)
}

read_db $database
define_corners slow fast
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [list $fast_cell_lib] $fast_macro_libs] {
  read_liberty -corner fast $lib
}
# The limit applies to the network latency from the clock port pin, as the
# timing models carry it: the port at an ideal edge (no driving cell) and no
# derate. The sdc's own figure, from the edge ahead of its driving cell and with
# the late derate, is printed beside it.
set ::clock_tree_built 1
set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
set ideal_sdc $reports/clock_tree_ideal.sdc
set file [open $ideal_sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $file $line
  }
}
close $file
read_sdc $ideal_sdc
unset_timing_derate
set_propagated_clock [all_clocks]
set_corner_rc
set_clock_rc $clock_wire_layers

# extracted parasitics once routed, placement estimates before
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_corners clock_tree
  set parasitics "extracted, capacitance scaled by corner"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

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
      set latest [list $time $clock]
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [list [sta::time_sta_ui [lindex $latest 0]] [lindex $latest 1]]
}

# sinks, leaving out clock pins held by a tie cell, directly or through the
# buffer that drives sram pins (the sram bist clocks)
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
proc tied_net {net} {
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {$master in $::tie_cells} {
    return 1
  }
  if {[string match tie_buffer_* [$driver getName]]} {
    return [tied_net [[$driver findITerm A] getNet]]
  }
  return 0
}
proc clock_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[tied_net [$iterm getNet]]} {
      continue
    }
    set kind flop
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set kind sram
    }
    lappend sinks [list $pin [get_full_name $pin] $kind]
  }
  return $sinks
}

# network latency at every sink
set latency {}
set unreached {}
set tied [expr {[llength [sta::all_registers -clock_pins]] - [llength [clock_sinks]]}]
foreach sink [clock_sinks] {
  lassign $sink pin name kind
  set arrival [clock_arrival $pin slow]
  if {$arrival eq ""} {
    lappend unreached "$name $kind"
    continue
  }
  dict set latency $name $arrival
}

# the same sinks from the edge ahead of the driving cell, derated
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set sinks {}
foreach sink [clock_sinks] {
  lassign $sink pin name kind
  set arrival [clock_arrival $pin slow]
  if {![dict exists $latency $name]} {
    continue
  }
  if {$arrival eq ""} {
    lappend unreached "$name $kind"
    continue
  }
  lassign [dict get $latency $name] delay clock
  lappend sinks [list $name $kind $clock $delay [lindex $arrival 0]]
}

# per-pin table
set file [open $reports/clock_tree_pins.txt w]
puts $file [format "%-64s %-5s %-11s %9s %9s" pin kind clock latency derated]
foreach sink [lsort -real -decreasing -index 3 $sinks] {
  lassign $sink name kind clock delay derated
  puts $file [format "%-64s %-5s %-11s %9.3f %9.3f" $name $kind $clock $delay $derated]
}
foreach name $unreached {
  puts $file [format "%-64s %-5s %-11s %s" {*}$name - unreached]
}
close $file

# summary by clock and kind
set lines {}
lappend lines "slow corner, $parasitics, database $database"
lappend lines "latency: from the clock port at an ideal edge, no derate; derated: from the edge ahead of the driving cell, 5 % late derate"
lappend lines [format "%-11s %-5s %6s %8s %8s %8s %8s %9s  %s" clock kind pins min mean max skew "derated" latest]
set over 0
foreach clock [lsort -unique [lmap sink $sinks {lindex $sink 2}]] {
  foreach kind {flop sram} {
    set group [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 2 $sinks $clock] $kind]
    if {![llength $group]} {
      continue
    }
    set delays [lmap sink $group {lindex $sink 3}]
    set minimum [tcl::mathfunc::min {*}$delays]
    set maximum [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set derated [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 4}]]
    set latest [lindex [lsort -real -decreasing -index 3 $group] 0 0]
    lappend lines [format "%-11s %-5s %6d %8.3f %8.3f %8.3f %8.3f %9.3f  %s" $clock $kind [llength $group] \
      $minimum $mean $maximum [expr {$maximum - $minimum}] $derated $latest]
    foreach delay $delays {
      if {$delay > $insertion_delay_limit} {
        incr over
      }
    }
  }
}
lappend lines "pins over the $insertion_delay_limit ns limit: $over"
lappend lines "unreached pins: [llength $unreached], tied-off clock pins left out: $tied"

# slew at every pin of the clock network, each corner
set clock_pins {}
foreach inst [$block getInsts] {
  foreach pin [get_pins -quiet [$inst getName]/*] {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
}
# fanout of every driver in the clock network, against the kit's limit
set widest 0
set widest_pin ""
set fanout_over 0
foreach pin $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}]
  if {$fanout > $clock_max_fanout} {
    incr fanout_over
  }
  if {$fanout > $widest} {
    set widest $fanout
    set widest_pin [get_full_name $pin]
  }
}
lappend lines "largest clock fanout $widest at $widest_pin, drivers over $clock_max_fanout: $fanout_over"

set slew_over 0
foreach corner {slow fast} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] end]
    set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 4], [$vertex slew_scenes_string fall $scenes max 0 4])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
      incr slew_over
    }
  }
  lappend lines [format "%s corner, worst clock slew %.3f ns at %s, %d clock network pins" $corner $worst $worst_pin [llength $clock_pins]]
}
if {$clock_slew_limit ne ""} {
  lappend lines "clock pins over the $clock_slew_limit ns slew limit: $slew_over"
}

set file [open $reports/clock_tree.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$over || [llength $unreached] || $slew_over || $fanout_over} {
  puts "clock tree check failed"
  exit 1
}
puts "clock tree check passed"
