# lsf_bank: one snoop-filter bank, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 44000                      # twice the bank estimate of 22,000 cells

[limits]
ir_drop_pct = 0.6                  # bank share of 2.4% at virus power (3% at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 18813                        # 137.16 um square: core 135.0 um at 52% utilization, frozen RTL

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.999                        # square partition
max = 1.001
