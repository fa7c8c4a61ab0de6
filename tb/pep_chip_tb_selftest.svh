// =============================================================================
// pep_chip_tb_selftest.svh : memory self-test runs of the chip testbench
// =============================================================================

    // =========================================================================
    // Self-test registers
    // =========================================================================
    localparam logic [6:0]  BIST_CONTROL   = 7'h30;
    localparam logic [6:0]  BIST_FAIL      = 7'h31;
    localparam logic [6:0]  BIST_FAULT     = 7'h32;
    localparam logic [6:0]  BIST_BITS      = 7'h33;
    localparam logic [6:0]  BIST_BITS_HIGH = 7'h34;
    localparam logic [3:0]  BEAM_BIST      = 4'd12;

    localparam logic [15:0] BIST_START     = 16'h0001;
    localparam logic [15:0] BIST_ABORT     = 16'h0002;
    localparam logic [15:0] BIST_BUSY      = 16'h0001;
    localparam logic [15:0] BIST_DONE      = 16'h0002;
    localparam logic [15:0] BIST_REFUSED   = 16'h0004;
    localparam logic [15:0] BIST_ABORTED   = 16'h0008;
    localparam logic [15:0] BIST_FAILED    = 16'h0010;

    // Whole tests from the start write to done, in core cycles
    localparam int CHIP_TEST_CYCLES    = 5140;
    localparam int STOPPED_TEST_CYCLES = 5200;

    // One SPI frame and the gap behind it, in core cycles
    localparam int FRAME_CYCLES = 480;

    // =========================================================================
    // Frames placed on the core clock
    // =========================================================================
    // The count is taken after each edge's own updates, so a process woken
    // by it sees the registers of that edge.
    int clk_edges = 0;

    always @(posedge clk)
        clk_edges <= clk_edges + 1;

    // The frame's rising SCK edge sck_edge falls half a core cycle after core
    // edge edge_number, so the hub acts at edge_number + 4. A write is written
    // there, and a read returns the value held just before it.
    task automatic spi_at_edge(input bit read, input logic [6:0] address, input logic [15:0] value,
                               input int sck_edge, input int edge_number, output logic [15:0] result);
        real sck_ns = SCK_HALF_NS * real'(2 * sck_edge - 1);
        int  lead   = int'($ceil((sck_ns - period_ns / 2.0) / period_ns));
        if (spi_request || clk_edges >= edge_number - lead)
            fail($sformatf("SPI frame for core edge %0d placed too late, at edge %0d", edge_number, clk_edges));
        else begin
            wait (clk_edges == edge_number - lead);
            #(real'(lead) * period_ns + period_ns / 2.0 - sck_ns);
        end
        spi_transfer(read, address, value, result);
    endtask

    // =========================================================================
    // Run time of the chip's test
    // =========================================================================
    // A read sampled at start edge + c shows done only when the run time is
    // below c, so reads placed on either side of the figure bound it.
    int run_low;
    int run_high;
    bit run_mixed;
    int last_busy_edge = 0;

    function automatic void clear_bounds();
        run_low   = 0;
        run_high  = 1 << 30;
        run_mixed = 1'b0;
    endfunction

    task automatic start_chip_test(output int start_edge);
        logic [15:0] unused;
        int          edge_number = clk_edges + 460;
        spi_at_edge(1'b0, BIST_CONTROL, BIST_START, 32, edge_number, unused);
        start_edge = edge_number + 4;
    endtask

    // Whole tests of one kind must agree, so a read against the bounds of
    // earlier tests is an error.
    task automatic read_at_offset(input int start_edge, input int offset, output logic [15:0] value);
        spi_at_edge(1'b1, BIST_CONTROL, 16'h0000, 8, start_edge + offset - 4, value);
        if (value == BIST_DONE) begin
            if (offset - 1 < run_low) begin
                fail($sformatf("self-test done %0d cycles after its start, an earlier one was still busy at %0d",
                               offset, run_low));
                run_mixed = 1'b1;
            end else if (offset - 1 < run_high)
                run_high = offset - 1;
        end else if (value == BIST_BUSY) begin
            last_busy_edge = start_edge + offset;
            if (offset > run_high) begin
                fail($sformatf("self-test busy %0d cycles after its start, an earlier one was done at %0d",
                               offset, run_high + 1));
                run_mixed = 1'b1;
            end else if (offset > run_low)
                run_low = offset;
        end else
            fail($sformatf("BIST_CONTROL reads 0x%04h %0d cycles after the start, expected busy or done",
                           value, offset));
    endtask

    task automatic wait_chip_done(input int start_edge, input int offset, input int limit);
        logic [15:0] value;
        do begin
            read_at_offset(start_edge, offset, value);
            offset += FRAME_CYCLES;
        end while (value == BIST_BUSY && offset <= limit);
        if (value != BIST_DONE)
            fail($sformatf("chip self-test not done %0d cycles after its start", offset - FRAME_CYCLES));
    endtask

    // Whole tests, each with one read that splits the bounds, until the run
    // time is known or the tests run out. The figure of the specification is
    // tried first, and a run time above it is approached in doubling steps.
    task automatic measure_chip_test(input int expected, input int tests, output int cycles);
        logic [15:0] value;
        int          start_edge;
        int          offset;
        int          step = 1;
        for (int test = 0; test < tests && run_low < run_high; test++) begin
            if (run_low < expected && expected <= run_high)
                offset = expected;
            else if (run_low >= expected && run_low + step < run_high) begin
                offset = run_low + step;
                step   = 2 * step;
            end else
                offset = (run_low + run_high + 1) / 2;
            if (offset < 200)
                offset = 200;
            start_chip_test(start_edge);
            read_at_offset(start_edge, offset, value);
            if (value == BIST_BUSY)
                wait_chip_done(start_edge, offset + FRAME_CYCLES, 3 * expected);
        end
        cycles = run_low;
        if (run_low != run_high)
            fail($sformatf("chip self-test run time left between %0d and %0d cycles, specified %0d",
                           run_low, run_high, expected));
    endtask

    // =========================================================================
    // Holds and results
    // =========================================================================
    // First core edge at which out_clk rises once the check is armed
    int out_clk_resume_edge = -1;
    bit out_clk_watch       = 1'b0;

    always @(posedge out_clk)
        if (out_clk_watch && out_clk_resume_edge < 0)
            out_clk_resume_edge = clk_edges;

    task automatic hold_pipeline(input logic [15:0] bits);
        reg_write(RESET, bits);
        output_reset_ns     = spi_last_end_ns;
        output_quiet        = 1'b1;
        out_clk_resume_edge = -1;
        out_clk_watch       = 1'b1;
    endtask

    // RESET was cleared while the test ran, so the pipeline leaves reset
    // once the test has ended and not before. last_busy_edge is the last
    // edge at which the test is known or specified to run.
    task automatic check_output_resumed(input string label);
        if (out_clk_resume_edge >= 0 && out_clk_resume_edge < last_busy_edge)
            fail($sformatf("%s: out_clk ran at core edge %0d, the test was busy up to edge %0d",
                           label, out_clk_resume_edge, last_busy_edge));
        for (int waited = 0; waited < 200 && out_clk_resume_edge < 0; waited++)
            @(posedge clk);
        if (out_clk_resume_edge < 0)
            fail($sformatf("%s: out_clk did not resume after the test", label));
        out_clk_watch = 1'b0;
        output_quiet  = 1'b0;
    endtask

    task automatic check_chip_results(input logic [15:0] control, input string label);
        reg_expect(BIST_CONTROL, control, {label, ": BIST_CONTROL"});
        for (int address = BIST_FAIL; address <= BIST_BITS_HIGH; address++)
            reg_expect(7'(address), 16'h0000, $sformatf("%s: self-test result 0x%02h", label, address));
    endtask

    task automatic check_beam_results(input int beam, input logic [15:0] control, input string label);
        reg_expect(beam_address(beam, BEAM_BIST), control, $sformatf("%s: beam %0d BIST_CONTROL", label, beam));
        for (int offset = 13; offset <= 15; offset++)
            reg_expect(beam_address(beam, 4'(offset)), 16'h0000,
                       $sformatf("%s: beam %0d self-test result at offset %0d", label, beam, offset));
    endtask

    task automatic start_beam_tests();
        for (int beam = 0; beam < 2; beam++)
            reg_write(beam_address(beam, BEAM_BIST), BIST_START);
    endtask

    // Plain reads, one a frame, until the test at that address is done
    task automatic wait_done(input logic [6:0] address, input real limit_ns);
        logic [15:0] value;
        do
            reg_read(address, value);
        while (value == BIST_BUSY && $realtime < limit_ns);
        if (value == BIST_BUSY)
            fail($sformatf("self-test at 0x%02h still busy at its time limit", address));
    endtask

    function automatic bit is_aborted(logic [15:0] value);
        return (value & (BIST_BUSY | BIST_REFUSED | BIST_ABORTED | BIST_FAILED)) == BIST_ABORTED;
    endfunction

    // =========================================================================
    // Run: registers, run time, resets and refused starts of the FIFO test
    // =========================================================================
    task automatic run_selftest();
        logic [15:0] holds [3] = '{16'h0006, 16'h0005, 16'h0003};
        logic [15:0] value;
        int          start_edge;
        int          cycles;
        real         start_ns;

        // Reset values, and the unmapped address after the block
        for (int address = BIST_CONTROL; address <= BIST_BITS_HIGH; address++)
            reg_expect(7'(address), 16'h0000, "self-test register after rst_n");
        for (int beam = 0; beam < 2; beam++)
            for (int offset = 12; offset <= 15; offset++)
                reg_expect(beam_address(beam, 4'(offset)), 16'h0000,
                           $sformatf("beam %0d self-test offset %0d after rst_n", beam, offset));
        reg_write(7'h35, 16'hFFFF);
        reg_expect(7'h35, 16'h0000, "unmapped address after the self-test registers");
        reg_expect(BIST_CONTROL, 16'h0000, "BIST_CONTROL after a write beside it");

        // Run time of the first test after rst_n and of a later one, with a
        // read next to the figure in each. The first also takes a second
        // start, a strobe and a setting.
        hold_pipeline(16'h0007);
        clear_bounds();
        start_chip_test(start_edge);
        reg_write(BIST_CONTROL, BIST_START);
        config_write(GAIN + 7'd4, 16'd60);
        shot = 1'b1;
        #(STROBE_NS);
        shot = 1'b0;
        reg_expect(SHOT_COUNT, 16'd1, "SHOT_COUNT after a strobe during a test");
        read_at_offset(start_edge, CHIP_TEST_CYCLES, value);
        wait_chip_done(start_edge, CHIP_TEST_CYCLES + FRAME_CYCLES, 3 * CHIP_TEST_CYCLES);
        reg_expect(GAIN + 7'd4, 16'd60, "GAIN_2 written during a test");
        measure_chip_test(CHIP_TEST_CYCLES, 8, cycles);
        $display("chip self-test: %0d to %0d cycles from the start write to done%s, specified %0d",
                 run_low, run_high, run_mixed ? " over tests that disagree" : "", CHIP_TEST_CYCLES);
        if (!run_mixed && run_low == run_high)
            $display("FIGURE selftest_cycles_chip %0d", cycles);
        if (run_mixed || run_low != CHIP_TEST_CYCLES || run_high != CHIP_TEST_CYCLES)
            fail($sformatf("chip self-test does not take %0d cycles in every test", CHIP_TEST_CYCLES));
        check_chip_results(BIST_DONE, "whole chip test");

        // Each register reset alone, one SPI frame long and served in the
        // next frame. RESET is cleared first, so the releases wait for the
        // end of the test.
        start_chip_test(start_edge);
        reg_write(RESET, 16'h0000);
        reg_write(RESET, 16'h0001);
        reg_write(RESET, 16'h0000);
        reg_expect(BIST_CONTROL, BIST_BUSY, "chip BIST_CONTROL after a core pipeline reset in mid-test");
        reg_write(RESET, 16'h0002);
        reg_write(RESET, 16'h0000);
        reg_expect(RESET, 16'h0000, "RESET after a port A receiver reset in mid-test");
        reg_write(RESET, 16'h0004);
        reg_write(RESET, 16'h0000);
        read_at_offset(start_edge, CHIP_TEST_CYCLES + 1, value);
        if (value != BIST_DONE)
            fail($sformatf("chip self-test with register resets not done after %0d cycles", CHIP_TEST_CYCLES));
        last_busy_edge = start_edge + CHIP_TEST_CYCLES - 1;
        check_output_resumed("chip test with register resets");
        check_chip_results(BIST_DONE, "chip test with register resets");
        for (int p = 0; p < 2; p++) begin
            reg_read(port_address(p, PORT_FLOORS), value);
            if (value == 16'h0000)
                fail($sformatf("port %0d wrote no floor after the test released its receiver", p));
        end

        // Refused unless the pipeline and both receivers are held
        foreach (holds[index]) begin
            reg_write(RESET, holds[index]);
            reg_write(BIST_CONTROL, BIST_START);
            reg_expect(BIST_CONTROL, BIST_REFUSED, $sformatf("chip start with RESET 0x%04h", holds[index]));
            if (!holds[index][0])
                for (int beam = 0; beam < 2; beam++) begin
                    reg_write(beam_address(beam, BEAM_BIST), BIST_START);
                    reg_expect(beam_address(beam, BEAM_BIST), BIST_REFUSED,
                               $sformatf("beam %0d start with RESET 0x%04h", beam, holds[index]));
                end
        end
        reg_expect(RESET, 16'h0003, "RESET after a refused start");
        reg_expect(BIST_FAIL, 16'h0000, "BIST_FAIL after refused starts");

        // Port B's clock stopped well before the start, from a clean state:
        // two whole tests with one read each side of the figure
        pulse_rst_n(RST_N_MIN_NS);
        #1.0;
        port_clock_on[1] = 1'b0;
        #2000.0;
        hold_pipeline(16'h0007);
        clear_bounds();
        for (int test = 0; test < 2; test++) begin
            start_chip_test(start_edge);
            read_at_offset(start_edge, STOPPED_TEST_CYCLES + test, value);
            if (value == BIST_BUSY)
                wait_chip_done(start_edge, STOPPED_TEST_CYCLES + test + FRAME_CYCLES, 3 * STOPPED_TEST_CYCLES);
        end
        $display("chip self-test with port B's clock stopped: %0d to %0d cycles, specified %0d",
                 run_low, run_high, STOPPED_TEST_CYCLES);
        if (!run_mixed && run_low == run_high)
            $display("FIGURE selftest_cycles_chip_stopped %0d", run_low);
        if (run_mixed || run_low != STOPPED_TEST_CYCLES || run_high != STOPPED_TEST_CYCLES)
            fail($sformatf("chip self-test with a stopped port clock does not take %0d cycles", STOPPED_TEST_CYCLES));
        check_chip_results(BIST_DONE, "chip test with a stopped port clock");
        port_clock_on[1] = 1'b1;

        // A refused start clears the results of the last test
        reg_write(RESET, 16'h0000);
        reg_write(BIST_CONTROL, BIST_START);
        check_chip_results(BIST_REFUSED, "refused start after a whole test");

        // rst_n at its minimum length in mid-test stops every controller,
        // and the first frame after it is served
        hold_pipeline(16'h0007);
        start_beam_tests();
        start_chip_test(start_edge);
        start_ns = $realtime;
        #8000.0;
        out_clk_watch = 1'b0;
        pulse_rst_n(RST_N_MIN_NS);
        #1.0;
        check_chip_results(16'h0000, "first frames after rst_n in mid-test");
        for (int beam = 0; beam < 2; beam++)
            reg_expect(beam_address(beam, BEAM_BIST), 16'h0000, $sformatf("beam %0d BIST_CONTROL after rst_n in mid-test", beam));
        reg_expect(RESET, 16'h0000, "RESET after rst_n in mid-test");
        wait_until(start_ns + real'(CHIP_TEST_CYCLES + FRAME_CYCLES) * period_ns);
        reg_expect(BIST_CONTROL, 16'h0000, "chip BIST_CONTROL long after rst_n in mid-test");
        check_status(16'h0000);
    endtask

    // =========================================================================
    // Run: traffic, test, traffic against the same traffic around a reset
    // =========================================================================
    // Both phases hold the pipeline and both receivers over the same strobes.
    // The second runs all twelve memories' tests inside the hold, then a
    // second FIFO test that is aborted, and must give the same records,
    // events and counters as the first.
    tdc_entry_t  saved_traffic [2][$];
    record_t     phase_records [2][2][$];
    logic [31:0] phase_events [2][$];
    logic [15:0] phase_values [2][$];
    logic [6:0]  phase_addresses [$];

    task automatic replay_traffic();
        traffic_on = 1'b0;
        plan_traffic($realtime + 2000.0);
        traffic_planned = 1'b0;
        for (int p = 0; p < 2; p++) begin
            port_started[p] = 1'b0;
            port_armed[p]   = 1'b1;
            next_index[p]   = 0;
            traffic[p]      = saved_traffic[p];
        end
        shot_ns.delete();
        for (int s = 0; s < gen_shots; s++)
            shot_ns.push_back(shot_offset(s));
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

    task automatic selftest_phase(input int phase);
        real         release_ns;
        real         limit_ns;
        int          records_base;
        logic [15:0] value;

        standard_config();
        reg_write(EVENT_RATE, 16'hFFFF);
        reg_write(EVENT_BURST, 16'h00FF);
        if (phase == 0) begin
            generator_clear();
            gen_shots  = 7;
            gen_gap[4] = 35000.0;
            for (int p = 0; p < 2; p++) begin
                set_rate(p, 0, 5, 0.4);
                standard_surfaces(p, 0, 5, 516);
            end
            plan_traffic($realtime + 2000.0);
            release_ns = traffic_start_ns + shot_offset(4) + 29000.0;
            for (int p = 0; p < 2; p++)
                add_idle(p, release_ns - 600.0, release_ns + 600.0);
            start_traffic();
            for (int p = 0; p < 2; p++)
                saved_traffic[p] = traffic[p];
        end else
            replay_traffic();
        release_ns = strobe_time(4) + 29000.0;
        limit_ns   = release_ns - 63.0 * SCK_HALF_NS - SPI_FRAME_NS - 200.0;

        // Starts refused in traffic, the chip's on shot 1's markers
        wait_until(strobe_time(0) + 5000.0);
        for (int beam = 0; beam < 2; beam++) begin
            reg_write(beam_address(beam, BEAM_BIST), BIST_START);
            reg_expect(beam_address(beam, BEAM_BIST), BIST_REFUSED, $sformatf("beam %0d start in traffic", beam));
        end
        wait_until(strobe_time(1) + 320.0 - 63.0 * SCK_HALF_NS);
        reg_write(BIST_CONTROL, BIST_START);
        reg_expect(BIST_CONTROL, BIST_REFUSED, "chip start in traffic");

        // Held over the strobes of shots 2 to 4, with frame 1 open
        wait_until(strobe_time(1) + 11000.0);
        hold_pipeline(16'h0007);
        if (phase == 1) begin
            start_beam_tests();
            reg_write(BIST_CONTROL, BIST_START);
            reg_expect(port_address(0, PORT_WORDS), 16'h0000, "port A WORDS during a test in traffic");
        end
        wait_until(strobe_time(2) + 5000.0);
        reg_expect(SHOT_COUNT, 16'd3, "SHOT_COUNT during the hold");
        if (phase == 1) begin
            reg_expect(port_address(1, PORT_WORDS), 16'h0000, "port B WORDS during a test in traffic");
            wait_done(BIST_CONTROL, limit_ns);
            reg_expect(BIST_CONTROL, BIST_DONE, "chip BIST_CONTROL after a test in traffic");
            reg_expect(BIST_FAIL, 16'h0000, "chip BIST_FAIL after a test in traffic");
            reg_write(BIST_CONTROL, BIST_START);
            reg_write(BIST_CONTROL, BIST_ABORT);
            reg_read(BIST_CONTROL, value);
            $display("chip BIST_CONTROL after an abort: 0x%04h", value);
            if (!is_aborted(value))
                fail($sformatf("chip BIST_CONTROL reads 0x%04h after an abort", value));
            for (int beam = 0; beam < 2; beam++)
                wait_done(beam_address(beam, BEAM_BIST), limit_ns);
        end
        wait_until(release_ns - 63.0 * SCK_HALF_NS);
        reg_write(RESET, 16'h0000);
        release_ns    = spi_last_end_ns;
        output_quiet  = 1'b0;
        out_clk_watch = 1'b0;
        if (phase == 1)
            for (int beam = 0; beam < 2; beam++)
                check_beam_results(beam, BIST_DONE, "beam test in traffic");
        finish_traffic(DRAIN_NS);

        // Records, events and counters for the comparison
        for (int beam = 0; beam < 2; beam++)
            phase_records[phase][beam] = seen_records[beam];
        phase_events[phase].delete();
        records_base = trim_before(release_ns);
        for (int index = seen_events_origin; index < seen_events.size(); index++)
            phase_events[phase].push_back(seen_events[index]);
        phase_events[phase].sort();
        phase_addresses.delete();
        phase_values[phase].delete();
        phase_addresses.push_back(STATUS);
        phase_addresses.push_back(SHOT_COUNT);
        phase_addresses.push_back(EVENTS_SENT);
        phase_addresses.push_back(EVENTS_DROPPED);
        phase_addresses.push_back(RECORDS_SENT);
        for (int p = 0; p < 2; p++) begin
            phase_addresses.push_back(port_address(p, PORT_WORDS));
            phase_addresses.push_back(port_address(p, PORT_DROPS));
            phase_addresses.push_back(port_address(p, PORT_MARKERS));
        end
        for (int beam = 0; beam < 2; beam++) begin
            phase_addresses.push_back(beam_address(beam, FRAME_COUNT));
            phase_addresses.push_back(beam_address(beam, BEAM_STATUS));
        end
        foreach (phase_addresses[index]) begin
            reg_read(phase_addresses[index], value);
            phase_values[phase].push_back(value);
        end

        // The model, on the phase with the tests
        if (phase == 1) begin
            model_clear();
            for (int beam = 0; beam < 2; beam++) begin
                open_segment(beam, 0, 0, 1'b0);
                close_segment(beam, 0);
                open_segment(beam, 5, 0, 1'b0, 1'b1);
            end
            events_from_frame = 5;
            check_phase(gen_shots - 2, 0, 0, records_base);
            for (int p = 0; p < 2; p++) begin
                int words   = count_words(p, release_ns, 1.0e12, 1'b0);
                int markers = count_words(p, release_ns, 1.0e12, 1'b1);
                check_port_counters(p, words, words, markers, markers, 0);
            end
            if ((phase_values[phase][0] & 16'hFFCF) != 16'h0000)
                fail($sformatf("STATUS 0x%04h after the tests, only a stopped port is expected", phase_values[phase][0]));
        end
    endtask

    task automatic restart_phase();
        pulse_rst_n(RST_N_MIN_NS);
        #1.0;
        model_defaults(1'b1);
        reg_expect(ID, 16'h5045, "ID right after rst_n");
    endtask

    // Each phase starts with the same rst_n sequence at a falling clk edge.
    // The second starts a whole number of port clock periods after the first,
    // with one low phase of clk stretched beforehand so that its falling edge
    // lands there. Every crossing and every dropped event then falls on the
    // same cycle. At an unrelated phase the output queue drops other events,
    // and the comparison fails for some traffic.
    task automatic run_selftest_traffic();
        longint clock_ps = 2 * longint'($floor(period_ns * 500.0 + 0.5));
        longint port_ps  = longint'(PORT_PERIOD_NS * 1000.0);
        longint first_ps;
        longint start_ps;
        longint fall_ps;

        @(negedge clk);
        first_ps = longint'($realtime * 1000.0 + 0.5);
        restart_phase();
        selftest_phase(0);

        start_ps = longint'($realtime * 1000.0 + 0.5) + 2000000;
        start_ps = first_ps + port_ps * ((start_ps - first_ps + port_ps - 1) / port_ps);
        fall_ps  = longint'(core_fall_ns * 1000.0 + 0.5);
        clk_pause_ns = real'((start_ps - fall_ps) % clock_ps) / 1000.0;
        wait_until(real'(start_ps) / 1000.0 - 1.0);
        @(negedge clk);
        if (longint'($realtime * 1000.0 + 0.5) != start_ps)
            fail($sformatf("second phase starts at %0.3f ns, %0.3f ns intended", $realtime, real'(start_ps) / 1000.0));
        restart_phase();
        selftest_phase(1);

        for (int beam = 0; beam < 2; beam++) begin
            $display("beam %0d: %0d records around the reset alone, %0d around the tests",
                     beam, phase_records[0][beam].size(), phase_records[1][beam].size());
            if (phase_records[0][beam].size() != phase_records[1][beam].size())
                fail($sformatf("beam %0d sent %0d records around the reset alone and %0d around the tests",
                               beam, phase_records[0][beam].size(), phase_records[1][beam].size()));
            else
                foreach (phase_records[0][beam][index])
                    if (phase_records[0][beam][index] !== phase_records[1][beam][index])
                        fail($sformatf("beam %0d record %0d after the tests differs from the one after the reset alone",
                                       beam, index));
        end
        $display("%0d events after the reset alone, %0d after the tests", phase_events[0].size(), phase_events[1].size());
        if (phase_events[0].size() != phase_events[1].size())
            fail("the tests changed the number of events after them");
        else
            foreach (phase_events[0][index])
                if (phase_events[0][index] !== phase_events[1][index]) begin
                    fail($sformatf("event 0x%08h after the reset alone, 0x%08h after the tests, in sorted order",
                                   phase_events[0][index], phase_events[1][index]));
                    break;
                end
        foreach (phase_addresses[index])
            if (phase_values[0][index] !== phase_values[1][index])
                fail($sformatf("register 0x%02h reads 0x%04h after the tests and 0x%04h after the reset alone",
                               phase_addresses[index], phase_values[1][index], phase_values[0][index]));
    endtask

    // All twelve memories under test at once, for the self-test power
    // configuration. The window printed lies inside the FIFO test, which
    // starts after both beam tests and ends before them.
    task automatic run_selftest_power();
        int  start_edge;
        real start_ns;

        hold_pipeline(16'h0007);
        clear_bounds();
        start_beam_tests();
        start_chip_test(start_edge);
        start_ns = $realtime;
        wait_chip_done(start_edge, CHIP_TEST_CYCLES, 2 * CHIP_TEST_CYCLES);
        $display("FIGURE selftest_power_from_ns %0.1f", start_ns + 100.0 * period_ns);
        $display("FIGURE selftest_power_to_ns %0.1f", start_ns + (CHIP_TEST_CYCLES - 200) * period_ns);
        check_chip_results(BIST_DONE, "power window");
        for (int beam = 0; beam < 2; beam++) begin
            wait_done(beam_address(beam, BEAM_BIST), $realtime + 100000.0);
            check_beam_results(beam, BIST_DONE, "power window");
        end
        reg_write(RESET, 16'h0000);
        check_output_resumed("power window");
    endtask
