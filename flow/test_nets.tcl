# scan_en and test_mode are constant in functional mode, and repair_design leaves constant
# nets unbuffered (scan_en alone has one load a flop). Freed in this session only, they
# get buffer trees for scan shift.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
