// =============================================================================
// pep_record.v : centroids, recentring and record beats
// =============================================================================
module pep_record #(
    parameter CANDIDATES = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,

    input  wire                     list_done,
    input  wire [CANDIDATES-1:0]    list_valid,
    input  wire [8*CANDIDATES-1:0]  list_bin,
    input  wire [16*CANDIDATES-1:0] list_count,
    input  wire [17*CANDIDATES-1:0] list_difference,
    input  wire [18*CANDIDATES-1:0] list_sum,
    input  wire [15:0]              threshold,

    input  wire [15:0]              frame_count,
    input  wire [1:0]               frame_tag,
    input  wire [15:0]              frame_background,

    input  wire [15:0]              win_start,
    input  wire [3:0]               win_shift,
    input  wire [15:0]              step_limit,
    input  wire                     recenter_enable,

    output wire                     recenter_valid,
    output reg  [15:0]              recenter_start,
    output wire                     result_valid,
    output wire                     result_passed,
    output wire [7:0]               result_bin,
    output wire                     window_load,
    output wire                     record_busy,

    output reg                      rec_valid,
    output reg  [15:0]              rec_data,
    output wire                     rec_last,
    input  wire                     rec_ready
);

    localparam BEATS = 5 + 3 * CANDIDATES;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    localparam IDLE   = 3'd0;
    localparam PASS   = 3'd1;
    localparam DIVIDE = 3'd2;
    localparam APPLY  = 3'd3;
    localparam LOAD   = 3'd4;
    localparam SEND   = 3'd5;

    reg  [2:0]  state;
    reg  [2:0]  index;
    reg  [3:0]  iteration;
    reg  [CANDIDATES-1:0] passed;
    reg         last_beat;

    wire        last_index = (index == CANDIDATES - 1);
    wire        beat_taken = rec_valid & rec_ready;

    // ------------------------------------------------------------------------
    // Gated clocks
    // ------------------------------------------------------------------------
    // The sequence clock also runs in reset, because a simulation whose reset
    // is low from the start sees no reset edge.
    wire        sequence_clk;
    wire        divider_clk;
    wire        divider_enable;

    pep_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (list_done | (state != IDLE) | rec_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (sequence_clk)
    );

    pep_clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (divider_enable),
        .test_enable (test_mode),
        .gated_clk   (divider_clk)
    );

    // ------------------------------------------------------------------------
    // Threshold test
    // ------------------------------------------------------------------------
    wire [CANDIDATES-1:0] passing;

    genvar j;
    generate
        for (j = 0; j < CANDIDATES; j = j + 1) begin : test
            assign passing[j] = list_valid[j] & (list_count[16*j +: 16] >= threshold);
        end
    endgenerate

    reg  [7:0]  passed_count;

    integer count_index;
    always @(*) begin
        passed_count = 8'd0;
        for (count_index = 0; count_index < CANDIDATES; count_index = count_index + 1)
            passed_count = passed_count + {7'd0, passed[count_index]};
    end

    // ------------------------------------------------------------------------
    // Selected candidate for the divider
    // ------------------------------------------------------------------------
    wire [7:0]  selected_bin        = list_bin[8*index +: 8];
    wire [16:0] selected_difference = list_difference[17*index +: 17];
    wire [17:0] selected_sum        = list_sum[18*index +: 18];
    wire        selected_passed     = passed[index];

    // ------------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------------
    // The offset is below the three-bin sum, so the quotient of
    // 256 * offset / sum has eight bits, one found per cycle.
    reg  [17:0] remainder;
    reg  [17:0] divisor;
    reg  [7:0]  quotient;
    reg         negative;
    reg  [15:0] centroid [0:CANDIDATES-1];

    wire [19:0] trial     = {1'b0, remainder, 1'b0} - {2'b00, divisor};
    wire [15:0] magnitude = selected_difference[16] ? 16'd0 - selected_difference[15:0] : selected_difference[15:0];
    wire [8:0]  fraction  = negative ? 9'd0 - {1'b0, quotient} : {1'b0, quotient};
    wire [15:0] placed    = {selected_bin, 8'd0} + {{7{fraction[8]}}, fraction};

    // Between centroids the divider keeps stepping until its remainder is
    // zero, after which every step holds its value. The gate stops it only
    // there, so it holds exactly what a free-running divider would.
    assign divider_enable = (state == DIVIDE)
                          | (remainder != 18'd0)
                          | (quotient != {8{divisor == 18'd0}});

    always @(posedge divider_clk) begin
        if (state == DIVIDE && iteration == 4'd0) begin
            remainder <= {2'b00, magnitude};
            divisor   <= selected_sum;
            quotient  <= 8'd0;
            negative  <= selected_difference[16];
        end else if (trial[19]) begin
            remainder <= {remainder[16:0], 1'b0};
            quotient  <= {quotient[6:0], 1'b0};
        end else begin
            remainder <= trial[17:0];
            quotient  <= {quotient[6:0], 1'b1};
        end
    end

    always @(posedge sequence_clk) begin
        if (state == DIVIDE && iteration == 4'd9)
            centroid[index] <= placed;
    end

    // ------------------------------------------------------------------------
    // Recentring step
    // ------------------------------------------------------------------------
    // The step is combinational from the best bin and the registers, so the
    // update takes WIN_START, WIN_SHIFT and STEP_LIMIT as they are at its
    // own edge. The three clamped sums are formed beside the limit compares
    // rather than after them, which keeps the path within one cycle.
    wire [8:0]  best_offset = {1'b0, list_bin[7:0]} - 9'd128;
    wire [23:0] best_scaled = {{15{best_offset[8]}}, best_offset} << win_shift;

    wire [21:0] raw        = {{2{best_scaled[23]}}, best_scaled[23:4]};
    wire [21:0] limit      = {6'd0, step_limit};
    wire [21:0] over       = limit - raw;
    wire [21:0] under      = raw + limit;
    wire        above      = over[21];
    wire        beneath    = under[21];

    wire [21:0] moved      = {6'd0, win_start} + raw;
    wire [16:0] raised     = {1'b0, win_start} + {1'b0, step_limit};
    wire [16:0] lowered    = {1'b0, win_start} - {1'b0, step_limit};

    always @(*) begin
        if (above)
            recenter_start = raised[16] ? 16'hFFFF : raised[15:0];
        else if (beneath)
            recenter_start = lowered[16] ? 16'd0 : lowered[15:0];
        else if (moved[21])
            recenter_start = 16'd0;
        else if (moved[20:16] != 5'd0)
            recenter_start = 16'hFFFF;
        else
            recenter_start = moved[15:0];
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            index     <= 3'd0;
            iteration <= 4'd0;
            passed    <= {CANDIDATES{1'b0}};
        end else begin
            case (state)
                IDLE: begin
                    if (list_done)
                        state <= PASS;
                end
                PASS: begin
                    passed    <= passing;
                    index     <= 3'd0;
                    iteration <= 4'd0;
                    state     <= DIVIDE;
                end
                DIVIDE: begin
                    if (iteration == 4'd9 || (iteration == 4'd0 && !selected_passed)) begin
                        iteration <= 4'd0;
                        index     <= index + 3'd1;
                        if (last_index)
                            state <= APPLY;
                    end else begin
                        iteration <= iteration + 4'd1;
                    end
                end
                APPLY: begin
                    state <= LOAD;
                end
                LOAD: begin
                    state <= SEND;
                end
                default: begin
                    if (beat_taken && last_beat)
                        state <= IDLE;
                end
            endcase
        end
    end

    assign recenter_valid = (state == APPLY) & recenter_enable & passed[0];
    assign result_valid   = (state == APPLY);
    assign result_passed  = passed[0];
    assign result_bin     = passed[0] ? list_bin[7:0] : 8'd0;
    assign window_load    = (state == LOAD);
    assign record_busy    = (state != IDLE);

    // ------------------------------------------------------------------------
    // Record beats
    // ------------------------------------------------------------------------
    // The position of the next beat is kept in registers, so the beat
    // select starts from a flip-flop.
    reg  [4:0]  position;
    reg  [1:0]  field;
    reg  [2:0]  candidate;
    reg  [15:0] start_sent;
    reg  [15:0] beat_data;

    wire        load_beat = (state == LOAD) | beat_taken;

    always @(*) begin
        case (position)
            5'd0:    beat_data = frame_count;
            5'd1:    beat_data = {frame_tag, 6'd0, passed_count};
            5'd2:    beat_data = frame_background;
            5'd3:    beat_data = threshold;
            5'd4:    beat_data = start_sent;
            default: begin
                if (!passed[candidate])
                    beat_data = 16'd0;
                else if (field == 2'd0)
                    beat_data = {8'd0, list_bin[8*candidate +: 8]};
                else if (field == 2'd1)
                    beat_data = list_count[16*candidate +: 16];
                else
                    beat_data = centroid[candidate];
            end
        endcase
    end

    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            position  <= 5'd0;
            field     <= 2'd0;
            candidate <= 3'd0;
        end else begin
            if (state == APPLY) begin
                position  <= 5'd0;
                field     <= 2'd0;
                candidate <= 3'd0;
            end else if (load_beat && !last_beat) begin
                position <= position + 5'd1;
                if (position >= 5'd5) begin
                    if (field == 2'd2) begin
                        field     <= 2'd0;
                        candidate <= candidate + 3'd1;
                    end else begin
                        field <= field + 2'd1;
                    end
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            last_beat <= 1'b0;
        end else begin
            if (state == LOAD) begin
                rec_valid <= 1'b1;
                last_beat <= 1'b0;
            end else if (beat_taken) begin
                rec_valid <= ~last_beat;
                last_beat <= (position == BEATS - 1);
            end
        end
    end

    // The window start of the record is the register just after its update,
    // so a bus write that won against the recentring is the one reported.
    always @(posedge sequence_clk) begin
        if (state == LOAD)
            start_sent <= win_start;
    end

    always @(posedge clk) begin
        if (load_beat)
            rec_data <= beat_data;
    end

    assign rec_last = last_beat;

endmodule
