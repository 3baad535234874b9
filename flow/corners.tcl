# CORNER PARASITICS
# The kit's extraction rules and the platform's wire table describe one nominal corner.
# Sign-off times the slow corner at maximum RC and the fast one at minimum RC, taking
# the nominal capacitance times 1.12 and 0.88 with the resistance unchanged, so every
# estimate and every extracted SPEF of the flow is scaled the same way. A session with
# one corner loads the slow libraries and takes the slow factor.
set corner_cap_factor {slow 1.12 typ 1.0 fast 0.88}
set stage_corners {}

proc corner_factor {corner} {
    global corner_cap_factor
    foreach {name factor} $corner_cap_factor {
        if {[string match ${name}* $corner]} {
            return $factor
        }
    }
    fail "no capacitance factor for corner $corner"
}

# The platform's table, scaled for each corner that the session defines.
proc apply_corner_rc {} {
    global platform stage_corners
    set fh [open $platform/setRC.tcl]
    set table [read $fh]
    close $fh
    set scaled 0
    foreach corner [expr {[llength $stage_corners] ? $stage_corners : {slow}}] {
        set factor [corner_factor $corner]
        set where [expr {[llength $stage_corners] ? [list -corner $corner] : {}}]
        foreach line [split $table "\n"] {
            if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
                if {[regexp -- {-capacitance\s+(\S+)} $arguments -> value]} {
                    regsub -- {(-capacitance\s+)\S+} $arguments "\\1[expr {$value * $factor}]" arguments
                }
                $command {*}$arguments {*}$where
                incr scaled
            } elseif {[regexp {^\s*[^#\s]} $line]} {
                fail "unread line in $platform/setRC.tcl: $line"
            }
        }
    }
    if {!$scaled} {
        fail "no wire parasitics in $platform/setRC.tcl"
    }
}

# A copy of a nominal SPEF for one corner, its capacitance unit scaled by the corner's
# factor, beside the original.
proc corner_spef {spef corner} {
    set factor [corner_factor $corner]
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $scaled w]
    set found 0
    for {set n 0} {$n < 40 && [gets $in line] >= 0} {incr n} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT $factor PF"
            set found 1
        }
        puts $out $line
    }
    if {!$found} {
        close $in
        close $out
        file delete $scaled
        fail "$spef has no capacitance unit of 1 PF in its header"
    }
    fcopy $in $out
    close $in
    close $out
    return $scaled
}

proc read_corner_spefs {spef corners} {
    foreach corner $corners {
        read_spef -corner $corner [corner_spef $spef $corner]
    }
}
