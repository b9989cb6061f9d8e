# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the
# flops. Their clock pins leave the clock net here and join the register tree after it.
set block [ord::get_db_block]
set ::nzc_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::nzc_sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 971 "[llength $::nzc_sram_clock_pins] SRAM clock pins held off the tree"
