# ============================================================================
# scan_swap.tcl
# Replace every flop with its ASAP7 scan twin
# ============================================================================

source flow/common.tcl
open_stage 4_grid

set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

# DFFHQNxN becomes SDFHxN of the same threshold. Both drive QN only, so the
# function is unchanged and the chains invert at every stage. The database
# can't swap masters of unlike pins, so each flop is made anew.
set swapped 0
set refused {}
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name] && ![string match SDF* $name]} {
            lappend refused "[$inst getName] ($name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${inst_name}_unscanned
    set scan_inst [odb::dbInst_create [block] $scan_master $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
if {[llength $refused]} {
    error "flops without a scan twin: [lrange $refused 0 9]"
}
puts "scan flops: $swapped"
global_connect

save_stage 5_scan_swap
