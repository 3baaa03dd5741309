# =============================================================================
# lsf_bank.toml : sign-off configuration of the bank partition
# =============================================================================

include = "signoff/lsf_bank.limits.toml"
design  = "designs/lsf_bank.json"

[files]
synth = "build/lsf_bank/synth.v"
odb   = "build/lsf_bank/final.odb"
gds   = "build/lsf_bank/final.gds"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/lsf_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsf_bank.sdc"]

# ------------------------------------------------------------------ port budgets
# Half a period on each side of every bank port, the project's own budget.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------ memories
# The LEFs are the flow's copies of the kit's, whose M1 to M4 obstructions
# start back from the pin edge (flow/lsf_bank/macro_lef.tcl).
[[macro]]
name  = "fakeram_256x64"
lef   = "build/lsf_bank/lef/fakeram_256x64.lef"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "build/lsf_bank/lef/fakeram7_256x32.lef"
model = ["tests/models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

# ------------------------------------------------------------------ structure
[[allow]]
what   = "constant_output"
names  = ["rsp_data[3]", "snp_data[3]"]
reason = "bit 3 of the opcode is always 0, since response codes run 1 to 7 and snoop codes 1 to 6 (interface, sections 3.2 and 3.3)"

[[allow]]
what   = "constant_output"
names  = ["rsp_data[17]", "rsp_data[18]", "rsp_data[19]"]
reason = "the bank field of a bank response is 0, and the top sets it (interface, section 3.5)"

[[allow]]
what   = "constant_output"
names  = ["rsp_data[26]"]
reason = "the top bit is 1 only in responses of the top registers, which no bank forms (interface, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["req_data[17]", "req_data[18]", "req_data[19]"]
reason = "address bits a[2:0] follow from the bank number and the tag, and the top restores them in snoops (interface, sections 3.1 and 3.5)"

[[allow]]
what   = "unread_input"
names  = ["req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[63]"]
reason = "reserved request bits 63 and 60:57, which the block ignores (interface, sections 3.1 and 3.5)"

# ------------------------------------------------------------------ power
# Power is taken over the virus's steady window, which the run marks itself.
# Each SRAM counts 3.5 mW at one access a cycle, and macro_mw raises its
# Liberty power to that at its access rate in the virus. The rates follow
# from the clock energy of 2 x 1.345 pJ an access in power/instances.tsv of
# the first full run: 0.56 accesses a cycle for a way (1.78 mW in Liberty
# against 1.96 mW) and 1.0 for the replacement SRAM (2.98 mW against 3.49).
[power]
workload = "test=virus"
corner   = "SS"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw = { fakeram_256x64 = 0.18, fakeram7_256x32 = 0.51 }
