# ==========================================================================
# flow_hold.tcl    Hold at FF on the router's own extraction
# ==========================================================================

source [file join [file dirname [info script]] load_layout.tcl]

set platform_dir $env(FLOW_HOME)/platforms/asap7

# Via resistance onto the cut layers, as the ECO stage does
set handle [open $platform_dir/setRC.tcl]
set cuts 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { error "setRC.tcl names cut layer $layer, which the technology lacks" }
        $tech_layer setResistance [expr {1000.0 * $kohm}]
        incr cuts
    }
}
close $handle
if {$cuts == 0} { error "no via resistance found in $platform_dir/setRC.tcl" }

# The make include adds the options that its own tool needs, as the ECO stage has them.
set extract_options [expr {[info exists env(DIAG_EXTRACT_OPTIONS)] ? $env(DIAG_EXTRACT_OPTIONS) : ""}]
extract_parasitics {*}$extract_options -ext_model_file $platform_dir/rcx_patterns.rules
write_hold_endpoints $env(DIAG_OUT) 10.0 $env(DIAG_REFERENCE)
