# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks a bank apart from the flops around it and
# costs hold buffers. The banks' clock pins leave the clock net here and join register leaves after the tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
