# scan_en reaches every scan flop. Functional mode holds it at 0, and repair
# skips a net under case analysis, so the case is lifted for this session
# only and the net gets a buffer tree for the shift mode.
unset_case_analysis [get_ports scan_en]
