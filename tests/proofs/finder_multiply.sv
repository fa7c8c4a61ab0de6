// =============================================================================
// finder_multiply.sv : pep_finder against its multiply gate mutant
// =============================================================================
// The mutant stops the multiply clock while the multiplier still holds ones
// and the multiplicand is zero. No scan leaves that state, because a scan
// shifts the multiplier out in eight of its nine steps. A reset in mid-scan,
// or one asserted at the edge that takes scan_start, leaves it only if it
// ends within nine clock edges. The beam's reset is longer (100 ns of rst_n
// is 14 core clock edges, the core pipeline reset one SPI frame), so the
// proof assumes 14 edges. In test mode the gate is open.
module finder_multiply (
    input wire        rst_n,
    input wire        test_mode,
    input wire        frame_close,
    input wire        scan_start,
    input wire        scan_bank,
    input wire [15:0] frame_background,
    input wire [7:0]  thr_scale,
    input wire [15:0] thr_offset,
    input wire        record_busy,
    input wire [15:0] finder_low,
    input wire [15:0] finder_high
);

    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // Rising clock edges while rst_n is low
    reg       previous_rst_n = 1'b0;
    reg       previous_clk   = 1'b0;
    reg [3:0] reset_edges    = 4'd0;

    always @($global_clock) begin
        previous_rst_n <= rst_n;
        previous_clk   <= clk;
        if (rst_n)
            reset_edges <= 4'd0;
        else if (clk && !previous_clk && reset_edges != 4'd14)
            reset_edges <= reset_edges + 4'd1;
    end

    // scan_start is the histogram's address_start, reset by the same rst_n
    always @(*) begin
        if (rst_n && !previous_rst_n)
            assume (reset_edges == 4'd14);
        if (!rst_n)
            assume (!scan_start);
    end

    wire [149:0] original;
    wire [149:0] mutant;
    wire [59:0]  original_multiply;
    wire [59:0]  mutant_multiply;

    pep_finder u_original (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .frame_close (frame_close),
        .scan_start (scan_start), .scan_bank (scan_bank), .frame_background (frame_background),
        .thr_scale (thr_scale), .thr_offset (thr_offset), .record_busy (record_busy),
        .finder_read (original[0]), .finder_clear (original[1]), .finder_all (original[2]),
        .finder_bank (original[3]), .finder_address (original[10:4]), .finder_low (finder_low),
        .finder_high (finder_high), .clear_done (original[11]), .busy (original[12]),
        .list_done (original[13]), .threshold (original[29:14]), .list_valid (original[31:30]),
        .list_bin (original[47:32]), .list_count (original[79:48]), .list_difference (original[113:80]),
        .list_sum (original[149:114]),
        .multiplier (original_multiply[7:0]), .multiplicand (original_multiply[31:8]),
        .product (original_multiply[55:32]), .multiply_step (original_multiply[59:56])
    );

    pep_finder_mutant u_mutant (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .frame_close (frame_close),
        .scan_start (scan_start), .scan_bank (scan_bank), .frame_background (frame_background),
        .thr_scale (thr_scale), .thr_offset (thr_offset), .record_busy (record_busy),
        .finder_read (mutant[0]), .finder_clear (mutant[1]), .finder_all (mutant[2]),
        .finder_bank (mutant[3]), .finder_address (mutant[10:4]), .finder_low (finder_low),
        .finder_high (finder_high), .clear_done (mutant[11]), .busy (mutant[12]),
        .list_done (mutant[13]), .threshold (mutant[29:14]), .list_valid (mutant[31:30]),
        .list_bin (mutant[47:32]), .list_count (mutant[79:48]), .list_difference (mutant[113:80]),
        .list_sum (mutant[149:114]),
        .multiplier (mutant_multiply[7:0]), .multiplicand (mutant_multiply[31:8]),
        .product (mutant_multiply[55:32]), .multiply_step (mutant_multiply[59:56])
    );

    // Every register that the gated clock drives, and every output
    always @(*) begin
        assert (original == mutant);
        assert (original_multiply == mutant_multiply);
    end

endmodule
