# =============================================================================
# pep_chip_eco.toml : ECO 1 on release 1.2's routed chip
# =============================================================================

# Release 1.3 only. Its inputs are built by the ECO stages, which run at
# commit ba9af3f (README, section 5).

# The ECO's chip has its own netlist, layout and patched RTL, and an included
# value cannot be replaced, so the limits are included and release 1.2's
# settings are repeated here, unchanged but for files, design and goals.
include = "signoff/pep_chip.limits.toml"
design  = "designs/pep_chip_eco.json"

# The kit's extra DRC rules run in groups of one hour each, times patience,
# as for release 1.2.
patience = 6

# The synthesized patched RTL comes from make eco-synth, the changed chip
# from make eco-chip and eco-gds.
[files]
synth = "build/eco/src/build/pep_chip/results/1_2_yosys.v"
odb   = "build/pep_chip_eco/results/6_final.odb"
gds   = "build/pep_chip_eco/results/pep_chip.gds"

# =============================================================================
# Metal-only change
# =============================================================================

# Release 1.2's masks are taken as made. The change reconnects spare cells on
# Metal1 to Metal4 and Via1 to Via3, so the layers above them, the cells and
# fill in their places, the pins and the outline stay as make builds release
# 1.2's chip.
[frozen]
start  = "build/pep_chip/results/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on release 1.2's masks: spare cells only, wiring on Metal1 to Metal4"

# The patch's nets, as the change's plan lists them: seven new nets, ten
# existing nets that get a new pin (two of them, the old scan link and bit
# 4's global-register OR, also lose one), and six that only lose a pin (the
# four spare tie nets and the two inverted marker bits). Every other net is
# held while these are routed.
[[goal]]
figure = "nets_rerouted"
max    = 23

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "pep_beam"
lef  = "build/pep_beam/results/pep_beam.lef"
gds  = "build/pep_beam/results/6_final.gds"
lib  = { slow = "build/pep_beam/results/pep_beam_slow.lib", typical = "build/pep_beam/results/pep_beam_typ.lib", fast = "build/pep_beam/results/pep_beam_fast.lib" }

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/pep_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/pep_chip_shift.sdc"]

# =============================================================================
# Corners: the pad ring's own Liberty
# =============================================================================

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# =============================================================================
# Clocks beyond the specification's list
# =============================================================================

# The forwarded clock's divided stage, defined on the buffer after the
# divider register so that its source path through the pad can be traced
[[timing.clock]]
name = "out_div"
modes = ["func"]
period_ns = 28.5714
uncertainty_ns = [0.05, 0.2]

# =============================================================================
# Output pads into the board's load
# =============================================================================

# Every output drives 10 pF on the board (specification, interface budgets),
# far above the 2.1 pF that the output pads' Liberty lists as their limit,
# though their delay tables reach 10 pF and beyond. Their outside pins are
# held to the tables' range instead.
[[timing.macro_pin]]
name   = ["u_pad_out_data_0/pad", "u_pad_out_data_1/pad", "u_pad_out_data_2/pad", "u_pad_out_data_3/pad",
          "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad",
          "u_pad_spi_miso/pad", "u_pad_status/pad"]
reason = "10 pF board load, within the pad's delay tables, above its Liberty limit"

# =============================================================================
# Scan
# =============================================================================

# Each chain runs from its scan_in pad through half of the chip's flops and
# one pep_beam to its scan_out pad. The flow adds the chip's part after
# synthesis.
[[inserted]]
hold   = { scan_en = 0, "u_core/u_beam_a/scan_in" = 0, "u_core/u_beam_b/scan_in" = 0 }
ports  = ["scan_in*", "scan_en", "scan_out*"]
stage  = "layout"
reason = "scan flops, the chip's part of both chains and the lockup latches are added by the flow after synthesis; each block's scan input then comes from the chain, and a block reads it only in shift"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock source and where it enters a pep_beam"

