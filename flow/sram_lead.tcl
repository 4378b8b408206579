# SRAM clock lead
# An SRAM input holds 50 ps after the clock (55 with the derate of its typical-only view),
# about a flop's clock-to-output at FF, so the tree clocks each SRAM this many ps ahead of
# its registers' mean arrival at SS (cts.tcl). Before the tree, with ideal clocks, the
# macros' clock pins get the same lead as latency, so that paths into and out of them are
# timed as the tree will clock them.
set sram_lead 45.0

proc set_sram_leads {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "set_sram_leads: no macro clock pin found"
  }
  set_clock_latency -[expr {$::sram_lead}] $pins
  puts [format "sram lead: %d macro clock pins %.1f ps ahead of the ideal clock" [llength $pins] $::sram_lead]
}
