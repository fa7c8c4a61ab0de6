# =============================================================================
# pep_beam_vs_1_1.toml : block layout against release 1.1's synthesis
# =============================================================================

# Run for equiv alone. Only the limits are included, because the block's own
# configuration fixes files.synth to the current synthesis and an included
# value cannot be replaced.
include = "signoff/pep_beam.limits.toml"
design  = "designs/pep_beam.json"

# Release 1.1's netlist comes from make release-1.1-netlist.
[files]
synth = "build/release_1_1/src/build/pep_beam/results/1_2_yosys.v"
odb   = "build/pep_beam/results/6_final.odb"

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
# Scan and self-test
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_en", "scan_out"]
stage  = "layout"
reason = "scan flops and the chain from scan_in to scan_out are added by the flow after synthesis"

# The bank controller is held in its state after reset by tying the D pin of
# each register that synthesis names after its RTL register ($_DFF) to 0. A
# bare * would also catch the D input of four-input gates. The few state
# bits that the FSM recoding leaves with generated names stay free, as does
# the idle bit, which resets to 1.
[[inserted]]
hold   = { "u_mbist/*$_DFF*/D" = 0 }
ports  = []
stage  = "layout"
reason = "the memory self-test is new since release 1.1; the comparison is made with its controller idle, as after reset with no start"
