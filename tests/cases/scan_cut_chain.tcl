# Scan chain cut in the middle

# Cut chain CUT_CHAIN after CUT_DEPTH flops from its output, and tie the scan input of the flop there low
set block_db $::env(DATABASE)
set chain $::env(CUT_CHAIN)
set depth $::env(CUT_DEPTH)
read_db $block_db
set block [ord::get_db_block]

# Walk back from the output port through buffers and flops
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set flops 0
while {1} {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
    if {$flops == $depth} {
      break
    }
    set net [[$inst findITerm SCD] getNet]
  } elseif {[string match sg13g2_dl* $master]} {
    set net [[$inst findITerm D] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

# Tie its scan input low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_cut_tie]
set tie_net [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L_LO] connect $tie_net
$tie setLocation {*}[$inst getLocation]
$tie setPlacementStatus PLACED
set scan_input [$inst findITerm SCD]
$scan_input disconnect
$scan_input connect $tie_net
puts "scan cut: chain $chain cut at [$inst getName], flop $depth from scan_out\[$chain\]"
write_db $::env(CUT_DATABASE)
