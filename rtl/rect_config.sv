// Configuration packet parser, register file and mesh writer.
module rect_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_last,
  input  logic [1:0]  in_user,
  input  logic        frame_active,
  output logic        clock_request,
  output logic        cfg_valid,
  output logic [10:0] cfg_width,
  output logic [9:0]  cfg_height,
  output logic [4:0]  cfg_offset,
  output logic [7:0]  cfg_border,
  output logic        mesh_wr_en,
  output logic [8:0]  mesh_wr_addr,
  output logic [63:0] mesh_wr_data,
  output logic        evt_config
);

  localparam int PACKET_BEATS = 1180;
  localparam int MAX_WIDTH = 1280;
  localparam int MAX_HEIGHT = 800;
  localparam int MAX_OFFSET = 23;

  logic        parsing;             // open packet, being parsed
  logic        ignoring;            // open packet, arrived during a frame
  logic [10:0] beat_count;          // beats of the open packet so far
  logic        packet_bad;
  logic [10:0] pending_width;
  logic [9:0]  pending_height;
  logic [4:0]  pending_offset;
  logic [7:0]  pending_border;
  logic [47:0] point_low;           // left dx, left dy, right dx of the current point

  logic        config_beat;
  logic        other_beat;
  logic        first_beat;
  logic        accept_first;
  logic        refuse_first;
  logic        parse_beat;
  logic [10:0] index;
  logic        width_bad;
  logic        height_bad;
  logic        offset_bad;
  logic        field_bad;
  logic        bad_now;
  logic        packet_good;
  logic        packet_close;
  logic        reject;

  // BEAT DECODE
  assign config_beat = in_valid & in_user[1];
  assign other_beat = in_valid & ~in_user[1];
  assign first_beat = config_beat & ~parsing & ~ignoring;
  assign accept_first = first_beat & ~frame_active;
  assign refuse_first = first_beat & frame_active;
  assign parse_beat = accept_first | (config_beat & parsing);
  assign index = accept_first ? 11'd0 : beat_count;

  // FIELD CHECKS
  assign width_bad = in_data[0] | (in_data < 16'd2) | (in_data > 16'(MAX_WIDTH));
  assign height_bad = (in_data == 16'd0) | (in_data > 16'(MAX_HEIGHT));
  assign offset_bad = in_data > 16'(MAX_OFFSET);
  // Beat 1181 marks the packet bad, and the flag holds after beat_count wraps.
  assign field_bad = ((index == 11'd0) & width_bad) |
                     ((index == 11'd1) & height_bad) |
                     ((index == 11'd2) & offset_bad) |
                     (index == 11'(PACKET_BEATS));

  assign bad_now = (packet_bad & ~accept_first) | field_bad;
  assign packet_good = ~bad_now & (index == 11'(PACKET_BEATS - 1));
  assign packet_close = parse_beat & in_last;
  assign reject = refuse_first | (packet_close & ~packet_good) | (parsing & other_beat);
  assign clock_request = (in_valid & (in_user[1] | parsing | ignoring)) | mesh_wr_en | evt_config;

  // PACKET STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parsing <= 1'b0;
      ignoring <= 1'b0;
      beat_count <= '0;
      packet_bad <= 1'b0;
      evt_config <= 1'b0;
    end else begin
      evt_config <= reject;

      if (parse_beat) begin
        beat_count <= index + 11'd1;
        packet_bad <= bad_now;
      end

      if (accept_first) begin
        parsing <= ~in_last;
      end else if (parsing & (other_beat | (config_beat & in_last))) begin
        parsing <= 1'b0;
      end

      if (refuse_first) begin
        ignoring <= ~in_last;
      end else if (ignoring & (other_beat | (config_beat & in_last))) begin
        ignoring <= 1'b0;
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_width <= '0;
      pending_height <= '0;
      pending_offset <= '0;
      pending_border <= '0;
      cfg_valid <= 1'b0;
      cfg_width <= '0;
      cfg_height <= '0;
      cfg_offset <= '0;
      cfg_border <= '0;
    end else begin
      if (parse_beat & (index == 11'd0)) begin
        pending_width <= in_data[10:0];
      end
      if (parse_beat & (index == 11'd1)) begin
        pending_height <= in_data[9:0];
      end
      if (parse_beat & (index == 11'd2)) begin
        pending_offset <= in_data[4:0];
      end
      if (parse_beat & (index == 11'd3)) begin
        pending_border <= in_data[7:0];
      end

      if (accept_first) begin
        cfg_valid <= 1'b0;
      end else if (packet_close & packet_good) begin
        cfg_valid <= 1'b1;
        cfg_width <= pending_width;
        cfg_height <= pending_height;
        cfg_offset <= pending_offset;
        cfg_border <= pending_border;
      end
    end
  end

  // MESH WRITE
  // Beat 4 onwards carries the points, four beats each, so the point and the
  // component come straight from the beat index. Address and data follow every
  // beat, and only mesh_wr_en marks the fourth beat of a point.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_low <= '0;
      mesh_wr_en <= 1'b0;
      mesh_wr_addr <= '0;
      mesh_wr_data <= '0;
    end else begin
      mesh_wr_en <= parse_beat & ~bad_now & (index[10:2] != 9'd0) & (index[1:0] == 2'd3);
      mesh_wr_addr <= index[10:2] - 9'd1;
      mesh_wr_data <= {in_data, point_low};
      if (parse_beat & (index[1:0] == 2'd0)) begin
        point_low[15:0] <= in_data;
      end
      if (parse_beat & (index[1:0] == 2'd1)) begin
        point_low[31:16] <= in_data;
      end
      if (parse_beat & (index[1:0] == 2'd2)) begin
        point_low[47:32] <= in_data;
      end
    end
  end

endmodule
