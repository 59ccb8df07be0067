# Sign-off extracts with the kit's nominal rules and times the slow corner with
# 1.12 times that capacitance and the fast corner with 0.88 times, resistance
# unchanged. Every stage estimates and extracts the same way, so that the flow's
# slack is the one that sign-off reads.
set capacitance_scale {slow 1.12 fast 0.88}

# the platform's layer and wire values, scaled for each corner
proc set_corner_rc {} {
  set file [open $::platform_dir/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set command [lindex $line 0]
    set arguments [lrange $line 1 end]
    set at [lsearch -exact $arguments -capacitance]
    foreach {corner scale} $::capacitance_scale {
      set scaled $arguments
      if {$at >= 0} {
        lset scaled [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] * $scale}]
      }
      $command {*}$scaled -corner $corner
    }
    incr count
  }
  if {$count < 10} {
    error "read only $count rc settings from the platform"
  }
}

# clock wires estimated on their own layers at each corner
proc set_clock_rc {layers} {
  foreach {corner scale} $::capacitance_scale {
    set_wire_rc -clock -layers $layers -corner $corner
  }
}

# one extraction, read at each corner with its capacitance scale as the unit
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach {corner scale} $::capacitance_scale {
    set spef $::build/${name}_$corner.spef
    exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $::build/$name.spef > $spef
    if {[exec grep -c "^\\*C_UNIT $scale PF" $spef] != 1} {
      error "no capacitance unit in $spef"
    }
    read_spef -corner $corner $spef
  }
}
