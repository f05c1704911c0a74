# ============================================================================
# zones.tcl
# Zones of the memory derivative for the area table
# ============================================================================
set ::env(GRADE_SETTINGS) m256/settings.tcl
source flow/settings.tcl
set zones {}
foreach {name left right} $floorplan_zones { lappend zones $name:$left:$right }
puts [join $zones ,]
