source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/3_floorplan.odb

# supplies; the srams' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid; the TopMetal1 straps are the block's supply pins, fed by the chip's TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# the rails reach TopMetal1 through via stacks under each TopMetal1 strap. Metal5
# straps run only over the srams: over the cells they would lie along the rails and
# either take the rails' via arrays, which close Metal2 to Metal4 for the strap's
# whole length, or block the rails' stacks to TopMetal1 (PDN-0179).
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the srams' supply pins run upright on Metal4 and take horizontal Metal5 straps,
# which join the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_metal5_width -pitch $strap_metal5_pitch -offset $strap_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

set file [open $reports/pdn.txt w]
foreach net {VDD VSS} {
  set wires 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    incr wires [llength [$swire getWires]]
  }
  puts $file "$net special shapes $wires"
}
close $file

write_db $build/4_pdn.odb
