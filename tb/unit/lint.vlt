`verilator_config
// Every unit imports the whole package and uses only part of it.
lint_off -rule UNUSEDPARAM -file "*/bdof_pkg.sv"
// The standard's right shift by 6 drops the low bits of the neighbour samples.
lint_off -rule UNUSEDSIGNAL -file "*/gradient_lane.sv" -match "*not used: 'l?_w'*"
lint_off -rule UNUSEDSIGNAL -file "*/gradient_lane.sv" -match "*not used: 'l?_e'*"
lint_off -rule UNUSEDSIGNAL -file "*/gradient_lane.sv" -match "*not used: 'l?_n'*"
lint_off -rule UNUSEDSIGNAL -file "*/gradient_lane.sv" -match "*not used: 'l?_s'*"
