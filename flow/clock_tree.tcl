# Clock tree preparation

# Estimate clock wires on M5, where the trunk and branches run. The
# platform's average (51 ohm/um) is almost three times M5's and would make
# the tree builder chain far more buffers than the route needs.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off clk. The tree builder would give them a
# macro tree of their own, clocked well ahead of the registers; post_cts.tcl
# hangs them on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $clock_net} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off clk for the tree build"
