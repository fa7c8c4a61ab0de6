# =============================================================================
# pep_beam_selftest.toml : block power and IR drop during a bank self-test
# =============================================================================
include = "signoff/pep_beam.toml"

# The beam bench's selftest run holds the pipeline and tests both banks; the
# window lies inside the test (specification, memory self-test, power).
[power]
workload = "test=selftest"
from_ns  = "selftest_power_from_ns"
to_ns    = "selftest_power_to_ns"
