source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# macros by master, ordered by hierarchical name
set caches {}
set banks {}
set line_buffers {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch [$master getName] {
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend caches [$inst getName] }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend banks [$inst getName] }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend line_buffers [$inst getName] }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set caches [lsort -dictionary $caches]
set banks [lsort -dictionary $banks]
set line_buffers [lsort -dictionary $line_buffers]
if {[llength $caches] != 4 || [llength $banks] != 8 || [llength $line_buffers] != 2} {
  error "expected 4 caches, 8 banks and 2 line buffers, found [llength $caches], [llength $banks] and [llength $line_buffers]"
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of [lindex $caches 0]] cache_width cache_height
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $line_buffers 0]] line_width line_height

# core outline from the cell and macro area
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $row_site] ne "NULL"} {
    set site [$lib findSite $row_site]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]

# the macro stack of each side must fit, so the core grows taller at the same area
set cache_pair_height [expr {2 * $cache_height + $cache_channel}]
set bank_column_height [expr {4 * $bank_height + 2 * $macro_channel + $macro_back_gap}]
set stack_height [expr {$cache_pair_height + $west_pin_stretch + $bank_column_height}]
if {$core_height < $stack_height} {
  puts "core height [format %.2f $core_height] um is below the macro stack, raised to fit"
  set core_height [expr {ceil($stack_height / $row_height) * $row_height}]
}
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# held at the outline: in the sixth layout the cell area of the lookup registers'
# hold muxes grew the core to 3,323.0 x 2,211.3 um and the die past its goal
lassign $core_outline outline_width outline_height
if {$core_width > $outline_width || $core_height > $outline_height} {
  puts [format "core %.2f x %.2f um is over the outline, held at %.1f x %.1f um" $core_width $core_height $outline_width $outline_height]
  set core_width [snap $outline_width $site_width]
  set core_height [snap $outline_height $row_height]
}
if {$core_height < $stack_height} {
  error "the outline's core height [format %.2f $core_height] um is below the macro stack of [format %.2f $stack_height] um"
}

set core_x0 $die_margin
set core_y0 [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $row_site
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro placement; every macro has its pins on its lower edge, so a mirrored
# macro faces up and an unmirrored one faces down
proc place_sram {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round($x * $::dbu / $grid) * $grid}]
  set y [expr {round($y * $::dbu / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# caches in the south corners, previous picture west, picture before east
set upper_cache_y [expr {$core_y0 + $cache_height + $cache_channel}]
# the cache pairs stand off the side edges, so that each channel opens at both
# ends and the store's nets pass round the macros, which block Metal1 to Metal4
set east_x [expr {$core_x1 - $cache_width - $cache_edge_gap}]
place_sram [lindex $caches 0] [expr {$core_x0 + $cache_edge_gap}] $core_y0 MX
place_sram [lindex $caches 1] [expr {$core_x0 + $cache_edge_gap}] $upper_cache_y R0
odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] [expr {round(($core_x0 + $cache_edge_gap) * $dbu)}] [expr {round(($upper_cache_y + $cache_height) * $dbu)}]
odb::dbBlockage_create $block [expr {round(($core_x1 - $cache_edge_gap) * $dbu)}] [expr {round($core_y0 * $dbu)}] [expr {round($core_x1 * $dbu)}] [expr {round(($upper_cache_y + $cache_height) * $dbu)}]
place_sram [lindex $caches 2] $east_x $core_y0 MX
place_sram [lindex $caches 3] $east_x $upper_cache_y R0
set east_x [expr {$core_x1 - $cache_width}]

# band banks in two columns at the north ends of the west and east sides
set column_y $core_y1
foreach orient {R0 MX R0 MX} gap [list 0 $macro_channel $macro_back_gap $macro_channel] {
  set column_y [expr {$column_y - $gap - $bank_height}]
  lappend column_rows $column_y $orient
}
set east_x [expr {$core_x1 - $bank_width}]
foreach {y orient} $column_rows west [lrange $banks 0 3] east [lrange $banks 4 7] {
  place_sram $west $core_x0 $y $orient
  place_sram $east $east_x $y $orient
}
set west_free [expr {$column_y - ($core_y0 + $cache_pair_height)}]

# line buffers as a facing pair at the north middle
set line_x [expr {($core_x0 + $core_x1 - $line_width) / 2}]
place_sram [lindex $line_buffers 1] $line_x [expr {$core_y1 - $line_height}] R0
place_sram [lindex $line_buffers 0] $line_x [expr {$core_y1 - 2 * $line_height - $macro_channel}] MX

# halos and rows
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: the three AXI ports, clk_core and rst_core_n on the south edge between the
# cache pairs, everything else on the west edge between the caches and the banks
set south {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set on_south 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set on_south 1
    }
  }
  if {$name eq "clk_core"} {
    continue
  } elseif {$on_south} {
    lappend south $name
  } else {
    lappend west $name
  }
}

set middle [expr {($core_x0 + $core_x1) / 2}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $middle 0] -pin_size {0.3 1.0} -force_to_die_boundary

set south_x0 [expr {$core_x0 + $cache_edge_gap + $cache_width + $macro_halo}]
set south_x1 [expr {$core_x1 - $cache_edge_gap - $cache_width - $macro_halo}]
set west_y0 [expr {$core_y0 + $cache_pair_height + $macro_halo}]
set west_y1 [expr {$column_y - $macro_halo}]
set_io_pin_constraint -pin_names $south -region bottom:$south_x0-$south_x1
set_io_pin_constraint -pin_names $west -region left:$west_y0-$west_y1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing \
  -exclude top:* -exclude right:* -exclude bottom:0-$south_x0 -exclude bottom:$south_x1-$die_x1 \
  -exclude left:0-$west_y0 -exclude left:$west_y1-$die_y1

# report
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set file [open $reports/floorplan.txt w]
puts $file [format "core %.2f x %.2f um, %.3f mm2, aspect %.2f" $core_width $core_height \
  [expr {$core_width * $core_height / 1e6}] [expr {$core_width / $core_height}]]
puts $file [format "die %.2f x %.2f um" $die_x1 $die_y1]
puts $file [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
puts $file [format "macro-free west stretch %.2f um" $west_free]
puts $file "south pins [expr {[llength $south] + 1}], west pins [llength $west]"
close $file
puts [exec cat $reports/floorplan.txt]

# kept in the database for the floorplan check of later stages
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

write_db $build/3_floorplan.odb
