source flow/settings.tcl
source flow/backend_settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

read_db $build/10_fix.odb

# the SRAM pins and SRAM-driven cell inputs without a diode beside them, which
# the stages before have placed (flow/sram_diodes.tcl)
source flow/sram_diodes.tcl
set file [open $reports/finish_sram_diodes.txt w]
puts $file [sram_diode_summary final]
foreach iterm [sram_diode_missing [ord::get_db_block]] {
  puts $file "  without a diode: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $file

# Every load pin on its net's RC tree: the fix stage's extraction is read back
# and each pin that it leaves off gets a bridge (flow/wire_bridge.tcl), then the
# extraction is made again and must leave none.
source flow/parasitics.tcl
source flow/wire_bridge.tcl
define_corners slow fast
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [list $fast_cell_lib] $fast_macro_libs] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_corner_rc
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_fix_$corner.spef
}
set bridged [bridge_partial_loads]
set file [open $reports/finish_bridges.txt w]
puts $file "load pins bridged to their net's RC tree: [llength $bridged]"
foreach load $bridged {
  puts $file "  $load"
}
close $file
# the bridged wires are extracted again in a session of their own, since the
# extraction rewrites the wires it reads and drops the router's patches
if {[llength $bridged]} {
  write_db $build/finish_bridged.odb
  exec openroad -no_init -exit flow/bridge_check.tcl >& $reports/finish_bridge_check.log
  exec cat $reports/finish_bridge_check.log >> $reports/finish_bridges.txt
}

# plain fill only, since decap cells break M1.b
filler_placement $fill_cells
check_placement

# supplies of every cell added since the grid
global_connect
set file [open $reports/finish.txt w]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/finish_grid_$net.txt
  puts $file "$net grid connected"
}
close $file

write_db $build/final.odb
save_image -resolution 3 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/routed.png
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# the technology's LEF paths count from the DEF's folder, or the stream loses its vias
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $build/final.lyt --reference-dir $build \
  --lef-files $tech_lef $cell_lef {*}$macro_lefs --map-files $platform_dir/sg13g2.map
set ::env(GDS_ALLOW_EMPTY) $empty_gds_cells
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$build/final.def \
  -rd in_files=[join [concat [list $cell_gds_file] $sram_gds_files]] -rd seal_file= \
  -rd out_file=$build/final.gds -rd tech_file=$build/final.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $reports/finish_stream.log
foreach line [split [exec cat $reports/finish_stream.log] \n] {
  if {[string match Warning:* $line] && ![string match "*purpose 'BLOCKAGE'*" $line]} {
    error "stream: $line"
  }
}
puts "final.gds [file size $build/final.gds] bytes"
