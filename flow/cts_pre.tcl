# ============================================================================
# cts_pre.tcl  Macro clock pins off the tree builder's macro tree
# ============================================================================

# The tree builder gives macros a tree of their own and clocks them well
# before the registers. Their clock pins are taken off the clock net here
# and joined to the register tree in cts_post.tcl. Clock wires are estimated
# on M5, where the tree runs, instead of the platform's average.
set_wire_rc -clock -layer M5

set ::rfc_macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [[$iterm getMTerm] getName]]} continue
    if {[[$iterm getMTerm] getSigType] eq "POWER" || [[$iterm getMTerm] getSigType] eq "GROUND"} continue
    set port_nets [$net getBTerms]
    if {![llength $port_nets]} continue
    lappend ::rfc_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "cts_pre: [llength $::rfc_macro_clock_pins] macro clock pins taken off the clock net"
foreach entry $::rfc_macro_clock_pins {
  puts "cts_pre: [join $entry { }]"
}
