# =============================================================================
# pep_chip_func.sdc : chip constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk       -period   7.1428 [get_ports clk]
create_clock -name tdc_a_clk -period  20.0    [get_ports tdc_a_clk]
create_clock -name tdc_b_clk -period  20.0    [get_ports tdc_b_clk]
create_clock -name spi_sck   -period 100.0    [get_ports spi_sck]

# The output port forwards the divider register's clk / 4 through its pad, so
# out_data and out_valid are timed against the clock as it leaves the chip.
# The divided clock is defined on the buffer after the divider register and
# carried to the pin as a combinational clock, so that its source path runs
# through one register and the pad is a plain combinational stage.
set out_divider [get_pins u_core/u_out/u_clock_buffer/u_cell/X]
create_generated_clock -name out_div -source [get_ports clk] -divide_by 4 $out_divider
create_generated_clock -name out_clk -source $out_divider -master_clock out_div -combinational [get_ports out_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: the test clock muxes pass the pad clocks, the reset
# synchronizers are in use and the scan muxes select functional data.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that repair buffers its net and gives the
# shift paths their hold repair. Sign-off reads this file without PEP_FLOW.
if {![info exists ::env(PEP_FLOW)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static in both sign-off modes, so the flow buffers its net
    # for slew and fanout but does not time it at the functional clock.
    set_false_path -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers, loads and variation
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The flow repairs every net to 0.5 ns, below the SRAM inputs' 0.595 ns,
# because sign-off's extraction read SRAM input slews up to 23% above the
# flow's. Sign-off holds each pin to its own Liberty limit instead.
if {[info exists ::env(PEP_FLOW)]} {
    set_max_transition 0.5 [current_design]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# TDC ports, both edges of the forwarded clock
# -----------------------------------------------------------------------------

set tdc_a_inputs [get_ports {tdc_a_data[*] tdc_a_valid}]
set tdc_b_inputs [get_ports {tdc_b_data[*] tdc_b_valid}]

set_input_delay -clock tdc_a_clk             -max 4.5           $tdc_a_inputs
set_input_delay -clock tdc_a_clk             -min 1.0           $tdc_a_inputs
set_input_delay -clock tdc_a_clk -clock_fall -max 4.5 -add_delay $tdc_a_inputs
set_input_delay -clock tdc_a_clk -clock_fall -min 1.0 -add_delay $tdc_a_inputs

set_input_delay -clock tdc_b_clk             -max 4.5           $tdc_b_inputs
set_input_delay -clock tdc_b_clk             -min 1.0           $tdc_b_inputs
set_input_delay -clock tdc_b_clk -clock_fall -max 4.5 -add_delay $tdc_b_inputs
set_input_delay -clock tdc_b_clk -clock_fall -min 1.0 -add_delay $tdc_b_inputs

# -----------------------------------------------------------------------------
# Output port, both edges of out_clk
# -----------------------------------------------------------------------------

set out_outputs [get_ports {out_data[*] out_valid}]

set_output_delay -clock out_clk             -max  6.5           $out_outputs
set_output_delay -clock out_clk             -min -1.5           $out_outputs
set_output_delay -clock out_clk -clock_fall -max  6.5 -add_delay $out_outputs
set_output_delay -clock out_clk -clock_fall -min -1.5 -add_delay $out_outputs

# The falling-edge output registers load only in the clk cycle after each
# out_clk edge, so a nibble launched 3.57 ns after one edge is meant for the
# next, 10.71 ns later. The setup check moves back one launch edge to that
# relation, and the hold check stays at the edge the nibble follows.
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to [get_clocks out_clk]
set_multicycle_path 1 -hold  -start -from [get_clocks clk] -to [get_clocks out_clk]

# Until the clock tree is built the forwarded clock is ideal and skips the
# output pad that its data pass through as well. Placement therefore gives it
# the pad's delay as source latency, 4.3 ns into 10 pF from the kit's slow
# Liberty for sg13g2_IOPadOut16mA. Once the tree is built the latency is
# propagated through the divider register and the pad. A session that read
# the placed constraints first has the placed latency removed, since any
# source latency set on a generated clock replaces the traced one.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 4.3 [get_clocks out_clk]
} else {
    unset_clock_latency -source [get_clocks out_clk]

    # The flow loads two corners in one session, where the timer gives a
    # generated clock no source latency at all, so the output port would
    # read 5 ns short and draw repair to no end. The flow leaves these paths
    # to sign-off, which times one corner a session and traces the pad.
    if {[info exists ::env(PEP_FLOW)]} {
        set_false_path -to [get_ports {out_data[*] out_valid}]
    }
}

# -----------------------------------------------------------------------------
# SPI
# -----------------------------------------------------------------------------

set_input_delay -clock spi_sck -clock_fall -max 25.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min  0.0 [get_ports {spi_mosi spi_cs_n}]

# MISO leaves on an SCK fall. Its setup is taken at the rise half a period
# later (50 ns at 10 MHz), so 25 ns there keeps it valid within 25 ns of the
# fall. Its hold is taken at the launching fall.
set_output_delay -clock spi_sck             -max 25.0            [get_ports spi_miso]
set_output_delay -clock spi_sck -clock_fall -min  0.0 -add_delay [get_ports spi_miso]

# -----------------------------------------------------------------------------
# Control, test and status ports on the core clock
# -----------------------------------------------------------------------------

# At the chip's pins every budget counts from the clock's edge at its pad,
# as the specification's pin budgets do.
set outside [list -clock clk]

set control_inputs  [get_ports {rst_n shot test_mode scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*] status}]

set_input_delay  {*}$outside -max 1.80 $control_inputs
set_input_delay  {*}$outside -min 0.00 $control_inputs
set_output_delay {*}$outside -max 1.80 $control_outputs
set_output_delay {*}$outside -min 0.00 $control_outputs

# The status flop loads only when the free-running status phase is 3, one core
# cycle in four, so each value it launches stays on the pin for at least four
# cycles and a multicycle path of 4 to the pin holds by construction.
set_multicycle_path -setup 4 -to [get_ports status]
set_multicycle_path -hold  3 -to [get_ports status]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# rst_n and shot have no phase relation to any clock. They enter through
# synchronizers (rst_n also resets the SCK domain directly), so their paths
# are bounded to one core period rather than timed, and have no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n shot}]
set_false_path -hold -from [get_ports {rst_n shot}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Port A: Gray write pointers, counter handshakes and their held data into the
# core. Each lands in a synchronizer or waits for one, so a one-period bound
# keeps data and flag within one destination cycle; hold has no meaning here.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks tdc_a_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tdc_a_clk] -to [get_clocks clk]

# Port A: Gray read pointers, receiver reset and handshake acknowledge back
# from the core, bounded for the same reason. The self-test's pointer clear
# and its muxes in front of each FIFO's port A join this group; both change
# only while the receiver is held. Port A of each FIFO also takes clk
# through its clock select, and those paths are timed at the core period.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tdc_a_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tdc_a_clk]

# Port B: the same crossings as port A, into the core.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks tdc_b_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tdc_b_clk] -to [get_clocks clk]

# Port B: the same crossings as port A, out of the core.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tdc_b_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tdc_b_clk]

# SPI: the access toggle with its held address and data into the core
# through synchronizers, bounded for the same reason. spi_cs_n only resets
# the SCK shifter and reaches no core register.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# SPI: the completion toggle and held read data back to the shifter.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
