// =============================================================================
// pep_fifo.v : channel FIFO, port clock to core clock
// =============================================================================
module pep_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_en,
    input  wire [31:0] wr_data,
    output wire        wr_full,
    output wire        wr_one_free,
    output wire        wr_empty,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_en,
    output wire        rd_empty,
    output wire [31:0] rd_data,

    input  wire        test_mode,
    input  wire        bist_select_data,
    input  wire        bist_select_clock,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [7:0]  bist_address,
    input  wire [31:0] bist_data,
    input  wire        bist_capture,
    input  wire        bist_rst_n,
    input  wire [1:0]  bist_expected,
    output wire        bist_report
);

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    reg  [8:0]  write_count;
    reg  [8:0]  write_gray;
    reg         store_write;
    reg  [7:0]  store_address;
    reg  [31:0] store_data;
    reg         full_flag;
    reg         one_free_flag;
    reg         empty_flag;

    wire [8:0]  read_gray_seen;
    reg  [8:0]  read_count_seen;
    wire [8:0]  used;

    integer     position;

    // Read pointer from Gray
    always @(*) begin
        read_count_seen[8] = read_gray_seen[8];
        for (position = 7; position >= 0; position = position - 1) begin
            read_count_seen[position] = read_count_seen[position + 1] ^ read_gray_seen[position];
        end
    end

    assign used = write_count - read_count_seen;

    // An entry is reserved on wr_en and written into the SRAM one edge later.
    // The Gray pointer lags the reserved count by that edge, which keeps the
    // reader off an entry until the SRAM holds it, while the flags count it at once.
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_count   <= 9'd0;
            write_gray    <= 9'd0;
            store_write   <= 1'b0;
            full_flag     <= 1'b0;
            one_free_flag <= 1'b0;
            empty_flag    <= 1'b1;
        end else begin
            if (wr_en) begin
                write_count <= write_count + 9'd1;
            end

            write_gray  <= write_count ^ (write_count >> 1);
            store_write <= wr_en;

            if (wr_en) begin
                full_flag     <= (used == 9'd255);
                one_free_flag <= (used == 9'd254);
                empty_flag    <= 1'b0;
            end else begin
                full_flag     <= (used == 9'd256);
                one_free_flag <= (used == 9'd255);
                empty_flag    <= (used == 9'd0);
            end
        end
    end

    // SRAM inputs
    always @(posedge wr_clk) begin
        store_address <= write_count[7:0];
        store_data    <= wr_data;
    end

    assign wr_full     = full_flag;
    assign wr_one_free = one_free_flag;
    assign wr_empty    = empty_flag;

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    reg  [8:0]  read_count;
    reg  [8:0]  read_gray;
    reg         read_empty;

    wire [8:0]  write_gray_seen;
    wire [8:0]  read_next;
    wire [8:0]  read_next_gray;

    assign read_next      = read_count + 9'd1;
    assign read_next_gray = read_next ^ (read_next >> 1);

    // rd_en only selects between precomputed values
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_count <= 9'd0;
            read_gray  <= 9'd0;
            read_empty <= 1'b1;
        end else if (rd_en) begin
            read_count <= read_next;
            read_gray  <= read_next_gray;
            read_empty <= (read_next_gray == write_gray_seen);
        end else begin
            read_empty <= (read_gray == write_gray_seen);
        end
    end

    assign rd_empty = read_empty;

    // -------------------------------------------------------------------------
    // Pointer crossings
    // -------------------------------------------------------------------------

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_pointer
            pep_sync u_write_sync (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_seen[bit_index])
            );

            pep_sync u_read_sync (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_seen[bit_index])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Store
    // -------------------------------------------------------------------------

    // The self-test reaches the store through its functional pins. Port A's
    // clock moves to the core clock only while both of its enables are low.
    wire        store_clk;
    wire        sram_wr_en   = bist_select_data ? bist_write   : store_write;
    wire [7:0]  sram_wr_addr = bist_select_data ? bist_address : store_address;
    wire [31:0] sram_wr_data = bist_select_data ? bist_data    : store_data;
    wire        sram_rd_en   = bist_select_data ? bist_read    : rd_en;
    wire [7:0]  sram_rd_addr = bist_select_data ? bist_address : read_count[7:0];

    pep_clock_mux u_store_clock (
        .func_clk  (wr_clk),
        .test_clk  (rd_clk),
        .test_mode (bist_select_clock),
        .clk_out   (store_clk)
    );

    pep_sram_256x32 u_sram (
        .wr_clk  (store_clk),
        .wr_en   (sram_wr_en),
        .wr_addr (sram_wr_addr),
        .wr_data (sram_wr_data),
        .rd_clk  (rd_clk),
        .rd_en   (sram_rd_en),
        .rd_addr (sram_rd_addr),
        .rd_data (rd_data)
    );

    // -------------------------------------------------------------------------
    // Self-test read compare
    // -------------------------------------------------------------------------

    // The read data of a test read is compared beside the macro. The capture
    // register takes read data XOR the expected word ({odd, even} repeated)
    // in the cycle after the read. At this memory's first mismatch it stops
    // taking reads: the report line to the controller is high for one cycle,
    // and from the next cycle on the register shifts its failing bits out on
    // the same line, bit 0 first, one a cycle, while the test selects the
    // memories. Only that one line leaves for the controller.
    wire        capture_clk;
    wire        check_clk;
    reg  [31:0] capture_bits;
    reg         capture_valid;
    reg         capture_frozen;
    reg         report;

    wire        mismatch_now   = capture_valid & (|capture_bits);
    wire        capture_enable = bist_capture & ~capture_frozen & ~mismatch_now;
    wire [31:0] expected_word  = {16{bist_expected}};

    pep_clock_gate u_capture_gate (
        .clk         (rd_clk),
        .enable      (capture_enable | capture_frozen),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (capture_frozen)
            capture_bits <= {1'b0, capture_bits[31:1]};
        else
            capture_bits <= rd_data ^ expected_word;
    end

    // The check flags run while the test selects the memories and until
    // they have returned to zero after it.
    pep_clock_gate u_check_gate (
        .clk         (rd_clk),
        .enable      (bist_select_data | capture_valid | capture_frozen | report),
        .test_enable (test_mode),
        .gated_clk   (check_clk)
    );

    always @(posedge check_clk or negedge bist_rst_n) begin
        if (!bist_rst_n) begin
            capture_valid  <= 1'b0;
            capture_frozen <= 1'b0;
            report         <= 1'b0;
        end else begin
            capture_valid  <= capture_enable;
            capture_frozen <= bist_select_data & (capture_frozen | mismatch_now);
            report         <= mismatch_now | (capture_frozen & capture_bits[0]);
        end
    end

    assign bist_report = report;

endmodule
