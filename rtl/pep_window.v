// =============================================================================
// pep_window.v : frame tracking, window mapping and background count
// =============================================================================
module pep_window (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        ev_valid,
    input  wire        ev_marker,
    input  wire [1:0]  ev_channel,
    input  wire [1:0]  ev_tag,
    input  wire [19:0] ev_time,

    input  wire [15:0] win_start,
    input  wire [3:0]  win_shift,
    input  wire        window_load,
    input  wire        clear_done,
    input  wire        finder_busy,

    output reg         item_valid,
    output reg  [7:0]  item_bin,
    output reg         item_bank,
    output reg         item_start,

    output reg         hit_valid,
    output reg  [7:0]  hit_bin,
    output reg  [19:0] hit_time,

    output reg         frame_close,
    output reg         frame_busy,
    output reg  [1:0]  frame_tag,
    output reg  [15:0] frame_count,
    output reg  [15:0] frame_background,
    output reg  [15:0] frame_events,
    output reg         tag_error,
    output reg         record_overrun
);

    // ------------------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------------------
    reg         in_valid;
    reg         in_marker;
    reg  [1:0]  in_channel;
    reg  [1:0]  in_tag;
    reg  [19:0] in_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= ev_valid;
    end

    always @(posedge clk) begin
        in_marker  <= ev_marker;
        in_channel <= ev_channel;
        in_tag     <= ev_tag;
        in_time    <= ev_time;
    end

    // ------------------------------------------------------------------------
    // Markers and frames
    // ------------------------------------------------------------------------
    reg         frame_open;
    reg  [1:0]  open_tag;
    reg  [1:0]  pending_tag;
    reg  [3:0]  pending_mask;
    reg         open_bank;

    // A marker of the open frame's shot comes within about 42 us of the set
    // that opened it. A port held over a multiple of four shots brings the
    // same tag back no sooner than 83 us later, so only a marker inside this
    // window is taken as a repeat.
    localparam [12:0] REPEAT_WINDOW = 13'd8191;

    reg  [12:0] frame_age;

    wire        marker       = in_valid & in_marker & clear_done;
    wire [3:0]  channel_bit  = 4'b0001 << in_channel;
    wire        frame_recent = frame_age != REPEAT_WINDOW;
    wire        repeated     = frame_open & frame_recent & (in_tag == open_tag);
    wire        restart     = (pending_mask != 4'd0) & (in_tag != pending_tag);
    // A second marker of a channel already in the set being collected
    // leaves the set as it is; while a frame is open it is a tag error.
    wire        duplicate   = ~restart & ((pending_mask & channel_bit) != 4'd0);
    wire [3:0]  next_mask   = pending_mask | channel_bit;
    wire        complete    = marker & ~repeated & ~restart & (next_mask == 4'hF);
    wire        first_open  = complete & ~frame_open;
    wire        close       = complete & frame_open & ~finder_busy;
    wire        overrun     = complete & frame_open & finder_busy;

    reg         bin_event;
    reg         bin_background;
    reg         bin_close;
    reg         bin_first;

    // ------------------------------------------------------------------------
    // Gated clocks
    // ------------------------------------------------------------------------
    // Both clocks also run in reset, because a simulation whose reset is low
    // from the start sees no reset edge and applies the reset values only on
    // a clock edge.
    wire        frame_clk;
    wire        count_clk;

    pep_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (marker | window_load | bin_close | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (frame_clk)
    );

    pep_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (bin_close | bin_first | bin_event | bin_background | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
    );

    // ------------------------------------------------------------------------
    // Frame pulses
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_close    <= 1'b0;
            frame_busy     <= 1'b0;
            tag_error      <= 1'b0;
            record_overrun <= 1'b0;
        end else begin
            frame_close    <= close;
            tag_error      <= marker & frame_open & (repeated | restart | duplicate);
            record_overrun <= overrun;

            // The finder's busy rises two cycles after the close decision,
            // so the close and its pulse cover the gap. The clear after
            // reset is left out, because markers are ignored during it.
            frame_busy     <= close | frame_close | (finder_busy & clear_done);
        end
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open     <= 1'b0;
            open_tag       <= 2'd0;
            pending_tag    <= 2'd0;
            pending_mask   <= 4'd0;
            open_bank      <= 1'b0;
            frame_tag      <= 2'd0;
            frame_count    <= 16'd0;
        end else begin
            if (marker && !repeated) begin
                pending_tag <= in_tag;
                if (restart)
                    pending_mask <= channel_bit;
                else if (complete)
                    pending_mask <= 4'd0;
                else
                    pending_mask <= next_mask;
            end

            if (complete) begin
                frame_open <= 1'b1;
                open_tag   <= in_tag;
            end

            if (close) begin
                open_bank   <= ~open_bank;
                frame_tag   <= open_tag;
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_age <= 13'd0;
        else if (complete)
            frame_age <= 13'd0;
        else if (frame_open && frame_recent)
            frame_age <= frame_age + 13'd1;
    end

    // ------------------------------------------------------------------------
    // Active window
    // ------------------------------------------------------------------------
    // The window follows the registers only when a frame opens and when the
    // recentred window takes effect, so a bus write lands at one of those.
    reg  [15:0] active_start;
    reg  [3:0]  active_shift;

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_start <= 16'h4000;
            active_shift <= 4'd4;
        end else if (first_open || close || window_load) begin
            active_start <= win_start;
            active_shift <= win_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Subtract stage
    // ------------------------------------------------------------------------
    reg         sub_event;
    reg         sub_close;
    reg         sub_first;
    reg         sub_bank;
    reg  [20:0] sub_offset;
    reg  [3:0]  sub_shift;
    reg  [19:0] sub_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sub_event <= 1'b0;
            sub_close <= 1'b0;
            sub_first <= 1'b0;
        end else begin
            sub_event <= in_valid & ~in_marker & frame_open;
            sub_close <= close;
            sub_first <= first_open;
        end
    end

    always @(posedge clk) begin
        sub_bank   <= open_bank;
        sub_offset <= {1'b0, in_time} - {1'b0, active_start, 4'd0};
        sub_shift  <= active_shift;
        sub_time   <= in_time;
    end

    // ------------------------------------------------------------------------
    // Shift stage
    // ------------------------------------------------------------------------
    wire [19:0] shifted   = sub_offset[19:0] >> sub_shift;
    wire        in_window = ~sub_offset[20] & (shifted[19:8] == 12'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            item_valid     <= 1'b0;
            item_start     <= 1'b0;
            hit_valid      <= 1'b0;
            bin_event      <= 1'b0;
            bin_background <= 1'b0;
            bin_close      <= 1'b0;
            bin_first      <= 1'b0;
        end else begin
            item_valid     <= sub_event & in_window;
            item_start     <= sub_close;
            hit_valid      <= sub_event & in_window;
            bin_event      <= sub_event;
            bin_background <= sub_event & ~in_window;
            bin_close      <= sub_close;
            bin_first      <= sub_first;
        end
    end

    always @(posedge clk) begin
        item_bin  <= shifted[7:0];
        item_bank <= sub_bank;
        hit_bin   <= shifted[7:0];
        hit_time  <= sub_time;
    end

    // ------------------------------------------------------------------------
    // Frame counters
    // ------------------------------------------------------------------------
    reg  [15:0] background;
    reg  [15:0] events;

    wire [16:0] background_next = {1'b0, background} + 17'd1;
    wire [16:0] events_next     = {1'b0, events} + 17'd1;

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            background <= 16'd0;
            events     <= 16'd0;
        end else if (bin_close || bin_first) begin
            background <= 16'd0;
            events     <= 16'd0;
        end else begin
            if (bin_background && !background_next[16])
                background <= background_next[15:0];
            if (bin_event && !events_next[16])
                events <= events_next[15:0];
        end
    end

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_background <= 16'd0;
            frame_events     <= 16'd0;
        end else if (bin_close) begin
            frame_background <= background;
            frame_events     <= events;
        end
    end

endmodule
