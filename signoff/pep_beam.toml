include = "signoff/pep_beam.limits.toml"
design  = "designs/pep_beam.json"

[files]
synth = "build/pep_beam/results/1_2_yosys.v"
odb   = "build/pep_beam/results/6_final.odb"
gds   = "build/pep_beam/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/pep_beam.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/pep_beam_shift.sdc"]

# =============================================================================
# Port budgets at the partition edge
# =============================================================================

# The dispatch, register hub and pep_out sit up to about 700 um from the block
# pins, so each side of the boundary keeps about a third of the period.
[[timing.port]]
name      = "*"
input_ns  = [0.2, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 50.0

# =============================================================================
# Scan
# =============================================================================

# The RTL declares the scan ports and ties scan_out low; the flow swaps every
# flop for its scan twin and stitches the chain after global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_en", "scan_out"]
stage  = "layout"
reason = "scan flops and the chain from scan_in to scan_out are added by the flow after synthesis"

# =============================================================================
# Planted memory faults
# =============================================================================

# The sign-off bench may not reach inside the block, so the read faults that
# make a self-test fail are planted by a second bench of the same top.
[[extra_bench]]
top      = "pep_beam_tb"
files    = ["tb/pep_beam_tb.sv", "tb/pep_beam_read_fault.sv"]
plusargs = ["+test=selftest_fault"]
