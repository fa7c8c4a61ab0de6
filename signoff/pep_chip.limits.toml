# Kuantan-PEP chip level: the specification's limits.

kind = "block"
kit = "ihp-sg13g2"
cells = 36000                       # twice this level's own estimate of 18,000; pep_beam is counted at its level

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2.0                   # the chip's share of 3%; pep_beam holds the other 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.0                  # crossings and asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.1428                  # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["tdc_a_clk", "tdc_b_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 28.5714                 # core clock divided by four
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["tdc_a_data", "tdc_a_valid", "tdc_b_data", "tdc_b_valid"]
modes = ["func"]
input_ns = [1.0, 4.5]               # per forwarded edge
both_edges = true
against = "pin"

[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["func"]
output_ns = [-1.5, 6.5]             # per edge of out_clk
both_edges = true
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 25.0]             # valid within 25 ns of SCK falling
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0                   # 10 pF on every output

[[goal]]
figure = "bench_throughput_mevents"
min = 100.0                         # combined peak, both ports at 50 M words/s

[[goal]]
figure = "die_area_um2"
max = 7020562.0                     # 3,240 x 2,166.84 um (382 rows): 52% core utilization at release 1.2's frozen netlist

[[goal]]
figure = "power_mw"
max = 70.0                          # sustained workload, typical corner: release 1.1 brings 99.7 mW down by 30%
