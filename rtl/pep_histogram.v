// =============================================================================
// pep_histogram.v : ping-pong banks with read-modify-write increment
// =============================================================================
module pep_histogram (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        item_valid,
    input  wire [7:0]  item_bin,
    input  wire        item_bank,
    input  wire        item_start,

    input  wire        finder_read,
    input  wire        finder_clear,
    input  wire        finder_all,
    input  wire        finder_bank,
    input  wire [6:0]  finder_address,
    output wire [15:0] finder_low,
    output wire [15:0] finder_high,

    output wire        scan_start,
    output wire        scan_bank,
    output reg         count_saturated,

    input  wire        bist_select,
    input  wire        bist_a_en,
    input  wire        bist_a_write,
    input  wire        bist_b_en,
    input  wire        bist_b_write,
    input  wire [7:0]  bist_address,
    input  wire [15:0] bist_data,
    output wire [31:0] bist_read_a,
    output wire [31:0] bist_read_b
);

    // ------------------------------------------------------------------------
    // Address stage
    // ------------------------------------------------------------------------
    reg         address_valid;
    reg         address_start;
    reg  [7:0]  address_bin;
    reg         address_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_start <= 1'b0;
        end else begin
            address_valid <= item_valid;
            address_start <= item_start;
        end
    end

    always @(posedge clk) begin
        address_bin  <= item_bin;
        address_bank <= item_bank;
    end

    assign scan_start = address_start;
    assign scan_bank  = address_bank;

    // ------------------------------------------------------------------------
    // Capture stage and forward selects
    // ------------------------------------------------------------------------
    reg         capture_valid;
    reg  [7:0]  capture_bin;
    reg         capture_bank;
    reg         select_younger;
    reg         select_older;
    reg         select_bank0;
    reg         select_bank1;

    reg         written_valid;
    reg  [7:0]  written_bin;
    reg         written_bank;
    reg  [15:0] written_count;
    reg  [15:0] older_count;

    // The read of this item shares its edge with the older increment's write,
    // and the younger increment is written after it, so both are forwarded.
    wire        match_younger = capture_valid & (address_bin == capture_bin) & (address_bank == capture_bank);
    wire        match_older   = written_valid & (address_bin == written_bin) & (address_bank == written_bank);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_valid <= 1'b0;
        else
            capture_valid <= address_valid;
    end

    always @(posedge clk) begin
        capture_bin    <= address_bin;
        capture_bank   <= address_bank;
        select_younger <= match_younger;
        select_older   <= ~match_younger & match_older;
        select_bank0   <= ~match_younger & ~match_older & ~address_bank;
        select_bank1   <= ~match_younger & ~match_older & address_bank;
    end

    // ------------------------------------------------------------------------
    // Read data capture at the bank pins
    // ------------------------------------------------------------------------
    wire [15:0] bank0_a_rdata;
    wire [15:0] bank0_b_rdata;
    wire [15:0] bank1_a_rdata;
    wire [15:0] bank1_b_rdata;

    reg  [15:0] bank0_a_data;
    reg  [15:0] bank0_b_data;
    reg  [15:0] bank1_a_data;
    reg  [15:0] bank1_b_data;

    always @(posedge clk) begin
        bank0_a_data <= bank0_a_rdata;
        bank0_b_data <= bank0_b_rdata;
        bank1_a_data <= bank1_a_rdata;
        bank1_b_data <= bank1_b_rdata;
    end

    assign finder_low  = finder_bank ? bank1_a_data : bank0_a_data;
    assign finder_high = finder_bank ? bank1_b_data : bank0_b_data;

    assign bist_read_a = {bank1_a_data, bank0_a_data};
    assign bist_read_b = {bank1_b_data, bank0_b_data};

    // ------------------------------------------------------------------------
    // Increment
    // ------------------------------------------------------------------------
    wire [15:0] selected = ({16{select_younger}} & written_count)
                         | ({16{select_older}}   & older_count)
                         | ({16{select_bank0}}   & bank0_b_data)
                         | ({16{select_bank1}}   & bank1_b_data);
    wire [16:0] incremented = {1'b0, selected} + 17'd1;
    wire [15:0] sum         = incremented[15:0] | {16{incremented[16]}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_valid   <= 1'b0;
            count_saturated <= 1'b0;
        end else begin
            written_valid   <= capture_valid;
            count_saturated <= capture_valid & incremented[16];
        end
    end

    always @(posedge clk) begin
        written_bin   <= capture_bin;
        written_bank  <= capture_bank;
        written_count <= sum;
        older_count   <= written_count;
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------
    wire        write_bank0  = capture_valid & ~capture_bank;
    wire        write_bank1  = capture_valid & capture_bank;
    wire        read_bank0   = item_valid & ~item_bank;
    wire        read_bank1   = item_valid & item_bank;
    wire        finder_bank0 = (finder_read | finder_clear) & (finder_all | ~finder_bank);
    wire        finder_bank1 = (finder_read | finder_clear) & (finder_all | finder_bank);

    // Self-test muxes in front of both banks' functional pins
    wire        bank0_a_en    = bist_select ? bist_a_en    : (write_bank0 | finder_bank0);
    wire        bank0_a_write = bist_select ? bist_a_write : (write_bank0 | finder_clear);
    wire [7:0]  bank0_a_addr  = bist_select ? bist_address : (write_bank0 ? capture_bin : {finder_address, 1'b0});
    wire [15:0] bank0_a_wdata = bist_select ? bist_data    : ({16{write_bank0}} & sum);
    wire        bank0_b_en    = bist_select ? bist_b_en    : (read_bank0 | finder_bank0);
    wire        bank0_b_write = bist_select ? bist_b_write : (~read_bank0 & finder_clear);
    wire [7:0]  bank0_b_addr  = bist_select ? bist_address : (read_bank0 ? item_bin : {finder_address, 1'b1});
    wire [15:0] bank0_b_wdata = bist_select ? bist_data    : 16'd0;

    wire        bank1_a_en    = bist_select ? bist_a_en    : (write_bank1 | finder_bank1);
    wire        bank1_a_write = bist_select ? bist_a_write : (write_bank1 | finder_clear);
    wire [7:0]  bank1_a_addr  = bist_select ? bist_address : (write_bank1 ? capture_bin : {finder_address, 1'b0});
    wire [15:0] bank1_a_wdata = bist_select ? bist_data    : ({16{write_bank1}} & sum);
    wire        bank1_b_en    = bist_select ? bist_b_en    : (read_bank1 | finder_bank1);
    wire        bank1_b_write = bist_select ? bist_b_write : (~read_bank1 & finder_clear);
    wire [7:0]  bank1_b_addr  = bist_select ? bist_address : (read_bank1 ? item_bin : {finder_address, 1'b1});
    wire [15:0] bank1_b_wdata = bist_select ? bist_data    : 16'd0;

    pep_sram_256x16 u_bank0 (
        .clk     (clk),
        .a_en    (bank0_a_en),
        .a_write (bank0_a_write),
        .a_addr  (bank0_a_addr),
        .a_wdata (bank0_a_wdata),
        .a_rdata (bank0_a_rdata),
        .b_en    (bank0_b_en),
        .b_write (bank0_b_write),
        .b_addr  (bank0_b_addr),
        .b_wdata (bank0_b_wdata),
        .b_rdata (bank0_b_rdata)
    );

    pep_sram_256x16 u_bank1 (
        .clk     (clk),
        .a_en    (bank1_a_en),
        .a_write (bank1_a_write),
        .a_addr  (bank1_a_addr),
        .a_wdata (bank1_a_wdata),
        .a_rdata (bank1_a_rdata),
        .b_en    (bank1_b_en),
        .b_write (bank1_b_write),
        .b_addr  (bank1_b_addr),
        .b_wdata (bank1_b_wdata),
        .b_rdata (bank1_b_rdata)
    );

endmodule
