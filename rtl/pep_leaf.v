// =============================================================================
// pep_leaf.v : FIFO read-ahead, calibration and ordering key
// =============================================================================
module pep_leaf #(
    parameter [2:0] LEAF    = 3'd0,
    parameter       CREDITS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_rst_n,
    input  wire        test_mode,

    input  wire        fifo_empty,
    output wire        fifo_rd_en,
    input  wire [31:0] fifo_rd_data,

    input  wire [1:0]  shot_tag,
    input  wire        hold,

    input  wire        gain_write,
    input  wire        offset_write,
    input  wire [15:0] reg_wdata,
    output wire [8:0]  gain,
    output wire [15:0] offset,

    output reg         out_valid,
    output reg  [26:0] out_item,
    input  wire        out_credit,

    output reg         parity_error,
    output reg         tag_error
);

    // -------------------------------------------------------------------------
    // Calibration registers
    // -------------------------------------------------------------------------

    reg [8:0]  gain_value;
    reg [15:0] offset_value;

    // The gates also open while the reset is low, so that the reset is seen
    // by a clock edge as well, as in the ungated registers
    wire gain_clk;
    wire offset_clk;

    pep_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_write | ~cfg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (gain_clk)
    );

    pep_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (offset_write | ~cfg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (offset_clk)
    );

    always @(posedge gain_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            gain_value <= 9'd64;
        end else if (gain_write) begin
            gain_value <= reg_wdata[8:0];
        end
    end

    always @(posedge offset_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            offset_value <= 16'd0;
        end else if (offset_write) begin
            offset_value <= reg_wdata;
        end
    end

    assign gain   = gain_value;
    assign offset = offset_value;

    // -------------------------------------------------------------------------
    // Shot count and port hold, registered at the leaf
    // -------------------------------------------------------------------------

    reg [1:0] shot_now;
    reg       held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_now <= 2'd0;
            held     <= 1'b1;
        end else begin
            shot_now <= shot_tag;
            held     <= hold;
        end
    end

    // -------------------------------------------------------------------------
    // Credits and read-ahead
    // -------------------------------------------------------------------------

    reg  [3:0] credit;
    reg        discard_return;
    reg        capture_valid;
    reg        calibrate_valid;
    reg        sum_valid;
    reg        discarding;
    reg  [1:0] release_tag;
    reg        floor_sent;
    reg  [1:0] floor_sent_tag;
    reg        floor_sent_top;

    wire       accept;
    wire       discard;
    wire       floor_top;
    wire       floor_due;
    wire       floor_inject;
    wire [3:0] credit_returned;

    // A held or discarding leaf offers the end of the current frame while its
    // port can still send this shot's marker, and the shot's marker level once
    // a new shot has begun.
    assign floor_top    = held | (release_tag == shot_now);
    assign floor_due    = discarding & ~(floor_sent & (floor_sent_tag == shot_now) & (floor_sent_top == floor_top));
    assign floor_inject = floor_due & ~sum_valid & (credit != 4'd0);

    assign fifo_rd_en   = ~fifo_empty & (credit != 4'd0) & ~floor_inject;
    assign discard      = capture_valid & ~accept;

    // The credit of a discarded word comes back a cycle late, which keeps the
    // parity check out of the counter loop
    assign credit_returned = credit + {3'd0, out_credit} + {3'd0, discard_return};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit         <= CREDITS;
            discard_return <= 1'b0;
        end else begin
            discard_return <= discard;
            if (fifo_rd_en | floor_inject) begin
                credit <= credit_returned - 4'd1;
            end else begin
                credit <= credit_returned;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Capture at the SRAM pins
    // -------------------------------------------------------------------------

    // Bits 31:22 of the FIFO word are always zero and are not captured
    reg [21:0] capture_word;
    reg        read_pending;

    // Read data is at the pins in the cycle after rd_en
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_pending  <= fifo_rd_en;
            capture_valid <= read_pending;
        end
    end

    // Pipeline gates
    wire capture_clk;
    wire calibrate_clk;
    wire sum_clk;
    wire item_clk;

    // Each stage is clocked only behind a valid word, from the stage's own
    // valid register. The data that release 1.0 loaded in the other cycles
    // was never read.
    pep_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_word <= fifo_rd_data[21:0];
    end

    // -------------------------------------------------------------------------
    // Decode, parity and frame tag
    // -------------------------------------------------------------------------

    wire       word_floor;
    wire       word_marker;
    wire       parity_good;
    wire       resync_marker;
    reg  [1:0] frame_tag;

    assign word_floor    = capture_word[20];
    assign word_marker   = capture_word[19] & ~word_floor;
    assign parity_good   = ~^capture_word;
    assign resync_marker = word_marker & ~held & (release_tag != shot_now);
    assign accept        = parity_good & (~discarding | resync_marker);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarding     <= 1'b1;
            release_tag    <= 2'd0;
            frame_tag      <= 2'd0;
            floor_sent     <= 1'b0;
            floor_sent_tag <= 2'd0;
            floor_sent_top <= 1'b0;
            parity_error   <= 1'b0;
            tag_error      <= 1'b0;
        end else begin
            parity_error <= capture_valid & ~parity_good;
            tag_error    <= capture_valid & accept & word_marker & ~discarding & (shot_now != frame_tag + 2'd1);

            // Sampled from the input, so it equals shot_now one edge later
            if (held) begin
                release_tag <= shot_tag;
            end

            if (held & ~discarding) begin
                discarding <= 1'b1;
                floor_sent <= 1'b0;
            end else if (capture_valid & accept & discarding) begin
                discarding <= 1'b0;
                floor_sent <= 1'b0;
            end else if (floor_inject) begin
                floor_sent     <= 1'b1;
                floor_sent_tag <= shot_now;
                floor_sent_top <= floor_top;
            end

            if (capture_valid & accept & word_marker) begin
                frame_tag <= shot_now;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Calibration, stage 1: fine scaling and coarse plus offset
    // -------------------------------------------------------------------------

    reg        calibrate_floor;
    reg        calibrate_marker;
    reg [1:0]  calibrate_tag;
    reg [11:0] calibrate_scaled;
    reg [21:0] calibrate_base;
    wire [14:0] product;

    assign product = capture_word[5:0] * gain_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            calibrate_valid <= 1'b0;
        end else begin
            calibrate_valid <= capture_valid & accept;
        end
    end

    pep_clock_gate u_calibrate_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (test_mode),
        .gated_clk   (calibrate_clk)
    );

    always @(posedge calibrate_clk) begin
        calibrate_floor   <= word_floor;
        calibrate_marker  <= word_marker;
        calibrate_tag     <= word_marker ? shot_now : frame_tag;
        calibrate_scaled  <= product[14:3];
        calibrate_base    <= {2'b00, capture_word[16:6], 9'd0} + {{6{offset_value[15]}}, offset_value};
    end

    // -------------------------------------------------------------------------
    // Calibration, stage 2: sum
    // -------------------------------------------------------------------------

    reg        sum_floor;
    reg        sum_marker;
    reg [1:0]  sum_tag;
    reg [21:0] sum_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= calibrate_valid;
        end
    end

    pep_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (calibrate_valid),
        .test_enable (test_mode),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_floor  <= calibrate_floor;
        sum_marker <= calibrate_marker;
        sum_tag    <= calibrate_tag;
        sum_time   <= calibrate_base + {10'd0, calibrate_scaled};
    end

    // -------------------------------------------------------------------------
    // Clamp and key, or the leaf's own floor
    // -------------------------------------------------------------------------

    reg [19:0] clamped_time;

    always @(*) begin
        if (sum_marker | sum_time[21]) begin
            clamped_time = 20'd0;
        end else if (sum_time[20]) begin
            clamped_time = 20'hFFFFF;
        end else begin
            clamped_time = sum_time[19:0];
        end
    end

    // Item: leaf, floor flag, then the key {tag, not marker, time}
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= sum_valid | floor_inject;
        end
    end

    // A floor is injected only while the leaf discards
    pep_clock_gate u_item_gate (
        .clk         (clk),
        .enable      (sum_valid | discarding),
        .test_enable (test_mode),
        .gated_clk   (item_clk)
    );

    always @(posedge item_clk) begin
        if (floor_inject) begin
            out_item <= {LEAF, 1'b1, shot_now, floor_top, {20{floor_top}}};
        end else begin
            out_item <= {LEAF, sum_floor, sum_tag, ~sum_marker, clamped_time};
        end
    end

endmodule
