# =============================================================================
# pep_chip_selftest.toml : chip power and IR drop with all twelve SRAMs under test
# =============================================================================
include = "signoff/pep_chip.toml"

# The window lies inside the FIFO test, while both beams test their banks
# too. Each pep_beam counts at the power of its own self-test run
# (signoff/pep_beam_selftest.toml), written here from that run's report on
# the block of the release run: 16.983 mW in run 27 (run 25's block, which
# gave 16.98 mW in run 25).
[power]
workload = "test=reset_chip,selftest_power,port_restart,verilator+rand+reset+1"
from_ns  = "selftest_power_from_ns"
to_ns    = "selftest_power_to_ns"
macro_mw.pep_beam = 16.98
