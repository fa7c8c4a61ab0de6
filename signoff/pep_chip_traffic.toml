# =============================================================================
# pep_chip_traffic.toml : chip power over the workload's TDC traffic
# =============================================================================
include = "signoff/pep_chip.toml"

# Both ports send without a break from their first to their last word of the
# workload's shots, so the window is one interval. The times are those of
# tdc_a_valid rising and tdc_b_valid falling in the workload run, which the
# bench fixes.
[power]
from_ns = 20036.3
to_ns   = 145124.9
