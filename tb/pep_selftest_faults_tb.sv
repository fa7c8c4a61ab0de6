// =============================================================================
// pep_selftest_faults_tb.sv : memory self-test against planted SRAM faults
// =============================================================================
`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Macro instances
// -----------------------------------------------------------------------------
// Final netlists name instances by their flattened path, synthesized ones keep
// the modules but escape the names of generate blocks. A path is always
// followed by a space, which ends an escaped name.
`ifdef BEAM_TOP
  `ifdef NETLIST_FINAL
    `define BANK_0 dut.\u_histogram/u_bank0/u_macro
    `define BANK_1 dut.\u_histogram/u_bank1/u_macro
  `else
    `define BANK_0 dut.u_histogram.u_bank0.u_macro
    `define BANK_1 dut.u_histogram.u_bank1.u_macro
  `endif
`else
  `ifdef NETLIST_FINAL
    `define FIFO_0   dut.\u_core/u_port_a/g_channel[0].u_fifo/u_sram/u_macro
    `define FIFO_1   dut.\u_core/u_port_a/g_channel[1].u_fifo/u_sram/u_macro
    `define FIFO_2   dut.\u_core/u_port_a/g_channel[2].u_fifo/u_sram/u_macro
    `define FIFO_3   dut.\u_core/u_port_a/g_channel[3].u_fifo/u_sram/u_macro
    `define FIFO_4   dut.\u_core/u_port_b/g_channel[0].u_fifo/u_sram/u_macro
    `define FIFO_5   dut.\u_core/u_port_b/g_channel[1].u_fifo/u_sram/u_macro
    `define FIFO_6   dut.\u_core/u_port_b/g_channel[2].u_fifo/u_sram/u_macro
    `define FIFO_7   dut.\u_core/u_port_b/g_channel[3].u_fifo/u_sram/u_macro
    `define BANK_A_0 dut.\u_core/u_beam_a .\u_histogram/u_bank0/u_macro
    `define BANK_A_1 dut.\u_core/u_beam_a .\u_histogram/u_bank1/u_macro
    `define BANK_B_0 dut.\u_core/u_beam_b .\u_histogram/u_bank0/u_macro
    `define BANK_B_1 dut.\u_core/u_beam_b .\u_histogram/u_bank1/u_macro
  `elsif NETLIST_SYNTH
    `define FIFO_0   dut.u_core.u_port_a.\g_channel[0].u_fifo .u_sram.u_macro
    `define FIFO_1   dut.u_core.u_port_a.\g_channel[1].u_fifo .u_sram.u_macro
    `define FIFO_2   dut.u_core.u_port_a.\g_channel[2].u_fifo .u_sram.u_macro
    `define FIFO_3   dut.u_core.u_port_a.\g_channel[3].u_fifo .u_sram.u_macro
    `define FIFO_4   dut.u_core.u_port_b.\g_channel[0].u_fifo .u_sram.u_macro
    `define FIFO_5   dut.u_core.u_port_b.\g_channel[1].u_fifo .u_sram.u_macro
    `define FIFO_6   dut.u_core.u_port_b.\g_channel[2].u_fifo .u_sram.u_macro
    `define FIFO_7   dut.u_core.u_port_b.\g_channel[3].u_fifo .u_sram.u_macro
    `define BANK_A_0 dut.u_core.u_beam_a.u_histogram.u_bank0.u_macro
    `define BANK_A_1 dut.u_core.u_beam_a.u_histogram.u_bank1.u_macro
    `define BANK_B_0 dut.u_core.u_beam_b.u_histogram.u_bank0.u_macro
    `define BANK_B_1 dut.u_core.u_beam_b.u_histogram.u_bank1.u_macro
  `else
    `define FIFO_0   dut.u_core.u_port_a.g_channel[0].u_fifo.u_sram.u_macro
    `define FIFO_1   dut.u_core.u_port_a.g_channel[1].u_fifo.u_sram.u_macro
    `define FIFO_2   dut.u_core.u_port_a.g_channel[2].u_fifo.u_sram.u_macro
    `define FIFO_3   dut.u_core.u_port_a.g_channel[3].u_fifo.u_sram.u_macro
    `define FIFO_4   dut.u_core.u_port_b.g_channel[0].u_fifo.u_sram.u_macro
    `define FIFO_5   dut.u_core.u_port_b.g_channel[1].u_fifo.u_sram.u_macro
    `define FIFO_6   dut.u_core.u_port_b.g_channel[2].u_fifo.u_sram.u_macro
    `define FIFO_7   dut.u_core.u_port_b.g_channel[3].u_fifo.u_sram.u_macro
    `define BANK_A_0 dut.u_core.u_beam_a.u_histogram.u_bank0.u_macro
    `define BANK_A_1 dut.u_core.u_beam_a.u_histogram.u_bank1.u_macro
    `define BANK_B_0 dut.u_core.u_beam_b.u_histogram.u_bank0.u_macro
    `define BANK_B_1 dut.u_core.u_beam_b.u_histogram.u_bank1.u_macro
  `endif
`endif

`define ARRAY .i_SRAM_2P_behavioral_bm_bist.mem_arr

