// =============================================================================
// record_xcheck_tb.v : four-state check of pep_beam record beats
// =============================================================================
`timescale 1ns/1ps

module record_xcheck_tb;

    // =========================================================================
    // Sizes and timing
    // =========================================================================
    localparam integer CANDIDATES   = 2;
    localparam integer BEATS        = 5 + 3 * CANDIDATES;
    localparam integer MAX_ITEMS    = 1024;
    localparam integer MAX_BEATS    = 256;
    localparam integer RESET_CYCLES = 20;
    localparam integer CLEAR_CYCLES = 200;
    localparam integer MARKER_HOLD  = 3;
    localparam integer LIMIT_CYCLES = 20000;
    localparam real    CLK_HALF_NS  = 3.5714;

    // =========================================================================
    // Device under test, inputs unknown until driven
    // =========================================================================
    reg         clk;
    reg         rst_n;
    reg         reg_rst_n;
    reg         ev_valid;
    reg         ev_marker;
    reg  [1:0]  ev_channel;
    reg  [1:0]  ev_tag;
    reg  [19:0] ev_time;
    reg         reg_valid;
    reg         reg_write;
    reg  [3:0]  reg_addr;
    reg  [15:0] reg_wdata;
    reg         rec_ready;
    reg         test_mode;
    reg         scan_en;
    reg         scan_in;

    wire [15:0] reg_rdata;
    wire        hit_valid;
    wire [7:0]  hit_bin;
    wire [19:0] hit_time;
    wire        rec_valid;
    wire [15:0] rec_data;
    wire        rec_last;
    wire        frame_close;
    wire        frame_busy;
    wire        frame_error;
    wire        scan_out;

    pep_beam u_beam (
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
        .frame_busy  (frame_busy),
        .frame_error (frame_error),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // =========================================================================
    // Stimulus and expected beats
    // =========================================================================
    reg  [35:0] items [0:MAX_ITEMS-1];
    reg  [19:0] beats [0:MAX_BEATS-1];
    reg  [8*256-1:0] items_file;
    reg  [8*256-1:0] beats_file;
    integer item_count;
    integer beat_count;
    integer index;

    initial begin
        if (!$value$plusargs("items=%s", items_file) || !$value$plusargs("beats=%s", beats_file)) begin
            $display("RECORD BENCH FAIL: +items= and +beats= are needed");
            $finish;
        end
        for (index = 0; index < MAX_ITEMS; index = index + 1)
            items[index] = 36'd0;
        for (index = 0; index < MAX_BEATS; index = index + 1)
            beats[index] = 20'd0;
        $readmemh(items_file, items);
        $readmemh(beats_file, beats);

        // Both lists end at their first entry without the valid digit
        item_count = 0;
        while (item_count < MAX_ITEMS && items[item_count][35:32] === 4'h1)
            item_count = item_count + 1;
        beat_count = 0;
        while (beat_count < MAX_BEATS && beats[beat_count][19:16] === 4'h1)
            beat_count = beat_count + 1;
    end

    // =========================================================================
    // Clock
    // =========================================================================
    integer cycle;

    initial begin
        cycle = 0;
        #(2.0);
        clk = 1'b0;
        forever #(CLK_HALF_NS) clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // =========================================================================
    // Record port check
    // =========================================================================
    // Every cycle in which rec_valid is high is checked, so a beat held by
    // back-pressure is checked in each cycle of its hold.
    integer errors;
    integer beat_index;
    integer beat;
    integer offers;
    integer unknown_offers;
    integer beats_taken;
    integer ready_state;
    reg     checking;
    reg     beat_unknown;

    function [8*16-1:0] beat_name;
        input integer beat;
        begin
            case (beat)
                0:       beat_name = "frame count";
                1:       beat_name = "tag and passed";
                2:       beat_name = "background";
                3:       beat_name = "threshold";
                4:       beat_name = "window start";
                default: begin
                    case ((beat - 5) % 3)
                        0:       beat_name = "bin";
                        1:       beat_name = "count";
                        default: beat_name = "centroid";
                    endcase
                end
            endcase
        end
    endfunction

    task report;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("RECORD BENCH error at cycle %0d: %0s", cycle, message);
        end
    endtask

    initial begin
        errors         = 0;
        beat_index     = 0;
        offers         = 0;
        unknown_offers = 0;
        beats_taken    = 0;
        ready_state    = 28;
        checking       = 1'b0;
        rec_ready      = 1'b0;
    end

    always @(negedge clk) begin
        if (checking) begin
            if (^{rec_valid, frame_busy} === 1'bx)
                report("rec_valid or frame_busy unknown");

            if (rec_valid === 1'b1) begin
                offers       = offers + 1;
                beat_unknown = (^{rec_data, rec_last} === 1'bx);
                if (beat_unknown)
                    unknown_offers = unknown_offers + 1;
                if (beat_index >= beat_count) begin
                    report("record beat offered after the last expected one");
                end else begin
                    if (beat_unknown || rec_data !== beats[beat_index][15:0] ||
                            rec_last !== (beat_index % BEATS == BEATS - 1)) begin
                        errors = errors + 1;
                        beat   = beat_index % BEATS;
                        if (errors <= 20 && beat < 5)
                            $display("RECORD BENCH error at cycle %0d: record %0d beat %0d (%0s) is %h last %b, expected %h last %b",
                                     cycle, beat_index / BEATS, beat, beat_name(beat), rec_data, rec_last,
                                     beats[beat_index][15:0], beat == BEATS - 1);
                        else if (errors <= 20)
                            $display("RECORD BENCH error at cycle %0d: record %0d beat %0d (candidate %0d %0s) is %h last %b, expected %h last %b",
                                     cycle, beat_index / BEATS, beat, (beat - 5) / 3, beat_name(beat), rec_data, rec_last,
                                     beats[beat_index][15:0], beat == BEATS - 1);
                    end
                end
            end

            // Back-pressure from a fixed sequence, about one beat in three held
            ready_state = (ready_state * 13 + 7) % 31;
            rec_ready   = (ready_state % 3 != 0);

            if (rec_valid === 1'b1 && rec_ready) begin
                beat_index  = beat_index + 1;
                beats_taken = beats_taken + 1;
            end
        end
    end

    // =========================================================================
    // Reset and items
    // =========================================================================
    // Items go out one a cycle, held while frame_busy is high and for 3
    // cycles after each marker. The dispatch holds only after the fourth
    // marker of a set, so this is the stricter of the two.
    integer sent;
    integer hold;
    reg     failed;

    initial begin
        #(1.0);
        rst_n      = 1'b0;
        reg_rst_n  = 1'b0;
        ev_valid   = 1'b0;
        ev_marker  = 1'b0;
        ev_channel = 2'd0;
        ev_tag     = 2'd0;
        ev_time    = 20'd0;
        reg_valid  = 1'b0;
        reg_write  = 1'b0;
        reg_addr   = 4'd0;
        reg_wdata  = 16'd0;
        test_mode  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = 1'b0;

        // Register reset first, the pipeline two edges later, as in the chip
        repeat (RESET_CYCLES) @(negedge clk);
        reg_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        rst_n    = 1'b1;
        checking = 1'b1;
        repeat (CLEAR_CYCLES) @(negedge clk);

        if (item_count == 0 || beat_count == 0 || beat_count % BEATS != 0)
            report("stimulus files hold no items or no whole records");
        if (item_count == MAX_ITEMS || beat_count == MAX_BEATS)
            report("stimulus files longer than the bench holds");

        sent = 0;
        hold = 0;
        while (sent < item_count && cycle < LIMIT_CYCLES) begin
            if (hold > 0 || frame_busy !== 1'b0) begin
                ev_valid = 1'b0;
                if (hold > 0)
                    hold = hold - 1;
            end else begin
                ev_valid   = 1'b1;
                ev_marker  = items[sent][28];
                ev_tag     = items[sent][25:24];
                ev_channel = items[sent][21:20];
                ev_time    = items[sent][19:0];
                if (ev_marker)
                    hold = MARKER_HOLD;
                sent = sent + 1;
            end
            @(negedge clk);
        end
        ev_valid = 1'b0;

        // Last record taken and the finder idle
        while ((beat_index < beat_count || frame_busy !== 1'b0) && cycle < LIMIT_CYCLES)
            @(negedge clk);
        repeat (20) @(negedge clk);
        checking = 1'b0;

        if (sent < item_count)
            report("items left unsent at the cycle limit");
        if (beat_index < beat_count)
            report("record beats missing at the cycle limit");

        failed = (errors != 0) || (beats_taken != beat_count);
        $display("RECORD BENCH %0s: %0d of %0d beats taken in %0d records, %0d offers checked, %0d unknown, %0d errors, %0d items, %0d cycles",
                 failed ? "FAIL" : "PASS", beats_taken, beat_count, beat_count / BEATS,
                 offers, unknown_offers, errors, sent, cycle);
        $finish;
    end

endmodule
