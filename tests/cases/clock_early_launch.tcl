# The flop that drives one bank's first address bit is clocked from the bank's own clock
# net, so it launches with the bank and none of the bank's capture flops moves.
set block [ord::get_db_block]
set bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set bank $inst
        break
    }
}

# The nearest flop behind its first address bit, through the gates that select it.
set flop ""
set frontier [list [[$bank findITerm "A_ADDR\[0\]"] getNet]]
for {set depth 0} {$depth < 4 && $flop eq "" && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            if {[$driver findITerm SCD] ne "NULL"} {
                set flop $driver
                break
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                    lappend next [$input getNet]
                }
            }
        }
        if {$flop ne ""} break
    }
    set frontier $next
}
if {$flop eq ""} {
    puts stderr "clock_early_launch: no flop drives [$bank getName]/A_ADDR\[0\]"
    exit 2
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$bank findITerm A_CLK] getNet]
puts "clock_early_launch: [$flop getName] clocked with [$bank getName]"