// -----------------------------------------------------------------------------
// Fault planting at one macro
// -----------------------------------------------------------------------------
// Cell faults are corrected 0.1 ns after every clock edge, once the model's
// write has landed and long before the next read. Read and port faults are
// forces on the macro's pins. The open address bit is forced at the output
// of the model's BIST input mux, which carries the functional address while
// the BIST pins are tied off, because forcing the pin itself to a function of
// its own value would loop. An upset is planted while the test runs, 0.1 ns
// after the port A write that it follows. Port B reads of the faulty word are
// counted at the pins, so that a case can act on a given read.
`define FAULT_SITE(LABEL, NUMBER, MACRO) \
    if (1) begin : LABEL \
        wire [31:0] read_a  = (MACRO .i_SRAM_2P_behavioral_bm_bist.dr_a_r & ~fault_mask) | fault_set; \
        wire [31:0] read_b  = (MACRO .i_SRAM_2P_behavioral_bm_bist.dr_b_r & ~fault_mask) | fault_set; \
        wire [7:0]  address = (MACRO .A_ADDR & ~fault_mask[7:0]) | fault_set[7:0]; \
        logic [31:0] shadow; \
 \
        initial begin \
            #(INIT_NS); \
            for (int word = 0; word < 256; word++) \
                MACRO `ARRAY [word] = '0; \
            if (planted[NUMBER]) begin \
                case (fault_kind) \
                    STUCK, TRANSITION, COUPLING, PATTERN: MACRO `ARRAY [fault_word[NUMBER]] = cell_fault(32'd0, 32'd0); \
                    READ_A:  force MACRO .A_DOUT = read_a; \
                    READ_B:  force MACRO .B_DOUT = read_b; \
                    WRITE_B: force MACRO .B_WEN = 1'b0; \
                    OPEN_A:  force MACRO .i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX = address; \
                    default: ; \
                endcase \
            end \
            shadow = MACRO `ARRAY [fault_word[NUMBER]]; \
        end \
 \
        always @(posedge MACRO .A_CLK or posedge MACRO .B_CLK) begin \
            if (planted[NUMBER] && $realtime > INIT_NS) begin \
                #(SETTLE_NS); \
                case (fault_kind) \
                    STUCK, TRANSITION, COUPLING, PATTERN: begin \
                        MACRO `ARRAY [fault_word[NUMBER]] = cell_fault(shadow, MACRO `ARRAY [fault_word[NUMBER]]); \
                        shadow = MACRO `ARRAY [fault_word[NUMBER]]; \
                    end \
                    WORD_COUPLING: begin \
                        if (coupling_triggered(shadow, MACRO `ARRAY [fault_word[NUMBER]])) \
                            MACRO `ARRAY [fault_word_2] = coupled_victim(MACRO `ARRAY [fault_word_2]); \
                        shadow = MACRO `ARRAY [fault_word[NUMBER]]; \
                    end \
                    ALIAS: begin \
                        if (MACRO `ARRAY [fault_word[NUMBER]] !== shadow) \
                            MACRO `ARRAY [fault_word_2] = MACRO `ARRAY [fault_word[NUMBER]]; \
                        else if (MACRO `ARRAY [fault_word_2] !== shadow) \
                            MACRO `ARRAY [fault_word[NUMBER]] = MACRO `ARRAY [fault_word_2]; \
                        shadow = MACRO `ARRAY [fault_word[NUMBER]]; \
                    end \
                    default: ; \
                endcase \
            end \
        end \
 \
        always @(posedge MACRO .A_CLK) begin \
            if (planted[NUMBER] && fault_kind == UPSET && MACRO .A_MEN === 1'b1 && MACRO .A_WEN === 1'b1 && \
                MACRO .A_ADDR === 8'(fault_word[NUMBER])) begin \
                upset_writes[NUMBER]++; \
                if (upset_writes[NUMBER] == fault_writes) begin \
                    #(SETTLE_NS); \
                    MACRO `ARRAY [fault_word[NUMBER]] = MACRO `ARRAY [fault_word[NUMBER]] ^ fault_mask; \
                end \
            end \
        end \
 \
        always @(posedge MACRO .B_CLK) begin \
            if (watched_site == NUMBER && MACRO .B_MEN === 1'b1 && MACRO .B_REN === 1'b1 && \
                MACRO .B_ADDR === 8'(fault_word[NUMBER])) begin \
                watched_reads++; \
                if (watched_reads == watched_read_number) begin \
                    #(SETTLE_NS); \
                    watched_read_edge = cycle_count; \
                end \
            end \
        end \
 \
        always @(check_contents) begin \
            for (int word = 0; word < 256; word++) \
                if (MACRO `ARRAY [word] !== '0) begin \
                    fail($sformatf("%s word 0x%02h holds %h after the test, not zero", \
                                   site_name(NUMBER), word, MACRO `ARRAY [word])); \
                    break; \
                end \
        end \
    end

module pep_selftest_faults_tb;

    // =========================================================================
    // Constants
    // =========================================================================
    localparam real PERIOD_NS      = 7.1428;
    localparam real PORT_PERIOD_NS = 20.0;
    localparam real SCK_HALF_NS    = 50.0;
    localparam real MOSI_DELAY_NS  = 10.0;
    localparam real RST_N_NS       = 200.0;
    localparam real INIT_NS        = 1.0;
    localparam real SETTLE_NS      = 0.1;
    localparam real WATCHDOG_NS    = 2.0e6;
    localparam real POLL_LIMIT_NS  = 250_000.0;
    localparam int  BEAM_TEST_CYCLES = 10_256;

    // Chip test run time, and the longest extra wait for the failing bits
    // of a fault in the last reads
    localparam int  CHIP_TEST_CYCLES  = 5_140;
    localparam int  BITS_DRAIN_CYCLES = 36;

    // Core edges from the first failing read to the one that takes the
    // abort, and from that one to the sample of the read behind it
    localparam int  ABORT_EDGES       = 6;
    localparam int  ABORT_READ_EDGES  = 160;

    // Run time search of a case with a done limit
    localparam int  SEARCH_BELOW      = 64;
    localparam int  SEARCH_TESTS      = 10;

`ifdef BEAM_TOP
    localparam int  SITES          = 2;
`else
    localparam int  SITES          = 12;
`endif

    // Chip registers
    localparam logic [6:0] ID             = 7'h00;
    localparam logic [6:0] CHIP_CONTROL   = 7'h01;
    localparam logic [6:0] RESET          = 7'h02;
    localparam logic [6:0] STATUS         = 7'h03;
    localparam logic [6:0] BIST_CONTROL   = 7'h30;
    localparam logic [6:0] BEAM_A         = 7'h40;
    localparam logic [6:0] BEAM_B         = 7'h50;

    // Beam offset of BIST_CONTROL
    localparam logic [3:0] BEAM_BIST_CONTROL = 4'd12;

    // Self-test registers, counted from BIST_CONTROL
    localparam int CONTROL   = 0;
    localparam int FAIL      = 1;
    localparam int FAULT     = 2;
    localparam int BITS      = 3;
    localparam int BITS_HIGH = 4;

    // BIST_CONTROL read bits
    localparam int BUSY    = 0;
    localparam int DONE    = 1;
    localparam int REFUSED = 2;
    localparam int ABORTED = 3;
    localparam int FAILED  = 4;

    // Fault kinds
    localparam int NONE          = 0;
    localparam int STUCK         = 1;
    localparam int TRANSITION    = 2;
    localparam int ALIAS         = 3;
    localparam int COUPLING      = 4;
    localparam int READ_A        = 5;
    localparam int READ_B        = 6;
    localparam int WRITE_B       = 7;
    localparam int OPEN_A        = 8;
    localparam int PATTERN       = 9;
    localparam int WORD_COUPLING = 10;
    localparam int UPSET         = 11;

    // =========================================================================
    // Run selection and reporting
    // =========================================================================
    string case_name = "none";
    bit    unplanted;
    int    error_count;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 40)
            $display("[%0.1f ns] error: %s", $realtime, message);
    endfunction

    initial begin
        #(WATCHDOG_NS);
        $display("SELFTEST FAIL: case %s, watchdog after %0.0f ns", case_name, WATCHDOG_NS);
        $finish;
    end

    // =========================================================================
    // Fault description
    // =========================================================================
    // One kind of fault per run, planted in every memory marked in planted.
    // A transition fault keeps the cell at fault_value once it holds it.
    // A coupling fault flips bit fault_bit + 1 whenever bit fault_bit changes.
    // A pattern fault keeps the cell from rising while both its neighbours
    // are written 1, which only the solid background does. A coupling fault
    // between words sets the victim's bit to fault_value when the aggressor's
    // bit changes to fault_trigger. A stuck-at fault holds every bit of
    // fault_mask at its value in fault_set. An upset flips the bits of
    // fault_mask just after the word's port A write number fault_writes.
    int          fault_kind;
    int          fault_word [SITES];
    int          fault_word_2;
    int          fault_bit;
    bit          fault_value;
    bit          fault_trigger;
    logic [31:0] fault_mask;
    logic [31:0] fault_set;
    bit          planted [SITES];
    int          fault_writes;
    int          upset_writes [SITES];

    // Port B read number watched_read_number of the faulty word at
    // watched_site, and the core edge that took it
    int          watched_site = -1;
    int          watched_read_number;
    int          watched_reads;
    int          watched_read_edge = -1;

    function automatic logic [31:0] cell_fault(logic [31:0] held, logic [31:0] written);
        logic [31:0] word = written;
        case (fault_kind)
            STUCK:
                word = (word & ~fault_mask) | fault_set;
            TRANSITION:
                if (held[fault_bit] == fault_value)
                    word[fault_bit] = fault_value;
            COUPLING:
                if (written[fault_bit] != held[fault_bit])
                    word[fault_bit + 1] = ~word[fault_bit + 1];
            PATTERN:
                if (written[fault_bit] && !held[fault_bit] && written[fault_bit - 1] && written[fault_bit + 1])
                    word[fault_bit] = 1'b0;
            default: ;
        endcase
        return word;
    endfunction

    function automatic bit coupling_triggered(logic [31:0] held, logic [31:0] written);
        return written[fault_bit] != held[fault_bit] && written[fault_bit] == fault_trigger;
    endfunction

    function automatic logic [31:0] coupled_victim(logic [31:0] victim);
        logic [31:0] word = victim;
        word[fault_bit] = fault_value;
        return word;
    endfunction

    function automatic string site_name(int site);
`ifdef BEAM_TOP
        return $sformatf("bank %0d", site);
`else
        if (site < 8)
            return $sformatf("FIFO %0d", site);
        return $sformatf("beam %s bank %0d", site < 10 ? "A" : "B", site % 2);
`endif
    endfunction

    // =========================================================================
    // Pins and design
    // =========================================================================
    logic clk = 1'b0;
    int   cycle_count;
    event check_contents;

    always @(posedge clk)
        cycle_count++;

    initial begin
        #(PERIOD_NS / 2.0);
        forever begin
            clk = ~clk;
            #(PERIOD_NS / 2.0);
        end
    end

`ifdef BEAM_TOP
    logic        rst_n;
    logic        reg_rst_n;
    logic        reg_valid  = 1'b0;
    logic        reg_write  = 1'b0;
    logic [3:0]  reg_addr   = 4'd0;
    logic [15:0] reg_wdata  = 16'd0;
    wire  [15:0] reg_rdata;
    wire         hit_valid;
    wire  [7:0]  hit_bin;
    wire  [19:0] hit_time;
    wire         rec_valid;
    wire  [15:0] rec_data;
    wire         rec_last;
    wire         frame_close;
    wire         frame_error;
    wire         frame_busy;
    wire         scan_out;

    pep_beam dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_rst_n   (reg_rst_n),
        .ev_valid    (1'b0),
        .ev_marker   (1'b0),
        .ev_channel  (2'd0),
        .ev_tag      (2'd0),
        .ev_time     (20'd0),
        .reg_valid   (reg_valid),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .hit_valid   (hit_valid),
        .hit_bin     (hit_bin),
        .hit_time    (hit_time),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_last    (rec_last),
        .rec_ready   (1'b1),
        .frame_close (frame_close),
        .frame_error (frame_error),
        .frame_busy  (frame_busy),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (1'b0),
        .scan_out    (scan_out)
    );

    `FAULT_SITE(site_bank_0, 0, `BANK_0)
    `FAULT_SITE(site_bank_1, 1, `BANK_1)
`else
    logic       rst_n;
    logic       shot      = 1'b0;
    logic [1:0] tdc_clk   = 2'b00;
    logic       spi_sck   = 1'b0;
    logic       spi_cs_n  = 1'b1;
    logic       spi_mosi  = 1'b0;
    wire        spi_miso;
    wire  [3:0] out_data;
    wire        out_valid;
    wire        out_clk;
    wire        status;
    wire  [1:0] scan_out;

    pep_chip dut (
        .tdc_a_data  (10'd0),
        .tdc_a_valid (1'b0),
        .tdc_a_clk   (tdc_clk[0]),
        .tdc_b_data  (10'd0),
        .tdc_b_valid (1'b0),
        .tdc_b_clk   (tdc_clk[1]),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_clk     (out_clk),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .clk         (clk),
        .rst_n       (rst_n),
        .shot        (shot),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out),
        .status      (status)
    );

    // Port clocks stay low until the receivers are held, so that no floor
    // word reaches a FIFO before the test
    bit port_clocks_on;
    bit port_b_stopped;

    for (genvar port = 0; port < 2; port++) begin : port_clock
        initial begin
            wait (port_clocks_on);
            if (port == 1)
                wait (!port_b_stopped);
            #(3.3 + 8.6 * port);
            forever begin
                tdc_clk[port] = 1'b1;
                #(PORT_PERIOD_NS / 2.0);
                tdc_clk[port] = 1'b0;
                #(PORT_PERIOD_NS / 2.0);
            end
        end
    end

    `FAULT_SITE(site_fifo_0,   0,  `FIFO_0)
    `FAULT_SITE(site_fifo_1,   1,  `FIFO_1)
    `FAULT_SITE(site_fifo_2,   2,  `FIFO_2)
    `FAULT_SITE(site_fifo_3,   3,  `FIFO_3)
    `FAULT_SITE(site_fifo_4,   4,  `FIFO_4)
    `FAULT_SITE(site_fifo_5,   5,  `FIFO_5)
    `FAULT_SITE(site_fifo_6,   6,  `FIFO_6)
    `FAULT_SITE(site_fifo_7,   7,  `FIFO_7)
    `FAULT_SITE(site_bank_a_0, 8,  `BANK_A_0)
    `FAULT_SITE(site_bank_a_1, 9,  `BANK_A_1)
    `FAULT_SITE(site_bank_b_0, 10, `BANK_B_0)
    `FAULT_SITE(site_bank_b_1, 11, `BANK_B_1)
