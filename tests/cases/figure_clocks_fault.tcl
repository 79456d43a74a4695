read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# The source is a database before the clock tree, so clk reaches its flip-flops through no buffer.
set clock_pins 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    incr clock_pins
  }
}
if {$clock_pins == 0} {
  error "$::env(FAULT_SOURCE) has a clock tree: clk drives no clock pin directly"
}

# The ring clock loses every sink.
set net [[$block findBTerm ring_clk] getNet]
set removed 0
foreach iterm [$net getITerms] {
  $iterm disconnect
  incr removed
}
puts "clk drives $clock_pins clock pins directly; $removed pins taken off ring_clk"
write_db $::env(FAULT_ODB)
