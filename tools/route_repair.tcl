# Repair rounds on global routes as laypnr trials

proc begin_round {} {
  begin_trial
}

# Keep a round that leaves setup no worse, and take back one that does.
proc end_round {before after} {
  if {$after < $before} {
    end_trial -undo
    return 0
  }
  end_trial -keep
  return 1
}
