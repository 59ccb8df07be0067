# Extraction of the finish stage's bridged database, in a session of its own since
# extraction rewrites the wires that it reads: no load pin may be left off its
# net's RC tree.
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/parasitics.tcl
source flow/wire_bridge.tcl
set build $::env(FLOW_BUILD)
set_thread_count $thread_count

read_db $build/finish_bridged.odb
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
define_process_corner -ext_model_index 0 X
extract_corners finish_bridged
set left [partial_loads]
if {[llength $left]} {
  error "load pins still off their RC tree after the bridges: $left"
}
puts "no load pin off its RC tree after the bridges"
