// Input register of the pixel and configuration stream.
module rect_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  output logic        in_valid,
  output logic [15:0] in_data,
  output logic        in_last,
  output logic [1:0]  in_user
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_last <= 1'b0;
      in_user <= '0;
    end else begin
      in_valid <= s_axis_tvalid;
      if (s_axis_tvalid) begin
        in_data <= s_axis_tdata;
        in_last <= s_axis_tlast;
        in_user <= s_axis_tuser;
      end
    end
  end

endmodule
