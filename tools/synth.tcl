# ============================================================================
# synth.tcl
# Synthesis of charoite_cic for ASAP7 at SS
# ============================================================================
# Called from tools.mk as: gatesyn tools/synth.tcl FILELIST SDC OUTDIR THREADS [UNITS]
# UNITS is a list of unit:module pairs; those modules are then kept, and
# their cells are counted by unit.

lassign $argv file_list sdc_file out_dir threads units
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first: it sets the units and gives the flops. SRAM views come last
# because their own time unit is ns.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
# The SRAM masters are release 1.0's unless SRAM_MACROS names others.
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) ne "" ?
    $::env(SRAM_MACROS) : {fakeram_256x128 fakeram7_64x256}}]
read_liberty [lmap macro $sram_macros { string cat $lib_dir/ $macro .lib }]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               {*}[lmap macro $sram_macros { string cat $platform/lef/ $macro .lef }]]

# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the
# flow or the RTL. SLVT is kept for repair after placement.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFL* DHL* DLL* \
                   DFFASRHQN* *_ASAP7_75t_SL]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The simulation models of the SRAMs stay out, so the macros are their cells.
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        foreach part [split [string trimright $folder +] +] { lappend includes $part }
        continue
    }
    if {[string match -* $line]} continue
    set path [expr {[file pathtype $line] eq "relative" && ![file exists $line] ? [file join $list_dir $line] : $line}]
    set source [open $path]
    set text [read $source]
    close $source
    if {[regexp -line {^\s*module\s+fakeram} $text]} continue
    lappend sources $path
}
close $handle

set read_options {}
foreach folder $includes { lappend read_options -include $folder }
read_rtl -top charoite_cic {*}$read_options $sources

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Registers pair by name with the RTL, so sign-off's RTL check and the
# placement scripts find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set unit_of {}
foreach pair $units {
    lassign [split $pair :] unit module
    dict set unit_of $module $unit
}
if {[dict size $unit_of]} {
    set_keep_hierarchy [dict keys $unit_of]
}

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis builds for a late derate 5 % over the one layout times with, to
# leave room for what placement and the clock tree take.
set late_derate [expr {[info exists ::env(SYNTH_LATE_DERATE)] ? $::env(SYNTH_LATE_DERATE) : 1.10}]
set_timing_derate -late $late_derate -cell_delay
set_timing_derate -late $late_derate -net_delay

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

report_results                      > $out_dir/results.rpt
report_estimate -path_count 4       > $out_dir/estimate.rpt
report_cell_usage                   > $out_dir/cells.rpt
report_checks -path_count 20        > $out_dir/paths.rpt
report_self_check                   > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/charoite_cic.v

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# Each module's own cells, without SRAMs and kept modules, from the usage
# report; variants of one module (name$1) count with it.
if {[dict size $unit_of]} {
    set handle [open $out_dir/cells.rpt]
    set counts {}
    set module ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^=== (.+) ===} $line -> module]} {
            regsub {\$[0-9]+$} $module {} module
            continue
        }
        if {$module eq "" || $module eq "design hierarchy"} continue
        if {[regexp {^\s+([0-9]+)\s+([0-9.]+) cells$} $line -> count area]} {
            dict incr counts $module,cells $count
            dict set counts $module,area [expr {[expr {[dict exists $counts $module,area] ? [dict get $counts $module,area] : 0.0}] + $area}]
        } elseif {[regexp {^\s+([0-9]+)\s+([0-9.]+)\s+(fakeram\S+)$} $line -> count area]} {
            dict incr counts $module,cells -$count
            dict set counts $module,area [expr {[dict get $counts $module,area] - $area}]
        } elseif {[regexp {^\s+([0-9]+)\s+- submodules$} $line -> count]} {
            dict incr counts $module,cells -$count
        }
    }
    close $handle

    set totals {}
    foreach key [dict keys $counts *,cells] {
        set module [lindex [split $key ,] 0]
        set unit [expr {[dict exists $unit_of $module] ? [dict get $unit_of $module] : "top"}]
        dict incr totals $unit,cells [dict get $counts $module,cells]
        dict set totals $unit,area [expr {[expr {[dict exists $totals $unit,area] ? [dict get $totals $unit,area] : 0.0}] + [dict get $counts $module,area]}]
    }
    set handle [open $out_dir/units.rpt w]
    puts $handle [format "%-12s %8s %10s" unit cells "area um2"]
    set all 0
    foreach key [lsort [dict keys $totals *,cells]] {
        set unit [lindex [split $key ,] 0]
        puts $handle [format "%-12s %8d %10.1f" $unit [dict get $totals $key] [dict get $totals $unit,area]]
        incr all [dict get $totals $key]
    }
    puts $handle [format "%-12s %8d" total $all]
    close $handle
}
