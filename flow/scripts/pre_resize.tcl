# scan_en reaches every scan flop. Functional mode holds it at 0, and repair
# skips a net under case analysis, so the case is lifted for this session
# only and the net gets a buffer tree for the shift mode.
unset_case_analysis [get_ports scan_en]

# Buffer sizes for placement repair
# Given the whole list, repair builds the scan_en tree from BUFx16f, about 600
# of them and 0.6% of the core. scan_en is held in both modes, so only its slew
# counts, and buffers up to x8 meet that.
set_dont_use [get_lib_cells {BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*}]
