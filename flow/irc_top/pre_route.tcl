# CLOCK WIRES
# The tree's non-default rules double the clock wires' spacing. Under
# partition 1, where the clock roots meet error former 1 and error-power
# unit 1, global routing with them kept about 800 edges over capacity after
# 50 rounds (run top-cts); without them it ended with none, the north-south
# nets going round partition 0 by the channels (run top-grt-nondr).
# The own trunk's 20 or so nets lose theirs too: with it, the detailed
# route of run top-close stalled in one worker of its fourth round with
# 58 violations left, for 18 minutes before it was stopped.
set block [ord::get_db_block]
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "clock nets without their non-default rule: $rules"
