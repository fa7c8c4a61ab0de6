// =============================================================================
// mbist_position.sv : beam self-test controller against its mutant 15
// =============================================================================
// Both copies take the same inputs. The address and data outputs need to
// agree only where a bank port reads them, which is with select_data high
// and that port enabled, the data in a write alone. mbist_pins shows that
// the beam around the controller then drives every pin and macro alike.
module mbist_position (
    input wire        rst_n,
    input wire        test_mode,
    input wire        control_write,
    input wire [1:0]  control_data,
    input wire [2:0]  read_select,
    input wire        pipeline_held,
    input wire [1:0]  receiver_reset,
    input wire [1:0]  receiver_held,
    input wire [1:0]  port_active,
    input wire [31:0] read_data_a,
    input wire [31:0] read_data_b,
    input wire [1:0]  local_report
);

    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    wire [15:0] original_read_value;
    wire        original_hold;
    wire        original_clear;
    wire        original_select_data;
    wire        original_select_clock;
    wire        original_test_a_en;
    wire        original_test_a_write;
    wire        original_test_b_en;
    wire        original_test_b_write;
    wire [7:0]  original_test_address;
    wire [15:0] original_test_data;
    wire        original_capture;
    wire [1:0]  original_expected_bits;
    wire        original_failed;

    wire [15:0] mutant_read_value;
    wire        mutant_hold;
    wire        mutant_clear;
    wire        mutant_select_data;
    wire        mutant_select_clock;
    wire        mutant_test_a_en;
    wire        mutant_test_a_write;
    wire        mutant_test_b_en;
    wire        mutant_test_b_write;
    wire [7:0]  mutant_test_address;
    wire [15:0] mutant_test_data;
    wire        mutant_capture;
    wire [1:0]  mutant_expected_bits;
    wire        mutant_failed;

    pep_mbist_original u_original (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .control_write  (control_write),
        .control_data   (control_data),
        .read_select    (read_select),
        .read_value     (original_read_value),
        .pipeline_held  (pipeline_held),
        .receiver_reset (receiver_reset),
        .receiver_held  (receiver_held),
        .port_active    (port_active),
        .hold           (original_hold),
        .clear          (original_clear),
        .select_data    (original_select_data),
        .select_clock   (original_select_clock),
        .test_a_en      (original_test_a_en),
        .test_a_write   (original_test_a_write),
        .test_b_en      (original_test_b_en),
        .test_b_write   (original_test_b_write),
        .test_address   (original_test_address),
        .test_data      (original_test_data),
        .capture        (original_capture),
        .read_data_a    (read_data_a),
        .read_data_b    (read_data_b),
        .expected_bits  (original_expected_bits),
        .local_report   (local_report),
        .failed         (original_failed)
    );

`ifdef BAD
    pep_mbist_bad u_mutant (
`else
    pep_mbist_mutant u_mutant (
`endif
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .control_write  (control_write),
        .control_data   (control_data),
        .read_select    (read_select),
        .read_value     (mutant_read_value),
        .pipeline_held  (pipeline_held),
        .receiver_reset (receiver_reset),
        .receiver_held  (receiver_held),
        .port_active    (port_active),
        .hold           (mutant_hold),
        .clear          (mutant_clear),
        .select_data    (mutant_select_data),
        .select_clock   (mutant_select_clock),
        .test_a_en      (mutant_test_a_en),
        .test_a_write   (mutant_test_a_write),
        .test_b_en      (mutant_test_b_en),
        .test_b_write   (mutant_test_b_write),
        .test_address   (mutant_test_address),
        .test_data      (mutant_test_data),
        .capture        (mutant_capture),
        .read_data_a    (read_data_a),
        .read_data_b    (read_data_b),
        .expected_bits  (mutant_expected_bits),
        .local_report   (local_report),
        .failed         (mutant_failed)
    );

    wire address_read = original_select_data & (original_test_a_en | original_test_b_en);
    wire data_read    = original_select_data & ((original_test_a_en & original_test_a_write) |
                                                (original_test_b_en & original_test_b_write));

    always @(*) begin
        assert (original_read_value == mutant_read_value);
        assert (original_hold == mutant_hold);
        assert (original_clear == mutant_clear);
        assert (original_select_data == mutant_select_data);
        assert (original_select_clock == mutant_select_clock);
        assert (original_test_a_en == mutant_test_a_en);
        assert (original_test_a_write == mutant_test_a_write);
        assert (original_test_b_en == mutant_test_b_en);
        assert (original_test_b_write == mutant_test_b_write);
        assert (original_capture == mutant_capture);
        assert (original_expected_bits == mutant_expected_bits);
        assert (original_failed == mutant_failed);
        if (address_read)
            assert (original_test_address == mutant_test_address);
        if (data_read)
            assert (original_test_data == mutant_test_data);
    end

endmodule
