# Reset groups of the reset timing report

# Find the row of one reset, level, corner and check among the result rows
proc reset_row {results reset level corner check} {
  return [lsearch -inline -index 4 [lsearch -all -inline -index 3 [lsearch -all -inline -index 2 \
    [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $results reset] $reset] $level] $corner] $check]
}

# rst_ch_n is rst_ch_tog_n gated by ch_run, so the worst recovery or removal path of each of its pins starts at
# whichever register the layout makes later or earlier. A check that gives rst_ch_n no row counts with rst_ch_tog_n
# only if rst_ch_tog_n's row holds exactly the pins that the other check puts in the two groups, rst_ch_n included.
proc counted_with_toggle {results level corner check} {
  set other [expr {$check eq "recovery" ? "removal" : "recovery"}]
  set own [reset_row $results rst_ch_n $level $corner $other]
  set toggle_other [reset_row $results rst_ch_tog_n $level $corner $other]
  set toggle [reset_row $results rst_ch_tog_n $level $corner $check]
  if {$own eq "" || $toggle_other eq "" || $toggle eq ""} {
    return 0
  }
  return [expr {[lindex $toggle 5] == [lindex $own 5] + [lindex $toggle_other 5]}]
}
