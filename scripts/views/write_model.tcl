# TIMING MODEL OF ONE MODE AT ONE CORNER
# One corner a session, because with several loaded the fast model takes the
# slow clock-to-output delays.
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries [string toupper $::env(VIEWS_CORNER)]

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name urmia_cse $::env(VIEWS_MODEL)
