set_case_analysis 1 [get_ports scan_mode]
