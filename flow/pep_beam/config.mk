# =============================================================================
# config.mk : ORFS settings for the pep_beam partition
# =============================================================================

export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Hook scripts; the stage rules point this at a copy taken when the stage starts
export PEP_SCRIPTS ?= $(PROJECT_DIR)/flow/scripts

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = pep_beam
export DESIGN_NICKNAME = pep_beam
export PLATFORM        = ihp-sg13g2

# Synthesis keeps only the modules under pep_beam.
export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*.v)
export SDC_FILE       = $(PROJECT_DIR)/flow/pep_beam.sdc

# The constraints leave scan_en free when read by the flow.
export PEP_FLOW = 1

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK      = RM_IHPSG13_2P_256x16_c2_bm_bist
CELL_LIB  = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(BANK).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIB)_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib

# The typical view is written for the top's typical corner only.
export TYP_LIB_FILES  = $(CELL_LIB)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib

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

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export BEAM_WIDTH       = 1000
export BEAM_UTILIZATION = 56

export PRE_FLOORPLAN_TCL   = $(PEP_SCRIPTS)/pep_beam_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PEP_SCRIPTS)/pep_beam_macros.tcl
export TAPCELL_TCL         = $(PEP_SCRIPTS)/pep_rows.tcl
export PDN_TCL             = $(PEP_SCRIPTS)/pep_beam_pdn.tcl
export MAKE_TRACKS         = $(PEP_SCRIPTS)/pep_tracks.tcl
export FASTROUTE_TCL       = $(PEP_SCRIPTS)/pep_fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(PEP_SCRIPTS)/pep_beam_pins.tcl

export PLACE_DENSITY     = 0.62
export TNS_END_PERCENT   = 100

# Setup repair of the placed netlist, so that placed slack is judged repaired
export POST_DETAIL_PLACE_TCL = $(PEP_SCRIPTS)/pep_place_repair.tcl
export HOLD_SLACK_MARGIN = 0.10

# Spare cells go in once global placement has spread the logic, fixed on
# their sites, so that detailed placement moves the logic around them.
export PRE_RESIZE_TCL   = $(PEP_SCRIPTS)/pep_spares.tcl
export PEP_SPARE_SHARE  = 1.0
export PEP_SPARE_REACH  = 150
export PEP_SPARE_UNITS  = u_window u_histogram u_finder u_record

# Sign-off extracts its own wires, which gave slews up to 7% over the flow's
# estimate on SRAM address pins, so repair aims a fifth below each limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Flops become scan flops before the power grid, and are stitched once global
# placement has given them their places.
export POST_FLOORPLAN_TCL    = $(PEP_SCRIPTS)/pep_scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(PEP_SCRIPTS)/pep_scan_stitch.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock tree too, so leaves take at most
# 8 sinks and the root buffers every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the built tree, so timing is repaired in the project's
# own step after the tree, with the SDC read again, and the banks' clock pins
# are moved half a nanosecond ahead of the registers.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PEP_SCRIPTS)/pep_cts.tcl
export PEP_SDC                = $(SDC_FILE)
export PEP_SRAM_CLOCK_PINS    = A_CLK B_CLK
export PEP_SRAM_EARLY         = 0.5

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PEP_SCRIPTS)/pep_grt.tcl

# The stock metric reports cost about half a minute a stage and are not read.
export SKIP_REPORT_METRICS = 1

# Decap cells added after routing can break spacing to wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
