// =============================================================================
// pep_node_queue.v : merge node input queue with head and next registers
// =============================================================================
module pep_node_queue #(
    parameter DEPTH = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        push,
    input  wire [26:0] push_item,
    input  wire        pop,
    output reg         head_valid,
    output reg  [26:0] head,
    output reg         next_valid,
    output wire [26:0] following
);

    // Head and next are registers of their own. The rest of the queue is a
    // ring that is written at its write pointer and read at its read pointer,
    // so a pop only reloads the head and the next entry.
    localparam RING  = DEPTH - 2;
    localparam WIDTH = (RING > 8) ? 4 : (RING > 4) ? 3 : (RING > 2) ? 2 : 1;

    localparam [WIDTH-1:0] LAST = RING - 1;

    reg  [26:0]      ring [0:RING-1];
    reg  [WIDTH-1:0] write_index;
    reg  [WIDTH-1:0] read_index;
    reg  [WIDTH:0]   ring_count;
    reg  [26:0]      next;

    wire             ring_empty;
    wire             take;
    wire             ring_write;
    wire             ring_read;
    wire [26:0]      next_load;

    // -------------------------------------------------------------------------
    // Item that becomes the head when the head is taken or empty
    // -------------------------------------------------------------------------

    assign following  = next_valid ? next : push_item;
    assign ring_empty = (ring_count == {(WIDTH + 1){1'b0}});
    assign next_load  = ring_empty ? push_item : ring[read_index];
    assign take       = pop | ~head_valid;

    // -------------------------------------------------------------------------
    // Ring
    // -------------------------------------------------------------------------

    // Credits keep a free entry at the write index whenever an item arrives,
    // so the write does not wait for this cycle's pop.
    assign ring_write = push & next_valid & (~pop | ~ring_empty);
    assign ring_read  = pop & next_valid & ~ring_empty;

    // The ring is clocked only for a push
    wire ring_clk;

    pep_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (test_mode),
        .gated_clk   (ring_clk)
    );

    always @(posedge ring_clk) begin
        if (push) begin
            ring[write_index] <= push_item;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {WIDTH{1'b0}};
            read_index  <= {WIDTH{1'b0}};
            ring_count  <= {(WIDTH + 1){1'b0}};
        end else begin
            if (ring_write) begin
                write_index <= (write_index == LAST) ? {WIDTH{1'b0}} : write_index + 1'b1;
            end
            if (ring_read) begin
                read_index <= (read_index == LAST) ? {WIDTH{1'b0}} : read_index + 1'b1;
            end
            if (ring_write & ~ring_read) begin
                ring_count <= ring_count + 1'b1;
            end else if (ring_read & ~ring_write) begin
                ring_count <= ring_count - 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Head and next
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            head_valid <= (head_valid & ~pop) | next_valid | push;
            next_valid <= next_valid ? (~pop | ~ring_empty | push) : (head_valid & ~pop & push);
        end
    end

    // The gates open only while the register holds an item or one arrives,
    // from registers alone, so that the pop decision stays off the enables.
    // The loads that this skips land in an empty head or next, which its
    // valid bit keeps unread.
    wire head_clk;
    wire next_clk;

    pep_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_valid | push),
        .test_enable (test_mode),
        .gated_clk   (head_clk)
    );

    pep_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_valid | push),
        .test_enable (test_mode),
        .gated_clk   (next_clk)
    );

    always @(posedge head_clk) begin
        if (take) begin
            head <= following;
        end
    end

    always @(posedge next_clk) begin
        if (pop | ~next_valid) begin
            next <= next_load;
        end
    end

endmodule
