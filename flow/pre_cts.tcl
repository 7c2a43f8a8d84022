# =============================================================================
# pre_cts.tcl  SRAM clock pins off the tree
# =============================================================================

# The tree builder would put the 16 SRAMs on a macro tree of their own,
# clocked well apart from the registers around them. Their clock pins are
# taken off the clock net here and hung on the register tree after it is
# built.
set ::sao_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sao_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "pre_cts: [llength $::sao_sram_clocks] SRAM clock pins taken off the tree"
