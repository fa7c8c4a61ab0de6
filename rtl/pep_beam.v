// =============================================================================
// pep_beam.v : beam partition, histogram and surface finder
// =============================================================================
module pep_beam #(
    parameter CANDIDATES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_rst_n,

    input  wire        ev_valid,
    input  wire        ev_marker,
    input  wire [1:0]  ev_channel,
    input  wire [1:0]  ev_tag,
    input  wire [19:0] ev_time,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire [15:0] reg_rdata,

    output wire        hit_valid,
    output wire [7:0]  hit_bin,
    output wire [19:0] hit_time,

    output wire        rec_valid,
    output wire [15:0] rec_data,
    output wire        rec_last,
    input  wire        rec_ready,

    output wire        frame_close,
    output wire        frame_busy,
    output wire        frame_error,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        scan_in,
    output wire        scan_out
);

    // Scan chains are stitched in by the flow.
    assign scan_out = 1'b0;

    // ------------------------------------------------------------------------
    // Internal connections
    // ------------------------------------------------------------------------
    wire [15:0] win_start;
    wire [3:0]  win_shift;
    wire [7:0]  thr_scale;
    wire [15:0] thr_offset;
    wire [15:0] step_limit;
    wire        recenter_enable;

    wire        item_valid;
    wire [7:0]  item_bin;
    wire        item_bank;
    wire        item_start;

    wire [1:0]  frame_tag;
    wire [15:0] frame_count;
    wire [15:0] frame_background;
    wire [15:0] frame_events;
    wire        tag_error;
    wire        record_overrun;
    wire        count_saturated;

    wire        finder_read;
    wire        finder_clear;
    wire        finder_all;
    wire        finder_bank;
    wire [6:0]  finder_address;
    wire [15:0] finder_low;
    wire [15:0] finder_high;
    wire        scan_start;
    wire        scan_bank;
    wire        clear_done;
    wire        finder_busy;
    wire        list_done;
    wire [15:0] threshold;

    wire [CANDIDATES-1:0]    list_valid;
    wire [8*CANDIDATES-1:0]  list_bin;
    wire [16*CANDIDATES-1:0] list_count;
    wire [17*CANDIDATES-1:0] list_difference;
    wire [18*CANDIDATES-1:0] list_sum;

    wire        recenter_valid;
    wire [15:0] recenter_start;
    wire        result_valid;
    wire        result_passed;
    wire [7:0]  result_bin;
    wire        window_load;
    wire        record_busy;

    wire        bist_write;
    wire [15:0] bist_value;
    wire        bist_hold;
    wire        bist_select;
    wire        bist_a_en;
    wire        bist_a_write;
    wire        bist_b_en;
    wire        bist_b_write;
    wire [7:0]  bist_address;
    wire [15:0] bist_data;
    wire [31:0] bist_read_a;
    wire [31:0] bist_read_b;
    wire        pipe_rst_n;

    // ------------------------------------------------------------------------
    // Bank self-test
    // ------------------------------------------------------------------------
    // A running test keeps the pipeline in reset after rst_n rises, so the
    // beam leaves the test as after a core pipeline reset.
    assign pipe_rst_n = rst_n & ~bist_hold;

    pep_mbist #(
        .MEMORIES    (2),
        .WIDTH       (16),
        .INDEX_WIDTH (1),
        .PASSES      (2),
        .CONFIRM     (0)
    ) u_mbist (
        .clk            (clk),
        .rst_n          (reg_rst_n),
        .test_mode      (test_mode),
        .control_write  (bist_write),
        .control_data   (reg_wdata[1:0]),
        .read_select    ({1'b0, reg_addr[1:0]}),
        .read_value     (bist_value),
        .pipeline_held  (~rst_n),
        .receiver_reset (2'b11),
        .receiver_held  (2'b11),
        .port_active    (2'b00),
        .hold           (bist_hold),
        .clear          (),
        .select_data    (bist_select),
        .select_clock   (),
        .test_a_en      (bist_a_en),
        .test_a_write   (bist_a_write),
        .test_b_en      (bist_b_en),
        .test_b_write   (bist_b_write),
        .test_address   (bist_address),
        .test_data      (bist_data),
        .capture        (),
        .read_data_a    (bist_read_a),
        .read_data_b    (bist_read_b),
        .expected_bits  (),
        .local_report   (2'b00),
        .failed         ()
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    pep_beam_regs u_regs (
        .clk              (clk),
        .rst_n            (pipe_rst_n),
        .reg_rst_n        (reg_rst_n),
        .test_mode        (test_mode),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .recenter_valid   (recenter_valid),
        .recenter_start   (recenter_start),
        .result_valid     (result_valid),
        .result_passed    (result_passed),
        .result_bin       (result_bin),
        .result_threshold (threshold),
        .frame_count      (frame_count),
        .frame_background (frame_background),
        .frame_events     (frame_events),
        .tag_error        (tag_error),
        .count_saturated  (count_saturated),
        .record_overrun   (record_overrun),
        .win_start        (win_start),
        .win_shift        (win_shift),
        .thr_scale        (thr_scale),
        .thr_offset       (thr_offset),
        .step_limit       (step_limit),
        .recenter_enable  (recenter_enable),
        .beam_error       (frame_error),
        .bist_write       (bist_write),
        .bist_value       (bist_value)
    );

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------
    pep_window u_window (
        .clk              (clk),
        .rst_n            (pipe_rst_n),
        .test_mode        (test_mode),
        .ev_valid         (ev_valid),
        .ev_marker        (ev_marker),
        .ev_channel       (ev_channel),
        .ev_tag           (ev_tag),
        .ev_time          (ev_time),
        .win_start        (win_start),
        .win_shift        (win_shift),
        .window_load      (window_load),
        .clear_done       (clear_done),
        .finder_busy      (finder_busy),
        .item_valid       (item_valid),
        .item_bin         (item_bin),
        .item_bank        (item_bank),
        .item_start       (item_start),
        .hit_valid        (hit_valid),
        .hit_bin          (hit_bin),
        .hit_time         (hit_time),
        .frame_close      (frame_close),
        .frame_busy       (frame_busy),
        .frame_tag        (frame_tag),
        .frame_count      (frame_count),
        .frame_background (frame_background),
        .frame_events     (frame_events),
        .tag_error        (tag_error),
        .record_overrun   (record_overrun)
    );

    // ------------------------------------------------------------------------
    // Histogram
    // ------------------------------------------------------------------------
    pep_histogram u_histogram (
        .clk             (clk),
        .rst_n           (pipe_rst_n),
        .item_valid      (item_valid),
        .item_bin        (item_bin),
        .item_bank       (item_bank),
        .item_start      (item_start),
        .finder_read     (finder_read),
        .finder_clear    (finder_clear),
        .finder_all      (finder_all),
        .finder_bank     (finder_bank),
        .finder_address  (finder_address),
        .finder_low      (finder_low),
        .finder_high     (finder_high),
        .scan_start      (scan_start),
        .scan_bank       (scan_bank),
        .count_saturated (count_saturated),
        .bist_select     (bist_select),
        .bist_a_en       (bist_a_en),
        .bist_a_write    (bist_a_write),
        .bist_b_en       (bist_b_en),
        .bist_b_write    (bist_b_write),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_read_a     (bist_read_a),
        .bist_read_b     (bist_read_b)
    );

    // ------------------------------------------------------------------------
    // Surface finder
    // ------------------------------------------------------------------------
    pep_finder #(
        .CANDIDATES (CANDIDATES)
    ) u_finder (
        .clk              (clk),
        .rst_n            (pipe_rst_n),
        .test_mode        (test_mode),
        .frame_close      (frame_close),
        .scan_start       (scan_start),
        .scan_bank        (scan_bank),
        .frame_background (frame_background),
        .thr_scale        (thr_scale),
        .thr_offset       (thr_offset),
        .record_busy      (record_busy),
        .finder_read      (finder_read),
        .finder_clear     (finder_clear),
        .finder_all       (finder_all),
        .finder_bank      (finder_bank),
        .finder_address   (finder_address),
        .finder_low       (finder_low),
        .finder_high      (finder_high),
        .clear_done       (clear_done),
        .busy             (finder_busy),
        .list_done        (list_done),
        .threshold        (threshold),
        .list_valid       (list_valid),
        .list_bin         (list_bin),
        .list_count       (list_count),
        .list_difference  (list_difference),
        .list_sum         (list_sum)
    );

    // ------------------------------------------------------------------------
    // Record and recentring
    // ------------------------------------------------------------------------
    pep_record #(
        .CANDIDATES (CANDIDATES)
    ) u_record (
        .clk              (clk),
        .rst_n            (pipe_rst_n),
        .test_mode        (test_mode),
        .list_done        (list_done),
        .list_valid       (list_valid),
        .list_bin         (list_bin),
        .list_count       (list_count),
        .list_difference  (list_difference),
        .list_sum         (list_sum),
        .threshold        (threshold),
        .frame_count      (frame_count),
        .frame_tag        (frame_tag),
        .frame_background (frame_background),
        .win_start        (win_start),
        .win_shift        (win_shift),
        .step_limit       (step_limit),
        .recenter_enable  (recenter_enable),
        .recenter_valid   (recenter_valid),
        .recenter_start   (recenter_start),
        .result_valid     (result_valid),
        .result_passed    (result_passed),
        .result_bin       (result_bin),
        .window_load      (window_load),
        .record_busy      (record_busy),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data),
        .rec_last         (rec_last),
        .rec_ready        (rec_ready)
    );

endmodule
