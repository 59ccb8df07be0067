# Antenna diodes at the SRAMs' edges.
#
# The SRAMs' abstracts give each input pin its gate area and the pin's own
# metal, but the router and check_antennas do not count the wire inside the
# macro, which takes up to 41 % of the technology LEF's cumulative limit of 200.
# A net's metal is also protected only by a driver or diode that lower metal
# already joins, so the wire at an SRAM input, or at a gate that an SRAM output
# drives, can stand unprotected on Metal4 while a higher layer makes the join.
# Each such pin therefore gets an sg13g2_antennanp placed beside it, so that
# the route joins the diode on the lowest layers whatever path the net takes.
# Inputs on constant nets are left out: the diffusion of the tie cell, or of the
# buffer that placement puts after it, joins their wire at Metal1.
#
# sram_diodes adds the diodes that are missing and returns the new instances;
# it is called before global routing and again after each repair that can put
# a new cell between an SRAM and its neighbours. The caller legalises them.

set sram_diode_master sg13g2_antennanp
set sram_diode_pin A
# a diode on the net within this distance of the pin, in x and in y, counts as
# beside it; the macros' halo keeps an SRAM pin's diode 12 um away or more,
# and legalising moved some up to 26 um further in a trial on the tree stage
set sram_diode_reach 40.0
set sram_diode_next 0
set sram_diode_fanout_limit 8

# a constant net: driven by a tie cell, or by a buffer or inverter whose input
# is a constant net (placement buffers the tie nets of wide SRAM pin groups)
proc sram_diode_is_tie {net} {
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match "sg13g2_tie*" $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc sram_diode_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the pins that want a diode: each SRAM input on a net that logic or the clock
# tree drives, and each cell input on a net that an SRAM drives
proc sram_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
        if {![sram_diode_is_tie $net]} {
          lappend targets $iterm
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load eq $iterm || [[$load_inst getMaster] isBlock]} {
            continue
          }
          if {[[$load_inst getMaster] getName] eq $::sram_diode_master} {
            continue
          }
          if {[$load isInputSignal]} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

# whether a diode on the pin's net stands within reach of it
proc sram_diode_beside {iterm} {
  set reach [expr {round($::sram_diode_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [sram_diode_centre $iterm] x y
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $::sram_diode_master} {
      continue
    }
    lassign [sram_diode_centre $other] dx dy
    if {abs($dx - $x) <= $reach && abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc sram_diode_missing {block} {
  set missing {}
  foreach iterm [sram_diode_targets $block] {
    if {![sram_diode_beside $iterm]} {
      lappend missing $iterm
    }
  }
  return $missing
}

# the loads on a net, as the kit's fanout limit of 8 counts them; a diode is one
proc sram_diode_fanout {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc sram_diodes {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $::sram_diode_master]
  if {$master eq "NULL"} {
    error "no master $::sram_diode_master"
  }
  set mterm [$master findMTerm $::sram_diode_pin]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(($::macro_halo + 0.5) * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set created {}
  foreach iterm [sram_diode_missing $block] {
    # a net that a cell drives at the kit's fanout limit gets no diode here; it
    # stays in the stage's count of pins without one
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] &&
        [sram_diode_fanout $net] >= $::sram_diode_fanout_limit} {
      continue
    }
    # a diode placed earlier in this call may already stand beside this pin
    if {[sram_diode_beside $iterm]} {
      continue
    }
    lassign [sram_diode_centre $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # an SRAM pin lies on the macro's edge: the diode goes just outside the halo
      set box [$inst getBBox]
      if {abs($y - [$box yMin]) <= abs([$box yMax] - $y)} {
        set y [expr {[$box yMin] - $halo - $height}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
    }
    while {[$block findInst sram_diode_$::sram_diode_next] ne "NULL"} {
      incr ::sram_diode_next
    }
    set diode [odb::dbInst_create $block $master sram_diode_$::sram_diode_next]
    $diode setOrient R0
    $diode setLocation [expr {$x - $width / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $::sram_diode_pin] connect [$iterm getNet]
    lappend created $diode
  }
  return $created
}

# a line for the stage's report: the targets, and those without a diode beside them
proc sram_diode_summary {label} {
  set block [ord::get_db_block]
  return "$label: sram pins and sram-driven cell inputs [llength [sram_diode_targets $block]], without a diode within $::sram_diode_reach um [llength [sram_diode_missing $block]]"
}
