// =============================================================================
// beam_banks.sv : window, histogram and finder of one beam
// =============================================================================
// Read twice, as NAME = beam_banks_original and, with MUTANT defined, as
// beam_banks_mutant, whose window is the bank mutant.
module `NAME #(
    parameter CANDIDATES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         ev_valid,
    input  wire         ev_marker,
    input  wire [1:0]   ev_channel,
    input  wire [1:0]   ev_tag,
    input  wire [19:0]  ev_time,
    input  wire [15:0]  win_start,
    input  wire [3:0]   win_shift,
    input  wire         window_load,
    input  wire [7:0]   thr_scale,
    input  wire [15:0]  thr_offset,
    input  wire         record_busy,
    output wire [255:0] seen
);

    wire                     item_valid;
    wire [7:0]               item_bin;
    wire                     item_bank;
    wire                     item_start;
    wire                     hit_valid;
    wire [7:0]               hit_bin;
    wire [19:0]              hit_time;
    wire                     frame_close;
    wire                     frame_busy;
    wire [1:0]               frame_tag;
    wire [15:0]              frame_count;
    wire [15:0]              frame_background;
    wire [15:0]              frame_events;
    wire                     tag_error;
    wire                     record_overrun;
    wire                     finder_read;
    wire                     finder_clear;
    wire                     finder_all;
    wire                     finder_bank;
    wire [6:0]               finder_address;
    wire [15:0]              finder_low;
    wire [15:0]              finder_high;
    wire                     scan_start;
    wire                     scan_bank;
    wire                     count_saturated;
    wire                     clear_done;
    wire                     finder_busy;
    wire                     list_done;
    wire [15:0]              threshold;
    wire [CANDIDATES-1:0]    list_valid;
    wire [8*CANDIDATES-1:0]  list_bin;
    wire [16*CANDIDATES-1:0] list_count;
    wire [17*CANDIDATES-1:0] list_difference;
    wire [18*CANDIDATES-1:0] list_sum;

`ifdef MUTANT
    pep_window_mutant u_window (
`else
    pep_window u_window (
`endif
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
        .ev_valid (ev_valid), .ev_marker (ev_marker), .ev_channel (ev_channel), .ev_tag (ev_tag),
        .ev_time (ev_time), .win_start (win_start), .win_shift (win_shift), .window_load (window_load),
        .clear_done (clear_done), .finder_busy (finder_busy), .item_valid (item_valid),
        .item_bin (item_bin), .item_bank (item_bank), .item_start (item_start), .hit_valid (hit_valid),
        .hit_bin (hit_bin), .hit_time (hit_time), .frame_close (frame_close), .frame_busy (frame_busy),
        .frame_tag (frame_tag), .frame_count (frame_count), .frame_background (frame_background),
        .frame_events (frame_events), .tag_error (tag_error), .record_overrun (record_overrun)
    );

    pep_histogram u_histogram (
        .clk (clk), .rst_n (rst_n), .item_valid (item_valid), .item_bin (item_bin),
        .item_bank (item_bank), .item_start (item_start), .finder_read (finder_read),
        .finder_clear (finder_clear), .finder_all (finder_all), .finder_bank (finder_bank),
        .finder_address (finder_address), .finder_low (finder_low), .finder_high (finder_high),
        .scan_start (scan_start), .scan_bank (scan_bank), .count_saturated (count_saturated)
    );

    pep_finder #(.CANDIDATES(CANDIDATES)) u_finder (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .frame_close (frame_close),
        .scan_start (scan_start), .scan_bank (scan_bank), .frame_background (frame_background),
        .thr_scale (thr_scale), .thr_offset (thr_offset), .record_busy (record_busy),
        .finder_read (finder_read), .finder_clear (finder_clear), .finder_all (finder_all),
        .finder_bank (finder_bank), .finder_address (finder_address), .finder_low (finder_low),
        .finder_high (finder_high), .clear_done (clear_done), .busy (finder_busy),
        .list_done (list_done), .threshold (threshold), .list_valid (list_valid),
        .list_bin (list_bin), .list_count (list_count), .list_difference (list_difference),
        .list_sum (list_sum)
    );

    // What the rest of the beam takes from these three units
    assign seen = {hit_valid, hit_bin, hit_time, frame_close, frame_busy, frame_tag, frame_count,
                   frame_background, frame_events, tag_error, record_overrun, count_saturated,
                   clear_done, finder_busy, list_done, threshold, list_valid, list_bin, list_count,
                   list_difference, list_sum, 33'd0};

endmodule
