// =============================================================================
// pep_finder.v : bank scan, bank clear and threshold
// =============================================================================
module pep_finder #(
    parameter CANDIDATES = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,

    input  wire                     frame_close,
    input  wire                     scan_start,
    input  wire                     scan_bank,
    input  wire [15:0]              frame_background,
    input  wire [7:0]               thr_scale,
    input  wire [15:0]              thr_offset,
    input  wire                     record_busy,

    output wire                     finder_read,
    output wire                     finder_clear,
    output wire                     finder_all,
    output reg                      finder_bank,
    output reg  [6:0]               finder_address,
    input  wire [15:0]              finder_low,
    input  wire [15:0]              finder_high,

    output reg                      clear_done,
    output wire                     busy,
    output reg                      list_done,
    output reg  [15:0]              threshold,

    output wire [CANDIDATES-1:0]    list_valid,
    output wire [8*CANDIDATES-1:0]  list_bin,
    output wire [16*CANDIDATES-1:0] list_count,
    output wire [17*CANDIDATES-1:0] list_difference,
    output wire [18*CANDIDATES-1:0] list_sum
);

    // ------------------------------------------------------------------------
    // Scan and clear sequence
    // ------------------------------------------------------------------------
    localparam CLEAR_ALL = 2'd0;
    localparam IDLE      = 2'd1;
    localparam SCAN      = 2'd2;
    localparam CLEAR     = 2'd3;

    reg  [1:0]  state;
    reg         pending;
    reg  [6:0]  address_delayed;
    reg  [6:0]  read_pair;

    wire        last_address = (finder_address == 7'd127);

    // The delayed addresses follow the sequence by two edges after it stops.
    // The clock also runs in reset, because a simulation whose reset is low
    // from the start sees no reset edge.
    wire        sequence_clk;

    pep_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      ((state != IDLE) | scan_start | frame_close | ~rst_n
                      | (address_delayed != finder_address)
                      | (read_pair != address_delayed)),
        .test_enable (test_mode),
        .gated_clk   (sequence_clk)
    );

    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= CLEAR_ALL;
            finder_address <= 7'd0;
            finder_bank    <= 1'b0;
            pending        <= 1'b0;
            clear_done     <= 1'b0;
        end else begin
            if (frame_close)
                pending <= 1'b1;
            else if (scan_start)
                pending <= 1'b0;

            case (state)
                CLEAR_ALL: begin
                    finder_address <= finder_address + 7'd1;
                    if (last_address) begin
                        state      <= IDLE;
                        clear_done <= 1'b1;
                    end
                end
                IDLE: begin
                    if (scan_start) begin
                        state       <= SCAN;
                        finder_bank <= scan_bank;
                    end
                end
                SCAN: begin
                    finder_address <= finder_address + 7'd1;
                    if (last_address)
                        state <= CLEAR;
                end
                default: begin
                    finder_address <= finder_address + 7'd1;
                    if (last_address)
                        state <= IDLE;
                end
            endcase
        end
    end

    assign finder_read  = (state == SCAN);
    assign finder_clear = (state == CLEAR) | (state == CLEAR_ALL);
    assign finder_all   = (state == CLEAR_ALL);
    assign busy         = pending | (state != IDLE) | record_busy;

    // ------------------------------------------------------------------------
    // Read data timing
    // ------------------------------------------------------------------------
    // A pair read on one edge sits in the capture registers two edges later.
    // One more step with zero counts tests bin 255 against the bin above it.
    reg         read_delayed;
    reg         read_valid;
    reg         flush;
    reg         flush_delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delayed  <= 1'b0;
            read_valid    <= 1'b0;
            flush         <= 1'b0;
            flush_delayed <= 1'b0;
            list_done     <= 1'b0;
        end else begin
            read_delayed  <= finder_read;
            read_valid    <= read_delayed;
            flush         <= read_valid & (read_pair == 7'd127);
            flush_delayed <= flush;
            list_done     <= flush_delayed;
        end
    end

    always @(posedge sequence_clk) begin
        address_delayed <= finder_address;
        read_pair       <= address_delayed;
    end

    // ------------------------------------------------------------------------
    // Gated list clock
    // ------------------------------------------------------------------------
    wire        list_clk;

    pep_clock_gate u_list_gate (
        .clk         (clk),
        .enable      (state != IDLE),
        .test_enable (test_mode),
        .gated_clk   (list_clk)
    );

    pep_candidates #(
        .CANDIDATES (CANDIDATES)
    ) u_candidates (
        .clk             (list_clk),
        .rst_n           (rst_n),
        .start           (finder_read & (finder_address == 7'd0)),
        .step_valid      (read_valid | flush),
        .step_pair       (flush ? 8'd128 : {1'b0, read_pair}),
        .step_low        (flush ? 16'd0 : finder_low),
        .step_high       (flush ? 16'd0 : finder_high),
        .list_valid      (list_valid),
        .list_bin        (list_bin),
        .list_count      (list_count),
        .list_difference (list_difference),
        .list_sum        (list_sum)
    );

    // ------------------------------------------------------------------------
    // Threshold
    // ------------------------------------------------------------------------
    // Shift-and-add over eight cycles of the scan, long before any candidate
    // is compared with it.
    reg  [23:0] product;
    reg  [23:0] multiplicand;
    reg  [7:0]  multiplier;
    reg  [3:0]  multiply_step;

    wire [16:0] threshold_sum = {1'b0, product[23:8]} + {1'b0, thr_offset};

    // The product holds once the multiplier has shifted out, and the
    // multiplicand once it has shifted to zero, so the clock stops only when
    // no register of the multiply would change.
    wire        multiply_clk;

    pep_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (scan_start | (multiply_step != 4'd0) | ~rst_n
                      | (multiplier != 8'd0) | (multiplicand != 24'd0)),
        .test_enable (test_mode),
        .gated_clk   (multiply_clk)
    );

    always @(posedge multiply_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_step <= 4'd0;
            threshold     <= 16'd0;
        end else begin
            if (scan_start)
                multiply_step <= 4'd9;
            else if (multiply_step != 4'd0)
                multiply_step <= multiply_step - 4'd1;

            if (multiply_step == 4'd1)
                threshold <= threshold_sum[15:0] | {16{threshold_sum[16]}};
        end
    end

    always @(posedge multiply_clk) begin
        if (scan_start) begin
            product      <= 24'd0;
            multiplicand <= {8'd0, frame_background};
            multiplier   <= thr_scale;
        end else begin
            if (multiplier[0])
                product <= product + multiplicand;
            multiplicand <= {multiplicand[22:0], 1'b0};
            multiplier   <= {1'b0, multiplier[7:1]};
        end
    end

endmodule
