# ============================================================================
# pre_cts.tcl : SRAM clock pins off the clock net during the tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net here and join
# the register tree afterwards (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

source [file join [file dirname [info script]] clock_tree.tcl]
