// =============================================================================
// pep_beam_regs.v : beam registers on the register bus
// =============================================================================
module pep_beam_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_rst_n,
    input  wire        test_mode,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output reg  [15:0] reg_rdata,

    input  wire        recenter_valid,
    input  wire [15:0] recenter_start,
    input  wire        result_valid,
    input  wire        result_passed,
    input  wire [7:0]  result_bin,
    input  wire [15:0] result_threshold,

    input  wire [15:0] frame_count,
    input  wire [15:0] frame_background,
    input  wire [15:0] frame_events,

    input  wire        tag_error,
    input  wire        count_saturated,
    input  wire        record_overrun,

    output reg  [15:0] win_start,
    output reg  [3:0]  win_shift,
    output reg  [7:0]  thr_scale,
    output reg  [15:0] thr_offset,
    output reg  [15:0] step_limit,
    output reg         recenter_enable,
    output wire        beam_error,

    output wire        bist_write,
    input  wire [15:0] bist_value
);

    // ------------------------------------------------------------------------
    // Offsets
    // ------------------------------------------------------------------------
    localparam WIN_START    = 4'd0;
    localparam WIN_SHIFT    = 4'd1;
    localparam THR_SCALE    = 4'd2;
    localparam THR_OFFSET   = 4'd3;
    localparam STEP_LIMIT   = 4'd4;
    localparam BEAM_CONTROL = 4'd5;
    localparam FRAME_COUNT  = 4'd6;
    localparam BACKGROUND   = 4'd7;
    localparam BEST         = 4'd8;
    localparam BEAM_STATUS  = 4'd9;
    localparam THRESHOLD    = 4'd10;
    localparam EVENTS       = 4'd11;
    localparam BIST_CONTROL = 4'd12;

    reg  [8:0]  best;
    reg  [15:0] threshold;
    reg  [2:0]  status;

    wire        write = reg_valid & reg_write;
    wire [2:0]  status_set = {record_overrun, count_saturated, tag_error};

    // ------------------------------------------------------------------------
    // Gated clock
    // ------------------------------------------------------------------------
    // Every recentring update comes with a frame result. The clock also runs
    // in reset, because a simulation whose reset is low from the start sees
    // no reset edge and applies the reset values only on a clock edge.
    wire        register_clk;

    pep_clock_gate u_register_gate (
        .clk         (clk),
        .enable      (write | result_valid | ~rst_n | ~reg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (register_clk)
    );

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    // Settings and read data sit on the register reset, which the core
    // pipeline reset does not reach, so software settings survive it and a
    // read during it is answered.
    always @(posedge register_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            win_start       <= 16'h4000;
            win_shift       <= 4'd4;
            thr_scale       <= 8'h10;
            thr_offset      <= 16'd4;
            step_limit      <= 16'h0100;
            recenter_enable <= 1'b1;
        end else begin
            // A bus write in the same cycle as a recentring update wins.
            if (write && reg_addr == WIN_START)
                win_start <= reg_wdata;
            else if (recenter_valid)
                win_start <= recenter_start;

            if (write && reg_addr == WIN_SHIFT)
                win_shift <= reg_wdata[3:0];

            if (write && reg_addr == THR_SCALE)
                thr_scale <= reg_wdata[7:0];

            if (write && reg_addr == THR_OFFSET)
                thr_offset <= reg_wdata;

            if (write && reg_addr == STEP_LIMIT)
                step_limit <= reg_wdata;

            if (write && reg_addr == BEAM_CONTROL)
                recenter_enable <= reg_wdata[0];
        end
    end

    // ------------------------------------------------------------------------
    // Frame results and sticky status
    // ------------------------------------------------------------------------
    always @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            best      <= 9'd0;
            threshold <= 16'd0;
        end else if (result_valid) begin
            best      <= {result_passed, result_bin};
            threshold <= result_threshold;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 3'd0;
        end else begin
            if (write && reg_addr == BEAM_STATUS)
                status <= (status & ~reg_wdata[2:0]) | status_set;
            else
                status <= status | status_set;
        end
    end

    assign beam_error = |status;

    // Self-test registers at offsets 12 to 15
    assign bist_write = write && reg_addr == BIST_CONTROL;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_rdata <= 16'd0;
        end else if (reg_valid && !reg_write) begin
            case (reg_addr)
                WIN_START:    reg_rdata <= win_start;
                WIN_SHIFT:    reg_rdata <= {12'd0, win_shift};
                THR_SCALE:    reg_rdata <= {8'd0, thr_scale};
                THR_OFFSET:   reg_rdata <= thr_offset;
                STEP_LIMIT:   reg_rdata <= step_limit;
                BEAM_CONTROL: reg_rdata <= {15'd0, recenter_enable};
                FRAME_COUNT:  reg_rdata <= frame_count;
                BACKGROUND:   reg_rdata <= frame_background;
                BEST:         reg_rdata <= {7'd0, best};
                BEAM_STATUS:  reg_rdata <= {13'd0, status};
                THRESHOLD:    reg_rdata <= threshold;
                EVENTS:       reg_rdata <= frame_events;
                default:      reg_rdata <= bist_value;
            endcase
        end
    end

endmodule
