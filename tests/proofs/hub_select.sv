// =============================================================================
// hub_select.sv : register hub and pep_out's read port against a hub mutant
// =============================================================================

// pep_out's read port as written there: the counters are read-only and only
// this register sees the bus, so the counters come in as inputs
module out_read_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    input  wire [15:0] events_sent,
    input  wire [15:0] events_dropped,
    input  wire [15:0] records_sent,
    output reg  [15:0] reg_rdata
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 16'd0;
        end else if (reg_valid && !reg_write) begin
            case (reg_addr)
                4'hA:    reg_rdata <= events_sent;
                4'hB:    reg_rdata <= events_dropped;
                4'hC:    reg_rdata <= records_sent;
                default: reg_rdata <= 16'd0;
            endcase
        end
    end

endmodule

module hub_out #(
    parameter MUTANT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         out_rst_n,
    input  wire         test_mode,
    input  wire         request_toggle,
    input  wire         request_write,
    input  wire [6:0]   request_address,
    input  wire [15:0]  request_wdata,
    input  wire [15:0]  shot_count,
    input  wire [191:0] port_counts,
    input  wire [1:0]   port_overflow,
    input  wire [1:0]   marker_missing,
    input  wire         parity_error,
    input  wire         tag_error,
    input  wire [1:0]   port_stopped,
    input  wire [1:0]   beam_error,
    input  wire [15:0]  merge_reg_rdata,
    input  wire [15:0]  beam_a_reg_rdata,
    input  wire [15:0]  beam_b_reg_rdata,
    input  wire [15:0]  events_sent,
    input  wire [15:0]  events_dropped,
    input  wire [15:0]  records_sent,
    output wire         response_toggle,
    output wire [15:0]  response_data,
    output wire [255:0] seen
);

    wire [3:0]  control;
    wire [2:0]  reset_request;
    wire [10:0] late;
    wire [7:0]  floor_idle;
    wire [15:0] stop_timeout;
    wire [15:0] event_rate;
    wire [7:0]  event_burst;
    wire        status;
    wire        merge_reg_valid;
    wire        merge_reg_write;
    wire [3:0]  merge_reg_addr;
    wire [15:0] merge_reg_wdata;
    wire        beam_a_reg_valid;
    wire        beam_a_reg_write;
    wire [3:0]  beam_a_reg_addr;
    wire [15:0] beam_a_reg_wdata;
    wire        beam_b_reg_valid;
    wire        beam_b_reg_write;
    wire [3:0]  beam_b_reg_addr;
    wire [15:0] beam_b_reg_wdata;
    wire        out_reg_valid;
    wire        out_reg_write;
    wire [3:0]  out_reg_addr;
    wire [15:0] out_reg_rdata;

    generate
        if (MUTANT) begin : g_mutant
            pep_reg_hub_mutant u_hub (
                .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
                .request_toggle (request_toggle), .request_write (request_write),
                .request_address (request_address), .request_wdata (request_wdata),
                .response_toggle (response_toggle), .response_data (response_data),
                .control (control), .reset_request (reset_request), .late (late),
                .floor_idle (floor_idle), .stop_timeout (stop_timeout), .event_rate (event_rate),
                .event_burst (event_burst), .shot_count (shot_count), .port_counts (port_counts),
                .port_overflow (port_overflow), .marker_missing (marker_missing),
                .parity_error (parity_error), .tag_error (tag_error), .port_stopped (port_stopped),
                .beam_error (beam_error), .status (status),
                .merge_reg_valid (merge_reg_valid), .merge_reg_write (merge_reg_write),
                .merge_reg_addr (merge_reg_addr), .merge_reg_wdata (merge_reg_wdata),
                .merge_reg_rdata (merge_reg_rdata),
                .beam_a_reg_valid (beam_a_reg_valid), .beam_a_reg_write (beam_a_reg_write),
                .beam_a_reg_addr (beam_a_reg_addr), .beam_a_reg_wdata (beam_a_reg_wdata),
                .beam_a_reg_rdata (beam_a_reg_rdata),
                .beam_b_reg_valid (beam_b_reg_valid), .beam_b_reg_write (beam_b_reg_write),
                .beam_b_reg_addr (beam_b_reg_addr), .beam_b_reg_wdata (beam_b_reg_wdata),
                .beam_b_reg_rdata (beam_b_reg_rdata),
                .out_reg_valid (out_reg_valid), .out_reg_write (out_reg_write),
                .out_reg_addr (out_reg_addr), .out_reg_rdata (out_reg_rdata)
            );
        end else begin : g_original
            pep_reg_hub u_hub (
                .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
                .request_toggle (request_toggle), .request_write (request_write),
                .request_address (request_address), .request_wdata (request_wdata),
                .response_toggle (response_toggle), .response_data (response_data),
                .control (control), .reset_request (reset_request), .late (late),
                .floor_idle (floor_idle), .stop_timeout (stop_timeout), .event_rate (event_rate),
                .event_burst (event_burst), .shot_count (shot_count), .port_counts (port_counts),
                .port_overflow (port_overflow), .marker_missing (marker_missing),
                .parity_error (parity_error), .tag_error (tag_error), .port_stopped (port_stopped),
                .beam_error (beam_error), .status (status),
                .merge_reg_valid (merge_reg_valid), .merge_reg_write (merge_reg_write),
                .merge_reg_addr (merge_reg_addr), .merge_reg_wdata (merge_reg_wdata),
                .merge_reg_rdata (merge_reg_rdata),
                .beam_a_reg_valid (beam_a_reg_valid), .beam_a_reg_write (beam_a_reg_write),
                .beam_a_reg_addr (beam_a_reg_addr), .beam_a_reg_wdata (beam_a_reg_wdata),
                .beam_a_reg_rdata (beam_a_reg_rdata),
                .beam_b_reg_valid (beam_b_reg_valid), .beam_b_reg_write (beam_b_reg_write),
                .beam_b_reg_addr (beam_b_reg_addr), .beam_b_reg_wdata (beam_b_reg_wdata),
                .beam_b_reg_rdata (beam_b_reg_rdata),
                .out_reg_valid (out_reg_valid), .out_reg_write (out_reg_write),
                .out_reg_addr (out_reg_addr), .out_reg_rdata (out_reg_rdata)
            );
        end
    endgenerate

    out_read_port u_out (
        .clk            (clk),
        .rst_n          (out_rst_n),
        .reg_valid      (out_reg_valid),
        .reg_write      (out_reg_write),
        .reg_addr       (out_reg_addr),
        .events_sent    (events_sent),
        .events_dropped (events_dropped),
        .records_sent   (records_sent),
        .reg_rdata      (out_reg_rdata)
    );

    assign seen = {control, reset_request, late, floor_idle, stop_timeout, event_rate, event_burst, status,
                   merge_reg_valid, merge_reg_write, merge_reg_addr, merge_reg_wdata,
                   beam_a_reg_valid, beam_a_reg_write, beam_a_reg_addr, beam_a_reg_wdata,
                   beam_b_reg_valid, beam_b_reg_write, beam_b_reg_addr, beam_b_reg_wdata, 123'd0};

endmodule

module hub_select (
    input wire         rst_n,
    input wire         out_rst_n,
    input wire         test_mode,
    input wire         request_toggle,
    input wire         request_write,
    input wire [6:0]   request_address,
    input wire [15:0]  request_wdata,
    input wire [15:0]  shot_count,
    input wire [191:0] port_counts,
    input wire [1:0]   port_overflow,
    input wire [1:0]   marker_missing,
    input wire         parity_error,
    input wire         tag_error,
    input wire [1:0]   port_stopped,
    input wire [1:0]   beam_error,
    input wire [15:0]  merge_reg_rdata,
    input wire [15:0]  beam_a_reg_rdata,
    input wire [15:0]  beam_b_reg_rdata,
    input wire [15:0]  events_sent,
    input wire [15:0]  events_dropped,
    input wire [15:0]  records_sent
);

    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    wire        original_toggle;

    // The SCK side holds a request's fields from its toggle to the next one
    reg        previous_toggle  = 1'b0;
    reg        previous_write   = 1'b0;
    reg [6:0]  previous_address = 7'd0;
    reg [15:0] previous_wdata   = 16'd0;

    always @($global_clock) begin
        previous_toggle  <= request_toggle;
        previous_write   <= request_write;
        previous_address <= request_address;
        previous_wdata   <= request_wdata;
    end

    always @(*)
        if (request_toggle == previous_toggle)
            assume (request_write == previous_write && request_address == previous_address
                    && request_wdata == previous_wdata);

    // and sends the next request only after the response to the last one,
    // as a frame takes 32 SCK cycles
    always @(*)
        if (request_toggle != previous_toggle)
            assume (original_toggle == previous_toggle);

    wire        mutant_toggle;
    wire [15:0] original_data;
    wire [15:0] mutant_data;
    wire [255:0] original;
    wire [255:0] mutant;

    hub_out #(.MUTANT(0)) u_original (
        .clk (clk), .rst_n (rst_n), .out_rst_n (out_rst_n), .test_mode (test_mode),
        .request_toggle (request_toggle), .request_write (request_write),
        .request_address (request_address), .request_wdata (request_wdata),
        .shot_count (shot_count), .port_counts (port_counts), .port_overflow (port_overflow),
        .marker_missing (marker_missing), .parity_error (parity_error), .tag_error (tag_error),
        .port_stopped (port_stopped), .beam_error (beam_error), .merge_reg_rdata (merge_reg_rdata),
        .beam_a_reg_rdata (beam_a_reg_rdata), .beam_b_reg_rdata (beam_b_reg_rdata),
        .events_sent (events_sent), .events_dropped (events_dropped), .records_sent (records_sent),
        .response_toggle (original_toggle), .response_data (original_data), .seen (original)
    );

    hub_out #(.MUTANT(1)) u_mutant (
        .clk (clk), .rst_n (rst_n), .out_rst_n (out_rst_n), .test_mode (test_mode),
        .request_toggle (request_toggle), .request_write (request_write),
        .request_address (request_address), .request_wdata (request_wdata),
        .shot_count (shot_count), .port_counts (port_counts), .port_overflow (port_overflow),
        .marker_missing (marker_missing), .parity_error (parity_error), .tag_error (tag_error),
        .port_stopped (port_stopped), .beam_error (beam_error), .merge_reg_rdata (merge_reg_rdata),
        .beam_a_reg_rdata (beam_a_reg_rdata), .beam_b_reg_rdata (beam_b_reg_rdata),
        .events_sent (events_sent), .events_dropped (events_dropped), .records_sent (records_sent),
        .response_toggle (mutant_toggle), .response_data (mutant_data), .seen (mutant)
    );

    // The SCK side takes the response data only for a read whose response
    // has arrived
    always @(*) begin
        assert (original == mutant);
        assert (original_toggle == mutant_toggle);
        if (!request_write && original_toggle == request_toggle)
            assert (original_data == mutant_data);
    end

endmodule
