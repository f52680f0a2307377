# Hold repair pass
# Repair only the ends that miss the margin. Without -hold_missed_only the
# router also pads every end that meets the margin narrowly, which put a
# buffer on most direct scan links. The setup margin is the slack that a
# hold cell must leave on the paths through it.
proc hold_repair_pass {margin setup_margin} {
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -hold_missed_only
}
