# ============================================================================
# picture.tcl
# Layout picture of a stage's DEF for review
# ============================================================================
# Run by openroad: DEF and PICTURE name the input and the image.

source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF)

# Supply wires would cover the cells.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
save_image -resolution 0.2 $::env(PICTURE)