# =============================================================================
# Coverage
# =============================================================================

[[coverage.exclude]]
module = "pep_out"
text   = ["default: reg_rdata <= 16'd0"]
reason = "the register hub addresses pep_out only at offsets 0xA to 0xC, so no read reaches the default"

# =============================================================================
# Clock domain crossings (specification, clocks and modes; resets)
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["shot"]
to     = ["u_core.u_clocking.u_shot_sync.stage1", "u_core.u_port_a.u_rx.u_shot_sync.stage1", "u_core.u_port_b.u_rx.u_shot_sync.stage1"]
reason = "the laser's fire strobe, asynchronous, into the core's shot count and each receiver's marker wait"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_port_a.g_channel[*].u_fifo.write_gray", "u_core.u_port_b.g_channel[*].u_fifo.write_gray",
          "u_core.u_port_a.g_channel[*].u_fifo.read_gray", "u_core.u_port_b.g_channel[*].u_fifo.read_gray",
          "u_core.u_port_a.g_channel[*].u_fifo.read_count", "u_core.u_port_b.g_channel[*].u_fifo.read_count",
          "u_core.u_port_a.copy_request", "u_core.u_port_a.copy_acknowledge", "u_core.u_port_a.overflow_toggle",
          "u_core.u_port_b.copy_request", "u_core.u_port_b.copy_acknowledge", "u_core.u_port_b.overflow_toggle",
          "u_core.u_reg_hub.reset_request", "u_core.u_reg_hub.response_toggle", "u_core.u_spi.request_toggle"]
reason = "FIFO Gray pointers both ways (synthesis shares a pointer's top bit with the binary count, which is equal), the counter-copy and overflow toggles, the receiver reset requests and the SPI request and response toggles"

# The FIFO self-test confirms each receiver's reset in the core before it
# takes the FIFOs (specification, memory self-test, start and end). The
# port-domain synchronizer's output goes by its net, q.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_port_a.u_reset_sync.q", "u_core.u_port_b.u_reset_sync.q"]
to     = ["u_core.u_mbist.g_confirm.u_held_sync_a.stage1", "u_core.u_mbist.g_confirm.u_held_sync_b.stage1"]
reason = "each port's synchronized receiver reset request, seen in the core before the self-test starts"

# A running self-test holds both receivers whatever RESET holds, so its hold
# register joins the receiver reset request ahead of the port-domain
# synchronizer. Both inputs of that OR are core registers and the request
# only asks for a reset, so a change of either gives one clean edge.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_core.u_reg_hub.reset_request"]
gated_by = ["u_core.u_mbist.hold_q"]
reason   = "the receiver reset request, held by a running self-test"

# The pointer clear resets both sides of every FIFO asynchronously. It is
# asserted only with the receiver held, so when it is released every
# register of the write side holds its reset value and has it as its next
# state, and no port clock edge can change one (specification, memory
# self-test, path into the memories).
[[crossing]]
scheme = "other"
from   = ["u_core.u_mbist.clear_q"]
reason = "self-test pointer clear into the FIFO write sides, asserted and released only while their receiver is held and the write side is at its reset state"

# The running self-test's hold joins the receiver reset request ahead of
# each port's reset synchronizer (see above), so it is a second source into
# the same first stage, gated by the request.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_core.u_mbist.hold_q"]
to       = ["u_core.u_port_a.u_reset_sync.stage1", "u_core.u_port_b.u_reset_sync.stage1"]
gated_by = ["u_core.u_reg_hub.reset_request"]
reason   = "the self-test's hold of both receivers, joined with the receiver reset request into the port-domain reset synchronizer"

