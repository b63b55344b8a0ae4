# Global placement

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/4_pdn.odb
read_libraries
load_timing

# Refuse a floorplan or constraints that sign-off would fail
check_macros
check_supply_pins
check_supply_grid

# Stitch the scan chains along a first, rough placement
global_placement -skip_nesterov_place
source $flow_dir/scan_chains.tcl

# Read the constraints again, since the lockup latches that they name exist only now
read_constraints $::env(SDC_FILE)
check_constraints $level_dir/reports/unconstrained.rpt
check_crossings $level_dir/reports/crossings.rpt

# Keep repair off the nets between synchronizer stages for the rest of the flow, because a delay cell there takes
# settling time from a metastable first stage. Hold repair after the clock tree had put one on an output buffer
# pointer (release-1.5 trial: hold12382, 0.25 ns, on a path with 0.10 ns of hold slack without it).
set synchronizer_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Q]
  if {![string match *stage1* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  [$output getNet] setDoNotTouch 1
  incr synchronizer_nets
}
puts "global_place: $synchronizer_nets synchronizer first-stage nets kept from repair"
if {$synchronizer_nets == 0} {
  error "global_place: no synchronizer first stage (*stage1*) found"
}

# Release the clock cells while repair buffers their select and enable nets, which fails on a protected load;
# the cells themselves must come out unchanged
set clock_cells_before [clock_cell_masters]
protect_clock_cells 0

# Buffer every port, so that no port meets logic directly
buffer_ports

# Place
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Put each register that captures SRAM read data straight from a pin beside that pin, as the engine pipeline
# (specification, Engine pipeline) assumes. The macro's clock-to-output takes most of the cycle, while the register's
# own output has a whole cycle to reach its loads; timing-driven placement had pulled such registers up to 1 mm
# towards their loads (top-final2: 0.83 ns of wire after the pin of the coefficient SRAM, -0.128 ns). A level asks
# for this by setting sram_capture_gap, the distance in um from the macro's edge past its halo.
proc place_sram_captures {gap} {
  global sram_masters macro_halo
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      foreach load [[$iterm getNet] getITerms] {
        set flop [$load getInst]
        if {$flop eq $inst || [[$load getMTerm] getName] ne "D"} {
          continue
        }
        set master [$flop getMaster]
        set offset [ord::microns_to_dbu [expr {$macro_halo + $gap}]]
        set x [expr {$pin_x - [$master getWidth] / 2}]
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
          set y [expr {[$box yMin] - $offset - [$master getHeight]}]
        } else {
          set y [expr {[$box yMax] + $offset}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "global_place: $moved SRAM read registers placed beside their pins"
  if {$moved == 0} {
    error "global_place: sram_capture_gap is set, but no register captures an SRAM output"
  }
}
if {[info exists sram_capture_gap]} {
  place_sram_captures $sram_capture_gap
}

# Repair slew, capacitance, fanout and long wires, with margins for the routed wires (an SRAM output pin met its
# limit here and missed it after routing)
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_stage_timing global_place_unrepaired

# Repair setup with a margin for the clock tree
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Protect the clock cells again, then connect the new cells' supplies
restore_clock_cells $clock_cells_before
global_connect
check_supply_pins

report_stage_design global_place
report_stage_timing global_place
write_db $level_dir/5_global_place.odb
