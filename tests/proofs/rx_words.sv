// =============================================================================
// rx_words.sv : no FIFO word of the receiver is both a floor and a marker
// =============================================================================
module rx_words (
    input wire         rst_n,
    input wire [9:0]   tdc_data,
    input wire         tdc_valid,
    input wire         shot,
    input wire [10:0]  late,
    input wire [7:0]   floor_idle,
    input wire [3:0]   fifo_full,
    input wire [3:0]   fifo_one_free,
    input wire [3:0]   fifo_empty
);

    reg port_clk = 1'b0;

    always @($global_clock)
        port_clk <= !port_clk;

    wire [3:0]   fifo_write;
    wire [127:0] fifo_data;

    pep_rx u_rx (
        .port_clk          (port_clk),
        .rst_n             (rst_n),
        .tdc_data          (tdc_data),
        .tdc_valid         (tdc_valid),
        .shot              (shot),
        .late              (late),
        .floor_idle        (floor_idle),
        .fifo_full         (fifo_full),
        .fifo_one_free     (fifo_one_free),
        .fifo_empty        (fifo_empty),
        .fifo_write        (fifo_write),
        .fifo_data         (fifo_data),
        .dropped           (),
        .count_words       (),
        .count_drops       (),
        .count_markers     (),
        .count_floors      (),
        .count_substituted (),
        .count_stale       ()
    );

    genvar channel;

    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
            always @(*)
                if (fifo_write[channel])
`ifdef BAD
                    assert (!fifo_data[32 * channel + 20]);
`else
                    assert (!(fifo_data[32 * channel + 20] & fifo_data[32 * channel + 19]));
`endif
        end
    endgenerate

endmodule
