# ==========================================================================
# setup.tcl    Libraries, corners and parasitics for every stage
# ==========================================================================

set design_top ovd
set flow_dir   [file dirname [file normalize [info script]]]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set layout_dir   [setting LAYOUT_DIR [pwd]/layout]
set netlist_file [setting NETLIST ""]
set sdc_file     [setting SDC ""]
set shift_sdc    [setting SHIFT_SDC ""]
set thread_count [setting LAYOUT_THREADS 8]
file mkdir $layout_dir $layout_dir/reports

set_thread_count $thread_count

# --------------------------------------------------------------------------
# Block settings
# --------------------------------------------------------------------------

# Every block shares the stage scripts. Each has its outline, band plan,
# memory set and stage settings in a folder of its own.
set block_name [setting BLOCK ""]
set block_dir  $flow_dir/blocks/$block_name
if {$block_name eq "" || ![file isdirectory $block_dir]} { fail "BLOCK '$block_name' names no folder in $flow_dir/blocks" }

proc block_settings {stage} {
    set file $::block_dir/$stage.tcl
    if {![file exists $file]} { fail "block $::block_name has no $stage settings ($file)" }
    uplevel #0 [list source $file]
}

block_settings outline
block_settings macros

# --------------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------------

set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/$bank_master.lef $lef_dir/$weight_master.lef]

# --------------------------------------------------------------------------
# Timing corners
# --------------------------------------------------------------------------

# The SRAM views are typical only, so both corners read the same macro
# Liberty and the SDC derates it.
set lib_dir $platform_dir/lib/NLDM
set threshold_flavors {RVT LVT SLVT}
proc corner_libraries {process} {
    global lib_dir threshold_flavors bank_master weight_master
    set files {}
    foreach flavor $threshold_flavors {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib.gz]] 0]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    lappend files $lib_dir/$bank_master.lib $lib_dir/$weight_master.lib
    return $files
}

# A view of the finished block is written with its one corner loaded.
set timing_corners [setting TIMING_CORNERS {ss ff}]
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach file [corner_libraries [string toupper $corner]] { read_liberty -corner $corner $file }
}

# --------------------------------------------------------------------------
# Cell choices
# --------------------------------------------------------------------------

set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_R
set tree_buffer    BUFx12f_ASAP7_75t_SL
set signal_buffer  BUFx4f_ASAP7_75t_R

# Every input must arrive about 43 ps after the mean clock at FF to meet
# hold (runs/diagnosis_1_2.rst), so its port buffer is the delay cell.
set input_buffer   HB4xp67_ASAP7_75t_R
set scan_enable_root_buffer BUFx12f_ASAP7_75t_R
set fill_masters   {}
foreach flavor {R L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${fill}_ASAP7_75t_$flavor
    }
}

# Repair keeps to the cells that synthesis may use, and adds no clock gate.
source $flow_dir/cell_set.tcl
set dont_use_cells [concat $barred_cells $barred_repair_cells ICG*]

# --------------------------------------------------------------------------
# ECO margins
# --------------------------------------------------------------------------

# Slack in ps that the ECO stage keeps in hand on extracted timing, one
# corner a session (doc/specification.rst, section 12.5).
set eco_setup_margin [setting ECO_SETUP_MARGIN 0]
set eco_hold_margin  [setting ECO_HOLD_MARGIN 10]

# --------------------------------------------------------------------------
# Routing layers and parasitics
# --------------------------------------------------------------------------

set signal_layers M2-M7

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform's clock wire value is a mixed-layer average of 51 ohm/um.
    # The tree is routed on the upper layers, so M5 values are used.
    set_wire_rc -clock -layer M5

    # M8 and M9 carry the chip's supply above the block and have no
    # resistance in the platform, which stops grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# The technology LEF gives the cut layers no resistance, so extraction
# would count every via as a short. The platform's via values (in kohm, in
# its set_layer_rc lines) go onto the cut layers in ohms before extraction.
proc set_cut_resistances {} {
    global platform_dir
    set handle [open $platform_dir/setRC.tcl]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} { fail "setRC.tcl names cut layer $layer, which the technology lacks" }
            $tech_layer setResistance [expr {1000.0 * $kohm}]
            incr count
        }
    }
    close $handle
    if {$count == 0} { fail "no via resistance found in $platform_dir/setRC.tcl" }
    puts "Cut layer resistances set on $count layers"
}

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------

proc stage_file {stage kind} {
    return $::layout_dir/$stage.$kind
}

# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the constraints find once clock_tree_built is set.
proc load_stage {stage {tree_built 0}} {
    read_db [stage_file $stage odb]
    set_parasitics
    set_dont_use $::dont_use_cells
    read_constraints $tree_built
}

proc read_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    read_sdc $::sdc_file
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

