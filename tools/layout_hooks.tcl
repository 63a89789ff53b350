# Layout tool hooks (laypnr)

# Bound the tree's skew, since the tree builder otherwise spends skew on setup timing
proc tool_cts_options {} {
  list -max_skew $::cts_max_skew
}

# Count opens, dead ends and loops in the routed metal
proc tool_wiring_faults {} {
  check_wiring
}
