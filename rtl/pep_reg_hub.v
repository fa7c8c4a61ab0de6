// =============================================================================
// pep_reg_hub.v : SPI access handling, global registers, register bus
// =============================================================================
module pep_reg_hub (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // SPI handshake
    input  wire         request_toggle,
    input  wire         request_write,
    input  wire [6:0]   request_address,
    input  wire [15:0]  request_wdata,
    output reg          response_toggle,
    output reg  [15:0]  response_data,

    // Global registers
    output reg  [3:0]   control,
    output reg  [2:0]   reset_request,
    output reg  [10:0]  late,
    output reg  [7:0]   floor_idle,
    output reg  [15:0]  stop_timeout,
    output reg  [15:0]  event_rate,
    output reg  [7:0]   event_burst,
    input  wire [15:0]  shot_count,
    input  wire [191:0] port_counts,

    // Status sources
    input  wire [1:0]   port_overflow,
    input  wire [1:0]   marker_missing,
    input  wire         parity_error,
    input  wire         tag_error,
    input  wire [1:0]   port_stopped,
    input  wire [1:0]   beam_error,
    input  wire         bist_failed,
    output reg          status,

    output wire         bist_write,
    output wire [1:0]   bist_wdata,
    output wire [2:0]   bist_select,
    input  wire [15:0]  bist_value,

    // Register bus, one copy per client group
    output reg          merge_reg_valid,
    output reg          merge_reg_write,
    output reg  [3:0]   merge_reg_addr,
    output reg  [15:0]  merge_reg_wdata,
    input  wire [15:0]  merge_reg_rdata,
    output reg          beam_a_reg_valid,
    output reg          beam_a_reg_write,
    output reg  [3:0]   beam_a_reg_addr,
    output reg  [15:0]  beam_a_reg_wdata,
    input  wire [15:0]  beam_a_reg_rdata,
    output reg          beam_b_reg_valid,
    output reg          beam_b_reg_write,
    output reg  [3:0]   beam_b_reg_addr,
    output reg  [15:0]  beam_b_reg_wdata,
    input  wire [15:0]  beam_b_reg_rdata,
    output reg          out_reg_valid,
    output reg          out_reg_write,
    output reg  [3:0]   out_reg_addr,
    input  wire [15:0]  out_reg_rdata
);

    localparam [15:0] CHIP_ID = 16'h5045;

    localparam [2:0] SOURCE_LOCAL  = 3'd0;
    localparam [2:0] SOURCE_MERGE  = 3'd1;
    localparam [2:0] SOURCE_BEAM_A = 3'd2;
    localparam [2:0] SOURCE_BEAM_B = 3'd3;
    localparam [2:0] SOURCE_OUT    = 3'd4;

    wire        request_sync;
    reg         request_seen;
    wire        request_new;

    reg         access_valid;
    reg         access_write;
    reg  [6:0]  access_address;
    reg  [15:0] access_wdata;

    wire        page_global;
    wire        select_global;
    wire        select_counts;
    wire        select_merge;
    wire        select_beam_a;
    wire        select_beam_b;
    wire        select_out;
    wire        select_bist;
    wire        global_write;

    reg         issue_merge;
    reg         issue_beam_a;
    reg         issue_beam_b;
    reg         issue_out;
    reg         issue_write;
    reg  [3:0]  issue_addr;
    reg  [15:0] issue_wdata;

    reg         merge_stage_valid;
    reg         merge_stage_write;
    reg  [3:0]  merge_stage_addr;
    reg  [15:0] merge_stage_wdata;
    reg         beam_a_stage_valid;
    reg         beam_a_stage_write;
    reg  [3:0]  beam_a_stage_addr;
    reg  [15:0] beam_a_stage_wdata;
    reg         beam_b_stage_valid;
    reg         beam_b_stage_write;
    reg  [3:0]  beam_b_stage_addr;
    reg  [15:0] beam_b_stage_wdata;
    reg         out_stage_valid;
    reg         out_stage_write;
    reg  [3:0]  out_stage_addr;

    reg  [15:0] merge_return;
    reg  [15:0] beam_a_return;
    reg  [15:0] beam_b_return;
    reg  [15:0] out_return;

    reg  [10:0] status_bits;
    reg  [7:0]  status_set;
    reg         marker_mask;
    wire [10:0] status_pin_bits;
    reg  [1:0]  status_phase;
    wire        status_load;

    reg         issued;
    reg  [3:0]  pending;
    reg  [2:0]  read_source;
    reg  [15:0] local_rdata;
    reg  [15:0] local_value;
    reg  [15:0] selected_rdata;

    wire        access_clk;
    wire        issue_clk;
    wire        merge_stage_clk;
    wire        beam_a_stage_clk;
    wire        beam_b_stage_clk;
    wire        merge_bus_clk;
    wire        beam_a_bus_clk;
    wire        beam_b_bus_clk;
    wire        global_clk;
    wire        response_clk;
    wire        in_reset;

    // Every gate of a reset group also opens in reset. The reset value then
    // lands at clock edges as before, which an RTL simulation needs when
    // reset is already low at time zero and never shows a falling edge.
    assign in_reset = !rst_n;

    // -------------------------------------------------------------------------
    // Request capture
    // -------------------------------------------------------------------------

    pep_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    assign request_new = request_sync ^ request_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            request_seen <= request_sync;
            access_valid <= request_new;
        end
    end

    // The gate takes the synchronizer's output, never its stages
    pep_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (request_new || in_reset),
        .test_enable (test_mode),
        .gated_clk   (access_clk)
    );

    // The held fields were written at least two clock edges before the
    // synchronized toggle shows a new request, so they are stable here.
    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write   <= 1'b0;
            access_address <= 7'd0;
            access_wdata   <= 16'd0;
        end else begin
            if (request_new) begin
                access_write   <= request_write;
                access_address <= request_address;
                access_wdata   <= request_wdata;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    assign page_global   = (access_address[6:4] == 3'b000);
    assign select_global = page_global && (access_address[3:0] <= 4'h9);
    assign select_out    = page_global && (access_address[3:0] >= 4'hA) && (access_address[3:0] <= 4'hC);
    assign select_counts = (access_address[6:4] == 3'b001) && (access_address[3:0] <= 4'hB);
    assign select_merge  = (access_address[6:4] == 3'b010);
    assign select_beam_a = (access_address[6:4] == 3'b100);
    assign select_beam_b = (access_address[6:4] == 3'b101);
    assign select_bist   = (access_address[6:3] == 4'b0110) && (access_address[2:0] <= 3'd4);
    assign global_write  = access_valid && access_write && select_global;

    // Self-test registers, read and written like the global ones
    assign bist_write  = access_valid && access_write && select_bist && (access_address[2:0] == 3'd0);
    assign bist_wdata  = access_wdata[1:0];
    assign bist_select = access_address[2:0];

    // -------------------------------------------------------------------------
    // Client requests
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_merge  <= 1'b0;
            issue_beam_a <= 1'b0;
            issue_beam_b <= 1'b0;
            issue_out    <= 1'b0;
        end else begin
            issue_merge  <= access_valid && select_merge;
            issue_beam_a <= access_valid && select_beam_a;
            issue_beam_b <= access_valid && select_beam_b;
            issue_out    <= access_valid && select_out;
        end
    end

    // Also clocks the local read data and its source under Response
    pep_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (access_valid || in_reset),
        .test_enable (test_mode),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_write <= 1'b0;
            issue_addr  <= 4'd0;
            issue_wdata <= 16'd0;
        end else begin
            if (access_valid) begin

                issue_write <= access_write;
                issue_addr  <= access_address[3:0];
                issue_wdata <= access_wdata;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Request stages
    // -------------------------------------------------------------------------

    // Two register stages per client group carry the request across the die.
    // The read schedule under Response counts on exactly these two stages.
    // Each group's copy loads only for its own requests, which keeps the
    // copies distinct through synthesis and leaves the other buses quiet.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_stage_valid  <= 1'b0;
            beam_a_stage_valid <= 1'b0;
            beam_b_stage_valid <= 1'b0;
            out_stage_valid    <= 1'b0;
            out_stage_write    <= 1'b0;
            out_stage_addr     <= 4'd0;
        end else begin
            merge_stage_valid  <= issue_merge;
            beam_a_stage_valid <= issue_beam_a;
            beam_b_stage_valid <= issue_beam_b;

            out_stage_valid <= issue_out;
            if (issue_out) begin
                out_stage_write <= issue_write;
                out_stage_addr  <= issue_addr;
            end
        end
    end

    // First stage, gated per client group
    pep_clock_gate u_merge_stage_gate (
        .clk         (clk),
        .enable      (issue_merge || in_reset),
        .test_enable (test_mode),
        .gated_clk   (merge_stage_clk)
    );

    always @(posedge merge_stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_stage_write <= 1'b0;
            merge_stage_addr  <= 4'd0;
            merge_stage_wdata <= 16'd0;
        end else begin
            if (issue_merge) begin
                merge_stage_write <= issue_write;
                merge_stage_addr  <= issue_addr;
                merge_stage_wdata <= issue_wdata;
            end
        end
    end

    pep_clock_gate u_beam_a_stage_gate (
        .clk         (clk),
        .enable      (issue_beam_a || in_reset),
        .test_enable (test_mode),
        .gated_clk   (beam_a_stage_clk)
    );

    always @(posedge beam_a_stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_a_stage_write <= 1'b0;
            beam_a_stage_addr  <= 4'd0;
            beam_a_stage_wdata <= 16'd0;
        end else begin
            if (issue_beam_a) begin
                beam_a_stage_write <= issue_write;
                beam_a_stage_addr  <= issue_addr;
                beam_a_stage_wdata <= issue_wdata;
            end
        end
    end

    pep_clock_gate u_beam_b_stage_gate (
        .clk         (clk),
        .enable      (issue_beam_b || in_reset),
        .test_enable (test_mode),
        .gated_clk   (beam_b_stage_clk)
    );

    always @(posedge beam_b_stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_b_stage_write <= 1'b0;
            beam_b_stage_addr  <= 4'd0;
            beam_b_stage_wdata <= 16'd0;
        end else begin
            if (issue_beam_b) begin
                beam_b_stage_write <= issue_write;
                beam_b_stage_addr  <= issue_addr;
                beam_b_stage_wdata <= issue_wdata;
            end
        end
    end

    // Second stage. The out group's five flops stay on clk, because a gate
    // saves nothing on so few.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_reg_valid  <= 1'b0;
            beam_a_reg_valid <= 1'b0;
            beam_b_reg_valid <= 1'b0;
            out_reg_valid    <= 1'b0;
            out_reg_write    <= 1'b0;
            out_reg_addr     <= 4'd0;
        end else begin
            merge_reg_valid  <= merge_stage_valid;
            beam_a_reg_valid <= beam_a_stage_valid;
            beam_b_reg_valid <= beam_b_stage_valid;

            out_reg_valid <= out_stage_valid;
            if (out_stage_valid) begin
                out_reg_write <= out_stage_write;
                out_reg_addr  <= out_stage_addr;
            end
        end
    end

    pep_clock_gate u_merge_bus_gate (
        .clk         (clk),
        .enable      (merge_stage_valid || in_reset),
        .test_enable (test_mode),
        .gated_clk   (merge_bus_clk)
    );

    always @(posedge merge_bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_reg_write <= 1'b0;
            merge_reg_addr  <= 4'd0;
            merge_reg_wdata <= 16'd0;
        end else begin
            if (merge_stage_valid) begin
                merge_reg_write <= merge_stage_write;
                merge_reg_addr  <= merge_stage_addr;
                merge_reg_wdata <= merge_stage_wdata;
            end
        end
    end

    pep_clock_gate u_beam_a_bus_gate (
        .clk         (clk),
        .enable      (beam_a_stage_valid || in_reset),
        .test_enable (test_mode),
        .gated_clk   (beam_a_bus_clk)
    );

    always @(posedge beam_a_bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_a_reg_write <= 1'b0;
            beam_a_reg_addr  <= 4'd0;
            beam_a_reg_wdata <= 16'd0;
        end else begin
            if (beam_a_stage_valid) begin
                beam_a_reg_write <= beam_a_stage_write;
                beam_a_reg_addr  <= beam_a_stage_addr;
                beam_a_reg_wdata <= beam_a_stage_wdata;
            end
        end
    end

    pep_clock_gate u_beam_b_bus_gate (
        .clk         (clk),
        .enable      (beam_b_stage_valid || in_reset),
        .test_enable (test_mode),
        .gated_clk   (beam_b_bus_clk)
    );

    always @(posedge beam_b_bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_b_reg_write <= 1'b0;
            beam_b_reg_addr  <= 4'd0;
            beam_b_reg_wdata <= 16'd0;
        end else begin
            if (beam_b_stage_valid) begin
                beam_b_reg_write <= beam_b_stage_write;
                beam_b_reg_addr  <= beam_b_stage_addr;
                beam_b_reg_wdata <= beam_b_stage_wdata;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Return stage
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_return  <= 16'd0;
            beam_a_return <= 16'd0;
            beam_b_return <= 16'd0;
            out_return    <= 16'd0;
        end else begin
            merge_return  <= merge_reg_rdata;
            beam_a_return <= beam_a_reg_rdata;
            beam_b_return <= beam_b_reg_rdata;
            out_return    <= out_reg_rdata;
        end
    end

    // -------------------------------------------------------------------------
    // Global registers
    // -------------------------------------------------------------------------

    pep_clock_gate u_global_gate (
        .clk         (clk),
        .enable      (global_write || in_reset),
        .test_enable (test_mode),
        .gated_clk   (global_clk)
    );

    always @(posedge global_clk or negedge rst_n) begin
        if (!rst_n) begin
            control       <= 4'hF;
            marker_mask   <= 1'b0;
            reset_request <= 3'd0;
            late          <= 11'd16;
            floor_idle    <= 8'd16;
            stop_timeout  <= 16'd1024;
            event_rate    <= 16'h1000;
            event_burst   <= 8'd16;
        end else if (global_write) begin
            case (access_address[3:0])
                4'h1: begin
                    control     <= access_wdata[3:0];
                    marker_mask <= access_wdata[4];
                end
                4'h2:    reset_request <= access_wdata[2:0];
                4'h4:    late          <= access_wdata[10:0];
                4'h5:    floor_idle    <= access_wdata[7:0];
                4'h6:    stop_timeout  <= access_wdata;
                4'h7:    event_rate    <= access_wdata;
                4'h8:    event_burst   <= access_wdata[7:0];
                default: ;
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    // Sources are registered once near the hub. A clear written in the same
    // cycle as a set wins, and a level source sets its bit again next cycle.
    // The beam bits follow frame_error, because the beams keep their own
    // sticky bits and clear them in BEAM_STATUS.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_set  <= 8'd0;
            status_bits <= 11'd0;
        end else begin
            status_set <= {marker_missing, port_stopped, tag_error, parity_error, port_overflow};
            if (global_write && access_address[3:0] == 4'h3) begin
                status_bits[5:0] <= (status_bits[5:0] | status_set[5:0]) & ~access_wdata[5:0];
                status_bits[9:8] <= (status_bits[9:8] | status_set[7:6]) & ~access_wdata[9:8];
            end else begin
                status_bits[5:0] <= status_bits[5:0] | status_set[5:0];
                status_bits[9:8] <= status_bits[9:8] | status_set[7:6];
            end
            status_bits[7:6] <= beam_error;
            status_bits[10]  <= bist_failed;
        end
    end

    // The status pin is driven straight from this register. It loads only when
    // the free-running status_phase is 3, one core cycle in four, so every
    // value it launches stays on the pin for at least four core cycles and a
    // multicycle path of 4 from this register to the pin holds by construction.
    assign status_load = (status_phase == 2'b11);

    // CONTROL[4] takes the marker-missing bits off the pin, not out of STATUS
    assign status_pin_bits = {status_bits[10], status_bits[9:8] & ~{2{marker_mask}}, status_bits[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_phase <= 2'd0;
            status       <= 1'b0;
        end else begin
            status_phase <= status_phase + 2'd1;
            if (status_load)
                status <= |status_pin_bits;
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    always @(*) begin
        case (access_address[3:0])
            4'h0:    local_value = CHIP_ID;
            4'h1:    local_value = {11'd0, marker_mask, control};
            4'h2:    local_value = {13'd0, reset_request};
            4'h3:    local_value = {5'd0, status_bits};
            4'h4:    local_value = {5'd0, late};
            4'h5:    local_value = {8'd0, floor_idle};
            4'h6:    local_value = stop_timeout;
            4'h7:    local_value = event_rate;
            4'h8:    local_value = {8'd0, event_burst};
            4'h9:    local_value = shot_count;
            default: local_value = 16'd0;
        endcase
        if (select_counts)
            local_value = port_counts[16 * access_address[3:0] +: 16];
        else if (select_bist)
            local_value = bist_value;
        else if (!select_global)
            local_value = 16'd0;
    end

    always @(*) begin
        case (read_source)
            SOURCE_MERGE:  selected_rdata = merge_return;
            SOURCE_BEAM_A: selected_rdata = beam_a_return;
            SOURCE_BEAM_B: selected_rdata = beam_b_return;
            SOURCE_OUT:    selected_rdata = out_return;
            default:       selected_rdata = local_rdata;
        endcase
    end

    // -------------------------------------------------------------------------
    // Response
    // -------------------------------------------------------------------------

    // Client read data is taken 5 cycles after the issue register rises: two
    // request stages, the client's own register and the return stage fill
    // those cycles exactly, so any added stage must move this point. Writes
    // answer on the same schedule so every request gets exactly one response.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued          <= 1'b0;
            pending         <= 4'd0;
            response_toggle <= 1'b0;
        end else begin
            issued  <= access_valid;
            pending <= {pending[2:0], issued};

            if (pending[3])
                response_toggle <= !response_toggle;
        end
    end

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_source <= SOURCE_LOCAL;
            local_rdata <= 16'd0;
        end else begin
            if (access_valid) begin
                local_rdata <= local_value;
                if (select_merge)
                    read_source <= SOURCE_MERGE;
                else if (select_beam_a)
                    read_source <= SOURCE_BEAM_A;
                else if (select_beam_b)
                    read_source <= SOURCE_BEAM_B;
                else if (select_out)
                    read_source <= SOURCE_OUT;
                else
                    read_source <= SOURCE_LOCAL;
            end
        end
    end

    // The toggle stays on clk as the source of the SCK-side synchronizer
    pep_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (pending[3] || in_reset),
        .test_enable (test_mode),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_data <= 16'd0;
        end else begin
            if (pending[3])
                response_data <= selected_rdata;
        end
    end


endmodule
