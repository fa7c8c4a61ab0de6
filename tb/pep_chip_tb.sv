// =============================================================================
// pep_chip_tb.sv : self-checking testbench of the Kuantan-PEP chip
// =============================================================================
`timescale 1ns/1ps

module pep_chip_tb;

    // =========================================================================
    // Constants
    // =========================================================================
    localparam int  CANDIDATES      = 2;
    localparam int  RECORD_BEATS    = 5 + 3 * CANDIDATES;
    localparam real PORT_PERIOD_NS  = 20.0;
    localparam real SCK_HALF_NS     = 50.0;
    localparam real SPI_FRAME_NS    = 64.0 * SCK_HALF_NS + 2.0 * SCK_HALF_NS;
    localparam real STROBE_NS       = 50.0;
    localparam real RST_N_MIN_NS    = 100.0;
    localparam real SHOT_SPACING_NS = 25000.0;
    localparam int  MARKER_CYCLE    = 16;
    localparam int  TDC_LATE        = 16;

    // A channel without its shot's marker gets a substitute about 107 port
    // cycles after the strobe, and its words stay clear of that time.
    localparam int  SUBSTITUTE_QUIET_FROM = 90;
    localparam int  SUBSTITUTE_QUIET_TO   = 130;
    localparam real WATCHDOG_NS     = 4.0e6;

    // The last records leave within about 3.5 us of a phase's last markers
    localparam real DRAIN_NS        = 5000.0;

    localparam logic [6:0] ID             = 7'h00;
    localparam logic [6:0] CONTROL        = 7'h01;
    localparam logic [6:0] RESET          = 7'h02;
    localparam logic [6:0] STATUS         = 7'h03;
    localparam logic [6:0] LATE           = 7'h04;
    localparam logic [6:0] FLOOR_IDLE     = 7'h05;
    localparam logic [6:0] STOP_TIMEOUT   = 7'h06;
    localparam logic [6:0] EVENT_RATE     = 7'h07;
    localparam logic [6:0] EVENT_BURST    = 7'h08;
    localparam logic [6:0] SHOT_COUNT     = 7'h09;
    localparam logic [6:0] EVENTS_SENT    = 7'h0A;
    localparam logic [6:0] EVENTS_DROPPED = 7'h0B;
    localparam logic [6:0] RECORDS_SENT   = 7'h0C;
    localparam logic [6:0] PORT_WORDS     = 7'h10;
    localparam logic [6:0] PORT_DROPS     = 7'h11;
    localparam logic [6:0] PORT_MARKERS   = 7'h12;
    localparam logic [6:0] PORT_FLOORS    = 7'h13;
    localparam logic [6:0] SUBSTITUTED    = 7'h18;
    localparam logic [6:0] STALE          = 7'h19;
    localparam logic [6:0] GAIN           = 7'h20;
    localparam logic [6:0] OFFSET         = 7'h21;
    localparam logic [6:0] BEAM           = 7'h40;

    localparam logic [3:0] WIN_START    = 4'd0;
    localparam logic [3:0] WIN_SHIFT    = 4'd1;
    localparam logic [3:0] THR_SCALE    = 4'd2;
    localparam logic [3:0] THR_OFFSET   = 4'd3;
    localparam logic [3:0] STEP_LIMIT   = 4'd4;
    localparam logic [3:0] BEAM_CONTROL = 4'd5;
    localparam logic [3:0] FRAME_COUNT  = 4'd6;
    localparam logic [3:0] BACKGROUND   = 4'd7;
    localparam logic [3:0] BEST         = 4'd8;
    localparam logic [3:0] BEAM_STATUS  = 4'd9;
    localparam logic [3:0] THRESHOLD    = 4'd10;
    localparam logic [3:0] EVENTS       = 4'd11;

    typedef logic [RECORD_BEATS:0][15:0] record_t;

    // =========================================================================
    // Run selection and reporting
    // =========================================================================
    real   period_ns = 7.1428;
    string test_name = "workload";
    string case_list = "";
    int    seed      = 1;
    bit    show;
    int    error_count;
    int    note_count;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 40)
            $display("[%0.1f ns] error: %s", $realtime, message);
    endfunction

    function automatic void note(string message);
        note_count++;
        if (note_count <= 40)
            $display("[%0.1f ns] note: %s", $realtime, message);
    endfunction

    // =========================================================================
    // Pins and design
    // =========================================================================
    logic       clk       = 1'b0;
    logic       rst_n     = 1'b1;
    logic       shot      = 1'b0;
    logic [1:0] tdc_clk   = 2'b00;
    logic [9:0] tdc_data [2];
    logic [1:0] tdc_valid = 2'b00;
    logic       spi_sck   = 1'b0;
    logic       spi_cs_n  = 1'b0;
    logic       spi_mosi  = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en   = 1'b0;
    logic [1:0] scan_in   = 2'b00;
    wire        spi_miso;
    wire  [3:0] out_data;
    wire        out_valid;
    wire        out_clk;
    wire        status;
    wire  [1:0] scan_out;

    pep_chip dut (
        .tdc_a_data  (tdc_data[0]),
        .tdc_a_valid (tdc_valid[0]),
        .tdc_a_clk   (tdc_clk[0]),
        .tdc_b_data  (tdc_data[1]),
        .tdc_b_valid (tdc_valid[1]),
        .tdc_b_clk   (tdc_clk[1]),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_clk     (out_clk),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .clk         (clk),
        .rst_n       (rst_n),
        .shot        (shot),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .status      (status)
    );

    // =========================================================================
    // Clocks
    // =========================================================================
    // Port clocks keep fixed, unrelated phases so that schedules can be
    // computed ahead. A stopped clock drops whole cycles and keeps its phase.
    real port_phase_ns [2] = '{3.3, 11.9};
    bit  port_clock_on [2] = '{1'b1, 1'b1};

    // A pause stretches one low phase of clk, so that a test can bring the
    // core clock back to a phase it had before
    real clk_pause_ns = 0.0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        #(period_ns / 2.0);
        forever begin
            clk = ~clk;
            #(period_ns / 2.0);
            if (clk_pause_ns > 0.0 && !clk) begin
                #(clk_pause_ns);
                clk_pause_ns = 0.0;
            end
        end
    end

    // A stopped clock sleeps until it is switched on and then waits for the
    // next rising edge of its grid, as a clock checked at every edge would.
    for (genvar p = 0; p < 2; p++) begin : port_clock
        initial begin
            #(port_phase_ns[p]);
            forever begin
                if (!port_clock_on[p]) begin
                    real checked_ns = $realtime;
                    real rise_ns;
                    wait (port_clock_on[p]);
                    rise_ns = port_phase_ns[p]
                              + PORT_PERIOD_NS * $ceil(($realtime - port_phase_ns[p]) / PORT_PERIOD_NS - 1.0e-6);
                    if (rise_ns < checked_ns + 1.0e-3)
                        rise_ns += PORT_PERIOD_NS;
                    wait_until(rise_ns);
                end
                tdc_clk[p] = 1'b1;
                #(PORT_PERIOD_NS / 2.0);
                tdc_clk[p] = 1'b0;
                #(PORT_PERIOD_NS / 2.0);
            end
        end
    end

    task automatic wait_until(real time_ns);
        if (time_ns > $realtime)
            #(time_ns - $realtime);
    endtask

    // =========================================================================
    // TDC traffic
    // =========================================================================
    // State of a word for the reference model: 0 reaches its beam, 1 never
    // does (half word, port disabled, leaves discarding, stale), 2 unknown.
    // A stale hit is dropped by the receiver because its coarse count lies
    // below the shot timer less LATE.
    typedef struct packed {
        logic [31:0] cycle;
        logic [15:0] shot;
        logic [1:0]  state;
        logic [1:0]  half;
        logic        stale;
        logic [19:0] word;
    } tdc_entry_t;

    tdc_entry_t traffic [2][$];
    int         next_index [2];
    int         port_cycle [2];
    bit         port_started [2];
    bit         traffic_on;
    bit         traffic_planned;
    real        traffic_start_ns;
    real        cycle0_ns [2];
    int         pause_from [2][$];
    int         pause_cycles [2][$];

    // Set in the tests whose activity gives power, where idle data changes
    // at every edge as in earlier releases. Elsewhere a driver sleeps through
    // idle edges and idle data changes only when a word ends, because every
    // extra time step costs a whole evaluation of the design.
    bit idle_noise = 1'b1;

    // Set when a schedule is loaded, cleared when its port starts
    bit port_armed [2];

    function automatic bit word_due(int p, int cycle);
        return port_started[p] && next_index[p] < traffic[p].size() && traffic[p][next_index[p]].cycle == cycle;
    endfunction

    function automatic bit port_starting(int p);
        return !port_started[p] && (traffic_on || (traffic_start_ns > $realtime && traffic_start_ns <= $realtime + 3.0));
    endfunction

    // Bits 19:10 for the rising edge and 9:0 for the falling edge, each
    // driven 3 ns after the edge before. Idle data is random.
    for (genvar p = 0; p < 2; p++) begin : port_driver
        initial begin
            tdc_data[p]  = '0;
            tdc_valid[p] = 1'b0;
            forever begin
                @(negedge tdc_clk[p]);
                if (!idle_noise && !tdc_valid[p] && !port_starting(p) && !word_due(p, port_cycle[p] + 1)) begin
                    if (!port_armed[p] && (!port_started[p] || next_index[p] >= traffic[p].size())) begin
                        wait (port_armed[p]);
                        wait_until(traffic_start_ns - PORT_PERIOD_NS);
                    end
                    continue;
                end
                #3.0;
                if (traffic_on && !port_started[p]) begin
                    port_started[p] = 1'b1;
                    port_armed[p]   = 1'b0;
                    port_cycle[p]   = -1;
                end
                if (port_started[p] && next_index[p] < traffic[p].size()
                        && traffic[p][next_index[p]].cycle == port_cycle[p] + 1
                        && traffic[p][next_index[p]].half != 2'd2) begin
                    tdc_data[p]  = traffic[p][next_index[p]].word[19:10];
                    tdc_valid[p] = 1'b1;
                end else begin
                    tdc_data[p]  = 10'($urandom);
                    tdc_valid[p] = 1'b0;
                end
            end
        end

        initial begin
            forever begin
                @(posedge tdc_clk[p]);
                if (port_started[p]) begin
                    port_cycle[p]++;
                    if (port_cycle[p] == 0 && ($realtime > cycle0_ns[p] + 0.01 || $realtime < cycle0_ns[p] - 0.01))
                        fail($sformatf("port %0d cycle 0 at %0.2f ns, schedule assumed %0.2f ns",
                                       p, $realtime, cycle0_ns[p]));
                end
                if (!idle_noise && !tdc_valid[p] && !word_due(p, port_cycle[p])) begin
                    if (!port_started[p] || next_index[p] >= traffic[p].size()) begin
                        if (port_started[p])
                            wait (!port_started[p]);
                        wait (port_started[p]);
                    end
                    continue;
                end
                #3.0;
                if (port_started[p] && next_index[p] < traffic[p].size()
                        && traffic[p][next_index[p]].cycle == port_cycle[p]) begin
                    tdc_data[p]  = traffic[p][next_index[p]].word[9:0];
                    tdc_valid[p] = traffic[p][next_index[p]].half != 2'd1;
                    next_index[p]++;
                end else begin
                    tdc_data[p]  = 10'($urandom);
                    tdc_valid[p] = 1'b0;
                end
            end
        end
    end

    // Traffic starts where both ports' next rising edges are more than 7 ns
    // away, so that cycle 0 is the first rising edge after the start.
    function automatic void plan_traffic(real earliest_ns);
        traffic_start_ns = PORT_PERIOD_NS * $ceil((earliest_ns - 15.37) / PORT_PERIOD_NS) + 15.37;
        for (int p = 0; p < 2; p++)
            cycle0_ns[p] = PORT_PERIOD_NS * $ceil((traffic_start_ns - port_phase_ns[p]) / PORT_PERIOD_NS)
                           + port_phase_ns[p];
        traffic_planned = 1'b1;
    endfunction

    function automatic real cycle_time(int p, int cycle);
        int shifted = cycle;
        for (int index = 0; index < pause_from[p].size(); index++)
            if (cycle >= pause_from[p][index])
                shifted += pause_cycles[p][index];
        return cycle0_ns[p] + PORT_PERIOD_NS * shifted;
    endfunction

    // First port cycle whose rising edge is at or after an absolute time.
    // A time inside a pause maps to the first cycle after it.
    function automatic int cycle_at(int p, real time_ns);
        int cycle   = int'($ceil((time_ns - cycle0_ns[p]) / PORT_PERIOD_NS - 1.0e-6));
        int skipped = 0;
        if (cycle < 0)
            cycle = 0;
        for (int index = 0; index < pause_from[p].size(); index++) begin
            if (cycle < pause_from[p][index] + skipped)
                return cycle - skipped;
            if (cycle < pause_from[p][index] + skipped + pause_cycles[p][index])
                return pause_from[p][index];
            skipped += pause_cycles[p][index];
        end
        return cycle - skipped;
    endfunction

    // Pauses are added in time order, each after the traffic is planned
    function automatic void add_pause(int p, real stop_ns, int cycles);
        pause_from[p].push_back(cycle_at(p, stop_ns));
        pause_cycles[p].push_back(cycles);
    endfunction

    // The clock stops after the last cycle before a pause and keeps its phase
    task automatic pause_port_clock(int p, int index);
        wait_until(cycle_time(p, pause_from[p][index] - 1) + 5.0);
        port_clock_on[p] = 1'b0;
        #(PORT_PERIOD_NS * pause_cycles[p][index]);
        port_clock_on[p] = 1'b1;
    endtask

    // =========================================================================
    // Shot strobes
    // =========================================================================
    real shot_ns [$];
    real strobe_rise_ns [$];
    int  shots_fired;

    task automatic run_shots();
        foreach (shot_ns[index]) begin
            wait_until(traffic_start_ns + shot_ns[index]);
            shot = 1'b1;
            strobe_rise_ns.push_back($realtime);
            #(STROBE_NS);
            shot = 1'b0;
            shots_fired++;
        end
    endtask

    function automatic int strobes_between(real from_ns, real to_ns);
        int count = 0;
        foreach (strobe_rise_ns[index])
            if (strobe_rise_ns[index] > from_ns && strobe_rise_ns[index] < to_ns)
                count++;
        return count;
    endfunction

    function automatic real strobe_time(int index);
        return traffic_start_ns + shot_ns[index];
    endfunction

    // =========================================================================
    // SPI master, mode 0 at 10 MHz
    // =========================================================================
    real  spi_last_end_ns;
    event spi_last_bit;
    event spi_edge_8;

    // SCK edge 32 of the last write that set RESET[0]
    real  pipeline_reset_write_ns = -1.0e9;

    // Time from the last falling SCK edge to spi_cs_n rising, where 0 is the
    // earliest that the interface allows
    real  spi_release_ns = SCK_HALF_NS;

    // One process drives every frame; callers queue behind it, which also
    // keeps the frame code in one place for Verilator.
    bit          spi_request;
    bit          spi_request_read;
    logic [6:0]  spi_request_address;
    logic [15:0] spi_request_value;
    logic [15:0] spi_result;

    // CONTROL as last written, for the bits that reach the status pin
    logic [15:0] control_value = 16'h000F;

    always @(negedge rst_n)
        control_value = 16'h000F;

    initial begin
        forever begin
            logic [31:0] frame;
            logic [15:0] result;
            wait (spi_request);
            frame  = {spi_request_read, spi_request_address, 8'h00, spi_request_read ? 16'h0000 : spi_request_value};
            result = '0;
            spi_cs_n = 1'b0;
            spi_mosi = frame[31];
            #(SCK_HALF_NS);
            for (int index = 0; index < 32; index++) begin
                if (spi_request_read && index >= 16)
                    result = {result[14:0], spi_miso};
                else if (spi_miso !== 1'b0 && rst_n === 1'b1)
                    fail($sformatf("MISO is %b outside the data bits of a read (bit %0d, address 0x%02h)",
                                   spi_miso, index, spi_request_address));
                spi_sck = 1'b1;
                if (index == 7)
                    -> spi_edge_8;
                if (index == 31) begin
                    -> spi_last_bit;
                    if (!spi_request_read && spi_request_address == RESET && spi_request_value[0])
                        pipeline_reset_write_ns = $realtime;
                end
                #(SCK_HALF_NS);
                spi_sck = 1'b0;
                if (index < 31) begin
                    #10.0;
                    spi_mosi = frame[30 - index];
                    #(SCK_HALF_NS - 10.0);
                end else begin
                    #(spi_release_ns);
                    spi_mosi = 1'b0;
                end
            end
            spi_cs_n = 1'b1;
            spi_last_end_ns = $realtime;
            #(SCK_HALF_NS);
            spi_result  = result;
            spi_request = 1'b0;
        end
    end

    task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] value,
                                output logic [15:0] result);
        wait (!spi_request);
        spi_request_read    = read;
        spi_request_address = address;
        spi_request_value   = value;
        spi_request         = 1'b1;
        wait (!spi_request);
        result = spi_result;
        if (!read && address == CONTROL && rst_n === 1'b1)
            control_value = value & 16'h001F;
    endtask

    task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
        logic [15:0] unused;
        spi_transfer(1'b0, address, value, unused);
    endtask

    task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
        spi_transfer(1'b1, address, 16'h0000, value);
    endtask

    task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input string label);
        logic [15:0] value;
        reg_read(address, value);
        if (value !== expected)
            fail($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h", label, address, value, expected));
    endtask

    task automatic reg_expect_range(input logic [6:0] address, input int low, input int high, input string label);
        logic [15:0] value;
        reg_read(address, value);
        if (int'(value) < low || int'(value) > high)
            fail($sformatf("%s (0x%02h) reads %0d, expected %0d to %0d", label, address, value, low, high));
    endtask

    function automatic logic [6:0] beam_address(int beam, logic [3:0] offset);
        return BEAM + 7'(16 * beam) + 7'(offset);
    endfunction

    function automatic logic [6:0] port_address(int p, logic [6:0] counter);
        return counter + 7'(4 * p);
    endfunction

    function automatic logic [6:0] receiver_address(int p, logic [6:0] counter);
        return counter + 7'(2 * p);
    endfunction

    // =========================================================================
    // Output port monitor
    // =========================================================================
    logic [31:0] seen_events [$];
    real         seen_event_ns [$];
    record_t     seen_records [2][$];
    real         seen_record_ns [2][$];
    logic [3:0]  packet [$];
    int          idle_samples = 2;
    bit          output_quiet;

    real packet_start_ns;
    real output_reset_ns = -1.0;

    // A simulated flop resets only at an edge of its reset or of its clock, so
    // a register whose reset net starts asserted is cleared at its first clock
    // edge. The pins are judged from one core cycle after rst_n first falls.
    bit reset_applied;

    initial begin
        wait (rst_n === 1'b0);
        @(posedge clk);
        @(negedge clk);
        reset_applied = 1'b1;
    end

    function automatic void finish_packet();
        logic [15:0] beats [$];
        record_t     record;
        if (show)
            $display("[%0.1f ns] packet of %0d nibbles from %0.1f ns", $realtime, packet.size(), packet_start_ns);
        for (int index = 0; index + 3 < packet.size(); index += 4)
            beats.push_back({packet[index], packet[index + 1], packet[index + 2], packet[index + 3]});

        // The specification leaves open a packet in flight when its logic
        // enters reset; one cut there is noted and set aside.
        if (output_reset_ns >= packet_start_ns && output_reset_ns <= $realtime) begin
            note($sformatf("packet of %0d nibbles from %0.1f ns cut by a reset", packet.size(), packet_start_ns));
            packet.delete();
            return;
        end
        if (packet.size() % 4 != 0)
            fail($sformatf("packet of %0d nibbles is not whole beats", packet.size()));
        packet.delete();
        if (beats.size() == 0)
            return;
        case (beats[0][15:12])
            4'h2, 4'h3: begin
                if (beats.size() != 2)
                    fail($sformatf("event packet of %0d beats", beats.size()));
                else begin
                    seen_events.push_back({beats[0], beats[1]});
                    seen_event_ns.push_back($realtime);
                    if (show)
                        $display("[%0.1f ns] event 0x%04h%04h", $realtime, beats[0], beats[1]);
                end
            end
            4'h4, 4'h5: begin
                if (beats[0][11:0] != 12'h000 || beats.size() != RECORD_BEATS + 1)
                    fail($sformatf("record packet header 0x%04h with %0d beats", beats[0], beats.size()));
                else begin
                    foreach (beats[index])
                        record[index] = beats[index];
                    seen_records[beats[0][12]].push_back(record);
                    seen_record_ns[beats[0][12]].push_back($realtime);
                    if (show)
                        $display("[%0.1f ns] record beam %0d: count %0d tag %0d passed %0d background %0d threshold %0d start 0x%04h best %0d",
                                 $realtime, beats[0][12], beats[1], beats[2][15:14], beats[2][7:0], beats[3], beats[4],
                                 beats[5], beats[6]);
                end
            end
            default:
                fail($sformatf("packet with unknown header 0x%04h", beats[0]));
        endcase
    endfunction

    always @(posedge out_clk or negedge out_clk) begin
        if (rst_n === 1'b1 && reset_applied) begin
            if (out_valid === 1'b1) begin
                if (output_quiet)
                    fail("out_valid high while the output port is in reset");
                if (packet.size() == 0) begin
                    if (out_clk !== 1'b1)
                        fail("packet starts at a falling out_clk edge");
                    if (idle_samples < 2)
                        fail("packets closer than one out_clk cycle");
                    packet_start_ns = $realtime;
                end
                packet.push_back(out_data);
                idle_samples = 0;
            end else begin
                if (out_valid !== 1'b0)
                    fail("out_valid unknown");
                if (packet.size() != 0)
                    finish_packet();
                idle_samples++;
            end
        end else begin
            packet.delete();
            idle_samples = 2;
        end
    end

    // Outputs held low while rst_n is low
    always @(posedge clk)
        if (rst_n === 1'b0 && reset_applied) begin
            if (out_valid !== 1'b0)
                fail("out_valid high during rst_n");
            if (out_clk !== 1'b0 || out_data !== 4'h0)
                fail($sformatf("out_clk %b out_data 0x%h during rst_n", out_clk, out_data));
            if (status !== 1'b0)
                fail("status high during rst_n");
            if (spi_miso !== 1'b0)
                fail("spi_miso high during rst_n");
        end

    // =========================================================================
    // Multicycle paths at the pins
    // =========================================================================
    // The func constraints give status a multicycle path of 4 and the output
    // data a setup multicycle of 2 from clk to out_clk. Both rest on the pins
    // changing only at the clk edges checked here.
    int  core_rises;
    real core_rise_ns = -1.0;
    real core_fall_ns = -1.0;
    int  out_clk_rise = -1;
    int  status_rise  = -1;
    int  status_checks;
    int  status_changes;
    int  output_checks;

    always @(posedge clk) begin
        core_rises++;
        core_rise_ns = $realtime;
    end

    always @(negedge clk)
        core_fall_ns = $realtime;

    always @(out_clk)
        out_clk_rise = core_rises;

    // status loads one core cycle in four, so it changes only at rising clk
    // edges a multiple of four apart. Its phase is taken again from the first
    // change after rst_n, which clears the pin at once.
    always @(negedge rst_n or posedge test_mode)
        status_rise = -1;

    always @(status) begin
        if (rst_n !== 1'b1 || test_mode !== 1'b0 || !reset_applied)
            status_rise = -1;
        else if ($realtime != core_rise_ns)
            fail($sformatf("status changed to %b away from a rising clk edge", status));
        else begin
            if (status_rise >= 0) begin
                status_checks++;
                if ((core_rises - status_rise) % 4 != 0)
                    fail($sformatf("status changed to %b %0d core cycles after its previous change, not a multiple of 4",
                                   status, core_rises - status_rise));
            end
            status_rise = core_rises;
            status_changes++;
        end
    end

    // out_data and out_valid load only at the falling clk edge of the core
    // cycle that an out_clk edge starts. Resets clear them at once: rst_n, and
    // the core pipeline reset with the write of RESET[0], 22 ns to 29 ns after
    // SCK edge 32 of its frame. A clear up to one core cycle later than that
    // is taken as the reset.
    always @(out_data or out_valid) begin
        bit cleared = out_valid === 1'b0 && out_data === 4'h0;
        if (rst_n !== 1'b1 || test_mode !== 1'b0 || !reset_applied)
            ;
        else if (cleared && $realtime - pipeline_reset_write_ns <= 36.0)
            ;
        else begin
            output_checks++;
            if ($realtime != core_fall_ns)
                fail($sformatf("out_valid %b out_data 0x%h changed away from a falling clk edge", out_valid, out_data));
            else if (out_clk_rise != core_rises)
                fail($sformatf("out_valid %b out_data 0x%h changed %0d core cycles after an out_clk edge, expected in the same cycle",
                               out_valid, out_data, core_rises - out_clk_rise));
        end
    end

    // =========================================================================
    // Traffic generator
    // =========================================================================
    // The TDC model obeys the port contract: markers 320 ns after its shot
    // start, every channel in time order, each hit sent at most TDC_LATE
    // cycles after its coarse count. The last shot of a phase carries
    // markers only, so that every frame with hits closes.
    typedef struct packed {
        logic [7:0]  port;
        logic [15:0] shot;
        logic [15:0] coarse;
        logic [7:0]  fine;
    } surface_hit_t;

    typedef struct packed {
        logic [7:0]  port;
        logic [15:0] shot;
        logic [7:0]  channel;
        logic [15:0] start;
        logic [15:0] count;
    } special_t;

    typedef struct packed {
        logic [7:0]  port;
        logic [63:0] from_ps;
        logic [63:0] to_ps;
    } interval_t;

    int           gen_shots;
    int           frame_slots = 64;
    real          gen_first_shot_ns;
    real          gen_gap [64];
    real          gen_rate [2][64];
    bit           gen_quiet [2][64][4];
    bit           gen_absent [2][64];
    bit           gen_missed [2][64];
    surface_hit_t gen_surface [$];
    special_t     gen_burst [$];
    special_t     gen_half [$];
    special_t     gen_extra [$];
    special_t     gen_lost [$];
    special_t     gen_probe [$];
    interval_t    gen_idle [$];
    int           surface_missed;

    function automatic void generator_clear();
        gen_shots         = 0;
        gen_first_shot_ns = 1000.0;
        surface_missed    = 0;
        for (int s = 0; s < frame_slots; s++)
            gen_gap[s] = SHOT_SPACING_NS;
        for (int p = 0; p < 2; p++)
            for (int s = 0; s < frame_slots; s++) begin
                gen_rate[p][s]   = 0.0;
                gen_absent[p][s] = 1'b0;
                gen_missed[p][s] = 1'b0;
                for (int channel = 0; channel < 4; channel++)
                    gen_quiet[p][s][channel] = 1'b0;
            end
        gen_surface.delete();
        gen_burst.delete();
        gen_half.delete();
        gen_extra.delete();
        gen_lost.delete();
        gen_probe.delete();
        gen_idle.delete();
        for (int p = 0; p < 2; p++) begin
            pause_from[p].delete();
            pause_cycles[p].delete();
        end
    endfunction

    function automatic void set_rate(int p, int first, int last, real rate);
        for (int s = first; s <= last; s++)
            gen_rate[p][s] = rate;
    endfunction

    // Counts per bin around a centre fine code; with gain 64 and WIN_SHIFT 4
    // a bin is two fine codes.
    function automatic void add_surface(int p, int s, int coarse, int centre, int step, int counts [$]);
        int half = counts.size() / 2;
        foreach (counts[index])
            for (int hit = 0; hit < counts[index]; hit++)
                gen_surface.push_back('{port: 8'(p), shot: 16'(s), coarse: 16'(coarse),
                                        fine: 8'(centre + step * (index - half))});
    endfunction

    function automatic void add_special(ref special_t list [$], input int p, input int s, input int channel,
                                        input int start, input int count);
        list.push_back('{port: 8'(p), shot: 16'(s), channel: 8'(channel), start: 16'(start), count: 16'(count)});
    endfunction

    function automatic void add_idle(int p, real from_ns, real to_ns);
        gen_idle.push_back('{port: 8'(p), from_ps: 64'(longint'(from_ns * 1000.0)),
                             to_ps: 64'(longint'(to_ns * 1000.0))});
    endfunction

    function automatic bit is_idle(int p, real time_ns);
        foreach (gen_idle[index])
            if (gen_idle[index].port == p && time_ns * 1000.0 >= real'(gen_idle[index].from_ps)
                    && time_ns * 1000.0 <= real'(gen_idle[index].to_ps))
                return 1'b1;
        return 1'b0;
    endfunction

    // Shot start from the first strobe, after the gaps before it
    function automatic real shot_offset(int s);
        real offset = gen_first_shot_ns;
        for (int index = 0; index < s; index++)
            offset += gen_gap[index];
        return offset;
    endfunction

    function automatic bit marker_lost(int p, int s, int channel);
        foreach (gen_lost[index])
            if (gen_lost[index].port == p && gen_lost[index].shot == s && gen_lost[index].channel == channel)
                return 1'b1;
        return 1'b0;
    endfunction

    // The coarse count wraps at 2048
    function automatic logic [19:0] tdc_word(bit marker, int channel, int coarse, int fine);
        return {marker, 2'(channel), 11'(coarse), 6'(fine)};
    endfunction

    function automatic void push_word(int p, int cycle, int s, int state, int half, logic [19:0] word,
                                      bit stale = 1'b0);
        tdc_entry_t entry;
        entry = '{cycle: 32'(cycle), shot: 16'(s), state: 2'(state), half: 2'(half), stale: stale, word: word};
        traffic[p].push_back(entry);
    endfunction

    function automatic void build_port(int p);
        int           shot_cycle [$];
        surface_hit_t pending [4][$];
        surface_hit_t sorted [$];
        int           previous_coarse [4];
        int           previous_fine [4];
        int           current;
        int           last_cycle;
        int           marker_cycle;

        traffic[p].delete();
        for (int s = 0; s < gen_shots; s++)
            shot_cycle.push_back(cycle_at(p, traffic_start_ns + shot_offset(s)));
        last_cycle   = shot_cycle[gen_shots - 1] + MARKER_CYCLE + 3;
        current      = -1;
        marker_cycle = shot_cycle[0];

        for (int cycle = shot_cycle[0]; cycle <= last_cycle; cycle++) begin
            int  k;
            int  owner;
            int  owner_k;
            int  owner_cycles;
            int  frame;
            int  channel;
            int  timer;
            bit  sent;
            bit  seen;

            while (current + 1 < gen_shots && shot_cycle[current + 1] <= cycle)
                current++;
            k     = cycle - shot_cycle[current];
            seen  = !gen_missed[p][current];
            sent  = 1'b0;
            timer = cycle - marker_cycle - 1;
            if (timer > 2047)
                timer = 2047;
            if (gen_absent[p][current])
                continue;

            // Surface hits of a shot queue up once the previous tail is sent
            if (k == MARKER_CYCLE && seen) begin
                for (int queue = 0; queue < 4; queue++) begin
                    surface_missed += pending[queue].size();
                    pending[queue].delete();
                end
                sorted.delete();
                foreach (gen_surface[index])
                    if (gen_surface[index].port == p && gen_surface[index].shot == current)
                        sorted.push_back(gen_surface[index]);
                sorted.sort();
                foreach (sorted[index])
                    pending[index % 4].push_back(sorted[index]);
            end

            // Markers of the current shot, a lost one leaving its cycle empty
            if (k >= MARKER_CYCLE && k < MARKER_CYCLE + 4 && seen) begin
                channel = k - MARKER_CYCLE;
                previous_coarse[channel] = 0;
                previous_fine[channel]   = 0;
                if (!marker_lost(p, current, channel)) begin
                    push_word(p, cycle, current, 0, 0, tdc_word(1'b1, channel, 0, 0));
                    marker_cycle = cycle;
                end
                continue;
            end

            // The tail of the previous shot goes before the current markers.
            // A TDC that missed a shot counts on from the shot before.
            owner = current;
            if (k < MARKER_CYCLE || !seen)
                owner = current - 1;
            if (owner >= 0 && gen_missed[p][owner])
                owner--;
            if (owner < 0 || owner >= gen_shots - 1 || gen_absent[p][owner])
                continue;
            owner_k      = cycle - shot_cycle[owner];
            owner_cycles = int'(gen_gap[owner] / PORT_PERIOD_NS);
            if (gen_missed[p][owner + 1])
                owner_cycles += int'(gen_gap[owner + 1] / PORT_PERIOD_NS);

            foreach (gen_half[index])
                if (gen_half[index].port == p && gen_half[index].shot == owner
                        && gen_half[index].start == owner_k) begin
                    push_word(p, cycle, owner, 1, int'(gen_half[index].count),
                              tdc_word(1'b0, gen_half[index].channel, 1, 0));
                    sent = 1'b1;
                end

            // Repeated markers, sent after the channel's own
            foreach (gen_extra[index])
                if (gen_extra[index].port == p && gen_extra[index].shot == owner
                        && gen_extra[index].start == owner_k) begin
                    push_word(p, cycle, owner, 0, 0, tdc_word(1'b1, gen_extra[index].channel, 0, 0));
                    marker_cycle = cycle;
                    sent         = 1'b1;
                end

            // Hits a given number of ticks below the shot timer, far later
            // than LATE allows and outside their channel's time order
            foreach (gen_probe[index])
                if (gen_probe[index].port == p && gen_probe[index].shot == owner
                        && gen_probe[index].start == owner_k) begin
                    bit stale = gen_probe[index].count > TDC_LATE;
                    push_word(p, cycle, owner, stale ? 1 : 0, 0,
                              tdc_word(1'b0, gen_probe[index].channel, timer - int'(gen_probe[index].count), 0),
                              stale);
                    sent = 1'b1;
                end
            if (sent || is_idle(p, cycle_time(p, cycle)))
                continue;

            // Bursts on one channel
            foreach (gen_burst[index])
                if (gen_burst[index].port == p && gen_burst[index].shot == owner
                        && owner_k >= gen_burst[index].start
                        && owner_k < gen_burst[index].start + gen_burst[index].count) begin
                    int coarse;
                    channel = gen_burst[index].channel;
                    coarse  = owner_k - TDC_LATE / 2;
                    if (coarse < previous_coarse[channel])
                        coarse = previous_coarse[channel];
                    push_word(p, cycle, owner, 2, 0, tdc_word(1'b0, channel, coarse, 0));
                    previous_coarse[channel] = coarse;
                    previous_fine[channel]   = 0;
                    sent = 1'b1;
                end
            if (sent)
                continue;

            // A channel without its marker keeps the previous frame's tag until
            // the receiver's substitute marker, and is quiet around it
            channel = cycle % 4;
            frame   = owner;
            if (k >= MARKER_CYCLE && (!seen || marker_lost(p, current, channel))) begin
                if (k >= SUBSTITUTE_QUIET_FROM && k < SUBSTITUTE_QUIET_TO)
                    continue;
                frame = (k < SUBSTITUTE_QUIET_FROM) ? current - 1 : current;
            end else if (k < MARKER_CYCLE && current > 0 && gen_missed[p][current - 1]) begin
                frame = current - 1;
            end

            // Surface hits first, then background
            while (pending[channel].size() > 0 && pending[channel][0].coarse + TDC_LATE < owner_k) begin
                void'(pending[channel].pop_front());
                surface_missed++;
            end
            if (pending[channel].size() > 0 && pending[channel][0].coarse <= owner_k) begin
                surface_hit_t hit;
                bit           stale;
                hit   = pending[channel].pop_front();
                stale = int'(hit.coarse % 2048) < timer - TDC_LATE;
                push_word(p, cycle, frame, stale ? 1 : 0, 0,
                          tdc_word(1'b0, channel, int'(hit.coarse), int'(hit.fine)), stale);
                previous_coarse[channel] = int'(hit.coarse);
                previous_fine[channel]   = int'(hit.fine);
                continue;
            end
            if (gen_quiet[p][owner][channel])
                continue;
            if (real'($urandom_range(999999, 0)) >= gen_rate[p][owner] * 1.0e6)
                continue;
            begin
                int low_coarse;
                int high_coarse;
                int low_fine;
                int high_fine;
                int coarse;
                int fine;
                bit stale;
                low_coarse  = owner_k - TDC_LATE;
                high_coarse = owner_k;
                low_fine    = 0;
                high_fine   = 63;
                if (low_coarse < previous_coarse[channel])
                    low_coarse = previous_coarse[channel];
                if (high_coarse > owner_cycles - 1)
                    high_coarse = owner_cycles - 1;
                if (pending[channel].size() > 0 && high_coarse > int'(pending[channel][0].coarse))
                    high_coarse = int'(pending[channel][0].coarse);
                if (low_coarse > high_coarse)
                    continue;
                coarse = $urandom_range(high_coarse, low_coarse);
                if (coarse == previous_coarse[channel])
                    low_fine = previous_fine[channel];
                if (pending[channel].size() > 0 && coarse == int'(pending[channel][0].coarse))
                    high_fine = int'(pending[channel][0].fine);
                if (low_fine > high_fine)
                    continue;
                fine  = $urandom_range(high_fine, low_fine);
                stale = coarse % 2048 < timer - TDC_LATE;
                push_word(p, cycle, frame, stale ? 1 : 0, 0, tdc_word(1'b0, channel, coarse, fine), stale);
                previous_coarse[channel] = coarse;
                previous_fine[channel]   = fine;
            end
        end
    endfunction

    // State of the hits sent on a port between two absolute times
    function automatic void mark_hits(int p, real from_ns, real to_ns, int state);
        foreach (traffic[p][index]) begin
            real sent_ns = cycle_time(p, int'(traffic[p][index].cycle));
            if (sent_ns >= from_ns && sent_ns <= to_ns && traffic[p][index].state != 2'd1
                    && !traffic[p][index].word[19])
                traffic[p][index].state = 2'(state);
        end
    endfunction

    // Whole hits that the receiver drops as stale
    function automatic int count_stale(int p);
        int total = 0;
        foreach (traffic[p][index])
            if (traffic[p][index].stale && traffic[p][index].half == 2'd0)
                total++;
        return total;
    endfunction

    // Whole words (markers alone when asked) sent between two absolute times
    function automatic int count_words(int p, real from_ns, real to_ns, bit markers_only);
        int total = 0;
        foreach (traffic[p][index]) begin
            real sent_ns = cycle_time(p, int'(traffic[p][index].cycle));
            if (sent_ns >= from_ns && sent_ns <= to_ns && traffic[p][index].half == 2'd0
                    && (!markers_only || traffic[p][index].word[19]))
                total++;
        end
        return total;
    endfunction

    function automatic real marker_time(int p, int s);
        foreach (traffic[p][index])
            if (traffic[p][index].word[19] && traffic[p][index].shot == s)
                return cycle_time(p, int'(traffic[p][index].cycle));
        return 0.0;
    endfunction

    // =========================================================================
    // Traffic phases
    // =========================================================================
    int seen_events_origin;

    bit build_request;

    initial begin
        forever begin
            wait (build_request);
            for (int p = 0; p < 2; p++)
                build_port(p);
            build_request = 1'b0;
        end
    end

    task automatic start_traffic();
        traffic_on = 1'b0;
        if (!traffic_planned)
            plan_traffic($realtime + 100.0);
        traffic_planned = 1'b0;
        for (int p = 0; p < 2; p++) begin
            port_started[p] = 1'b0;
            port_armed[p]   = 1'b1;
            next_index[p]   = 0;
        end
        shot_ns.delete();
        for (int s = 0; s < gen_shots; s++)
            shot_ns.push_back(shot_offset(s));
        build_request = 1'b1;
        wait (!build_request);
        if (surface_missed > 0)
            note($sformatf("%0d surface hits did not fit the latency bound and were left out", surface_missed));
        seen_events.delete();
        seen_event_ns.delete();
        seen_events_origin = 0;
        for (int beam = 0; beam < 2; beam++) begin
            seen_records[beam].delete();
            seen_record_ns[beam].delete();
        end
        wait_until(traffic_start_ns);
        traffic_on = 1'b1;
        fork
            run_shots();
        join_none
    endtask

    task automatic finish_traffic(real drain_ns);
        while (next_index[0] < traffic[0].size() || next_index[1] < traffic[1].size())
            #1000.0;
        #(drain_ns);
        traffic_on = 1'b0;
    endtask

    // =========================================================================
    // Reference model
    // =========================================================================
    int model_gain [8];
    int model_offset [8];
    int beam_start [2];
    int beam_shift [2];
    int beam_scale [2];
    int beam_threshold_offset [2];
    int beam_step [2];
    int beam_recentre [2];

    // Frames that a beam processes from a clean start, with the window and
    // finder registers in force from that start.
    int seg_first [2][$];
    int seg_last [2][$];
    int seg_tag_base [2][$];
    bit seg_flexible [2][$];
    bit seg_inherit [2][$];
    int seg_start [2][$];
    int seg_shift [2][$];
    int seg_scale [2][$];
    int seg_threshold_offset [2][$];
    int seg_step [2][$];
    int seg_recentre [2][$];
    bit frame_loose [2][64];
    bit frame_events_optional [2][64];

    // WIN_START written while a frame is open, or -1. The frame keeps its
    // window and recentres from the written value.
    int frame_start_write [2][64];
    int events_from_frame;

    function automatic void model_defaults(bit leaves);
        if (leaves)
            for (int leaf = 0; leaf < 8; leaf++) begin
                model_gain[leaf]   = 64;
                model_offset[leaf] = 0;
            end
        for (int beam = 0; beam < 2; beam++) begin
            beam_start[beam]            = 16'h4000;
            beam_shift[beam]            = 4;
            beam_scale[beam]            = 16'h10;
            beam_threshold_offset[beam] = 4;
            beam_step[beam]             = 16'h0100;
            beam_recentre[beam]         = 1;
        end
    endfunction

    function automatic void model_clear();
        for (int beam = 0; beam < 2; beam++) begin
            seg_first[beam].delete();
            seg_last[beam].delete();
            seg_tag_base[beam].delete();
            seg_flexible[beam].delete();
            seg_inherit[beam].delete();
            seg_start[beam].delete();
            seg_shift[beam].delete();
            seg_scale[beam].delete();
            seg_threshold_offset[beam].delete();
            seg_step[beam].delete();
            seg_recentre[beam].delete();
            for (int frame = 0; frame < frame_slots; frame++) begin
                frame_loose[beam][frame]           = 1'b0;
                frame_events_optional[beam][frame] = 1'b0;
                frame_start_write[beam][frame]     = -1;
            end
        end
        events_from_frame = 0;
    endfunction

    // An inheriting segment starts from the window that the last one left
    function automatic void open_segment(int beam, int first, int tag_base, bit flexible, bit inherit = 1'b0);
        seg_first[beam].push_back(first);
        seg_last[beam].push_back(-1);
        seg_tag_base[beam].push_back(tag_base);
        seg_flexible[beam].push_back(flexible);
        seg_inherit[beam].push_back(inherit);
        seg_start[beam].push_back(beam_start[beam]);
        seg_shift[beam].push_back(beam_shift[beam]);
        seg_scale[beam].push_back(beam_scale[beam]);
        seg_threshold_offset[beam].push_back(beam_threshold_offset[beam]);
        seg_step[beam].push_back(beam_step[beam]);
        seg_recentre[beam].push_back(beam_recentre[beam]);
    endfunction

    function automatic void close_segment(int beam, int last);
        seg_last[beam][seg_last[beam].size() - 1] = last;
    endfunction

    // SPI write that the model follows
    task automatic config_write(input logic [6:0] address, input logic [15:0] value);
        reg_write(address, value);
        if (address >= GAIN && address < GAIN + 7'd16) begin
            if (address[0] == 1'b0)
                model_gain[(address - GAIN) >> 1] = int'(value[8:0]);
            else
                model_offset[(address - GAIN) >> 1] = int'(signed'(value));
        end
        if (address >= BEAM && address < BEAM + 7'd32) begin
            case (address[3:0])
                WIN_START:    beam_start[address[4]]            = int'(value);
                WIN_SHIFT:    beam_shift[address[4]]            = int'(value[3:0]);
                THR_SCALE:    beam_scale[address[4]]            = int'(value[7:0]);
                THR_OFFSET:   beam_threshold_offset[address[4]] = int'(value);
                STEP_LIMIT:   beam_step[address[4]]             = int'(value);
                BEAM_CONTROL: beam_recentre[address[4]]         = int'(value[0]);
                default: ;
            endcase
        end
    endtask

    function automatic int calibrate(int leaf, int coarse, int fine);
        longint value = longint'(coarse) * 512 + ((longint'(fine) * model_gain[leaf]) >>> 3) + model_offset[leaf];
        if (value < 0)
            value = 0;
        if (value > 20'hFFFFF)
            value = 20'hFFFFF;
        return int'(value);
    endfunction

    function automatic int window_bin(int time_value, int start, int shift);
        longint origin = longint'(start) * 16;
        longint bin;
        if (longint'(time_value) < origin)
            return -1;
        bin = (longint'(time_value) - origin) >> shift;
        if (bin > 255)
            return -1;
        return int'(bin);
    endfunction

    int      model_hist [256];
    int      model_hits;
    int      model_inside;
    int      model_background;
    int      model_threshold;
    int      model_passed;
    int      model_best;
    int      model_new_start;
    record_t model_record;

    function automatic void model_frame(int beam, int frame, int start, int shift, int scale, int threshold_offset,
                                        int step_limit, int recentre, int tag);
        int     cand_bin [CANDIDATES];
        int     cand_count [CANDIDATES];
        int     cand_centroid [CANDIDATES];
        int     peaks = 0;
        longint threshold;

        foreach (model_hist[bin])
            model_hist[bin] = 0;
        model_hits       = 0;
        model_inside     = 0;
        model_background = 0;
        foreach (traffic[beam][index]) begin
            tdc_entry_t entry = traffic[beam][index];
            if (entry.shot == frame && !entry.word[19] && entry.half == 2'd0 && entry.state != 2'd1) begin
                int leaf = 4 * beam + int'(entry.word[18:17]);
                int bin  = window_bin(calibrate(leaf, int'(entry.word[16:6]), int'(entry.word[5:0])), start, shift);
                if (model_hits < 65535)
                    model_hits++;
                if (bin < 0) begin
                    if (model_background < 65535)
                        model_background++;
                end else begin
                    model_inside++;
                    if (model_hist[bin] < 65535)
                        model_hist[bin]++;
                end
            end
        end

        threshold = ((longint'(model_background) * scale) >> 8) + threshold_offset;
        if (threshold > 65535)
            threshold = 65535;
        model_threshold = int'(threshold);

        for (int j = 0; j < CANDIDATES; j++) begin
            cand_bin[j]      = 0;
            cand_count[j]    = 0;
            cand_centroid[j] = 0;
        end
        for (int bin = 0; bin < 256; bin++) begin
            int count = model_hist[bin];
            int lower = (bin > 0)   ? model_hist[bin - 1] : 0;
            int upper = (bin < 255) ? model_hist[bin + 1] : 0;
            if (count >= model_threshold && count > lower && count >= upper) begin
                int centroid = bin * 256 + (256 * (upper - lower)) / (lower + count + upper);
                int place    = (peaks < CANDIDATES) ? peaks : CANDIDATES;
                if (centroid < 0)
                    centroid = 0;
                if (centroid > 65535)
                    centroid = 65535;
                while (place > 0 && cand_count[place - 1] < count) begin
                    if (place < CANDIDATES) begin
                        cand_bin[place]      = cand_bin[place - 1];
                        cand_count[place]    = cand_count[place - 1];
                        cand_centroid[place] = cand_centroid[place - 1];
                    end
                    place--;
                end
                if (place < CANDIDATES) begin
                    cand_bin[place]      = bin;
                    cand_count[place]    = count;
                    cand_centroid[place] = centroid;
                end
                peaks++;
            end
        end
        model_passed = (peaks < CANDIDATES) ? peaks : CANDIDATES;
        model_best   = (peaks > 0) ? (256 + cand_bin[0]) : 0;

        model_new_start = (frame_start_write[beam][frame] >= 0) ? frame_start_write[beam][frame] : start;
        if (recentre != 0 && peaks > 0) begin
            longint step = (longint'(cand_bin[0] - 128) <<< shift) >>> 4;
            if (step > step_limit)
                step = step_limit;
            if (step < -step_limit)
                step = -step_limit;
            step = model_new_start + step;
            if (step < 0)
                step = 0;
            if (step > 65535)
                step = 65535;
            model_new_start = int'(step);
        end

        model_record[0] = {4'(4 + beam), 12'h000};
        model_record[1] = 16'h0000;
        model_record[2] = {2'(tag), 6'b0, 8'(model_passed)};
        model_record[3] = 16'(model_background);
        model_record[4] = 16'(model_threshold);
        model_record[5] = 16'(model_new_start);
        for (int j = 0; j < CANDIDATES; j++) begin
            model_record[6 + 3 * j] = (j < model_passed) ? 16'(cand_bin[j]) : 16'h0000;
            model_record[7 + 3 * j] = (j < model_passed) ? 16'(cand_count[j]) : 16'h0000;
            model_record[8 + 3 * j] = (j < model_passed) ? 16'(cand_centroid[j]) : 16'h0000;
        end
    endfunction

    // =========================================================================
    // Phase checks
    // =========================================================================
    // Expected in-window events as {frame, time, beam, bin}
    logic [47:0] expected_strict [$];
    logic [47:0] expected_loose [$];
    int          events_low;
    int          events_high;
    int          last_frame_checked [2];
    int          last_background [2];
    int          last_threshold [2];
    int          last_best [2];
    int          last_hits [2];
    int          last_inside [2];
    int          last_start [2];
    int          last_frame_count [2];
    int          records_matched [2];
    int          candidates_seen [2];

    function automatic int record_tag(int beam, int index);
        return int'(seen_records[beam][index][2][15:14]);
    endfunction

    // Record against the model, frame count aside
    function automatic bit record_matches(int beam, int index);
        for (int beat = 0; beat <= RECORD_BEATS; beat++)
            if (beat != 1 && seen_records[beam][index][beat] !== model_record[beat])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit frame_has_unknown(int beam, int frame);
        foreach (traffic[beam][index])
            if (traffic[beam][index].shot == frame && traffic[beam][index].state == 2'd2)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void collect_events(int beam, int frame, int start, int shift, bit loose);
        foreach (traffic[beam][index]) begin
            tdc_entry_t entry = traffic[beam][index];
            if (entry.shot == frame && !entry.word[19] && entry.half == 2'd0 && entry.state != 2'd1
                    && (loose || entry.state == 2'd0)) begin
                int leaf       = 4 * beam + int'(entry.word[18:17]);
                int time_value = calibrate(leaf, int'(entry.word[16:6]), int'(entry.word[5:0]));
                int bin        = window_bin(time_value, start, shift);

                // The window of a loose frame is not known, so every hit may show
                if (bin >= 0 || loose) begin
                    if (loose)
                        expected_loose.push_back({16'(frame), 20'(time_value), 4'(beam), 8'(bin)});
                    else
                        expected_strict.push_back({16'(frame), 20'(time_value), 4'(beam), 8'(bin)});
                    if (frame >= events_from_frame) begin
                        events_high++;
                        if (!loose && !frame_events_optional[beam][frame])
                            events_low++;
                    end
                end
            end
        end
    endfunction

    function automatic void model_segment_frame(int beam, int segment, int frame, int start);
        model_frame(beam, frame, start, seg_shift[beam][segment], seg_scale[beam][segment],
                    seg_threshold_offset[beam][segment], seg_step[beam][segment], seg_recentre[beam][segment],
                    (seg_tag_base[beam][segment] + frame + 1) & 3);
    endfunction

    function automatic void check_beam(int beam, int last_closed);
        int index   = 0;
        int total   = seen_records[beam].size();
        int carried = 0;

        records_matched[beam] = 0;
        candidates_seen[beam] = 0;
        foreach (seg_first[beam][segment]) begin
            int first          = seg_first[beam][segment];
            int last           = (seg_last[beam][segment] < 0) ? last_closed : seg_last[beam][segment];
            int start          = seg_inherit[beam][segment] ? carried : seg_start[beam][segment];
            int shift          = seg_shift[beam][segment];
            int previous_count = -1;
            bit placed         = 1'b0;

            // A start may bring a record of the frame before the first complete
            // one, and a flexible start may lose its first frame to the clear.
            for (int later = 0; later <= (seg_flexible[beam][segment] ? 1 : 0) && !placed; later++) begin
                model_segment_frame(beam, segment, first + later, start);
                for (int skip = 0; skip <= 2 && index + skip < total && !placed; skip++)
                    if (record_matches(beam, index + skip)) begin
                        for (int extra = 0; extra < skip; extra++)
                            note($sformatf("beam %0d record with tag %0d and background %0d before frame %0d",
                                           beam, record_tag(beam, index + extra),
                                           seen_records[beam][index + extra][3], first + later));
                        if (later > 0)
                            note($sformatf("beam %0d starts at frame %0d, one frame late", beam, first + later));
                        index  = index + skip;
                        first  = first + later;
                        placed = 1'b1;
                    end
            end
            last_frame_checked[beam] = -1;

            for (int frame = first; frame <= last; frame++) begin
                int tag = (seg_tag_base[beam][segment] + frame + 1) & 3;
                model_segment_frame(beam, segment, frame, start);
                if (show)
                    $display("model beam %0d frame %0d: tag %0d passed %0d background %0d threshold %0d start 0x%04h best %0d%s",
                             beam, frame, model_record[2][15:14], model_passed, model_background, model_threshold,
                             model_record[5], model_record[6],
                             (frame_loose[beam][frame] || frame_has_unknown(beam, frame)) ? " loose" : "");

                if (frame_loose[beam][frame] || frame_has_unknown(beam, frame)) begin
                    int taken = 0;
                    collect_events(beam, frame, start, shift, 1'b1);
                    while (index < total && taken < 1 && record_tag(beam, index) == tag) begin
                        int step = int'(seen_records[beam][index][5]) - start;
                        if (step > seg_step[beam][segment] || step < -seg_step[beam][segment])
                            fail($sformatf("beam %0d frame %0d moved the window by %0d, limit %0d",
                                           beam, frame, step, seg_step[beam][segment]));
                        start = int'(seen_records[beam][index][5]);
                        index++;
                        taken++;
                    end
                    previous_count = -1;
                    continue;
                end

                collect_events(beam, frame, start, shift, 1'b0);
                if (index >= total) begin
                    fail($sformatf("beam %0d sent no record for frame %0d", beam, frame));
                    return;
                end
                if (previous_count >= 0)
                    model_record[1] = 16'(previous_count + 1);
                else
                    model_record[1] = seen_records[beam][index][1];
                for (int beat = 0; beat <= RECORD_BEATS; beat++)
                    if (seen_records[beam][index][beat] !== model_record[beat]) begin
                        fail($sformatf("beam %0d frame %0d record beat %0d is 0x%04h, expected 0x%04h",
                                       beam, frame, beat, seen_records[beam][index][beat], model_record[beat]));
                        break;
                    end
                previous_count = int'(seen_records[beam][index][1]);
                start          = model_new_start;
                index++;
                records_matched[beam]++;
                candidates_seen[beam] += model_passed;

                last_frame_checked[beam] = frame;
                last_background[beam]    = model_background;
                last_threshold[beam]     = model_threshold;
                last_best[beam]          = model_best;
                last_hits[beam]          = model_hits;
                last_inside[beam]        = model_inside;
                last_frame_count[beam]   = previous_count;
            end
            last_start[beam] = start;
            carried          = start;
        end
        if (index < total)
            fail($sformatf("beam %0d sent %0d records more than its frames", beam, total - index));
    endfunction

    // Output events must be a subsequence of the merged order. Events with
    // equal keys may leave in any order, and the events of a loose frame in
    // any order and bin, but still between the frames around it.
    function automatic void check_events();
        logic [48:0] expected [$];
        int          group_first [$];
        int          group_index = 0;
        bit          used [$];

        foreach (expected_strict[index])
            expected.push_back({expected_strict[index][47:32], 1'b0, expected_strict[index][31:0]});
        foreach (expected_loose[index])
            expected.push_back({expected_loose[index][47:32], 1'b1, expected_loose[index][31:0]});
        expected.sort();
        foreach (expected[index]) begin
            bit loose = expected[index][32];
            used.push_back(1'b0);
            if (index == 0 || expected[index][48:32] != expected[index - 1][48:32]
                    || (!loose && expected[index][31:12] != expected[index - 1][31:12]))
                group_first.push_back(index);
        end
        group_first.push_back(expected.size());

        for (int seen = seen_events_origin; seen < seen_events.size(); seen++) begin
            logic [31:0] packet_value = seen_events[seen];
            logic [31:0] key          = {packet_value[19:0], 4'(packet_value[28]), packet_value[27:20]};
            bit          found        = 1'b0;

            for (int group = group_index; group + 1 < group_first.size() && !found; group++)
                for (int index = group_first[group]; index < group_first[group + 1] && !found; index++)
                    if (!used[index] && (expected[index][31:0] == key
                            || (expected[index][32] && expected[index][31:8] == key[31:8]))) begin
                        used[index] = 1'b1;
                        found       = 1'b1;
                        if (!expected[index][32])
                            group_index = group;
                    end
            if (!found)
                fail($sformatf("event %0d (beam %0d, bin %0d, time 0x%05h) is not next in the expected order",
                               seen - seen_events_origin, packet_value[28], packet_value[27:20], key[31:12]));
        end
    endfunction

    // Records, events and result registers of a finished phase
    // Callers hand the check to one process, so that its code exists once
    bit check_request;
    int check_last_closed;
    int check_sent_base;
    int check_dropped_base;
    int check_records_base;

    initial begin
        forever begin
            wait (check_request);
            run_check(check_last_closed, check_sent_base, check_dropped_base, check_records_base);
            check_request = 1'b0;
        end
    end

    task automatic check_phase(input int last_closed, input int sent_base, input int dropped_base,
                               input int records_base);
        check_last_closed  = last_closed;
        check_sent_base    = sent_base;
        check_dropped_base = dropped_base;
        check_records_base = records_base;
        check_request      = 1'b1;
        wait (!check_request);
    endtask

    task automatic run_check(input int last_closed, input int sent_base, input int dropped_base,
                             input int records_base);
        logic [15:0] sent;
        logic [15:0] dropped;
        int          sent_seen;
        int          handled;

        expected_strict.delete();
        expected_loose.delete();
        events_low  = 0;
        events_high = 0;
        for (int beam = 0; beam < 2; beam++)
            check_beam(beam, last_closed);
        check_events();

        sent_seen = seen_events.size() - seen_events_origin;
        reg_read(EVENTS_SENT, sent);
        reg_read(EVENTS_DROPPED, dropped);
        handled = int'(sent) - sent_base + int'(dropped) - dropped_base;
        if (int'(sent) - sent_base != sent_seen)
            fail($sformatf("EVENTS_SENT advanced by %0d, %0d event packets seen", int'(sent) - sent_base, sent_seen));
        if (handled < events_low || handled > events_high)
            fail($sformatf("EVENTS_SENT + EVENTS_DROPPED advanced by %0d, expected %0d to %0d in-window events",
                           handled, events_low, events_high));
        $display("events: %0d to %0d in the window, %0d sent, %0d dropped", events_low, events_high,
                 int'(sent) - sent_base, int'(dropped) - dropped_base);
        reg_expect(RECORDS_SENT, 16'(records_base + seen_records[0].size() + seen_records[1].size()), "RECORDS_SENT");

        for (int beam = 0; beam < 2; beam++) begin
            logic [15:0] value;
            $display("beam %0d: %0d records matched the model, %0d candidates in them",
                     beam, records_matched[beam], candidates_seen[beam]);
            if (last_frame_checked[beam] != last_closed)
                continue;
            reg_expect(beam_address(beam, BACKGROUND), 16'(last_background[beam]), $sformatf("beam %0d BACKGROUND", beam));
            reg_expect(beam_address(beam, THRESHOLD), 16'(last_threshold[beam]), $sformatf("beam %0d THRESHOLD", beam));
            reg_expect(beam_address(beam, BEST), 16'(last_best[beam]), $sformatf("beam %0d BEST", beam));
            reg_expect(beam_address(beam, WIN_START), 16'(last_start[beam]), $sformatf("beam %0d WIN_START", beam));
            reg_read(beam_address(beam, EVENTS), value);
            if (int'(value) != last_hits[beam] && int'(value) != last_inside[beam])
                fail($sformatf("beam %0d EVENTS reads %0d, the last frame had %0d hits, %0d in the window",
                               beam, value, last_hits[beam], last_inside[beam]));
            reg_read(beam_address(beam, FRAME_COUNT), value);
            if (int'(value) != last_frame_count[beam] && int'(value) != last_frame_count[beam] + 1)
                fail($sformatf("beam %0d FRAME_COUNT reads %0d, the last record carried %0d",
                               beam, value, last_frame_count[beam]));
        end
    endtask

    task automatic check_port_counters(input int p, input int words_low, input int words_high,
                                       input int markers_low, input int markers_high, input int drops);
        reg_expect_range(port_address(p, PORT_WORDS), words_low, words_high, $sformatf("port %0d WORDS", p));
        reg_expect_range(port_address(p, PORT_MARKERS), markers_low, markers_high, $sformatf("port %0d MARKERS", p));
        if (drops >= 0)
            reg_expect(port_address(p, PORT_DROPS), 16'(drops), $sformatf("port %0d DROPS", p));
    endtask

    task automatic check_all_port_counters();
        for (int p = 0; p < 2; p++) begin
            int words   = count_words(p, 0.0, 1.0e12, 1'b0);
            int markers = count_words(p, 0.0, 1.0e12, 1'b1);
            check_port_counters(p, words, words, markers, markers, 0);
        end
    endtask

    // The pin is the OR of STATUS[10:0], without STATUS[9:8] while CONTROL[4]
    // is set
    function automatic logic status_expected(logic [15:0] value);
        logic [10:0] bits = value[10:0];
        if (control_value[4])
            bits[9:8] = 2'b00;
        return bits != 11'h000;
    endfunction

    task automatic check_status(input logic [15:0] expected);
        logic [15:0] value;
        reg_read(STATUS, value);
        if (value !== expected)
            fail($sformatf("STATUS reads 0x%04h, expected 0x%04h", value, expected));
        if (status !== status_expected(value))
            fail($sformatf("status pin is %b with STATUS 0x%04h and CONTROL 0x%04h", status, value, control_value));
    endtask

    task automatic read_counters(output int sent, output int dropped, output int records);
        logic [15:0] value;
        reg_read(EVENTS_SENT, value);
        sent = int'(value);
        reg_read(EVENTS_DROPPED, value);
        dropped = int'(value);
        reg_read(RECORDS_SENT, value);
        records = int'(value);
    endtask

    // Observations before a reset of the output port leave its counters
    function automatic int trim_before(real release_ns);
        int records_before = 0;
        seen_events_origin = 0;
        foreach (seen_event_ns[index])
            if (seen_event_ns[index] < release_ns)
                seen_events_origin = index + 1;
        for (int beam = 0; beam < 2; beam++)
            foreach (seen_record_ns[beam][index])
                if (seen_record_ns[beam][index] < release_ns)
                    records_before++;
        return -records_before;
    endfunction

    // =========================================================================
    // Reset helpers
    // =========================================================================
    task automatic pulse_rst_n(input real length_ns);
        output_quiet    = 1'b1;
        output_reset_ns = $realtime;
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        fork
            begin
                #(period_ns * 4.0);
                output_quiet = 1'b0;
            end
        join_none
    endtask

    // Register reset held for exactly one SPI frame, the minimum length
    task automatic pulse_reset_register(input logic [2:0] bits);
        reg_write(RESET, {13'd0, bits});
        if (bits[0])
            output_reset_ns = spi_last_end_ns;
        if (bits[0])
            fork
                begin
                    #(200.0);
                    output_quiet = 1'b1;
                end
            join_none
        reg_write(RESET, 16'h0000);
        output_quiet = 1'b0;
    endtask

    // Rising core clock edges from now until out_clk is seen high
    task automatic count_out_clk_edges(output int edges);
        edges = 0;
        do begin
            @(posedge clk);
            edges++;
            #(period_ns / 4.0);
        end while (out_clk !== 1'b1 && edges < 40);
    endtask

    // Ports are held in reset while their static registers change
    task automatic write_port_statics(input logic [15:0] late, input logic [15:0] floor_idle);
        reg_write(RESET, 16'h0006);
        reg_write(LATE, late);
        reg_write(FLOOR_IDLE, floor_idle);
        reg_write(RESET, 16'h0000);
        #2000.0;
        reg_write(STATUS, 16'h03FF);
    endtask

    // =========================================================================
    // Common traffic shapes
    // =========================================================================
    // Surfaces repeat one bin over every channel, so that equal keys meet in
    // the tree and a beam sees X,X,X and X,_,X at the peak rate. The second
    // surface sits three ticks later, inside the default window.
    function automatic void standard_surfaces(int p, int first, int last, int base_tick);
        for (int s = first; s <= last; s++) begin
            int tick = base_tick + ((s * 3 + p) % 3) - 1;
            add_surface(p, s, tick, 20 + 2 * (s % 4), 2, '{1, 2, 7, 3, 1});
            add_surface(p, s, tick + 3, 30, 2, '{1, 4, 1});
        end
    endfunction

    // Low threshold, so that the standard surfaces pass
    task automatic standard_config();
        for (int beam = 0; beam < 2; beam++)
            config_write(beam_address(beam, THR_SCALE), 16'h0000);
        reg_write(STATUS, 16'h03FF);
    endtask

    function automatic void standard_model(int tag_base);
        model_clear();
        for (int beam = 0; beam < 2; beam++)
            open_segment(beam, 0, tag_base, 1'b0);
    endfunction

    // =========================================================================
    // Run: sustained peak workload
    // =========================================================================
    task automatic run_workload();
        logic [15:0] words [2];
        logic [15:0] drops [2];
        real         span_ns;
        real         figure;

        standard_config();
        generator_clear();
        gen_shots = 6;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 4, 1.0);
            standard_surfaces(p, 0, 4, 516);
        end
        standard_model(0);
        #2000.0;
        start_traffic();
        finish_traffic(8000.0);

        check_phase(gen_shots - 2, 0, 0, 0);
        check_all_port_counters();
        check_status(16'h0000);
        for (int address = 'h0D; address <= 'h0F; address++)
            reg_expect(7'(address), 16'h0000, "unmapped address beside the output counters");

        // Accepted words per microsecond over the span of continuous sending
        span_ns = 0.0;
        for (int p = 0; p < 2; p++) begin
            int  count    = traffic[p].size();
            real first_ns = cycle_time(p, int'(traffic[p][0].cycle));
            real last_ns  = cycle_time(p, int'(traffic[p][count - 1].cycle)) + PORT_PERIOD_NS;
            if (count != int'(traffic[p][count - 1].cycle - traffic[p][0].cycle) + 1)
                fail($sformatf("port %0d schedule has idle cycles at the peak rate", p));
            if (last_ns - first_ns > span_ns)
                span_ns = last_ns - first_ns;
            reg_read(port_address(p, PORT_WORDS), words[p]);
            reg_read(port_address(p, PORT_DROPS), drops[p]);
        end
        figure = real'(int'(words[0]) - int'(drops[0]) + int'(words[1]) - int'(drops[1])) * 1000.0 / span_ns;
        $display("FIGURE throughput_mevents %0.2f", figure);
        if (figure < 100.0 - 1.0e-6)
            fail($sformatf("throughput %0.2f accepted events per microsecond, below 100", figure));
    endtask

    // =========================================================================
    // Run: frames, recentring and calibration
    // =========================================================================
    task automatic run_frames();
        int gains [4]   = '{56, 64, 70, 72};
        int offsets [4] = '{40, -4096, 0, 100};
        int late [3]    = '{0, 1, 3};

        // Port B leaves calibrate differently; leaf B1 clamps early hits to 0
        for (int leaf = 4; leaf < 8; leaf++) begin
            config_write(GAIN + 7'(2 * leaf), 16'(gains[leaf - 4]));
            config_write(OFFSET + 7'(2 * leaf), 16'(offsets[leaf - 4]));
        end

        // Beam A recentres in clamped steps; beam B watches the shot start
        config_write(beam_address(0, STEP_LIMIT), 16'd8);
        config_write(beam_address(0, THR_SCALE), 16'h0001);
        config_write(beam_address(0, THR_OFFSET), 16'd2);
        config_write(beam_address(1, WIN_START), 16'd0);
        config_write(beam_address(1, WIN_SHIFT), 16'd6);
        config_write(beam_address(1, THR_SCALE), 16'd0);
        config_write(beam_address(1, THR_OFFSET), 16'd3);
        config_write(beam_address(1, BEAM_CONTROL), 16'd0);
        reg_write(EVENT_RATE, 16'hFFFF);
        reg_write(EVENT_BURST, 16'h00FF);
        reg_write(STATUS, 16'h03FF);

        generator_clear();
        gen_shots = 7;
        set_rate(0, 0, 5, 0.5);
        set_rate(1, 0, 5, 0.6);
        for (int s = 2; s <= 4; s++)
            gen_quiet[1][s][2] = 1'b1;
        gen_quiet[0][1][3] = 1'b1;

        // Plateau with a weaker second surface, then a moving surface
        add_surface(0, 0, 514, 24, 2, '{1, 3, 8, 3, 1});
        add_surface(0, 1, 514, 20, 2, '{2, 4, 4, 4, 2});
        add_surface(0, 1, 517, 30, 2, '{1, 3, 1});
        add_surface(0, 2, 515, 20, 2, '{2, 5, 5, 5, 2});
        add_surface(0, 3, 516, 26, 2, '{1, 4, 9, 4, 1});
        add_surface(0, 4, 513, 16, 2, '{2, 6, 6, 3});
        add_surface(0, 5, 518, 40, 2, '{3, 8, 3});
        for (int s = 0; s <= 5; s++)
            add_surface(1, s, 24 - (s % 3), 10 + 4 * s, 4, '{2, 6, 3});

        // Channels A0, A1 and A3 send their markers of shots 1, 3 and 5 in
        // port cycle 108 after the strobe (2.16 us), after their substitutes
        for (int index = 0; index < 3; index++) begin
            add_special(gen_lost, 0, 1 + 2 * index, late[index], 0, 0);
            add_special(gen_extra, 0, 1 + 2 * index, late[index], 108, 1);
        end

        standard_model(0);
        #500.0;
        start_traffic();

        // Each late marker is an extra marker, flagged at the leaf and in beam A
        for (int index = 0; index < 3; index++) begin
            int s = 1 + 2 * index;
            wait_until(strobe_time(s) + 15000.0);
            $display("shot %0d: channel A%0d marker sent %0.1f ns after the strobe", s, late[index],
                     cycle_time(0, cycle_at(0, strobe_time(s)) + 108) - strobe_time(s));
            reg_expect(beam_address(0, BEAM_STATUS), 16'h0001,
                       $sformatf("beam 0 BEAM_STATUS after channel A%0d's marker at 2.16 us", late[index]));
            check_status(16'h0148);
            reg_write(beam_address(0, BEAM_STATUS), 16'h0001);
            reg_write(STATUS, 16'h0108);
        end
        finish_traffic(DRAIN_NS);

        check_phase(gen_shots - 2, 0, 0, 0);
        check_all_port_counters();
        reg_expect(receiver_address(0, SUBSTITUTED), 16'd3, "port 0 SUBSTITUTED after three late markers");
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: next frame's hits right behind its markers, window moving
    // =========================================================================
    task automatic run_early_hits();
        standard_config();

        // A window of two ticks, in bins of four time LSBs, that puts the
        // surface at bin 200 and moves on by STEP_LIMIT (eight bins) at
        // every frame
        for (int beam = 0; beam < 2; beam++) begin
            config_write(beam_address(beam, WIN_START), 16'd604);
            config_write(beam_address(beam, WIN_SHIFT), 16'd2);
            config_write(beam_address(beam, THR_OFFSET), 16'd3);
            config_write(beam_address(beam, STEP_LIMIT), 16'd2);
        end
        reg_write(EVENT_RATE, 16'hFFFF);
        reg_write(EVENT_BURST, 16'h00FF);

        // Every shot sends hits from the cycle after its last marker at one
        // word a cycle: first four below the window, then a surface at tick
        // 20 that falls, in the previous frame's window, on that frame's
        // own peak bins.
        generator_clear();
        gen_shots = 6;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 4, 1.0);
            for (int s = 0; s <= 4; s++) begin
                add_surface(p, s, 8, 30, 8, '{1, 2, 1});
                add_surface(p, s, 20, 28, 8, '{1, 3, 2});
            end
        end
        standard_model(0);
        #500.0;
        start_traffic();

        // Beam B's last frame recentres from a start written near the top
        wait_until(strobe_time(4) + 10000.0);
        reg_write(beam_address(1, WIN_START), 16'hFFFE);
        frame_start_write[1][4] = 16'hFFFE;
        finish_traffic(DRAIN_NS);

        check_phase(gen_shots - 2, 0, 0, 0);
        for (int beam = 0; beam < 2; beam++)
            for (int index = 1; index < seen_records[beam].size(); index++) begin
                int step     = int'(seen_records[beam][index][5]) - int'(seen_records[beam][index - 1][5]);
                int expected = (beam == 1 && index == 4) ? 16'hFFFF - int'(seen_records[beam][3][5]) : 2;
                if (step != expected)
                    fail($sformatf("beam %0d record %0d moved the window from 0x%04h to 0x%04h, expected a step of %0d",
                                   beam, index, seen_records[beam][index - 1][5], seen_records[beam][index][5],
                                   expected));
            end
        check_all_port_counters();
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: every register over SPI
    // =========================================================================
    typedef struct packed {
        logic [6:0]  address;
        logic [15:0] reset_value;
        logic [15:0] mask;
        logic [1:0]  kind;
    } register_t;

    localparam logic [1:0] KIND_RW  = 2'd0;
    localparam logic [1:0] KIND_RO  = 2'd1;
    localparam logic [1:0] KIND_W1C = 2'd2;

    // Floors are written from reset on while the ports idle, so these
    // counters have no fixed value to compare.
    localparam logic [1:0] KIND_COUNTER = 2'd3;

    function automatic void register_map(ref register_t map [$]);
        map.push_back('{ID,             16'h5045, 16'h0000, KIND_RO});
        map.push_back('{CONTROL,        16'h000F, 16'h001F, KIND_RW});
        map.push_back('{STATUS,         16'h0000, 16'h0000, KIND_W1C});
        map.push_back('{STOP_TIMEOUT,   16'd1024, 16'hFFFF, KIND_RW});
        map.push_back('{EVENT_RATE,     16'h1000, 16'hFFFF, KIND_RW});
        map.push_back('{EVENT_BURST,    16'd16,   16'h00FF, KIND_RW});
        map.push_back('{SHOT_COUNT,     16'h0000, 16'h0000, KIND_RO});
        map.push_back('{EVENTS_SENT,    16'h0000, 16'h0000, KIND_RO});
        map.push_back('{EVENTS_DROPPED, 16'h0000, 16'h0000, KIND_RO});
        map.push_back('{RECORDS_SENT,   16'h0000, 16'h0000, KIND_RO});
        for (int counter = 0; counter < 8; counter++)
            map.push_back('{PORT_WORDS + 7'(counter), 16'h0000, 16'h0000,
                            (counter % 4 == 3) ? KIND_COUNTER : KIND_RO});
        for (int p = 0; p < 2; p++) begin
            map.push_back('{SUBSTITUTED + 7'(2 * p), 16'h0000, 16'h0000, KIND_RO});
            map.push_back('{STALE + 7'(2 * p),       16'h0000, 16'h0000, KIND_RO});
        end
        for (int leaf = 0; leaf < 8; leaf++) begin
            map.push_back('{GAIN + 7'(2 * leaf),   16'd64,   16'h01FF, KIND_RW});
            map.push_back('{OFFSET + 7'(2 * leaf), 16'h0000, 16'hFFFF, KIND_RW});
        end
        for (int beam = 0; beam < 2; beam++) begin
            map.push_back('{beam_address(beam, WIN_START),    16'h4000, 16'hFFFF, KIND_RW});
            map.push_back('{beam_address(beam, WIN_SHIFT),    16'd4,    16'h000F, KIND_RW});
            map.push_back('{beam_address(beam, THR_SCALE),    16'h0010, 16'h00FF, KIND_RW});
            map.push_back('{beam_address(beam, THR_OFFSET),   16'd4,    16'hFFFF, KIND_RW});
            map.push_back('{beam_address(beam, STEP_LIMIT),   16'h0100, 16'hFFFF, KIND_RW});
            map.push_back('{beam_address(beam, BEAM_CONTROL), 16'h0001, 16'h0001, KIND_RW});
            map.push_back('{beam_address(beam, FRAME_COUNT),  16'h0000, 16'h0000, KIND_RO});
            map.push_back('{beam_address(beam, BACKGROUND),   16'h0000, 16'h0000, KIND_RO});
            map.push_back('{beam_address(beam, BEST),         16'h0000, 16'h0000, KIND_RO});
            map.push_back('{beam_address(beam, BEAM_STATUS),  16'h0000, 16'h0000, KIND_W1C});
            map.push_back('{beam_address(beam, THRESHOLD),    16'h0000, 16'h0000, KIND_RO});
            map.push_back('{beam_address(beam, EVENTS),       16'h0000, 16'h0000, KIND_RO});
        end
    endfunction

    // Values of the writable registers but CONTROL, in map order, for
    // spi_release. run_spi writes their complements, so that the two tests of
    // the run set and clear every bit.
    function automatic logic [15:0] release_value(int index);
        logic [15:0] value = 16'hC35A ^ 16'(index * 16'h0111);
        return (index % 2 == 1) ? ~value : value;
    endfunction

    task automatic run_spi();
        register_t   map [$];
        logic [15:0] patterns [2] = '{16'h5A5A, 16'hA5A5};
        logic [6:0]  unmapped [12] = '{7'h0D, 7'h0E, 7'h0F, 7'h1C, 7'h1F, 7'h30, 7'h3F,
                                       7'h4C, 7'h4F, 7'h5D, 7'h60, 7'h7F};
        logic [15:0] value;
        int          writable = 0;

        register_map(map);

        // Reset values
        foreach (map[index])
            if (map[index].kind != KIND_COUNTER)
                reg_expect(map[index].address, map[index].reset_value, "reset value");
        reg_expect(RESET, 16'h0000, "RESET reset value");
        reg_expect(LATE, 16'd16, "LATE reset value");
        reg_expect(FLOOR_IDLE, 16'd16, "FLOOR_IDLE reset value");

        // Every register written; read-only and sticky ones hold
        foreach (map[index]) begin
            logic [15:0] written = patterns[0];
            if (map[index].kind == KIND_RW && map[index].address != CONTROL) begin
                written = ~release_value(writable);
                writable++;
            end
            if (map[index].address == CONTROL)
                written[1:0] = 2'b11;
            reg_write(map[index].address, written);
            if (map[index].kind == KIND_RW)
                reg_expect(map[index].address, written & map[index].mask, "written value");
            else if (map[index].kind != KIND_COUNTER)
                reg_expect(map[index].address, map[index].reset_value, "read-only after a write");
        end
        reg_write(CONTROL, 16'hA5B7);
        reg_expect(CONTROL, 16'h0017, "CONTROL written value");

        foreach (patterns[pattern]) begin
            write_port_statics(patterns[pattern], patterns[pattern]);
            reg_expect(LATE, patterns[pattern] & 16'h07FF, "LATE written value");
            reg_expect(FLOOR_IDLE, patterns[pattern] & 16'h00FF, "FLOOR_IDLE written value");
        end

        // Addresses unmapped in release 1.1 ignore writes and read 0, but for
        // the self-test controls at 0x30 and beam offset 12, where the write
        // is a start that the running chip refuses
        foreach (unmapped[index]) begin
            reg_write(unmapped[index], 16'hFFFF);
            if (unmapped[index] == 7'h30 || unmapped[index] == 7'h4C)
                reg_expect(unmapped[index], 16'h0004, "self-test start refused");
            else
                reg_expect(unmapped[index], 16'h0000, "unmapped address");
        end

        // Every reset bit reads back while held
        reg_write(RESET, 16'hFFFF);
        reg_expect(RESET, 16'h0007, "RESET written value");
        reg_write(RESET, 16'h0000);
        reg_expect(RESET, 16'h0000, "RESET cleared");

        // Reset values back through rst_n, then port counters after a short run
        pulse_rst_n(RST_N_MIN_NS);
        #1.0;
        model_defaults(1'b1);
        reg_expect(CONTROL, 16'h000F, "CONTROL after rst_n");
        reg_expect(GAIN + 7'd14, 16'd64, "GAIN_7 after rst_n");

        generator_clear();
        gen_shots = 3;
        set_rate(0, 0, 1, 0.3);
        set_rate(1, 0, 1, 0.45);
        gen_quiet[1][1][0] = 1'b1;
        standard_model(0);
        start_traffic();
        finish_traffic(DRAIN_NS);
        check_all_port_counters();
        for (int p = 0; p < 2; p++) begin
            reg_read(port_address(p, PORT_FLOORS), value);
            if (value == 16'h0000)
                fail($sformatf("port %0d wrote no floor words", p));
        end
        reg_expect(SHOT_COUNT, 16'd3, "SHOT_COUNT");
        check_phase(gen_shots - 2, 0, 0, 0);
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: chip select raised at the earliest allowed time
    // =========================================================================
    // Each access ends with spi_cs_n rising on the last falling SCK edge.
    // Alternating values and a read-back of every writable register show
    // that each frame made exactly one access.
    task automatic run_spi_release();
        register_t   map [$];
        register_t   writable [$];
        logic [15:0] expected [$];

        register_map(map);
        foreach (map[index])
            if (map[index].kind == KIND_RW && map[index].address != CONTROL) begin
                writable.push_back(map[index]);
                expected.push_back(map[index].reset_value);
            end

        spi_release_ns = 0.0;
        foreach (writable[index]) begin
            logic [15:0] written = release_value(index) & writable[index].mask;
            reg_write(writable[index].address, written);
            expected[index] = written;
            reg_expect(writable[index].address, written, "read after a write, both ended at the last SCK edge");
        end
        reg_expect(CONTROL, 16'h000F, "CONTROL after frames ended at the last SCK edge");
        reg_expect(RESET, 16'h0000, "RESET after frames ended at the last SCK edge");

        spi_release_ns = SCK_HALF_NS;
        foreach (writable[index])
            reg_expect(writable[index].address, expected[index], "writable register read back");
        reg_expect(LATE, 16'd16, "LATE read back");
        reg_expect(FLOOR_IDLE, 16'd16, "FLOOR_IDLE read back");
    endtask

    // =========================================================================
    // Run: sampling edge of a global register read
    // =========================================================================
    // A read returns a global register as it stands just before the 4th rising
    // core clock edge after SCK edge 8. SHOT_COUNT follows shot through a
    // two-stage synchronizer, so it cannot change sooner than the 2nd core edge
    // after the strobe rises. A strobe that rises after the 2nd core edge
    // after SCK edge 8 therefore must not be seen by the read, and one that
    // rises 10 core cycles before SCK edge 8 must be.
    task automatic run_read_sample();
        int          strobe_edges [5] = '{-1, 2, 3, 4, 5};
        logic [15:0] count;
        logic [15:0] value;

        reg_read(SHOT_COUNT, count);
        foreach (strobe_edges[index]) begin
            real strobe_ns;
            fork
                reg_read(SHOT_COUNT, value);
                begin
                    // SCK edge 8 comes 15 half periods after the frame starts
                    if (strobe_edges[index] < 0)
                        #(SCK_HALF_NS * 15.0 - 10.0 * period_ns);
                    else begin
                        @(spi_edge_8);
                        repeat (strobe_edges[index])
                            @(posedge clk);
                        #1.0;
                    end
                    strobe_ns = $realtime;
                    shot = 1'b1;
                    #(STROBE_NS);
                    shot = 1'b0;
                end
            join
            if (strobe_edges[index] < 0 && value !== count + 16'd1)
                fail($sformatf("SHOT_COUNT read as %0d with a strobe 10 core cycles before SCK edge 8, expected %0d",
                               value, count + 16'd1));
            if (strobe_edges[index] >= 0 && value !== count)
                fail($sformatf("SHOT_COUNT read as %0d with a strobe after core edge %0d behind SCK edge 8, expected %0d",
                               value, strobe_edges[index], count));
            count++;
            reg_expect(SHOT_COUNT, count, "SHOT_COUNT after the strobe");
            wait_until(strobe_ns + SHOT_SPACING_NS);
        end
        reg_write(STATUS, 16'h03FF);
    endtask

    // =========================================================================
    // Run: rst_n in mid-traffic
    // =========================================================================
    task automatic run_reset_chip();
        real release_ns;
        int  records_base;
        int  chip_edges;
        int  pipeline_edges;

        // Release edges of rst_n and RESET[0]
        // The core pipeline leaves rst_n at the 4th rising core edge, and a
        // RESET[0] clear at the 6th after SCK edge 32. pep_out restarts from
        // the same state after both, so out_clk must resume 2 edges sooner
        // after rst_n. Both references sit half a core cycle from a clk edge.
        @(negedge clk);
        pulse_rst_n(100.0);
        count_out_clk_edges(chip_edges);
        #1000.0;
        reg_write(RESET, 16'h0001);
        output_reset_ns = spi_last_end_ns;
        output_quiet    = 1'b1;
        @(negedge clk);
        fork
            reg_write(RESET, 16'h0000);
            begin
                @(spi_last_bit);
                count_out_clk_edges(pipeline_edges);
            end
        join
        output_quiet = 1'b0;
        $display("out_clk resumes %0d core edges after rst_n and %0d after the RESET[0] clear", chip_edges, pipeline_edges);
        if (chip_edges >= 40 || pipeline_edges >= 40)
            fail($sformatf("out_clk did not resume after a reset (%0d and %0d core edges)", chip_edges, pipeline_edges));
        else if (chip_edges - 4 != pipeline_edges - 6)
            fail($sformatf("out_clk resumes %0d core edges after rst_n rises and %0d after SCK edge 32 of the RESET[0] clear, expected a difference of 2",
                           chip_edges, pipeline_edges));

        // Default settings, so that nothing needs writing after rst_n
        reg_write(STATUS, 16'h03FF);
        generator_clear();
        gen_shots = 7;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 5, 0.7);
            standard_surfaces(p, 0, 5, 516);
        end
        model_clear();
        for (int beam = 0; beam < 2; beam++) begin
            open_segment(beam, 0, 0, 1'b0);
            close_segment(beam, 1);
            open_segment(beam, 3, -3, 1'b0);
        end
        events_from_frame = 3;
        #2000.0;
        start_traffic();

        // Minimum length, then an access right away
        wait_until(strobe_time(2) + 8000.0);
        pulse_rst_n(100.0);
        release_ns = $realtime;
        reg_expect(ID, 16'h5045, "ID right after rst_n");
        reg_expect(SHOT_COUNT, 16'h0000, "SHOT_COUNT after rst_n");
        reg_expect(EVENTS_SENT, 16'h0000, "EVENTS_SENT after rst_n");
        reg_expect(beam_address(0, FRAME_COUNT), 16'h0000, "FRAME_COUNT after rst_n");

        finish_traffic(8000.0);
        records_base = trim_before(release_ns);
        check_phase(gen_shots - 2, 0, 0, records_base);
        for (int p = 0; p < 2; p++) begin
            int words_high = count_words(p, release_ns, 1.0e12, 1'b0);
            int words_low  = count_words(p, release_ns + 100.0, 1.0e12, 1'b0);
            int markers    = count_words(p, release_ns, 1.0e12, 1'b1);
            check_port_counters(p, words_low, words_high, markers, markers, 0);
        end
        reg_expect(SHOT_COUNT, 16'(gen_shots - 3), "SHOT_COUNT at the end");
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: core pipeline reset in mid-frame
    // =========================================================================
    task automatic run_reset_core();
        real         release_ns;
        int          records_base;
        logic [15:0] value;
        logic [15:0] start_before [2];

        // Default settings, which the beams keep through the core resets
        // together with their recentred windows, and the marker-missing bits
        // off the pin
        reg_write(CONTROL, 16'h001F);
        reg_write(STATUS, 16'h03FF);
        generator_clear();
        gen_shots = 8;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 6, 0.8);
            standard_surfaces(p, 0, 6, 516);
        end
        model_clear();
        for (int beam = 0; beam < 2; beam++) begin
            open_segment(beam, 0, 0, 1'b0);
            close_segment(beam, 1);
            open_segment(beam, 3, 0, 1'b0, 1'b1);
            close_segment(beam, 3);
            open_segment(beam, 5, 0, 1'b1, 1'b1);
        end
        events_from_frame = 5;
        #500.0;
        start_traffic();

        // Mid-frame, after frame 1's recentring: the next shot starts the
        // first complete frame
        wait_until(strobe_time(2) + 3000.0);
        for (int beam = 0; beam < 2; beam++)
            reg_read(beam_address(beam, WIN_START), start_before[beam]);
        pulse_reset_register(3'b001);
        reg_expect(RESET, 16'h0000, "RESET right after the core reset");
        reg_expect(CONTROL, 16'h001F, "CONTROL after the core reset");
        reg_expect(EVENTS_SENT, 16'h0000, "EVENTS_SENT after the core reset");
        reg_expect(ID, 16'h5045, "ID after the core reset");
        for (int beam = 0; beam < 2; beam++) begin
            reg_expect(beam_address(beam, FRAME_COUNT), 16'h0000, $sformatf("beam %0d FRAME_COUNT after the core reset", beam));
            reg_expect(beam_address(beam, WIN_START), start_before[beam],
                       $sformatf("beam %0d WIN_START after the core reset", beam));
        end

        // Released just before the markers: they reach the beams while the
        // banks clear, and traffic never pauses.
        wait_until(strobe_time(5) + 250.0 - 2.0 * SPI_FRAME_NS);
        pulse_reset_register(3'b001);
        release_ns = spi_last_end_ns;
        reg_expect(RESET, 16'h0000, "RESET right after the core reset");

        finish_traffic(DRAIN_NS);
        records_base = trim_before(release_ns);
        check_phase(gen_shots - 2, 0, 0, records_base);
        check_all_port_counters();
        check_status(16'h0000);
        reg_read(SHOT_COUNT, value);
        if (value != 16'(gen_shots))
            fail($sformatf("SHOT_COUNT reads %0d after core resets, %0d strobes sent", value, gen_shots));
    endtask

    // =========================================================================
    // Run: beam settings through a core pipeline reset
    // =========================================================================
    task automatic run_core_settings();
        logic [15:0] start_before [2];
        real         release_ns;
        int          records_base;

        // Beam A recentres in small steps, beam B keeps a narrow fixed window
        config_write(beam_address(0, WIN_START), 16'h3FF0);
        config_write(beam_address(0, WIN_SHIFT), 16'd5);
        config_write(beam_address(0, THR_SCALE), 16'h0000);
        config_write(beam_address(0, THR_OFFSET), 16'd3);
        config_write(beam_address(0, STEP_LIMIT), 16'd12);
        config_write(beam_address(1, WIN_START), 16'h4008);
        config_write(beam_address(1, WIN_SHIFT), 16'd3);
        config_write(beam_address(1, THR_SCALE), 16'h0020);
        config_write(beam_address(1, THR_OFFSET), 16'd2);
        config_write(beam_address(1, STEP_LIMIT), 16'h0040);
        config_write(beam_address(1, BEAM_CONTROL), 16'd0);
        reg_write(STATUS, 16'h03FF);

        // The reset spans a strobe, so the rate drops while the FIFOs fill
        generator_clear();
        gen_shots = 7;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 5, 0.7);
            set_rate(p, 2, 3, 0.25);
            standard_surfaces(p, 0, 5, 516);
        end
        model_clear();
        for (int beam = 0; beam < 2; beam++) begin
            open_segment(beam, 0, 0, 1'b0);
            close_segment(beam, 1);
        end
        #500.0;
        start_traffic();

        // Window after frame 1's recentring, then the reset in mid-frame
        wait_until(strobe_time(2) + 3000.0);
        for (int beam = 0; beam < 2; beam++)
            reg_read(beam_address(beam, WIN_START), start_before[beam]);
        reg_write(RESET, 16'h0001);
        output_reset_ns = spi_last_end_ns;
        fork
            begin
                #(200.0);
                output_quiet = 1'b1;
            end
        join_none

        // Reads are answered while the reset is held, and a write takes effect
        for (int beam = 0; beam < 2; beam++) begin
            reg_expect(beam_address(beam, WIN_START), start_before[beam],
                       $sformatf("beam %0d WIN_START during the core reset", beam));
            reg_expect(beam_address(beam, FRAME_COUNT), 16'h0000,
                       $sformatf("beam %0d FRAME_COUNT during the core reset", beam));
        end
        reg_expect(beam_address(0, STEP_LIMIT), 16'd12, "beam 0 STEP_LIMIT during the core reset");
        reg_expect(beam_address(1, THRESHOLD), 16'h0000, "beam 1 THRESHOLD during the core reset");
        config_write(beam_address(1, THR_OFFSET), 16'd5);
        reg_expect(beam_address(1, THR_OFFSET), 16'd5, "beam 1 THR_OFFSET written during the core reset");
        reg_write(RESET, 16'h0000);
        release_ns   = spi_last_end_ns;
        output_quiet = 1'b0;

        // Settings unchanged after it, and in force for the later frames
        for (int beam = 0; beam < 2; beam++) begin
            reg_expect(beam_address(beam, WIN_START), start_before[beam],
                       $sformatf("beam %0d WIN_START after the core reset", beam));
            reg_expect(beam_address(beam, WIN_SHIFT), 16'(beam_shift[beam]),
                       $sformatf("beam %0d WIN_SHIFT after the core reset", beam));
            reg_expect(beam_address(beam, THR_SCALE), 16'(beam_scale[beam]),
                       $sformatf("beam %0d THR_SCALE after the core reset", beam));
            reg_expect(beam_address(beam, THR_OFFSET), 16'(beam_threshold_offset[beam]),
                       $sformatf("beam %0d THR_OFFSET after the core reset", beam));
            reg_expect(beam_address(beam, STEP_LIMIT), 16'(beam_step[beam]),
                       $sformatf("beam %0d STEP_LIMIT after the core reset", beam));
            reg_expect(beam_address(beam, BEAM_CONTROL), 16'(beam_recentre[beam]),
                       $sformatf("beam %0d BEAM_CONTROL after the core reset", beam));
            open_segment(beam, 4, 0, 1'b0, 1'b1);
        end
        events_from_frame = 4;

        finish_traffic(DRAIN_NS);
        records_base = trim_before(release_ns);
        check_phase(gen_shots - 2, 0, 0, records_base);
        check_all_port_counters();
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: each port receiver reset alone in mid-traffic
    // =========================================================================
    task automatic run_reset_ports();
        real         assert_ns [2];
        real         release_ns [2];
        logic [15:0] first_read;
        logic [15:0] second_read;
        logic [15:0] value;

        standard_config();
        generator_clear();
        gen_shots = 6;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 4, 0.8);
            standard_surfaces(p, 0, 4, 516);
        end
        standard_model(0);
        #500.0;
        start_traffic();

        for (int p = 0; p < 2; p++) begin
            int s = 1 + 2 * p;
            wait_until(strobe_time(s) + 8000.0);
            reg_write(RESET, 16'(2 << p));
            assert_ns[p] = spi_last_end_ns;
            reg_read(port_address(p, PORT_WORDS), first_read);
            reg_read(port_address(p, PORT_WORDS), second_read);
            if (first_read != second_read)
                fail($sformatf("port %0d counted words during its reset (%0d, then %0d)", p, first_read, second_read));
            reg_write(RESET, 16'h0000);
            release_ns[p] = spi_last_end_ns;
            reg_expect(RESET, 16'h0000, "RESET right after a port reset");
            reg_expect_range(port_address(p, PORT_WORDS), 0,
                             count_words(p, release_ns[p] - SPI_FRAME_NS / 2.0, $realtime + SPI_FRAME_NS, 1'b0),
                             "words right after a port reset");

            // This port's frame is unknown; the other port keeps every word
            if (release_ns[p] > marker_time(p, s + 1))
                fail("the port reset ran into the next shot's markers");
            mark_hits(p, assert_ns[p] - SPI_FRAME_NS, marker_time(p, s + 1) - 1.0, 2);
            #4000.0;
            reg_read(STATUS, value);
            if ((value & 16'hFFCF) != 16'h0000)
                fail($sformatf("STATUS 0x%04h after a port reset, only a stopped port is expected", value));
            reg_write(STATUS, 16'h03FF);
        end

        finish_traffic(DRAIN_NS);
        check_phase(gen_shots - 2, 0, 0, 0);
        for (int p = 0; p < 2; p++) begin
            int words_high = count_words(p, release_ns[p] - 2.0 * SCK_HALF_NS, 1.0e12, 1'b0);
            int words_low  = count_words(p, release_ns[p] + 300.0, 1.0e12, 1'b0);
            int markers    = count_words(p, release_ns[p], 1.0e12, 1'b1);
            check_port_counters(p, words_low, words_high, markers, markers, 0);
        end
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Test clocking
    // =========================================================================
    // With test_mode high the SPI shifter takes clk and rst_n passes straight
    // through, so a frame clocked by clk from the release of rst_n writes a
    // register while spi_sck stays low.
    task automatic test_clock_write(input logic [6:0] address, input logic [15:0] value);
        logic [31:0] frame = {1'b0, address, 8'h00, value};
        real         func_period_ns = period_ns;

        output_quiet = 1'b1;
        rst_n        = 1'b0;
        test_mode    = 1'b1;
        period_ns    = 40.0;
        spi_cs_n     = 1'b0;
        #200.0;

        @(negedge clk);
        spi_mosi = frame[31];
        rst_n    = 1'b1;
        for (int index = 30; index >= 0; index--) begin
            @(negedge clk);
            spi_mosi = frame[index];
        end
        @(negedge clk);
        spi_mosi = 1'b0;
        spi_cs_n = 1'b1;
        repeat (24)
            @(negedge clk);

        test_mode = 1'b0;
        period_ns = func_period_ns;
        #1000.0;
        output_quiet = 1'b0;
    endtask

    // =========================================================================
    // Run: minimum-length resets swept over crossing cycles
    // =========================================================================
    task automatic run_reset_sweep();
        int          shot_base;
        int          sent_base;
        int          dropped_base;
        int          records_base;
        real         release_ns;
        real         read_ns;
        logic [15:0] value;
        logic [2:0]  kinds [4] = '{3'b001, 3'b010, 3'b100, 3'b111};

        // A register written in test clocking keeps its value in func
        test_clock_write(STOP_TIMEOUT, 16'hA5C3);
        reg_expect(STOP_TIMEOUT, 16'hA5C3, "STOP_TIMEOUT written with test clocking");
        pulse_rst_n(100.0);
        reg_expect(STOP_TIMEOUT, 16'd1024, "STOP_TIMEOUT after rst_n");

        // Random start state: random settings and traffic in flight
        generator_clear();
        gen_shots = 16;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 14, 0.3 + 0.05 * real'($urandom_range(10, 0)));
            standard_surfaces(p, 0, 14, 500 + $urandom_range(40, 0));
        end
        model_clear();
        reg_write(EVENT_BURST, 16'($urandom_range(255, 1)));
        reg_write(beam_address(0, THR_OFFSET), 16'($urandom_range(20, 0)));
        start_traffic();
        #(real'($urandom_range(20000, 3000)));

        // rst_n released in half-cycle steps after an SPI write's last bit,
        // across the handshake that carries it into the core
        for (int step = 0; step < 8; step++) begin
            fork
                reg_write(EVENT_BURST, 16'($urandom_range(255, 1)));
            join_none
            @(spi_last_bit);
            #(period_ns * 0.5 * step);
            pulse_rst_n(100.0);
            release_ns = $realtime;
            wait (spi_cs_n === 1'b1);
            #(SCK_HALF_NS);
            reg_expect(EVENT_BURST, 16'd16, "EVENT_BURST after rst_n in a handshake");
            read_ns = $realtime;
            reg_read(SHOT_COUNT, value);
            if (int'(value) < strobes_between(release_ns, read_ns)
                    || int'(value) > strobes_between(release_ns, spi_last_end_ns))
                fail($sformatf("SHOT_COUNT reads %0d, %0d strobes since rst_n", value,
                               strobes_between(release_ns, spi_last_end_ns)));
            #(real'($urandom_range(1500, 200)));
        end

        // rst_n released in steps over a port clock cycle, where FIFO write
        // pointers cross, with an access right after
        for (int step = 0; step < 8; step++) begin
            @(posedge tdc_clk[step % 2]);
            #(PORT_PERIOD_NS * step / 8.0);
            pulse_rst_n(100.0);
            reg_expect(ID, 16'h5045, "ID right after rst_n");
            #(real'($urandom_range(1500, 200)));
        end

        // Register resets alone and together, in quarter-cycle steps against
        // the traffic, each followed at once by an access
        foreach (kinds[kind])
            for (int step = 0; step < 6; step++) begin
                #(period_ns * 0.25 * step + real'($urandom_range(1000, 0)));
                pulse_reset_register(kinds[kind]);
                reg_expect(RESET, 16'h0000, "RESET right after a reset");
            end

        // rst_n inside a held register reset
        reg_write(RESET, 16'h0007);
        pulse_rst_n(100.0);
        reg_expect(RESET, 16'h0000, "RESET after rst_n");

        // Clean phase after the sweep, without rst_n
        finish_traffic(5000.0);
        model_defaults(1'b1);
        standard_config();
        for (int beam = 0; beam < 2; beam++)
            reg_write(beam_address(beam, BEAM_STATUS), 16'h0007);
        reg_write(STATUS, 16'h03FF);
        reg_read(SHOT_COUNT, value);
        shot_base = int'(value);
        read_counters(sent_base, dropped_base, records_base);

        generator_clear();
        gen_shots = 4;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 2, 0.7);
            standard_surfaces(p, 0, 2, 516);
        end
        model_clear();
        for (int beam = 0; beam < 2; beam++)
            open_segment(beam, 0, shot_base, 1'b1);
        start_traffic();
        finish_traffic(DRAIN_NS);
        check_phase(gen_shots - 2, sent_base, dropped_base, records_base);
        check_status(16'h0000);
        reg_expect(SHOT_COUNT, 16'(shot_base + gen_shots), "SHOT_COUNT after the clean phase");
    endtask

    // =========================================================================
    // Run: silent port, stopped port clock and disabled port
    // =========================================================================
    task automatic run_silent();
        real stop_ns;
        real disable_ns;
        real enable_ns;

        // Beam A's surface sits just behind the markers, so the next frame's
        // in-window events reach the dispatch while the finder is still busy
        // and must wait for the recentred window.
        standard_config();
        config_write(beam_address(0, WIN_START), 16'd640);
        generator_clear();
        gen_shots = 7;
        set_rate(0, 0, 5, 1.0);
        standard_surfaces(0, 0, 5, 24);
        set_rate(1, 0, 1, 0.5);
        set_rate(1, 5, 5, 0.5);
        standard_surfaces(1, 0, 1, 516);
        standard_surfaces(1, 5, 5, 516);

        // Port B silent in shots 2 to 4; its clock stops in shot 4 for
        // longer than STOP_TIMEOUT
        plan_traffic($realtime + 2000.0);
        stop_ns = traffic_start_ns + gen_first_shot_ns + SHOT_SPACING_NS * 4 + 3000.0;
        add_pause(1, stop_ns, 600);

        // Port B disabled in the middle of shot 5, quiet around each write
        disable_ns = traffic_start_ns + gen_first_shot_ns + SHOT_SPACING_NS * 5 + 6000.0;
        enable_ns  = disable_ns + 8000.0;
        add_idle(1, disable_ns - 600.0, disable_ns + SPI_FRAME_NS + 600.0);
        add_idle(1, enable_ns - 600.0, enable_ns + SPI_FRAME_NS + 600.0);

        standard_model(0);
        start_traffic();

        // Words sent while disabled, and after it until the next marker
        mark_hits(1, disable_ns + SPI_FRAME_NS, marker_time(1, 6) - 1.0, 1);

        pause_port_clock(1, 0);
        #2000.0;
        check_status(16'h0020);
        reg_write(STATUS, 16'h0020);
        check_status(16'h0000);

        wait_until(disable_ns);
        reg_write(CONTROL, 16'h000D);
        wait_until(enable_ns);
        reg_write(CONTROL, 16'h000F);

        finish_traffic(DRAIN_NS);
        check_phase(gen_shots - 2, 0, 0, 0);
        check_all_port_counters();
        reg_write(STATUS, 16'h0020);
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: port clock stopped over several shots
    // =========================================================================
    // Port B stops twice in mid-frame while port A keeps sending, first over
    // twenty strobes, longer than the merge's idle count of 65535 cycles, and
    // then over three, so that the first marker set after the second stop
    // carries the open frame's tag again. The clock returns in mid-shot, so
    // that shot is lost and B's frames resume with the next one.
    task automatic run_held();
        int  open_frame [2] = '{1, 23};
        int  strobes [2]    = '{20, 3};
        real stop_ns;
        real resume_ns;

        standard_config();
        generator_clear();
        gen_shots = 29;
        set_rate(0, 0, 27, 0.6);
        set_rate(1, 0, 27, 0.4);
        for (int p = 0; p < 2; p++)
            standard_surfaces(p, 0, 27, 516);

        plan_traffic($realtime + 2000.0);
        for (int stop = 0; stop < 2; stop++) begin
            stop_ns   = traffic_start_ns + shot_offset(open_frame[stop]) + 15000.0;
            resume_ns = traffic_start_ns + shot_offset(open_frame[stop] + strobes[stop]) + 5000.0;
            add_idle(1, stop_ns - 1000.0, traffic_start_ns + shot_offset(open_frame[stop] + 1));
            for (int s = open_frame[stop] + 1; s <= open_frame[stop] + strobes[stop]; s++)
                gen_absent[1][s] = 1'b1;
            add_pause(1, stop_ns, int'((resume_ns - stop_ns) / PORT_PERIOD_NS));
        end

        // Beam B closes its open frame at the first set after each stop
        model_clear();
        open_segment(0, 0, 0, 1'b0);
        open_segment(1, 0, 0, 1'b0);
        close_segment(1, open_frame[0]);
        open_segment(1, open_frame[0] + strobes[0] + 1, 0, 1'b0, 1'b1);
        close_segment(1, open_frame[1]);
        open_segment(1, open_frame[1] + strobes[1] + 1, 0, 1'b0, 1'b1);
        start_traffic();

        for (int stop = 0; stop < 2; stop++) begin
            pause_port_clock(1, stop);
            #2000.0;
            check_status(16'h0020);
            reg_write(STATUS, 16'h0020);
        end

        finish_traffic(DRAIN_NS);
        check_phase(gen_shots - 2, 0, 0, 0);
        check_all_port_counters();
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: port clock restarting after a FIFO test
    // =========================================================================
    // One word at the pins, outside the schedule. Each half is driven 5 ns
    // after the edge before its own, behind the schedule's drivers, which
    // may put idle data there at 3 ns. A stopped clock restarts under the first
    // half, so that its word is taken two edges after the restart.
    task automatic drive_word(int p, logic [19:0] word, bit restart);
        if (!restart) begin
            @(negedge tdc_clk[p]);
            #5.0;
        end
        tdc_data[p]  = word[19:10];
        tdc_valid[p] = 1'b1;
        if (restart)
            port_clock_on[p] = 1'b1;
        @(posedge tdc_clk[p]);
        #5.0;
        tdc_data[p]  = word[9:0];
        tdc_valid[p] = 1'b1;
        @(negedge tdc_clk[p]);
        #5.0;
        tdc_valid[p] = 1'b0;
    endtask

    // First rising edge of port p's schedule, at least 10 ns ahead, that falls
    // in the given fifth of the core cycle after a rising core edge. Port and
    // core edges meet only through two-stage synchronizers, so at zero delay
    // the outcome of a restart depends only on which fifth its first edge
    // takes: 100 ns is 5 port and 14 core cycles, and each fifth gives the
    // restarted edges their own order among the core edges.
    function automatic real port_edge_in_fifth(int p, int fifth);
        real edge_ns = port_phase_ns[p]
                       + PORT_PERIOD_NS * $ceil(($realtime + 10.0 - port_phase_ns[p]) / PORT_PERIOD_NS);
        for (int tries = 0; tries < 5; tries++) begin
            real offset = edge_ns - core_rise_ns;
            offset = offset - period_ns * $floor(offset / period_ns);
            if (int'($floor(offset * 5.0 / period_ns)) == fifth)
                return edge_ns;
            edge_ns += PORT_PERIOD_NS;
        end
        fail($sformatf("no port %0d edge in fifth %0d of the core cycle", p, fifth));
        return edge_ns;
    endfunction

    // Rising port clock edges, then the clock stops
    task automatic run_port_edges(int p, int edges);
        port_clock_on[p] = 1'b1;
        repeat (edges)
            @(posedge tdc_clk[p]);
        port_clock_on[p] = 1'b0;
    endtask

    // Port A's clock stops with FIFO 3's read pointer at 4, and the FIFO
    // test clears the pointers while it is stopped. The write side must
    // come back empty at its first edge: with FLOOR_IDLE at 1 each channel
    // writes a floor at the second edge, ahead of a hit of channel 3 at the
    // third, which would otherwise take that channel's floor. The sequence
    // is repeated from rst_n with the restart's first edge in each fifth of
    // the core cycle, after a whole test and then after aborted ones, which
    // clear the pointers in the same step.
    task automatic run_port_restart();
        logic [19:0] hit = {1'b0, 2'd3, 11'd2047, 6'd0};
        logic [15:0] floors [2];
        logic [15:0] words [2];
        logic [15:0] value;
        int          start_edge;

        for (int fifth = 0; fifth < 5; fifth++) begin
            real restart_ns;
            real offset_ns;

            // Port A's domain stays in reset until its clock runs
            pulse_rst_n(RST_N_MIN_NS);
            #1.0;
            port_clock_on[0] = 1'b0;
            reg_write(RESET, 16'h0006);
            reg_write(FLOOR_IDLE, 16'd255);
            reg_write(RESET, 16'h0000);

            // A floor at the end of the port reset and three hits in channel
            // 3, all read and discarded by its leaf
            port_clock_on[0] = 1'b1;
            repeat (4)
                @(posedge tdc_clk[0]);
            repeat (3)
                drive_word(0, hit, 1'b0);
            run_port_edges(0, 40);
            #500.0;

            // FIFO test with port A stopped
            hold_pipeline(16'h0007);
            clear_bounds();
            start_chip_test(start_edge);
            if (fifth == 0) begin
                wait_chip_done(start_edge, STOPPED_TEST_CYCLES, 3 * STOPPED_TEST_CYCLES);
                check_chip_results(BIST_DONE, "chip test before the port restart");
            end else begin
                reg_write(BIST_CONTROL, BIST_ABORT);
                reg_read(BIST_CONTROL, value);
                if (!is_aborted(value))
                    fail($sformatf("BIST_CONTROL reads 0x%04h after an abort with port A stopped", value));
            end
            reg_write(FLOOR_IDLE, 16'd1);
            reg_write(RESET, 16'h0000);
            check_output_resumed("port restart");
            reg_read(port_address(0, PORT_FLOORS), floors[0]);
            reg_read(port_address(0, PORT_WORDS), words[0]);

            // Four edges, then FLOOR_IDLE back at 255 for the copy of the counts
            restart_ns = port_edge_in_fifth(0, fifth);
            wait_until(restart_ns - 5.0);
            offset_ns = restart_ns - core_rise_ns;
            offset_ns = offset_ns - period_ns * $floor(offset_ns / period_ns);
            drive_word(0, hit, 1'b1);
            if ($realtime < restart_ns || $realtime > restart_ns + PORT_PERIOD_NS)
                fail($sformatf("port A restarted away from its edge at %0.2f ns", restart_ns));
            run_port_edges(0, 3);
            reg_write(RESET, 16'h0006);
            reg_write(FLOOR_IDLE, 16'd255);
            reg_write(RESET, 16'h0000);
            port_clock_on[0] = 1'b1;
            #1000.0;
            port_clock_on[0] = 1'b0;
            reg_read(port_address(0, PORT_FLOORS), floors[1]);
            reg_read(port_address(0, PORT_WORDS), words[1]);

            $display("port A restarted %0.2f ns after a rising core edge: %0d floors and %0d words", offset_ns,
                     16'(floors[1] - floors[0]), 16'(words[1] - words[0]));
            if (16'(floors[1] - floors[0]) != 16'd4)
                fail($sformatf("port A wrote %0d floors after its restart in fifth %0d, one per channel expected",
                               16'(floors[1] - floors[0]), fifth));
            if (16'(words[1] - words[0]) != 16'd1)
                fail($sformatf("port A took %0d words after its restart in fifth %0d, 1 expected",
                               16'(words[1] - words[0]), fifth));
        end

        // A FLOOR_IDLE write with the receiver reset only requested: the
        // request never reaches the stopped port, and the idle counts carry
        // on from the stop. Every channel last wrote at the second or third
        // edge of the restart, about 53 cycles before, so with 100 the floors
        // come about 47 edges into the clock's return, not 100.
        reg_read(port_address(0, PORT_FLOORS), floors[0]);
        reg_write(RESET, 16'h0002);
        reg_write(FLOOR_IDLE, 16'd100);
        reg_write(RESET, 16'h0000);
        run_port_edges(0, 40);
        reg_read(port_address(0, PORT_FLOORS), floors[1]);
        if (floors[1] != floors[0])
            fail($sformatf("port A wrote %0d floors in the 40 edges after a FLOOR_IDLE write of 100 while stopped",
                           16'(floors[1] - floors[0])));
        run_port_edges(0, 50);
        reg_read(port_address(0, PORT_FLOORS), floors[1]);
        $display("port A after a FLOOR_IDLE write while stopped: %0d floors in 90 edges", 16'(floors[1] - floors[0]));
        if (16'(floors[1] - floors[0]) != 16'd4)
            fail($sformatf("port A wrote %0d floors in the 90 edges after a FLOOR_IDLE write of 100 while stopped, one per channel expected",
                           16'(floors[1] - floors[0])));
        port_clock_on[0] = 1'b1;
    endtask

    // =========================================================================
    // Run: overflow, half words, record overrun and sticky bits
    // =========================================================================
    task automatic run_errors();
        logic [15:0] value;
        real         stop_ns;
        real         stop_a_ns;
        real         disable_ns;
        real         enable_ns;
        int          words;
        int          markers;

        standard_config();
        generator_clear();
        gen_shots = 8;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 6, 0.4);
            standard_surfaces(p, 0, 6, 516);
        end

        // Port B stops while channel A0 bursts at the full port rate. The
        // merge waits STOP_TIMEOUT for port B, so FIFO A0 fills and drops.
        plan_traffic($realtime + 2000.0);
        stop_ns = traffic_start_ns + gen_first_shot_ns + SHOT_SPACING_NS + 4000.0;
        add_pause(1, stop_ns, 600);
        add_idle(1, stop_ns - 1000.0, traffic_start_ns + gen_first_shot_ns + SHOT_SPACING_NS * 2);
        add_special(gen_burst, 0, 1, 0, 250, 340);

        // The same in shot 4 the other way round, so that FIFO B0 drops
        stop_a_ns = traffic_start_ns + gen_first_shot_ns + SHOT_SPACING_NS * 4 + 4000.0;
        add_pause(0, stop_a_ns, 600);
        add_idle(0, stop_a_ns - 1000.0, traffic_start_ns + gen_first_shot_ns + SHOT_SPACING_NS * 5);
        add_special(gen_burst, 1, 4, 0, 250, 340);

        // Half words on port A, each edge alone
        for (int index = 0; index < 6; index++)
            add_special(gen_half, 0, 3, index % 4, 700 + 37 * index, 1 + index % 2);

        // Channel A1 repeats its marker soon after the set is complete, and
        // channel B1 well after it
        add_special(gen_extra, 0, 6, 1, 150, 1);
        add_special(gen_extra, 1, 6, 1, 1000, 1);

        standard_model(0);
        for (int beam = 0; beam < 2; beam++)
            for (int frame = 2; frame <= 5; frame++)
                frame_loose[beam][frame] = 1'b1;
        start_traffic();

        // A stopped port's words are discarded until its next marker
        mark_hits(1, stop_ns, marker_time(1, 2) - 1.0, 1);
        mark_hits(0, stop_a_ns, marker_time(0, 5) - 1.0, 1);
        fork
            pause_port_clock(0, 0);
        join_none

        // CONTROL[4] is set after the first clear, and later clears leave
        // STATUS[0], [1], [3] and [7] alone on the pin in turn
        pause_port_clock(1, 0);
        #2000.0;
        check_status(16'h0021);
        reg_read(port_address(0, PORT_DROPS), value);
        if (value == 16'h0000)
            fail("no drop counted on port A after its FIFO filled");
        reg_write(STATUS, 16'h0020);
        reg_write(CONTROL, 16'h001F);
        check_status(16'h0001);
        reg_write(STATUS, 16'h0001);
        check_status(16'h0000);

        // Record output disabled over three frame closes
        wait_until(strobe_time(3) - 3000.0);
        reg_write(CONTROL, 16'h0017);
        disable_ns = spi_last_end_ns;
        wait_until(strobe_time(5) + 5000.0);
        enable_ns = $realtime;
        reg_write(CONTROL, 16'h001F);
        #2000.0;
        for (int beam = 0; beam < 2; beam++)
            foreach (seen_record_ns[beam][index])
                if (seen_record_ns[beam][index] > disable_ns + 2000.0 && seen_record_ns[beam][index] < enable_ns)
                    fail($sformatf("beam %0d sent a record at %0.1f ns with record output disabled",
                                   beam, seen_record_ns[beam][index]));
        reg_read(STATUS, value);
        if (value[7:6] == 2'b00)
            note("BEAM_STATUS[2] record overrun is not driven: disabled records are not held, and frames 25 us apart never overrun");
        if ((value & 16'hFF3F) != 16'h0012)
            fail($sformatf("STATUS 0x%04h after port A stopped in shot 4, port A stopped and port B overflow expected", value));
        for (int beam = 0; beam < 2; beam++)
            reg_write(beam_address(beam, BEAM_STATUS), 16'h0007);
        reg_write(STATUS, 16'h00D0);
        check_status(16'h0002);
        reg_write(STATUS, 16'h0002);

        // Repeated marker of beam A's open frame, the tag error then alone
        wait_until(strobe_time(6) + 5000.0);
        reg_write(beam_address(0, BEAM_STATUS), 16'h0001);
        check_status(16'h0008);
        reg_write(STATUS, 16'h0008);

        // Repeated marker of beam B's open frame, the beam error then alone
        wait_until(strobe_time(6) + 23000.0);
        reg_expect(beam_address(1, BEAM_STATUS), 16'h0001, "beam 1 BEAM_STATUS after a repeated marker");
        reg_expect(beam_address(0, BEAM_STATUS), 16'h0000, "beam 0 BEAM_STATUS after beam 1's repeated marker");
        check_status(16'h0088);
        reg_write(STATUS, 16'h0008);
        check_status(16'h0080);
        reg_write(beam_address(1, BEAM_STATUS), 16'h0001);
        check_status(16'h0000);

        finish_traffic(DRAIN_NS);
        check_phase(gen_shots - 2, 0, 0, 0);

        // Half words are never counted; whether drops count as received is open
        words   = count_words(0, 0.0, 1.0e12, 1'b0);
        markers = count_words(0, 0.0, 1.0e12, 1'b1);
        reg_read(port_address(0, PORT_DROPS), value);
        reg_expect_range(port_address(0, PORT_WORDS), words - int'(value), words, "port 0 WORDS");
        reg_expect(port_address(0, PORT_MARKERS), 16'(markers), "port 0 MARKERS");
        words   = count_words(1, 0.0, 1.0e12, 1'b0);
        markers = count_words(1, 0.0, 1.0e12, 1'b1);
        reg_read(port_address(1, PORT_DROPS), value);
        if (value == 16'h0000)
            fail("no drop counted on port B after its FIFO filled");
        reg_expect_range(port_address(1, PORT_WORDS), words - int'(value), words, "port 1 WORDS");
        reg_expect(port_address(1, PORT_MARKERS), 16'(markers), "port 1 MARKERS");
        check_status(16'h0000);
        note("STATUS[2] parity error is not driven: no input at the pins can corrupt a stored FIFO word");
        note("BEAM_STATUS[1] count saturated is not driven: it needs 65536 hits in one bin or frame");
    endtask

    // =========================================================================
    // Run: port disabled in the middle of its marker set
    // =========================================================================
    // Port A is disabled at shots 1, 3, 5 and 7, the SPI write landing one
    // port cycle later against the markers each time. A set cut after some of
    // its markers reached the beam is restarted by the next shot's markers
    // and flagged. The frame of each such shot may be lost or recorded
    // empty, and every other frame of both beams is checked.
    task automatic run_split_sets();
        int          tries = 4;
        int          restarts = 0;
        logic [15:0] value;

        standard_config();
        reg_write(CONTROL, 16'h001F);
        generator_clear();
        gen_shots = 2 * tries + 2;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, gen_shots - 2, 0.5);
            standard_surfaces(p, 0, gen_shots - 2, 516);
        end
        plan_traffic($realtime + 2000.0);
        for (int index = 0; index < tries; index++)
            add_idle(0, traffic_start_ns + shot_offset(1 + 2 * index) - 1000.0,
                     traffic_start_ns + shot_offset(1 + 2 * index) + 1000.0);
        standard_model(0);
        for (int index = 0; index < tries; index++)
            frame_loose[0][1 + 2 * index] = 1'b1;
        start_traffic();

        for (int index = 0; index < tries; index++) begin
            int  s        = 1 + 2 * index;
            real first_ns = marker_time(0, s);

            // Words of the cut shot may or may not reach the beam
            mark_hits(0, first_ns, marker_time(0, s + 1) - 1.0, 2);

            // SCK edge 32 comes 3150 ns after the frame starts and lands 35 ns
            // to 95 ns after channel 1's marker at the pins
            wait_until(first_ns + 20.0 + 35.0 + PORT_PERIOD_NS * real'(index) - 3150.0);
            reg_write(CONTROL, 16'h001E);
            wait_until(strobe_time(s) + 12000.0);
            reg_write(CONTROL, 16'h001F);

            wait_until(strobe_time(s + 1) + 6000.0);
            reg_read(beam_address(0, BEAM_STATUS), value);
            $display("shot %0d: BEAM_STATUS 0x%04h after the cut marker set", s, value);
            if (value[0] && restarts == 0) begin
                logic [15:0] flags;
                reg_read(STATUS, flags);
                $display("shot %0d: STATUS 0x%04h, status pin %b", s, flags, status);
                if (flags !== 16'h0040)
                    fail($sformatf("STATUS reads 0x%04h after the first restarted set, beam A error alone expected", flags));
                if (status !== status_expected(flags))
                    fail($sformatf("status pin is %b with STATUS 0x%04h and CONTROL 0x%04h", status, flags, control_value));
            end
            if (value[0])
                restarts++;
            reg_write(beam_address(0, BEAM_STATUS), 16'h0007);
            reg_write(STATUS, 16'h03FF);
        end
        $display("%0d of %0d cut marker sets restarted with a tag error", restarts, tries);
        if (restarts == 0)
            fail("no cut marker set was restarted");

        finish_traffic(DRAIN_NS);
        check_phase(gen_shots - 2, 0, 0, 0);
        check_all_port_counters();
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: markers lost while the port clock runs
    // =========================================================================
    // Channel B2 loses its marker of shot 2. The TDC of port A misses shot 5,
    // so its count runs on from shot 4 and wraps. Port B loses every marker of
    // shot 7 although its count restarts, so the shot timer runs on and every
    // hit of that shot is stale. Both ports run at the peak rate.
    task automatic run_lost_markers();
        int  normal [4]   = '{0, 2, 3, 7};
        int  replaced [3] = '{1, 4, 6};
        real latency_ns [2][$];
        real normal_ns;
        int  changes;
        int  delay;

        standard_config();
        generator_clear();
        gen_shots = 9;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 7, 1.0);
            standard_surfaces(p, 0, 7, 516);
        end
        add_special(gen_lost, 1, 2, 2, 0, 0);
        gen_missed[0][5] = 1'b1;
        for (int channel = 0; channel < 4; channel++)
            add_special(gen_lost, 1, 7, channel, 0, 0);
        standard_model(0);
        #500.0;

        // Shots 2 and 5 set STATUS[9] and STATUS[8] with CONTROL[4] set, shot 7
        // sets STATUS[9] with it clear as in release 1.2
        reg_write(CONTROL, 16'h001F);
        changes = status_changes;
        start_traffic();

        wait_until(strobe_time(2) + 12000.0);
        check_status(16'h0200);
        reg_expect(receiver_address(1, SUBSTITUTED), 16'd1, "B_SUBSTITUTED after a lost channel marker");
        if (status_changes != changes)
            fail("status pin changed while STATUS[9] alone was set with CONTROL[4] set");
        pin_follows_write(CONTROL, 16'h000F, clk_edges + 450, 1'b1, "CONTROL[4] cleared with STATUS[9] set", delay);
        reg_write(STATUS, 16'h0200);
        check_status(16'h0000);
        reg_write(CONTROL, 16'h001F);
        changes = status_changes;

        wait_until(strobe_time(5) + 12000.0);
        check_status(16'h0100);
        reg_expect(receiver_address(0, SUBSTITUTED), 16'd4, "A_SUBSTITUTED after a missed shot");
        if (status_changes != changes)
            fail("status pin changed while STATUS[8] alone was set with CONTROL[4] set");
        reg_write(STATUS, 16'h0100);
        check_status(16'h0000);
        timed_write(CONTROL, 16'h000F, clk_edges + 450, changes, delay);
        if (changes != 0 || status !== 1'b0)
            fail("status pin rose as CONTROL[4] was cleared after STATUS[8] had been cleared with it set");

        wait_until(strobe_time(7) + 12000.0);
        check_status(16'h0200);
        reg_expect(receiver_address(1, SUBSTITUTED), 16'd5, "B_SUBSTITUTED after a shot without markers");

        finish_traffic(DRAIN_NS);
        check_phase(gen_shots - 2, 0, 0, 0);

        // STATUS[9] stays set from shot 7 for the pin's delay after CONTROL
        // writes
        sweep_control_window();
        pin_follows_write(STATUS, 16'h0200, edge_for_delay(2), 1'b0, "STATUS[9] cleared", delay);

        // A frame closed by substitute markers ends at most the latest
        // substitute time, 2.14 us, later than one closed by received markers.
        // Frame 5 waits instead for port A's backlog of late hits.
        for (int beam = 0; beam < 2; beam++) begin
            for (int frame = 0; frame < seen_record_ns[beam].size() && frame + 1 < shot_ns.size(); frame++) begin
                latency_ns[beam].push_back(seen_record_ns[beam][frame] - strobe_time(frame + 1));
                $display("beam %0d frame %0d record ends %0.0f ns after the next strobe",
                         beam, frame, latency_ns[beam][frame]);
            end
            if (latency_ns[beam].size() < 8) begin
                fail($sformatf("beam %0d sent %0d records, 8 expected", beam, latency_ns[beam].size()));
                continue;
            end
            normal_ns = 0.0;
            foreach (normal[index])
                if (latency_ns[beam][normal[index]] > normal_ns)
                    normal_ns = latency_ns[beam][normal[index]];
            foreach (replaced[index])
                if (latency_ns[beam][replaced[index]] > normal_ns + 2140.0)
                    fail($sformatf("beam %0d record of frame %0d ends %0.0f ns after the next strobe, %0.0f ns without a substitute",
                                   beam, replaced[index], latency_ns[beam][replaced[index]], normal_ns));
        end

        // No overflow anywhere, wrapped and unmarked hits dropped as stale
        check_all_port_counters();
        for (int p = 0; p < 2; p++) begin
            $display("port %0d: %0d stale hits", p, count_stale(p));
            reg_expect(receiver_address(p, SUBSTITUTED), 16'(p == 0 ? 4 : 5), $sformatf("port %0d SUBSTITUTED", p));
            reg_expect(receiver_address(p, STALE), 16'(count_stale(p)), $sformatf("port %0d STALE", p));
        end
        check_status(16'h0000);

        // Pin's delay after a source, with the ports quiet
        sweep_source_window();
    endtask

    // =========================================================================
    // Run: shots 50 us apart, hits past the coarse count's wrap
    // =========================================================================
    task automatic run_stale_hits();
        standard_config();

        // A wrapped count of tick 2251 lands in the window of the surfaces
        for (int beam = 0; beam < 2; beam++)
            config_write(beam_address(beam, WIN_START), 16'd6400);

        // Shot 1 is followed by a skipped laser shot
        generator_clear();
        gen_shots = 4;
        gen_gap[1] = 2.0 * SHOT_SPACING_NS;
        for (int p = 0; p < 2; p++) begin
            set_rate(p, 0, 2, 0.4);
            standard_surfaces(p, 0, 2, 203);

            // The stale limit itself, one tick either side of the timer less LATE
            add_special(gen_probe, p, 0, 1, 600, TDC_LATE);
            add_special(gen_probe, p, 0, 1, 610, TDC_LATE + 1);

            add_surface(p, 1, 2251, 24, 2, '{2, 5, 2});
            for (int tick = 2030; tick < 2070; tick += 4)
                add_surface(p, 1, tick, 5 + tick % 7, 1, '{1, 1});
            add_surface(p, 1, 2047, 60, 1, '{1});
            add_surface(p, 1, 2048, 2, 1, '{1});
        end
        standard_model(0);
        #500.0;
        start_traffic();
        finish_traffic(DRAIN_NS);

        check_phase(gen_shots - 2, 0, 0, 0);
        check_all_port_counters();
        for (int p = 0; p < 2; p++) begin
            $display("port %0d: %0d stale hits", p, count_stale(p));
            if (count_stale(p) == 0)
                fail($sformatf("port %0d sent no stale hit", p));
            reg_expect(receiver_address(p, STALE), 16'(count_stale(p)), $sformatf("port %0d STALE", p));
            reg_expect(receiver_address(p, SUBSTITUTED), 16'h0000, $sformatf("port %0d SUBSTITUTED", p));
        end
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: event rate limit and output enable
    // =========================================================================
    task automatic run_rate();
        int  burst_tokens = 8;
        int  rate_gain    = 16'h0800;
        real zero_from;
        int  count;

        // Every hit lands in the window and no peak passes
        for (int beam = 0; beam < 2; beam++) begin
            config_write(beam_address(beam, WIN_START), 16'd0);
            config_write(beam_address(beam, WIN_SHIFT), 16'd12);
            config_write(beam_address(beam, THR_OFFSET), 16'hFFFF);
            config_write(beam_address(beam, BEAM_CONTROL), 16'd0);
        end
        reg_write(EVENT_BURST, 16'(burst_tokens));
        reg_write(EVENT_RATE, 16'(rate_gain));
        reg_write(STATUS, 16'h03FF);

        generator_clear();
        gen_shots = 6;
        for (int p = 0; p < 2; p++)
            set_rate(p, 0, 4, 1.0);
        standard_model(0);
        for (int beam = 0; beam < 2; beam++)
            frame_events_optional[beam][4] = 1'b1;
        start_traffic();

        // Token rate, then none, then the full port, then events disabled
        wait_until(strobe_time(2));
        reg_write(EVENT_RATE, 16'h0000);
        zero_from = $realtime + 5000.0;
        wait_until(strobe_time(3));
        reg_write(EVENT_BURST, 16'h00FF);
        reg_write(EVENT_RATE, 16'hFFFF);
        wait_until(strobe_time(4));
        reg_write(CONTROL, 16'h000B);
        wait_until(strobe_time(5));
        reg_write(CONTROL, 16'h000F);

        finish_traffic(DRAIN_NS);

        // Token bucket over the limited interval
        count = 0;
        foreach (seen_event_ns[index])
            if (seen_event_ns[index] >= strobe_time(0) && seen_event_ns[index] < strobe_time(2))
                count++;
        begin
            real tokens = (strobe_time(2) - strobe_time(0)) / period_ns * real'(rate_gain) / 65536.0;
            $display("rate limit: %0d events sent while the bucket gained %0.1f tokens", count, tokens);
            if (real'(count) > tokens + 17.0)
                fail($sformatf("%0d events passed a bucket that gained %0.1f tokens", count, tokens));
            if (real'(count) < 0.9 * tokens - 17.0)
                fail($sformatf("only %0d events passed a bucket that gained %0.1f tokens", count, tokens));
        end

        // No tokens: nothing leaves once the queue has drained
        count = 0;
        foreach (seen_event_ns[index])
            if (seen_event_ns[index] >= zero_from && seen_event_ns[index] < strobe_time(3))
                count++;
        if (count != 0)
            fail($sformatf("%0d events sent with EVENT_RATE 0", count));

        // Full rate: the port is the limit
        count = 0;
        foreach (seen_event_ns[index])
            if (seen_event_ns[index] >= strobe_time(3) + 5000.0 && seen_event_ns[index] < strobe_time(4))
                count++;
        $display("full rate: %0d events in %0.0f ns", count, SHOT_SPACING_NS - 5000.0);
        if (real'(count) < 0.5 * (SHOT_SPACING_NS - 5000.0) / (20.0 * period_ns))
            fail($sformatf("only %0d events left the port in %0.0f ns at the full rate", count, SHOT_SPACING_NS - 5000.0));

        // Output disabled: no event packet
        count = 0;
        foreach (seen_event_ns[index])
            if (seen_event_ns[index] >= strobe_time(4) + 10000.0 && seen_event_ns[index] < strobe_time(5))
                count++;
        if (count != 0)
            fail($sformatf("%0d events sent with the event output disabled", count));

        check_phase(gen_shots - 2, 0, 0, 0);
        check_all_port_counters();
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: test case files
    // =========================================================================
    logic [23:0] case_config [0:1023];
    logic [47:0] case_tdc_a [0:65535];
    logic [47:0] case_tdc_b [0:65535];
    logic [31:0] case_shot [0:255];
    logic [16:0] case_records [0:8191];
    logic [31:0] case_events [0:65535];
    logic [23:0] case_regs [0:1023];

    function automatic bit case_file_exists(string path);
        int handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot open %s", path));
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    // File events keep the file's order; equal times may swap
    function automatic void check_case_events(int total);
        int run_first [$];
        int run_index = 0;
        bit used [$];
        foreach (expected_strict[index]) begin
            used.push_back(1'b0);
            if (index == 0 || expected_strict[index][31:12] != expected_strict[index - 1][31:12])
                run_first.push_back(index);
        end
        run_first.push_back(total);
        foreach (seen_events[seen]) begin
            logic [31:0] packet_value = seen_events[seen];
            logic [31:0] key          = {packet_value[19:0], 4'(packet_value[28]), packet_value[27:20]};
            bit          found        = 1'b0;
            for (int run = run_index; run + 1 < run_first.size() && !found; run++)
                for (int index = run_first[run]; index < run_first[run + 1] && !found; index++)
                    if (!used[index] && expected_strict[index][31:0] == key) begin
                        used[index] = 1'b1;
                        found       = 1'b1;
                        run_index   = run;
                    end
            if (!found)
                fail($sformatf("event %0d (0x%08h) is not next in the expected order", seen, packet_value));
        end
    endfunction

    task automatic run_case(input string name);
        string       path;
        string       kinds [7] = '{"config", "tdc_a", "tdc_b", "shot", "records", "events", "regs"};
        logic [15:0] expected_records [2][$];
        logic [15:0] value;
        int          sent;
        int          dropped;
        int          total_events;
        int          index;

        path = {"tests/cases/", name};
        foreach (kinds[kind])
            if (!case_file_exists({path, ".", kinds[kind], ".hex"}))
                return;
        foreach (case_config[line])  case_config[line]  = '1;
        foreach (case_shot[line])    case_shot[line]    = '1;
        foreach (case_records[line]) case_records[line] = '0;
        foreach (case_events[line])  case_events[line]  = '1;
        foreach (case_regs[line])    case_regs[line]    = '1;
        foreach (case_tdc_a[line])   case_tdc_a[line]   = '1;
        foreach (case_tdc_b[line])   case_tdc_b[line]   = '1;
        $readmemh({path, ".config.hex"}, case_config);
        $readmemh({path, ".tdc_a.hex"}, case_tdc_a);
        $readmemh({path, ".tdc_b.hex"}, case_tdc_b);
        $readmemh({path, ".shot.hex"}, case_shot);
        $readmemh({path, ".records.hex"}, case_records);
        $readmemh({path, ".events.hex"}, case_events);
        $readmemh({path, ".regs.hex"}, case_regs);
        $display("case %s", name);

        // Configuration writes in order
        for (int line = 0; line < 1024 && case_config[line] !== 24'hFFFFFF; line++)
            reg_write(case_config[line][22:16], case_config[line][15:0]);
        #2000.0;

        // Schedule from the files
        traffic_on = 1'b0;
        plan_traffic($realtime + 100.0);
        traffic_planned = 1'b0;
        for (int p = 0; p < 2; p++) begin
            pause_from[p].delete();
            pause_cycles[p].delete();
        end
        for (int p = 0; p < 2; p++) begin
            port_started[p] = 1'b0;
            port_armed[p]   = 1'b1;
            next_index[p]   = 0;
            traffic[p].delete();
            for (int line = 0; line < 65536; line++) begin
                logic [47:0] value = (p == 0) ? case_tdc_a[line] : case_tdc_b[line];
                if (value === 48'hFFFFFFFFFFFF)
                    break;
                if (traffic[p].size() > 0 && value[47:20] <= traffic[p][traffic[p].size() - 1].cycle[27:0])
                    fail($sformatf("case %s: port %0d cycles do not increase at line %0d", name, p, line));
                push_word(p, int'(value[47:20]), 0, 0, 0, value[19:0]);
            end
        end
        shot_ns.delete();
        for (int line = 0; line < 256 && case_shot[line] !== 32'hFFFFFFFF; line++)
            shot_ns.push_back(real'(case_shot[line]));
        seen_events.delete();
        seen_event_ns.delete();
        for (int beam = 0; beam < 2; beam++) begin
            seen_records[beam].delete();
            seen_record_ns[beam].delete();
        end
        shots_fired = 0;
        wait_until(traffic_start_ns);
        traffic_on = 1'b1;
        fork
            run_shots();
        join_none
        while (shots_fired < shot_ns.size())
            #1000.0;

        // Records per beam in frame order, walked by their headers
        index = 0;
        while (index < 8192 && case_records[index][16] === 1'b1) begin
            logic [15:0] header = case_records[index][15:0];
            int          beam   = int'(header[12]);
            if (header[15:13] != 3'b010 || header[11:0] != 12'h000) begin
                fail($sformatf("case %s: record line %0d is no header (0x%04h)", name, index, header));
                break;
            end
            for (int beat = 0; beat <= RECORD_BEATS; beat++)
                expected_records[beam].push_back(case_records[index + beat][15:0]);
            index += RECORD_BEATS + 1;
        end

        // Up to 12 us for the expected records, then 4 us in which a late
        // event or an extra record would still be seen. Events have left up to
        // 1.3 us after the last record.
        finish_traffic(0.0);
        for (int waited = 0; waited < 120; waited++) begin
            if (seen_records[0].size() * (RECORD_BEATS + 1) >= expected_records[0].size()
                    && seen_records[1].size() * (RECORD_BEATS + 1) >= expected_records[1].size())
                break;
            #100.0;
        end
        #4000.0;

        for (int beam = 0; beam < 2; beam++) begin
            int beats = 0;
            foreach (seen_records[beam][record])
                for (int beat = 0; beat <= RECORD_BEATS; beat++) begin
                    if (beats >= expected_records[beam].size()) begin
                        fail($sformatf("case %s: beam %0d sent record %0d beyond the expected ones", name, beam, record));
                        break;
                    end
                    if (seen_records[beam][record][beat] !== expected_records[beam][beats])
                        fail($sformatf("case %s: beam %0d record %0d beat %0d is 0x%04h, expected 0x%04h",
                                       name, beam, record, beat, seen_records[beam][record][beat],
                                       expected_records[beam][beats]));
                    beats++;
                end
            if (beats < expected_records[beam].size())
                fail($sformatf("case %s: beam %0d sent %0d record beats, expected %0d",
                               name, beam, beats, expected_records[beam].size()));
            $display("case %s: beam %0d sent %0d records", name, beam, seen_records[beam].size());
        end

        // Events: a subsequence, free among equal times
        expected_strict.delete();
        total_events = 0;
        for (int line = 0; line < 65536 && case_events[line] !== 32'hFFFFFFFF; line++) begin
            expected_strict.push_back({16'(total_events), case_events[line][19:0], 4'(case_events[line][28]),
                                       case_events[line][27:20]});
            total_events++;
        end
        check_case_events(total_events);
        reg_read(EVENTS_SENT, value);
        sent = int'(value);
        reg_read(EVENTS_DROPPED, value);
        dropped = int'(value);
        if (sent != seen_events.size())
            fail($sformatf("case %s: EVENTS_SENT %0d, %0d event packets seen", name, sent, seen_events.size()));
        if (sent + dropped != total_events)
            fail($sformatf("case %s: EVENTS_SENT + EVENTS_DROPPED is %0d, expected %0d", name, sent + dropped, total_events));
        $display("case %s: %0d events expected, %0d sent, %0d dropped", name, total_events, sent, dropped);

        // Registers at the end
        for (int line = 0; line < 1024 && case_regs[line] !== 24'hFFFFFF; line++)
            reg_expect(case_regs[line][22:16], case_regs[line][15:0], $sformatf("case %s register", name));
        if (status !== 1'b0 && status !== 1'b1)
            fail($sformatf("case %s: status pin unknown", name));
    endtask

    function automatic void split_list(input string list, ref string names [$]);
        string current = "";
        for (int index = 0; index < list.len(); index++) begin
            if (list[index] == ",") begin
                names.push_back(current);
                current = "";
            end else
                current = {current, string'(list[index])};
        end
        if (current.len() > 0)
            names.push_back(current);
    endfunction

    task automatic run_cases();
        string names [$];
        split_list(case_list, names);
        if (names.size() == 0)
            fail("no case named with +case=");
        foreach (names[index]) begin
            if (index > 0) begin
                #1000.0;
                pulse_rst_n(200.0);
                #1.0;
                reg_expect(ID, 16'h5045, "ID right after rst_n");
            end
            run_case(names[index]);
        end
    endtask

    // =========================================================================
    // Status pin phases, at the end of every run
    // =========================================================================
    // With STOP_TIMEOUT at 1 a port counts as stopped between its floor words,
    // so STATUS[5:4] are set soon after the write. Sets and clears then reach
    // the status flop at unrelated core clock phases, one round a run.
    task automatic run_status_phases();
        pulse_rst_n(RST_N_MIN_NS);
        reg_write(STOP_TIMEOUT, 16'd1);
        reg_write(STOP_TIMEOUT, 16'd1024);
        check_status(16'h0030);
        reg_write(STATUS, 16'h0030);
        check_status(16'h0000);
    endtask

    `include "pep_chip_tb_selftest.svh"

    // =========================================================================
    // Status pin after a write and after a source
    // =========================================================================
    // A global register takes a write at a chosen core edge (spi_at_edge), and
    // the pin follows at the next load of the status register, 1 to 4 edges
    // later. Loads fall on the edges of the pin's last change modulo 4.
    task automatic timed_write(input logic [6:0] address, input logic [15:0] value, input int write_edge,
                               output int changes, output int delay);
        logic [15:0] unused;
        int          earlier;
        earlier = status_changes;
        spi_at_edge(1'b0, address, value, 32, write_edge - 4, unused);
        changes = status_changes - earlier;
        delay   = status_rise - write_edge;
    endtask

    task automatic pin_follows_write(input logic [6:0] address, input logic [15:0] value, input int write_edge,
                                     input logic level, input string label, output int delay);
        int changes;
        timed_write(address, value, write_edge, changes, delay);
        if (changes != 1 || status !== level || delay < 1 || delay > 4)
            fail($sformatf("%s: status pin %b after %0d changes, the last %0d core edges after the write, expected one change to %b 1 to 4 edges after it",
                           label, status, changes, delay, level));
    endtask

    // First write edge far enough ahead for a frame whose next status load
    // comes the given number of edges after it
    function automatic int edge_for_delay(int delay);
        int write_edge = clk_edges + 450;
        if (status_rise >= 0)
            while ((status_rise - write_edge - delay) % 4 != 0)
                write_edge++;
        return write_edge;
    endfunction

    // With STATUS[9] alone set and CONTROL[4] clear, the pin falls as the bit
    // is set and rises as it is cleared, at each of the four delays in turn
    task automatic sweep_control_window();
        for (int index = 0; index < 8; index++) begin
            bit    masking;
            int    wanted;
            bit    known;
            int    delay;
            string label;
            string change;
            masking = index % 2 == 0;
            wanted  = index / 2 + 1;
            known   = status_rise >= 0;
            if (masking) begin
                label  = "CONTROL[4] set with STATUS[9] set";
                change = "fell";
            end else begin
                label  = "CONTROL[4] cleared with STATUS[9] set";
                change = "rose";
            end
            pin_follows_write(CONTROL, masking ? 16'h001F : 16'h000F, edge_for_delay(wanted), !masking, label, delay);
            $display("%s: status pin %s %0d core edges after the write", label, change, delay);
            if (known && delay != wanted)
                fail($sformatf("%s: status pin followed %0d core edges after the write, the status load phase gives %0d",
                               label, delay, wanted));
        end
    endtask

    // A port enabled with its clock stopped and STOP_TIMEOUT at 1 is stopped
    // a fixed number of edges after the write, and that source raises the
    // pin 3 to 6 edges after its pulse. Over the four load phases the rise
    // therefore takes four consecutive delays, the least of them at least 3.
    // The pulse itself is not seen at the pins, so its own delay after the
    // write is printed, not checked. Each port is disabled again, which ends
    // its stop, before its bit is cleared.
    task automatic sweep_source_window();
        int rises [$];
        reg_write(CONTROL, 16'h001C);
        port_clock_on[0] = 1'b0;
        port_clock_on[1] = 1'b0;
        reg_write(STOP_TIMEOUT, 16'd1);
        for (int trial = 0; trial < 4; trial++) begin
            int p;
            int changes;
            int delay;
            p = trial % 2;
            timed_write(CONTROL, 16'h001C | 16'(1 << p), edge_for_delay(trial + 1), changes, delay);
            $display("port %0d enabled with its clock stopped: status pin rose %0d core edges after the write", p, delay);
            if (changes != 1 || status !== 1'b1)
                fail($sformatf("port %0d enabled with its clock stopped: status pin %b after %0d changes, one rise expected",
                               p, status, changes));
            rises.push_back(delay);
            reg_write(CONTROL, 16'h001C);
            pin_follows_write(STATUS, 16'(16'h0010 << p), edge_for_delay(4 - trial), 1'b0,
                              $sformatf("STATUS[%0d] cleared", 4 + p), delay);
        end
        rises.sort();
        $display("source pulse %0d core edges after the port enable, as the status pin's least delay less 3", rises[0] - 3);
        if (rises[0] < 3 || rises[3] - rises[0] != 3 || rises[1] == rises[0] || rises[2] == rises[1]
                || rises[3] == rises[2])
            fail($sformatf("status pin rose %0d, %0d, %0d and %0d core edges after a source, four consecutive delays from 3 on expected",
                           rises[0], rises[1], rises[2], rises[3]));
        port_clock_on[0] = 1'b1;
        port_clock_on[1] = 1'b1;
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Main sequence
    // =========================================================================
    string test_names [$];

    // Tests whose pin activity the power configurations count, up to the end
    // of the self-test power window
    function automatic bit power_test(string name);
        return name == "workload" || name == "reset_chip" || name == "selftest_power";
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test_name));
        split_list(test_name, test_names);
        void'($value$plusargs("case=%s", case_list));
        void'($value$plusargs("seed=%d", seed));
        show = $test$plusargs("show");
        void'($urandom(seed));
        model_defaults(1'b1);
        idle_noise = power_test(test_names[0]);
        $display("test %s, seed %0d, core clock %0.4f ns", test_name, seed, period_ns);

        // Power-up from any register state, with rst_n held for its minimum
        // length. rst_n falls just after time zero, and spi_cs_n rises only
        // inside the reset, so that the SCK shifter's reset, whose clock is
        // idle, sees the falling edge that a simulated flop needs. The first
        // SPI frame starts as rst_n is released.
        #1.0;
        rst_n = 1'b0;
        #(RST_N_MIN_NS / 2.0);
        spi_cs_n = 1'b1;
        #(RST_N_MIN_NS / 2.0);
        rst_n = 1'b1;
        #1.0;
        reg_expect(ID, 16'h5045, "ID in the first frame after rst_n");
        reg_expect(CONTROL, 16'h000F, "CONTROL after rst_n");

        // A run may name several tests, each started after rst_n
        foreach (test_names[index]) begin
            if (index > 0) begin
                #2000.0;
                pulse_rst_n(200.0);
                #1.0;
                model_defaults(1'b1);
                reg_expect(ID, 16'h5045, "ID right after rst_n");
            end
            idle_noise = power_test(test_names[index]);
            $display("[%0.1f ns] test %s", $realtime, test_names[index]);
            case (test_names[index])
                "workload":       run_workload();
                "frames":         run_frames();
                "early_hits":     run_early_hits();
                "spi":            run_spi();
                "spi_release":    run_spi_release();
                "read_sample":    run_read_sample();
                "reset_chip":     run_reset_chip();
                "reset_core":     run_reset_core();
                "core_settings":  run_core_settings();
                "reset_ports":    run_reset_ports();
                "reset_sweep":    run_reset_sweep();
                "silent":         run_silent();
                "held":           run_held();
                "port_restart":   run_port_restart();
                "errors":         run_errors();
                "split_sets":     run_split_sets();
                "lost_markers":   run_lost_markers();
                "stale_hits":     run_stale_hits();
                "rate":           run_rate();
                "selftest":       run_selftest();
                "selftest_traffic": run_selftest_traffic();
                "selftest_power": run_selftest_power();
                "cases":          run_cases();
                default:          fail($sformatf("unknown test %s", test_names[index]));
            endcase
        end
        run_status_phases();

        $display("pins: %0d status changes checked against the one before, %0d output changes against out_clk",
                 status_checks, output_checks);
        $display("%0d notes, %0d errors, %0.1f us simulated", note_count, error_count, $realtime / 1000.0);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // =========================================================================
    // Watchdog
    // =========================================================================
    initial begin
        #(WATCHDOG_NS);
        $display("watchdog expired in test %s after %0.1f us", test_name, $realtime / 1000.0);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
