# Test of the reset groups on small cases

source [file join [file dirname [info script]] reset_groups.tcl]
set cases [file join [file dirname [info script]] .. tests cases]
set failed 0

proc read_rows {file} {
  set handle [open $file]
  set rows {}
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend rows [concat reset $line]
    }
  }
  close $handle
  return $rows
}

# Each case names the outcome that it expects for rst_ch_n at each corner and check
foreach {name expected} {
  reset_groups_release_1_6.txt {slow recovery 1 slow removal 0 fast recovery 1 fast removal 0}
  reset_groups_release_1_5.txt {slow recovery 0 slow removal 1 fast recovery 0 fast removal 1}
  reset_groups_lost_pins.txt {slow recovery 0 slow removal 0 fast recovery 0 fast removal 0}
} {
  set rows [read_rows [file join $cases $name]]
  foreach {corner check want} $expected {
    set got [counted_with_toggle $rows partitions $corner $check]
    if {$got != $want} {
      puts "reset groups test: FAIL, $name $corner $check counted with rst_ch_tog_n $got, expected $want"
      set failed 1
    } else {
      puts "reset groups test: $name $corner $check counted with rst_ch_tog_n $got"
    }
  }
}
if {$failed} {
  puts "reset groups test: FAIL"
  exit 1
}
puts "reset groups test: PASS"
