# ECO repair steps with the router's own options

# Cell moves can also retune the clock tree, which every mode shares.
proc repair_setup_step {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_cell_moves
}

# Without -hold_missed_only the repair also pads ends that meet the margin.
proc repair_hold_step {margin} {
  repair_hold_with_delay_cells -hold_margin $margin -hold_missed_only -skip_cell_moves
}
