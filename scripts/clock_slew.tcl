# Clock slew at the clock pins of a stage's database, at the typical corner, where the
# clock slew limit of 150 ps applies: the SPEF when one is given (CLOCK_SLEW_SPEF), else
# the placement estimate. It lists the count of clock pins over 120 ps and over 150 ps and
# the worst pins with their clock nets, so that a tree is judged at the tree stage before
# a full run. A report, not a check: sign-off's clocks check judges the routed layout.
# Usage: CLOCK_SLEW_ODB=db CLOCK_SLEW_REPORT=file [CLOCK_SLEW_SPEF=spef] openroad -exit scripts/clock_slew.tcl
proc slew_fail {message} {
    puts stderr "CLOCK SLEW FAIL: $message"
    exit 1
}
foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        slew_fail "$name is not set"
    }
}
if {![file readable $::env(CLOCK_SLEW_ODB)]} {
    slew_fail "cannot read $::env(CLOCK_SLEW_ODB)"
}
source flow/settings.tcl
source flow/zones.tcl
source flow/corners.tcl
proc fail {message} {
    slew_fail $message
}
set stage_corners {typ}
define_corners typ
foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${sram_bank}_typ_1p20V_25C.lib \
        $kit/sg13g2_sram/lib/${sram_line}_typ_1p20V_25C.lib] {
    read_liberty -corner typ $lib
}
read_db $::env(CLOCK_SLEW_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The typical corner takes the platform's wire values as they are.
set corner_cap_factor {typ 1.0}
apply_corner_rc
if {[info exists ::env(CLOCK_SLEW_SPEF)] && $::env(CLOCK_SLEW_SPEF) ne ""} {
    read_spef -corner typ $::env(CLOCK_SLEW_SPEF)
    set parasitics "from $::env(CLOCK_SLEW_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "CLOCK" || ![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} {
            slew_fail "no timing pin for [$inst getName]/[[$term getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            slew_fail "no slew at [$inst getName]/[[$term getMTerm] getName]"
        }
        lappend pins [list [expr {$slew * 1000.0}] [$inst getName] [[$term getNet] getName]]
    }
}
if {![llength $pins]} {
    slew_fail "no clock pins found"
}
set pins [lsort -real -decreasing -index 0 $pins]
set fh [open $::env(CLOCK_SLEW_REPORT) w]
puts $fh "Clock slew at the typical corner, parasitics $parasitics, in ps."
puts $fh [format "clock pins %d, over 120 ps %d, over 150 ps %d, worst %.1f ps" [llength $pins] \
    [llength [lmap pin $pins {expr {[lindex $pin 0] > 120.0 ? 1 : [continue]}}]] \
    [llength [lmap pin $pins {expr {[lindex $pin 0] > 150.0 ? 1 : [continue]}}]] [lindex $pins 0 0]]
puts $fh ""
puts $fh [format "%8s  %-50s %s" slew_ps instance net]
foreach pin [lrange $pins 0 9] {
    puts $fh [format "%8.1f  %-50s %s" {*}$pin]
}
close $fh
puts "clock slew report: $::env(CLOCK_SLEW_REPORT)"
