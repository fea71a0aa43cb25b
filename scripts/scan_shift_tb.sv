// Shifts a pseudo-random stream through the eight scan chains of the gate netlist.
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int  CHAINS   = 8;
  localparam real PERIOD   = 40.0;                         // shift mode, 25 MHz
  localparam real BALANCE  = 0.05;
  localparam int  MEAN     = (SCAN_FLOPS + CHAINS - 1) / CHAINS;
  localparam int  LONGEST  = MEAN + MEAN / 10;             // longest delay searched
  localparam int  CYCLES   = 2 * LONGEST + 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  wire         status_error;

  szeged_rect dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (16'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (2'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .status_error  (status_error),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int   lengths [CHAINS];
  int   failures = 0;
  integer seed = 1;

  // Delay at which scan_out returns the stream of scan_in[source], optionally inverted, or -1.
  function automatic int delay_of(int chain, int source, bit inverted);
    int cycle;
    for (int delay = 0; delay <= LONGEST; delay++) begin
      cycle = 0;
      while (cycle + delay < CYCLES && seen[chain][cycle + delay] === (sent[source][cycle] ^ inverted)) begin
        cycle++;
      end
      if (cycle + delay == CYCLES) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic void fail(int chain, string message);
    $display("fail: chain %0d %s", chain, message);
    failures++;
  endfunction

  // CHAIN
  function automatic void check_chain(int chain);
    int delay;
    int early = 0;
    int unknown = -1;
    int ones = 0;
    string message;
    delay = delay_of(chain, chain, 1'b0);
    lengths[chain] = delay;
    if (delay >= 0) begin
      for (int cycle = 0; cycle < delay; cycle++) begin
        early += (seen[chain][cycle] !== 1'b0);
      end
      message = $sformatf("%0d", walk_length(chain));
      if (walk_length(chain) < 0) begin
        message = "incomplete";
      end
      $display("chain %0d  %5d flops shifted  database walk %s", chain, delay, message);
      if (early > 0) begin
        fail(chain, $sformatf("gives %0d bits other than the reset value 0 ahead of the stream", early));
      end
      if (walk_length(chain) < 0) begin
        fail(chain, $sformatf("shifts %0d flops but the database walk does not reach scan_out[%0d]", delay, chain));
      end else if (delay != walk_length(chain)) begin
        fail(chain, $sformatf("shifts %0d flops but the database walk gives %0d", delay, walk_length(chain)));
      end
      return;
    end

    $display("chain %0d  stream not returned", chain);
    for (int cycle = CYCLES - 1; cycle >= 0; cycle--) begin
      if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) begin
        unknown = cycle;
      end
      ones += (seen[chain][cycle] === 1'b1);
    end
    if (unknown >= 0) begin
      fail(chain, $sformatf("is unknown on scan_out from cycle %0d", unknown));
      return;
    end
    if (ones == 0 || ones == CYCLES) begin
      fail(chain, $sformatf("is stuck at %0d", ones == 0 ? 0 : 1));
      return;
    end
    delay = delay_of(chain, chain, 1'b1);
    if (delay >= 0) begin
      fail(chain, $sformatf("returns its stream inverted after %0d cycles", delay));
      return;
    end
    message = $sformatf("does not return its stream within %0d cycles", LONGEST);
    for (int source = 0; source < CHAINS; source++) begin
      delay = source == chain ? -1 : delay_of(chain, source, 1'b0);
      if (delay >= 0) begin
        message = $sformatf("returns the stream of scan_in[%0d] after %0d cycles", source, delay);
      end
    end
    fail(chain, message);
  endfunction

  // MEMBERSHIP AND BALANCE
  function automatic void check_balance();
    int total = 0;
    int returned = 0;
    real mean = real'(SCAN_FLOPS) / CHAINS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] >= 0) begin
        total += lengths[chain];
        returned++;
        if (lengths[chain] < (1.0 - BALANCE) * mean || lengths[chain] > (1.0 + BALANCE) * mean) begin
          fail(chain, $sformatf("has %0d flops, more than 5%% from the mean of %.1f", lengths[chain], mean));
        end
      end
    end
    if (returned == CHAINS) begin
      $display("%0d flops shifted, %0d scan flops in the database", total, SCAN_FLOPS);
      if (total != SCAN_FLOPS) begin
        $display("fail: the chains hold %0d flops, the database has %0d scan flops", total, SCAN_FLOPS);
        failures++;
      end
    end
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("Scan shift of %s: %0d scan flops, %0d cycles, seed %0d", SCAN_DATABASE, SCAN_FLOPS, CYCLES, seed);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $random(seed);
      end
    end

    // RESET
    // rst_n is low across two rising edges and rises at a falling edge, with scan_mode already high.
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // SHIFT
    // scan_out is sampled at the falling edge before the next bit is driven, so a chain of n flops
    // returns the bit driven in cycle k at cycle k + n.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    check_balance();

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL (%0d)", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
