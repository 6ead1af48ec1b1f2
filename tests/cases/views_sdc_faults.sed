# scan_en held at the port again, which holds the clock gates' SE pins too
$a set_case_analysis 1 [get_ports {scan_en}]
# the core reset cut off instead of bounded
$a set_false_path -from [get_ports {core_rst_n}]
