// =============================================================================
// pep_dispatch.v : root output to the beams, floors dropped
// =============================================================================
module pep_dispatch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        root_valid,
    input  wire [26:0] root_item,
    output reg         root_ready,
    input  wire        beam_a_busy,
    input  wire        beam_b_busy,
    output reg         ev_a_valid,
    output reg         ev_a_marker,
    output reg  [1:0]  ev_a_channel,
    output reg  [1:0]  ev_a_tag,
    output reg  [19:0] ev_a_time,
    output reg         ev_b_valid,
    output reg         ev_b_marker,
    output reg  [1:0]  ev_b_channel,
    output reg  [1:0]  ev_b_tag,
    output reg  [19:0] ev_b_time
);

    // Item: [26:24] leaf, [23] floor, [22:21] tag, [20] not marker, [19:0] time

    // -------------------------------------------------------------------------
    // Stage 1: drop floors, hold items of a busy beam
    // -------------------------------------------------------------------------

    reg        event_valid;
    reg [26:0] event_item;

    wire       deliver;
    wire       event_marker;
    wire       event_port;

    // The stage holds while root_ready is low, and the root keeps its
    // output register meanwhile
    assign deliver      = event_valid & root_ready;
    assign event_marker = ~event_item[20];
    assign event_port   = event_item[26];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else if (root_ready) begin
            event_valid <= root_valid & ~root_item[23];
        end
    end

    always @(posedge clk) begin
        if (root_ready) begin
            event_item <= root_item;
        end
    end

    // -------------------------------------------------------------------------
    // Busy beams and marker sets
    // -------------------------------------------------------------------------

    // A busy beam takes no item. Its markers would close a frame that the
    // finder cannot take yet, and its events would be binned before the
    // recentred window is loaded. The beam raises frame_busy two cycles
    // after it takes the marker that completes a set, so the sets are
    // tracked here like the beam does, and the items right behind a
    // complete set are held until frame_busy is seen.
    wire [1:0] set_done;
    wire [1:0] blocked;
    wire [1:0] beam_busy;
    wire [3:0] channel_bit;

    assign channel_bit = 4'b0001 << event_item[25:24];
    assign beam_busy   = {beam_b_busy, beam_a_busy};

    genvar beam;

    generate
        for (beam = 0; beam < 2; beam = beam + 1) begin : g_beam
            reg  [3:0] mask;
            reg  [1:0] tag;
            reg  [1:0] recent;
            wire       marker_sent;
            wire       restart;
            wire [3:0] mask_next;

            assign marker_sent    = deliver & event_marker & (event_port == beam);
            assign restart        = (mask != 4'd0) & (event_item[22:21] != tag);
            assign mask_next      = mask | channel_bit;
            assign set_done[beam] = marker_sent & ~restart & (mask_next == 4'hF);

            // Blocked in the next cycle
            assign blocked[beam]  = beam_busy[beam] | set_done[beam] | (recent != 2'd0);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    mask   <= 4'd0;
                    tag    <= 2'd0;
                    recent <= 2'd0;
                end else begin
                    recent <= {recent[0], set_done[beam]};
                    if (marker_sent) begin
                        tag <= event_item[22:21];
                        if (restart) begin
                            mask <= channel_bit;
                        end else if (set_done[beam]) begin
                            mask <= 4'd0;
                        end else begin
                            mask <= mask_next;
                        end
                    end
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Ready to the root
    // -------------------------------------------------------------------------

    // Registered, so the root's move starts from a flip-flop. The item in
    // stage 1 in the next cycle is the held one or the root's output.
    wire next_valid;
    wire next_port;

    assign next_valid = root_ready ? (root_valid & ~root_item[23]) : event_valid;
    assign next_port  = root_ready ? root_item[26] : event_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_ready <= 1'b1;
        end else begin
            root_ready <= ~(next_valid & blocked[next_port]);
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: split by port
    // -------------------------------------------------------------------------

    // Leaf bit 2 is the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_a_valid <= 1'b0;
            ev_b_valid <= 1'b0;
        end else begin
            ev_a_valid <= deliver & ~event_port;
            ev_b_valid <= deliver & event_port;
        end
    end

    // Each beam sees its own items only, so the other beam's inputs stay still
    wire       deliver_a;
    wire       deliver_b;
    wire       ev_a_clk;
    wire       ev_b_clk;

    assign deliver_a = deliver & ~event_port;
    assign deliver_b = deliver & event_port;

    pep_clock_gate u_ev_a_gate (
        .clk         (clk),
        .enable      (deliver_a),
        .test_enable (test_mode),
        .gated_clk   (ev_a_clk)
    );

    always @(posedge ev_a_clk) begin
        if (deliver_a) begin
            ev_a_marker  <= event_marker;
            ev_a_channel <= event_item[25:24];
            ev_a_tag     <= event_item[22:21];
            ev_a_time    <= event_item[19:0];
        end
    end

    pep_clock_gate u_ev_b_gate (
        .clk         (clk),
        .enable      (deliver_b),
        .test_enable (test_mode),
        .gated_clk   (ev_b_clk)
    );

    always @(posedge ev_b_clk) begin
        if (deliver_b) begin
            ev_b_marker  <= event_marker;
            ev_b_channel <= event_item[25:24];
            ev_b_tag     <= event_item[22:21];
            ev_b_time    <= event_item[19:0];
        end
    end

endmodule
