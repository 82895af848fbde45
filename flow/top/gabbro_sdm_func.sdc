# FUNCTIONAL MODE
# The chip's test controller holds both low outside test, so sign-off's functional mode times
# them as constants. The flow reads them free, so that hold is also repaired on the shift paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
