// Top level of the stereo rectification engine.
module szeged_rect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  output logic        status_error,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = 2;

  // reset and clocks
  logic rst_sync_n;
  logic clk_line;
  logic clk_write;
  logic clk_config;
  logic clk_mesh;
  logic line_clock_enable;
  logic write_clock_enable;
  logic config_clock_request;
  logic mesh_clock_request;

  // input stream at stage 0
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_last;
  logic [1:0]  in_user;

  // configuration
  logic        cfg_valid;
  logic [10:0] cfg_width;
  logic [9:0]  cfg_height;
  logic [4:0]  cfg_offset;
  logic [7:0]  cfg_border;
  logic        mesh_wr_en;
  logic [8:0]  mesh_wr_addr;
  logic [63:0] mesh_wr_data;
  logic        evt_config;

  // line control
  logic        frame_active;
  logic        wr_valid;
  logic [9:0]  wr_row;
  logic [10:0] wr_col;
  logic [7:0]  wr_left;
  logic [7:0]  wr_right;
  logic        mesh_start;
  logic [9:0]  row_index;
  logic [5:0]  row_fy;
  logic [3:0]  row_gy;
  logic [9:0]  band_lo;
  logic [9:0]  band_hi;
  logic        beat_valid;
  logic        beat_preload;
  logic [9:0]  beat_index;
  logic        out_valid;
  logic        out_last;
  logic        out_first;
  logic        out_abort;
  logic        tap_flush;
  logic        evt_line;

  // mesh
  logic        mesh_rd_en;
  logic [8:0]  mesh_rd_addr;
  logic [63:0] mesh_rd_data;
  logic signed [21:0] v_left_dx0;
  logic signed [22:0] v_left_dx_step;
  logic signed [21:0] v_left_dy0;
  logic signed [22:0] v_left_dy_step;
  logic signed [21:0] v_right_dx0;
  logic signed [22:0] v_right_dx_step;
  logic signed [21:0] v_right_dy0;
  logic signed [22:0] v_right_dy_step;

  // lookahead points, one set per lane and camera
  logic        look_left_valid    [LANES];
  logic        look_left_preload  [LANES];
  logic [10:0] look_left_xa       [LANES];
  logic [10:0] look_left_xb       [LANES];
  logic [9:0]  look_left_ya       [LANES];
  logic [9:0]  look_left_yb       [LANES];
  logic [4:0]  look_left_wx       [LANES];
  logic [4:0]  look_left_wy       [LANES];
  logic        look_left_border   [LANES];
  logic        look_right_valid   [LANES];
  logic        look_right_preload [LANES];
  logic [10:0] look_right_xa      [LANES];
  logic [10:0] look_right_xb      [LANES];
  logic [9:0]  look_right_ya      [LANES];
  logic [9:0]  look_right_yb      [LANES];
  logic [4:0]  look_right_wx      [LANES];
  logic [4:0]  look_right_wy      [LANES];
  logic        look_right_border  [LANES];

  // selected taps
  logic [7:0]  tap_left_p00    [LANES];
  logic [7:0]  tap_left_p10    [LANES];
  logic [7:0]  tap_left_p01    [LANES];
  logic [7:0]  tap_left_p11    [LANES];
  logic [4:0]  tap_left_wx     [LANES];
  logic [4:0]  tap_left_wy     [LANES];
  logic        tap_left_border [LANES];
  logic [7:0]  tap_right_p00    [LANES];
  logic [7:0]  tap_right_p10    [LANES];
  logic [7:0]  tap_right_p01    [LANES];
  logic [7:0]  tap_right_p11    [LANES];
  logic [4:0]  tap_right_wx     [LANES];
  logic [4:0]  tap_right_wy     [LANES];
  logic        tap_right_border [LANES];
  logic        miss_left;
  logic        miss_right;

  // filtered pixels
  logic [7:0]  pixel_left  [LANES];
  logic [7:0]  pixel_right [LANES];

  // band macro ports
  logic        left_even_men;
  logic        left_even_wen;
  logic        left_even_ren;
  logic [10:0] left_even_addr;
  logic [63:0] left_even_din;
  logic [63:0] left_even_dout;
  logic        left_odd_men;
  logic        left_odd_wen;
  logic        left_odd_ren;
  logic [10:0] left_odd_addr;
  logic [63:0] left_odd_din;
  logic [63:0] left_odd_dout;
  logic        right_even_men;
  logic        right_even_wen;
  logic        right_even_ren;
  logic [10:0] right_even_addr;
  logic [63:0] right_even_din;
  logic [63:0] right_even_dout;
  logic        right_odd_men;
  logic        right_odd_wen;
  logic        right_odd_ren;
  logic [10:0] right_odd_addr;
  logic [63:0] right_odd_din;
  logic [63:0] right_odd_dout;

  // Scan chains are stitched by the flow, so the RTL ties the outputs low.
  assign scan_out = 8'd0;

  // RESET AND CLOCKS
  rect_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  rect_clock_gate u_gate_line (
    .clk    (clk),
    .enable (line_clock_enable),
    .scan_en(scan_en),
    .gclk   (clk_line)
  );

  rect_clock_gate u_gate_write (
    .clk    (clk),
    .enable (write_clock_enable),
    .scan_en(scan_en),
    .gclk   (clk_write)
  );

  rect_clock_gate u_gate_config (
    .clk    (clk),
    .enable (config_clock_request),
    .scan_en(scan_en),
    .gclk   (clk_config)
  );

  rect_clock_gate u_gate_mesh (
    .clk    (clk),
    .enable (mesh_clock_request),
    .scan_en(scan_en),
    .gclk   (clk_mesh)
  );

  // STREAM IN AND CONTROL
  rect_input u_input (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_user      (in_user)
  );

  rect_config u_config (
    .clk          (clk_config),
    .rst_n        (rst_sync_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_user      (in_user),
    .frame_active (frame_active),
    .clock_request(config_clock_request),
    .cfg_valid    (cfg_valid),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_offset   (cfg_offset),
    .cfg_border   (cfg_border),
    .mesh_wr_en   (mesh_wr_en),
    .mesh_wr_addr (mesh_wr_addr),
    .mesh_wr_data (mesh_wr_data),
    .evt_config   (evt_config)
  );

  rect_line_control #(
    .PRELOAD_BEATS(4)
  ) u_line (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (rst_sync_n),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_last           (in_last),
    .in_user           (in_user),
    .cfg_valid         (cfg_valid),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_offset        (cfg_offset),
    .frame_active      (frame_active),
    .wr_valid          (wr_valid),
    .wr_row            (wr_row),
    .wr_col            (wr_col),
    .wr_left           (wr_left),
    .wr_right          (wr_right),
    .write_clock_enable(write_clock_enable),
    .mesh_start        (mesh_start),
    .preload_start     (),
    .row_index         (row_index),
    .row_fy            (row_fy),
    .row_gy            (row_gy),
    .band_lo           (band_lo),
    .band_hi           (band_hi),
    .beat_valid        (beat_valid),
    .beat_preload      (beat_preload),
    .beat_index        (beat_index),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_first         (out_first),
    .out_abort         (out_abort),
    .line_clock_enable (line_clock_enable),
    .tap_flush         (tap_flush),
    .evt_line          (evt_line)
  );

  // MESH
  rect_mesh_ram u_mesh (
    .clk    (clk),
    .rst_n  (rst_sync_n),
    .wr_en  (mesh_wr_en),
    .wr_addr(mesh_wr_addr),
    .wr_data(mesh_wr_data),
    .rd_en  (mesh_rd_en),
    .rd_addr(mesh_rd_addr),
    .rd_data(mesh_rd_data)
  );

  rect_mesh_fetch u_mesh_fetch (
    .clk_mesh     (clk_mesh),
    .clk_line     (clk_line),
    .rst_n        (rst_sync_n),
    .mesh_start   (mesh_start),
    .row_fy       (row_fy),
    .row_gy       (row_gy),
    .mesh_rd_en   (mesh_rd_en),
    .mesh_rd_addr (mesh_rd_addr),
    .mesh_rd_data (mesh_rd_data),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .clock_request(mesh_clock_request),
    .v_left_dx0   (v_left_dx0),
    .v_left_dx_step(v_left_dx_step),
    .v_left_dy0   (v_left_dy0),
    .v_left_dy_step(v_left_dy_step),
    .v_right_dx0  (v_right_dx0),
    .v_right_dx_step(v_right_dx_step),
    .v_right_dy0  (v_right_dy0),
    .v_right_dy_step(v_right_dy_step)
  );

  // COORDINATES
  rect_coord #(
    .LANE(0)
  ) u_coord_left0 (
    .clk         (clk_line),
    .rst_n       (rst_sync_n),
    .beat_valid  (beat_valid),
    .beat_preload(beat_preload),
    .beat_index  (beat_index),
    .v_dx0       (v_left_dx0),
    .v_dx_step   (v_left_dx_step),
    .v_dy0       (v_left_dy0),
    .v_dy_step   (v_left_dy_step),
    .row_index   (row_index),
    .row_fy      (row_fy),
    .band_lo     (band_lo),
    .band_hi     (band_hi),
    .look_valid  (look_left_valid[0]),
    .look_preload(look_left_preload[0]),
    .look_xa     (look_left_xa[0]),
    .look_xb     (look_left_xb[0]),
    .look_ya     (look_left_ya[0]),
    .look_yb     (look_left_yb[0]),
    .look_wx     (look_left_wx[0]),
    .look_wy     (look_left_wy[0]),
    .look_border (look_left_border[0])
  );

  rect_coord #(
    .LANE(1)
  ) u_coord_left1 (
    .clk         (clk_line),
    .rst_n       (rst_sync_n),
    .beat_valid  (beat_valid),
    .beat_preload(beat_preload),
    .beat_index  (beat_index),
    .v_dx0       (v_left_dx0),
    .v_dx_step   (v_left_dx_step),
    .v_dy0       (v_left_dy0),
    .v_dy_step   (v_left_dy_step),
    .row_index   (row_index),
    .row_fy      (row_fy),
    .band_lo     (band_lo),
    .band_hi     (band_hi),
    .look_valid  (look_left_valid[1]),
    .look_preload(look_left_preload[1]),
    .look_xa     (look_left_xa[1]),
    .look_xb     (look_left_xb[1]),
    .look_ya     (look_left_ya[1]),
    .look_yb     (look_left_yb[1]),
    .look_wx     (look_left_wx[1]),
    .look_wy     (look_left_wy[1]),
    .look_border (look_left_border[1])
  );

  rect_coord #(
    .LANE(0)
  ) u_coord_right0 (
    .clk         (clk_line),
    .rst_n       (rst_sync_n),
    .beat_valid  (beat_valid),
    .beat_preload(beat_preload),
    .beat_index  (beat_index),
    .v_dx0       (v_right_dx0),
    .v_dx_step   (v_right_dx_step),
    .v_dy0       (v_right_dy0),
    .v_dy_step   (v_right_dy_step),
    .row_index   (row_index),
    .row_fy      (row_fy),
    .band_lo     (band_lo),
    .band_hi     (band_hi),
    .look_valid  (look_right_valid[0]),
    .look_preload(look_right_preload[0]),
    .look_xa     (look_right_xa[0]),
    .look_xb     (look_right_xb[0]),
    .look_ya     (look_right_ya[0]),
    .look_yb     (look_right_yb[0]),
    .look_wx     (look_right_wx[0]),
    .look_wy     (look_right_wy[0]),
    .look_border (look_right_border[0])
  );

  rect_coord #(
    .LANE(1)
  ) u_coord_right1 (
    .clk         (clk_line),
    .rst_n       (rst_sync_n),
    .beat_valid  (beat_valid),
    .beat_preload(beat_preload),
    .beat_index  (beat_index),
    .v_dx0       (v_right_dx0),
    .v_dx_step   (v_right_dx_step),
    .v_dy0       (v_right_dy0),
    .v_dy_step   (v_right_dy_step),
    .row_index   (row_index),
    .row_fy      (row_fy),
    .band_lo     (band_lo),
    .band_hi     (band_hi),
    .look_valid  (look_right_valid[1]),
    .look_preload(look_right_preload[1]),
    .look_xa     (look_right_xa[1]),
    .look_xb     (look_right_xb[1]),
    .look_ya     (look_right_ya[1]),
    .look_yb     (look_right_yb[1]),
    .look_wx     (look_right_wx[1]),
    .look_wy     (look_right_wy[1]),
    .look_border (look_right_border[1])
  );

  // BAND MEMORY
  rect_tap_fetch u_tap_left (
    .clk          (clk),
    .clk_line     (clk_line),
    .clk_write    (clk_write),
    .scan_en      (scan_en),
    .rst_n        (rst_sync_n),
    .wr_valid     (wr_valid),
    .wr_row       (wr_row),
    .wr_col       (wr_col),
    .wr_pixel     (wr_left),
    .tap_flush    (tap_flush),
    .look0_valid  (look_left_valid[0]),
    .look0_preload(look_left_preload[0]),
    .look0_xa     (look_left_xa[0]),
    .look0_xb     (look_left_xb[0]),
    .look0_ya     (look_left_ya[0]),
    .look0_yb     (look_left_yb[0]),
    .look0_wx     (look_left_wx[0]),
    .look0_wy     (look_left_wy[0]),
    .look0_border (look_left_border[0]),
    .look1_valid  (look_left_valid[1]),
    .look1_preload(look_left_preload[1]),
    .look1_xa     (look_left_xa[1]),
    .look1_xb     (look_left_xb[1]),
    .look1_ya     (look_left_ya[1]),
    .look1_yb     (look_left_yb[1]),
    .look1_wx     (look_left_wx[1]),
    .look1_wy     (look_left_wy[1]),
    .look1_border (look_left_border[1]),
    .even_men     (left_even_men),
    .even_wen     (left_even_wen),
    .even_ren     (left_even_ren),
    .even_addr    (left_even_addr),
    .even_din     (left_even_din),
    .even_dout    (left_even_dout),
    .odd_men      (left_odd_men),
    .odd_wen      (left_odd_wen),
    .odd_ren      (left_odd_ren),
    .odd_addr     (left_odd_addr),
    .odd_din      (left_odd_din),
    .odd_dout     (left_odd_dout),
    .tap0_p00     (tap_left_p00[0]),
    .tap0_p10     (tap_left_p10[0]),
    .tap0_p01     (tap_left_p01[0]),
    .tap0_p11     (tap_left_p11[0]),
    .tap0_wx      (tap_left_wx[0]),
    .tap0_wy      (tap_left_wy[0]),
    .tap0_border  (tap_left_border[0]),
    .tap1_p00     (tap_left_p00[1]),
    .tap1_p10     (tap_left_p10[1]),
    .tap1_p01     (tap_left_p01[1]),
    .tap1_p11     (tap_left_p11[1]),
    .tap1_wx      (tap_left_wx[1]),
    .tap1_wy      (tap_left_wy[1]),
    .tap1_border  (tap_left_border[1]),
    .tap_miss     (miss_left)
  );

  rect_tap_fetch u_tap_right (
    .clk          (clk),
    .clk_line     (clk_line),
    .clk_write    (clk_write),
    .scan_en      (scan_en),
    .rst_n        (rst_sync_n),
    .wr_valid     (wr_valid),
    .wr_row       (wr_row),
    .wr_col       (wr_col),
    .wr_pixel     (wr_right),
    .tap_flush    (tap_flush),
    .look0_valid  (look_right_valid[0]),
    .look0_preload(look_right_preload[0]),
    .look0_xa     (look_right_xa[0]),
    .look0_xb     (look_right_xb[0]),
    .look0_ya     (look_right_ya[0]),
    .look0_yb     (look_right_yb[0]),
    .look0_wx     (look_right_wx[0]),
    .look0_wy     (look_right_wy[0]),
    .look0_border (look_right_border[0]),
    .look1_valid  (look_right_valid[1]),
    .look1_preload(look_right_preload[1]),
    .look1_xa     (look_right_xa[1]),
    .look1_xb     (look_right_xb[1]),
    .look1_ya     (look_right_ya[1]),
    .look1_yb     (look_right_yb[1]),
    .look1_wx     (look_right_wx[1]),
    .look1_wy     (look_right_wy[1]),
    .look1_border (look_right_border[1]),
    .even_men     (right_even_men),
    .even_wen     (right_even_wen),
    .even_ren     (right_even_ren),
    .even_addr    (right_even_addr),
    .even_din     (right_even_din),
    .even_dout    (right_even_dout),
    .odd_men      (right_odd_men),
    .odd_wen      (right_odd_wen),
    .odd_ren      (right_odd_ren),
    .odd_addr     (right_odd_addr),
    .odd_din      (right_odd_din),
    .odd_dout     (right_odd_dout),
    .tap0_p00     (tap_right_p00[0]),
    .tap0_p10     (tap_right_p10[0]),
    .tap0_p01     (tap_right_p01[0]),
    .tap0_p11     (tap_right_p11[0]),
    .tap0_wx      (tap_right_wx[0]),
    .tap0_wy      (tap_right_wy[0]),
    .tap0_border  (tap_right_border[0]),
    .tap1_p00     (tap_right_p00[1]),
    .tap1_p10     (tap_right_p10[1]),
    .tap1_p01     (tap_right_p01[1]),
    .tap1_p11     (tap_right_p11[1]),
    .tap1_wx      (tap_right_wx[1]),
    .tap1_wy      (tap_right_wy[1]),
    .tap1_border  (tap_right_border[1]),
    .tap_miss     (miss_right)
  );

  rect_band_ram u_band_left_even (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .men  (left_even_men),
    .wen  (left_even_wen),
    .ren  (left_even_ren),
    .addr (left_even_addr),
    .din  (left_even_din),
    .dout (left_even_dout)
  );

  rect_band_ram u_band_left_odd (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .men  (left_odd_men),
    .wen  (left_odd_wen),
    .ren  (left_odd_ren),
    .addr (left_odd_addr),
    .din  (left_odd_din),
    .dout (left_odd_dout)
  );

  rect_band_ram u_band_right_even (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .men  (right_even_men),
    .wen  (right_even_wen),
    .ren  (right_even_ren),
    .addr (right_even_addr),
    .din  (right_even_din),
    .dout (right_even_dout)
  );

  rect_band_ram u_band_right_odd (
    .clk  (clk),
    .rst_n(rst_sync_n),
    .men  (right_odd_men),
    .wen  (right_odd_wen),
    .ren  (right_odd_ren),
    .addr (right_odd_addr),
    .din  (right_odd_din),
    .dout (right_odd_dout)
  );

  // FILTERS
  rect_bilinear u_bilinear_left0 (
    .clk       (clk_line),
    .rst_n     (rst_sync_n),
    .tap_p00   (tap_left_p00[0]),
    .tap_p10   (tap_left_p10[0]),
    .tap_p01   (tap_left_p01[0]),
    .tap_p11   (tap_left_p11[0]),
    .tap_wx    (tap_left_wx[0]),
    .tap_wy    (tap_left_wy[0]),
    .tap_border(tap_left_border[0]),
    .cfg_border(cfg_border),
    .pixel     (pixel_left[0])
  );

  rect_bilinear u_bilinear_left1 (
    .clk       (clk_line),
    .rst_n     (rst_sync_n),
    .tap_p00   (tap_left_p00[1]),
    .tap_p10   (tap_left_p10[1]),
    .tap_p01   (tap_left_p01[1]),
    .tap_p11   (tap_left_p11[1]),
    .tap_wx    (tap_left_wx[1]),
    .tap_wy    (tap_left_wy[1]),
    .tap_border(tap_left_border[1]),
    .cfg_border(cfg_border),
    .pixel     (pixel_left[1])
  );

  rect_bilinear u_bilinear_right0 (
    .clk       (clk_line),
    .rst_n     (rst_sync_n),
    .tap_p00   (tap_right_p00[0]),
    .tap_p10   (tap_right_p10[0]),
    .tap_p01   (tap_right_p01[0]),
    .tap_p11   (tap_right_p11[0]),
    .tap_wx    (tap_right_wx[0]),
    .tap_wy    (tap_right_wy[0]),
    .tap_border(tap_right_border[0]),
    .cfg_border(cfg_border),
    .pixel     (pixel_right[0])
  );

  rect_bilinear u_bilinear_right1 (
    .clk       (clk_line),
    .rst_n     (rst_sync_n),
    .tap_p00   (tap_right_p00[1]),
    .tap_p10   (tap_right_p10[1]),
    .tap_p01   (tap_right_p01[1]),
    .tap_p11   (tap_right_p11[1]),
    .tap_wx    (tap_right_wx[1]),
    .tap_wy    (tap_right_wy[1]),
    .tap_border(tap_right_border[1]),
    .cfg_border(cfg_border),
    .pixel     (pixel_right[1])
  );

  // STREAM OUT
  rect_output u_output (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_first    (out_first),
    .out_abort    (out_abort),
    .pixel_left0  (pixel_left[0]),
    .pixel_right0 (pixel_right[0]),
    .pixel_left1  (pixel_left[1]),
    .pixel_right1 (pixel_right[1]),
    .miss_left    (miss_left),
    .miss_right   (miss_right),
    .evt_config   (evt_config),
    .evt_line     (evt_line),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .status_error (status_error)
  );

endmodule