`endif

    // =========================================================================
    // Register access
    // =========================================================================
`ifdef BEAM_TOP
    task automatic beam_write(input logic [3:0] offset, input logic [15:0] value);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr  = offset;
        reg_wdata = value;
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic beam_read(input logic [3:0] offset, output logic [15:0] value);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = offset;
        @(negedge clk);
        reg_valid = 1'b0;
        value = reg_rdata;
    endtask
`else
    // Mode 0 at 10 MHz, MOSI changed 10 ns after each falling edge and MISO
    // sampled just before each rising edge. With last_edge_held set, SCK stays
    // low before its 32nd rising edge until half a core cycle after core edge
    // last_edge_core, which another process may set while the frame runs.
    bit last_edge_held;
    int last_edge_core = -1;

    task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] value,
                             output logic [15:0] result);
        logic [31:0] frame;
        frame  = {read, address, 8'h00, read ? 16'h0000 : value};
        result = '0;
        spi_cs_n = 1'b0;
        spi_mosi = frame[31];
        #(SCK_HALF_NS);
        for (int index = 0; index < 32; index++) begin
            if (index >= 16)
                result = {result[14:0], spi_miso};
            if (index == 31 && last_edge_held) begin
                wait (last_edge_core >= 0);
                if (cycle_count >= last_edge_core)
                    fail($sformatf("SCK edge 32 wanted after core edge %0d, reached at edge %0d",
                                   last_edge_core, cycle_count));
                else
                    wait (cycle_count == last_edge_core);
                #(PERIOD_NS / 2.0);
            end
            spi_sck = 1'b1;
            #(SCK_HALF_NS);
            spi_sck = 1'b0;
            #(MOSI_DELAY_NS);
            if (index < 31)
                spi_mosi = frame[30 - index];
            #(SCK_HALF_NS - MOSI_DELAY_NS);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SCK_HALF_NS);
    endtask

    task automatic chip_write(input logic [6:0] address, input logic [15:0] value);
        logic [15:0] unused;
        spi_frame(1'b0, address, value, unused);
    endtask

    task automatic chip_read(input logic [6:0] address, output logic [15:0] value);
        spi_frame(1'b1, address, 16'h0000, value);
    endtask

    // A frame whose rising SCK edge sck_edge comes half a core cycle after
    // core edge edge_number. A global register is written, or sampled for a
    // read, at the 4th core edge after SCK edge 32 or 8 respectively.
    task automatic spi_frame_at_edge(input bit read, input logic [6:0] address, input logic [15:0] value,
                                     input int sck_edge, input int edge_number, output logic [15:0] result);
        real sck_ns = SCK_HALF_NS * real'(2 * sck_edge - 1);
        int  lead   = int'($ceil((sck_ns - PERIOD_NS / 2.0) / PERIOD_NS));
        if (cycle_count >= edge_number - lead)
            fail($sformatf("SPI frame for core edge %0d placed too late, at edge %0d", edge_number, cycle_count));
        else begin
            wait (cycle_count == edge_number - lead);
            #(real'(lead) * PERIOD_NS + PERIOD_NS / 2.0 - sck_ns);
        end
        spi_frame(read, address, value, result);
    endtask
`endif

    // Self-test registers of one controller: 0 the chip's, 1 beam A's,
    // 2 beam B's (only 1 at a pep_beam top)
    task automatic bist_write(input int controller, input logic [15:0] value);
