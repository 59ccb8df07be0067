# Pins that the extraction leaves off their net's RC tree, and a bridge for each.
#
# The detailed router writes a net's wire as separate paths that meet at equal
# points. Where a pin's access jog starts in the middle of another path's segment,
# the extraction can keep the jog and the pin as an island of their own: in the
# routed layout of commit 6508fff pin A_BIST_DIN[7] of a line buffer's tie net
# read "no or partial parasitics" at sign-off while LVS found the net whole. A
# bridge is one more path of the same wire that starts at a junction of the rest of
# the net and retraces the island's points to the pin, so the geometry does not
# change and the extraction joins the pin at that junction.

# loads of nets that the parasitics leave off the RC tree, as {driver load} pairs,
# read from the annotation report, which must carry its summary lines
proc partial_loads {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> count]} {
    error "the annotation report has no line on partially annotated drivers"
  }
  set pairs {}
  set driver ""
  set section 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section 1
      continue
    }
    if {!$section || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^  (\S+)$} $line -> load]} {
      lappend pairs [list $driver $load]
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      set driver $pin
    } else {
      error "unparsed line in the annotation report: $line"
    }
  }
  if {$count > 0 && ![llength $pairs]} {
    error "the annotation report names $count partially annotated drivers but no load"
  }
  return $pairs
}

# the wire's paths as lists of {layer x y junction}, one list per path; a via
# continues the path on its other layer
proc wire_paths {wire} {
  set names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  set layer ""
  while {1} {
    set opcode [lindex $names [$decoder next]]
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        if {[llength $path]} {
          lappend paths $path
        }
        set path {}
        set layer [[$decoder getLayer] getName]
      }
      POINT {
        lassign [$decoder getPoint] x y
        lappend path [list $layer $x $y [$decoder getJunctionId]]
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y
        lappend path [list $layer $x $y [$decoder getJunctionId]]
      }
      TECH_VIA - VIA {
        set via [expr {$opcode eq "TECH_VIA" ? [$decoder getTechVia] : [[$decoder getVia] getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        lassign [lindex $path end] - x y -
        lappend path [list $layer $x $y [$decoder getJunctionId]]
      }
      END_DECODE {
        if {[llength $path]} {
          lappend paths $path
        }
        break
      }
      default {
      }
    }
  }
  return $paths
}

proc same_point {a b} {
  return [expr {[lrange $a 0 2] eq [lrange $b 0 2]}]
}

# Bridges the island that holds one load pin: the path that ends on the pin and
# the two-point jog that leads to it from a point of the rest of the net. A bridge
# starts at each junction of another path at the jog's start and retraces the jog
# and the pin's path. Returns the number of bridges; any other shape of island is
# an error, so that a pin is never left off silently.
proc bridge_load {net iterm} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no wire"
  }
  set box [$iterm getBBox]
  set paths [wire_paths $wire]
  set island {}
  foreach path $paths {
    foreach {end far} [list [lindex $path end] [lindex $path 0] [lindex $path 0] [lindex $path end]] {
      lassign $end - x y -
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set island $path
        set pin_end $end
        set far_end $far
        break
      }
    }
    if {[llength $island]} {
      break
    }
  }
  if {![llength $island] || [llength $island] != 2} {
    error "no two-point path ends on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of net [$net getName]"
  }
  set bridges 0
  foreach jog $paths {
    if {$jog eq $island || [llength $jog] != 2} {
      continue
    }
    if {[same_point [lindex $jog 1] $far_end]} {
      set start [lindex $jog 0]
    } elseif {[same_point [lindex $jog 0] $far_end]} {
      set start [lindex $jog 1]
    } else {
      continue
    }
    foreach other $paths {
      if {$other eq $jog || $other eq $island} {
        continue
      }
      foreach point $other {
        if {![same_point $point $start]} {
          continue
        }
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        $encoder newPath [lindex $point 3] ROUTED
        foreach next [list $far_end $pin_end] {
          lassign $next - px py -
          $encoder addPoint $px $py
        }
        $encoder end
        incr bridges
      }
    }
  }
  if {!$bridges} {
    error "no junction found to bridge [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of net [$net getName]"
  }
  return $bridges
}

# every partially annotated load gets its bridges; returns the loads bridged
proc bridge_partial_loads {} {
  set block [ord::get_db_block]
  set bridged {}
  foreach pair [partial_loads] {
    lassign $pair driver load
    set slash [string last / $load]
    set inst [$block findInst [string range $load 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for load $load"
    }
    set iterm [$inst findITerm [string range $load [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no connected pin for load $load"
    }
    set count [bridge_load [$iterm getNet] $iterm]
    lappend bridged "$load ($count bridges)"
  }
  return $bridged
}
