source [file join [file dirname [info script]] corner.tcl]
read_sdc $::env(SDC_FILE)
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] $::env(LIB_FILE)
