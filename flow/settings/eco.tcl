# Routed ECO settings

# slack that the repair on extracted wires aims for
set ECO_SETUP_MARGIN 0
set ECO_HOLD_MARGIN 3

# rounds: database written, database read, constraints in place of the flow's
set ECO_ROUNDS {
  5_eco_flow    {5_route ""}
  5_eco_shift   {5_eco_flow constraints/shift.sdc}
  5_eco         {5_eco_shift constraints/capture.sdc}
}
