// =============================================================================
// pep_merge.v : eight leaves, merge tree and dispatch
// =============================================================================
module pep_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_rst_n,
    input  wire         test_mode,
    input  wire [7:0]   fifo_empty,
    output wire [7:0]   fifo_rd_en,
    input  wire [255:0] fifo_rd_data,
    input  wire [15:0]  shot_count,
    input  wire [1:0]   port_enable,
    input  wire [1:0]   port_in_reset,
    input  wire [15:0]  stop_timeout,
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [3:0]   reg_addr,
    input  wire [15:0]  reg_wdata,
    output reg  [15:0]  reg_rdata,
    output wire         ev_a_valid,
    output wire         ev_a_marker,
    output wire [1:0]   ev_a_channel,
    output wire [1:0]   ev_a_tag,
    output wire [19:0]  ev_a_time,
    output wire         ev_b_valid,
    output wire         ev_b_marker,
    output wire [1:0]   ev_b_channel,
    output wire [1:0]   ev_b_tag,
    output wire [19:0]  ev_b_time,
    input  wire         beam_a_busy,
    input  wire         beam_b_busy,
    output reg          parity_error,
    output reg          tag_error,
    output wire [1:0]   port_stopped
);

    // -------------------------------------------------------------------------
    // Stopped ports and holds
    // -------------------------------------------------------------------------

    reg  [15:0] idle_count [0:1];
    reg  [1:0]  stopped;
    reg  [1:0]  hold;
    wire [1:0]  port_empty;

    assign port_empty[0] = &fifo_empty[3:0];
    assign port_empty[1] = &fifo_empty[7:4];

    genvar port;

    generate
        for (port = 0; port < 2; port = port + 1) begin : g_port
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    idle_count[port] <= 16'd0;
                    stopped[port]    <= 1'b0;
                    hold[port]       <= 1'b1;
                end else begin
                    if (~port_empty[port] | ~port_enable[port] | port_in_reset[port]) begin
                        idle_count[port] <= 16'd0;
                    end else if (idle_count[port] != 16'hFFFF) begin
                        idle_count[port] <= idle_count[port] + 16'd1;
                    end
                    stopped[port] <= port_empty[port] & port_enable[port] & ~port_in_reset[port] & (idle_count[port] >= stop_timeout);
                    hold[port]    <= port_in_reset[port] | ~port_enable[port] | stopped[port];
                end
            end
        end
    endgenerate

    assign port_stopped = stopped;

    // -------------------------------------------------------------------------
    // Calibration register access
    // -------------------------------------------------------------------------

    wire [7:0]   gain_write;
    wire [7:0]   offset_write;
    wire [71:0]  gain;
    wire [127:0] offset;
    wire [7:0]   leaf_parity_error;
    wire [7:0]   leaf_tag_error;

    genvar leaf;

    generate
        for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : g_write
            assign gain_write[leaf]   = reg_valid & reg_write & (reg_addr == 2 * leaf);
            assign offset_write[leaf] = reg_valid & reg_write & (reg_addr == 2 * leaf + 1);
        end
    endgenerate

    always @(posedge clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            reg_rdata <= 16'd0;
        end else if (reg_valid & ~reg_write) begin
            if (reg_addr[0]) begin
                reg_rdata <= offset[16 * reg_addr[3:1] +: 16];
            end else begin
                reg_rdata <= {7'd0, gain[9 * reg_addr[3:1] +: 9]};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Leaves
    // -------------------------------------------------------------------------

    wire [7:0]   leaf_valid;
    wire [215:0] leaf_item;
    wire [7:0]   leaf_credit;

    pep_leaf #(.LEAF(3'd0), .CREDITS(8)) u_leaf_0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty[0]),
        .fifo_rd_en   (fifo_rd_en[0]),
        .fifo_rd_data (fifo_rd_data[31:0]),
        .shot_tag     (shot_count[1:0]),
        .hold         (hold[0]),
        .gain_write   (gain_write[0]),
        .offset_write (offset_write[0]),
        .reg_wdata    (reg_wdata),
        .gain         (gain[8:0]),
        .offset       (offset[15:0]),
        .out_valid    (leaf_valid[0]),
        .out_item     (leaf_item[26:0]),
        .out_credit   (leaf_credit[0]),
        .parity_error (leaf_parity_error[0]),
        .tag_error    (leaf_tag_error[0])
    );

    pep_leaf #(.LEAF(3'd1), .CREDITS(8)) u_leaf_1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty[1]),
        .fifo_rd_en   (fifo_rd_en[1]),
        .fifo_rd_data (fifo_rd_data[63:32]),
        .shot_tag     (shot_count[1:0]),
        .hold         (hold[0]),
        .gain_write   (gain_write[1]),
        .offset_write (offset_write[1]),
        .reg_wdata    (reg_wdata),
        .gain         (gain[17:9]),
        .offset       (offset[31:16]),
        .out_valid    (leaf_valid[1]),
        .out_item     (leaf_item[53:27]),
        .out_credit   (leaf_credit[1]),
        .parity_error (leaf_parity_error[1]),
        .tag_error    (leaf_tag_error[1])
    );

    pep_leaf #(.LEAF(3'd2), .CREDITS(8)) u_leaf_2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty[2]),
        .fifo_rd_en   (fifo_rd_en[2]),
        .fifo_rd_data (fifo_rd_data[95:64]),
        .shot_tag     (shot_count[1:0]),
        .hold         (hold[0]),
        .gain_write   (gain_write[2]),
        .offset_write (offset_write[2]),
        .reg_wdata    (reg_wdata),
        .gain         (gain[26:18]),
        .offset       (offset[47:32]),
        .out_valid    (leaf_valid[2]),
        .out_item     (leaf_item[80:54]),
        .out_credit   (leaf_credit[2]),
        .parity_error (leaf_parity_error[2]),
        .tag_error    (leaf_tag_error[2])
    );

    pep_leaf #(.LEAF(3'd3), .CREDITS(8)) u_leaf_3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty[3]),
        .fifo_rd_en   (fifo_rd_en[3]),
        .fifo_rd_data (fifo_rd_data[127:96]),
        .shot_tag     (shot_count[1:0]),
        .hold         (hold[0]),
        .gain_write   (gain_write[3]),
        .offset_write (offset_write[3]),
        .reg_wdata    (reg_wdata),
        .gain         (gain[35:27]),
        .offset       (offset[63:48]),
        .out_valid    (leaf_valid[3]),
        .out_item     (leaf_item[107:81]),
        .out_credit   (leaf_credit[3]),
        .parity_error (leaf_parity_error[3]),
        .tag_error    (leaf_tag_error[3])
    );

    pep_leaf #(.LEAF(3'd4), .CREDITS(8)) u_leaf_4 (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty[4]),
        .fifo_rd_en   (fifo_rd_en[4]),
        .fifo_rd_data (fifo_rd_data[159:128]),
        .shot_tag     (shot_count[1:0]),
        .hold         (hold[1]),
        .gain_write   (gain_write[4]),
        .offset_write (offset_write[4]),
        .reg_wdata    (reg_wdata),
        .gain         (gain[44:36]),
        .offset       (offset[79:64]),
        .out_valid    (leaf_valid[4]),
        .out_item     (leaf_item[134:108]),
        .out_credit   (leaf_credit[4]),
        .parity_error (leaf_parity_error[4]),
        .tag_error    (leaf_tag_error[4])
    );

    pep_leaf #(.LEAF(3'd5), .CREDITS(8)) u_leaf_5 (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty[5]),
        .fifo_rd_en   (fifo_rd_en[5]),
        .fifo_rd_data (fifo_rd_data[191:160]),
        .shot_tag     (shot_count[1:0]),
        .hold         (hold[1]),
        .gain_write   (gain_write[5]),
        .offset_write (offset_write[5]),
        .reg_wdata    (reg_wdata),
        .gain         (gain[53:45]),
        .offset       (offset[95:80]),
        .out_valid    (leaf_valid[5]),
        .out_item     (leaf_item[161:135]),
        .out_credit   (leaf_credit[5]),
        .parity_error (leaf_parity_error[5]),
        .tag_error    (leaf_tag_error[5])
    );

    pep_leaf #(.LEAF(3'd6), .CREDITS(10)) u_leaf_6 (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty[6]),
        .fifo_rd_en   (fifo_rd_en[6]),
        .fifo_rd_data (fifo_rd_data[223:192]),
        .shot_tag     (shot_count[1:0]),
        .hold         (hold[1]),
        .gain_write   (gain_write[6]),
        .offset_write (offset_write[6]),
        .reg_wdata    (reg_wdata),
        .gain         (gain[62:54]),
        .offset       (offset[111:96]),
        .out_valid    (leaf_valid[6]),
        .out_item     (leaf_item[188:162]),
        .out_credit   (leaf_credit[6]),
        .parity_error (leaf_parity_error[6]),
        .tag_error    (leaf_tag_error[6])
    );

    pep_leaf #(.LEAF(3'd7), .CREDITS(8)) u_leaf_7 (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_rst_n    (cfg_rst_n),
        .test_mode    (test_mode),
        .fifo_empty   (fifo_empty[7]),
        .fifo_rd_en   (fifo_rd_en[7]),
        .fifo_rd_data (fifo_rd_data[255:224]),
        .shot_tag     (shot_count[1:0]),
        .hold         (hold[1]),
        .gain_write   (gain_write[7]),
        .offset_write (offset_write[7]),
        .reg_wdata    (reg_wdata),
        .gain         (gain[71:63]),
        .offset       (offset[127:112]),
        .out_valid    (leaf_valid[7]),
        .out_item     (leaf_item[215:189]),
        .out_credit   (leaf_credit[7]),
        .parity_error (leaf_parity_error[7]),
        .tag_error    (leaf_tag_error[7])
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_error <= 1'b0;
            tag_error    <= 1'b0;
        end else begin
            parity_error <= |leaf_parity_error;
            tag_error    <= |leaf_tag_error;
        end
    end

    // -------------------------------------------------------------------------
    // Long B0 to B2 link
    // -------------------------------------------------------------------------

    wire        far_valid;
    wire [26:0] far_item;
    wire        far_credit;

    // B2 sits diagonally from its node, so its link and credit return get one
    // more register each, and the node queue gets two more entries.
    pep_link u_link_b2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (leaf_valid[6]),
        .in_item    (leaf_item[188:162]),
        .in_credit  (leaf_credit[6]),
        .out_valid  (far_valid),
        .out_item   (far_item),
        .out_credit (far_credit)
    );

    // -------------------------------------------------------------------------
    // Merge tree
    // -------------------------------------------------------------------------

    wire [6:0]   node_valid;
    wire [188:0] node_item;
    wire [6:0]   node_credit;
    wire         root_ready;

    // A0 with A3
    pep_node #(.DEPTH_A(8), .DEPTH_B(8), .OUT_CREDITS(4), .ROOT(0)) u_node_0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .a_valid    (leaf_valid[0]),
        .a_item     (leaf_item[26:0]),
        .a_credit   (leaf_credit[0]),
        .b_valid    (leaf_valid[3]),
        .b_item     (leaf_item[107:81]),
        .b_credit   (leaf_credit[3]),
        .out_valid  (node_valid[0]),
        .out_item   (node_item[26:0]),
        .out_credit (node_credit[0]),
        .out_ready  (1'b1)
    );

    // A1 with A2
    pep_node #(.DEPTH_A(8), .DEPTH_B(8), .OUT_CREDITS(4), .ROOT(0)) u_node_1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .a_valid    (leaf_valid[1]),
        .a_item     (leaf_item[53:27]),
        .a_credit   (leaf_credit[1]),
        .b_valid    (leaf_valid[2]),
        .b_item     (leaf_item[80:54]),
        .b_credit   (leaf_credit[2]),
        .out_valid  (node_valid[1]),
        .out_item   (node_item[53:27]),
        .out_credit (node_credit[1]),
        .out_ready  (1'b1)
    );

    // B1 with B3
    pep_node #(.DEPTH_A(8), .DEPTH_B(8), .OUT_CREDITS(4), .ROOT(0)) u_node_2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .a_valid    (leaf_valid[5]),
        .a_item     (leaf_item[161:135]),
        .a_credit   (leaf_credit[5]),
        .b_valid    (leaf_valid[7]),
        .b_item     (leaf_item[215:189]),
        .b_credit   (leaf_credit[7]),
        .out_valid  (node_valid[2]),
        .out_item   (node_item[80:54]),
        .out_credit (node_credit[2]),
        .out_ready  (1'b1)
    );

    // B0 with B2
    pep_node #(.DEPTH_A(8), .DEPTH_B(10), .OUT_CREDITS(4), .ROOT(0)) u_node_3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .a_valid    (leaf_valid[4]),
        .a_item     (leaf_item[134:108]),
        .a_credit   (leaf_credit[4]),
        .b_valid    (far_valid),
        .b_item     (far_item),
        .b_credit   (far_credit),
        .out_valid  (node_valid[3]),
        .out_item   (node_item[107:81]),
        .out_credit (node_credit[3]),
        .out_ready  (1'b1)
    );

    // port A
    pep_node #(.DEPTH_A(4), .DEPTH_B(4), .OUT_CREDITS(4), .ROOT(0)) u_node_4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .a_valid    (node_valid[0]),
        .a_item     (node_item[26:0]),
        .a_credit   (node_credit[0]),
        .b_valid    (node_valid[1]),
        .b_item     (node_item[53:27]),
        .b_credit   (node_credit[1]),
        .out_valid  (node_valid[4]),
        .out_item   (node_item[134:108]),
        .out_credit (node_credit[4]),
        .out_ready  (1'b1)
    );

    // port B
    pep_node #(.DEPTH_A(4), .DEPTH_B(4), .OUT_CREDITS(4), .ROOT(0)) u_node_5 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .a_valid    (node_valid[2]),
        .a_item     (node_item[80:54]),
        .a_credit   (node_credit[2]),
        .b_valid    (node_valid[3]),
        .b_item     (node_item[107:81]),
        .b_credit   (node_credit[3]),
        .out_valid  (node_valid[5]),
        .out_item   (node_item[161:135]),
        .out_credit (node_credit[5]),
        .out_ready  (1'b1)
    );

    // Root, stalled by the dispatch's ready instead of credits
    pep_node #(.DEPTH_A(4), .DEPTH_B(4), .OUT_CREDITS(4), .ROOT(1)) u_node_6 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .a_valid    (node_valid[4]),
        .a_item     (node_item[134:108]),
        .a_credit   (node_credit[4]),
        .b_valid    (node_valid[5]),
        .b_item     (node_item[161:135]),
        .b_credit   (node_credit[5]),
        .out_valid  (node_valid[6]),
        .out_item   (node_item[188:162]),
        .out_credit (1'b0),
        .out_ready  (root_ready)
    );

    assign node_credit[6] = 1'b0;

    // -------------------------------------------------------------------------
    // Dispatch
    // -------------------------------------------------------------------------

    pep_dispatch u_dispatch (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .root_valid   (node_valid[6]),
        .root_item    (node_item[188:162]),
        .root_ready   (root_ready),
        .beam_a_busy  (beam_a_busy),
        .beam_b_busy  (beam_b_busy),
        .ev_a_valid   (ev_a_valid),
        .ev_a_marker  (ev_a_marker),
        .ev_a_channel (ev_a_channel),
        .ev_a_tag     (ev_a_tag),
        .ev_a_time    (ev_a_time),
        .ev_b_valid   (ev_b_valid),
        .ev_b_marker  (ev_b_marker),
        .ev_b_channel (ev_b_channel),
        .ev_b_tag     (ev_b_tag),
        .ev_b_time    (ev_b_time)
    );

endmodule
