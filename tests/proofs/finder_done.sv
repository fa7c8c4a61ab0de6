// =============================================================================
// finder_done.sv : pep_finder against its list_done reset mutant
// =============================================================================
// pep_record, the only load of list_done, is reset by the same rst_n, so
// the finders' outputs need to agree only while rst_n is high.
module finder_done (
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

    // The beam's rst_n is the core pipeline reset, released through a
    // synchronizer, so a rising clk edge passes while it is low
    reg previous_rst_n = 1'b0;
    reg low_phase      = 1'b0;
    reg edge_in_reset  = 1'b0;

    always @($global_clock) begin
        previous_rst_n <= rst_n;
        if (rst_n) begin
            low_phase     <= 1'b0;
            edge_in_reset <= 1'b0;
        end else begin
            if (!clk)
                low_phase <= 1'b1;
            if (clk && low_phase)
                edge_in_reset <= 1'b1;
        end
    end

    always @(*)
        if (rst_n && !previous_rst_n)
            assume (edge_in_reset);

    wire [149:0] original;
    wire [149:0] mutant;

    pep_finder #(.CANDIDATES(2)) u_original (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .frame_close (frame_close),
        .scan_start (scan_start), .scan_bank (scan_bank), .frame_background (frame_background),
        .thr_scale (thr_scale), .thr_offset (thr_offset), .record_busy (record_busy),
        .finder_read (original[0]), .finder_clear (original[1]), .finder_all (original[2]),
        .finder_bank (original[3]), .finder_address (original[10:4]), .finder_low (finder_low),
        .finder_high (finder_high), .clear_done (original[11]), .busy (original[12]),
        .list_done (original[13]), .threshold (original[29:14]), .list_valid (original[31:30]),
        .list_bin (original[47:32]), .list_count (original[79:48]), .list_difference (original[113:80]),
        .list_sum (original[149:114])
    );

    pep_finder_mutant #(.CANDIDATES(2)) u_mutant (
        .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .frame_close (frame_close),
        .scan_start (scan_start), .scan_bank (scan_bank), .frame_background (frame_background),
        .thr_scale (thr_scale), .thr_offset (thr_offset), .record_busy (record_busy),
        .finder_read (mutant[0]), .finder_clear (mutant[1]), .finder_all (mutant[2]),
        .finder_bank (mutant[3]), .finder_address (mutant[10:4]), .finder_low (finder_low),
        .finder_high (finder_high), .clear_done (mutant[11]), .busy (mutant[12]),
        .list_done (mutant[13]), .threshold (mutant[29:14]), .list_valid (mutant[31:30]),
        .list_bin (mutant[47:32]), .list_count (mutant[79:48]), .list_difference (mutant[113:80]),
        .list_sum (mutant[149:114])
    );

    always @(*)
        if (rst_n)
            assert (original == mutant);

endmodule
