// =============================================================================
// pep_beam_tb_selftest.svh : bank self-test runs of the beam testbench
// =============================================================================

    // -------------------------------------------------------------------------
    // Self-test registers
    // -------------------------------------------------------------------------
    localparam integer BIST_CONTROL = 12;
    localparam integer BIST_FAIL    = 13;
    localparam integer BIST_FAULT   = 14;
    localparam integer BIST_BITS    = 15;

    localparam integer BIST_START   = 1;
    localparam integer BIST_ABORT   = 2;
    localparam integer BIST_BUSY    = 1;
    localparam integer BIST_DONE    = 2;
    localparam integer BIST_REFUSED = 4;
    localparam integer BIST_ABORTED = 8;
    localparam integer BIST_FAILED  = 16;

    localparam integer TEST_CYCLES  = 10256;   // start write to done, both banks in two passes

    // -------------------------------------------------------------------------
    // Planted read faults
    // -------------------------------------------------------------------------
    // The planters of tb/pep_beam_read_fault.sv find their bank from their
    // own path. While armed, each inverts the masked bits of the given port A
    // read of the given word, counted from arming.
    bit        fault_armed = 1'b0;
    integer    fault_word [0:1];
    integer    fault_read [0:1];
    reg [15:0] fault_mask [0:1];
    integer    fault_hits [0:1];

    task automatic plant_read_fault(input integer bank, input integer word, input integer read,
                                    input integer mask);
        fault_word[bank] = word;
        fault_read[bank] = read;
        fault_mask[bank] = mask;
        fault_hits[bank] = 0;
    endtask

    // -------------------------------------------------------------------------
    // Test helpers
    // -------------------------------------------------------------------------
    integer test_start;   // edge that took the last start write

    task automatic check_results(input integer control, input string label, input integer fail_bits = 0,
                                 input integer fault = 0, input integer bits = 0);
        integer value;
        integer expected [BIST_CONTROL:BIST_BITS];
        expected = '{control, fail_bits, fault, bits};
        for (int offset = BIST_CONTROL; offset <= BIST_BITS; offset++) begin
            read_register(offset, value);
            if (value !== expected[offset])
                fail($sformatf("%s: self-test offset %0d reads %h, expected %h", label, offset, value,
                               expected[offset]));
        end
    endtask

    // Pipeline reset asserted as apply_reset does, and held
    task automatic hold_pipeline();
        #(period_ns * 0.3);
        if (cycle < close_cycle + UPDATE_CYCLES)
            model_register[WIN_START] = old_start;
        rst_n       = 1'b0;
        busy_marker = -1;
        ev_valid    = 1'b0;
        reg_valid   = 1'b0;
        model_reset();
        repeat (3) @(negedge clk);
    endtask

    task automatic start_test();
        write_register(BIST_CONTROL, BIST_START);
        test_start = cycle;
    endtask

    // A read taken at edge e returns the value held before e, so done set at
    // edge d is first seen in the read taken at d + 1.
    // A failing test must show failed while still busy, and keep it.
    task automatic poll_done(input integer from_cycle, input integer limit, output integer cycles,
                             input integer failed = 0);
        bit first;
        bit failed_seen;
        first       = 1'b1;
        failed_seen = 1'b0;
        cycles      = -1;
        while (cycle < from_cycle)
            @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = BIST_CONTROL;
        while (cycles < 0 && cycle < limit) begin
            @(negedge clk);
            if (reg_rdata === (BIST_DONE | failed)) begin
                cycles = cycle - 1 - test_start;
                if (first)
                    fail($sformatf("self-test already done %0d cycles after its start", cycles));
                if (failed != 0 && !failed_seen)
                    fail("self-test failed bit not set before done");
            end else if (failed != 0 && reg_rdata === (BIST_BUSY | BIST_FAILED)) begin
                failed_seen = 1'b1;
            end else if (reg_rdata !== BIST_BUSY || failed_seen) begin
                fail($sformatf("BIST_CONTROL reads %h during a test", reg_rdata));
                cycles = 0;
            end
            first = 1'b0;
        end
        reg_valid = 1'b0;
        if (cycles < 0)
            fail($sformatf("self-test not done %0d cycles after its start", limit - test_start));
    endtask

    // The test leaves through its steps after an abort; reads every cycle
    // until it is no longer busy
    task automatic wait_idle(output integer value);
        integer waited;
        waited    = 0;
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = BIST_CONTROL;
        do begin
            @(negedge clk);
            waited = waited + 1;
        end while (reg_rdata[0] && waited < 64);
        reg_valid = 1'b0;
        value     = reg_rdata;
        $display("BIST_CONTROL %h %0d cycles after the abort", value, waited);
    endtask

    // Pipeline released after the test, as after a core pipeline reset
    task automatic release_pipeline();
        #(period_ns * 0.3);
        rst_n = 1'b1;
        model_reset();
        release_cycle = cycle;
        repeat (CLEAR_CYCLES + 20) @(negedge clk);
    endtask

    // First frame after a release, with no record, then one recorded frame
    task automatic frames_after_test(input integer centre);
        close_and_check(1'b0);
        send_surface(centre, 1, 60, 1);
        send_background(40, 2);
        close_and_check(1'b1);
        if (model_register[FRAME_COUNT] != 1)
            fail($sformatf("frame count %0d after the first frame behind a test", model_register[FRAME_COUNT]));
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------
    // Whole test on fault-free banks, run time, refused starts, and the open
    // frame dropped as by a pipeline reset
    task automatic run_selftest();
        integer cycles;
        real    selftest_from_ns;

        // reset values, and a start refused in mid-frame that changes nothing
        start_frames();
        check_results(0, "after reset");
        write_register(THR_SCALE, 0);
        write_register(THR_OFFSET, 3);
        send_surface(128, 2, 60, 1);
        write_register(BIST_CONTROL, BIST_START);
        check_results(BIST_REFUSED, "start with rst_n high");
        send_surface(128, 2, 40, 1);
        close_and_check(1'b0);

        // open frame with its surface, then a whole test under the reset
        send_surface(90, 1, 80, 0);
        send_background(30, 0);
        idle(4);
        hold_pipeline();
        start_test();
        selftest_from_ns = $realtime;

        // accesses during the test, and a second start that is ignored
        check_model_registers();
        write_register(THR_OFFSET, 7);
        write_register(BIST_CONTROL, BIST_START);
        check_register(THR_OFFSET, 7);
        check_register(BIST_CONTROL, BIST_BUSY);
        poll_done(test_start + TEST_CYCLES - 100, test_start + 3 * TEST_CYCLES, cycles);
        $display("FIGURE selftest_cycles_beam %0d", cycles);
        $display("FIGURE selftest_power_from_ns %0.1f", selftest_from_ns + 100.0 * period_ns);
        $display("FIGURE selftest_power_to_ns %0.1f", selftest_from_ns + (TEST_CYCLES - 200) * period_ns);
        $display("beam self-test: %0d cycles from the start write to done, specified %0d", cycles, TEST_CYCLES);
        if (cycles != TEST_CYCLES)
            fail($sformatf("beam self-test takes %0d cycles, specified %0d", cycles, TEST_CYCLES));
        check_results(BIST_DONE, "whole test");
        check_model_registers();

        // the same frames as after a pipeline reset alone
        release_pipeline();
        frames_after_test(90);
        check_results(BIST_DONE, "results kept after frames");

        // a refused start clears the results
        write_register(BIST_CONTROL, BIST_START);
        check_results(BIST_REFUSED, "start with rst_n high after a whole test");
        send_surface(140, 1, 50, 1);
        close_and_check(1'b0);
    endtask

    // Read faults on port A, which only pass 1 reads. Bank 1 fails first, at
    // the read of 0xA6 in element 3 of the solid background; bank 0 fails
    // later, in element 5. Without tb/pep_beam_read_fault.sv no fault is
    // planted and this run fails.
    task automatic run_selftest_fault();
        integer cycles;

        apply_chip_reset();
        idle(CLEAR_CYCLES + 20);
        hold_pipeline();

        // reads 8 and 10 of a word on port A
        plant_read_fault(0, 8'h3C, 10, 16'h0001);
        plant_read_fault(1, 8'hA6, 8, 16'h0200);
        fault_armed = 1'b1;
        start_test();
        poll_done(test_start + TEST_CYCLES - 100, test_start + 3 * TEST_CYCLES, cycles, BIST_FAILED);
        fault_armed = 1'b0;
        $display("beam self-test with two read faults: %0d cycles, bank 0 flipped %0d reads, bank 1 %0d",
                 cycles, fault_hits[0], fault_hits[1]);
        if (fault_hits[0] != 1 || fault_hits[1] != 1)
            fail("planted read faults not applied exactly once each");
        if (cycles != TEST_CYCLES)
            fail($sformatf("failing beam self-test takes %0d cycles, specified %0d", cycles, TEST_CYCLES));

        // pass 1, solid, element 3, bank 1, address 0xA6, bit 9
        check_results(BIST_DONE | BIST_FAILED, "two read faults", 16'h0003, 16'hD9A6, 16'h0200);

        // results kept through frames, then cleared by a refused start
        release_pipeline();
        frames_after_test(100);
        check_results(BIST_DONE | BIST_FAILED, "failed results kept after frames", 16'h0003, 16'hD9A6,
                      16'h0200);
        write_register(BIST_CONTROL, BIST_START);
        check_results(BIST_REFUSED, "start with rst_n high after a failed test");
    endtask

    // rst_n released and pulsed in mid-test, reg_rst_n in mid-test, abort,
    // test mode
    task automatic run_selftest_resets();
        integer cycles;
        integer value;
        integer reference;

        start_frames();
        write_register(THR_SCALE, 0);

        // a plain whole test gives the run time for the others
        hold_pipeline();
        start_test();
        poll_done(test_start + TEST_CYCLES - 100, test_start + 3 * TEST_CYCLES, reference);
        release_pipeline();
        close_and_check(1'b0);

        // rst_n high in mid-test: no event, record or close until the end
        send_surface(60, 1, 40, 0);
        hold_pipeline();
        start_test();
        repeat (2000) @(negedge clk);
        rst_n = 1'b1;
        release_cycle = test_start + reference;
        idle(CLEAR_CYCLES + 100);
        send_markers(1'b0);
        send_surface(100, 1, 50, 0);
        send_markers(1'b1);
        send_background(30, 0);
        check_register(BIST_CONTROL, BIST_BUSY);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        idle(CLEAR_CYCLES + 100);
        send_markers(1'b0);
        send_surface(30, 1, 20, 0);
        send_markers(1'b0);
        write_register(THR_OFFSET, 2);
        check_register(THR_OFFSET, 2);
        poll_done(test_start + TEST_CYCLES - 100, test_start + 3 * TEST_CYCLES, cycles);
        if (cycles != reference)
            fail($sformatf("beam self-test with rst_n released takes %0d cycles, %0d without", cycles, reference));
        check_results(BIST_DONE, "test with rst_n released");
        release_cycle = test_start + cycles;
        repeat (CLEAR_CYCLES + 20) @(negedge clk);
        frames_after_test(70);

        // reg_rst_n in mid-test stops it and clears the results; the read
        // comes in the first cycle after the release
        send_surface(150, 1, 30, 0);
        hold_pipeline();
        start_test();
        repeat (4000) @(negedge clk);
        #(period_ns * 0.3);
        reg_rst_n = 1'b0;
        repeat (14) @(negedge clk);
        #(period_ns * 0.25);
        reg_rst_n = 1'b1;
        model_reset_settings();
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = BIST_CONTROL;
        @(negedge clk);
        reg_valid = 1'b0;
        if (reg_rdata !== 16'h0000)
            fail($sformatf("first read after reg_rst_n in mid-test gives %h", reg_rdata));
        check_results(0, "after reg_rst_n in mid-test");
        check_model_registers();
        while (cycle < test_start + TEST_CYCLES + 100)
            @(negedge clk);
        check_results(0, "long after reg_rst_n in mid-test");
        release_pipeline();
        write_register(THR_SCALE, 0);
        frames_after_test(120);

        // abort in mid-test, then frames as after a whole test
        send_surface(40, 1, 30, 0);
        hold_pipeline();
        start_test();
        repeat (3000) @(negedge clk);
        write_register(BIST_CONTROL, BIST_ABORT);
        wait_idle(value);
        if ((value & (BIST_BUSY | BIST_REFUSED | BIST_ABORTED | BIST_FAILED)) != BIST_ABORTED)
            fail($sformatf("BIST_CONTROL reads %h after an abort", value));
        for (int offset = BIST_FAIL; offset <= BIST_BITS; offset++)
            check_register(offset, 0);
        repeat (200) @(negedge clk);
        release_pipeline();
        frames_after_test(200);

        // test mode holds the controller idle
        hold_pipeline();
        test_mode = 1'b1;
        idle(2);
        write_register(BIST_CONTROL, BIST_START);
        check_results(BIST_REFUSED, "start in test mode");
        test_mode = 1'b0;
        idle(2);
        release_pipeline();
        frames_after_test(50);
    endtask
