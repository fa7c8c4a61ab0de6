// =============================================================================
// root_dispatch.sv : merge root and dispatch against a root mutant
// =============================================================================

// Root and dispatch as the merge connects them, with the original root or
// the mutant
module root_dispatch #(
    parameter MUTANT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        a_valid,
    input  wire [26:0] a_item,
    input  wire        b_valid,
    input  wire [26:0] b_item,
    input  wire        beam_a_busy,
    input  wire        beam_b_busy,
    output wire [55:0] seen
);

    wire        a_credit;
    wire        b_credit;
    wire        root_valid;
    wire [26:0] root_item;
    wire        root_ready;

    generate
        if (MUTANT) begin : g_mutant
            pep_node_mutant #(.DEPTH_A(4), .DEPTH_B(4), .OUT_CREDITS(4), .ROOT(1)) u_node (
                .clk        (clk),
                .rst_n      (rst_n),
                .test_mode  (test_mode),
                .a_valid    (a_valid),
                .a_item     (a_item),
                .a_credit   (a_credit),
                .b_valid    (b_valid),
                .b_item     (b_item),
                .b_credit   (b_credit),
                .out_valid  (root_valid),
                .out_item   (root_item),
                .out_credit (1'b0),
                .out_ready  (root_ready)
            );
        end else begin : g_original
            pep_node #(.DEPTH_A(4), .DEPTH_B(4), .OUT_CREDITS(4), .ROOT(1)) u_node (
                .clk        (clk),
                .rst_n      (rst_n),
                .test_mode  (test_mode),
                .a_valid    (a_valid),
                .a_item     (a_item),
                .a_credit   (a_credit),
                .b_valid    (b_valid),
                .b_item     (b_item),
                .b_credit   (b_credit),
                .out_valid  (root_valid),
                .out_item   (root_item),
                .out_credit (1'b0),
                .out_ready  (root_ready)
            );
        end
    endgenerate

    wire        ev_a_valid;
    wire        ev_a_marker;
    wire [1:0]  ev_a_channel;
    wire [1:0]  ev_a_tag;
    wire [19:0] ev_a_time;
    wire        ev_b_valid;
    wire        ev_b_marker;
    wire [1:0]  ev_b_channel;
    wire [1:0]  ev_b_tag;
    wire [19:0] ev_b_time;

    pep_dispatch u_dispatch (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .root_valid   (root_valid),
        .root_item    (root_item),
        .root_ready   (root_ready),
        .beam_a_busy  (beam_a_busy),
        .beam_b_busy  (beam_b_busy),
        .ev_a_valid   (ev_a_valid),
        .ev_a_marker  (ev_a_marker),
        .ev_a_channel (ev_a_channel),
        .ev_a_tag     (ev_a_tag),
        .ev_a_time    (ev_a_time),
        .ev_b_valid   (ev_b_valid),
        .ev_b_marker  (ev_b_marker),
        .ev_b_channel (ev_b_channel),
        .ev_b_tag     (ev_b_tag),
        .ev_b_time    (ev_b_time)
    );

    assign seen = {a_credit, b_credit, root_ready,
                   ev_a_valid, ev_a_marker, ev_a_channel, ev_a_tag, ev_a_time,
                   ev_b_valid, ev_b_marker, ev_b_channel, ev_b_tag, ev_b_time,
                   1'b0};

endmodule

// Both copies take the same inputs, and every output of the pair must agree
module root_dispatch_proof (
    input wire        rst_n,
    input wire        test_mode,
    input wire        a_valid,
    input wire [26:0] a_item,
    input wire        b_valid,
    input wire [26:0] b_item,
    input wire        beam_a_busy,
    input wire        beam_b_busy
);

    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    wire [55:0] original;
    wire [55:0] mutant;

    root_dispatch #(.MUTANT(0)) u_original (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .a_valid     (a_valid),
        .a_item      (a_item),
        .b_valid     (b_valid),
        .b_item      (b_item),
        .beam_a_busy (beam_a_busy),
        .beam_b_busy (beam_b_busy),
        .seen        (original)
    );

    root_dispatch #(.MUTANT(1)) u_mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .a_valid     (a_valid),
        .a_item      (a_item),
        .b_valid     (b_valid),
        .b_item      (b_item),
        .beam_a_busy (beam_a_busy),
        .beam_b_busy (beam_b_busy),
        .seen        (mutant)
    );

    always @(*)
        assert (original == mutant);

endmodule
