# Kuantan-PEP beam partition: the specification's limits.

kind = "block"
kit = "ihp-sg13g2"
cells = 12000                       # twice this level's own estimate of 6,000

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
ir_drop_pct = 1.0                   # this level's share of 3%; pep_chip holds the other 2.0

[routing]
top_layer = "Metal5"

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
name = "*"
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "bench_recenter_cycles"
max = 272                           # frame's last marker leaving the merge root to record and new window

[[goal]]
figure = "die_area_um2"
max = 420840.0                      # 1,000 x 420.84 um (108 rows): the partition outline at release 1.2's frozen netlist
