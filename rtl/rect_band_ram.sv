// Band SRAM of one camera and row parity with its pin-edge read register.
module rect_band_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [10:0] addr,
    input  logic [63:0] din,
    output logic [63:0] dout
);

    logic        read_issued;
    logic [63:0] macro_dout;

    // MACRO
    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       ({64{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(11'd0),
        .A_BIST_DIN (64'd0),
        .A_BIST_BM  (64'd0)
    );

    // PIN-EDGE REGISTER
    // Nothing else may follow A_DOUT in this cycle, because the read takes 9.05 ns at the slow corner.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            dout        <= '0;
        end else begin
            read_issued <= men & ren & ~wen;
            if (read_issued) begin
                dout <= macro_dout;
            end
        end
    end

endmodule
