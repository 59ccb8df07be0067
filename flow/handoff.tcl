source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
set build $::env(HANDOFF_BUILD)
set handoff $build/handoff
set view $::env(HANDOFF_VIEW)
file mkdir $handoff
set_thread_count $::env(HANDOFF_THREADS)

read_db $build/final.odb
set design [[ord::get_db_block] getName]

# the flow's corners and the kit's typical corner at nominal capacitance
set corner_scale [dict merge $capacitance_scale {typ 1.0}]
set typ_cell_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set typ_macro_libs [lmap lib $slow_macro_libs {string map {_slow_1p08V_125C _typ_1p20V_25C} $lib}]
set corner_libs [dict create \
  slow [concat [list $slow_cell_lib] $slow_macro_libs] \
  typ [concat [list $typ_cell_lib] $typ_macro_libs] \
  fast [concat [list $fast_cell_lib] $fast_macro_libs]]

# latest rising clock arrival at a pin, with its clock
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time $clock]
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [list [sta::time_sta_ui [lindex $latest 0]] [lindex $latest 1]]
}

# earliest, mean and latest insertion delay of each clock at the flop and sram
# clock pins, leaving out the sram bist clocks that a tie cell holds
proc insertion_table {} {
  sta::worst_slack_cmd max
  set tie_cells [list [lindex $::tie_high 0] [lindex $::tie_low 0]]
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
        && [[[[$net getFirstOutput] getInst] getMaster] getName] in $tie_cells} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "no propagated clock at [get_full_name $pin]"
    }
    set kind flop
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set kind sram
    }
    lappend sinks [list $kind [lindex $arrival 1] [lindex $arrival 0]]
  }

  set lines [list [format "%-11s %-5s %6s %8s %8s %8s" clock kind pins earliest mean latest]]
  foreach clock [lsort -unique [lmap sink $sinks {lindex $sink 1}]] {
    foreach kind {all flop sram} {
      set group [lsearch -all -inline -exact -index 1 $sinks $clock]
      if {$kind ne "all"} {
        set group [lsearch -all -inline -exact -index 0 $group $kind]
      }
      if {![llength $group]} {
        continue
      }
      set delays [lmap sink $group {lindex $sink 2}]
      lappend lines [format "%-11s %-5s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $delays] \
        [tcl::mathfunc::min {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
        [tcl::mathfunc::max {*}$delays]]
    }
  }
  return [join $lines \n]
}

switch $view {
  layout {
    write_abstract_lef $handoff/$design.lef

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff/nominal.spef
    dict for {corner scale} $corner_scale {
      set spef $handoff/${design}_$corner.spef
      exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $handoff/nominal.spef > $spef
      if {[exec grep -c "^\\*C_UNIT $scale PF" $spef] != 1} {
        error "no capacitance unit in $spef"
      }
    }
    file delete $handoff/nominal.spef
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    define_corners {*}[dict keys $corner_scale]
    dict for {corner libs} $corner_libs {
      foreach lib $libs {
        read_liberty -corner $corner $lib
      }
      read_spef -corner $corner $handoff/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $handoff/${design}_$mode.sdc
  }

  liberty {
    set corner $::env(HANDOFF_CORNER)
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_spef $handoff/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $handoff/func_model.sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

    # insertion delay from the clock ports as the model has it, then behind the
    # driving cell that the port budgets assume, as sign-off measures it
    set file [open $handoff/clock_insertion_$corner.txt w]
    puts $file "clock ports driven by an ideal edge"
    puts $file [insertion_table]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_fabric}]
    puts $file "\nclock ports driven by sg13g2_buf_4"
    puts $file [insertion_table]
    close $file
    puts [exec cat $handoff/clock_insertion_$corner.txt]
  }

  default {
    error "unknown view $view"
  }
}
