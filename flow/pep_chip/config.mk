# =============================================================================
# config.mk : ORFS settings for the pep_chip top level
# =============================================================================

export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Hook scripts; the stage rules point this at a copy taken when the stage starts
export PEP_SCRIPTS ?= $(PROJECT_DIR)/flow/scripts
BEAM_RESULTS        = $(PROJECT_DIR)/build/pep_beam/results

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = pep_chip
export DESIGN_NICKNAME = pep_chip
export PLATFORM        = ihp-sg13g2

# pep_beam enters as its abstract, so its own modules stay out.
BEAM_RTL = pep_beam pep_beam_regs pep_window pep_histogram pep_finder pep_candidates pep_record
export VERILOG_FILES ?= $(filter-out $(patsubst %,$(PROJECT_DIR)/rtl/%.v,$(BEAM_RTL)),$(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE       = $(PROJECT_DIR)/flow/pep_chip_func.sdc

# The constraints leave scan_en free when read by the flow.
export PEP_FLOW = 1

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FIFO     = RM_IHPSG13_2P_256x32_c2_bm_bist
CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
PAD_LIB  = $(PLATFORM_DIR)/lib/sg13g2_io

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FIFO).lef $(BEAM_RESULTS)/pep_beam.lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(FIFO).gds $(BEAM_RESULTS)/6_final.gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)_slow_1p08V_125C.lib $(PAD_LIB)_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(FIFO)_slow_1p08V_125C.lib $(BEAM_RESULTS)/pep_beam_slow.lib
export FAST_LIB_FILES = $(CELL_LIB)_fast_1p32V_m40C.lib $(PAD_LIB)_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(FIFO)_fast_1p32V_m55C.lib $(BEAM_RESULTS)/pep_beam_fast.lib

# Synthesis maps against the corner that sets the period.
export LIB_FILES = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The stock speed script gave slower logic on this kit than the area script,
# which maps for delay as well.
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 1
export REMOVE_ABC_BUFFERS = 1

# The same SystemVerilog front end as the project's own elaboration checks
export SYNTH_HDL_FRONTEND = slang

# ABC would otherwise use input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                         sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                         sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
                         sg13g2_IOPadAnalog sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export CHIP_UTILIZATION = 52
export BEAM_SYNTH_STAT  = $(PROJECT_DIR)/build/pep_beam/reports/synth_stat.txt

export PRE_FLOORPLAN_TCL   = $(PEP_SCRIPTS)/pep_chip_floorplan.tcl
export FOOTPRINT_TCL       = $(PEP_SCRIPTS)/pep_chip_padring.tcl
export MACRO_PLACEMENT_TCL = $(PEP_SCRIPTS)/pep_chip_macros.tcl
export TAPCELL_TCL         = $(PEP_SCRIPTS)/pep_rows.tcl
export PDN_TCL             = $(PEP_SCRIPTS)/pep_chip_pdn.tcl
export MAKE_TRACKS         = $(PEP_SCRIPTS)/pep_tracks.tcl
export FASTROUTE_TCL       = $(PEP_SCRIPTS)/pep_fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Pads drive the ports; a buffer between port and pad would sit outside the core.
export DONT_BUFFER_PORTS = 1

export PLACE_DENSITY     = 0.60
export TNS_END_PERCENT   = 100

# Setup repair of the placed netlist, so that placed slack is judged repaired
export POST_DETAIL_PLACE_TCL = $(PEP_SCRIPTS)/pep_place_repair.tcl

# Once global placement has spread the logic, the FIFOs' input drivers go
# onto their pin edges, far read data gets a buffer at the pin and reset
# nets get trees (flow/scripts/pep_chip_place.tcl). Spare cells then go in,
# fixed on their sites, so that detailed placement moves the logic around
# them.
export PRE_RESIZE_TCL   = $(PEP_SCRIPTS)/pep_chip_place.tcl
export PEP_SPARE_SHARE  = 1.0
export PEP_SPARE_REACH  = 150
export PEP_SPARE_UNITS  = u_core/u_merge/u_leaf_* u_core/u_merge/u_node_* u_core/u_merge/u_dispatch \
                          u_core/u_out u_core/u_reg_hub u_core/u_port_*/u_rx

# Timing-driven global placement stops on an OpenSTA assertion
# (RequiredCmp::requiredsSave, inside rebuffering) on this design, so the
# placer runs on wirelength and routability and repair follows it.
export GPL_TIMING_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0.10

# Sign-off extracts its own wires, which gave slews up to 7% over the flow's
# estimate on SRAM address pins, so repair aims a fifth below each limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree too, so leaves take at most
# 8 sinks and the root buffers every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the built tree, so timing is repaired in the project's
# own step after the tree, with the SDC read again. The FIFOs' clock pins are
# moved 0.8 ns ahead of their registers for the read paths and input hold.
# Registers that the tree builder hung on its upper nets are first moved onto
# leaf nets (flow/scripts/pep_cts_top.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PEP_SCRIPTS)/pep_cts_top.tcl
export PEP_SDC                = $(SDC_FILE)
export PEP_SRAM_CLOCK_PINS    = A_CLK B_CLK
export PEP_SRAM_EARLY         = 0.8

# With 1, each clock gate's pin is moved onto a tree net that lands the
# registers behind it on their clock's mean (flow/scripts/pep_cts.tcl). Off:
# on run 20 its buffers added about 3 mW of clock tree, and shift mode's port
# registers came 1.40 ns from their mean (1.2 allowed), where run 19,
# without it, passed sign-off's clock checks.
export PEP_GATE_LANDING       = 0

# The TDC ports' falling-edge capture registers and the output port's
# falling-edge launch registers are moved onto branches of their own, whose
# falling edge lands on their clock's mean arrival (port skew).
export PEP_PORT_DATA = tdc_a_data* tdc_a_valid tdc_b_data* tdc_b_valid out_data* out_valid

# pep_beam's clock pin leads the top's registers by the block's own insertion
# delay at the slow corner, as its view reports it.
export PEP_BLOCK_LATENCY = pep_beam $(shell cat $(BEAM_RESULTS)/pep_beam_latency_slow.txt 2>/dev/null)

# The stock metric reports cost minutes a stage at this size and are not read.
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PEP_SCRIPTS)/pep_grt.tcl
export PEP_DIODE_BLOCKS     = pep_beam

# -----------------------------------------------------------------------------
# Repair round on the routed chip
# -----------------------------------------------------------------------------

# The round (flow/scripts/pep_eco.tcl) repairs hold in shift mode as
# sign-off reads it, then slew, fanout and timing in func.
export PEP_SHIFT_SDC = $(PROJECT_DIR)/flow/pep_chip_shift.sdc

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Flops become scan flops before the power grid, and are stitched once global
# placement has given them their places.
export POST_FLOORPLAN_TCL    = $(PEP_SCRIPTS)/pep_scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PEP_SCRIPTS)/pep_scan_stitch.tcl

# The block's own chain, which each chip chain runs through
export BEAM_SCAN_CHAINS = $(BEAM_RESULTS)/scan_chains.txt

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# Decap cells added after routing can break spacing to wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
