# =============================================================================
# larawago_sf.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/larawago_sf.limits.toml", "signoff/larawago_sf.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/larawago_sf/synth.v"
odb   = "build/larawago_sf/final.odb"
gds   = "build/larawago_sf/final.gds"

# ------------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/larawago_sf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/larawago_sf.sdc"]

# ------------------------------------------------------------------ hardened bank
[[macro]]
name = "lsf_bank"
lef  = "build/larawago_sf/bank/lsf_bank.lef"
gds  = "build/lsf_bank/final.gds"
lib  = { slow = "build/larawago_sf/bank/lsf_bank_SS.lib", typical = "build/larawago_sf/bank/lsf_bank_TT.lib", fast = "build/larawago_sf/bank/lsf_bank_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------ reset and scan
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-stage synchronizer"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

# ------------------------------------------------------------------ reserved fields
[[allow]]
what   = "constant_output"
names  = ["snp0_data[79]", "snp1_data[79]", "snp2_data[79]", "snp3_data[79]"]
reason = "snoop bit 79 is reserved and driven to 0 (interface, section 3.3)"

[[allow]]
what   = "unread_input"
names  = [
          "req0_data[57]", "req0_data[58]", "req0_data[59]", "req0_data[60]", "req0_data[61]",
          "req0_data[62]", "req0_data[63]", "req1_data[57]", "req1_data[58]", "req1_data[59]",
          "req1_data[60]", "req1_data[61]", "req1_data[62]", "req1_data[63]", "req2_data[57]",
          "req2_data[58]", "req2_data[59]", "req2_data[60]", "req2_data[61]", "req2_data[62]",
          "req2_data[63]", "req3_data[57]", "req3_data[58]", "req3_data[59]", "req3_data[60]",
          "req3_data[61]", "req3_data[62]", "req3_data[63]"
]
reason = "reserved request bits 63:57, which the block ignores (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = [
          "srp0_data[2]", "srp0_data[3]", "srp0_data[17]", "srp0_data[18]", "srp0_data[19]",
          "srp0_data[20]", "srp0_data[21]", "srp0_data[22]", "srp0_data[23]", "srp0_data[24]",
          "srp0_data[25]", "srp0_data[26]", "srp0_data[27]", "srp0_data[28]", "srp0_data[29]",
          "srp0_data[30]", "srp0_data[31]", "srp0_data[32]", "srp0_data[33]", "srp0_data[34]",
          "srp0_data[35]", "srp0_data[36]", "srp0_data[37]", "srp0_data[38]", "srp0_data[39]",
          "srp1_data[2]", "srp1_data[3]", "srp1_data[17]", "srp1_data[18]", "srp1_data[19]",
          "srp1_data[20]", "srp1_data[21]", "srp1_data[22]", "srp1_data[23]", "srp1_data[24]",
          "srp1_data[25]", "srp1_data[26]", "srp1_data[27]", "srp1_data[28]", "srp1_data[29]",
          "srp1_data[30]", "srp1_data[31]", "srp1_data[32]", "srp1_data[33]", "srp1_data[34]",
          "srp1_data[35]", "srp1_data[36]", "srp1_data[37]", "srp1_data[38]", "srp1_data[39]",
          "srp2_data[2]", "srp2_data[3]", "srp2_data[17]", "srp2_data[18]", "srp2_data[19]",
          "srp2_data[20]", "srp2_data[21]", "srp2_data[22]", "srp2_data[23]", "srp2_data[24]",
          "srp2_data[25]", "srp2_data[26]", "srp2_data[27]", "srp2_data[28]", "srp2_data[29]",
          "srp2_data[30]", "srp2_data[31]", "srp2_data[32]", "srp2_data[33]", "srp2_data[34]",
          "srp2_data[35]", "srp2_data[36]", "srp2_data[37]", "srp2_data[38]", "srp2_data[39]",
          "srp3_data[2]", "srp3_data[3]", "srp3_data[17]", "srp3_data[18]", "srp3_data[19]",
          "srp3_data[20]", "srp3_data[21]", "srp3_data[22]", "srp3_data[23]", "srp3_data[24]",
          "srp3_data[25]", "srp3_data[26]", "srp3_data[27]", "srp3_data[28]", "srp3_data[29]",
          "srp3_data[30]", "srp3_data[31]", "srp3_data[32]", "srp3_data[33]", "srp3_data[34]",
          "srp3_data[35]", "srp3_data[36]", "srp3_data[37]", "srp3_data[38]", "srp3_data[39]"
]
reason = "reserved snoop response bits 39:17, and opcode bits 3:2, since the opcodes run 1 to 3 and any other is a protocol error of the sender with undefined behaviour (interface, section 3.4)"

# ------------------------------------------------------------------ power
# Both rails are fed at the bumps of one 50 um array, on every M9 strap of a
# bump's rail under its 16 um pad, which larawago_sf.bumps.toml lists.
[power]
workload = "test=virus"
corner   = "SS"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
