// =============================================================================
// pep_out.v : output port, records and rate-limited events
// =============================================================================
module pep_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // In-window events
    input  wire        hit_a_valid,
    input  wire [7:0]  hit_a_bin,
    input  wire [19:0] hit_a_time,
    input  wire        hit_b_valid,
    input  wire [7:0]  hit_b_bin,
    input  wire [19:0] hit_b_time,

    // Surface records
    input  wire        rec_a_valid,
    input  wire [15:0] rec_a_data,
    input  wire        rec_a_last,
    output reg         rec_a_ready,
    input  wire        rec_b_valid,
    input  wire [15:0] rec_b_data,
    input  wire        rec_b_last,
    output reg         rec_b_ready,

    // Register bus
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [3:0]  reg_addr,
    output reg  [15:0] reg_rdata,

    // Settings
    input  wire [15:0] event_rate,
    input  wire [7:0]  event_burst,
    input  wire        event_enable,
    input  wire        record_enable,

    // Port
    output reg  [3:0]  out_data,
    output reg         out_valid,
    output wire        out_clk
);

    localparam       QUEUE_DEPTH  = 8;

    localparam [2:0] TYPE_EVENT   = 3'b001;
    localparam [2:0] TYPE_RECORD  = 3'b010;

    // Hit capture
    reg         hit_valid;
    reg         hit_beam;
    reg  [7:0]  hit_bin;
    reg  [19:0] hit_time;

    // Token bucket
    reg  [15:0] token_fraction;
    reg         token_carry;
    reg  [7:0]  token_count;
    wire        token_take;
    wire        event_drop;

    // Event queue
    reg  [28:0] queue [0:QUEUE_DEPTH-1];
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;
    reg  [3:0]  queue_count;
    wire        queue_full;
    wire        queue_pop;
    wire        queue_flush;
    wire [28:0] queue_entry;

    // Packet formatter
    reg  [1:0]  divider;
    wire        slot_end;
    wire        start_slot;
    wire        start_record_a_next;
    wire        start_record_b_next;
    wire        start_event_next;
    reg         start_record_a;
    reg         start_record_b;
    reg         start_event;
    reg         active;
    reg         packet_record;
    reg         packet_beam;
    reg         last_beat;
    reg  [15:0] beat;
    reg  [15:0] event_low;
    reg  [1:0]  nibble;
    reg  [3:0]  nibble_value;
    wire        beat_end;

    // Record handshake
    wire        take_a;
    wire        take_b;
    wire        drain_a;
    wire        drain_b;
    reg         drain_a_ready;
    reg         drain_b_ready;
    reg         drain_a_open;
    reg         drain_b_open;

    // Output registers
    reg         fall_rst_stage;
    reg         fall_rst_n;
    wire        fall_stage_reset_n;
    wire        fall_reset_n;

    // Counters
    reg  [15:0] events_sent;
    reg  [15:0] events_dropped;
    reg  [15:0] records_sent;

    // Gates open in reset, so that the reset also acts at clock edges
    wire        in_reset;

    assign in_reset = !rst_n;

    // -------------------------------------------------------------------------
    // Hit capture
    // -------------------------------------------------------------------------

    // The dispatch hands out one item per cycle and both beams have the same
    // latency, so the two hit strobes never meet.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
            hit_beam  <= 1'b0;
            hit_bin   <= 8'd0;
            hit_time  <= 20'd0;
        end else begin
            hit_valid <= hit_a_valid || hit_b_valid;
            hit_beam  <= !hit_a_valid;
            hit_bin   <= hit_a_valid ? hit_a_bin  : hit_b_bin;
            hit_time  <= hit_a_valid ? hit_a_time : hit_b_time;
        end
    end

    // -------------------------------------------------------------------------
    // Token bucket
    // -------------------------------------------------------------------------

    // The fraction carries into the count one cycle later, which keeps the
    // 16-bit add out of the count loop. Events that arrive while the event
    // output is disabled are not counted, and queued ones are flushed one a
    // cycle and counted as dropped. An event start decided in the cycle before
    // the disable still goes out.
    assign token_take  = hit_valid && event_enable && (token_count != 8'd0) && !queue_full;
    assign queue_flush = !event_enable && (queue_count != 4'd0) && !start_event;
    assign event_drop  = (hit_valid && event_enable && !token_take) || queue_flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_fraction <= 16'd0;
            token_carry    <= 1'b0;
            token_count    <= 8'd0;
        end else begin
            {token_carry, token_fraction} <= {1'b0, token_fraction} + {1'b0, event_rate};

            if (token_count > event_burst)
                token_count <= event_burst;
            else if (token_carry && !token_take && token_count != event_burst)
                token_count <= token_count + 8'd1;
            else if (token_take && !token_carry)
                token_count <= token_count - 8'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Event queue
    // -------------------------------------------------------------------------

    assign queue_full  = queue_count[3];
    assign queue_entry = queue[queue_head];
    assign queue_pop   = start_event || queue_flush;

    // One gate per entry, opened by the write to that entry
    genvar slot;

    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_entry
            wire entry_load;
            wire entry_clk;

            assign entry_load = token_take && (queue_tail == slot);

            pep_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_load || in_reset),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue[slot] <= 29'd0;
                end else begin
                    if (entry_load) begin
                        queue[slot] <= {hit_beam, hit_bin, hit_time};
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (token_take) begin
                queue_tail <= queue_tail + 3'd1;
            end

            if (queue_pop)
                queue_head <= queue_head + 3'd1;

            if (token_take && !queue_pop)
                queue_count <= queue_count + 4'd1;
            else if (queue_pop && !token_take)
                queue_count <= queue_count - 4'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Clock divider
    // -------------------------------------------------------------------------

    // out_clk is divider[1]. The nibble state advances at the end of every odd
    // divider cycle. Packets start and end only where divider[1] falls, so a
    // first nibble is sampled at a rising out_clk edge. A packet that ends
    // blocks the start in the same cycle, which leaves one idle out_clk cycle.
    pep_clock_buffer u_clock_buffer (
        .clk_in  (divider[1]),
        .clk_out (out_clk)
    );

    assign slot_end = divider[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            divider <= 2'd0;
        else
            divider <= divider + 2'd1;
    end

    // -------------------------------------------------------------------------
    // Packet selection
    // -------------------------------------------------------------------------

    // The start is decided in the cycle before the start slot and registered,
    // to keep the divider and the selection out of the queue count path.
    // active cannot change across that edge. A record beat seen here is held
    // until it is taken, and the queue only grows while the event output is
    // enabled, so the registered decision is still valid in the start slot.
    assign start_slot          = (divider == 2'b10) && !active;
    assign start_record_a_next = start_slot && record_enable && rec_a_valid && !rec_a_ready && !drain_a_open;
    assign start_record_b_next = start_slot && record_enable && rec_b_valid && !rec_b_ready && !drain_b_open && !start_record_a_next;
    assign start_event_next    = start_slot && event_enable && (queue_count != 4'd0) && !start_record_a_next && !start_record_b_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_record_a <= 1'b0;
            start_record_b <= 1'b0;
            start_event    <= 1'b0;
        end else begin
            start_record_a <= start_record_a_next;
            start_record_b <= start_record_b_next;
            start_event    <= start_event_next;
        end
    end

    // -------------------------------------------------------------------------
    // Packet formatter
    // -------------------------------------------------------------------------

    assign beat_end = slot_end && active && (nibble == 2'd3);

    // Every branch below needs a start or an active slot end
    wire        formatter_load;
    wire        formatter_clk;

    assign formatter_load = start_record_a || start_record_b || start_event || (slot_end && active);

    pep_clock_gate u_formatter_gate (
        .clk         (clk),
        .enable      (formatter_load || in_reset),
        .test_enable (test_mode),
        .gated_clk   (formatter_clk)
    );

    always @(posedge formatter_clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            packet_record <= 1'b0;
            packet_beam   <= 1'b0;
            last_beat     <= 1'b0;
            beat          <= 16'd0;
            event_low     <= 16'd0;
            nibble        <= 2'd0;
        end else if (start_record_a || start_record_b) begin
            active        <= 1'b1;
            packet_record <= 1'b1;
            packet_beam   <= start_record_b;
            last_beat     <= 1'b0;
            beat          <= {TYPE_RECORD, start_record_b, 12'h000};
            nibble        <= 2'd0;
        end else if (start_event) begin
            active        <= 1'b1;
            packet_record <= 1'b0;
            last_beat     <= 1'b0;
            beat          <= {TYPE_EVENT, queue_entry[28], queue_entry[27:20], queue_entry[19:16]};
            event_low     <= queue_entry[15:0];
            nibble        <= 2'd0;
        end else if (beat_end && last_beat) begin
            active <= 1'b0;
            nibble <= 2'd0;
        end else if (beat_end && !packet_record) begin
            beat      <= event_low;
            last_beat <= 1'b1;
            nibble    <= 2'd0;
        end else if (beat_end) begin
            beat      <= packet_beam ? rec_b_data : rec_a_data;
            last_beat <= packet_beam ? rec_b_last : rec_a_last;
            nibble    <= 2'd0;
        end else if (slot_end && active) begin
            nibble <= nibble + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Record handshake
    // -------------------------------------------------------------------------

    // rec_x_ready is a register, raised for the cycle that ends a record beat,
    // which is known one cycle ahead.
    assign take_a = !slot_end && active && packet_record && !packet_beam && (nibble == 2'd3) && !last_beat;
    assign take_b = !slot_end && active && packet_record && packet_beam && (nibble == 2'd3) && !last_beat;

    // A disabled record output takes and discards the beams' records, one beat
    // every other cycle, so that the beams keep closing frames. A record already
    // on the port completes, and a record whose discard has begun is discarded
    // to its last beat even if the output is enabled again meanwhile.
    assign drain_a = (!record_enable || drain_a_open) && rec_a_valid && !rec_a_ready && !start_record_a && !(active && packet_record && !packet_beam);
    assign drain_b = (!record_enable || drain_b_open) && rec_b_valid && !rec_b_ready && !start_record_b && !(active && packet_record && packet_beam);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_a_ready   <= 1'b0;
            rec_b_ready   <= 1'b0;
            drain_a_ready <= 1'b0;
            drain_b_ready <= 1'b0;
            drain_a_open  <= 1'b0;
            drain_b_open  <= 1'b0;
        end else begin
            rec_a_ready   <= take_a | drain_a;
            rec_b_ready   <= take_b | drain_b;
            drain_a_ready <= drain_a;
            drain_b_ready <= drain_b;
            if (drain_a_ready)
                drain_a_open <= !rec_a_last;
            if (drain_b_ready)
                drain_b_open <= !rec_b_last;
        end
    end

    // -------------------------------------------------------------------------
    // Output registers
    // -------------------------------------------------------------------------

    always @(*) begin
        case (nibble)
            2'd0:    nibble_value = beat[15:12];
            2'd1:    nibble_value = beat[11:8];
            2'd2:    nibble_value = beat[7:4];
            default: nibble_value = beat[3:0];
        endcase
    end

    // The falling-edge registers take a reset released on the falling edge,
    // so their recovery is a full-cycle path. The falling-edge flop is reset
    // by a local rising-edge copy of rst_n, which keeps the long reset tree on
    // full-cycle paths and leaves the half-cycle step on one short net. Both
    // flops assert at once with rst_n and release 1.5 cycles after it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fall_rst_stage <= 1'b0;
        else
            fall_rst_stage <= 1'b1;
    end

    // In test mode both local resets come from rst_n, as in every reset
    // synchronizer, so that bits shifted through these flops cannot reset the
    // flops behind them.
    assign fall_stage_reset_n = test_mode ? rst_n : fall_rst_stage;
    assign fall_reset_n       = test_mode ? rst_n : fall_rst_n;

    always @(negedge clk or negedge fall_stage_reset_n) begin
        if (!fall_stage_reset_n)
            fall_rst_n <= 1'b0;
        else
            fall_rst_n <= 1'b1;
    end

    // Falling-edge launch, half a core cycle after each out_clk edge, to
    // centre the data in the pad budget of both edges.
    always @(negedge clk or negedge fall_reset_n) begin
        if (!fall_reset_n) begin
            out_data  <= 4'd0;
            out_valid <= 1'b0;
        end else if (!divider[0]) begin
            out_data  <= active ? nibble_value : 4'd0;
            out_valid <= active;
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    wire        sent_load;
    wire        dropped_load;
    wire        records_load;
    wire        sent_clk;
    wire        dropped_clk;
    wire        records_clk;

    assign sent_load    = start_event && events_sent != 16'hFFFF;
    assign dropped_load = event_drop && events_dropped != 16'hFFFF;
    assign records_load = (start_record_a || start_record_b) && records_sent != 16'hFFFF;

    pep_clock_gate u_sent_gate (
        .clk         (clk),
        .enable      (sent_load || in_reset),
        .test_enable (test_mode),
        .gated_clk   (sent_clk)
    );

    always @(posedge sent_clk or negedge rst_n) begin
        if (!rst_n)
            events_sent <= 16'd0;
        else if (sent_load)
            events_sent <= events_sent + 16'd1;
    end

    pep_clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (dropped_load || in_reset),
        .test_enable (test_mode),
        .gated_clk   (dropped_clk)
    );

    always @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n)
            events_dropped <= 16'd0;
        else if (dropped_load)
            events_dropped <= events_dropped + 16'd1;
    end

    pep_clock_gate u_records_gate (
        .clk         (clk),
        .enable      (records_load || in_reset),
        .test_enable (test_mode),
        .gated_clk   (records_clk)
    );

    always @(posedge records_clk or negedge rst_n) begin
        if (!rst_n)
            records_sent <= 16'd0;
        else if (records_load)
            records_sent <= records_sent + 16'd1;
    end

    // -------------------------------------------------------------------------
    // Register bus
    // -------------------------------------------------------------------------

    // The counters are read-only, so writes are ignored.
    wire        read_load;
    wire        read_clk;

    assign read_load = reg_valid && !reg_write;

    pep_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load || in_reset),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 16'd0;
        end else if (read_load) begin
            case (reg_addr)
                4'hA:    reg_rdata <= events_sent;
                4'hB:    reg_rdata <= events_dropped;
                4'hC:    reg_rdata <= records_sent;
                default: reg_rdata <= 16'd0;
            endcase
        end
    end

endmodule