`ifdef BEAM_TOP
        beam_write(BEAM_BIST_CONTROL, value);
`else
        chip_write(controller == 0 ? BIST_CONTROL : (controller == 1 ? BEAM_A : BEAM_B) + 7'(BEAM_BIST_CONTROL),
                   value);
`endif
    endtask

    task automatic bist_read(input int controller, input int field, output logic [15:0] value);
`ifdef BEAM_TOP
        beam_read(BEAM_BIST_CONTROL + 4'(field), value);
`else
        if (controller == 0)
            chip_read(BIST_CONTROL + 7'(field), value);
        else
            chip_read((controller == 1 ? BEAM_A : BEAM_B) + 7'(BEAM_BIST_CONTROL) + 7'(field), value);
`endif
    endtask

    // =========================================================================
    // Reference March C-
    // =========================================================================
    // March C- on a model of one memory with its planted fault. The first
    // failing read is kept with its place in time: passes, then backgrounds,
    // then elements, then addresses.
    logic [31:0] model_memory [256];
    int          model_word;
    int          model_writes;

    function automatic logic [31:0] width_mask(int width);
        return width == 32 ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    endfunction

    function automatic logic [31:0] background_word(int background, int address, bit inverted, int width);
        logic [31:0] word;
        if (background == 0)
            word = address[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
        else
            word = 32'h0000_0000;
        if (inverted)
            word = ~word;
        return word & width_mask(width);
    endfunction

    function automatic bit is_cell_fault();
        return fault_kind == STUCK || fault_kind == TRANSITION || fault_kind == COUPLING || fault_kind == PATTERN;
    endfunction

    function automatic void model_write(bit port_b, int address, logic [31:0] data);
        int target = address;
        if (fault_kind == WRITE_B && port_b)
            return;
        if (fault_kind == OPEN_A && !port_b)
            target[fault_bit] = fault_value;
        if (fault_kind == ALIAS && (target == model_word || target == fault_word_2)) begin
            model_memory[model_word]   = data;
            model_memory[fault_word_2] = data;
        end else if (is_cell_fault() && target == model_word) begin
            model_memory[target] = cell_fault(model_memory[target], data);
        end else if (fault_kind == WORD_COUPLING && target == model_word) begin
            if (coupling_triggered(model_memory[target], data))
                model_memory[fault_word_2] = coupled_victim(model_memory[fault_word_2]);
            model_memory[target] = data;
        end else if (fault_kind == UPSET && target == model_word && !port_b) begin
            model_writes++;
            model_memory[target] = model_writes == fault_writes ? data ^ fault_mask : data;
        end else begin
            model_memory[target] = data;
        end
    endfunction

    function automatic logic [31:0] model_read(bit port_b, int address);
        int          target = address;
        logic [31:0] word;
        if (fault_kind == OPEN_A && !port_b)
            target[fault_bit] = fault_value;
        word = model_memory[target];
        if ((fault_kind == READ_A && !port_b) || (fault_kind == READ_B && port_b))
            word[fault_bit] = fault_value;
        return word;
    endfunction

    // A FIFO is written on port A and read on port B in one pass. A bank
    // has a second pass, written on port B and read on port A.
    task automatic march_model(input int width, input int passes, input int faulty_word, output bit failed,
                               output int order, output logic [15:0] fault_field, output logic [31:0] bits);
        logic [31:0] expected;
        logic [31:0] word;
        int          address;

        model_word = faulty_word;
        model_writes = 0;
        failed      = 1'b0;
        order       = 0;
        fault_field = '0;
        bits        = '0;
        for (int index = 0; index < 256; index++)
            model_memory[index] = '0;
        if (is_cell_fault())
            model_memory[model_word] = cell_fault(32'd0, 32'd0);

        for (int pass = 0; pass < passes; pass++)
            for (int background = 0; background < 2; background++)
                for (int element = 0; element < 6; element++)
                    for (int step = 0; step < 256; step++) begin
                        address = (element == 3 || element == 4) ? 255 - step : step;
                        if (element != 0 && !failed) begin
                            expected = background_word(background, address, element == 2 || element == 4, width);
                            word     = model_read(pass == 0, address) & width_mask(width);
                            if (word !== expected) begin
                                failed      = 1'b1;
                                order       = ((pass * 2 + background) * 6 + element) * 256 + step;
                                fault_field = {1'(pass), 1'(background), 3'(element), 3'd0, 8'(address)};
                                bits        = word ^ expected;
                            end
                        end
                        if (element != 5)
                            model_write(pass == 1, address,
                                        background_word(background, address, element == 1 || element == 3, width));
                    end
    endtask

    // Expected results of one controller over its memories
    typedef struct packed {
        logic [15:0] fail_bits;
        logic [15:0] fault;
        logic [31:0] bits;
    } report_t;

    task automatic expect_report(input int controller, output report_t report);
        int          first_site;
        int          count;
        int          best_order;
        bit          failed;
        int          order;
        logic [15:0] fault_field;
        logic [31:0] bits;

`ifdef BEAM_TOP
        first_site = 0;
`else
        first_site = controller == 0 ? 0 : 6 + 2 * controller;
`endif
        count = controller == 0 ? 8 : 2;

        report     = '0;
        best_order = -1;
        for (int memory = 0; memory < count; memory++)
            if (planted[first_site + memory]) begin
                if (controller == 0)
                    march_model(32, 1, fault_word[first_site + memory], failed, order, fault_field, bits);
                else
                    march_model(16, 2, fault_word[first_site + memory], failed, order, fault_field, bits);
                if (failed) begin
                    report.fail_bits = report.fail_bits | (16'd1 << memory);
                    if (best_order < 0 || order < best_order) begin
                        best_order   = order;
                        report.fault = fault_field | 16'(memory << 8);
                        report.bits  = bits;
                    end
                end
            end
    endtask

    // =========================================================================
    // Cases
    // =========================================================================
    // Controllers that a case starts: [0] chip FIFOs, [1] beam A, [2] beam B
    logic [2:0] controllers;
    bit         check_refused;

    // Chip cases timed on the core clock
    int         done_limit;
    bit         abort_on_read;

    function automatic void plant(int kind, int site, int word, int bit_index, bit value);
        fault_kind       = kind;
        fault_word[site] = word;
        fault_bit        = bit_index;
        fault_value      = value;
        fault_mask       = 32'd1 << bit_index;
        fault_set        = value ? fault_mask : 32'd0;
        planted[site]    = 1'b1;
    endfunction

    function automatic void plant_stuck_bits(int site, int word, logic [31:0] mask, logic [31:0] values);
        plant(STUCK, site, word, 0, 1'b0);
        fault_mask = mask;
        fault_set  = values & mask;
    endfunction

    function automatic void plant_upset(int site, int word, int writes, logic [31:0] mask);
        plant(UPSET, site, word, 0, 1'b0);
        fault_writes = writes;
        fault_mask   = mask;
        fault_set    = 32'd0;
    endfunction

    function automatic void plant_alias(int site, int word, int word_2);
        plant(ALIAS, site, word, 0, 1'b0);
        fault_word_2 = word_2;
    endfunction

    function automatic void plant_word_coupling(int site, int aggressor, int victim, int bit_index, bit trigger,
                                                bit value);
        plant(WORD_COUPLING, site, aggressor, bit_index, value);
        fault_word_2  = victim;
        fault_trigger = trigger;
    endfunction

    function automatic bit choose_case(string name);
        fault_kind    = NONE;
        fault_word_2  = 0;
        fault_trigger = 1'b0;
        fault_bit    = 0;
        fault_value  = 1'b0;
        fault_mask   = 32'd0;
        fault_set    = 32'd0;
        fault_writes = 0;
        for (int site = 0; site < SITES; site++) begin
            planted[site]    = 1'b0;
            fault_word[site] = 0;
        end

        // Icarus does not take strings in a case statement
`ifdef BEAM_TOP
        controllers = 3'b010;
        if      (name == "none")              ;
        else if (name == "bank_stuck0")       plant(STUCK,      0, 8'h37, 11, 1'b0);
        else if (name == "bank_stuck1")       plant(STUCK,      1, 8'hF0, 2,  1'b1);
        else if (name == "bank_transition")   plant(TRANSITION, 1, 8'h3E, 5,  1'b1);
        else if (name == "bank_alias")        plant_alias(0, 8'h21, 8'h61);
        else if (name == "bank_coupling")     plant(COUPLING,   1, 8'h80, 14, 1'b0);
        else if (name == "bank_read_a")       plant(READ_A,     0, 0,     4,  1'b1);
        else if (name == "bank_read_b")       plant(READ_B,     1, 0,     9,  1'b0);
        else if (name == "bank_write_b")      plant(WRITE_B,    1, 0,     0,  1'b0);
        else if (name == "bank_open_address") plant(OPEN_A,     0, 0,     6,  1'b1);
        else if (name == "bank_pattern")      plant(PATTERN,    1, 8'h6B, 7,  1'b0);
        else if (name == "bank_word_coupling") plant_word_coupling(0, 8'h90, 8'h20, 0, 1'b1, 1'b1);
        else if (name == "bank_first_in_time") begin
            plant(STUCK, 0, 8'hF0, 2, 1'b1);
            plant(STUCK, 1, 8'h10, 2, 1'b1);
        end else
            return 1'b0;
`else
        controllers = 3'b001;
        if      (name == "none")              controllers = 3'b111;
        else if (name == "fifo_stuck0")       plant(STUCK,      5, 8'h93, 17, 1'b0);
        else if (name == "fifo_stuck1")       plant(STUCK,      2, 8'h2C, 3,  1'b1);
        else if (name == "fifo_transition")   plant(TRANSITION, 7, 8'h41, 30, 1'b1);
        else if (name == "fifo_alias")        plant_alias(6, 8'h0A, 8'h8A);
        else if (name == "fifo_coupling")     plant(COUPLING,   1, 8'hC7, 8,  1'b0);
        else if (name == "fifo_open_address") plant(OPEN_A,     3, 0,     7,  1'b0);
        else if (name == "fifo_pattern")      plant(PATTERN,    7, 8'hB4, 20, 1'b0);
        else if (name == "fifo_word_coupling") plant_word_coupling(0, 8'h20, 8'h90, 1, 1'b0, 1'b1);
        else if (name == "fifo_stuck_pair") begin
            plant(STUCK, 5, 8'h93, 17, 1'b0);
            plant(STUCK, 2, 8'h93, 17, 1'b0);
        end else if (name == "fifo_first_in_time") begin
            plant(STUCK, 1, 8'hE1, 17, 1'b0);
            plant(STUCK, 6, 8'h21, 17, 1'b0);
        end else if (name == "fifo_stopped_clock") begin
            plant(STUCK, 4, 8'h00, 0, 1'b0);
            port_b_stopped = 1'b1;
        end else if (name == "fifo_refused") begin
            plant(STUCK, 5, 8'h93, 17, 1'b0);
            check_refused = 1'b1;
        end else if (name == "bank_stuck_chip") begin
            plant(STUCK, 11, 8'h5A, 6, 1'b1);
            controllers = 3'b100;
        end else if (name == "fifo_last_reads") begin
            // Flipped after the last write of word 0xFF, so only the
            // test's last read sees it
            plant_upset(6, 8'hFF, 10, 32'h8000_0401);
            done_limit = CHIP_TEST_CYCLES + BITS_DRAIN_CYCLES;
        end else if (name == "fifo_abort_bits") begin
            plant_stuck_bits(2, 8'hC6, 32'h8000_4001, 32'h8000_0000);
            watched_site  = 2;
            abort_on_read = 1'b1;
        end else
            return 1'b0;
`endif
        return 1'b1;
    endfunction

    // =========================================================================
    // Test sequence
    // =========================================================================
    report_t expected [3];
    report_t observed [3];
    real     start_ns [3];
    real     done_ns  [3];
    int      start_cycle;
    int      run_cycles;

    task automatic bring_up();
`ifndef BEAM_TOP
        logic [15:0] identity;
`endif
        // Resets are driven from unknown, so that the asynchronous resets see
        // their falling edge
`ifdef BEAM_TOP
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        repeat (20) @(negedge clk);
        reg_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;

        // Bank clear, then the pipeline held for the start
        repeat (400) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
`else
        rst_n = 1'b0;
        #(RST_N_NS);
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        chip_read(ID, identity);
        if (identity !== 16'h5045)
            fail($sformatf("ID reads 0x%04h, SPI does not work", identity));

        // Pipeline and both receivers held for the start
        chip_write(RESET, 16'h0007);
        port_clocks_on = 1'b1;
        #(1000.0);
`endif
    endtask

    task automatic check_cleared(input int controller);
        logic [15:0] control;
        for (int field = CONTROL; field <= (controller == 0 ? BITS_HIGH : BITS); field++) begin
            bist_read(controller, field, control);
            if (control !== 16'h0000)
                fail($sformatf("controller %0d register %0d reads 0x%04h before the start", controller, field, control));
        end
    endtask

    task automatic start_test(input int controller);
        logic [15:0] control;
        check_cleared(controller);
        bist_write(controller, 16'h0001);
        start_ns[controller] = $realtime;
        start_cycle = cycle_count;
        bist_read(controller, CONTROL, control);
        if (control[REFUSED] !== 1'b0 || control[DONE] !== 1'b0 || control[BUSY] !== 1'b1)
            fail($sformatf("controller %0d reads BIST_CONTROL 0x%04h after its start, expected busy", controller, control));
    endtask

    task automatic wait_done(input int controller);
        logic [15:0] control;
        logic [15:0] final_control;
        report_t     report;
        report        = expected[controller];
        final_control = 16'(1 << DONE) | 16'((report.fail_bits != 16'd0) << FAILED);
        control       = '0;

`ifdef BEAM_TOP
        // A read in every cycle, so that the run time is seen to the cycle.
        // The data read at a negative edge was sampled at the edge before,
        // one edge after done was set.
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr  = BEAM_BIST_CONTROL + 4'(CONTROL);
        while (control[DONE] !== 1'b1 && $realtime < start_ns[controller] + POLL_LIMIT_NS) begin
            @(negedge clk);
            control = reg_rdata;
        end
        reg_valid = 1'b0;
        done_ns[controller] = $realtime;
        run_cycles = cycle_count - start_cycle - 1;
        $display("SELFTEST case %s controller %0d done %0d core cycles after the edge that took the start (specification %0d)",
                 case_name, controller, run_cycles, BEAM_TEST_CYCLES);
        if (fault_kind == NONE && (run_cycles < BEAM_TEST_CYCLES - 2 || run_cycles > BEAM_TEST_CYCLES + 2))
            fail($sformatf("controller %0d ran %0d cycles, not %0d", controller, run_cycles, BEAM_TEST_CYCLES));
`else
        while (control[DONE] !== 1'b1 && $realtime < start_ns[controller] + POLL_LIMIT_NS)
            bist_read(controller, CONTROL, control);
        done_ns[controller] = $realtime;
`endif

        if (control[DONE] !== 1'b1)
            fail($sformatf("controller %0d never set done (BIST_CONTROL 0x%04h)", controller, control));
        if (control !== final_control)
            fail($sformatf("controller %0d BIST_CONTROL reads 0x%04h at the end, expected 0x%04h", controller,
                           control, final_control));
    endtask

    task automatic read_report(input int controller, output report_t report);
        logic [15:0] high;
        logic [15:0] low;
        bist_read(controller, FAIL, report.fail_bits);
        bist_read(controller, FAULT, report.fault);
        bist_read(controller, BITS, low);
        high = '0;
        if (controller == 0)
            bist_read(controller, BITS_HIGH, high);
        report.bits = {high, low};
    endtask

    function automatic string describe(report_t report, int controller);
        string background = "checkerboard";
        string memory     = "bank";
        if (report.fault[14])
            background = "solid";
        if (controller == 0)
            memory = "FIFO";
        return $sformatf("fail 0x%02h, pass %0d, background %s, element %0d, %s %0d, address 0x%02h, bits 0x%08h",
                         report.fail_bits, report.fault[15], background, report.fault[13:11], memory,
                         report.fault[10:8], report.fault[7:0], report.bits);
    endfunction

`ifndef BEAM_TOP
    // =========================================================================
    // FIFO tests timed on the core clock
    // =========================================================================
    localparam logic [15:0] RUNNING        = 16'(1 << BUSY);
    localparam logic [15:0] RUNNING_FAILED = 16'((1 << BUSY) | (1 << FAILED));
    localparam logic [15:0] DONE_FAILED    = 16'((1 << DONE) | (1 << FAILED));
    localparam logic [15:0] ABORTED_FAILED = 16'((1 << DONE) | (1 << ABORTED) | (1 << FAILED));

    // The start is taken at the returned core edge
    task automatic start_at_edge(output int start_edge);
        logic [15:0] unused;
        int          edge_number = cycle_count + 460;
        for (int site = 0; site < SITES; site++)
            upset_writes[site] = 0;
        watched_reads     = 0;
        watched_read_edge = -1;
        spi_frame_at_edge(1'b0, BIST_CONTROL, 16'h0001, 32, edge_number, unused);
        start_edge  = edge_number + 4;
        start_ns[0] = $realtime;
    endtask

    // BIST_CONTROL as held just before core edge edge_number
    task automatic control_at_edge(input int edge_number, output logic [15:0] value);
        spi_frame_at_edge(1'b1, BIST_CONTROL, 16'h0000, 8, edge_number - 4, value);
    endtask

    task automatic abort_after_read(output int abort_edge);
        last_edge_core = -1;
        last_edge_held = 1'b1;
        fork
            bist_write(0, 16'h0002);
            begin
                wait (watched_read_edge >= 0);
                last_edge_core = watched_read_edge + ABORT_EDGES - 4;
            end
        join
        last_edge_held = 1'b0;
        abort_edge     = last_edge_core + 4;
    endtask

    task automatic wait_fifo_done(inout logic [15:0] control);
        while (control[DONE] !== 1'b1 && $realtime < start_ns[0] + POLL_LIMIT_NS)
            bist_read(0, CONTROL, control);
        if (control[DONE] !== 1'b1)
            fail($sformatf("controller 0 never set done (BIST_CONTROL 0x%04h)", control));
    endtask

    // A fault in the last 32 reads must still be reported with all its bits,
    // and done may come later by the drain's wait for them. An abort must
    // wait for the bits of a fault recorded just before it.
    task automatic timed_fifo_test();
        logic [15:0] control;
        logic [15:0] final_control;
        int          start_edge;
        int          abort_edge;
        int          read_edge;
        report_t     report;

        report = expected[0];
        check_cleared(0);
        if (abort_on_read) begin
            watched_read_number = 5 * int'(report.fault[14]) + int'(report.fault[13:11]);
            start_at_edge(start_edge);
            abort_after_read(abort_edge);
            $display("SELFTEST case %s failing read at core edge %0d, abort taken at edge %0d, %0d cycles after the start",
                     case_name, watched_read_edge, abort_edge, abort_edge - start_edge);
            read_edge     = abort_edge + ABORT_READ_EDGES;
            final_control = ABORTED_FAILED;
        end else begin
            if (report.fault[14] !== 1'b1 || report.fault[13:11] !== 3'd5 || report.fault[7:0] < 8'hE0)
                fail("the case's first failing read is not among the test's last 32 reads");
            start_at_edge(start_edge);
            read_edge     = start_edge + done_limit + 1;
            final_control = DONE_FAILED;
        end

        control_at_edge(read_edge, control);
        done_ns[0] = $realtime;
        $display("SELFTEST case %s BIST_CONTROL 0x%04h just before core edge %0d, %0d cycles after the start",
                 case_name, control, read_edge, read_edge - start_edge);
        if (control !== final_control)
            fail($sformatf("BIST_CONTROL reads 0x%04h %0d cycles after the %s, expected 0x%04h",
                           control, abort_on_read ? read_edge - abort_edge : read_edge - start_edge,
                           abort_on_read ? "abort" : "start", final_control));
        wait_fifo_done(control);
    endtask

    // With CONTROL[4] set the pin must still follow STATUS[10]. CONTROL keeps
    // its reset value otherwise. The other sticky bits are cleared first and
    // read again after the pin is seen, so that STATUS[10] is the only bit
    // left to drive it.
    task automatic check_masked_pin(input bit failed);
        logic [15:0] value;
        chip_write(CHIP_CONTROL, 16'h001F);
        chip_read(CHIP_CONTROL, value);
        if (value !== 16'h001F)
            fail($sformatf("CONTROL reads 0x%04h after 0x001F was written", value));

        chip_write(STATUS, 16'h033F);
        for (int read = 0; read < 2; read++) begin
            chip_read(STATUS, value);
            if (read == 0)
                $display("SELFTEST case %s STATUS 0x%04h, status pin %b with CONTROL[4] set", case_name, value, status);
            if (value[10] !== failed || value[7:0] !== 8'h00)
                fail($sformatf("STATUS reads 0x%04h with CONTROL[4] set, expected bit 10 %0d and bits 7:0 clear",
                               value, failed));
            if (read == 0 && status !== failed)
                fail($sformatf("status pin %b with CONTROL[4] set after a %s FIFO test", status,
                               failed ? "failed" : "passed"));
        end
    endtask

    // Whole tests, each with one read that halves the range of the run time.
    // A read at start edge + c shows done only when the run time is below c.
    task automatic measure_run_time();
        logic [15:0] control;
        report_t     report;
        int          start_edge;
        int          offset;
        int          run_low  = CHIP_TEST_CYCLES - SEARCH_BELOW;
        int          run_high = done_limit;
        bit          low_seen = 1'b0;

        for (int test = 0; test < SEARCH_TESTS && run_low < run_high; test++) begin
            offset = (run_low + run_high + 1) / 2;
            start_at_edge(start_edge);
            control_at_edge(start_edge + offset, control);
            if (control === RUNNING || control === RUNNING_FAILED) begin
                run_low  = offset;
                low_seen = 1'b1;
            end else if (control === DONE_FAILED)
                run_high = offset - 1;
            else
                fail($sformatf("BIST_CONTROL reads 0x%04h %0d cycles after the start", control, offset));
            wait_fifo_done(control);
            read_report(0, report);
            if (report !== expected[0])
                fail($sformatf("report differs from the expected one in repeated test %0d: %s", test,
                               describe(report, 0)));
        end

        if (run_low != run_high || !low_seen)
            fail($sformatf("run time left between %0d and %0d cycles", run_low, run_high));
        $display("SELFTEST case %s run time %0d core cycles from the start write to done (limit %0d, fault-free %0d)",
                 case_name, run_low, done_limit, CHIP_TEST_CYCLES);
    endtask
`endif

    initial begin
        logic [15:0] value;
        report_t     report;

        void'($value$plusargs("case=%s", case_name));
        unplanted = $test$plusargs("unplanted");
        if (!choose_case(case_name)) begin
            $display("SELFTEST FAIL: unknown case %s", case_name);
            $finish;
        end

        for (int controller = 0; controller < 3; controller++)
            if (controllers[controller]) begin
                expect_report(controller, expected[controller]);
                $display("SELFTEST case %s controller %0d expected: %s", case_name, controller,
                         describe(expected[controller], controller));
            end

        // A run with +unplanted expects the fault but plants nothing, so
        // the bench must report a mismatch
        if (unplanted)
            for (int site = 0; site < SITES; site++)
                planted[site] = 1'b0;

        bring_up();
`ifndef BEAM_TOP
        if (done_limit > 0 || abort_on_read)
            timed_fifo_test();
        else
`endif
        begin
            for (int controller = 0; controller < 3; controller++)
                if (controllers[controller])
                    start_test(controller);
            for (int controller = 0; controller < 3; controller++)
                if (controllers[controller])
                    wait_done(controller);
        end

        for (int controller = 0; controller < 3; controller++)
            if (controllers[controller]) begin
                read_report(controller, observed[controller]);
                $display("SELFTEST case %s controller %0d read:     %s (done seen %0.1f us after the start)",
                         case_name, controller, describe(observed[controller], controller),
                         (done_ns[controller] - start_ns[controller]) / 1000.0);
                if (observed[controller] !== expected[controller])
                    fail($sformatf("controller %0d report differs from the expected one", controller));
            end

`ifndef BEAM_TOP
        if (controllers[0]) begin
            report = expected[0];
            chip_read(STATUS, value);
            if (value[10] !== (report.fail_bits != 16'd0))
                fail($sformatf("STATUS reads 0x%04h, bit 10 should follow the FIFO test's result", value));
            if (report.fail_bits != 16'd0 && status !== 1'b1)
                fail("status pin low after a failed FIFO test");
            check_masked_pin(report.fail_bits != 16'd0);
        end

        if (done_limit > 0)
            measure_run_time();

        // With the resets released a start is refused, and a start clears
        // every result bit and field whether accepted or refused
        if (check_refused) begin
            chip_write(RESET, 16'h0000);
            #(1000.0);
            bist_write(0, 16'h0001);
            bist_read(0, CONTROL, value);
            if (value !== 16'(1 << REFUSED))
                fail($sformatf("BIST_CONTROL reads 0x%04h after a refused start, expected 0x0004", value));
            read_report(0, report);
            $display("SELFTEST case %s controller 0 after a refused start: %s", case_name, describe(report, 0));
            if (report !== '0)
                fail("a refused start left results in place");
            chip_read(STATUS, value);
            if (value[10] !== 1'b0)
                fail($sformatf("STATUS reads 0x%04h after a refused start, bit 10 still set", value));
        end
`endif

        if (fault_kind == NONE)
            -> check_contents;
        #(10.0);

        if (error_count == 0)
            $display("SELFTEST PASS: case %s", case_name);
        else
            $display("SELFTEST FAIL: case %s, %0d errors", case_name, error_count);
        $finish;
    end

endmodule
