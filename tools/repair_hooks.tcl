# laypnr's repair for the 1.0 GHz grade's timing ECO (grade/timing_eco.tcl)
#
# Setup: threshold-voltage swaps are the only move, with the clock tree and
# cell places left alone, at a price of period in area of 30 percent (the top
# of the range that the tool advises where cell area counts for little; 100
# gave the same worst slack with 137 changes for 144). Hold: only endpoints that miss the margin
# are padded; without -hold_missed_only the repair padded 1,011 endpoints that
# met hold, for coupling and variation, and gained 0.1 ps.

proc grade_repair_setup {margin} {
  set_opt_config -area_per_period 30
  repair_timing -setup -sequence vt_swap -setup_margin $margin -skip_last_gasp -skip_cell_moves
}

proc grade_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}
