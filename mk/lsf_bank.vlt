`verilator_config

// scan chains are stitched into the netlist after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/lsf_bank.sv" -match "*'scan_in'*"

// pipeline records carry fields that each stage uses only in part
lint_off -rule UNUSEDSIGNAL -file "*/lsf_lookup.sv" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*/lsf_update.sv" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*/lsf_recall.sv" -match "*Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*/lsf_bank_cfg.sv" -match "*Bits of signal are not used*"

// the message package serves the top level as well
lint_off -rule UNUSEDPARAM -file "*/lsf_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/lsf_pkg.sv"
