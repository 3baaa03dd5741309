`verilator_config

// top scan chains are stitched into the netlist after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/larawago_sf.sv" -match "*'scan_in'*"

// reserved request bits are ignored
lint_off -rule UNUSEDSIGNAL -file "*/lsf_link_in.sv" -match "*'req_data'*"

// queues whose fill level is not needed leave it open
lint_off -rule PINCONNECTEMPTY -file "*/lsf_link_in.sv"
lint_off -rule PINCONNECTEMPTY -file "*/lsf_rsp_merge.sv"
lint_off -rule PINCONNECTEMPTY -file "*/lsf_snoop_fanout.sv"
lint_off -rule PINCONNECTEMPTY -file "*/lsf_srp_route.sv"

// opcode bit 3 of bank responses and snoops is constant and not registered
lint_off -rule UNUSEDSIGNAL -file "*/lsf_spine.sv" -match "*'bank_rsp_data'*"
lint_off -rule UNUSEDSIGNAL -file "*/lsf_spine.sv" -match "*'bank_snp_data'*"