# Functional constraints hold scan_en at 0, and shift hold of the chains
# and the enable tree must still be repaired. Behind the tree both modes
# are loaded, each at both corners, so every repair sees the shift paths.
proc read_modes {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::sdc_file
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::shift_sdc
    set_propagated_clock [all_clocks]
    foreach corner $::timing_corners {
        define_scene shift_$corner -mode shift -liberty [corner_libraries [string toupper $corner]]
    }
    set_mode func
}

proc load_stage_modes {stage} {
    read_db [stage_file $stage odb]
    set_parasitics
    set_dont_use $::dont_use_cells
    read_modes
}

# A mode read alone picks its port budgets' reference register from its
# own clock arrivals. Read after the functional mode, the shift constraints
# took it from the functional arrivals.
proc load_stage_mode {stage mode} {
    read_db [stage_file $stage odb]
    set_parasitics
    set_dont_use $::dont_use_cells
    set ::clock_tree_built 1
    switch $mode {
        func    { read_sdc $::sdc_file }
        shift   { read_sdc $::shift_sdc }
        default { fail "unknown mode $mode" }
    }
    set_propagated_clock [all_clocks]
}

# Both modes, or one, as an ECO session names them
proc load_eco_stage {stage mode} {
    if {$mode eq "both"} {
        load_stage_modes $stage
    } else {
        load_stage_mode $stage $mode
    }
}

proc save_stage {stage} {
    write_db  [stage_file $stage odb]
    write_def [stage_file $stage def]
}

# --------------------------------------------------------------------------
# Detailed routing to a clean result
# --------------------------------------------------------------------------

# The router writes its violations left at the end, and nothing when clean.
# A violation can sit where an old wire or a crowded pin blocks the fix, so
# the nets that a report names, and those of the cells that it names, are
# routed again from their guides, at most twice. Where cells may move, the
# cells that a report names first get a site of room on each side, since
# some abutted pairs leave a pin with no clean access.
proc route_clean {report label {may_move 0}} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        file delete $report
        detailed_route -output_drc $report
        if {![file exists $report]} { fail "the router wrote no violation report" }
        if {[file size $report] == 0} return
        if {$attempt == 3} { fail "routing violations after $label in $attempt passes, see $report" }

        set handle [open $report]
        set text [read $handle]
        close $handle
        set named [dict create]
        set cells {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            dict set named [string map {\\ {}} $name] 1
        }
        foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
            set inst [$block findInst [string map {\\ {}} $name]]
            if {$inst eq "NULL"} { fail "violation report names instance $name, which the block lacks" }
            lappend cells $inst
        }
        if {[dict size $named] == 0 && [llength $cells] == 0} {
            fail "routing violations on no net or cell after $label, see $report"
        }
        file copy -force $report [file rootname $report]_$attempt.rpt

        if {$may_move && [llength $cells] > 0} {
            set before [dict create]
            foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
            foreach inst [lsort -unique $cells] {
                set_placement_padding -instances [get_cells [$inst getName]] -left 1 -right 1
            }
            detailed_placement
            foreach inst [$block getInsts] {
                if {[dict get $before [$inst getName]] ne [$inst getLocation]} { lappend cells $inst }
            }
        }
        foreach inst [lsort -unique $cells] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set named [$net getName] 1 }
            }
        }

        puts "$label: routing [dict size $named] nets again after violations: [dict keys $named]"
        global_route -start_incremental
        foreach name [dict keys $named] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { fail "violation report names net $name, which the block lacks" }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
    }
}

# --------------------------------------------------------------------------
# Bands
# --------------------------------------------------------------------------

# The block's band plan gives heights north to south, scaled to the real
# core height.
proc band_bounds {core_y0 core_y1} {
    set plan_height 0.0
    foreach {band height} $::band_plan { set plan_height [expr {$plan_height + $height}] }
    set scale [expr {($core_y1 - $core_y0) / $plan_height}]
    set top $core_y1
    set bounds {}
    foreach {band height} $::band_plan {
        set bottom [expr {$top - $height * $scale}]
        dict set bounds $band [list $bottom $top]
        set top $bottom
    }
    return $bounds
}

# --------------------------------------------------------------------------
# Supply checks
# --------------------------------------------------------------------------

proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                incr open
            }
        }
    }
    if {$open > 0} { fail "$open supply pins unconnected" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { fail "grid of $net: $message" }
    }
}

# --------------------------------------------------------------------------
# Router hooks
# --------------------------------------------------------------------------

# Settings that only one router understands live with its make rules, in
# the folder that LAYOUT_HOOKS names. A stage without its hook runs as is.
proc run_hook {name} {
    set hook_dir [setting LAYOUT_HOOKS ""]
    if {$hook_dir ne "" && [file exists $hook_dir/$name.tcl]} {
        uplevel #0 [list source $hook_dir/$name.tcl]
    }
}

