source flow/settings.tcl
set handoff $::env(HANDOFF_BUILD)/handoff
set design $::env(HANDOFF_NAME)
set corners {fast typ slow}
set failed 0

# abstract
read_lef $tech_lef
read_lef $handoff/$design.lef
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
  read_liberty $file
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

# fast, typical and slow in order: every clock-to-output arc grows, and a setup
# arc grows or shrinks with the corner, since it is negative wherever the clock
# latency inside exceeds the data path
foreach kind {output setup} {
  if {!($worst(fast,$kind) < $worst(typ,$kind) && $worst(typ,$kind) < $worst(slow,$kind))} {
    puts "model: worst $kind arc out of corner order"
    incr failed
  }
  foreach corner {fast typ} {
    if {[dict size [dict get $arcs($corner) $kind]] != [dict size [dict get $arcs(slow) $kind]]} {
      puts "model: $corner has another number of $kind arcs than slow"
      incr failed
    }
  }
  set growing 0
  set shrinking 0
  set unordered 0
  dict for {pin slow} [dict get $arcs(slow) $kind] {
    if {![dict exists $arcs(fast) $kind $pin] || ![dict exists $arcs(typ) $kind $pin]} {
      puts "model: $kind arc of $pin missing at a corner"
      incr failed
      continue
    }
    set fast [dict get $arcs(fast) $kind $pin]
    set typ [dict get $arcs(typ) $kind $pin]
    if {$fast < $typ && $typ < $slow} {
      incr growing
    } elseif {$kind eq "setup" && $fast > $typ && $typ > $slow} {
      incr shrinking
    } else {
      incr unordered
    }
  }
  puts "model $kind arcs from fast to slow: $growing grow, $shrinking shrink, $unordered out of order"
  if {$unordered} {
    incr failed
  }
}

# each corner's capacitance unit
foreach corner $corners {
  set file $handoff/${design}_$corner.spef
  set units [exec grep -m 2 {^\*C_UNIT} $file]
  puts "spef $corner: $units"
  if {[llength [split $units \n]] != 1} {
    incr failed
  }
}

if {$failed} {
  puts "hand-off check failed"
  exit 1
}
