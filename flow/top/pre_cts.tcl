source flow/common/pre_cts.tcl

# REGISTER FILE CLOCKS
# The tree builder would put the register files on the tiles' macro tree and clock them well ahead
# of the estimator's flops. Their clock pins leave the tree here and join a leaf of the register
# tree after it is built, beside the nearest flop on the same clock.
set ::regfile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set flops {}
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend flops [[$sink getInst] getName]
      }
    }
    if {![llength $flops]} {
      utl::error FLW 950 "No flop shares the clock of [$inst getName]/$pin"
    }
    lappend ::regfile_clocks [list [$inst getName] $pin $flops]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::regfile_clocks] register file clock pins taken off the tree"
