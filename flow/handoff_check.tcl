source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
set build $::env(HANDOFF_BUILD)
set handoff $build/handoff
set design $::env(HANDOFF_NAME)
set corners {fast typ slow}
set failed 0

# the layout takes the database's tech, so the abstract is read as a library
read_db $build/final.odb
define_corners {*}$corners

# abstract
read_lef -library $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "$design.lef holds no block $design"
}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set obstructions [llength [$master getObstructions]]
puts [format "abstract: %.2f x %.2f um, %d signal pins, supplies %s, %d obstructions" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
  [llength $signal_pins] [lsort $supply_pins] $obstructions]
if {[lsort $supply_pins] ne "VDD VSS" || !$obstructions} {
  incr failed
}

# worst table value of each clk_core arc in a Liberty file, by kind and pin
proc model_arcs {file} {
  set channel [open $file]
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set in_values 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^timing\s*\(} $line]} {
      set related ""
      set type ""
      set worst ""
    } elseif {[regexp {^related_pin\s*:\s*"?([^";]+)"?} $line -> name]} {
      set related $name
    } elseif {[regexp {^timing_type\s*:\s*"?([^";]+)"?} $line -> name]} {
      set type $name
    } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line -> name]} {
      set table $name
    } elseif {[string match values(* $line] && $table ne ""} {
      set in_values 1
    }
    if {$in_values} {
      set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [string map {values ""} $line]]
      foreach number $numbers {
        if {$worst eq "" || $number > $worst} {
          set worst $number
        }
      }
      if {[string match *)* $line]} {
        set in_values 0
        set table ""
        set kind ""
        if {$related eq "clk_core" && $type eq "rising_edge"} {
          set kind output
        } elseif {$related eq "clk_core" && $type eq "setup_rising"} {
          set kind setup
        }
        if {$kind ne "" && $worst ne ""} {
          if {![dict exists $arcs $kind $pin] || $worst > [dict get $arcs $kind $pin]} {
            dict set arcs $kind $pin $worst
          }
        }
      }
    }
  }
  close $channel
  return $arcs
}

# timing models
foreach corner $corners {
  set file $handoff/${design}_$corner.lib
  read_liberty -corner $corner $file
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    error "$file holds no cell $design"
  }
  set model_pins {}
  foreach port [get_lib_pins ${design}_$corner/$design/*] {
    if {![$port is_bus]} {
      lappend model_pins [get_name $port]
    }
  }
  if {[lsort $model_pins] ne [lsort [concat $signal_pins $supply_pins]]} {
    puts "model $corner: pins differ from the abstract's"
    incr failed
  }
  set arcs($corner) [model_arcs $file]
  foreach kind {output setup} {
    if {![dict exists $arcs($corner) $kind]} {
      error "$file has no clk_core $kind arc"
    }
    set worst($corner,$kind) [tcl::mathfunc::max {*}[dict values [dict get $arcs($corner) $kind]]]
  }
  puts [format "model %s: %d pins as in the abstract, clk_core to output worst %.3f ns over %d pins, setup worst %.3f ns over %d pins" \
    $corner [llength $model_pins] $worst($corner,output) [dict size [dict get $arcs($corner) output]] \
    $worst($corner,setup) [dict size [dict get $arcs($corner) setup]]]
}

foreach kind {output setup} {
  foreach corner {fast typ} {
    if {[dict size [dict get $arcs($corner) $kind]] != [dict size [dict get $arcs(slow) $kind]]} {
      puts "model: $corner has another number of $kind arcs than slow"
      incr failed
    }
  }
  dict for {pin slow} [dict get $arcs(slow) $kind] {
    if {![dict exists $arcs(fast) $kind $pin] || ![dict exists $arcs(typ) $kind $pin]} {
      puts "model: $kind arc of $pin missing at a corner"
      incr failed
    }
  }
}

# clock-to-output arcs from fast to slow
if {!($worst(fast,output) < $worst(typ,output) && $worst(typ,output) < $worst(slow,output))} {
  puts "model: worst output arc out of corner order"
  incr failed
}
set growing 0
set unordered 0
dict for {pin slow} [dict get $arcs(slow) output] {
  if {[dict exists $arcs(fast) output $pin] && [dict exists $arcs(typ) output $pin]
      && [dict get $arcs(fast) output $pin] < [dict get $arcs(typ) output $pin]
      && [dict get $arcs(typ) output $pin] < $slow} {
    incr growing
  } else {
    incr unordered
  }
}
puts "model output arcs from fast to slow: $growing grow, $unordered out of order"
if {$unordered} {
  incr failed
}

# layout at each corner
set typ_cell_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set typ_macro_libs [lmap lib $slow_macro_libs {string map {_slow_1p08V_125C _typ_1p20V_25C} $lib}]
set corner_libs [dict create \
  fast [concat [list $fast_cell_lib] $fast_macro_libs] \
  typ [concat [list $typ_cell_lib] $typ_macro_libs] \
  slow [concat [list $slow_cell_lib] $slow_macro_libs]]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $handoff/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $handoff/func_model.sdc

# a setup arc is a data delay less a clock latency, and the two scale apart between
# corners (the start arc of the sixth layout falls from typical to slow), so each arc is
# timed again at its own corner instead of held to an order. write_timing_model applies
# no derate and starts the port at an ideal edge, so the check does the same.
unset_timing_derate
set_input_delay 0 -clock clk_core [get_ports [dict keys [dict get $arcs(slow) setup]]]

# worst setup arc of a port as the layout gives it, in ns
proc layout_setup {port corner} {
  set worst ""
  foreach edge {rise fall} {
    set path_ends [find_timing_paths -${edge}_from [get_ports $port] -corner $corner \
      -path_delay max -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $path_ends {
      set clock [$path_end target_clk]
      if {$clock eq "NULL" || [get_name $clock] ne "clk_core"} {
        continue
      }
      set setup [expr {[$path_end data_arrival_time] - [$path_end target_clk_delay] + [$path_end margin]}]
      if {$worst eq "" || $setup > $worst} {
        set worst $setup
      }
    }
  }
  if {$worst eq ""} {
    return ""
  }
  return [sta::time_sta_ui $worst]
}

# setup arcs against the layout
# rst_core_n, bounded by set_max_delay rather than an input delay, reads up to 1.2 ps
# off its model, so the limit is 2 ps.
foreach corner $corners {
  set matched 0
  set largest 0.0
  dict for {pin model} [dict get $arcs($corner) setup] {
    set layout [layout_setup $pin $corner]
    if {$layout eq ""} {
      puts "model $corner: no clk_core setup path from $pin in the layout"
      incr failed
      continue
    }
    set difference [expr {abs($model - $layout)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.002} {
      puts [format "model %s: setup arc of %s is %.5f ns, the layout gives %.5f ns" $corner $pin $model $layout]
      incr failed
    } else {
      incr matched
    }
  }
  puts [format "model %s setup arcs against the layout: %d of %d within 2 ps, largest difference %.2f ps" \
    $corner $matched [dict size [dict get $arcs($corner) setup]] [expr {$largest * 1000}]]
}

# each corner's capacitance unit
foreach corner $corners {
  set file $handoff/${design}_$corner.spef
  set channel [open $file]
  set units {}
  while {[gets $channel line] >= 0 && ![string match {[*]D_NET *} $line]} {
    if {[string match {[*]C_UNIT *} $line]} {
      lappend units $line
    }
  }
  close $channel
  puts "spef $corner: [join $units {, }]"
  if {[llength $units] != 1} {
    incr failed
  }
}

if {$failed} {
  puts "hand-off check failed"
  exit 1
}
