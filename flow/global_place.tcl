# ============================================================================
# global_place.tcl
# First global placement around the fixed registers
# ============================================================================

source flow/common.tcl
open_stage 6_bitslice

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $place_layer_adjustment

# Units held to their zones, when settings name any
foreach {zone_name prefixes} $place_regions {
    lassign [zone $zone_name] left right
    set core [[block] getCoreArea]
    set region [odb::dbRegion_create [block] $zone_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $left] [$core yMin] [dbu $right] [$core yMax]
    set group [odb::dbGroup_create $region $zone_name]
    set members 0
    foreach inst [[block] getInsts] {
        if {[$inst isFixed]} continue
        foreach prefix $prefixes {
            if {[string match ${prefix}* [$inst getName]]} { $group addInst $inst; incr members; break }
        }
    }
    puts "region $zone_name: $members cells"
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage 7_global
