// =============================================================================
// pep_beam_tb.sv : self-checking testbench of the beam partition
// =============================================================================
`timescale 1ns/1ps

module pep_beam_tb;

    // -------------------------------------------------------------------------
    // Sizes
    // -------------------------------------------------------------------------
    localparam integer CANDIDATES    = 2;
    localparam integer BEATS         = 5 + 3 * CANDIDATES;
    localparam integer SETTLE        = 300;   // cycles until a recentred window is surely in force
    localparam integer DEADLINE      = 272;
    localparam integer RESET_CYCLES  = 450;   // one SPI frame at 10 MHz, the core reset minimum
    localparam integer CLEAR_CYCLES  = 200;   // bank clear after reset, with margin
    localparam integer BUSY_CYCLES   = 262;   // closing marker to frame_busy low when the bank clear ends last
    localparam integer UPDATE_CYCLES = 140;   // closing marker to WIN_START update, at least
    localparam integer REPEAT_CYCLES = 8191;  // repeat window after a completing marker
    localparam integer RECORD_CYCLES = 141 + CANDIDATES + 9;  // completing marker to first rec_valid, one candidate passed
    localparam integer SCALE_CYCLES  = 3;     // completing marker to the last THR_SCALE write the threshold takes
    localparam integer OFFSET_CYCLES = 12;    // completing marker to the last THR_OFFSET write the threshold takes

    localparam integer WIN_START    = 0;
    localparam integer WIN_SHIFT    = 1;
    localparam integer THR_SCALE    = 2;
    localparam integer THR_OFFSET   = 3;
    localparam integer STEP_LIMIT   = 4;
    localparam integer BEAM_CONTROL = 5;
    localparam integer FRAME_COUNT  = 6;
    localparam integer BACKGROUND   = 7;
    localparam integer BEST         = 8;
    localparam integer BEAM_STATUS  = 9;
    localparam integer THRESHOLD    = 10;
    localparam integer EVENTS       = 11;

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------
    reg         clk        = 1'b0;
    reg         rst_n      = 1'b0;
    reg         reg_rst_n  = 1'b0;
    reg         ev_valid   = 1'b0;
    reg         ev_marker  = 1'b0;
    reg  [1:0]  ev_channel = 2'd0;
    reg  [1:0]  ev_tag     = 2'd0;
    reg  [19:0] ev_time    = 20'd0;
    reg         reg_valid  = 1'b0;
    reg         reg_write  = 1'b0;
    reg  [3:0]  reg_addr   = 4'd0;
    reg  [15:0] reg_wdata  = 16'd0;
    wire [15:0] reg_rdata;
    wire        hit_valid;
    wire [7:0]  hit_bin;
    wire [19:0] hit_time;
    wire        rec_valid;
    wire [15:0] rec_data;
    wire        rec_last;
    reg         rec_ready  = 1'b1;
    wire        frame_close;
    wire        frame_error;
    wire        frame_busy;
    reg         test_mode  = 1'b0;
    reg         scan_en    = 1'b0;
    reg         scan_in    = 1'b0;
    wire        scan_out;

    pep_beam dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_rst_n   (reg_rst_n),
        .ev_valid    (ev_valid),
        .ev_marker   (ev_marker),
        .ev_channel  (ev_channel),
        .ev_tag      (ev_tag),
        .ev_time     (ev_time),
        .reg_valid   (reg_valid),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .hit_valid   (hit_valid),
        .hit_bin     (hit_bin),
        .hit_time    (hit_time),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_last    (rec_last),
        .rec_ready   (rec_ready),
        .frame_close (frame_close),
        .frame_error (frame_error),
        .frame_busy  (frame_busy),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // -------------------------------------------------------------------------
    // Clock, run selection and watchdog
    // -------------------------------------------------------------------------
    real    period_ns = 7.1428;
    string  test_name;
    integer ready_percent = 100;
    integer cycle = 0;
    integer errors = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.1428;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    initial begin
        #(5_000_000.0);
        $display("watchdog: run did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // -------------------------------------------------------------------------
    // Random numbers
    // -------------------------------------------------------------------------
    // A private generator keeps every run identical whatever seeds $urandom.
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic integer pick(input integer low, input integer high);
        return low + integer'(next_random() % (high - low + 1));
    endfunction

    // -------------------------------------------------------------------------
    // Error reporting
    // -------------------------------------------------------------------------
    task automatic fail(input string message);
        errors = errors + 1;
        $display("%0d cycle %0d: %s", $time, cycle, message);
        if (errors >= 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // -------------------------------------------------------------------------
    // Reference model of the beam
    // -------------------------------------------------------------------------
    integer histogram [0:255];
    integer background_count;
    integer event_count;
    bit     saturated;
    bit     started;
    integer pending_tag;
    integer pending_mask;
    integer open_tag;
    integer frame_tag;
    integer model_register [0:11];
    integer window_start;
    integer window_shift;
    integer old_start;
    integer old_shift;
    integer close_cycle;
    integer marker_cycle;
    integer open_cycle;
    integer release_cycle;
    integer closes_expected;
    integer closes_seen;
    integer records_seen;
    integer hits_seen;
    integer beats_checked;
    integer recenter_worst;
    integer busy_marker;
    integer busy_release;
    integer hold_beat = -1;
    integer sampled_scale  = -1;   // threshold operands of the next close, -1 for the registers
    integer sampled_offset = -1;
    integer expected_beats [$];
    bit     checked_beats  [$];
    integer expected_hits  [$];

    function automatic integer saturate(input integer value);
        return (value > 65535) ? 65535 : value;
    endfunction

    function automatic integer register_mask(input integer offset);
        case (offset)
            WIN_SHIFT:    return 16'h000F;
            THR_SCALE:    return 16'h00FF;
            BEAM_CONTROL: return 16'h0001;
            default:      return 16'hFFFF;
        endcase
    endfunction

    // The register reset restores the settings, the pipeline reset the rest
    task automatic model_reset_settings();
        model_register[WIN_START]    = 16'h4000;
        model_register[WIN_SHIFT]    = 4;
        model_register[THR_SCALE]    = 16'h10;
        model_register[THR_OFFSET]   = 4;
        model_register[STEP_LIMIT]   = 16'h0100;
        model_register[BEAM_CONTROL] = 1;
    endtask

    task automatic model_reset();
        for (int offset = FRAME_COUNT; offset <= EVENTS; offset++)
            model_register[offset] = 0;
        for (int index = 0; index < 256; index++)
            histogram[index] = 0;
        background_count = 0;
        event_count      = 0;
        saturated        = 1'b0;
        started          = 1'b0;
        pending_tag      = 0;
        pending_mask     = 0;
        open_tag         = 0;
        frame_tag        = 0;
        window_start     = model_register[WIN_START];
        window_shift     = model_register[WIN_SHIFT];
        old_start        = window_start;
        old_shift        = window_shift;
        close_cycle      = -SETTLE;
        busy_marker      = -1;
        busy_release     = -1;
        hold_beat        = -1;
        sampled_scale    = -1;
        sampled_offset   = -1;
        expected_beats.delete();
        checked_beats.delete();
        expected_hits.delete();
    endtask

    function automatic integer bin_of(input integer time_value, input integer start, input integer shift);
        integer low;
        low = start * 16;
        if (time_value < low)
            return -1;
        if (((time_value - low) >> shift) > 255)
            return -1;
        return (time_value - low) >> shift;
    endfunction

    task automatic model_event(input integer time_value);
        integer index;
        if (!started || cycle < release_cycle + CLEAR_CYCLES)
            return;
        index = bin_of(time_value, window_start, window_shift);
        if (cycle < close_cycle + SETTLE && index != bin_of(time_value, old_start, old_shift))
            fail($sformatf("testbench sent time %0d inside the recentring gap", time_value));
        event_count = saturate(event_count + 1);
        if (index < 0) begin
            background_count = saturate(background_count + 1);
        end else begin
            if (histogram[index] == 65535)
                saturated = 1'b1;
            histogram[index] = saturate(histogram[index] + 1);
            expected_hits.push_back((index << 20) | time_value);
        end
    endtask

    function automatic integer recentred_start(input integer start, input integer shift, input integer limit,
                                               input integer best_bin);
        integer step;
        integer moved;
        step = ((best_bin - 128) * (1 << shift)) >>> 4;
        if (step > limit)
            step = limit;
        if (step < -limit)
            step = -limit;
        moved = start + step;
        if (moved < 0)
            moved = 0;
        if (moved > 65535)
            moved = 65535;
        return moved;
    endfunction

    task automatic model_close(input integer closing_tag);
        integer threshold;
        integer found;
        integer lower;
        integer upper;
        integer count;
        integer slot;
        integer total;
        integer centroid;
        integer list_bin   [0:CANDIDATES-1];
        integer list_count [0:CANDIDATES-1];

        // threshold and peaks
        if (sampled_scale < 0)
            sampled_scale = model_register[THR_SCALE];
        if (sampled_offset < 0)
            sampled_offset = model_register[THR_OFFSET];
        threshold = ((background_count * sampled_scale) >> 8) + sampled_offset;
        if (threshold > 65535)
            threshold = 65535;
        sampled_scale  = -1;
        sampled_offset = -1;
        found = 0;
        for (int index = 0; index < 256; index++) begin
            lower = (index > 0)   ? histogram[index - 1] : 0;
            upper = (index < 255) ? histogram[index + 1] : 0;
            count = histogram[index];
            if (count >= threshold && count > lower && count >= upper) begin
                slot = (found < CANDIDATES) ? found : CANDIDATES;
                while (slot > 0 && list_count[slot - 1] < count) begin
                    if (slot < CANDIDATES) begin
                        list_bin[slot]   = list_bin[slot - 1];
                        list_count[slot] = list_count[slot - 1];
                    end
                    slot = slot - 1;
                end
                if (slot < CANDIDATES) begin
                    list_bin[slot]   = index;
                    list_count[slot] = count;
                end
                if (found < CANDIDATES)
                    found = found + 1;
            end
        end

        // recentring
        old_start = model_register[WIN_START];
        old_shift = model_register[WIN_SHIFT];
        if (found > 0 && model_register[BEAM_CONTROL][0])
            model_register[WIN_START] = recentred_start(model_register[WIN_START], model_register[WIN_SHIFT],
                                                        model_register[STEP_LIMIT], list_bin[0]);

        // result registers
        model_register[FRAME_COUNT] = (model_register[FRAME_COUNT] + 1) & 16'hFFFF;
        model_register[BACKGROUND]  = background_count;
        model_register[THRESHOLD]   = threshold;
        model_register[EVENTS]      = event_count;
        model_register[BEST]        = (found > 0) ? (16'h100 | list_bin[0]) : 0;
        if (saturated)
            model_register[BEAM_STATUS] = model_register[BEAM_STATUS] | 2;

        // record beats
        expected_beats.push_back(model_register[FRAME_COUNT]);
        expected_beats.push_back(((frame_tag & 3) << 14) | found);
        expected_beats.push_back(background_count);
        expected_beats.push_back(threshold);
        expected_beats.push_back(model_register[WIN_START]);
        for (int entry = 0; entry < CANDIDATES; entry++) begin
            if (entry < found) begin
                lower    = (list_bin[entry] > 0)   ? histogram[list_bin[entry] - 1] : 0;
                upper    = (list_bin[entry] < 255) ? histogram[list_bin[entry] + 1] : 0;
                total    = lower + list_count[entry] + upper;
                centroid = list_bin[entry] * 256 + (256 * (upper - lower)) / total;
                if (centroid < 0)
                    centroid = 0;
                if (centroid > 65535)
                    centroid = 65535;
                expected_beats.push_back(list_bin[entry]);
                expected_beats.push_back(list_count[entry]);
                expected_beats.push_back(centroid);
            end else begin
                expected_beats.push_back(0);
                expected_beats.push_back(0);
                expected_beats.push_back(0);
            end
        end
        for (int beat = 0; beat < BEATS; beat++)
            checked_beats.push_back(1'b1);

        // next frame
        for (int index = 0; index < 256; index++)
            histogram[index] = 0;
        background_count = 0;
        event_count      = 0;
        saturated        = 1'b0;
        frame_tag        = closing_tag;
        window_start     = model_register[WIN_START];
        window_shift     = model_register[WIN_SHIFT];
        close_cycle      = cycle;
        closes_expected  = closes_expected + 1;
    endtask

    // A marker of the open frame's tag is ignored up to REPEAT_CYCLES after
    // the set that opened it, a second marker of a channel already in the
    // set being gathered is ignored, and one whose tag differs from that set
    // restarts it. All three are tag errors while a frame is open.
    task automatic model_marker(input integer tag, input integer channel);
        // Markers that meet the bank clear after a reset do not count.
        if (cycle < release_cycle + CLEAR_CYCLES)
            return;
        if (started && tag == open_tag && cycle - open_cycle <= REPEAT_CYCLES) begin
            model_register[BEAM_STATUS] = model_register[BEAM_STATUS] | 1;
            return;
        end
        if (pending_mask[channel] && tag == pending_tag) begin
            if (started)
                model_register[BEAM_STATUS] = model_register[BEAM_STATUS] | 1;
            return;
        end
        if (pending_mask != 0 && tag != pending_tag) begin
            if (started)
                model_register[BEAM_STATUS] = model_register[BEAM_STATUS] | 1;
            pending_mask = 0;
        end
        pending_tag  = tag;
        pending_mask = pending_mask | (1 << channel);
        if (pending_mask == 15) begin
            pending_mask = 0;
            open_tag     = tag;
            marker_cycle = cycle;
            open_cycle   = cycle;
            if (started && busy_marker >= 0) begin
                // a set that completes while the finder is busy is an overrun
                model_register[BEAM_STATUS] = model_register[BEAM_STATUS] | 4;
            end else if (started) begin
                busy_marker  = cycle;
                busy_release = -1;
                model_close(tag);
            end else begin
                // first marker set after a reset opens the first frame without a record
                started      = 1'b1;
                frame_tag    = tag;
                window_start = model_register[WIN_START];
                window_shift = model_register[WIN_SHIFT];
                old_start    = window_start;
                old_shift    = window_shift;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Event port
    // -------------------------------------------------------------------------
    integer shot_tag = 0;

    task automatic send_event(input integer time_value);
        @(negedge clk);
        ev_valid   = 1'b1;
        ev_marker  = 1'b0;
        ev_channel = pick(0, 3);
        ev_tag     = shot_tag;
        ev_time    = time_value;
        if (rst_n)
            model_event(time_value);
    endtask

    task automatic send_marker(input integer channel);
        @(negedge clk);
        ev_valid   = 1'b1;
        ev_marker  = 1'b1;
        ev_channel = channel;
        ev_tag     = shot_tag;
        ev_time    = 0;
        if (rst_n)
            model_marker(shot_tag, channel);
    endtask

    // An item is offered for one cycle unless the next one follows at once
    always @(posedge clk) begin
        ev_valid  <= 1'b0;
        ev_marker <= 1'b0;
    end

    task automatic idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Four markers of the next shot, back to back or spread out
    task automatic send_markers(input bit spread);
        shot_tag = (shot_tag + 1) & 3;
        for (int channel = 0; channel < 4; channel++) begin
            send_marker(channel);
            if (spread)
                idle(pick(1, 6));
        end
        idle(1);
    endtask

    // -------------------------------------------------------------------------
    // Register bus
    // -------------------------------------------------------------------------
    task automatic write_register(input integer offset, input integer value);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr  = offset;
        reg_wdata = value;
        if (reg_rst_n && offset <= BEAM_CONTROL)
            model_register[offset] = value & register_mask(offset);
        else if (rst_n && offset == BEAM_STATUS)
            model_register[offset] = model_register[offset] & ~value;
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic read_register(input integer offset, output integer value);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = offset;
        @(negedge clk);
        reg_valid = 1'b0;
        value = reg_rdata;
        repeat (4) @(negedge clk);
        if (reg_rdata !== value[15:0])
            fail($sformatf("read data of offset %0d not held: %h then %h", offset, value, reg_rdata));
    endtask

    task automatic check_register(input integer offset, input integer expected);
        integer value;
        read_register(offset, value);
        if (value !== expected)
            fail($sformatf("register %0d reads %h, expected %h", offset, value, expected));
    endtask

    task automatic check_model_registers();
        for (int offset = 0; offset <= EVENTS; offset++)
            check_register(offset, model_register[offset]);
        if (frame_error !== (model_register[BEAM_STATUS] != 0))
            fail($sformatf("frame_error is %b with status %h", frame_error, model_register[BEAM_STATUS]));
    endtask

    // -------------------------------------------------------------------------
    // Output monitors
    // -------------------------------------------------------------------------
    integer beat_index    = 0;
    integer record_start  = 0;
    bit     measured      = 1'b0;
    bit     held_valid    = 1'b0;
    reg [15:0] held_data  = 16'd0;
    bit     last_close    = 1'b0;
    integer reset_edges   = 0;
    integer taken_record [0:BEATS-1];
    integer first_record_cycle = -1;

    always @(negedge clk)
        if (rec_valid === 1'b1 && first_record_cycle < 0)
            first_record_cycle = cycle;

    always @(posedge clk) begin
        if (!rst_n) begin

            // At start-up the reset takes effect only at the first edge.
            if (reset_edges >= 2 && (hit_valid !== 1'b0 || rec_valid !== 1'b0 || frame_close !== 1'b0))
                fail("an output is active during reset");
            reset_edges <= reset_edges + 1;
            beat_index <= 0;
            measured   <= 1'b0;
            held_valid <= 1'b0;
            last_close <= 1'b0;
        end else begin
            reset_edges <= 0;

            // hits in order
            if (hit_valid) begin
                if (expected_hits.size() == 0) begin
                    fail($sformatf("unexpected hit bin %0d time %0d", hit_bin, hit_time));
                end else begin
                    if ({hit_bin, hit_time} !== expected_hits[0][27:0])
                        fail($sformatf("hit bin %0d time %0d, expected bin %0d time %0d", hit_bin,
                                       hit_time, expected_hits[0] >> 20, expected_hits[0] & 20'hFFFFF));
                    void'(expected_hits.pop_front());
                    hits_seen <= hits_seen + 1;
                end
            end

            // frame close pulses
            if (frame_close) begin
                closes_seen <= closes_seen + 1;
                if (last_close)
                    fail("frame_close high for two cycles");
            end
            last_close <= frame_close;

            // records with a stable offer
            if (held_valid && (!rec_valid || rec_data !== held_data))
                fail("record beat changed before it was taken");
            held_valid <= rec_valid && !rec_ready;
            held_data  <= rec_data;
            if (rec_valid && beat_index == 0 && !measured) begin
                measured <= 1'b1;
                if (cycle - marker_cycle + 2 > recenter_worst)
                    recenter_worst <= cycle - marker_cycle + 2;
                if (cycle - marker_cycle + 2 > DEADLINE)
                    fail($sformatf("record offered %0d cycles after the last marker", cycle - marker_cycle + 2));
            end
            if (rec_valid && rec_ready) begin
                taken_record[beat_index] <= rec_data;
                if (expected_beats.size() == 0) begin
                    fail($sformatf("unexpected record beat %h", rec_data));
                end else begin
                    if (checked_beats[0] && rec_data !== expected_beats[0][15:0])
                        fail($sformatf("record beat %0d is %h, expected %h", beat_index, rec_data,
                                       expected_beats[0]));
                    if (checked_beats[0])
                        beats_checked <= beats_checked + 1;
                    void'(expected_beats.pop_front());
                    void'(checked_beats.pop_front());
                end
                if (rec_last !== (beat_index == BEATS - 1))
                    fail($sformatf("rec_last is %b at beat %0d", rec_last, beat_index));
                if (beat_index == BEATS - 1) begin
                    busy_release = cycle + 2;
                    beat_index   <= 0;
                    records_seen <= records_seen + 1;
                    measured     <= 1'b0;
                end else begin
                    beat_index <= beat_index + 1;
                end
            end
        end
    end

    // The finder is busy from a close until the bank clear has ended and
    // the last record beat has been taken, and frame_busy follows a cycle later.
    bit busy_expected;

    always @(negedge clk) begin
        if (rst_n) begin
            busy_expected = busy_marker >= 0 && cycle >= busy_marker + 2;
            if (busy_expected && busy_release >= 0 && cycle >= busy_release && cycle >= busy_marker + BUSY_CYCLES) begin
                busy_expected = 1'b0;
                busy_marker   = -1;
                busy_release  = -1;
            end
            if (frame_busy !== busy_expected)
                fail($sformatf("frame_busy is %b, expected %b", frame_busy, busy_expected));
        end
    end

    // Back-pressure on the record port, or a hold at one beat
    always @(negedge clk) begin
        rec_ready = (pick(0, 99) < ready_percent);
        if (hold_beat >= 0 && beat_index == hold_beat)
            rec_ready = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Sequencing helpers
    // -------------------------------------------------------------------------
    // Pipeline reset alone, as RESET[0] gives it in the chip. A recentring
    // that has not yet written WIN_START is lost.
    task automatic apply_reset();
        #(period_ns * 0.3);
        if (cycle < close_cycle + UPDATE_CYCLES)
            model_register[WIN_START] = old_start;
        rst_n = 1'b0;
        busy_marker = -1;
        ev_valid  = 1'b0;
        reg_valid = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        model_reset();
        release_cycle = cycle;
    endtask

    // Both resets, as rst_n gives them in the chip, where the pipeline
    // leaves reset two edges after the register bus
    task automatic apply_chip_reset();
        #(period_ns * 0.3);
        reg_rst_n = 1'b0;
        rst_n     = 1'b0;
        busy_marker = -1;
        ev_valid  = 1'b0;
        reg_valid = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        reg_rst_n = 1'b1;
        model_reset_settings();
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        model_reset();
        release_cycle = cycle;
    endtask

    // Record taken, recentred window in force and the finder idle
    task automatic settle();
        integer waited;
        waited = 0;
        while ((expected_beats.size() != 0 || expected_hits.size() != 0 || cycle < close_cycle + SETTLE)
               && waited < 20000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (expected_beats.size() != 0)
            fail($sformatf("%0d record beats never arrived", expected_beats.size()));
        if (expected_hits.size() != 0)
            fail($sformatf("%0d hits never arrived", expected_hits.size()));
        if (closes_seen != closes_expected)
            fail($sformatf("%0d frame closes seen, %0d expected", closes_seen, closes_expected));
    endtask

    task automatic close_and_check(input bit spread);
        settle();
        send_markers(spread);
        settle();
        check_model_registers();
    endtask

    function automatic integer window_time(input integer index, input integer offset);
        return window_start * 16 + (index << window_shift) + offset;
    endfunction

    // A time outside the window, below it when there is room
    function automatic integer background_time();
        integer low;
        integer high;
        low  = window_start * 16;
        high = low + (256 << window_shift);
        if (low > 0 && (high > 20'hFFFFF || next_random() % 2 == 0))
            return pick(0, low - 1);
        return pick(high, 20'hFFFFF);
    endfunction

    function automatic integer in_bin(input integer index);
        return window_time(index, pick(0, (1 << window_shift) - 1));
    endfunction

    task automatic send_background(input integer count, input integer max_gap);
        for (int sent = 0; sent < count; sent++) begin
            send_event(background_time());
            if (max_gap > 0)
                idle(pick(1, max_gap));
        end
    endtask

    task automatic send_surface(input integer centre, input integer width, input integer count,
                                input integer max_gap);
        integer index;
        for (int sent = 0; sent < count; sent++) begin
            index = centre + pick(0, width) - pick(0, width);
            if (index < 0)
                index = 0;
            if (index > 255)
                index = 255;
            send_event(in_bin(index));
            if (max_gap > 0 && pick(0, 3) == 0)
                idle(pick(1, max_gap));
        end
    endtask

    // Exact counts in neighbouring bins, one byte a bin, first bin leftmost
    task automatic send_shape(input integer first, input integer length, input bit [63:0] counts);
        integer count;
        for (int position = 0; position < length; position++) begin
            count = counts[8 * (length - 1 - position) +: 8];
            for (int sent = 0; sent < count; sent++)
                send_event(in_bin(first + position));
        end
    endtask

    task automatic start_frames();
        apply_chip_reset();
        repeat (CLEAR_CYCLES + 20) @(negedge clk);
        close_and_check(1'b0);
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------
    task automatic run_registers();
        integer target;

        // a write during reset is ignored, a read in the first cycle after it works
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        model_reset_settings();
        model_reset();
        repeat (20) @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr  = THR_OFFSET;
        reg_wdata = 16'h0BAD;
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        #(period_ns * 0.25);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        release_cycle = cycle;
        reg_valid = 1'b1;
        reg_addr  = WIN_START;
        @(negedge clk);
        reg_valid = 1'b0;
        if (reg_rdata !== 16'h4000)
            fail($sformatf("first read after reset gives %h", reg_rdata));
        check_model_registers();

        // masks, read-only registers and offsets 12 to 15, unmapped in release 1.1
        for (int offset = 0; offset <= 15; offset++)
            write_register(offset, 16'hFFF9 ^ (offset << 8));
        check_model_registers();
        // Offset 12 took a self-test start, which the running beam refuses
        check_register(EVENTS + 1, 16'h0004);
        for (int offset = EVENTS + 2; offset <= 15; offset++)
            check_register(offset, 0);
        write_register(WIN_SHIFT, 12);
        write_register(THR_SCALE, 16'h00A5);
        write_register(BEAM_CONTROL, 0);
        check_model_registers();

        // back-to-back requests, read data loaded at the next edge
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr  = STEP_LIMIT;
        reg_wdata = 16'h1357;
        model_register[STEP_LIMIT] = 16'h1357;
        for (int offset = 0; offset <= BEAM_CONTROL; offset++) begin
            @(negedge clk);
            if (offset > 0 && reg_rdata !== model_register[offset - 1][15:0])
                fail($sformatf("back-to-back read of offset %0d gives %h", offset - 1, reg_rdata));
            reg_write = 1'b0;
            reg_addr  = offset;
        end
        @(negedge clk);
        reg_valid = 1'b0;
        if (reg_rdata !== model_register[BEAM_CONTROL][15:0])
            fail($sformatf("back-to-back read of control gives %h", reg_rdata));

        // A pipeline reset keeps the settings and serves every access while
        // it is held. The status registers read their reset values, and a
        // write during the reset takes effect.
        write_register(WIN_START, 16'h2468);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        model_reset();
        repeat (3) @(negedge clk);
        check_model_registers();
        write_register(THR_OFFSET, 16'h0321);
        write_register(BEAM_STATUS, 16'hFFFF);
        check_model_registers();
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
        check_model_registers();

        // the register reset restores the settings
        apply_chip_reset();
        check_model_registers();
        for (int round = 0; round < 40; round++) begin
            target = pick(0, 5);
            write_register(target, (target == WIN_SHIFT) ? pick(0, 12) : integer'(next_random()));
            check_register(target, model_register[target]);
        end
    endtask

    // Random frames with recentring, window changes and back-pressure
    task automatic run_workload();
        integer shift;
        integer centre;
        start_frames();
        write_register(THR_SCALE, 16'h08);
        write_register(THR_OFFSET, 6);
        close_and_check(1'b1);
        for (int frame = 0; frame < 14; frame++) begin
            case (frame)
                3: write_register(STEP_LIMIT, 20);
                6: write_register(BEAM_CONTROL, 0);
                7: write_register(BEAM_CONTROL, 1);
                9: write_register(STEP_LIMIT, 16'h0FFF);
                default: ;
            endcase

            // a frame without peaks carries a window change
            if (frame == 4 || frame == 10) begin
                shift = (frame == 4) ? 7 : 2;
                write_register(WIN_SHIFT, shift);
                write_register(WIN_START, (frame == 4) ? 16'h3000 : 16'h0010);
                send_background(300, 0);
                close_and_check(1'b0);
                continue;
            end

            // surfaces over background, one of them mostly strongest
            write_register(THR_SCALE, pick(0, 255));
            write_register(THR_OFFSET, pick(0, 12));
            send_background(pick(20, 400), 2);
            centre = (frame == 11) ? 20 : pick(20, 235);
            send_surface(centre, pick(0, 3), pick(30, 200), 2);
            send_surface(pick(5, 250), pick(0, 2), pick(5, 40), 0);

            // a window write in mid-frame waits for the next frame
            if (frame == 12) begin
                write_register(WIN_START, model_register[WIN_START] + 16'h0020);
                send_surface(centre, 1, 60, 1);
            end

            // recentring from a written start near the top clamps at 65535
            if (frame == 13) begin
                write_register(WIN_START, 16'hFFF0);
                write_register(THR_SCALE, 0);
                send_surface(220, 0, 80, 0);
            end
            send_background(pick(20, 200), 0);
            close_and_check(frame % 2 == 1);
        end
        $display("FIGURE recenter_cycles %0d", recenter_worst);
    endtask

    // Flat tops, list order, ties and edge bins
    task automatic run_plateau();
        start_frames();
        write_register(THR_SCALE, 0);
        write_register(THR_OFFSET, 2);
        write_register(BEAM_CONTROL, 0);

        // plateau with a weaker second surface
        send_background(50, 1);
        send_shape(100, 5, {8'd3, 8'd5, 8'd5, 8'd5, 8'd3});
        send_shape(150, 3, {8'd2, 8'd4, 8'd2});
        send_shape(30, 3, {8'd1, 8'd3, 8'd1});
        send_shape(200, 3, {8'd2, 8'd3, 8'd2});
        close_and_check(1'b0);

        // more peaks than candidates, with equal counts
        send_shape(10, 3, {8'd0, 8'd6, 8'd2});
        send_shape(40, 3, {8'd1, 8'd6, 8'd1});
        send_shape(70, 2, {8'd7, 8'd7});
        send_shape(90, 6, {8'd3, 8'd4, 8'd4, 8'd4, 8'd9, 8'd1});
        send_shape(120, 1, {8'd6});
        send_shape(200, 3, {8'd2, 8'd2, 8'd2});
        close_and_check(1'b1);

        // edge bins and threshold edge
        write_register(THR_OFFSET, 5);
        send_shape(0, 2, {8'd5, 8'd1});
        send_shape(253, 3, {8'd1, 8'd2, 8'd7});
        send_shape(60, 2, {8'd4, 8'd4});
        send_shape(80, 4, {8'd2, 8'd5, 8'd5, 8'd6});
        close_and_check(1'b0);

        // staircases and an empty frame
        write_register(THR_OFFSET, 1);
        send_shape(30, 4, {8'd9, 8'd8, 8'd7, 8'd6});
        send_shape(140, 4, {8'd1, 8'd2, 8'd3, 8'd3});
        close_and_check(1'b0);
        close_and_check(1'b1);
    endtask

    // Increments one cycle and two cycles apart on one bin
    task automatic run_forward();
        integer targets [0:4];
        integer choice;
        start_frames();
        write_register(THR_SCALE, 0);
        write_register(THR_OFFSET, 1);
        write_register(BEAM_CONTROL, 0);
        targets = '{40, 41, 80, 120, 160};

        // X, Y, X at one event per cycle
        for (int round = 0; round < 60; round++) begin
            send_event(in_bin(40));
            send_event(in_bin(80));
            send_event(in_bin(40));
        end
        idle(4);
        close_and_check(1'b0);

        // X, X, X and X, background, X
        for (int round = 0; round < 150; round++)
            send_event(in_bin(120));
        for (int round = 0; round < 50; round++) begin
            send_event(in_bin(80));
            send_event(background_time());
            send_event(in_bin(80));
        end
        idle(4);
        close_and_check(1'b0);

        // X, Y, X, Y and X, Y, Y, X with gaps of zero to three cycles
        for (int round = 0; round < 400; round++) begin
            send_event(in_bin(160 + (round % 2)));
            if (round % 5 == 4)
                idle(pick(1, 3));
        end
        for (int round = 0; round < 100; round++) begin
            send_event(in_bin(20));
            send_event(in_bin(21));
            send_event(in_bin(21));
            send_event(in_bin(20));
        end
        idle(2);
        close_and_check(1'b0);

        // counts above 1024 in every list slot
        for (int round = 0; round < 1100; round++) begin
            send_event(in_bin(50));
            send_event(in_bin(90));
            send_event(in_bin(130));
            send_event(in_bin(170));
            if (round % 2 == 0)
                send_event(in_bin(50));
            if (round % 3 == 0)
                send_event(in_bin(90));
        end
        idle(2);
        close_and_check(1'b0);

        // random mix over few bins at full rate
        for (int frame = 0; frame < 2; frame++) begin
            for (int sent = 0; sent < 2500; sent++) begin
                choice = pick(0, 9);
                if (choice < 5)
                    send_event(in_bin(targets[choice]));
                else if (choice < 7)
                    send_event(background_time());
                else if (choice < 9)
                    send_event(in_bin(targets[pick(0, 1)]));
                else
                    idle(pick(1, 2));
            end
            idle(2);
            close_and_check(frame == 1);
        end
    endtask

    // Core reset in mid-frame and during a record, with traffic resuming at once
    task automatic run_reset();
        integer status;
        start_frames();
        send_surface(128, 2, 80, 0);
        close_and_check(1'b0);

        // reset in mid-frame while events flow
        send_surface(100, 2, 60, 1);
        fork
            apply_reset();
            repeat (RESET_CYCLES + 10)
                send_event(in_bin(pick(0, 255)));
            begin
                @(posedge rst_n);
                reg_valid = 1'b1;
                reg_write = 1'b0;
                reg_addr  = WIN_START;
                @(negedge clk);
                reg_valid = 1'b0;
                if (reg_rdata !== model_register[WIN_START][15:0])
                    fail($sformatf("first read after reset gives %h, expected %h", reg_rdata,
                                   model_register[WIN_START][15:0]));
            end
        join

        // markers queued in the leaves arrive during the clear
        shot_tag = (shot_tag + 1) & 3;
        send_marker(0);
        send_marker(1);
        idle(3);
        send_marker(2);
        send_marker(3);
        send_surface(128, 1, 80, 0);
        idle(1);
        repeat (CLEAR_CYCLES) @(negedge clk);

        // first close after the clear opens the first complete frame
        send_markers(1'b0);
        send_surface(60, 1, 50, 0);
        send_background(40, 0);
        close_and_check(1'b0);
        if (model_register[FRAME_COUNT] != 1)
            fail("frame count after reset is not 1");

        // reset while a record waits on back-pressure
        send_surface(200, 1, 50, 0);
        ready_percent = 0;
        settle_window();
        send_markers(1'b0);
        repeat (200) @(negedge clk);
        apply_reset();
        ready_percent = 100;
        repeat (CLEAR_CYCLES + 20) @(negedge clk);
        close_and_check(1'b0);
        send_surface(30, 1, 40, 1);
        close_and_check(1'b1);

        // reset in mid-scan, then a normal frame
        send_surface(90, 1, 60, 0);
        send_markers(1'b0);
        repeat (60) @(negedge clk);
        apply_reset();
        repeat (CLEAR_CYCLES + 20) @(negedge clk);
        close_and_check(1'b0);
        send_surface(70, 1, 50, 0);
        close_and_check(1'b0);

        // reset while the last record beat waits, then a normal frame
        send_surface(160, 1, 50, 0);
        hold_beat = BEATS - 1;
        send_markers(1'b0);
        while (!(rec_valid && beat_index == BEATS - 1))
            @(negedge clk);
        repeat (3) @(negedge clk);
        apply_reset();
        repeat (CLEAR_CYCLES + 20) @(negedge clk);
        close_and_check(1'b0);
        send_surface(110, 1, 50, 0);
        close_and_check(1'b1);

        // a second close while the finder runs is flagged; only the flag is specified
        ready_percent = 0;
        send_surface(30, 1, 40, 0);
        send_markers(1'b0);
        send_markers(1'b0);
        repeat (400) @(negedge clk);
        read_register(BEAM_STATUS, status);
        if (!status[2] || !frame_error)
            fail($sformatf("record overrun not flagged, status %h", status));

        // the repeat window restarts at the overrun set: its last cycle, then
        // a whole set just after it, which is a second overrun
        write_register(BEAM_STATUS, 16'h0005);
        while (cycle < open_cycle + REPEAT_CYCLES - 1)
            @(negedge clk);
        send_marker(0);
        if (cycle != open_cycle + REPEAT_CYCLES)
            fail($sformatf("repeat marker sent %0d cycles after the overrun set", cycle - open_cycle));
        for (int channel = 0; channel < 4; channel++)
            send_marker(channel);
        idle(4);
        read_register(BEAM_STATUS, status);
        if (status != 5 || !frame_error)
            fail($sformatf("markers %0d and %0d cycles after the overrun set give status %h",
                           REPEAT_CYCLES, REPEAT_CYCLES + 1, status));
        apply_reset();
        closes_expected = closes_seen;
        ready_percent   = 100;
        check_model_registers();
    endtask

    // Frames back to back, each sent while the finder works on the last
    task automatic run_busy();
        integer scales [0:9];
        integer offset;
        start_frames();
        write_register(BEAM_CONTROL, 0);
        scales = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFF, 8'h5A};
        send_background(pick(100, 600), 0);
        send_surface(pick(20, 235), 2, 150, 0);

        for (int frame = 0; frame < 10; frame++) begin

            // close as soon as the finder is free
            while (frame_busy !== 1'b0)
                @(negedge clk);
            write_register(THR_SCALE, scales[frame]);
            write_register(THR_OFFSET, pick(0, 3));
            if (frame % 3 == 1)
                hold_beat = pick(0, 2);
            else if (frame % 3 == 2)
                hold_beat = BEATS - 1;
            send_markers(1'b0);

            // next frame during the scan and the clear
            send_background(pick(20, 900), 0);
            send_surface(pick(20, 235), pick(0, 3), pick(40, 160), 0);
            send_surface(pick(5, 250), pick(0, 2), pick(5, 40), 0);

            // the record held past the clear, with the offset rewritten under it
            if (hold_beat >= 0) begin
                while (cycle < marker_cycle + BUSY_CYCLES + 20)
                    @(negedge clk);
                if (frame % 3 == 1) begin
                    write_register(THR_OFFSET, 16'h7FFF);
                    idle(4);
                end
                hold_beat = -1;
            end
        end
        close_and_check(1'b0);

        // THR_OFFSET rewritten after the closing frame's threshold is formed,
        // 20 cycles after the last marker. The odd background keeps the
        // multiplier's operand nonzero for most of its shifts.
        write_register(THR_SCALE, 8'h40);
        write_register(THR_OFFSET, 2);
        send_background(41, 0);
        send_shape(90, 3, {8'd4, 8'd14, 8'd4});
        send_shape(180, 3, {8'd2, 8'd13, 8'd3});
        settle();
        send_markers(1'b0);
        while (cycle < marker_cycle + 20)
            @(negedge clk);
        write_register(THR_OFFSET, 16'h7FFF);
        settle();
        check_model_registers();
        close_and_check(1'b0);
    endtask

    // Marker sets that restart, repeat and arrive in any channel order
    task automatic run_markers();
        integer status;

        // a set restarted before the first frame opens is no error
        apply_chip_reset();
        repeat (CLEAR_CYCLES + 20) @(negedge clk);
        write_register(THR_SCALE, 0);
        write_register(BEAM_CONTROL, 0);
        shot_tag = (shot_tag + 1) & 3;
        send_marker(1);
        send_marker(3);
        send_markers(1'b1);
        settle();
        check_model_registers();

        // a repeated marker of the open frame is ignored and flagged, and a
        // window written before it waits for the close
        send_surface(100, 2, 60, 1);
        write_register(WIN_SHIFT, 6);
        write_register(WIN_START, 16'h3FF8);
        send_marker(2);
        send_surface(100, 2, 30, 1);
        read_register(BEAM_STATUS, status);
        if (status != 1 || !frame_error)
            fail($sformatf("repeated marker gives status %h", status));
        close_and_check(1'b0);
        write_register(BEAM_STATUS, 16'h0001);

        // a partial set restarted by the next tag, then completed out of order,
        // with the window rewritten before the first of its markers
        send_surface(60, 1, 50, 1);
        write_register(WIN_SHIFT, 3);
        write_register(WIN_START, 16'h4010);
        shot_tag = (shot_tag + 1) & 3;
        send_marker(0);
        send_marker(1);
        send_surface(180, 1, 20, 1);
        shot_tag = (shot_tag + 1) & 3;
        send_marker(3);
        send_marker(0);
        idle(5);
        send_marker(2);
        send_marker(1);
        settle();
        check_model_registers();
        write_register(BEAM_STATUS, 16'h0001);
        send_surface(140, 2, 70, 0);
        close_and_check(1'b1);
        write_register(BEAM_STATUS, 16'h0001);
        run_repeat_window();
    endtask

    // Markers of the open frame's tag on either side of the repeat window,
    // which counts between the edges that take the two markers from ev_
    task automatic run_repeat_window();
        integer status;
        integer last_close;

        // first cycle of the window, just after a set sent back to back
        check_register(BEAM_STATUS, 0);
        send_surface(90, 2, 30, 1);
        settle();
        shot_tag = (shot_tag + 1) & 3;
        for (int channel = 0; channel < 4; channel++)
            send_marker(channel);
        send_marker(pick(0, 3));
        if (cycle != open_cycle + 1)
            fail($sformatf("repeat marker sent %0d cycles after the opening set", cycle - open_cycle));
        settle();
        read_register(BEAM_STATUS, status);
        if (status != 1 || !frame_error)
            fail($sformatf("marker 1 cycle after the opening set gives status %h", status));
        check_model_registers();
        write_register(BEAM_STATUS, 16'h0001);

        send_surface(120, 2, 40, 1);
        while (cycle < open_cycle + REPEAT_CYCLES - 1)
            @(negedge clk);

        // last cycle of the window, then a whole set just after it
        last_close = closes_expected;
        send_marker(0);
        if (cycle != open_cycle + REPEAT_CYCLES)
            fail($sformatf("repeat marker sent %0d cycles after the opening set", cycle - open_cycle));
        for (int channel = 0; channel < 4; channel++)
            send_marker(channel);
        idle(1);
        if (closes_expected != last_close + 1)
            fail("testbench model did not close the frame after the repeat window");

        // one tag error for the repeat, and a record for the set
        settle();
        read_register(BEAM_STATUS, status);
        if (status != 1 || !frame_error)
            fail($sformatf("markers %0d and %0d cycles after the opening set give status %h",
                           REPEAT_CYCLES, REPEAT_CYCLES + 1, status));
        check_model_registers();
        write_register(BEAM_STATUS, 16'h0001);
        send_surface(60, 1, 30, 0);
        close_and_check(1'b0);
    endtask

    // Finder idle before a close when the record is left waiting
    task automatic settle_window();
        while (cycle < close_cycle + SETTLE)
            @(negedge clk);
    endtask

    // Bin counts, background, events and threshold at their limits
    task automatic run_saturate();
        start_frames();
        write_register(BEAM_CONTROL, 0);

        write_register(THR_SCALE, 16'hFF);
        write_register(THR_OFFSET, 16'hFFFF);

        // bin, background and events past full under the clamped threshold
        for (int sent = 0; sent < 65540; sent++) begin
            send_event(background_time());
            send_event(in_bin(20));
        end
        send_shape(21, 1, {8'd10});
        send_shape(50, 1, {8'd3});
        close_and_check(1'b1);
        write_register(BEAM_STATUS, 16'h0001);
        check_model_registers();
        write_register(BEAM_STATUS, 16'hFFFF);
        check_model_registers();
    endtask

    // Register write on the recentring edge
    task automatic run_spi_wins();
        integer previous_start;
        integer offset;
        start_frames();
        write_register(THR_SCALE, 0);

        // find the update edge by reading every cycle
        send_shape(200, 3, {8'd5, 8'd20, 8'd5});
        settle();
        previous_start = model_register[WIN_START];
        send_markers(1'b0);

        // read data at a falling edge holds the value from before the last rising edge
        offset = -1;
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = WIN_START;
        for (int wait_cycle = 0; wait_cycle < 400 && offset < 0; wait_cycle++) begin
            @(negedge clk);
            if (reg_rdata !== previous_start[15:0])
                offset = cycle - 2 - marker_cycle;
        end
        reg_valid = 1'b0;
        if (offset < 0)
            fail("window start never moved");
        if (offset + 2 > DEADLINE)
            fail($sformatf("window moved %0d cycles after the last marker", offset + 2));
        $display("window update edge %0d cycles after the last marker", offset);
        settle();
        check_model_registers();

        // same frame again, with a write on that edge
        for (int round = 0; round < 3; round++) begin
            send_shape(200, 3, {8'd5, 8'd20, 8'd5});
            settle();
            send_markers(1'b0);
            checked_beats[4] = 1'b0;
            while (cycle < marker_cycle + offset + 2 * round - 1)
                @(negedge clk);
            write_register(WIN_START, 16'h1230 + round);
            settle();
            check_model_registers();

            // the written window is sampled when the next frame opens
            for (int sent = 0; sent < 30; sent++)
                send_event(pick(0, 100));
            close_and_check(1'b0);
            send_shape(150, 3, {8'd3, 8'd12, 8'd6});
            close_and_check(1'b0);
        end
    endtask

    // One write at the update edge plus edge_offset, into a frame of two
    // events in one bin. The update takes WIN_START, WIN_SHIFT and STEP_LIMIT
    // as they stand at that edge, and a WIN_START write on the edge wins.
    task automatic update_case(input integer target, input integer edge_offset, input integer start,
                               input integer shift, input integer limit, input integer best_bin,
                               input integer value);
        integer expected;
        integer write_cycle;
        integer value_read;
        string  label;

        case (target)
            WIN_START: label = "WIN_START";
            WIN_SHIFT: label = "WIN_SHIFT";
            default:   label = "STEP_LIMIT";
        endcase
        label = $sformatf("%s = 0x%04h written at update edge %0d", label, value, edge_offset);

        // settings in force from the next frame, which a set without peaks opens
        write_register(THR_OFFSET, 16'hFFFF);
        write_register(WIN_START, start);
        write_register(WIN_SHIFT, shift);
        write_register(STEP_LIMIT, limit);
        close_and_check(1'b0);
        write_register(THR_OFFSET, 1);

        // frame, close, and the write
        send_event(in_bin(best_bin));
        send_event(in_bin(best_bin));
        settle();
        first_record_cycle = -1;
        send_markers(1'b0);
        write_cycle = marker_cycle + RECORD_CYCLES - 2 + edge_offset;
        while (cycle < write_cycle - 1)
            @(negedge clk);
        write_register(target, value);
        if (cycle != write_cycle + 1)
            fail($sformatf("%s: testbench wrote %0d cycles after the marker, %0d intended", label,
                           cycle - 1 - marker_cycle, write_cycle - marker_cycle));

        case (target)
            WIN_START: expected = (edge_offset < 0) ? recentred_start(value, shift, limit, best_bin) : value;
            WIN_SHIFT: expected = recentred_start(start, (edge_offset < 0) ? value : shift, limit, best_bin);
            default:   expected = recentred_start(start, shift, (edge_offset < 0) ? value : limit, best_bin);
        endcase
        expected_beats[4]         = expected;
        model_register[WIN_START] = expected;
        window_start              = expected;
        window_shift              = model_register[WIN_SHIFT];

        // record latency and the register after the record
        settle();
        if (first_record_cycle - marker_cycle != RECORD_CYCLES)
            fail($sformatf("%s: first rec_valid %0d cycles after the completing marker, expected %0d", label,
                           first_record_cycle - marker_cycle, RECORD_CYCLES));
        read_register(WIN_START, value_read);
        $display("%s: WIN_START 0x%04h, expected 0x%04h, first rec_valid after %0d cycles", label, value_read,
                 expected, first_record_cycle - marker_cycle);
        // After a miss the model takes the value read, so that the next
        // cases are judged on their own.
        if (value_read != expected) begin
            fail($sformatf("%s: WIN_START reads 0x%04h after the record, expected 0x%04h", label, value_read,
                           expected));
            model_register[WIN_START] = value_read;
            window_start              = value_read;
        end
        check_model_registers();

        // hits binned in the window loaded after the update
        send_event(in_bin(2));
        send_event(in_bin(2));
    endtask

    // WIN_START, WIN_SHIFT and STEP_LIMIT written from four edges before the
    // recentring update to the update itself
    task automatic run_update_writes();
        write_register(THR_SCALE, 0);
        write_register(BEAM_CONTROL, 1);

        update_case(WIN_START,  -4, 16'h1000, 4, 16'hFFFF, 160, 16'h2345);
        update_case(WIN_START,  -3, 16'h5000, 5, 16'hFFFF, 100, 16'h0777);
        update_case(WIN_START,  -2, 16'h0800, 4, 16'hFFFF,  20, 16'h0005);
        update_case(WIN_START,  -1, 16'hB2EE, 4, 16'hFFFF, 130, 16'h29BC);
        update_case(WIN_START,   0, 16'h3000, 6, 16'hFFFF, 200, 16'h1234);

        update_case(WIN_SHIFT,  -4, 16'h2000, 3, 16'hFFFF, 180, 9);
        update_case(WIN_SHIFT,  -3, 16'h3EDC, 7, 16'hFFFF, 188, 11);
        update_case(WIN_SHIFT,  -2, 16'h6000, 6, 16'hFFFF,  60, 2);
        update_case(WIN_SHIFT,  -1, 16'h1800, 2, 16'hFFFF, 250, 8);
        update_case(WIN_SHIFT,   0, 16'h4400, 5, 16'hFFFF,  90, 0);

        update_case(STEP_LIMIT, -4, 16'h2800, 4, 16'hFFFF, 228, 40);
        update_case(STEP_LIMIT, -3, 16'h3800, 8, 16'h0010,  30, 16'h0500);
        update_case(STEP_LIMIT, -2, 16'h0400, 4, 50,       250, 16'hFFFF);
        update_case(STEP_LIMIT, -1, 16'h5555, 5, 16'hFFFF,  70, 7);
        update_case(STEP_LIMIT,  0, 16'h0100, 4, 20,       140, 3);
    endtask

    // Background of 77 and peaks of 12 and 24, which pass or fail by the
    // threshold. Sent during the scan of the frame before.
    task automatic send_threshold_frame();
        send_background(77, 0);
        send_shape(60, 3, {8'd3, 8'd12, 8'd3});
        send_shape(150, 3, {8'd6, 8'd24, 8'd6});
    endtask

    // A write in the given cycle after the completing marker, which is cycle 0
    task automatic write_in_cycle(input integer offset, input integer value, input integer write_cycle,
                                  input string label);
        while (cycle < marker_cycle + write_cycle - 1)
            @(negedge clk);
        write_register(offset, value);
        if (cycle != marker_cycle + write_cycle + 1)
            fail($sformatf("%s: testbench wrote in cycle %0d, %0d intended", label, cycle - 1 - marker_cycle,
                           write_cycle));
    endtask

    // One close with THR_SCALE and THR_OFFSET written in the given cycles
    // (0 for no write, otherwise 2 or later and in that order). A write after
    // SCALE_CYCLES or OFFSET_CYCLES leaves the threshold on the register's
    // earlier value and is taken from the next close on.
    task automatic threshold_case(input integer scale_cycle, input integer scale, input integer offset_cycle,
                                  input integer offset);
        integer expected;
        integer value_read;
        integer differences;
        integer predicted [0:BEATS-1];
        string  label;

        label = "";
        if (scale_cycle > 0)
            label = $sformatf("THR_SCALE 0x%02h -> 0x%02h in cycle %0d", model_register[THR_SCALE], scale,
                              scale_cycle);
        if (scale_cycle > 0 && offset_cycle > 0)
            label = {label, ", "};
        if (offset_cycle > 0)
            label = $sformatf("%sTHR_OFFSET %0d -> %0d in cycle %0d", label, model_register[THR_OFFSET], offset,
                              offset_cycle);
        if (scale_cycle == 0 && offset_cycle == 0)
            label = "no write";

        // operands the threshold takes
        settle();
        sampled_scale  = model_register[THR_SCALE];
        sampled_offset = model_register[THR_OFFSET];
        if (scale_cycle > 0 && scale_cycle <= SCALE_CYCLES)
            sampled_scale = scale;
        if (offset_cycle > 0 && offset_cycle <= OFFSET_CYCLES)
            sampled_offset = offset;
        label = $sformatf("%s (scale 0x%02h, offset %0d)", label, sampled_scale, sampled_offset);

        // close, then the writes. Beats that depend on the threshold are
        // compared here, once for the threshold and once for the pass result.
        send_markers(1'b0);
        expected = model_register[THRESHOLD];
        for (int beat = 0; beat < BEATS; beat++)
            predicted[beat] = expected_beats[beat];
        checked_beats[1] = 1'b0;
        checked_beats[3] = 1'b0;
        for (int beat = 5; beat < BEATS; beat++)
            checked_beats[beat] = 1'b0;
        if (scale_cycle > 0)
            write_in_cycle(THR_SCALE, scale, scale_cycle, label);
        if (offset_cycle > 0)
            write_in_cycle(THR_OFFSET, offset, offset_cycle, label);
        send_threshold_frame();
        settle();

        // register and record
        read_register(THRESHOLD, value_read);
        $display("%s: THRESHOLD %0d, expected %0d, candidates passed %0d, expected %0d", label, value_read,
                 expected, taken_record[1] & 8'hFF, predicted[1] & 8'hFF);
        if (value_read != expected) begin
            fail($sformatf("%s: THRESHOLD reads %0d, expected %0d", label, value_read, expected));
            model_register[THRESHOLD] = value_read;
        end
        if (taken_record[3] != expected)
            fail($sformatf("%s: record beat 3 is %0d, expected threshold %0d", label, taken_record[3], expected));
        differences = 0;
        for (int beat = 1; beat < BEATS; beat++)
            if ((beat == 1 || beat >= 5) && taken_record[beat] != predicted[beat])
                differences = differences + 1;
        if (differences != 0)
            fail($sformatf("%s: %0d record beats of the pass result differ, beat 1 is %h, expected %h", label,
                           differences, taken_record[1], predicted[1]));
    endtask

    // THR_SCALE and THR_OFFSET written on either side of the cycles in which
    // the threshold takes them, alone and together, and the close after each
    // late write. Background 77 gives thresholds 8, 35, 17 and 44 for scale
    // 0x13 or 0x6B with offset 3 or 12.
    task automatic run_threshold_writes();

        // settings in force from the next frame, recentring off
        write_register(BEAM_CONTROL, 0);
        write_register(WIN_START, 16'h2000);
        write_register(WIN_SHIFT, 3);
        write_register(THR_SCALE, 8'h13);
        write_register(THR_OFFSET, 3);
        close_and_check(1'b0);
        send_threshold_frame();

        // scale
        threshold_case(2, 8'h6B, 0, 0);
        threshold_case(3, 8'h13, 0, 0);
        threshold_case(4, 8'h6B, 0, 0);
        threshold_case(5, 8'h13, 0, 0);

        // offset
        threshold_case(0, 0, 11, 12);
        threshold_case(0, 0, 12, 3);
        threshold_case(0, 0, 13, 12);
        threshold_case(0, 0, 14, 3);

        // both, earlier scale with the new offset, then the reverse
        threshold_case(4, 8'h6B, 12, 12);
        threshold_case(3, 8'h13, 13, 3);
        threshold_case(0, 0, 0, 0);
        check_model_registers();
    endtask

    // Second marker of a channel already in the set being gathered. Each set
    // is sent once without and once with the duplicate, over the same events.
    task automatic run_duplicate_markers();
        integer     status;
        integer     closes_before;
        integer     mask;
        integer     plain [0:BEATS-1];
        bit [19:0]  orders [0:3];

        // no frame open yet, so no error
        apply_chip_reset();
        repeat (CLEAR_CYCLES + 20) @(negedge clk);
        write_register(THR_SCALE, 0);
        write_register(BEAM_CONTROL, 0);
        shot_tag = (shot_tag + 1) & 3;
        send_marker(2);
        send_marker(2);
        send_marker(0);
        send_marker(1);
        send_marker(3);
        idle(1);
        settle();
        check_model_registers();

        // five markers a set, channel first in bits 19:16
        orders = '{20'h00312, 20'h21203, 20'h13032, 20'h20113};
        for (int pattern = 0; pattern < 4; pattern++) begin
            for (int duplicate = 0; duplicate < 2; duplicate++) begin
                send_shape(30 + 40 * pattern, 3, {8'd2, 8'd7, 8'd3});
                send_shape(200 - 20 * pattern, 2, {8'd4, 8'd5});
                send_background(20 + pattern, 0);
                settle();
                closes_before = closes_expected;
                shot_tag = (shot_tag + 1) & 3;
                mask = 0;
                for (int position = 0; position < 5; position++) begin
                    integer channel;
                    channel = orders[pattern][4 * (4 - position) +: 4];
                    if (duplicate == 1 || !mask[channel])
                        send_marker(channel);
                    mask[channel] = 1'b1;
                    if (pattern % 2 == 1)
                        idle(pick(1, 6));
                end
                idle(1);
                if (closes_expected != closes_before + 1)
                    fail("testbench model did not close the frame");
                settle();

                read_register(BEAM_STATUS, status);
                if (duplicate == 1 && (status != 1 || !frame_error))
                    fail($sformatf("marker set %05h with a duplicate gives BEAM_STATUS %h and frame_error %b, expected 1 and 1",
                                   orders[pattern], status, frame_error));
                if (duplicate == 0 && status != 0)
                    fail($sformatf("marker set %05h without its duplicate gives BEAM_STATUS %h", orders[pattern],
                                   status));
                check_model_registers();
                for (int beat = 2; beat < BEATS; beat++) begin
                    if (duplicate == 0)
                        plain[beat] = taken_record[beat];
                    else if (taken_record[beat] != plain[beat])
                        fail($sformatf("marker set %05h: record beat %0d is %h with the duplicate, %h without",
                                       orders[pattern], beat, taken_record[beat], plain[beat]));
                end
                write_register(BEAM_STATUS, 16'h0001);
            end
        end
    endtask

    `include "pep_beam_tb_selftest.svh"

    // -------------------------------------------------------------------------
    // Main sequence
    // -------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = (test_name == "plateau" || test_name == "forward" || test_name == "saturate") ? 60 : 100;
        closes_expected = 0;
        closes_seen     = 0;
        records_seen    = 0;
        hits_seen       = 0;
        beats_checked   = 0;
        recenter_worst  = 0;
        marker_cycle    = 0;
        open_cycle      = 0;
        release_cycle   = 0;
        model_reset_settings();
        model_reset();

        case (test_name)
            "registers": run_registers();
            "workload":  run_workload();
            "plateau":   begin
                run_plateau();
                run_busy();
            end
            "forward":   run_forward();
            "reset":     run_reset();
            "saturate":  run_saturate();
            "spi_wins":  begin
                run_spi_wins();
                run_update_writes();
                run_threshold_writes();
            end
            "markers":   begin
                run_markers();
                run_duplicate_markers();
            end
            "selftest":        run_selftest();
            "selftest_resets": run_selftest_resets();
            "selftest_fault":  run_selftest_fault();
            default:     fail({"unknown test ", test_name});
        endcase

        settle();
        $display("test %s: %0d records, %0d beats checked, %0d hits, %0d closes, %0d errors", test_name,
                 records_seen, beats_checked, hits_seen, closes_seen, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
