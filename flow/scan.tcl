source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat [list $slow_cell_lib] $slow_macro_libs] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design quiraing_ecu
read_sdc $::env(FLOW_SDC)

# abc's buffers go, repair_design sizes the nets again after placement
remove_buffers

# every flop becomes its scan twin, stitched after global placement
scan_replace

# scan enable of every flop
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
set gates 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  if {[string match sg13g2_slgcp* [$master getName]]} {
    # gates inferred in synthesis come with SCE tied low
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
      incr gates
    }
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr replaced
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

set file [open $reports/scan.txt w]
puts $file "scan flops $replaced"
puts $file "clock gates tied to scan_en $gates"
close $file
puts "scan flops $replaced"

write_db $build/2_scan.odb
