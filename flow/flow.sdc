source constraints/tmrx_func.sdc

# SCAN CONTROLS
# The layout leaves test_mode and scan_en free, so the shift paths stay timed
# and get repaired along with the function paths.
unset_case_analysis [get_ports {test_mode scan_en}]
