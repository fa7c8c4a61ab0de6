// =============================================================================
// pep_node.v : merge node, two queues, key compare, credits
// =============================================================================
module pep_node #(
    parameter DEPTH_A     = 4,
    parameter DEPTH_B     = 4,
    parameter OUT_CREDITS = 4,
    parameter ROOT        = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        a_valid,
    input  wire [26:0] a_item,
    output reg         a_credit,

    input  wire        b_valid,
    input  wire [26:0] b_item,
    output reg         b_credit,

    output reg         out_valid,
    output reg  [26:0] out_item,
    input  wire        out_credit,
    input  wire        out_ready
);

    // Item: [26:24] leaf, [23] floor, [22:21] tag, [20] not marker, [19:0] time

    // -------------------------------------------------------------------------
    // Key order
    // -------------------------------------------------------------------------

    // Less and equal over the 21 bits below the tag, as a balanced tree of
    // five levels with equal and zero padding above bit 20
    function [1:0] compare;
        input [20:0] x;
        input [20:0] y;
        reg   [31:0] greater;
        reg   [31:0] equal;
        integer      level;
        integer      index;
        begin
            greater = {11'd0, y & ~x};
            equal   = {11'h7FF, ~(x ^ y)};
            for (level = 16; level >= 1; level = level / 2) begin
                for (index = 0; index < level; index = index + 1) begin
                    greater[index] = greater[2 * index + 1] | (equal[2 * index + 1] & greater[2 * index]);
                    equal[index]   = equal[2 * index + 1] & equal[2 * index];
                end
            end
            compare = {greater[0], equal[0]};
        end
    endfunction

    // Tags modulo 4, then marker level, time, and an event ahead of a floor at
    // an equal key. Ties and tags two apart go to input A and B respectively.
    // Bit 0 of the result flags equal keys.
    function [1:0] order;
        input [23:0] a_key;
        input [23:0] b_key;
        reg   [1:0]  distance;
        reg   [1:0]  rest;
        begin
            distance = a_key[22:21] - b_key[22:21];
            rest     = compare(b_key[20:0], a_key[20:0]);
            order[1] = (distance == 2'd1) | (distance == 2'd2)
                     | ((distance == 2'd0) & (rest[1] | (rest[0] & ~b_key[23] & a_key[23])));
            order[0] = (distance == 2'd0) & rest[0];
        end
    endfunction

    function later;
        input [22:0] key;
        input [22:0] reference;
        reg   [1:0]  distance;
        reg   [1:0]  rest;
        begin
            distance = key[22:21] - reference[22:21];
            rest     = compare(reference[20:0], key[20:0]);
            later    = (distance == 2'd1) | (distance == 2'd2) | ((distance == 2'd0) & rest[1]);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Input queues
    // -------------------------------------------------------------------------

    wire        a_pop;
    wire        b_pop;
    wire        a_head_valid;
    wire        b_head_valid;
    wire        a_next_valid;
    wire        b_next_valid;
    wire [26:0] a_head;
    wire [26:0] b_head;
    wire [26:0] a_following;
    wire [26:0] b_following;

    pep_node_queue #(.DEPTH(DEPTH_A)) u_queue_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .push       (a_valid),
        .push_item  (a_item),
        .pop        (a_pop),
        .head_valid (a_head_valid),
        .head       (a_head),
        .next_valid (a_next_valid),
        .following  (a_following)
    );

    pep_node_queue #(.DEPTH(DEPTH_B)) u_queue_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .push       (b_valid),
        .push_item  (b_item),
        .pop        (b_pop),
        .head_valid (b_head_valid),
        .head       (b_head),
        .next_valid (b_next_valid),
        .following  (b_following)
    );

    // -------------------------------------------------------------------------
    // Select from registered decisions
    // -------------------------------------------------------------------------

    // The order of the two heads and whether each head is later than the last
    // item passed are computed a cycle ahead, from the items that can become
    // the heads, so the pop decision uses registers only.
    reg        select_b;
    reg        select_known;
    reg        heads_tied;
    reg        a_later;
    reg        b_later;
    reg        passed_valid;
    reg  [3:0] credit;

    wire       a_replaced;
    wire       b_replaced;
    wire       credit_ok;
    wire       ready;
    wire       winner_floor;
    wire       winner_later;
    wire       move;
    wire       a_change;
    wire       b_change;

    // A floor with an item behind it is dropped without a compare
    assign a_replaced   = a_head[23] & a_next_valid;
    assign b_replaced   = b_head[23] & b_next_valid;

    // The root waits on the dispatch's ready instead of credits, so its
    // counter is left without loads
    assign credit_ok    = (ROOT != 0) ? out_ready : (credit != 4'd0);

    assign ready        = a_head_valid & b_head_valid & ~a_replaced & ~b_replaced & select_known;
    assign winner_floor = select_b ? b_head[23] : a_head[23];
    assign winner_later = select_b ? b_later : a_later;

    // A floor goes up only when its key is later than the last item sent up,
    // and a floor that moves stays at the head of its queue
    assign move         = ready & credit_ok & (~winner_floor | winner_later);
    assign a_pop        = a_replaced | (move & ~select_b & ~a_head[23]);
    assign b_pop        = b_replaced | (move & select_b & ~b_head[23]);
    assign a_change     = a_pop | ~a_head_valid;
    assign b_change     = b_pop | ~b_head_valid;

    // -------------------------------------------------------------------------
    // Compares for the next cycle
    // -------------------------------------------------------------------------

    wire [23:0] b_reference;
    wire [1:0]  order_a;
    wire [1:0]  order_b;
    wire        a_later_now;
    wire        b_later_now;

    // A new A head meets the current B head, and the current A head meets the
    // new B head. Both heads changing at once costs a cycle without a move,
    // after which the current heads are compared.
    assign b_reference = (select_known | ~b_head_valid) ? b_following[23:0] : b_head[23:0];
    assign order_a     = order(a_following[23:0], b_head[23:0]);
    assign order_b     = order(a_head[23:0], b_reference);

    // A new head waits a cycle for its own compare with the last item passed
    assign a_later_now = ~passed_valid | later(a_head[22:0], out_item[22:0]);
    assign b_later_now = ~passed_valid | later(b_head[22:0], out_item[22:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_b     <= 1'b0;
            select_known <= 1'b0;
            heads_tied   <= 1'b0;
            a_later      <= 1'b0;
            b_later      <= 1'b0;
        end else begin
            select_known <= a_change ? ~b_change : (~b_change | select_known | ~b_head_valid);

            if (a_change) begin
                select_b   <= order_a[1];
                heads_tied <= order_a[0];
            end else if (b_change | ~select_known) begin
                select_b   <= order_b[1];
                heads_tied <= order_b[0];
            end

            // After a move the head left behind is later than the winner
            // unless the two keys are equal
            a_later <= move ? (select_b & ~heads_tied) : (~a_change & a_later_now);
            b_later <= move ? (~select_b & ~heads_tied) : (~b_change & b_later_now);
        end
    end

    // -------------------------------------------------------------------------
    // Output and credits
    // -------------------------------------------------------------------------

    // The output register also holds the last key passed. The root keeps
    // its item while the dispatch is not ready.
    wire output_held;

    assign output_held = (ROOT != 0) & out_valid & ~out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            passed_valid <= 1'b0;
            a_credit     <= 1'b0;
            b_credit     <= 1'b0;
            credit       <= OUT_CREDITS;
        end else begin
            out_valid <= move | output_held;
            a_credit  <= a_pop;
            b_credit  <= b_pop;
            if (out_credit & ~move) begin
                credit <= credit + 4'd1;
            end else if (move & ~out_credit) begin
                credit <= credit - 4'd1;
            end
            if (move) begin
                passed_valid <= 1'b1;
            end
        end
    end

    // A move needs both heads, so the gate opens on the two valid bits and
    // leaves the move itself as the load condition
    wire out_clk;

    pep_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (a_head_valid & b_head_valid),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (move) begin
            out_item <= select_b ? b_head : a_head;
        end
    end

endmodule
