# legal placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/check_placement.rpt
