# larawago_sf: top level with eight lsf_bank partitions
kind = "block"
kit = "asap7"
cells = 82000                      # twice the top estimate of 41,000 cells of its own (corrected at RTL freeze)

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% at virus power (3% at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rsp*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["snp*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["srp*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 173778                       # 286.308 x 606.960 um: 2 x 4 banks, 12 um channels, frozen RTL
