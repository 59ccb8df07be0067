# Self-test of the annotation reading in flow/wire_bridge.tcl, on the reports in
# tests/cases/annotation: a report without its summary line, a report with an
# unparsed line and a report that names drivers but no load must each stop the
# flow; the well-formed report must give its loads.
source flow/wire_bridge.tcl

set expected {
  missing_summary stop
  unparsed_line stop
  driver_without_load stop
  good {{b/X c/A} {b/X e/B}}
}

set failures 0
foreach {name want} $expected {
  set file [open tests/cases/annotation/$name.txt]
  set text [read $file]
  close $file
  proc report_parasitic_annotation {args} [list puts -nonewline $text]
  set failed [catch {partial_loads} result]
  if {$want eq "stop"} {
    if {$failed} {
      puts "ok   $name: stopped ($result)"
    } else {
      puts "FAIL $name: accepted as $result"
      incr failures
    }
  } elseif {$failed || $result ne $want} {
    puts "FAIL $name: $result"
    incr failures
  } else {
    puts "ok   $name: $result"
  }
}
if {$failures} {
  puts "WIRE BRIDGE SELFTEST FAIL"
  exit 1
}
puts "WIRE BRIDGE SELFTEST PASS"
