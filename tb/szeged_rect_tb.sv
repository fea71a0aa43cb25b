`timescale 1ns/1ps

module szeged_rect_tb;

  // CONSTANTS
  localparam int LATENCY = 14;
  localparam int ROW_BEATS = 1280;
  localparam int LAST_ROW = 799;
  localparam int MESH_WORDS = 1176;
  localparam int PACKET_BEATS = 1180;
  localparam int GRID_COLUMNS = 21;
  localparam int MAX_REPORTS = 20;
  localparam int LONG_PERIOD = (1 << 20) + 5000;

  // CLOCK AND PORTS
  real period_ns = 11.76;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tuser = '0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic status_error;
  logic [7:0] scan_out;

  szeged_rect dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .status_error(status_error),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  longint driven_edge = 0;
  longint cycle_limit = 64'd3000000;
  int failures = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  int unsigned drive_frame = 0;
  int frame_counter = 0;
  int gap_percent = 0;

  // STATISTICS
  int rows_checked = 0;
  int rows_flagged = 0;
  int rows_outside = 0;
  int pulses_seen = 0;
  bit pulse_at [longint];
  longint first_beat_edge = -1;
  longint first_row_start = -1;
  longint first_row_last_edge = -1;
  string flagged_list = "";
  int rows_by_band [int];
  int first_beats [4];
  bit [3:0] first_beat_match;

  // TEST IMAGE
  function automatic logic [7:0] pixel_value(int unsigned frame, int unsigned row, int unsigned column,
                                             int unsigned camera);
    int unsigned h;
    h = frame * 32'h3C6EF372 + row * 32'h9E3779B1 + column * 32'h85EBCA77 + camera * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[15:8];
  endfunction

  function automatic logic [15:0] pixel_word(int row, int column);
    return {pixel_value(drive_frame, row, column, 1), pixel_value(drive_frame, row, column, 0)};
  endfunction

  longint check_at = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("MISMATCH test=%s cycle %0d: %s", test_name, check_at > 0 ? check_at : cycle, message);
  endtask

  // REFERENCE MODEL STATE
  bit configured = 1'b0;
  int cfg_width = 0;
  int cfg_height = 0;
  int cfg_band = 0;
  logic [7:0] cfg_border = '0;
  logic signed [15:0] cfg_mesh [MESH_WORDS];
  logic [15:0] packet_words [PACKET_BEATS];
  int packet_count = 0;
  bit packet_ignored = 1'b0;
  bit in_reset = 1'b1;
  longint accept_from = 0;
  bit frame_active = 1'b0;
  bit frame_end_known = 1'b0;
  longint frame_end = 0;
  bit pixels_blocked = 1'b0;
  int unsigned model_frame = 0;
  int input_row = 0;
  int row_count = 0;
  longint tlast_previous = 0;
  longint tlast_current = 0;
  bit event_at [longint];

  typedef struct {
    int n;
    longint start;
    longint first;
    longint last;
    int unsigned frame;
    int band;
    bit must_flag;
  } row_t;
  row_t rows [$];

  // EXPECTED ROW
  int source_x [2][1280];
  int source_y [2][1280];
  bit row_outside = 1'b0;
  int row_mismatches = 0;
  string row_first_mismatch = "";
  logic [15:0] mesh_buffer [MESH_WORDS];

  function automatic bit frame_is_active(longint at);
    return frame_active && !(frame_end_known && at > frame_end);
  endfunction

  function automatic void model_reset();
    configured = 1'b0;
    packet_count = 0;
    packet_ignored = 1'b0;
    frame_active = 1'b0;
    frame_end_known = 1'b0;
    pixels_blocked = 1'b0;
    rows.delete();
    event_at.delete();
  endfunction

  function automatic void schedule_row(int n, longint start);
    row_t row;
    row.n = n;
    row.start = start;
    row.first = start + LATENCY;
    row.last = start + LATENCY + cfg_width / 2 - 1;
    row.frame = model_frame;
    row.band = cfg_band;
    row.must_flag = 1'b0;
    rows.push_back(row);
    if (n == 0 && first_row_start < 0)
      first_row_start = start;
    if (n == cfg_height - 1) begin
      frame_end_known = 1'b1;
      frame_end = row.last;
    end
  endfunction

  // Rows that started before the abort and end three or more edges after it are flagged, later rows are
  // dropped.
  function automatic int abort_rows(longint at, output longint in_progress_last);
    row_t kept [$];
    int in_progress = 0;
    foreach (rows[i]) begin
      if (rows[i].start < at) begin
        if (rows[i].last >= at + 3) begin
          rows[i].must_flag = 1'b1;
          in_progress = 1;
          in_progress_last = rows[i].last;
        end
        kept.push_back(rows[i]);
      end
    end
    rows = kept;
    return in_progress;
  endfunction

  function automatic void config_beat(longint at);
    if (packet_ignored || frame_is_active(at)) begin
      if (!packet_ignored)
        event_at[at + 3] = 1'b1;
      packet_ignored = !s_axis_tlast;
      return;
    end
    if (packet_count == 0)
      configured = 1'b0;
    if (packet_count < PACKET_BEATS)
      packet_words[packet_count] = s_axis_tdata;
    packet_count++;
    if (!s_axis_tlast)
      return;
    if (packet_count == PACKET_BEATS && packet_words[0] >= 2 && packet_words[0] <= 1280 && !packet_words[0][0]
        && packet_words[1] >= 1 && packet_words[1] <= 800 && packet_words[2] <= 23) begin
      configured = 1'b1;
      cfg_width = packet_words[0];
      cfg_height = packet_words[1];
      cfg_band = packet_words[2];
      cfg_border = packet_words[3][7:0];
      for (int i = 0; i < MESH_WORDS; i++)
        cfg_mesh[i] = packet_words[4 + i];
    end else begin
      configured = 1'b0;
      event_at[at + 3] = 1'b1;
    end
    packet_count = 0;
  endfunction

  function automatic void frame_start_beat(longint at);
    longint unused_last;
    if (frame_is_active(at)) begin
      event_at[at + 3] = 1'b1;
      void'(abort_rows(at, unused_last));
    end else if (!configured) begin
      event_at[at + 3] = 1'b1;
      return;
    end
    frame_active = 1'b1;
    frame_end_known = 1'b0;
    pixels_blocked = 1'b0;
    model_frame = drive_frame;
    input_row = 0;
    row_count = 1;
  endfunction

  function automatic void pixel_beat(longint at);
    longint in_progress_last;
    if (!frame_is_active(at) || pixels_blocked || input_row > LAST_ROW)
      return;
    row_count++;
    if (row_count == ROW_BEATS + 1 || (s_axis_tlast && row_count < ROW_BEATS)) begin
      event_at[at + 3] = 1'b1;
      frame_end_known = 1'b1;
      frame_end = abort_rows(at, in_progress_last) ? in_progress_last : at;
      pixels_blocked = 1'b1;
    end else if (s_axis_tlast && row_count == ROW_BEATS) begin
      tlast_previous = tlast_current;
      tlast_current = at;
      if (input_row - cfg_band >= 0 && input_row - cfg_band < cfg_height)
        schedule_row(input_row - cfg_band, at);
      if (input_row == LAST_ROW)
        for (int n = LAST_ROW + 1 - cfg_band; n < cfg_height; n++)
          schedule_row(n, at + longint'(n + cfg_band - LAST_ROW) * (at - tlast_previous));
      input_row++;
      row_count = 0;
    end
  endfunction

  function automatic void model_edge(longint at);
    if (!rst_n) begin
      model_reset();
      in_reset = 1'b1;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      accept_from = at + 2;
    end
    if (at < accept_from || !s_axis_tvalid)
      return;
    // A beat with tuser[1] clear ends a refused packet too, without an event of its own
    if (!s_axis_tuser[1])
      packet_ignored = 1'b0;
    if (packet_count > 0 && !s_axis_tuser[1]) begin
      packet_count = 0;
      configured = 1'b0;
      event_at[at + 3] = 1'b1;
    end
    if (s_axis_tuser[1])
      config_beat(at);
    else if (s_axis_tuser[0])
      frame_start_beat(at);
    else
      pixel_beat(at);
  endfunction

  // PIXEL ARITHMETIC
  function automatic void vertical_sums(int n, int component, output int sums [GRID_COLUMNS]);
    int gy = n >> 6;
    int fy = n & 63;
    for (int j = 0; j < GRID_COLUMNS; j++)
      sums[j] = (64 - fy) * int'(cfg_mesh[4 * (gy * GRID_COLUMNS + j) + component])
              + fy * int'(cfg_mesh[4 * ((gy + 1) * GRID_COLUMNS + j) + component]);
  endfunction

  function automatic bit is_border(int sx, int sy);
    int x0 = sx >>> 5;
    int y0 = sy >>> 5;
    return x0 < -1 || x0 > 1279 || y0 < -1 || y0 > LAST_ROW;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic void prepare_row(row_t row);
    int sums_x [GRID_COLUMNS];
    int sums_y [GRID_COLUMNS];
    int j;
    int fx;
    row_outside = 1'b0;
    row_mismatches = 0;
    row_first_mismatch = "";
    for (int camera = 0; camera < 2; camera++) begin
      vertical_sums(row.n, 2 * camera, sums_x);
      vertical_sums(row.n, 2 * camera + 1, sums_y);
      for (int x = 0; x < cfg_width; x++) begin
        j = x >> 6;
        fx = x & 63;
        source_x[camera][x] = 32 * x + ((64 * sums_x[j] + fx * (sums_x[j + 1] - sums_x[j]) + 2048) >>> 12);
        source_y[camera][x] = 32 * row.n + ((64 * sums_y[j] + fx * (sums_y[j + 1] - sums_y[j]) + 2048) >>> 12);
      end
      for (int x = 0; x + 1 < cfg_width; x++)
        if (!is_border(source_x[camera][x], source_y[camera][x])
            && !is_border(source_x[camera][x + 1], source_y[camera][x + 1])) begin
          int step_x = source_x[camera][x + 1] - source_x[camera][x];
          int step_y = source_y[camera][x + 1] - source_y[camera][x];
          if (step_x < 0 || step_x > 48 || step_y > 4 || step_y < -4)
            row_outside = 1'b1;
        end
    end
  endfunction

  function automatic logic [7:0] expected_pixel(row_t row, int camera, int x);
    int sx = source_x[camera][x];
    int sy = source_y[camera][x];
    int lo = row.n + cfg_band - 23 < 0 ? 0 : row.n + cfg_band - 23;
    int hi = row.n + cfg_band > LAST_ROW ? LAST_ROW : row.n + cfg_band;
    int wx = sx & 31;
    int wy = sy & 31;
    int xa, xb, ya, yb, total;
    if (is_border(sx, sy))
      return cfg_border;
    xa = clamp(sx >>> 5, 0, 1279);
    xb = clamp((sx >>> 5) + 1, 0, 1279);
    ya = clamp(sy >>> 5, lo, hi);
    yb = clamp((sy >>> 5) + 1, lo, hi);
    total = (32 - wx) * (32 - wy) * pixel_value(row.frame, ya, xa, camera)
          + wx * (32 - wy) * pixel_value(row.frame, ya, xb, camera)
          + (32 - wx) * wy * pixel_value(row.frame, yb, xa, camera)
          + wx * wy * pixel_value(row.frame, yb, xb, camera);
    return 8'((total + 512) >> 10);
  endfunction

  // OUTPUT CHECK
  // Data of a row is judged at its last beat, because only then is it known whether the row is flagged.
  task automatic check_edge(longint at);
    bit expect_valid = 1'b0;
    bit expect_error;
    logic [31:0] expected;
    row_t row;
    int beat;

    expect_error = event_at.exists(at);
    if (expect_error)
      event_at.delete(at);
    if (rows.size() > 0 && rows[0].first <= at) begin
      row = rows[0];
      expect_valid = 1'b1;
      beat = int'(at - row.first);
      if (beat == 0)
        prepare_row(row);
    end

    if (status_error === 1'b1) begin
      pulses_seen++;
      pulse_at[at] = 1'b1;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tuser[0] === 1'b1 && first_beat_edge < 0)
      first_beat_edge = at;
    if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && first_beat_edge > 0 && first_row_last_edge < 0)
      first_row_last_edge = at;
    if (!expect_valid) begin
      if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== '0)
        fail($sformatf("idle cycle: expected zero outputs, got tvalid=%b tdata=%h tlast=%b tuser=%b",
                       m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser));
      if (status_error !== expect_error)
        fail($sformatf("status_error expected %b, got %b", expect_error, status_error));
      return;
    end

    expected = {expected_pixel(row, 1, 2 * beat + 1), expected_pixel(row, 0, 2 * beat + 1),
                expected_pixel(row, 1, 2 * beat), expected_pixel(row, 0, 2 * beat)};
    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("row %0d beat %0d: expected tvalid, got %b", row.n, beat, m_axis_tvalid));
    end else begin
      if (beat == 0)
        for (int lane = 0; lane < 4; lane++)
          first_beat_match[lane] = m_axis_tdata[8 * lane +: 8] === expected[8 * lane +: 8];
      if (m_axis_tdata !== expected) begin
        row_mismatches++;
        if (row_mismatches == 1)
          row_first_mismatch = $sformatf("row %0d beat %0d cycle %0d: expected %h, got %h", row.n, beat, at,
                                         expected, m_axis_tdata);
      end
      if (m_axis_tlast !== (at == row.last))
        fail($sformatf("row %0d beat %0d: tlast expected %b, got %b", row.n, beat, at == row.last, m_axis_tlast));
      if (m_axis_tuser[0] !== (row.n == 0 && beat == 0))
        fail($sformatf("row %0d beat %0d: tuser[0] expected %b, got %b", row.n, beat, row.n == 0 && beat == 0,
                       m_axis_tuser[0]));
      if (m_axis_tuser[1] !== 1'b0 && at != row.last)
        fail($sformatf("row %0d beat %0d: tuser[1] before the last beat", row.n, beat));
    end

    if (at == row.last) begin
      rows_checked++;
      if (row_outside)
        rows_outside++;
      if (m_axis_tuser[1] === 1'b1) begin
        rows_flagged++;
        expect_error = 1'b1;
        if (rows_flagged <= 64)
          flagged_list = {flagged_list, $sformatf(" %0d", row.n)};
        if (!row.must_flag && !row_outside)
          fail($sformatf("row %0d is inside the envelope but flagged", row.n));
      end else begin
        rows_by_band[row.band]++;
        for (int lane = 0; lane < 4; lane++)
          first_beats[lane] += first_beat_match[lane];
        if (row.must_flag)
          fail($sformatf("row %0d was in progress at an abort but is not flagged", row.n));
        if (row_mismatches > 0)
          fail($sformatf("%0d wrong beats in unflagged row, first at %s", row_mismatches, row_first_mismatch));
      end
      void'(rows.pop_front());
    end
    if (status_error !== expect_error)
      fail($sformatf("row %0d beat %0d: status_error expected %b, got %b", row.n, beat, expect_error,
                     status_error));
  endtask

  // CLOCK, MODEL AND CHECKER
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    model_edge(cycle);
    if (cycle > cycle_limit) begin
      $display("WATCHDOG test=%s: no end after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(negedge clk)
    if (checking) begin
      check_at = cycle + 1;
      check_edge(cycle + 1);
      check_at = 0;
    end

  // DRIVER
  task automatic drive_beat(logic [15:0] data, logic [1:0] user, bit last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    driven_edge = cycle + 1;
  endtask

  // Idle cycles carry random data, tuser and tlast to show that only tvalid qualifies a beat.
  task automatic drive_gap();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'($urandom);
    s_axis_tuser = 2'($urandom);
    s_axis_tlast = 1'($urandom);
    driven_edge = cycle + 1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive_gap();
  endtask

  task automatic idle_until(longint at);
    while (driven_edge + 1 < at)
      drive_gap();
  endtask

  task automatic random_gaps();
    while (gap_percent > 0 && $urandom_range(99) < gap_percent)
      drive_gap();
  endtask

  task automatic send_packet(int width, int height, int band, int border, string mesh, int beats = PACKET_BEATS,
                             bit end_packet = 1'b1);
    logic [15:0] word;
    if (mesh != "")
      $readmemh({"tests/cases/", mesh, ".hex"}, mesh_buffer);
    for (int i = 0; i < beats; i++) begin
      case (i)
        0: word = 16'(width);
        1: word = 16'(height);
        2: word = 16'(band);
        3: word = 16'(border);
        default: word = i < PACKET_BEATS ? mesh_buffer[i - 4] : 16'($urandom);
      endcase
      random_gaps();
      drive_beat(word, 2'b10, end_packet && i == beats - 1);
    end
  endtask

  task automatic new_frame();
    frame_counter++;
    drive_frame = seed * 32'd1000003 + frame_counter;
  endtask

  // A row stops before the beat that would be sampled at stop_at, so that another beat can take that edge.
  task automatic send_row(int row, int length = ROW_BEATS, bit frame_start = 1'b0, longint stop_at = 0,
                          int pause_column = -1, int pause_cycles = 0);
    for (int column = 0; column < length; column++) begin
      if (stop_at > 0 && driven_edge + 1 >= stop_at)
        return;
      if (column > 0)
        random_gaps();
      if (column == pause_column)
        idle(pause_cycles);
      drive_beat(pixel_word(row, column), {1'b0, frame_start && column == 0}, column == length - 1);
    end
  endtask

  task automatic send_rows(int first, int count, int blanking = 0);
    for (int r = first; r < first + count; r++) begin
      send_row(r, ROW_BEATS, r == 0);
      idle(blanking);
    end
  endtask

  task automatic send_frame(int count, int blanking = 0);
    new_frame();
    send_rows(0, count, blanking);
  endtask

  task automatic wait_frame_done();
    while (rows.size() > 0 || event_at.size() > 0 || frame_is_active(driven_edge + 1))
      drive_gap();
    idle(3);
  endtask

  task automatic configure_and_run(int width, int height, int band, string mesh, int blanking = 0);
    send_packet(width, height, band, 8'h5A + band, mesh);
    idle($urandom_range(4));
    send_frame(height + band, blanking);
    wait_frame_done();
  endtask

  function automatic longint row_last_edge(int n);
    foreach (rows[i])
      if (rows[i].n == n)
        return rows[i].last;
    return -1;
  endfunction

  // The pulses seen from edge first to edge last must be exactly those listed.
  task automatic expect_pulses(string label, longint first, longint last, longint edges [$]);
    bit listed;
    bit seen;
    idle_until(last + 2);
    for (longint at = first; at <= last; at++) begin
      listed = 1'b0;
      foreach (edges[i])
        if (edges[i] == at)
          listed = 1'b1;
      seen = pulse_at.exists(at) != 0;
      if (seen != listed)
        fail($sformatf("%s: pulse at edge %0d expected %b, seen %b", label, at, listed, seen));
    end
  endtask

  // RESET
  // The reset falls between a falling and a rising edge, stays low across exactly two rising edges and
  // rises before the third, which is E0. Beats keep coming throughout.
  task automatic pulse_reset();
    drive_beat(16'($urandom), 2'($urandom), 1'($urandom));
    #(period_ns * (0.05 + 0.4 * $urandom_range(100) / 100.0));
    rst_n = 1'b0;
    #(period_ns * 0.02);
    if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tlast !== 1'b0 || m_axis_tuser !== '0
        || status_error !== 1'b0)
      fail("outputs not cleared while the reset is asserted");
    drive_beat(16'($urandom), 2'($urandom), 1'($urandom));
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  // First beats after a reset: edges E0 and E0+1 carry one-beat packets that must be ignored, and a good
  // packet starts at E0+2.
  task automatic restart_after_reset(int width, int height, int band, string mesh);
    drive_beat(16'h0040, 2'b10, 1'b1);
    drive_beat(16'h0002, 2'b10, 1'b1);
    send_packet(width, height, band, 8'hC3, mesh);
  endtask

  // TESTS
  task automatic test_workload();
    // 60 frames per second is 1,416,667 cycles a frame, so rows of 1728 cycles leave 34,267 for blanking
    send_packet(1280, 800, 11, 8'h10, "workload");
    idle(7);
    send_frame(800, 1728 - ROW_BEATS);
    wait_frame_done();
    if (first_beat_edge > 0) begin
      $display("FIGURE line_cycles %0d", first_row_last_edge - first_beat_edge + 1);
      $display("FIGURE line_latency %0d", first_beat_edge - first_row_start);
    end else begin
      fail("no first beat of row 0 seen");
    end
  endtask

  task automatic test_band23();
    send_packet(320, 800, 23, 8'hE7, "bottom");
    idle(2);
    new_frame();
    send_rows(0, 800);

    // Beats after row 799 and an early packet during the timed rows
    send_row(800, 700);
    send_row(801, ROW_BEATS);
    idle(50);
    send_packet(64, 2, 0, 8'h00, "identity");
    wait_frame_done();

    // Next frame at the minimum vertical blanking
    send_packet(64, 1, 0, 8'h11, "rot5");
    new_frame();
    send_row(0, ROW_BEATS, 1'b1);
    while (!frame_end_known)
      drive_gap();
    idle_until(frame_end + 1);
    new_frame();
    send_rows(0, 1);
    wait_frame_done();
  endtask

  task automatic test_bands();
    gap_percent = 2;
    configure_and_run(1280, 2, 11, "rot5");
    configure_and_run(1280, 2, 0, "zoom067");
    configure_and_run(1280, 2, 5, "zoom150");
    configure_and_run(64, 4, 0, "far_right");

    // The preload of each row waits on word 128, which is held back by a pause in the input
    gap_percent = 0;
    send_packet(64, 3, 0, 8'h4B, "far_right");
    new_frame();
    for (int r = 0; r < 3; r++)
      send_row(r, ROW_BEATS, r == 0, 0, 1029, 60);
    wait_frame_done();
  endtask

  task automatic test_envelope();
    configure_and_run(640, 2, 8, "env_a");
    configure_and_run(640, 2, 8, "env_b");
    configure_and_run(640, 2, 8, "env_c");
    test_slot_edge();
    test_four_misses();
    test_row_turn();
  endtask

  // Row 70 of this mesh needs five slots of each odd macro, while input row 71 is written to the
  // same macros (B = 0). A slot that stays busy or loses its tag early makes the row miss, and the row
  // is inside the envelope, so it must not be flagged.
  task automatic test_slot_edge();
    configure_and_run(1280, 71, 0, "mutant_slots");
  endtask

  // The first preload beat of each row from row 10 on needs four words of the even macro in one cycle with
  // the queue empty. The direct read and the two queue entries take three, so the fourth must stay free
  // until a later beat asks again. The barrel mesh meets the same case in row 71 and others, and no row of
  // either mesh leaves the envelope.
  task automatic test_four_misses();
    configure_and_run(1152, 40, 6, "four_misses");
    configure_and_run(1280, 80, 23, "barrel");
  endtask

  // Row 27 turns in y at x = 640 while its taps cross from rows 8 and 9 to rows 7 and 8 and back, at up to
  // 1.5 pixels a step in x, so the odd macro loads six words within five cycles. The second mesh moves
  // the left source one row down onto the even macro and gives the right camera the first mesh's turn,
  // so three of the four caches meet it.
  task automatic test_row_turn();
    configure_and_run(646, 28, 0, "row_turn");
    configure_and_run(646, 28, 0, "row_turn_b");
  endtask

  task automatic test_lanes();
    configure_and_run(1280, 4, 23, "lanes");
  endtask

  // Worst corner of the envelope, then two loads that rise past it row by row. Unflagged rows outside the
  // envelope must still be exact, which checks the rows near the onset of the misses.
  task automatic test_stress();
    configure_and_run(1280, 32, 23, "corner");
    configure_and_run(1280, 64, 23, "ramp");
    configure_and_run(1280, 64, 23, "ramp_zigzag");
    $display("stress: %0d rows outside the envelope, flagged rows:%s%s", rows_outside, flagged_list,
             rows_flagged > 64 ? " ..." : "");
  endtask

  task automatic test_outside();
    configure_and_run(256, 60, 0, "outside");
    $display("outside: %0d rows outside the envelope, flagged rows:%s%s", rows_outside, flagged_list,
             rows_flagged > 64 ? " ..." : "");
  endtask

  task automatic test_border();
    gap_percent = 2;
    configure_and_run(320, 5, 2, "border_a");
    configure_and_run(320, 5, 2, "border_b");
  endtask

  task automatic test_sizes();
    configure_and_run(2, 3, 1, "rot5");
    configure_and_run(6, 1, 0, "zoom150");
    configure_and_run(6, 3, 3, "env_b");
    configure_and_run(2, 1, 0, "identity");

    // Full-width single row, and the next frame at the minimum vertical blanking
    send_packet(1280, 1, 0, 8'h3C, "workload");
    send_frame(1);
    while (!frame_end_known)
      drive_gap();
    idle_until(frame_end + 1);
    send_frame(1);
    wait_frame_done();
  endtask

  // Input row 799 ends 2^20 + 5000 cycles after row 798, so output row 799 (B = 1) starts that long after
  // T(799), which a line period counter of 20 bits would wrap.
  task automatic test_long_period();
    send_packet(64, 800, 1, 8'h2D, "identity");
    idle(3);
    new_frame();
    send_rows(0, LAST_ROW);
    idle(LONG_PERIOD - ROW_BEATS);
    send_row(LAST_ROW);
    wait_frame_done();
  endtask

  task automatic frame_start_at(longint at, int row);
    send_row(row, ROW_BEATS, 1'b0, at);
    new_frame();
  endtask

  task automatic test_errors();
    longint at;

    // Rejected packets, then a frame start while unconfigured
    send_packet(64, 2, 0, 0, "identity", 10);
    idle(5);
    send_frame(1);
    send_row(1, 900);
    idle(10);
    send_packet(64, 2, 0, 0, "identity", PACKET_BEATS + 1);
    idle(5);
    send_packet(7, 2, 0, 0, "identity");
    send_packet(0, 2, 0, 0, "identity");
    send_packet(1282, 2, 0, 0, "identity");
    send_packet(64, 0, 0, 0, "identity");
    send_packet(64, 801, 0, 0, "identity");
    send_packet(1280, 2, 0, 0, "identity");
    send_packet(64, 2, 24, 0, "identity");
    send_frame(2);
    idle(10);

    // Packets while a frame is active are ignored, one of them runs past the end of the frame
    send_packet(256, 4, 0, 8'hA5, "rot5");
    new_frame();
    send_rows(0, 2);
    send_packet(128, 2, 3, 8'h00, "identity");
    send_rows(2, 2);
    send_packet(64, 1, 0, 8'h00, "zoom150");
    wait_frame_done();

    // Frame start three edges before the last beat of a row: one pulse for two events
    new_frame();
    send_rows(0, 2);
    idle(1);
    at = row_last_edge(1) - 3;
    frame_start_at(at, 2);
    send_rows(0, 2);

    // Frame start two edges before the last beat: the row ends unflagged
    idle(1);
    at = row_last_edge(1) - 2;
    frame_start_at(at, 2);
    send_rows(0, 1);

    // Frame start after the row start but before its first beat
    idle(1);
    at = row_last_edge(0) - (cfg_width / 2 - 1) - 5;
    frame_start_at(at, 1);
    send_rows(0, 2);

    // Frame start with no row in progress, then a full frame
    idle(1);
    at = row_last_edge(1) + 10;
    frame_start_at(at, 2);
    send_rows(0, 4);
    wait_frame_done();

    // Frame start after the preload of row 0 but before its start, so the new frame must not reuse
    // the words cached for the old one
    new_frame();
    send_row(0, ROW_BEATS, 1'b1, driven_edge + 1100);
    new_frame();
    send_rows(0, 4);
    wait_frame_done();

    // Short row during an output row, later beats ignored until the next frame start
    new_frame();
    send_rows(0, 2);
    send_row(2, 100);
    send_row(3, ROW_BEATS);
    send_row(4, 300);
    idle(20);

    // Long row
    new_frame();
    send_rows(0, 2);
    send_row(2, 1300);
    idle(20);

    // Short row whose event falls on the last beat of the row in progress
    new_frame();
    send_rows(0, 1);
    idle(1);
    send_row(1, int'(row_last_edge(0) - 3 - driven_edge));
    idle(20);

    // Packets cut by a pixel beat and by a frame start, both cutting beats ignored
    send_packet(256, 4, 0, 8'hA5, "rot5", 500, 1'b0);
    drive_beat(16'h1234, 2'b00, 1'b0);
    send_frame(2);
    idle(10);
    send_packet(256, 4, 0, 8'hA5, "rot5", 300, 1'b0);
    send_frame(2);
    idle(10);

    // Frame start and configuration beat on the edge of the last beat of a frame
    send_packet(256, 4, 0, 8'hA5, "rot5");
    send_frame(4);
    while (!frame_end_known)
      drive_gap();
    idle_until(frame_end);
    send_frame(4);
    while (!frame_end_known)
      drive_gap();
    idle_until(frame_end);
    send_packet(64, 1, 0, 8'h00, "identity");
    wait_frame_done();

    // Short row past beat 768 with no row in progress, then a packet at once
    new_frame();
    send_rows(0, 1);
    send_row(1, 900);
    send_packet(128, 2, 1, 8'h77, "zoom150");

    // Recovery
    new_frame();
    send_rows(0, 4);
    wait_frame_done();

    test_mesh_collision();
    test_refused_cut();
  endtask

  // A short row that ends at beat 770, while the mesh fetch of beat 768 still reads, and a packet at
  // once, whose beat 7 writes point 0 during that fetch. Only the abandoned row may take the word.
  task automatic test_mesh_collision();
    new_frame();
    send_rows(0, 1);
    send_row(1, 771);
    send_packet(128, 2, 1, 8'h77, "rot5");
    new_frame();
    send_rows(0, 3);
    wait_frame_done();
  endtask

  task automatic send_columns(int row, int first, int count);
    for (int column = first; column < first + count; column++)
      drive_beat(pixel_word(row, column), {1'b0, row == 0 && column == 0}, column == ROW_BEATS - 1);
  endtask

  // Refused packets cut by pixel beats. Each cut ends the refused packet, so the configuration beats
  // after it are a new packet, refused with an event of its own while the frame is active and parsed
  // once the frame has ended.
  task automatic test_refused_cut();
    longint first;
    longint cut_a;
    longint cut_b;
    longint open_at_end;
    longint rejected;

    send_packet(64, 2, 0, 8'h3C, "identity");
    idle(2);
    first = driven_edge + 1;
    new_frame();
    send_columns(0, 0, 400);

    // Two refused packets in row 0, each cut by its pixel beats
    cut_a = driven_edge + 1;
    send_packet(128, 2, 1, 8'h00, "rot5", 3, 1'b0);
    send_columns(0, 400, 400);
    cut_b = driven_edge + 1;
    send_packet(128, 2, 1, 8'h00, "rot5", 5, 1'b0);
    send_columns(0, 800, ROW_BEATS - 800);
    send_columns(1, 0, ROW_BEATS);

    // Refused packet still open at the end of the frame, cut by an ignored pixel beat after it
    idle(5);
    open_at_end = driven_edge + 1;
    send_packet(128, 2, 1, 8'h00, "rot5", 2, 1'b0);
    while (!frame_end_known)
      drive_gap();
    idle_until(frame_end + 1);
    drive_beat(pixel_word(2, 0), 2'b00, 1'b0);

    // The next packet is parsed and rejected for its length
    send_packet(128, 2, 1, 8'h00, "rot5", 10);
    rejected = driven_edge;
    expect_pulses("refused packets cut by pixel beats", first, rejected + 6,
                  '{cut_a + 3, cut_b + 3, open_at_end + 3, rejected + 3});

    // A good packet after the cut is accepted and used by the next frame
    send_packet(128, 2, 1, 8'h00, "rot5");
    send_frame(3);
    wait_frame_done();
  endtask

  task automatic test_reset();
    int beats;
    longint at;

    // During a packet
    send_packet(64, 2, 0, 8'h21, "rot5", $urandom_range(1, 1100), 1'b0);
    pulse_reset();
    restart_after_reset(64, 2, 0, "rot5");
    send_frame(2);
    wait_frame_done();

    // During a packet whose tail then arrives as a packet of the wrong length
    send_packet(64, 2, 0, 8'h21, "rot5", $urandom_range(600, 1000), 1'b0);
    pulse_reset();
    send_packet(16'h1111, 16'h2222, 16'h3333, 8'h44, "", 400);
    send_packet(64, 2, 0, 8'h21, "rot5");
    send_frame(2);
    wait_frame_done();

    // Mid input row before any output, then a frame start that an unconfigured engine ignores
    send_frame(1);
    send_row(1, $urandom_range(1, 1270));
    pulse_reset();
    drive_beat(16'h0000, 2'b01, 1'b0);
    drive_beat(16'h0000, 2'b01, 1'b0);
    new_frame();
    send_rows(0, 2);
    idle(5);
    send_packet(128, 3, 1, 8'h44, "zoom150");
    send_frame(4);
    wait_frame_done();

    // During an output row
    send_frame(2);
    idle(1);
    at = rows[rows.size() - 1].first + $urandom_range(0, cfg_width / 2 - 1);
    send_row(2, ROW_BEATS, 1'b0, at);
    pulse_reset();
    restart_after_reset(256, 2, 1, "env_a");
    send_frame(3);
    wait_frame_done();

    // Between an error event and its pulse
    send_frame(1);
    at = driven_edge + 1 + $urandom_range(0, 400);
    frame_start_at(at, 1);
    drive_beat(pixel_word(0, 0), 2'b01, 1'b0);
    idle($urandom_range(0, 1));
    pulse_reset();
    restart_after_reset(64, 2, 0, "identity");

    // Random points of a frame with gaps
    for (int i = 0; i < 3; i++) begin
      gap_percent = 3;
      new_frame();
      beats = $urandom_range(0, 2);
      send_rows(0, beats);
      send_row(beats, $urandom_range(1, 1279), beats == 0);
      gap_percent = 0;
      pulse_reset();
      restart_after_reset(64, 2, 0, i == 1 ? "far_right" : "lanes");
    end
    send_frame(2);
    wait_frame_done();
  endtask

  // FRAME STARTS WHILE UNCONFIGURED
  // Each of these tests starts from a reset, so that it gives the same edges alone and inside the error run.
  task automatic start_clean();
    pulse_reset();
    idle(2);
  endtask

  task automatic drive_start();
    new_frame();
    drive_beat(pixel_word(0, 0), 2'b01, 1'b0);
  endtask

  task automatic test_start_rejected();
    longint at;
    int widths [6] = '{64, 64, 7, 64, 64, 64};
    int heights [6] = '{2, 2, 2, 0, 2, 2};
    int bands [6] = '{0, 0, 0, 0, 24, 0};
    int beats [6] = '{10, PACKET_BEATS + 1, PACKET_BEATS, PACKET_BEATS, PACKET_BEATS, 400};
    string packets [6] = '{"a 10-beat packet", "a 1181-beat packet", "a packet of odd width",
                           "a packet of height 0", "a packet with B = 24", "a packet cut by a pixel beat"};
    start_clean();

    // Frame start on the edge after the rejecting beat: two pulses on consecutive edges
    for (int i = 0; i < 6; i++) begin
      send_packet(widths[i], heights[i], bands[i], 0, "identity", beats[i], i < 5);
      if (i == 5)
        drive_beat(16'h1234, 2'b00, 1'b0);
      at = driven_edge;
      drive_start();
      expect_pulses({"start after ", packets[i]}, at - 2, at + 8, '{at + 3, at + 4});
    end

    // Two edges after the rejection, followed by a frame that must be ignored
    send_packet(64, 801, 0, 0, "identity");
    at = driven_edge;
    idle(1);
    send_frame(2);
    expect_pulses("start two edges after a rejected packet", at - 2, driven_edge, '{at + 3, at + 5});

    // A good packet ends the unconfigured state at its tlast, so a start on the next edge begins a frame
    send_packet(64, 2, 0, 8'h3C, "rot5");
    at = driven_edge;
    send_frame(2);
    wait_frame_done();
    expect_pulses("start after a good packet", at - 2, driven_edge, '{});
  endtask

  task automatic test_start_cut();
    longint at;
    int beats [3] = '{600, PACKET_BEATS - 1, PACKET_BEATS + 1};
    start_clean();

    // A start that cuts a packet gives one pulse for the rejection and its own event. The frame it begins is
    // ignored, and so is the start of the next one, with a pulse of its own.
    for (int i = 0; i < 3; i++) begin
      send_packet(64, 2, 0, 8'h5A, "identity", beats[i], 1'b0);
      at = driven_edge + 1;
      send_frame(2);
      expect_pulses($sformatf("start cutting a packet at beat %0d", beats[i]), at - 3, driven_edge, '{at + 3});
      at = driven_edge + 1;
      send_frame(1);
      expect_pulses("start after the ignored frame", at, driven_edge, '{at + 3});
    end

    send_packet(64, 2, 0, 8'h5A, "identity");
    send_frame(2);
    wait_frame_done();
  endtask

  task automatic test_start_packet();
    longint at;
    start_clean();
    configure_and_run(64, 2, 0, "rot5");

    // The engine is unconfigured from the first beat of a packet, so a start on the next edge cuts the packet
    // with one pulse, and a second start on the edge after gives its own.
    send_packet(64, 2, 0, 8'h5A, "identity", 1, 1'b0);
    at = driven_edge;
    drive_start();
    drive_start();
    expect_pulses("starts after the first beat of a packet", at - 2, at + 8, '{at + 4, at + 5});

    // Short packets cut one after the other, each start with one pulse
    for (int beats = 2; beats <= 4; beats++) begin
      send_packet(64, 2, 0, 8'h5A, "identity", beats, 1'b0);
      at = driven_edge;
      drive_start();
      expect_pulses($sformatf("start after beat %0d of a packet", beats), at - 2, at + 8, '{at + 4});
    end
    at = driven_edge;
    drive_start();
    expect_pulses("start with no packet", at + 1, at + 8, '{at + 4});

    configure_and_run(64, 2, 0, "identity");
  endtask

  task automatic test_start_reset();
    longint at;
    start_clean();
    configure_and_run(64, 2, 0, "rot5");

    // Starts at E0 and E0+1 are ignored, and the first pulse is that of the start at E0+2, seen at E0+5
    pulse_reset();
    at = driven_edge + 1;
    repeat (4)
      drive_start();
    expect_pulses("starts from E0", at - 3, at + 10, '{at + 5, at + 6});

    // A frame after the reset, ignored apart from its start
    at = driven_edge + 1;
    send_frame(2);
    expect_pulses("frame after a reset", at, driven_edge, '{at + 3});

    // Reset during a packet, then a start at E0+2 that cuts nothing
    send_packet(64, 2, 0, 8'h21, "rot5", 700, 1'b0);
    pulse_reset();
    at = driven_edge + 1;
    idle(2);
    drive_start();
    expect_pulses("start after a reset during a packet", at - 3, at + 10, '{at + 5});

    // Reset between a start and its pulse: the pulse is lost
    for (int wait_cycles = 0; wait_cycles < 2; wait_cycles++) begin
      drive_start();
      at = driven_edge;
      idle(wait_cycles);
      pulse_reset();
      idle(2);
      expect_pulses("reset between a start and its pulse", at, at + 8, '{});
    end

    // Configured again, and a start at E0+2 of the next reset
    configure_and_run(64, 2, 0, "identity");
    pulse_reset();
    at = driven_edge + 1;
    idle(2);
    send_frame(1);
    expect_pulses("frame at E0+2", at, driven_edge, '{at + 5});
    configure_and_run(64, 2, 0, "identity");
  endtask

  task automatic test_start_repeated();
    longint at;
    longint edges [$];
    start_clean();

    // Starts on consecutive edges, then on every other edge, one with tlast set
    at = driven_edge + 1;
    repeat (4)
      drive_start();
    idle(1);
    drive_start();
    idle(1);
    new_frame();
    drive_beat(pixel_word(0, 0), 2'b01, 1'b1);
    expect_pulses("repeated starts", at - 2, at + 12, '{at + 3, at + 4, at + 5, at + 6, at + 8, at + 10});

    // Frames with rows of every length, one pulse for each start only
    edges.delete();
    at = driven_edge + 1;
    for (int i = 0; i < 3; i++) begin
      edges.push_back(driven_edge + 4);
      new_frame();
      send_row(0, ROW_BEATS, 1'b1);
      send_row(1, 100);
      send_row(2, 1300);
    end
    expect_pulses("frames while unconfigured", at, driven_edge, edges);

    // Frames with random input gaps
    gap_percent = 20;
    edges.delete();
    at = driven_edge + 1;
    for (int i = 0; i < 3; i++) begin
      edges.push_back(driven_edge + 4);
      send_frame(1);
    end
    gap_percent = 0;
    expect_pulses("frames with gaps while unconfigured", at, driven_edge, edges);

    configure_and_run(64, 2, 0, "identity");
  endtask

  task automatic test_start_abort();
    longint at;
    longint abort_at;
    start_clean();

    // Short row 0 with no output row in progress ends the frame at once. A one-beat packet on the next edge is
    // rejected and a start after it meets the unconfigured engine: pulses on three consecutive edges.
    send_packet(1280, 4, 0, 8'h33, "identity");
    new_frame();
    send_row(0, 100, 1'b1);
    at = driven_edge;
    drive_beat(16'd64, 2'b10, 1'b1);
    drive_start();
    expect_pulses("short row, packet and start", at - 2, at + 8, '{at + 3, at + 4, at + 5});

    // Short row while output row 1 runs. That row ends flagged at L, the end of the frame, a packet begins
    // at L+1 and starts follow at L+2, which cuts the packet, and at L+3.
    send_packet(1280, 4, 0, 8'h33, "identity");
    send_frame(2);
    send_row(2, 100);
    abort_at = driven_edge;
    while (!frame_end_known)
      drive_gap();
    idle_until(frame_end + 1);
    drive_beat(16'd1280, 2'b10, 1'b0);
    drive_start();
    drive_start();
    expect_pulses("flagged row, packet and starts", abort_at - 2, frame_end + 10,
                  '{abort_at + 3, frame_end, frame_end + 5, frame_end + 6});

    // Long row with no output row in progress, then a packet and two starts
    send_packet(1280, 4, 0, 8'h33, "identity");
    send_frame(2);
    send_row(2, ROW_BEATS + 1);
    at = driven_edge;
    drive_beat(16'd1280, 2'b10, 1'b0);
    drive_start();
    drive_start();
    expect_pulses("long row, packet and starts", at - 2, at + 10, '{at + 3, at + 5, at + 6});

    configure_and_run(64, 2, 0, "identity");
  endtask

  task automatic test_start_early();
    longint at;
    start_clean();

    // A configuration beat on the last edge of a frame is refused and the start after it begins a frame
    send_packet(64, 2, 0, 8'h21, "rot5");
    send_frame(2);
    while (!frame_end_known)
      drive_gap();
    idle_until(frame_end);
    at = driven_edge + 1;
    drive_beat(16'd64, 2'b10, 1'b1);
    send_frame(2);
    expect_pulses("refused beat and start", at - 2, at + 8, '{at + 3});

    // The same two beats one edge later: the packet is parsed and rejected, and the start is unconfigured
    while (!frame_end_known)
      drive_gap();
    idle_until(frame_end + 1);
    at = driven_edge + 1;
    drive_beat(16'd64, 2'b10, 1'b1);
    drive_start();
    expect_pulses("rejected beat and start", at - 2, at + 8, '{at + 3, at + 4});

    // A start one edge before the first beat of a packet begins a frame, and the packet is refused
    send_packet(64, 2, 0, 8'h21, "rot5");
    idle(2);
    new_frame();
    drive_beat(pixel_word(0, 0), 2'b01, 1'b0);
    at = driven_edge;
    send_packet(128, 2, 1, 8'h00, "identity");
    for (int column = 1; column < ROW_BEATS; column++)
      drive_beat(pixel_word(0, column), 2'b00, column == ROW_BEATS - 1);
    send_rows(1, 1);
    expect_pulses("start before a packet", at - 2, driven_edge, '{at + 4});
    wait_frame_done();
  endtask

  task automatic test_unconfigured_starts();
    test_start_rejected();
    test_start_cut();
    test_start_packet();
    test_start_reset();
    test_start_repeated();
    test_start_abort();
    test_start_early();
  endtask

  task automatic test_mesh();
    string mesh = "identity";
    int width = 1280;
    int height = 4;
    int band = 0;
    int blanking = 0;
    void'($value$plusargs("mesh=%s", mesh));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("band=%d", band));
    void'($value$plusargs("blanking=%d", blanking));
    void'($value$plusargs("gaps=%d", gap_percent));
    configure_and_run(width, height, band, mesh, blanking);
    $display("%s: %0d rows outside the envelope, flagged rows:%s%s", mesh, rows_outside, flagged_list,
             rows_flagged > 64 ? " ..." : "");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": cycle_limit = 1500000;
      "band23": cycle_limit = 1150000;
      "stress": cycle_limit = 400000;
      "errors": cycle_limit = 400000;
      "envelope": cycle_limit = 500000;
      "long_period": cycle_limit = 3300000;
      default: cycle_limit = 200000;
    endcase

    // Power-on reset
    rst_n = 1'b0;
    repeat (3) drive_gap();
    checking = 1'b1;
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    idle($urandom_range(2, 5));

    case (test_name)
      "workload": test_workload();
      "band23": test_band23();
      "bands": test_bands();
      "envelope": test_envelope();
      "lanes": test_lanes();
      "outside": test_outside();
      "stress": test_stress();
      "border": test_border();
      "sizes": test_sizes();
      "long_period": test_long_period();
      "errors": begin
        test_errors();
        test_unconfigured_starts();
      end
      "start_rejected": test_start_rejected();
      "start_cut": test_start_cut();
      "start_packet": test_start_packet();
      "start_reset": test_start_reset();
      "start_repeated": test_start_repeated();
      "start_abort": test_start_abort();
      "start_early": test_start_early();
      "reset": test_reset();
      "refused_cut": test_refused_cut();
      "mesh": test_mesh();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_frame_done();
    idle(20);

    $display("test=%s seed=%0d: %0d cycles, %0d rows checked, %0d flagged, %0d error pulses", test_name, seed,
             cycle, rows_checked, rows_flagged, pulses_seen);
    foreach (rows_by_band[band])
      $display("unflagged rows checked against a start at T(n+B) and a first beat %0d cycles later: B=%0d %0d rows",
               LATENCY, band, rows_by_band[band]);
    $display("matching first beats: left lane 0 %0d, right lane 0 %0d, left lane 1 %0d, right lane 1 %0d",
             first_beats[0], first_beats[1], first_beats[2], first_beats[3]);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

`ifdef RECT_PROBES

