# Extraction of a routed database in a session of its own, since extraction rewrites the router's wires in memory.
# The typical SPEF and its copies scaled to each corner, as sign-off scales them.

source [file join [file dirname [info script]] common.tcl]

read_db $::env(EXTRACT_DB)
set base $::env(EXTRACT_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef ${base}_typ.spef
set handle [open ${base}_typ.spef]
set spef [read $handle]
close $handle
foreach corner {slow fast} {
  set handle [open ${base}_$corner.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $capacitance_scale($corner) PF"]
  close $handle
}
puts "extract: ${base}_typ.spef and its slow and fast copies"
