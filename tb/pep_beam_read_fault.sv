// =============================================================================
// pep_beam_read_fault.sv : read fault planter for the bank macros
// =============================================================================
`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Binding
// -----------------------------------------------------------------------------
bind RM_IHPSG13_2P_256x16_c2_bm_bist pep_beam_tb_read_fault u_read_fault (
    .clock   (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .read    (A_REN),
    .address (A_ADDR),
    .data    (A_DOUT)
);

// -----------------------------------------------------------------------------
// Planter
// -----------------------------------------------------------------------------
// The force goes on the macro's own A_DOUT, so the kit's model is untouched
// and the same planter works in RTL and in both netlists.
module pep_beam_tb_read_fault (
    input wire        clock,
    input wire        enable,
    input wire        write,
    input wire        read,
    input wire [7:0]  address,
    input wire [15:0] data
);

    integer    bank  = -1;
    integer    reads = 0;
    reg [15:0] faulty;

    // Bank from the instance path, which every view keeps as u_bank0 or u_bank1
    initial begin
        string path;
        path = $sformatf("%m");
        for (int index = 0; index + 7 <= path.len(); index++) begin
            if (path.substr(index, index + 6) == "u_bank0")
                bank = 0;
            if (path.substr(index, index + 6) == "u_bank1")
                bank = 1;
        end
    end

    // The model updates A_DOUT at the read edge; the faulty word is held
    // until just after the next edge, where the histogram captures it.
    task automatic flip();
        #0.1;
        faulty = data ^ pep_beam_tb.fault_mask[bank];
        force RM_IHPSG13_2P_256x16_c2_bm_bist.A_DOUT = faulty;
        @(posedge clock);
        #0.1;
        release RM_IHPSG13_2P_256x16_c2_bm_bist.A_DOUT;
        pep_beam_tb.fault_hits[bank] = pep_beam_tb.fault_hits[bank] + 1;
    endtask

    always @(posedge clock) begin
        if (!pep_beam_tb.fault_armed || bank < 0) begin
            reads = 0;
        end else if (enable === 1'b1 && read === 1'b1 && write !== 1'b1
                     && address == pep_beam_tb.fault_word[bank]) begin
            reads = reads + 1;
            if (reads == pep_beam_tb.fault_read[bank])
                fork
                    flip();
                join_none
        end
    end

endmodule