// INTERNAL PROBES
// The binds name module types, so the flat netlists of the gate-level and mutant runs get no probe.
// The define comes only from the extra bench of the sign-off configuration.
package rect_probe;
  bit frame_active;
  bit line_gap;      // preload done, row not started, nothing but armed keeps the line clock on
  bit row_start;
  int gaps;
  int quiet_cycles;
  int mesh_sites;
  int displaced_reads;
  int words_written;
  int stage5_checks;
  int row_starts;
endpackage

module rect_line_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        frame_active,
  input logic        counted,
  input logic        band_row,
  input logic        abort,
  input logic [10:0] column,
  input logic        mesh_now,
  input logic        preload_now,
  input logic        preload_start,
  input logic        preload_wait,
  input logic        armed,
  input logic [3:0]  settle,
  input logic        beat_valid,
  input logic        row_start,
  input logic        row_running
);

  bit stale_fetch = 1'b0;   // V may come from a fetch that a later mesh start must replace
  int displaced_seen = 0;

  always_comb begin
    rect_probe::frame_active = frame_active;
    rect_probe::line_gap = armed && settle == 4'd0 && !preload_start && !preload_wait && !beat_valid
                           && !row_start;
    rect_probe::row_start = row_start;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      stale_fetch = 1'b0;
    end else begin
      if (rect_probe::line_gap) begin
        rect_probe::gaps++;
        if (row_running)
          $error("line clock held by armed alone while a row is running");
      end
      if (row_start)
        rect_probe::row_starts++;

      // Column 768 without a mesh start of a band row
      if (column == 11'd768 && !abort && !(counted && band_row)) begin
        rect_probe::mesh_sites++;
        stale_fetch = 1'b1;
        if (row_running || armed || beat_valid || preload_start || preload_wait)
          $error("column 768 comes back while the line uses the mesh fetch");
      end
      if (rect_probe::displaced_reads != displaced_seen) begin
        displaced_seen = rect_probe::displaced_reads;
        stale_fetch = 1'b1;
      end
      if (mesh_now)
        stale_fetch = 1'b0;
      if (preload_now && stale_fetch)
        $error("preload without a mesh start since the last column 768 or displaced mesh read");
    end
  end

  final
    $display("probes: %0d cycles held by armed alone (%0d cache checks), %0d row starts, %0d mesh start sites, %0d displaced mesh reads, %0d words written in byte order, %0d stage-5 copies checked",
             rect_probe::gaps, rect_probe::quiet_cycles, rect_probe::row_starts, rect_probe::mesh_sites,
             rect_probe::displaced_reads, rect_probe::words_written, rect_probe::stage5_checks);

endmodule

module rect_cache_probe (
  input logic       clk,
  input logic       clk_line,
  input logic       rst_n,
  input logic       need0,
  input logic       need1,
  input logic [7:0] look1_xa_word,
  input logic [7:0] xa_word1,
  input logic       invalidate_tags,
  input logic       busy_any,
  input logic [4:0] pending,
  input logic [1:0] queue_count
);

  logic [7:0] sampled;
  bit loaded = 1'b0;

  always @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      sampled <= look1_xa_word;
      loaded <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (need0 || need1) begin
        rect_probe::stage5_checks++;
        if (!loaded || xa_word1 !== sampled)
          $error("xa_word1 %h used without the load of the last line clock edge (%h)", xa_word1, sampled);
      end

      // Only queued reads may move while the clock is held by armed alone
      if (rect_probe::line_gap) begin
        rect_probe::quiet_cycles++;
        if (need0 || need1 || invalidate_tags || busy_any)
          $error("request stage busy while the line clock is held by armed alone");
      end

      if (rect_probe::row_start && (queue_count != 2'd0 || pending != 5'd0))
        $error("preload reads outstanding at the row start (queue %0d, pending %b)", queue_count, pending);
    end
  end

endmodule

module rect_mesh_probe (
  input logic clk,
  input logic rst_n,
  input logic rd_en,
  input logic wr_en
);

  always @(negedge clk) begin
    if (rst_n && rd_en && wr_en) begin
      rect_probe::displaced_reads++;
      if (rect_probe::frame_active)
        $error("mesh read displaced by a write during a frame");
    end
  end

endmodule

module rect_write_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        wr_valid,
  input logic [10:0] wr_col
);

  logic [2:0] last_byte = 3'd7;
  logic [7:0] last_word = '0;

  always @(negedge clk) begin
    if (!rst_n) begin
      last_byte = 3'd7;
    end else if (wr_valid) begin
      if (wr_col[2:0] != 3'd0 && (wr_col[2:0] != last_byte + 3'd1 || wr_col[10:3] != last_word))
        $error("byte %0d of word %0d written after byte %0d of word %0d", wr_col[2:0], wr_col[10:3],
               last_byte, last_word);
      if (wr_col[2:0] == 3'd7)
        rect_probe::words_written++;
      last_byte = wr_col[2:0];
      last_word = wr_col[10:3];
    end
  end

endmodule

bind rect_line_control rect_line_probe line_probe (.*);

bind rect_tap_cache rect_cache_probe cache_probe (
  .clk            (clk),
  .clk_line       (clk_line),
  .rst_n          (rst_n),
  .need0          (need0),
  .need1          (need1),
  .look1_xa_word  (look1_xa_word),
  .xa_word1       (xa_word1),
  .invalidate_tags(invalidate_tags),
  .busy_any       (busy[0] != 3'd0 || busy[1] != 3'd0 || busy[2] != 3'd0 || busy[3] != 3'd0 || busy[4] != 3'd0),
  .pending        (pending),
  .queue_count    (queue_count)
);

bind rect_mesh_ram rect_mesh_probe mesh_probe (.*);

bind rect_tap_fetch rect_write_probe write_probe (.*);

`endif
