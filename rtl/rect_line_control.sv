// Frame, row and beat sequencing for the line pipeline.
module rect_line_control #(
  parameter int PRELOAD_BEATS = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_last,
  input  logic [1:0]  in_user,
  input  logic        cfg_valid,
  input  logic [10:0] cfg_width,
  input  logic [9:0]  cfg_height,
  input  logic [4:0]  cfg_offset,
  output logic        frame_active,
  output logic        wr_valid,
  output logic [9:0]  wr_row,
  output logic [10:0] wr_col,
  output logic [7:0]  wr_left,
  output logic [7:0]  wr_right,
  output logic        write_clock_enable,
  output logic        mesh_start,
  output logic        preload_start,
  output logic [9:0]  row_index,
  output logic [5:0]  row_fy,
  output logic [3:0]  row_gy,
  output logic [9:0]  band_lo,
  output logic [9:0]  band_hi,
  output logic        beat_valid,
  output logic        beat_preload,
  output logic [9:0]  beat_index,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_first,
  output logic        out_abort,
  output logic        line_clock_enable,
  output logic        tap_flush,
  output logic        evt_line
);

  localparam int ROW_BEATS = 1280;
  localparam int LAST_ROW = 799;
  localparam int BAND_ROWS = 23;
  localparam int MESH_BEAT = 768;
  localparam int PRELOAD_BEAT = 1024;
  localparam int OUTPUT_DELAY = 11;     // stage 1 to stage 12
  localparam int SETTLE_CYCLES = 15;    // stage 12 plus margin for the tap fetch queues
  localparam int PERIOD_BITS = 24;      // a longer line period saturates at 2^24 - 1

  // frame state
  logic                   input_open;   // input rows of the frame still counted
  logic                   rows_closed;  // no further row starts in this frame
  logic                   timed;        // rows after input row 799 pending
  logic [1:0]             end_wait;
  logic [9:0]             in_row;
  logic [10:0]            in_col;
  logic [9:0]             next_row;     // next output row to start
  logic [PERIOD_BITS-1:0] count;        // cycles since the last row end or timed start
  logic [PERIOD_BITS-1:0] period;

  // beat and output sequencing
  logic                    preload_wait;
  logic [OUTPUT_DELAY-1:0] launch;
  logic [9:0]              out_count;   // output beats left after the current one
  logic                    row_first;
  logic                    row_running;
  logic                    armed;       // preload done, row not started yet
  logic [3:0]              settle;
  logic                    flush_pending;

  logic        pixel_beat;
  logic        frame_start_beat;
  logic        early_start;
  logic        unconfigured_start;
  logic        new_frame;
  logic        counted;
  logic [10:0] column;
  logic [9:0]  row;
  logic        long_row;
  logic        short_row;
  logic        wrong_length;
  logic        row_end;
  logic        abort;
  logic        frame_alive;
  logic        band_row;
  logic        real_start;
  logic        timed_start;
  logic        row_start;
  logic        final_row;
  logic        last_input_row;
  logic        mesh_now;
  logic        preload_now;
  logic [10:0] band_top;
  logic [9:0]  half_width;
  logic        line_more;
  logic        preload_more;
  logic        beat_next;
  logic        out_go;
  logic        out_last_next;
  logic        line_idle;
  logic        flush_now;

  // INPUT BEAT DECODE
  assign pixel_beat = in_valid & ~in_user[1];
  assign frame_start_beat = pixel_beat & in_user[0];
  assign early_start = frame_start_beat & frame_active;
  assign unconfigured_start = frame_start_beat & ~cfg_valid;
  assign new_frame = frame_start_beat & cfg_valid;
  assign counted = pixel_beat & (new_frame | (input_open & ~frame_start_beat));
  assign column = new_frame ? 11'd0 : in_col;
  assign row = new_frame ? 10'd0 : in_row;

  assign long_row = counted & (column == 11'(ROW_BEATS));
  assign short_row = counted & in_last & (column < 11'(ROW_BEATS - 1));
  assign row_end = counted & in_last & (column == 11'(ROW_BEATS - 1));
  assign wrong_length = long_row | short_row;
  assign abort = early_start | wrong_length;
  assign frame_alive = new_frame & ~wrong_length;
  assign last_input_row = row == 10'(LAST_ROW);

  // ROW SCHEDULE
  assign band_row = (row >= {5'd0, cfg_offset}) & ~rows_closed;
  assign real_start = row_end & band_row;
  assign timed_start = timed & (count == period) & ~abort;
  assign row_start = real_start | timed_start;
  assign final_row = next_row == (cfg_height - 10'd1);

  // A timed row has no input beats, so its pulses come from the cycle count and
  // are loaded at S(n) - P + 768 and S(n) - P + 1024.
  assign mesh_now = ~abort & ((counted & band_row & (column == 11'(MESH_BEAT))) |
                              (timed & (count == PERIOD_BITS'(MESH_BEAT - 1))));
  assign preload_now = ~abort & ((counted & band_row & (column == 11'(PRELOAD_BEAT))) |
                                 (timed & (count == PERIOD_BITS'(PRELOAD_BEAT - 1))));

  assign band_top = {1'b0, next_row} + {6'd0, cfg_offset};

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      input_open <= 1'b0;
      rows_closed <= 1'b0;
      timed <= 1'b0;
      end_wait <= '0;
    end else if (frame_alive) begin
      frame_active <= 1'b1;
      input_open <= 1'b1;
      rows_closed <= 1'b0;
      timed <= 1'b0;
      end_wait <= '0;
    end else if (abort) begin
      // The row in progress runs to its end and then ends the frame.
      frame_active <= row_running;
      input_open <= 1'b0;
      rows_closed <= row_running;
      timed <= 1'b0;
      end_wait <= '0;
    end else begin
      end_wait <= {end_wait[0], out_valid & out_last & rows_closed};

      if (row_end & last_input_row) begin
        input_open <= 1'b0;
      end

      if (row_start & final_row) begin
        rows_closed <= 1'b1;
        timed <= 1'b0;
      end else if (real_start & last_input_row) begin
        timed <= 1'b1;
      end

      if (end_wait[1]) begin
        frame_active <= 1'b0;
        input_open <= 1'b0;
        rows_closed <= 1'b0;
      end
    end
  end

  // INPUT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_row <= '0;
      in_col <= '0;
      next_row <= '0;
      count <= '0;
    end else begin
      if (counted) begin
        in_col <= in_last ? 11'd0 : column + 11'd1;
        in_row <= row + {9'd0, in_last};
      end

      if (frame_alive) begin
        next_row <= '0;
      end else if (row_start) begin
        next_row <= next_row + 10'd1;
      end

      count <= (row_end | timed_start) ? PERIOD_BITS'(1) : count + PERIOD_BITS'(~&count);
    end
  end

  // LINE PERIOD
  // The load condition is deep, so the gate opens for the whole of input row 799 and the register
  // keeps its enable.
  logic period_open;
  logic period_clock;

  assign period_open = in_row == 10'(LAST_ROW);

  rect_clock_gate u_gate_period (
    .clk    (clk),
    .enable (period_open),
    .scan_en(scan_en),
    .gclk   (period_clock)
  );

  always_ff @(posedge period_clock or negedge rst_n) begin
    if (!rst_n) begin
      period <= '0;
    end else if (row_end & last_input_row) begin
      period <= count;
    end
  end

  // WRITE BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_row <= '0;
      wr_col <= '0;
      wr_left <= '0;
      wr_right <= '0;
    end else begin
      wr_valid <= counted & ~long_row;
      if (counted) begin
        wr_row <= row;
        wr_col <= column;
        wr_left <= in_data[7:0];
        wr_right <= in_data[15:8];
      end
    end
  end

  assign write_clock_enable = wr_valid;

  // ROW CONTEXT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_start <= 1'b0;
      preload_start <= 1'b0;
      preload_wait <= 1'b0;
    end else begin
      mesh_start <= mesh_now;
      preload_start <= preload_now;
      preload_wait <= preload_start;
    end
  end

  // mesh_now is deep, so the gate opens on a shallow superset of it (input column 768, or cycle
  // 767 of a timed row) and the registers keep their enable.
  logic       context_open;
  logic       context_clock;
  logic [9:0] context_lo;
  logic [9:0] context_hi;

  assign context_open = (in_col == 11'(MESH_BEAT)) | (timed & (count == PERIOD_BITS'(MESH_BEAT - 1)));
  assign context_lo = (band_top < 11'(BAND_ROWS)) ? 10'd0 : 10'(band_top - 11'(BAND_ROWS));
  assign context_hi = (band_top > 11'(LAST_ROW)) ? 10'(LAST_ROW) : band_top[9:0];

  rect_clock_gate u_gate_context (
    .clk    (clk),
    .enable (context_open),
    .scan_en(scan_en),
    .gclk   (context_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= '0;
      row_fy <= '0;
      row_gy <= '0;
      band_lo <= '0;
      band_hi <= '0;
    end else if (mesh_now) begin
      row_index <= next_row;
      row_fy <= next_row[5:0];
      row_gy <= next_row[9:6];
      band_lo <= context_lo;
      band_hi <= context_hi;
    end
  end

  // BEAT BUS
  assign half_width = cfg_width[10:1];
  assign line_more = beat_valid & ~beat_preload & (beat_index != half_width - 10'd1);
  assign preload_more = beat_valid & beat_preload & (beat_index != 10'(PRELOAD_BEATS - 1));
  assign beat_next = row_start | line_more | preload_wait | preload_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_preload <= 1'b0;
      beat_index <= '0;
    end else if (row_start) begin
      beat_valid <= 1'b1;
      beat_preload <= 1'b0;
      beat_index <= '0;
    end else if (line_more | preload_more) begin
      beat_index <= beat_index + 10'd1;
    end else if (preload_wait) begin
      beat_valid <= 1'b1;
      beat_preload <= 1'b1;
      beat_index <= '0;
    end else begin
      beat_valid <= 1'b0;
      beat_preload <= 1'b0;
    end
  end

  // OUTPUT BUS
  assign out_go = launch[OUTPUT_DELAY-1];
  assign out_last_next = out_go ? (half_width == 10'd1) : (out_valid & ~out_last & (out_count == 10'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= '0;
      row_first <= 1'b0;
      row_running <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_first <= 1'b0;
      out_count <= '0;
      out_abort <= 1'b0;
    end else begin
      launch <= {launch[OUTPUT_DELAY-2:0], row_start};

      if (row_start) begin
        row_first <= next_row == 10'd0;
      end

      if (row_start) begin
        row_running <= 1'b1;
      end else if (out_last_next) begin
        row_running <= 1'b0;
      end

      out_last <= out_last_next;
      if (out_go) begin
        out_valid <= 1'b1;
        out_first <= row_first;
        out_count <= half_width - 10'd1;
      end else if (out_valid & ~out_last) begin
        out_first <= 1'b0;
        out_count <= out_count - 10'd1;
      end else begin
        out_valid <= 1'b0;
        out_first <= 1'b0;
      end

      // A row is flagged when its last beat reaches the receiver at least
      // three edges after the aborting beat.
      if (out_valid & out_last) begin
        out_abort <= 1'b0;
      end else if (abort & row_running) begin
        out_abort <= 1'b1;
      end
    end
  end

  // CLOCK ENABLE AND FLUSH
  assign line_idle = ~armed & ~preload_start & ~preload_wait & ~beat_valid & ~row_start & (settle == 4'd0);
  assign flush_now = flush_pending & line_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      settle <= '0;
      flush_pending <= 1'b0;
      tap_flush <= 1'b0;
      line_clock_enable <= 1'b0;
      evt_line <= 1'b0;
    end else begin
      if (abort | row_start) begin
        armed <= 1'b0;
      end else if (preload_start) begin
        armed <= 1'b1;
      end

      if (beat_next) begin
        settle <= 4'(SETTLE_CYCLES);
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end

      if (abort) begin
        flush_pending <= 1'b1;
      end else if (line_idle) begin
        flush_pending <= 1'b0;
      end

      tap_flush <= flush_now;
      line_clock_enable <= preload_start | armed | beat_next | (settle != 4'd0) | flush_now;
      evt_line <= abort | unconfigured_start;
    end
  end

`ifndef SYNTHESIS
  // GATE CHECKS
  always @(posedge clk) begin
    if (rst_n && row_end && row == 10'(LAST_ROW) && period !== count) begin
      assert (period_open)
      else $fatal(1, "line period gate: closed on a load");
    end
    if (rst_n && mesh_now && {row_index, band_lo, band_hi} !== {next_row, context_lo, context_hi}) begin
      assert (context_open)
      else $fatal(1, "row context gate: closed on a load");
    end
  end
`endif

endmodule
