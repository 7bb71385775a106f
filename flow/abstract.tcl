# ==========================================================================
# abstract.tcl    LEF abstract of the finished block
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_file finish odb]
write_abstract_lef $layout_dir/ovd.lef
