// Mesh SRAM with its pin-edge read register.
module rect_mesh_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic        read_issued;
  logic [63:0] macro_dout;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (wr_en | rd_en),
    .A_WEN      (wr_en),
    .A_REN      (rd_en & ~wr_en),
    .A_ADDR     (wr_en ? wr_addr : rd_addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // PIN-EDGE REGISTER
  // Load only after a read, so that the unknown output of a macro that has not
  // been read since power-up never reaches the mesh fetch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rd_data <= '0;
    end else begin
      read_issued <= rd_en & ~wr_en;
      if (read_issued) begin
        rd_data <= macro_dout;
      end
    end
  end

endmodule
