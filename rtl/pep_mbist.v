// =============================================================================
// pep_mbist.v : March C- memory self-test controller
// =============================================================================
module pep_mbist #(
    parameter MEMORIES    = 8,
    parameter WIDTH       = 32,
    parameter INDEX_WIDTH = 3,
    parameter PASSES      = 1,
    parameter CONFIRM     = 1,
    // 1: each memory compares beside itself (read_data_* unused)
    parameter LOCAL_COMPARE = 0
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_mode,

    input  wire                      control_write,
    input  wire [1:0]                control_data,
    input  wire [2:0]                read_select,
    output reg  [15:0]               read_value,

    input  wire                      pipeline_held,
    input  wire [1:0]                receiver_reset,
    input  wire [1:0]                receiver_held,
    input  wire [1:0]                port_active,

    output wire                      hold,
    output wire                      clear,
    output wire                      select_data,
    output wire                      select_clock,

    output wire                      test_a_en,
    output wire                      test_a_write,
    output wire                      test_b_en,
    output wire                      test_b_write,
    output reg  [7:0]                test_address,
    output reg  [WIDTH-1:0]          test_data,
    output wire                      capture,
    input  wire [MEMORIES*WIDTH-1:0] read_data_a,
    input  wire [MEMORIES*WIDTH-1:0] read_data_b,

    // Compare beside each memory (LOCAL_COMPARE = 1)
    output wire [1:0]                expected_bits,
    input  wire [MEMORIES-1:0]       local_report,

    output wire                      failed
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------
    localparam IDLE      = 4'd0;
    localparam CHECK     = 4'd1;
    localparam ENTER     = 4'd2;
    localparam SELECT    = 4'd3;
    localparam CLOCK     = 4'd4;
    localparam RUN       = 4'd5;
    localparam DRAIN     = 4'd6;
    localparam UNCLOCK   = 4'd7;
    localparam UNSELECT  = 4'd8;
    localparam RELEASE   = 4'd9;

    localparam LAST_PASS = PASSES - 1;

    (* fsm_encoding = "none" *)
    reg  [3:0]             state;
    reg  [5:0]             step_count;
    reg                    abort_request;

    reg                    hold_q;
    reg                    clear_q;
    reg                    select_data_q;
    reg                    select_clock_q;

    reg                    busy_flag;
    reg                    done_flag;
    reg                    refused_flag;
    reg                    aborted_flag;
    reg                    failed_flag;

    reg  [MEMORIES-1:0]    fail_flags;
    reg  [7:0]             fault_address;
    reg  [INDEX_WIDTH-1:0] fault_index;
    reg  [2:0]             fault_element;
    reg                    fault_background;
    reg                    fault_pass;
    reg  [WIDTH-1:0]       fault_bits;

    wire                   start   = control_write & control_data[0];
    wire                   stop    = control_write & control_data[1];
    wire                   in_reset = ~rst_n;

    // ------------------------------------------------------------------------
    // Gated clock
    // ------------------------------------------------------------------------
    wire                   bist_clk;

    pep_clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (busy_flag | control_write | in_reset),
        .test_enable (test_mode),
        .gated_clk   (bist_clk)
    );

    // ------------------------------------------------------------------------
    // Receiver confirmation
    // ------------------------------------------------------------------------
    wire                   start_allowed;
    wire                   check_passed;
    wire                   check_failed;

    generate
        if (CONFIRM) begin : g_confirm
            wire [1:0] held_seen;
            reg  [1:0] confirmed;
            reg  [1:0] active_seen;

            pep_sync u_held_sync_a (
                .clk   (bist_clk),
                .rst_n (rst_n),
                .d     (receiver_held[0]),
                .q     (held_seen[0])
            );

            pep_sync u_held_sync_b (
                .clk   (bist_clk),
                .rst_n (rst_n),
                .d     (receiver_held[1]),
                .q     (held_seen[1])
            );

            always @(posedge bist_clk or negedge rst_n) begin
                if (!rst_n) begin
                    confirmed   <= 2'b00;
                    active_seen <= 2'b00;
                end else if (state == CHECK) begin
                    // The synchronizers run only while the controller is
                    // busy, so their first two outputs of a check are stale.
                    confirmed   <= confirmed | (held_seen & {2{step_count >= 6'd2}});
                    active_seen <= active_seen | port_active;
                end else begin
                    confirmed   <= 2'b00;
                    active_seen <= 2'b00;
                end
            end

            // A port whose clock showed no activity in the whole window
            // writes nothing, so it counts as held.
            assign start_allowed = pipeline_held & (&receiver_reset);
            assign check_passed  = (&confirmed) |
                                   ((step_count == 6'd63) & (&(confirmed | ~active_seen)));
            assign check_failed  = ~start_allowed |
                                   ((step_count == 6'd63) & ~(&(confirmed | ~active_seen)));
        end else begin : g_no_confirm
            assign start_allowed = pipeline_held;
            assign check_passed  = 1'b1;
            assign check_failed  = 1'b0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // March position
    // ------------------------------------------------------------------------
    reg                    pass;
    reg                    background;
    reg  [2:0]             element;
    reg  [7:0]             address;
    reg                    phase;

    wire                   pair_element  = (element != 3'd0) & (element != 3'd5);
    wire                   write_op      = (element == 3'd0) | (pair_element & phase);
    wire                   read_op       = ~write_op;
    wire                   descending    = (element == 3'd3) | (element == 3'd4);
    wire                   address_last  = descending ? (address == 8'd0) : (address == 8'd255);
    wire                   element_last  = address_last & (~pair_element | phase);
    wire                   background_last = element_last & (element == 3'd5);
    wire                   march_last    = background_last & background & (pass == LAST_PASS);

    wire [WIDTH-1:0]       checkerboard       = address[0] ? {(WIDTH/2){2'b10}} : {(WIDTH/2){2'b01}};
    wire [WIDTH-1:0]       pattern       = background ? {WIDTH{1'b0}} : checkerboard;
    wire                   write_invert  = (element == 3'd1) | (element == 3'd3);
    wire [WIDTH-1:0]       write_word    = pattern ^ {WIDTH{write_invert}};

    wire                   running       = (state == RUN) & ~abort_request;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass       <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            address    <= 8'd0;
            phase      <= 1'b0;
        end else if (running) begin
            if (pair_element & ~phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;

                if (element_last) begin
                    // Elements 3 and 4 walk down from the top address
                    address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;

                    if (element == 3'd5) begin
                        element    <= 3'd0;
                        background <= ~background;
                        if (background)
                            pass <= ~pass;
                    end else begin
                        element <= element + 3'd1;
                    end
                end else if (descending) begin
                    address <= address - 8'd1;
                end else begin
                    address <= address + 8'd1;
                end
            end
        end else if (state == IDLE) begin
            pass       <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            address    <= 8'd0;
            phase      <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Memory operations
    // ------------------------------------------------------------------------
    reg                    issue_write;
    reg                    issue_read;
    reg                    issue_pass;
    reg  [7:0]             issue_address;
    reg  [4:0]             issue_code;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_write <= 1'b0;
            issue_read  <= 1'b0;
            issue_pass  <= 1'b0;
        end else begin
            issue_write <= running & write_op;
            issue_read  <= running & read_op;
            issue_pass  <= pass;
        end
    end

    always @(posedge bist_clk) begin
        test_address   <= address;
        test_data      <= write_word;
        issue_address  <= address;
        issue_code     <= {pass, background, element};
    end

    // Pass 0 writes on port A and reads on port B, pass 1 the reverse
    assign test_a_en    = ~test_mode & (issue_pass ? issue_read : issue_write);
    assign test_a_write = ~test_mode & ~issue_pass & issue_write;
    assign test_b_en    = ~test_mode & (issue_pass ? issue_write : issue_read);
    assign test_b_write = ~test_mode & issue_pass & issue_write;

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------
    // The memory reads at the edge after the issue, its data is captured at
    // the next one and compared at the third.
    reg                    read_pending;
    reg                    check_valid;
    reg                    check_pass;
    reg  [7:0]             pending_address;
    reg  [7:0]             check_address;
    reg  [4:0]             pending_code;
    reg  [4:0]             check_code;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            check_valid  <= 1'b0;
        end else begin
            read_pending <= issue_read;
            check_valid  <= read_pending;
        end
    end

    always @(posedge bist_clk) begin
        pending_address  <= issue_address;
        pending_code     <= issue_code;
        check_address    <= pending_address;
        check_code       <= pending_code;
        check_pass       <= pending_code[4];
    end

    assign capture = read_pending;

    // The expected word repeats two bits, {odd, even}: the memories that
    // compare beside themselves take them with the read, one cycle ahead of
    // their capture.
    generate
        if (LOCAL_COMPARE) begin : g_expected
            wire       issue_inverted = (issue_code[2:0] == 3'd2) | (issue_code[2:0] == 3'd4);
            reg  [1:0] expected_q;

            always @(posedge bist_clk) begin
                if (issue_code[3])
                    expected_q <= {2{issue_inverted}};
                else
                    expected_q <= {issue_address[0], ~issue_address[0]} ^ {2{issue_inverted}};
            end

            assign expected_bits = expected_q;
        end else begin : g_no_expected
            assign expected_bits = 2'b00;
        end
    endgenerate

    // The expected word follows from the background, element and address
    wire             check_inverted = (check_code[2:0] == 3'd2) | (check_code[2:0] == 3'd4);
    wire [WIDTH-1:0] check_pattern  = check_code[3] ? {WIDTH{1'b0}} :
                                      check_address[0] ? {(WIDTH/2){2'b10}} : {(WIDTH/2){2'b01}};
    wire [WIDTH-1:0] check_expected = check_pattern ^ {WIDTH{check_inverted}};

    reg  [MEMORIES-1:0]    mismatch;
    reg  [INDEX_WIDTH-1:0] first_index;
    reg  [WIDTH-1:0]       first_bits;
    integer                memory;

    wire                   record_valid;
    wire [7:0]             record_address;
    wire [4:0]             record_code;

    generate
        if (LOCAL_COMPARE) begin : g_local_compare
            // Each memory reports its first mismatch one cycle after its
            // capture, so the record stage follows the check stage by one.
            // Its report line then carries its failing bits (see Results).
            reg        late_valid;
            reg  [7:0] late_address;
            reg  [4:0] late_code;

            always @(posedge bist_clk or negedge rst_n) begin
                if (!rst_n)
                    late_valid <= 1'b0;
                else
                    late_valid <= check_valid;
            end

            always @(posedge bist_clk) begin
                late_address <= check_address;
                late_code    <= check_code;
            end

            assign record_valid   = late_valid;
            assign record_address = late_address;
            assign record_code    = late_code;

            always @(*) begin
                mismatch    = local_report & {MEMORIES{late_valid}};
                first_index = {INDEX_WIDTH{1'b0}};
                first_bits  = {WIDTH{1'b0}};
                for (memory = MEMORIES - 1; memory >= 0; memory = memory - 1) begin
                    if (mismatch[memory])
                        first_index = memory[INDEX_WIDTH-1:0];
                end
            end
        end else begin : g_central_compare
            assign record_valid   = check_valid;
            assign record_address = check_address;
            assign record_code    = check_code;

            always @(*) begin
                mismatch    = {MEMORIES{1'b0}};
                first_index = {INDEX_WIDTH{1'b0}};
                first_bits  = {WIDTH{1'b0}};
                for (memory = MEMORIES - 1; memory >= 0; memory = memory - 1) begin
                    if (check_pass) begin
                        mismatch[memory] = |(read_data_a[memory*WIDTH +: WIDTH] ^ check_expected);
                        if (mismatch[memory]) begin
                            first_index = memory[INDEX_WIDTH-1:0];
                            first_bits  = read_data_a[memory*WIDTH +: WIDTH] ^ check_expected;
                        end
                    end else begin
                        mismatch[memory] = |(read_data_b[memory*WIDTH +: WIDTH] ^ check_expected);
                        if (mismatch[memory]) begin
                            first_index = memory[INDEX_WIDTH-1:0];
                            first_bits  = read_data_b[memory*WIDTH +: WIDTH] ^ check_expected;
                        end
                    end
                end
            end
        end
    endgenerate

    wire                   fault_now = record_valid & (|mismatch);

    // With the compare beside each memory, the first failing memory sends
    // its 32 failing bits on its report line in the 32 cycles after the
    // record, bit 0 first.
    reg  [5:0]             bits_count;
    wire                   bits_busy = LOCAL_COMPARE && (bits_count != 6'd0);
    wire                   bits_line = local_report[fault_index];

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            step_count     <= 6'd0;
            abort_request  <= 1'b0;
            hold_q         <= 1'b0;
            clear_q        <= 1'b0;
            select_data_q  <= 1'b0;
            select_clock_q <= 1'b0;
            busy_flag      <= 1'b0;
            done_flag      <= 1'b0;
            refused_flag   <= 1'b0;
            aborted_flag   <= 1'b0;
        end else begin
            step_count <= step_count + 6'd1;

            if (busy_flag && stop)
                abort_request <= 1'b1;

            case (state)
                IDLE: begin
                    if (start) begin
                        done_flag     <= 1'b0;
                        aborted_flag  <= 1'b0;
                        abort_request <= 1'b0;
                        step_count    <= 6'd0;
                        if (!test_mode && start_allowed) begin
                            refused_flag <= 1'b0;
                            busy_flag    <= 1'b1;
                            state        <= CONFIRM ? CHECK : ENTER;
                            if (!CONFIRM) begin
                                hold_q  <= 1'b1;
                                clear_q <= 1'b1;
                            end
                        end else begin
                            refused_flag <= 1'b1;
                        end
                    end
                end

                CHECK: begin
                    if (abort_request || stop) begin
                        state        <= IDLE;
                        busy_flag    <= 1'b0;
                        done_flag    <= 1'b1;
                        aborted_flag <= 1'b1;
                    end else if (check_failed) begin
                        state        <= IDLE;
                        busy_flag    <= 1'b0;
                        refused_flag <= 1'b1;
                    end else if (check_passed) begin
                        state      <= ENTER;
                        step_count <= 6'd0;
                        hold_q     <= 1'b1;
                        clear_q    <= 1'b1;
                    end
                end

                ENTER: begin
                    if (step_count[0]) begin
                        state         <= SELECT;
                        select_data_q <= 1'b1;
                    end
                end

                SELECT: begin
                    if (step_count[0]) begin
                        state          <= CLOCK;
                        select_clock_q <= 1'b1;
                    end
                end

                CLOCK: begin
                    if (step_count[0])
                        state <= RUN;
                end

                RUN: begin
                    if (abort_request || march_last) begin
                        state      <= DRAIN;
                        step_count <= 6'd0;
                    end
                end

                DRAIN: begin
                    // A first fault still being recorded or its bits still
                    // arriving keep the memories selected
                    if (step_count[1:0] == 2'd3 && !bits_busy && !(LOCAL_COMPARE && fault_now && !failed_flag)) begin
                        state          <= UNCLOCK;
                        select_clock_q <= 1'b0;
                    end
                end

                UNCLOCK: begin
                    if (step_count[0]) begin
                        state         <= UNSELECT;
                        select_data_q <= 1'b0;
                    end
                end

                UNSELECT: begin
                    if (step_count[0]) begin
                        state   <= RELEASE;
                        clear_q <= 1'b0;
                    end
                end

                RELEASE: begin
                    if (step_count[0]) begin
                        state        <= IDLE;
                        hold_q       <= 1'b0;
                        busy_flag    <= 1'b0;
                        done_flag    <= 1'b1;
                        aborted_flag <= abort_request;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign hold         = ~test_mode & hold_q;
    assign clear        = ~test_mode & clear_q;
    assign select_data  = ~test_mode & select_data_q;
    assign select_clock = ~test_mode & select_clock_q;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            failed_flag      <= 1'b0;
            fail_flags       <= {MEMORIES{1'b0}};
            fault_address    <= 8'd0;
            fault_index      <= {INDEX_WIDTH{1'b0}};
            fault_element    <= 3'd0;
            fault_background <= 1'b0;
            fault_pass       <= 1'b0;
            fault_bits       <= {WIDTH{1'b0}};
            bits_count       <= 6'd0;
        end else if (state == IDLE && start) begin
            failed_flag      <= 1'b0;
            fail_flags       <= {MEMORIES{1'b0}};
            fault_address    <= 8'd0;
            fault_index      <= {INDEX_WIDTH{1'b0}};
            fault_element    <= 3'd0;
            fault_background <= 1'b0;
            fault_pass       <= 1'b0;
            fault_bits       <= {WIDTH{1'b0}};
            bits_count       <= 6'd0;
        end else begin
            if (record_valid) begin
                fail_flags <= fail_flags | mismatch;
                if (fault_now)
                    failed_flag <= 1'b1;
                if (fault_now && !failed_flag) begin
                    fault_address    <= record_address;
                    fault_index      <= first_index;
                    fault_element    <= record_code[2:0];
                    fault_background <= record_code[3];
                    fault_pass       <= record_code[4];
                    fault_bits       <= first_bits;
                end
            end

            if (LOCAL_COMPARE) begin
                if (fault_now && !failed_flag)
                    bits_count <= 6'd32;
                else if (bits_busy)
                    bits_count <= bits_count - 6'd1;

                if (bits_busy)
                    fault_bits <= {bits_line, fault_bits[WIDTH-1:1]};
            end
        end
    end

    assign failed = failed_flag;

    // ------------------------------------------------------------------------
    // Register view
    // ------------------------------------------------------------------------
    wire [31:0] bits_wide  = fault_bits;
    wire [2:0]  index_wide = fault_index;

    always @(*) begin
        case (read_select)
            3'd0:    read_value = {11'd0, failed_flag, aborted_flag, refused_flag, done_flag, busy_flag};
            3'd1:    read_value = fail_flags;
            3'd2:    read_value = {fault_pass, fault_background, fault_element, index_wide, fault_address};
            3'd3:    read_value = bits_wide[15:0];
            3'd4:    read_value = bits_wide[31:16];
            default: read_value = 16'd0;
        endcase
    end

endmodule
