// =============================================================================
// window_age.sv : pep_window against its frame_age mutant
// =============================================================================
module window_age (
    input wire        rst_n,
    input wire        test_mode,
    input wire        ev_valid,
    input wire        ev_marker,
    input wire [1:0]  ev_channel,
    input wire [1:0]  ev_tag,
    input wire [19:0] ev_time,
    input wire [15:0] win_start,
    input wire [3:0]  win_shift,
    input wire        window_load,
    input wire        clear_done,
    input wire        finder_busy
);

    // Clock and reset
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // Registers without a reset load on every edge, so both copies agree
    // once the reset has been held over three rising edges
    reg [1:0] reset_edges = 2'd0;
    reg       started     = 1'b0;

    always @(posedge clk) begin
        if (!rst_n && reset_edges != 2'd3)
            reset_edges <= reset_edges + 2'd1;
        if (reset_edges == 2'd3)
            started <= 1'b1;
    end

    // Both copies, with the age counter of each exposed by the script
    wire [12:0]  original_age;
    wire [12:0]  mutant_age;
    wire [109:0] original;
    wire [109:0] mutant;

    pep_window u_original (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .item_valid       (original[0]),
        .item_bin         (original[8:1]),
        .item_bank        (original[9]),
        .item_start       (original[10]),
        .hit_valid        (original[11]),
        .hit_bin          (original[19:12]),
        .hit_time         (original[39:20]),
        .frame_close      (original[40]),
        .frame_busy       (original[41]),
        .frame_tag        (original[43:42]),
        .frame_count      (original[59:44]),
        .frame_background (original[75:60]),
        .frame_events     (original[91:76]),
        .tag_error        (original[92]),
        .record_overrun   (original[93]),
        .frame_age        (original_age)
    );

    pep_window_mutant u_mutant (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .item_valid       (mutant[0]),
        .item_bin         (mutant[8:1]),
        .item_bank        (mutant[9]),
        .item_start       (mutant[10]),
        .hit_valid        (mutant[11]),
        .hit_bin          (mutant[19:12]),
        .hit_time         (mutant[39:20]),
        .frame_close      (mutant[40]),
        .frame_busy       (mutant[41]),
        .frame_tag        (mutant[43:42]),
        .frame_count      (mutant[59:44]),
        .frame_background (mutant[75:60]),
        .frame_events     (mutant[91:76]),
        .tag_error        (mutant[92]),
        .record_overrun   (mutant[93]),
        .frame_age_q      (mutant_age)
    );

    assign original[109:94] = 16'd0;
    assign mutant[109:94]   = 16'd0;

    // The mutant stores its count with bit 2 flipped wherever bit 0 is
    // clear, so it reads 8191 exactly when the original does
    always @(*)
        if (started) begin
            assert (original == mutant);
            assert (mutant_age == (original_age ^ (original_age[0] ? 13'd4 : 13'd0)));
        end

endmodule
