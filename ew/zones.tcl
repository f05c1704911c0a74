# ============================================================================
# zones.tcl
# Zones of the east-west derivative for the area table
# ============================================================================
set ::env(GRADE_SETTINGS) ew/settings.tcl
source flow/settings.tcl
set zones {}
foreach {name left right} $floorplan_zones { lappend zones $name:$left:$right }
puts [join $zones ,]
