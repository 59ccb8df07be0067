yosys -import
source flow/settings.tcl

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# macros and kit cells instantiated by the wrappers
foreach lib $slow_macro_libs {
  read_liberty -lib $lib
}
read_liberty -lib $slow_cell_lib

read_slang {*}$::env(RTL_FILES) --top quiraing_ecu --keep-hierarchy

# assertions and prints stay in simulation
chformal -remove
delete {t:$print}
hierarchy -check -top quiraing_ecu

# register arrays are mapped to flops word by word before the generic passes,
# so no words are merged or widened and every flop keeps the rtl's word and bit
yosys proc
memory -nomap -nowiden
memory_map
# the generic passes, written out to add keepdc
synth -top quiraing_ecu -noabc -run :coarse

# keepdc stops opt_merge, opt_dff and wreduce from merging, trimming or tying off
# flops, so every rtl register keeps a flop of its own name for the comparison
# with the rtl. A zero start value still lets the coarse passes tie off flops
# with a constant 0 input. Flops with a constant 1 input stay, because the
# comparison starts every register at 0.
setundef -zero -init
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# no start value in the netlist
setattr -unset init
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
synth -top quiraing_ecu -noabc -run check:

# register groups that share an enable get a clock gate in place of a hold mux.
# The set index of each cache lookup is left out: it feeds the enables of the
# gates of all 128 tag entries, and behind a gate of its own it was launched
# about 0.55 ns after them, which left those enables 0.50 ns short of setup.
# The tag entries, valid bits and run numbers of each lookup keep a hold mux
# too: their enables are the end of the lookup's longest cone (set index, tag
# compare, victim test, set decode), and a gate's enable is due at the gate's
# clock, about 0.5 ns before a leaf register's, plus the gate's 0.33 ns setup.
# In the fifth layout's sign-off every setup miss (123 gates, -0.334 ns) ended
# there.
dffunmap -ce-only w:line_set %ci1
dffunmap -ce-only *comp_lookup*/w:tag?* %ci1 *comp_lookup*/w:last_use?* %ci1
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

# readable register names for equivalence
splitnets
yosys rename -wire t:*DFF*
opt_clean

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt
setundef -zero

set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $abc_driver_cell"
puts $file "set_load $abc_load_ff"
close $file
abc -script $abc_script -liberty $slow_cell_lib {*}$dont_use_args -constr $constr -D $clock_period_ps

set stat_libs [list -liberty $slow_cell_lib]
foreach lib $slow_macro_libs {
  lappend stat_libs -liberty $lib
}

# units are the instances of the top
tee -q -o $build/units.list select -list quiraing_ecu/c:u_*
set units {}
set file [open $build/units.list]
foreach line [split [read $file] "\n"] {
  if {[regexp {^quiraing_ecu/(u_\S+)$} [string trim $line] -> unit]} {
    lappend units $unit
  }
}
close $file

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# cells, flops and area of each unit
set file [open $reports/synth_units.txt w]
puts $file [format "%-16s %8s %8s %12s" unit cells flops "area um2"]
foreach unit [concat $units total] {
  set selection [expr {$unit eq "total" ? "quiraing_ecu/c:*" : "quiraing_ecu/c:*$unit.*"}]
  tee -q -o $build/unit.stat stat {*}$stat_libs $selection
  set text [read [set stat [open $build/unit.stat]]]
  close $stat
  set cells 0
  set flops 0
  set area 0.0
  regexp -line {^\s+(\d+)\s+\S+\s+cells$} $text -> cells
  regexp -line {Chip area for [^:]*: ([0-9.]+)} $text -> area
  foreach {match count} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+sg13g2_dfrbp\S*$} $text] {
    incr flops $count
  }
  puts $file [format "%-16s %8d %8d %12.0f" $unit $cells $flops $area]
}
close $file

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
