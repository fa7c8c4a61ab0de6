// =============================================================================
// pep_port.v : one TDC port, receiver and four channel FIFOs
// =============================================================================
module pep_port (
    input  wire         port_clk,
    input  wire         port_rst_n,
    input  wire [9:0]   tdc_data,
    input  wire         tdc_valid,
    input  wire         shot,
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         rx_reset,
    input  wire [10:0]  late,
    input  wire [7:0]   floor_idle,
    input  wire [3:0]   rd_en,
    output wire [3:0]   rd_empty,
    output wire [127:0] rd_data,
    output wire [15:0]  count_words,
    output wire [15:0]  count_drops,
    output wire [15:0]  count_markers,
    output wire [15:0]  count_floors,
    output wire [15:0]  count_substituted,
    output wire [15:0]  count_stale,
    output wire         overflow,
    output wire         marker_missing,

    input  wire         bist_clear,
    input  wire         bist_select_data,
    input  wire         bist_select_clock,
    input  wire         bist_write,
    input  wire         bist_read,
    input  wire [7:0]   bist_address,
    input  wire [31:0]  bist_data,
    input  wire         bist_capture,
    input  wire [1:0]   bist_expected,
    output wire [3:0]   bist_report,
    output wire         receiver_held,
    output wire         port_active
);

    // -------------------------------------------------------------------------
    // Receiver reset
    // -------------------------------------------------------------------------

    wire        reset_request;
    wire        receiver_rst_n;

    pep_sync u_reset_sync (
        .clk   (port_clk),
        .rst_n (port_rst_n),
        .d     (rx_reset),
        .q     (reset_request)
    );

    // Test mode ignores the request because scan drives every reset from rst_n
    assign receiver_rst_n = port_rst_n & (test_mode | ~reset_request);
    assign receiver_held  = reset_request;

    // -------------------------------------------------------------------------
    // Static settings
    // -------------------------------------------------------------------------

    // LATE and FLOOR_IDLE are written only while the port is disabled or its
    // receiver is in reset, so they are static here. A port-domain copy keeps
    // the core register's long wire out of the receiver's own paths.
    reg  [10:0]  late_port;
    reg  [7:0]   floor_idle_port;

    always @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            late_port       <= 11'd0;
            floor_idle_port <= 8'd0;
        end else begin
            late_port       <= late;
            floor_idle_port <= floor_idle;
        end
    end

    // -------------------------------------------------------------------------
    // Receiver
    // -------------------------------------------------------------------------

    wire [3:0]   fifo_full;
    wire [3:0]   fifo_one_free;
    wire [3:0]   fifo_empty;
    wire [3:0]   fifo_write;
    wire [127:0] fifo_data;
    wire         dropped;
    wire [15:0]  port_words;
    wire [15:0]  port_drops;
    wire [15:0]  port_markers;
    wire [15:0]  port_floors;
    wire [15:0]  port_substituted;
    wire [15:0]  port_stale;

    pep_rx u_rx (
        .port_clk          (port_clk),
        .rst_n             (receiver_rst_n),
        .tdc_data          (tdc_data),
        .tdc_valid         (tdc_valid),
        .shot              (shot),
        .late              (late_port),
        .floor_idle        (floor_idle_port),
        .fifo_full         (fifo_full),
        .fifo_one_free     (fifo_one_free),
        .fifo_empty        (fifo_empty),
        .fifo_write        (fifo_write),
        .fifo_data         (fifo_data),
        .dropped           (dropped),
        .count_words       (port_words),
        .count_drops       (port_drops),
        .count_markers     (port_markers),
        .count_floors      (port_floors),
        .count_substituted (port_substituted),
        .count_stale       (port_stale)
    );

    // -------------------------------------------------------------------------
    // Channel FIFOs
    // -------------------------------------------------------------------------

    // The self-test clears both pointer sets while the receiver is held, so
    // the write side leaves the clear with nothing to change at any edge.
    wire         fifo_wr_rst_n = port_rst_n & ~bist_clear;
    wire         fifo_rd_rst_n = core_rst_n & ~bist_clear;

    genvar channel;

    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
            pep_fifo u_fifo (
                .wr_clk      (port_clk),
                .wr_rst_n    (fifo_wr_rst_n),
                .wr_en       (fifo_write[channel]),
                .wr_data     (fifo_data[32 * channel +: 32]),
                .wr_full     (fifo_full[channel]),
                .wr_one_free (fifo_one_free[channel]),
                .wr_empty    (fifo_empty[channel]),
                .rd_clk      (clk),
                .rd_rst_n    (fifo_rd_rst_n),
                .rd_en       (rd_en[channel]),
                .rd_empty    (rd_empty[channel]),
                .rd_data     (rd_data[32 * channel +: 32]),

                .test_mode         (test_mode),
                .bist_select_data  (bist_select_data),
                .bist_select_clock (bist_select_clock),
                .bist_write        (bist_write),
                .bist_read         (bist_read),
                .bist_address      (bist_address),
                .bist_data         (bist_data),
                .bist_capture      (bist_capture),
                .bist_rst_n        (core_rst_n),
                .bist_expected     (bist_expected),
                .bist_report       (bist_report[channel])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Overflow toggle
    // -------------------------------------------------------------------------

    reg         overflow_toggle;
    wire        overflow_seen;
    reg         overflow_last;
    reg         overflow_pulse;

    always @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            overflow_toggle <= 1'b0;
        end else if (dropped) begin
            overflow_toggle <= ~overflow_toggle;
        end
    end

    pep_sync u_overflow_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_seen)
    );

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            overflow_last  <= 1'b0;
            overflow_pulse <= 1'b0;
        end else begin
            overflow_last  <= overflow_seen;
            overflow_pulse <= overflow_seen ^ overflow_last;
        end
    end

    assign overflow = overflow_pulse;

    // -------------------------------------------------------------------------
    // Counter copy, port side
    // -------------------------------------------------------------------------

    reg         copy_request;
    reg  [95:0] copy_hold;
    wire        copy_acknowledge_seen;
    wire        copy_idle;

    assign copy_idle = (copy_acknowledge_seen == copy_request);

    always @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            copy_request <= 1'b0;
        end else if (copy_idle) begin
            copy_request <= ~copy_request;
        end
    end

    // Held from the request until the core acknowledges it. The TDC clock
    // domains take no clock gate (specification, section 12.2): gated
    // branches there moved the TDC inputs' setup time towards its budget.
    always @(posedge port_clk) begin
        if (copy_idle) begin
            copy_hold <= {port_stale, port_substituted, port_floors, port_markers, port_drops, port_words};
        end
    end

    // -------------------------------------------------------------------------
    // Counter copy, core side
    // -------------------------------------------------------------------------

    wire        copy_request_seen;
    wire        copy_new;
    wire        copy_core_clk;
    wire        core_in_reset;
    reg         copy_acknowledge;
    reg  [95:0] copy_core;

    pep_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (copy_request),
        .q     (copy_request_seen)
    );

    assign copy_new      = (copy_request_seen != copy_acknowledge);
    assign port_active   = copy_new;
    assign core_in_reset = !core_rst_n;

    // The acknowledge toggle stays on clk as a crossing source
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copy_acknowledge <= 1'b0;
        end else if (copy_new) begin
            copy_acknowledge <= copy_request_seen;
        end
    end

    pep_clock_gate u_copy_core_gate (
        .clk         (clk),
        .enable      (copy_new || core_in_reset),
        .test_enable (test_mode),
        .gated_clk   (copy_core_clk)
    );

    always @(posedge copy_core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            copy_core <= 96'd0;
        end else if (copy_new) begin
            copy_core <= copy_hold;
        end
    end

    pep_sync u_acknowledge_sync (
        .clk   (port_clk),
        .rst_n (port_rst_n),
        .d     (copy_acknowledge),
        .q     (copy_acknowledge_seen)
    );

    assign count_words       = copy_core[15:0];
    assign count_drops       = copy_core[31:16];
    assign count_markers     = copy_core[47:32];
    assign count_floors      = copy_core[63:48];
    assign count_substituted = copy_core[79:64];
    assign count_stale       = copy_core[95:80];

    // -------------------------------------------------------------------------
    // Marker missing
    // -------------------------------------------------------------------------

    reg  [15:0] substituted_last;
    reg         substituted_change;

    // Compared after the copy, so no port-domain bit feeds the compare
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            substituted_last   <= 16'd0;
            substituted_change <= 1'b0;
        end else begin
            substituted_last   <= count_substituted;
            substituted_change <= (count_substituted != substituted_last);
        end
    end

    assign marker_missing = substituted_change;

endmodule
