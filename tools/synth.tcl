# ====================================================================
# synth.tcl : gatesyn synthesis of the flat netlist
# ====================================================================

lassign $argv mode out_dir sdc_file top
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

# ====================================================================
# Libraries
# ====================================================================
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $sram/lef/$macro.lef
}

# Scan flops, delay cells and antenna diodes are left to the layout.
# sg13g2_slgcp_1 stays usable because sched_clock_gate instantiates it.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_antennanp
    sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ====================================================================
# Design rules
# ====================================================================
# Registers keep their names, polarity and duplicates, because the
# RTL comparison at sign-off pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

if {$mode eq "units"} {
    set_keep_hierarchy -all -across
}

# ====================================================================
# Read and build
# ====================================================================
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stay, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

if {$mode eq "netlist"} {
    synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
} else {
    synthesize
}

# ====================================================================
# Results
# ====================================================================
if {$mode eq "netlist"} {
    report_results                > $out_dir/results.txt
    report_cell_usage             > $out_dir/cells.txt
    report_checks -path_count 20  > $out_dir/setup.txt
    report_check_types -violators > $out_dir/electrical.txt
    write_register_record $out_dir/registers.tsv
    write_netlist $out_dir/$top.v
} else {
    # Cells and area by unit, buffers and ties aside, macros apart
    set count [dict create]
    set area  [dict create]
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_buffer]} continue
        if {[string match sg13g2_tie* [get_property $cell ref_name]]} continue
        set path [split [get_full_name $cell] /]
        set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
        if {[get_property $cell is_macro]} {
            set unit "(macros)"
        }
        if {![dict exists $count $unit]} {
            dict set count $unit 0
            dict set area  $unit 0.0
        }
        dict incr count $unit
        dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
    }

    set total_count 0
    set total_area  0.0
    set report [open $out_dir/units.txt w]
    puts $report [format "%-24s %8s %12s" unit cells area_um2]
    foreach unit [lsort [dict keys $count]] {
        if {$unit eq "(macros)"} continue
        puts $report [format "%-24s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
        incr total_count [dict get $count $unit]
        set total_area [expr {$total_area + [dict get $area $unit]}]
    }
    puts $report [format "%-24s %8d %12.1f" "(cells)" $total_count $total_area]
    if {[dict exists $count "(macros)"]} {
        puts $report [format "%-24s %8d %12.1f" "(macros)" [dict get $count "(macros)"] [dict get $area "(macros)"]]
    }
    close $report
}
