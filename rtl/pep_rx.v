// =============================================================================
// pep_rx.v : TDC port receiver, words and floors to FIFOs
// =============================================================================
module pep_rx (
    input  wire         port_clk,
    input  wire         rst_n,
    input  wire [9:0]   tdc_data,
    input  wire         tdc_valid,
    input  wire         shot,
    input  wire [10:0]  late,
    input  wire [7:0]   floor_idle,
    input  wire [3:0]   fifo_full,
    input  wire [3:0]   fifo_one_free,
    input  wire [3:0]   fifo_empty,
    output wire [3:0]   fifo_write,
    output wire [127:0] fifo_data,
    output wire         dropped,
    output reg  [15:0]  count_words,
    output reg  [15:0]  count_drops,
    output reg  [15:0]  count_markers,
    output reg  [15:0]  count_floors,
    output reg  [15:0]  count_substituted,
    output reg  [15:0]  count_stale
);

    // 2.08 us after the detected edge, past the latest contract marker
    localparam [6:0] MARKER_WAIT = 7'd104;

    // -------------------------------------------------------------------------
    // DDR capture
    // -------------------------------------------------------------------------

    reg  [9:0]  high_data;
    reg         high_valid;
    reg  [9:0]  low_data;
    reg         low_valid;

    always @(posedge port_clk) begin
        high_data <= tdc_data;
    end

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_valid <= 1'b0;
        end else begin
            high_valid <= tdc_valid;
        end
    end

    // Bits 9:0 follow on the falling edge of the same cycle
    always @(negedge port_clk) begin
        low_data <= tdc_data;
    end

    always @(negedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid <= 1'b0;
        end else begin
            low_valid <= tdc_valid;
        end
    end

    // -------------------------------------------------------------------------
    // Word assembly
    // -------------------------------------------------------------------------

    reg  [19:0] word;
    reg         word_valid;

    always @(posedge port_clk) begin
        word <= {high_data, low_data};
    end

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= high_valid & low_valid;
        end
    end

    wire        word_marker;
    wire [1:0]  word_channel;
    wire [10:0] word_coarse;

    assign word_marker  = word[19];
    assign word_channel = word[18:17];
    assign word_coarse  = word[16:6];

    // -------------------------------------------------------------------------
    // Shot timer and floor value
    // -------------------------------------------------------------------------

    reg  [10:0] shot_timer;
    reg  [10:0] floor_coarse;
    wire [11:0] timer_less_late;
    wire        floor_parity;

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_timer <= 11'd0;
        end else if (word_valid & word_marker) begin
            shot_timer <= 11'd0;
        end else if (shot_timer != 11'd2047) begin
            shot_timer <= shot_timer + 11'd1;
        end
    end

    assign timer_less_late = {1'b0, shot_timer} - {1'b0, late};

    // Taken from the previous cycle's timer, which can only lower a floor
    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            floor_coarse <= 11'd0;
        end else if (timer_less_late[11]) begin
            floor_coarse <= 11'd0;
        end else begin
            floor_coarse <= timer_less_late[10:0];
        end
    end

    assign floor_parity = ^floor_coarse;

    // -------------------------------------------------------------------------
    // Stale hits
    // -------------------------------------------------------------------------

    wire        word_stale;
    wire        word_live;

    // The timer never leads the TDC's count and a hit is sent within LATE
    // ticks, so a hit below the timer less LATE has wrapped past 2047.
    assign word_stale = word_valid & ~word_marker & ~timer_less_late[11] & (word_coarse < timer_less_late[10:0]);
    assign word_live  = word_valid & ~word_stale;

    // -------------------------------------------------------------------------
    // Channel select and drop
    // -------------------------------------------------------------------------

    wire [3:0]  word_target;
    wire [3:0]  marker_target;
    wire        word_accept;
    wire        word_drop;
    wire [31:0] word_entry;

    assign word_target   = {4{word_live}} & (4'b0001 << word_channel);
    assign marker_target = word_target & {4{word_marker}};

    // The last free entry is kept for a marker
    assign word_accept = word_live & ~fifo_full[word_channel] & (word_marker | ~fifo_one_free[word_channel]);
    assign word_drop   = word_live & ~word_accept;

    assign word_entry = {10'd0, ^word, 1'b0, word};

    // -------------------------------------------------------------------------
    // Shot edge and marker wait
    // -------------------------------------------------------------------------

    wire        shot_seen;
    reg         shot_last;
    wire        shot_edge;
    reg  [6:0]  wait_count;
    reg         wait_over;
    reg  [3:0]  marker_taken;
    wire [3:0]  substitute_due;
    wire [3:0]  substitute_turn;
    wire [3:0]  substitute_write;
    wire [3:0]  substitute_drop;

    pep_sync u_shot_sync (
        .clk   (port_clk),
        .rst_n (rst_n),
        .d     (shot),
        .q     (shot_seen)
    );

    // A strobe already high at the end of reset counts as an edge
    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_last <= 1'b0;
        end else begin
            shot_last <= shot_seen;
        end
    end

    assign shot_edge = shot_seen & ~shot_last;

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 7'd0;
            wait_over  <= 1'b0;
        end else if (shot_edge) begin
            wait_count <= 7'd1;
            wait_over  <= 1'b0;
        end else if (wait_count == MARKER_WAIT - 7'd1) begin
            wait_count <= 7'd0;
            wait_over  <= 1'b1;
        end else if (wait_count != 7'd0) begin
            wait_count <= wait_count + 7'd1;
        end
    end

    // A received word has the channel's write first, so a due substitute
    // waits for the next cycle in which the channel is free.
    assign substitute_due   = {4{wait_over}} & ~marker_taken;
    assign substitute_turn  = substitute_due & ~word_target;
    assign substitute_write = substitute_turn & ~fifo_full;
    assign substitute_drop  = substitute_turn & fifo_full;

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_taken <= 4'd0;
        end else if (shot_edge) begin
            marker_taken <= 4'd0;
        end else begin
            marker_taken <= marker_taken | marker_target | substitute_turn;
        end
    end

    assign dropped = word_drop | (|substitute_drop);

    // -------------------------------------------------------------------------
    // Per-channel write
    // -------------------------------------------------------------------------

    wire [3:0]  floor_write;

    genvar channel;

    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
            localparam [1:0] CODE = channel;

            reg  [7:0]  idle;
            wire [31:0] substitute_entry;
            wire [31:0] floor_entry;

            assign floor_write[channel] = (idle >= floor_idle) & fifo_empty[channel] & ~word_target[channel] & ~substitute_due[channel];
            assign fifo_write[channel]  = (word_target[channel] & word_accept) | substitute_write[channel] | floor_write[channel];

            assign substitute_entry = {10'd0, ~(CODE[1] ^ CODE[0]), 1'b0, 1'b1, CODE, 17'd0};
            assign floor_entry      = {10'd0, ~(floor_parity ^ CODE[1] ^ CODE[0]), 1'b1, 1'b0, CODE, floor_coarse, 6'd0};

            assign fifo_data[32 * channel +: 32] = word_target[channel]    ? word_entry :
                                                   substitute_due[channel] ? substitute_entry :
                                                                             floor_entry;

            // Cycles since the channel's last word or floor
            always @(posedge port_clk or negedge rst_n) begin
                if (!rst_n) begin
                    idle <= 8'd0;
                end else if (word_target[channel] | substitute_turn[channel] | floor_write[channel]) begin
                    idle <= 8'd1;
                end else if (idle != 8'd255) begin
                    idle <= idle + 8'd1;
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    reg         word_event;
    reg  [2:0]  drop_event;
    reg         marker_event;
    reg  [2:0]  floor_event;
    reg  [2:0]  substitute_event;
    reg         stale_event;
    wire [16:0] drop_sum;
    wire [16:0] floor_sum;
    wire [16:0] substitute_sum;

    // Registered events keep the adders off the write decision
    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_event       <= 1'b0;
            drop_event       <= 3'd0;
            marker_event     <= 1'b0;
            floor_event      <= 3'd0;
            substitute_event <= 3'd0;
            stale_event      <= 1'b0;
        end else begin
            word_event       <= word_valid;
            drop_event       <= {2'd0, word_drop} + {2'd0, substitute_drop[0]} + {2'd0, substitute_drop[1]} + {2'd0, substitute_drop[2]} + {2'd0, substitute_drop[3]};
            marker_event     <= word_valid & word_marker;
            floor_event      <= {2'd0, floor_write[0]} + {2'd0, floor_write[1]} + {2'd0, floor_write[2]} + {2'd0, floor_write[3]};
            substitute_event <= {2'd0, substitute_turn[0]} + {2'd0, substitute_turn[1]} + {2'd0, substitute_turn[2]} + {2'd0, substitute_turn[3]};
            stale_event      <= word_stale;
        end
    end

    assign drop_sum       = {1'b0, count_drops} + {14'd0, drop_event};
    assign floor_sum      = {1'b0, count_floors} + {14'd0, floor_event};
    assign substitute_sum = {1'b0, count_substituted} + {14'd0, substitute_event};

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_words       <= 16'd0;
            count_drops       <= 16'd0;
            count_markers     <= 16'd0;
            count_floors      <= 16'd0;
            count_substituted <= 16'd0;
            count_stale       <= 16'd0;
        end else begin
            if (word_event & (count_words != 16'hFFFF)) begin
                count_words <= count_words + 16'd1;
            end

            if (drop_sum[16]) begin
                count_drops <= 16'hFFFF;
            end else begin
                count_drops <= drop_sum[15:0];
            end

            if (marker_event & (count_markers != 16'hFFFF)) begin
                count_markers <= count_markers + 16'd1;
            end

            if (floor_sum[16]) begin
                count_floors <= 16'hFFFF;
            end else begin
                count_floors <= floor_sum[15:0];
            end

            if (substitute_sum[16]) begin
                count_substituted <= 16'hFFFF;
            end else begin
                count_substituted <= substitute_sum[15:0];
            end

            if (stale_event & (count_stale != 16'hFFFF)) begin
                count_stale <= count_stale + 16'd1;
            end
        end
    end

endmodule