# Port A of each FIFO macro takes its clock through the self-test's clock
# select, so its pins form a domain of their own, fed by the port-clock
# store registers and by the controller's clk registers through the data
# select. The clock select changes only while both enables of the port are
# low, and the data select only before the clock select is made and after it
# is undone (specification, memory self-test, path into the memories). In
# each setting only the source on the selected clock reaches the pins.
[[crossing]]
scheme = "other"
from   = ["u_core.u_port_a.g_channel[*].u_fifo.store_write", "u_core.u_port_b.g_channel[*].u_fifo.store_write",
          "u_core.u_port_a.g_channel[*].u_fifo.store_data", "u_core.u_port_b.g_channel[*].u_fifo.store_data",
          "u_core.u_port_a.g_channel[*].u_fifo.store_address", "u_core.u_port_b.g_channel[*].u_fifo.store_address"]
reason = "the FIFO's write-side store registers into port A of its macro behind the self-test's clock select, which passes their own port clock whenever the data select passes them"

[[crossing]]
scheme = "other"
from   = ["u_core.u_mbist.issue_pass", "u_core.u_mbist.issue_read", "u_core.u_mbist.issue_write",
          "u_core.u_mbist.test_data", "u_core.u_mbist.issue_address", "u_core.u_mbist.select_data_q"]
reason = "the self-test's enables, address, data and data select into port A of each FIFO macro, which takes clk through the clock select whenever the data select passes them; the selects change only while the port's enables are low"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.request_write", "u_core.u_spi.request_address", "u_core.u_spi.request_wdata"]
to     = ["u_core.u_reg_hub.access_write", "u_core.u_reg_hub.access_address", "u_core.u_reg_hub.access_wdata"]
reason = "SPI request held in the SCK domain, taken by the core once the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_reg_hub.response_data"]
to     = ["u_core.u_spi.outgoing"]
reason = "read data held in the core, loaded into the shifter once the response toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_port_a.copy_hold", "u_core.u_port_b.copy_hold"]
to     = ["u_core.u_port_a.copy_core", "u_core.u_port_b.copy_core"]
reason = "port counters held in the port domain, copied into the core once the copy toggle has passed its synchronizer"

[[crossing]]
scheme = "static"
from   = ["u_core.u_reg_hub.late", "u_core.u_reg_hub.floor_idle"]
to     = ["u_core.u_port_a.late_port", "u_core.u_port_b.late_port", "u_core.u_port_a.floor_idle_port", "u_core.u_port_b.floor_idle_port"]
reason = "LATE and FLOOR_IDLE may be written only while both ports are disabled, their receivers are in reset or the port clock is stopped, and each port copies them at every rising edge of its own clock (specification, registers)"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
reason = "the SCK shifter is reset by rst_n low or spi_cs_n high without a synchronizer, because SCK does not run between frames; the time from spi_cs_n falling to the first SCK edge covers its recovery (specification, SPI)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through a synchronizer in each clock domain; the SCK shifter's reset is released before SCK runs"

# =============================================================================
# Power
# =============================================================================

# The supplies enter through their pads: each supply pad carries a pin of
# its net where the core ring's strap or the pad ring's rail meets it
# (flow/scripts/pep_supply_pins.tcl), and sign-off feeds each net there, so
# no [power] sources are given.

# =============================================================================
# Generated documents
# =============================================================================

# The pad list and bond plan, written from the changed chip by make
# eco-pad-list, equal to release 1.2's
[[rebuilt]]
committed = "doc/pad_list.rst"
built     = "build/pep_chip_eco/pad_list.rst"

# The timing table at the pins, measured on the changed chip by make
# eco-io-timing, equal to release 1.2's
[[rebuilt]]
committed = "doc/io_timing.rst"
built     = "build/eco/io_timing/io_timing.rst"

# =============================================================================
# Faults
# =============================================================================

# The timing table rebuilt with one setup figure changed must fail the
# comparison with its committed copy.
[[fault]]
name  = "io_timing_figure_changed"
build = "sed -i -e '0,/^setup time/s/[0-9][0-9]*\\.[0-9][0-9]$/9.99/' build/eco/io_timing/io_timing.rst"
fails = "rebuilt:doc/io_timing.rst"
