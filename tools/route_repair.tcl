# Repair rounds on global routes as laypnr trials

proc begin_round {} {
  begin_trial
}

# Take back a round that loses more setup than the settings allow, and keep
# any other. A round that loses a little is often won back by the next.
proc end_round {before after} {
  if {$after < $before - $::ROUTE_ROUND_SETUP_LOSS} {
    end_trial -undo
    return 0
  }
  end_trial -keep
  return 1
}
