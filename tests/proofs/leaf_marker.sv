// =============================================================================
// leaf_marker.sv : leaf 1 against its word_marker mutant
// =============================================================================
// The receiver writes a floor with bit 19 clear and every other word with
// the floor flag clear (proof rx_words), and the FIFO returns the words
// written, so no word that the leaf reads has both bits set.
module leaf_marker (
    input wire        rst_n,
    input wire        cfg_rst_n,
    input wire        test_mode,
    input wire        fifo_empty,
    input wire [31:0] fifo_rd_data,
    input wire [1:0]  shot_tag,
    input wire        hold,
    input wire        gain_write,
    input wire        offset_write,
    input wire [15:0] reg_wdata,
    input wire        out_credit
);

    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    always @(*)
        assume (!(fifo_rd_data[20] & fifo_rd_data[19]));

    wire [55:0] original;
    wire [55:0] mutant;

    pep_leaf #(.LEAF(3'd1), .CREDITS(8)) u_original (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty),
        .fifo_rd_en   (original[0]),
        .fifo_rd_data (fifo_rd_data),
        .shot_tag     (shot_tag),
        .hold         (hold),
        .gain_write   (gain_write),
        .offset_write (offset_write),
        .reg_wdata    (reg_wdata),
        .gain         (original[9:1]),
        .offset       (original[25:10]),
        .out_valid    (original[26]),
        .out_item     (original[53:27]),
        .out_credit   (out_credit),
        .parity_error (original[54]),
        .tag_error    (original[55])
    );

    pep_leaf_mutant #(.LEAF(3'd1), .CREDITS(8)) u_mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty),
        .fifo_rd_en   (mutant[0]),
        .fifo_rd_data (fifo_rd_data),
        .shot_tag     (shot_tag),
        .hold         (hold),
        .gain_write   (gain_write),
        .offset_write (offset_write),
        .reg_wdata    (reg_wdata),
        .gain         (mutant[9:1]),
        .offset       (mutant[25:10]),
        .out_valid    (mutant[26]),
        .out_item     (mutant[53:27]),
        .out_credit   (out_credit),
        .parity_error (mutant[54]),
        .tag_error    (mutant[55])
    );

    always @(*)
        assert (original == mutant);

endmodule
