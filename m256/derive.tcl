# ============================================================================
# derive.tcl
# A release 1.0 layout script run with the memory derivative's names
# ============================================================================
# Some of release 1.0's stage scripts name its seven SRAMs. The derivative
# runs each such script as released, with each named text replaced; every
# text must occur exactly once, so a changed script stops the stage rather
# than run half-replaced.
proc run_derived {script replacements} {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {old new} $replacements {
        set count 0
        set at [string first $old $text]
        while {$at >= 0} {
            incr count
            set at [string first $old $text [expr {$at + 1}]]
        }
        if {$count != 1} { error "$script holds '$old' $count times, not once" }
        set text [string map [list $old $new] $text]
    }
    uplevel #0 $text
}
