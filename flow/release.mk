# =============================================================================
# release.mk : synthesized netlists of earlier releases
# =============================================================================

# -----------------------------------------------------------------------------
# Release 1.0, the chip, from its own commit
# -----------------------------------------------------------------------------
.PHONY: release-1.0-netlist

RELEASE_1_0_COMMIT  := c6a2a5cb161fad8a861805594b63a9e054eb73e6
RELEASE_1_0_DIR     := build/release_1_0
RELEASE_1_0_NETLIST := $(RELEASE_1_0_DIR)/src/build/pep_chip/results/1_2_yosys.v

release-1.0-netlist: $(RELEASE_1_0_NETLIST)

# The commit's tree builds in its own build folder with its own synthesis
# target. Chip synthesis reads only the block's pins from its views, so the
# block is taken through placement, as CI does, rather than routed.
$(RELEASE_1_0_NETLIST):
	rm -rf $(RELEASE_1_0_DIR)/src
	mkdir -p $(RELEASE_1_0_DIR)/src
	set -o pipefail ; git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/src chip-synth BEAM_VIEW_STAGE=3_place NUM_CORES=$(NUM_CORES) \
	    || { rm -f $@ ; exit 1 ; }
	test -s $@

# -----------------------------------------------------------------------------
# Release 1.1, both levels, from its own commit
# -----------------------------------------------------------------------------
.PHONY: release-1.1-netlist

RELEASE_1_1_COMMIT       := df3e35effee69eaa395b2fd02e1be5892b4fa5df
RELEASE_1_1_DIR          := build/release_1_1
RELEASE_1_1_CHIP_NETLIST := $(RELEASE_1_1_DIR)/src/build/pep_chip/results/1_2_yosys.v
RELEASE_1_1_BEAM_NETLIST := $(RELEASE_1_1_DIR)/src/build/pep_beam/results/1_2_yosys.v

release-1.1-netlist: $(RELEASE_1_1_CHIP_NETLIST) $(RELEASE_1_1_BEAM_NETLIST)

# The chip's synthesis target builds the block's synthesis on the way, so one
# run gives both netlists. As for release 1.0, the block is taken only through
# placement, because the chip's synthesis reads no more than its pins.
$(RELEASE_1_1_CHIP_NETLIST) $(RELEASE_1_1_BEAM_NETLIST) &:
	rm -rf $(RELEASE_1_1_DIR)/src
	mkdir -p $(RELEASE_1_1_DIR)/src
	set -o pipefail ; git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)/src
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR)/src chip-synth BEAM_VIEW_STAGE=3_place NUM_CORES=$(NUM_CORES) \
	    || { rm -f $(RELEASE_1_1_CHIP_NETLIST) $(RELEASE_1_1_BEAM_NETLIST) ; exit 1 ; }
	test -s $(RELEASE_1_1_CHIP_NETLIST)
	test -s $(RELEASE_1_1_BEAM_NETLIST)
