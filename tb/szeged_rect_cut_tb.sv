`timescale 1ns/1ps

module szeged_rect_cut_tb;

  // CONSTANTS
  localparam int LATENCY = 14;
  localparam int EVENT_DELAY = 3;
  localparam int ROW_BEATS = 1280;
  localparam int PACKET_BEATS = 1180;
  localparam int CYCLE_LIMIT = 60000;
  localparam int CASES = 5;
  localparam int PACKET_A = 0;
  localparam int PACKET_B = 1;

  // CLOCK AND PORTS
  real period_ns = 11.76;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  string release_name = "1.1";
  int unsigned seed = 1;
  int cycle = 0;
  int driven_edge = 0;
  int failures = 0;
  bit checking = 1'b0;
  int case_index = 0;
  string case_names [CASES] = '{"setup", "cut_resumed_active", "cut_resumed_at_end", "cut_resumed_after_end",
                                "restore"};
  int pulses_expected [CASES];
  int pulses_seen [CASES];
  string pulse_edges [CASES];
  int rows_expected [CASES];
  int rows_seen [CASES];

  // EXPECTED OUTPUTS BY EDGE
  bit pulse_due [CYCLE_LIMIT + 64];
  bit [35:0] beat_due [CYCLE_LIMIT + 64];   // {tvalid, tuser, tlast, tdata}

  // ENGINE STATE AS THE BENCH SEES IT
  bit configured = 1'b0;
  int cfg_packet = PACKET_A;
  bit frame_running = 1'b0;
  int frame_packet = PACKET_A;
  int frame_key = 0;
  int frame_end = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("MISMATCH case=%s edge %0d: %s", case_names[case_index], cycle + 1, message);
  endtask

  // PACKETS
  // A is the identity mesh. B shifts the left camera by +3 pixels in x and the right camera by +1 row, so
  // with B = 1 every source point stays inside the band and every output pixel is an input pixel.
  function automatic int packet_width(int packet);
    return packet == PACKET_A ? 16 : 24;
  endfunction

  function automatic int packet_height(int packet);
    return packet == PACKET_A ? 2 : 3;
  endfunction

  function automatic int packet_band(int packet);
    return packet == PACKET_A ? 0 : 1;
  endfunction

  function automatic int packet_shift(int packet, int component);
    if (packet == PACKET_A)
      return 0;
    case (component)
      0: return 3;
      3: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [15:0] packet_word(int packet, int index);
    case (index)
      0: return 16'(packet_width(packet));
      1: return 16'(packet_height(packet));
      2: return 16'(packet_band(packet));
      3: return packet == PACKET_A ? 16'h005A : 16'h00A5;
      default: return 16'(32 * packet_shift(packet, (index - 4) % 4));
    endcase
  endfunction

  // TEST IMAGE
  function automatic logic [7:0] pixel(int frame, int row, int column, int camera);
    int unsigned h;
    h = frame * 32'h3C6EF372 + row * 32'h9E3779B1 + column * 32'h85EBCA77 + camera * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[15:8];
  endfunction

  function automatic logic [7:0] source_pixel(int packet, int frame, int n, int x, int camera);
    return pixel(frame, n + packet_shift(packet, 2 * camera + 1), x + packet_shift(packet, 2 * camera), camera);
  endfunction

  // EXPECTATIONS
  function automatic void expect_event(int at);
    pulse_due[at + EVENT_DELAY] = 1'b1;
    pulses_expected[case_index]++;
  endfunction

  // Output row n of the running frame starts at S(n), the edge of the tlast of input row n + B.
  function automatic void schedule_row(int n, int start);
    int width;
    logic [31:0] data;
    width = packet_width(frame_packet);
    for (int k = 0; k < width / 2; k++) begin
      data = {source_pixel(frame_packet, frame_key, n, 2 * k + 1, 1),
              source_pixel(frame_packet, frame_key, n, 2 * k + 1, 0),
              source_pixel(frame_packet, frame_key, n, 2 * k, 1),
              source_pixel(frame_packet, frame_key, n, 2 * k, 0)};
      beat_due[start + LATENCY + k] = {1'b1, 1'b0, n == 0 && k == 0, k == width / 2 - 1, data};
    end
    rows_expected[case_index]++;
    if (n == packet_height(frame_packet) - 1)
      frame_end = start + LATENCY + width / 2 - 1;
  endfunction

  // A frame start of an unconfigured engine raises an event from release 1.1 on and is otherwise ignored.
  function automatic void frame_start_seen(int at);
    frame_running = configured;
    frame_packet = cfg_packet;
    frame_end = 0;
    if (!configured && release_name != "1.0")
      expect_event(at);
  endfunction

  function automatic void row_end_seen(int row, int at);
    int n;
    if (frame_running) begin
      n = row - packet_band(frame_packet);
      if (n >= 0 && n < packet_height(frame_packet))
        schedule_row(n, at);
    end
  endfunction

  // CLOCK AND CHECKER
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= CYCLE_LIMIT) begin
      $display("WATCHDOG: no end after %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // Outputs are compared at the falling edge before the edge that samples them.
  always @(negedge clk)
    if (checking) begin
      if ({m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== beat_due[cycle + 1])
        fail($sformatf("output valid/user/last/data %b/%b/%b/%h, expected %b/%b/%b/%h", m_axis_tvalid,
                       m_axis_tuser, m_axis_tlast, m_axis_tdata, beat_due[cycle + 1][35], beat_due[cycle + 1][34:33],
                       beat_due[cycle + 1][32], beat_due[cycle + 1][31:0]));
      if (status_error !== pulse_due[cycle + 1])
        fail($sformatf("status_error %b, expected %b", status_error, pulse_due[cycle + 1]));
      if (status_error === 1'b1) begin
        pulses_seen[case_index]++;
        pulse_edges[case_index] = {pulse_edges[case_index], $sformatf(" %0d", cycle + 1)};
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)
        rows_seen[case_index]++;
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

  // Idle cycles carry random data, tuser and tlast, since only tvalid qualifies a beat.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 16'($urandom);
      s_axis_tuser = 2'($urandom);
      s_axis_tlast = 1'($urandom);
      driven_edge = cycle + 1;
    end
  endtask

  task automatic idle_until(int at);
    if (driven_edge + 1 < at)
      idle(at - driven_edge - 1);
  endtask

  // Beats first to first + count - 1 of a packet as one run, with tlast on the last when end_packet is set.
  // The event of a refused run is booked as its first beat is driven, because a run can be longer than the
  // event delay.
  task automatic send_run(int packet, int first, int count, bit end_packet, bit refused, output int run_edge);
    for (int i = first; i < first + count; i++) begin
      drive_beat(packet_word(packet, i), 2'b10, end_packet && i == first + count - 1);
      if (i == first) begin
        run_edge = driven_edge;
        if (refused)
          expect_event(run_edge);
      end
    end
  endtask

  task automatic send_good_packet(int packet);
    int run_edge;
    send_run(packet, 0, PACKET_BEATS, 1'b1, 1'b0, run_edge);
    configured = 1'b1;
    cfg_packet = packet;
  endtask

  task automatic send_columns(int row, int first, int count);
    bit start;
    for (int column = first; column < first + count; column++) begin
      start = row == 0 && column == 0;
      if (start)
        frame_key++;
      drive_beat({pixel(frame_key, row, column, 1), pixel(frame_key, row, column, 0)}, {1'b0, start},
                 column == ROW_BEATS - 1);
      if (start)
        frame_start_seen(driven_edge);
      if (column == ROW_BEATS - 1)
        row_end_seen(row, driven_edge);
    end
  endtask

  task automatic send_rows(int count);
    for (int row = 0; row < count; row++)
      send_columns(row, 0, ROW_BEATS);
  endtask

  // Both the frame and the pulses of the case must be over before the next case starts.
  task automatic end_case();
    if (frame_running)
      idle_until(frame_end + 1);
    frame_running = 1'b0;
    idle(8);
    case_index++;
  endtask

  // CASES
  // A refused packet is cut by pixel beats three times, and its last run ends at its tlast. Each run of
  // configuration beats is a new packet refused at its first beat. The frame, and the next one, run on
  // the old configuration.
  task automatic case_resumed_active();
    int run_edge;
    send_columns(0, 0, 300);
    send_run(PACKET_B, 0, 3, 1'b0, 1'b1, run_edge);
    send_columns(0, 300, 300);
    send_run(PACKET_B, 3, 4, 1'b0, 1'b1, run_edge);
    send_columns(0, 600, 300);
    send_run(PACKET_B, 7, 1, 1'b0, 1'b1, run_edge);
    send_columns(0, 900, ROW_BEATS - 900);
    send_columns(1, 0, 500);
    send_run(PACKET_B, 8, 5, 1'b1, 1'b1, run_edge);
    send_columns(1, 500, ROW_BEATS - 500);
    idle_until(frame_end + 1);
    frame_running = 1'b0;
    idle(6);
    send_rows(2);
  endtask

  // The rest of the packet arrives on the edge of the last output beat, which still meets the frame, so
  // it is refused and ignored to its tlast.
  task automatic case_resumed_at_end();
    int run_edge;
    send_columns(0, 0, 600);
    send_run(PACKET_B, 0, 6, 1'b0, 1'b1, run_edge);
    send_columns(0, 600, ROW_BEATS - 600);
    send_columns(1, 0, ROW_BEATS);
    idle_until(frame_end);
    frame_running = 1'b0;
    send_run(PACKET_B, 6, PACKET_BEATS - 6, 1'b1, 1'b1, run_edge);
    if (run_edge != frame_end)
      fail($sformatf("rest of the packet at edge %0d, not at the frame end %0d", run_edge, frame_end));
    idle(6);
    send_rows(2);
  endtask

  // One edge later the rest is parsed as a packet of 1174 beats. Its first beat unconfigures the engine,
  // its tlast rejects it, and the frame starts after it produce nothing.
  task automatic case_resumed_after_end();
    int run_edge;
    send_columns(0, 0, 600);
    send_run(PACKET_B, 0, 6, 1'b0, 1'b1, run_edge);
    send_columns(0, 600, ROW_BEATS - 600);
    send_columns(1, 0, ROW_BEATS);
    idle_until(frame_end + 1);
    frame_running = 1'b0;
    send_run(PACKET_B, 6, PACKET_BEATS - 6, 1'b1, 1'b0, run_edge);
    configured = 1'b0;
    expect_event(driven_edge);
    idle(6);
    send_rows(2);
    idle(20);
    send_rows(2);
  endtask

  // A complete good packet configures the engine again.
  task automatic case_restore();
    send_good_packet(PACKET_B);
    idle(4);
    send_rows(packet_height(PACKET_B) + packet_band(PACKET_B));
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("release=%s", release_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset low across two rising edges
    idle(1);
    #(period_ns * 0.1) rst_n = 1'b0;
    idle(2);
    checking = 1'b1;
    #(period_ns * 0.1) rst_n = 1'b1;
    idle(4);

    send_good_packet(PACKET_A);
    idle(4);
    send_rows(2);
    end_case();

    case_resumed_active();
    end_case();

    case_resumed_at_end();
    end_case();

    case_resumed_after_end();
    end_case();

    case_restore();
    end_case();
    idle(20);

    $display("release %s, %0d cycles", release_name, cycle);
    for (int i = 0; i < CASES; i++) begin
      if (pulses_seen[i] == 0)
        pulse_edges[i] = " none";
      $display("case %-22s pulses %0d of %0d expected, output rows %0d of %0d expected, pulse edges:%s",
               case_names[i], pulses_seen[i], pulses_expected[i], rows_seen[i], rows_expected[i], pulse_edges[i]);
      if (pulses_seen[i] != pulses_expected[i] || rows_seen[i] != rows_expected[i]) begin
        failures++;
        $display("MISMATCH case=%s: pulse or output row count differs", case_names[i]);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", failures);
    end
  end

endmodule
