# Hold repair pass
# Repair only the ends that miss the margin. Without -hold_missed_only the
# router also pads every end that meets the margin narrowly, which put a
# buffer on most direct scan links.
proc hold_repair_pass {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
