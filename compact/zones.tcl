# ============================================================================
# zones.tcl
# Zones of the compact base for the area table
# ============================================================================

set ::env(GRADE_SETTINGS) compact/settings.tcl
source flow/settings.tcl
set zones {}
foreach {name left right} $floorplan_zones { lappend zones $name:$left:$right }
puts [join $zones ,]
