// =============================================================================
// pep_core.v : chip core inside the pad ring
// =============================================================================
module pep_core (
    input  wire [9:0] tdc_a_data,
    input  wire       tdc_a_valid,
    input  wire       tdc_a_clk,
    input  wire [9:0] tdc_b_data,
    input  wire       tdc_b_valid,
    input  wire       tdc_b_clk,
    output wire [3:0] out_data,
    output wire       out_valid,
    output wire       out_clk,
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    input  wire       clk,
    input  wire       rst_n,
    input  wire       shot,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [1:0] scan_in,
    output wire [1:0] scan_out,
    output wire       status
);

    // Clocks and resets
    wire         port_a_clk;
    wire         port_b_clk;
    wire         sck;
    wire         core_rst_n;
    wire         port_a_rst_n;
    wire         port_b_rst_n;
    wire         spi_rst_n;
    wire         pipeline_request_n;
    wire         pipeline_rst_n;
    wire [15:0]  shot_count;

    // Global registers
    wire [3:0]   control;
    wire [2:0]   reset_request;
    wire [10:0]  late;
    wire [7:0]   floor_idle;
    wire [15:0]  stop_timeout;
    wire [15:0]  event_rate;
    wire [7:0]   event_burst;

    // FIFO read side
    wire [3:0]   port_a_rd_en;
    wire [3:0]   port_a_rd_empty;
    wire [127:0] port_a_rd_data;
    wire [3:0]   port_b_rd_en;
    wire [3:0]   port_b_rd_empty;
    wire [127:0] port_b_rd_data;

    // Port counters and flags
    wire [15:0]  port_a_words;
    wire [15:0]  port_a_drops;
    wire [15:0]  port_a_markers;
    wire [15:0]  port_a_floors;
    wire [15:0]  port_a_substituted;
    wire [15:0]  port_a_stale;
    wire [15:0]  port_b_words;
    wire [15:0]  port_b_drops;
    wire [15:0]  port_b_markers;
    wire [15:0]  port_b_floors;
    wire [15:0]  port_b_substituted;
    wire [15:0]  port_b_stale;
    wire         port_a_overflow;
    wire         port_b_overflow;
    wire         port_a_marker_missing;
    wire         port_b_marker_missing;
    wire         parity_error;
    wire         tag_error;
    wire [1:0]   port_stopped;

    // Self-test
    wire         bist_control_write;
    wire [1:0]   bist_control_data;
    wire [2:0]   bist_read_select;
    wire [15:0]  bist_read_value;
    wire         bist_hold;
    wire         bist_clear;
    wire         bist_select_data;
    wire         bist_select_clock;
    wire         bist_write_en;
    wire         bist_read_en;
    wire [7:0]   bist_address;
    wire [31:0]  bist_data;
    wire         bist_capture;
    wire         bist_failed;
    wire [1:0]   bist_expected;
    wire [7:0]   bist_report;
    wire         port_a_receiver_held;
    wire         port_b_receiver_held;
    wire         port_a_active;
    wire         port_b_active;

    // Merge to beams
    wire         ev_a_valid;
    wire         ev_a_marker;
    wire [1:0]   ev_a_channel;
    wire [1:0]   ev_a_tag;
    wire [19:0]  ev_a_time;
    wire         ev_b_valid;
    wire         ev_b_marker;
    wire [1:0]   ev_b_channel;
    wire [1:0]   ev_b_tag;
    wire [19:0]  ev_b_time;
    wire         beam_a_busy;
    wire         beam_b_busy;
    wire [1:0]   beam_scan_out;

    // Beams to output
    wire         hit_a_valid;
    wire [7:0]   hit_a_bin;
    wire [19:0]  hit_a_time;
    wire         hit_b_valid;
    wire [7:0]   hit_b_bin;
    wire [19:0]  hit_b_time;
    wire         rec_a_valid;
    wire [15:0]  rec_a_data;
    wire         rec_a_last;
    wire         rec_a_ready;
    wire         rec_b_valid;
    wire [15:0]  rec_b_data;
    wire         rec_b_last;
    wire         rec_b_ready;
    wire         frame_a_error;
    wire         frame_b_error;

    // SPI handshake
    wire         request_toggle;
    wire         request_write;
    wire [6:0]   request_address;
    wire [15:0]  request_wdata;
    wire         response_toggle;
    wire [15:0]  response_data;

    // Register bus
    wire         merge_reg_valid;
    wire         merge_reg_write;
    wire [3:0]   merge_reg_addr;
    wire [15:0]  merge_reg_wdata;
    wire [15:0]  merge_reg_rdata;
    wire         beam_a_reg_valid;
    wire         beam_a_reg_write;
    wire [3:0]   beam_a_reg_addr;
    wire [15:0]  beam_a_reg_wdata;
    wire [15:0]  beam_a_reg_rdata;
    wire         beam_b_reg_valid;
    wire         beam_b_reg_write;
    wire [3:0]   beam_b_reg_addr;
    wire [15:0]  beam_b_reg_wdata;
    wire [15:0]  beam_b_reg_rdata;
    wire         out_reg_valid;
    wire         out_reg_write;
    wire [3:0]   out_reg_addr;
    wire [15:0]  out_reg_rdata;

    // -------------------------------------------------------------------------
    // Clocking and resets
    // -------------------------------------------------------------------------

    pep_clocking u_clocking (
        .clk          (clk),
        .tdc_a_clk_in (tdc_a_clk),
        .tdc_b_clk_in (tdc_b_clk),
        .spi_sck_in   (spi_sck),
        .rst_n_in     (rst_n),
        .shot_in      (shot),
        .spi_cs_n_in  (spi_cs_n),
        .test_mode    (test_mode),
        .tdc_a_clk    (port_a_clk),
        .tdc_b_clk    (port_b_clk),
        .spi_sck      (sck),
        .core_rst_n   (core_rst_n),
        .tdc_a_rst_n  (port_a_rst_n),
        .tdc_b_rst_n  (port_b_rst_n),
        .spi_rst_n    (spi_rst_n),
        .shot_count   (shot_count)
    );

    // Core pipeline reset, chip reset or RESET[0]. The register bit is masked
    // in test mode so that scan shift cannot reset the pipeline.
    // A running self-test holds the pipeline whatever RESET[0] does.
    assign pipeline_request_n = core_rst_n && !(reset_request[0] && !test_mode) && !bist_hold;

    pep_reset_sync u_pipeline_reset (
        .clk        (clk),
        .rst_n      (pipeline_request_n),
        .test_mode  (test_mode),
        .rst_sync_n (pipeline_rst_n)
    );

    // -------------------------------------------------------------------------
    // TDC ports
    // -------------------------------------------------------------------------

    pep_port u_port_a (
        .port_clk          (port_a_clk),
        .port_rst_n        (port_a_rst_n),
        .tdc_data          (tdc_a_data),
        .tdc_valid         (tdc_a_valid),
        .shot              (shot),
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .test_mode         (test_mode),
        .rx_reset          (reset_request[1] | bist_hold),
        .late              (late),
        .floor_idle        (floor_idle),
        .rd_en             (port_a_rd_en),
        .rd_empty          (port_a_rd_empty),
        .rd_data           (port_a_rd_data),
        .count_words       (port_a_words),
        .count_drops       (port_a_drops),
        .count_markers     (port_a_markers),
        .count_floors      (port_a_floors),
        .count_substituted (port_a_substituted),
        .count_stale       (port_a_stale),
        .overflow          (port_a_overflow),
        .marker_missing    (port_a_marker_missing),
        .bist_clear        (bist_clear),
        .bist_select_data  (bist_select_data),
        .bist_select_clock (bist_select_clock),
        .bist_write        (bist_write_en),
        .bist_read         (bist_read_en),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .bist_capture      (bist_capture),
        .bist_expected     (bist_expected),
        .bist_report       (bist_report[3:0]),
        .receiver_held     (port_a_receiver_held),
        .port_active       (port_a_active)
    );

    pep_port u_port_b (
        .port_clk          (port_b_clk),
        .port_rst_n        (port_b_rst_n),
        .tdc_data          (tdc_b_data),
        .tdc_valid         (tdc_b_valid),
        .shot              (shot),
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .test_mode         (test_mode),
        .rx_reset          (reset_request[2] | bist_hold),
        .late              (late),
        .floor_idle        (floor_idle),
        .rd_en             (port_b_rd_en),
        .rd_empty          (port_b_rd_empty),
        .rd_data           (port_b_rd_data),
        .count_words       (port_b_words),
        .count_drops       (port_b_drops),
        .count_markers     (port_b_markers),
        .count_floors      (port_b_floors),
        .count_substituted (port_b_substituted),
        .count_stale       (port_b_stale),
        .overflow          (port_b_overflow),
        .marker_missing    (port_b_marker_missing),
        .bist_clear        (bist_clear),
        .bist_select_data  (bist_select_data),
        .bist_select_clock (bist_select_clock),
        .bist_write        (bist_write_en),
        .bist_read         (bist_read_en),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .bist_capture      (bist_capture),
        .bist_expected     (bist_expected),
        .bist_report       (bist_report[7:4]),
        .receiver_held     (port_b_receiver_held),
        .port_active       (port_b_active)
    );

    // -------------------------------------------------------------------------
    // FIFO self-test
    // -------------------------------------------------------------------------

    pep_mbist #(
        .MEMORIES    (8),
        .WIDTH       (32),
        .INDEX_WIDTH (3),
        .PASSES      (1),
        .CONFIRM     (1),
        .LOCAL_COMPARE (1)
    ) u_mbist (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .control_write  (bist_control_write),
        .control_data   (bist_control_data),
        .read_select    (bist_read_select),
        .read_value     (bist_read_value),
        .pipeline_held  (!pipeline_rst_n),
        .receiver_reset (reset_request[2:1]),
        .receiver_held  ({port_b_receiver_held, port_a_receiver_held}),
        .port_active    ({port_b_active, port_a_active}),
        .hold           (bist_hold),
        .clear          (bist_clear),
        .select_data    (bist_select_data),
        .select_clock   (bist_select_clock),
        .test_a_en      (bist_write_en),
        .test_a_write   (),
        .test_b_en      (bist_read_en),
        .test_b_write   (),
        .test_address   (bist_address),
        .test_data      (bist_data),
        .capture        (bist_capture),
        .read_data_a    (256'd0),
        .read_data_b    (256'd0),
        .expected_bits  (bist_expected),
        .local_report   (bist_report),
        .failed         (bist_failed)
    );

    // -------------------------------------------------------------------------
    // Merge
    // -------------------------------------------------------------------------

    pep_merge u_merge (
        .clk           (clk),
        .rst_n         (pipeline_rst_n),
        .cfg_rst_n     (core_rst_n),
        .test_mode     (test_mode),
        .fifo_empty    ({port_b_rd_empty, port_a_rd_empty}),
        .fifo_rd_en    ({port_b_rd_en, port_a_rd_en}),
        .fifo_rd_data  ({port_b_rd_data, port_a_rd_data}),
        .shot_count    (shot_count),
        .port_enable   (control[1:0]),
        .port_in_reset (reset_request[2:1]),
        .stop_timeout  (stop_timeout),
        .reg_valid     (merge_reg_valid),
        .reg_write     (merge_reg_write),
        .reg_addr      (merge_reg_addr),
        .reg_wdata     (merge_reg_wdata),
        .reg_rdata     (merge_reg_rdata),
        .ev_a_valid    (ev_a_valid),
        .ev_a_marker   (ev_a_marker),
        .ev_a_channel  (ev_a_channel),
        .ev_a_tag      (ev_a_tag),
        .ev_a_time     (ev_a_time),
        .ev_b_valid    (ev_b_valid),
        .ev_b_marker   (ev_b_marker),
        .ev_b_channel  (ev_b_channel),
        .ev_b_tag      (ev_b_tag),
        .ev_b_time     (ev_b_time),
        .beam_a_busy   (beam_a_busy),
        .beam_b_busy   (beam_b_busy),
        .parity_error  (parity_error),
        .tag_error     (tag_error),
        .port_stopped  (port_stopped)
    );

    // -------------------------------------------------------------------------
    // Beams
    // -------------------------------------------------------------------------

    // Frame close outputs load nothing in the chip. Each still gets a net
    // of its own, kept through synthesis, because flat timing can join the
    // block's parasitics on that port only to a net above it.
    (* keep *) wire beam_a_frame_close;
    (* keep *) wire beam_b_frame_close;

    pep_beam u_beam_a (
        .clk         (clk),
        .rst_n       (pipeline_rst_n),
        .reg_rst_n   (core_rst_n),
        .ev_valid    (ev_a_valid),
        .ev_marker   (ev_a_marker),
        .ev_channel  (ev_a_channel),
        .ev_tag      (ev_a_tag),
        .ev_time     (ev_a_time),
        .reg_valid   (beam_a_reg_valid),
        .reg_write   (beam_a_reg_write),
        .reg_addr    (beam_a_reg_addr),
        .reg_wdata   (beam_a_reg_wdata),
        .reg_rdata   (beam_a_reg_rdata),
        .hit_valid   (hit_a_valid),
        .hit_bin     (hit_a_bin),
        .hit_time    (hit_a_time),
        .rec_valid   (rec_a_valid),
        .rec_data    (rec_a_data),
        .rec_last    (rec_a_last),
        .rec_ready   (rec_a_ready),
        .frame_close (beam_a_frame_close),
        .frame_busy  (beam_a_busy),
        .frame_error (frame_a_error),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[0]),
        .scan_out    (beam_scan_out[0])
    );

    pep_beam u_beam_b (
        .clk         (clk),
        .rst_n       (pipeline_rst_n),
        .reg_rst_n   (core_rst_n),
        .ev_valid    (ev_b_valid),
        .ev_marker   (ev_b_marker),
        .ev_channel  (ev_b_channel),
        .ev_tag      (ev_b_tag),
        .ev_time     (ev_b_time),
        .reg_valid   (beam_b_reg_valid),
        .reg_write   (beam_b_reg_write),
        .reg_addr    (beam_b_reg_addr),
        .reg_wdata   (beam_b_reg_wdata),
        .reg_rdata   (beam_b_reg_rdata),
        .hit_valid   (hit_b_valid),
        .hit_bin     (hit_b_bin),
        .hit_time    (hit_b_time),
        .rec_valid   (rec_b_valid),
        .rec_data    (rec_b_data),
        .rec_last    (rec_b_last),
        .rec_ready   (rec_b_ready),
        .frame_close (beam_b_frame_close),
        .frame_busy  (beam_b_busy),
        .frame_error (frame_b_error),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1]),
        .scan_out    (beam_scan_out[1])
    );

    // -------------------------------------------------------------------------
    // Output port
    // -------------------------------------------------------------------------

    pep_out u_out (
        .clk           (clk),
        .rst_n         (pipeline_rst_n),
        .test_mode     (test_mode),
        .hit_a_valid   (hit_a_valid),
        .hit_a_bin     (hit_a_bin),
        .hit_a_time    (hit_a_time),
        .hit_b_valid   (hit_b_valid),
        .hit_b_bin     (hit_b_bin),
        .hit_b_time    (hit_b_time),
        .rec_a_valid   (rec_a_valid),
        .rec_a_data    (rec_a_data),
        .rec_a_last    (rec_a_last),
        .rec_a_ready   (rec_a_ready),
        .rec_b_valid   (rec_b_valid),
        .rec_b_data    (rec_b_data),
        .rec_b_last    (rec_b_last),
        .rec_b_ready   (rec_b_ready),
        .reg_valid     (out_reg_valid),
        .reg_write     (out_reg_write),
        .reg_addr      (out_reg_addr),
        .reg_rdata     (out_reg_rdata),
        .event_rate    (event_rate),
        .event_burst   (event_burst),
        .event_enable  (control[2]),
        .record_enable (control[3]),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .out_clk       (out_clk)
    );

    // -------------------------------------------------------------------------
    // SPI and registers
    // -------------------------------------------------------------------------

    pep_spi u_spi (
        .spi_sck         (sck),
        .spi_rst_n       (spi_rst_n),
        .chip_rst_n      (rst_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .response_toggle (response_toggle),
        .response_data   (response_data)
    );

    pep_reg_hub u_reg_hub (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .response_toggle  (response_toggle),
        .response_data    (response_data),
        .control          (control),
        .reset_request    (reset_request),
        .late             (late),
        .floor_idle       (floor_idle),
        .stop_timeout     (stop_timeout),
        .event_rate       (event_rate),
        .event_burst      (event_burst),
        .shot_count       (shot_count),
        .port_counts      ({port_b_stale, port_b_substituted, port_a_stale, port_a_substituted,
                            port_b_floors, port_b_markers, port_b_drops, port_b_words,
                            port_a_floors, port_a_markers, port_a_drops, port_a_words}),
        .port_overflow    ({port_b_overflow, port_a_overflow}),
        .marker_missing   ({port_b_marker_missing, port_a_marker_missing}),
        .parity_error     (parity_error),
        .tag_error        (tag_error),
        .port_stopped     (port_stopped),
        .beam_error       ({frame_b_error, frame_a_error}),
        .bist_failed      (bist_failed),
        .status           (status),
        .bist_write       (bist_control_write),
        .bist_wdata       (bist_control_data),
        .bist_select      (bist_read_select),
        .bist_value       (bist_read_value),
        .merge_reg_valid  (merge_reg_valid),
        .merge_reg_write  (merge_reg_write),
        .merge_reg_addr   (merge_reg_addr),
        .merge_reg_wdata  (merge_reg_wdata),
        .merge_reg_rdata  (merge_reg_rdata),
        .beam_a_reg_valid (beam_a_reg_valid),
        .beam_a_reg_write (beam_a_reg_write),
        .beam_a_reg_addr  (beam_a_reg_addr),
        .beam_a_reg_wdata (beam_a_reg_wdata),
        .beam_a_reg_rdata (beam_a_reg_rdata),
        .beam_b_reg_valid (beam_b_reg_valid),
        .beam_b_reg_write (beam_b_reg_write),
        .beam_b_reg_addr  (beam_b_reg_addr),
        .beam_b_reg_wdata (beam_b_reg_wdata),
        .beam_b_reg_rdata (beam_b_reg_rdata),
        .out_reg_valid    (out_reg_valid),
        .out_reg_write    (out_reg_write),
        .out_reg_addr     (out_reg_addr),
        .out_reg_rdata    (out_reg_rdata)
    );

    // -------------------------------------------------------------------------
    // Scan
    // -------------------------------------------------------------------------

    // Each chain ends in a pep_beam. Outside test mode the pads stay low
    // rather than follow the last flop of the chain.
    assign scan_out = beam_scan_out & {2{test_mode}};

endmodule
