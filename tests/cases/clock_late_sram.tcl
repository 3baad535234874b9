# One bank is clocked from a buffer behind the leaf of one of its capture flops, so it
# arrives after that flop.
set block [ord::get_db_block]
set bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set bank $inst
        break
    }
}
# Its first capture flop, through the buffers and diodes that repair may have added.
set flop ""
set frontier [list [[$bank findITerm "A_DOUT\[0\]"] getNet]]
for {set depth 0} {$depth < 4 && $flop eq ""} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[$inst findITerm SCD] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                set flop $inst
                break
            }
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            }
        }
        if {$flop ne ""} break
    }
    set frontier $next
}
set leaf [[$flop findITerm CLK] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] late_sram_clock]
$buffer setLocation {*}[$flop getLocation]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $leaf
set late [odb::dbNet_create $block late_sram_clock]
[$buffer findITerm X] connect $late
[$bank findITerm A_CLK] disconnect
[$bank findITerm A_CLK] connect $late
puts "clock_late_sram: [$bank getName] clocked behind [$flop getName]"
