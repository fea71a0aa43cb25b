// Output register of the rectified stream and the error pulse.
module rect_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic        out_last,
  input  logic        out_first,
  input  logic        out_abort,
  input  logic [7:0]  pixel_left0,
  input  logic [7:0]  pixel_right0,
  input  logic [7:0]  pixel_left1,
  input  logic [7:0]  pixel_right1,
  input  logic        miss_left,
  input  logic        miss_right,
  input  logic        evt_config,
  input  logic        evt_line,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  output logic        status_error
);

  logic miss;          // tap miss of the beat now at stage 12
  logic row_flag;      // earlier beats of this row missed or the row was aborted
  logic flag_now;
  logic flagged_last;

  assign flag_now = row_flag | miss | out_abort;
  assign flagged_last = out_valid & out_last & flag_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss <= 1'b0;
      row_flag <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      status_error <= 1'b0;
    end else begin
      miss <= miss_left | miss_right;

      if (out_valid) begin
        row_flag <= flag_now & ~out_last;
      end

      m_axis_tvalid <= out_valid;
      m_axis_tdata <= out_valid ? {pixel_right1, pixel_left1, pixel_right0, pixel_left0} : 32'd0;
      m_axis_tlast <= out_valid & out_last;
      m_axis_tuser <= {flagged_last, out_valid & out_first};
      status_error <= evt_config | evt_line | flagged_last;
    end
  end

endmodule
