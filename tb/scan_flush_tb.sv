`timescale 1ns/1ps

module scan_flush_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int RUNS = 8;
  localparam int RUN_BITS = RUNS * (RUNS + 1);
  localparam int WALK_BITS = 4 * CHAINS;
  localparam int PATTERN_BITS = RUN_BITS + WALK_BITS;
  localparam int MAX_CYCLES = 8192;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         fwd_valid;
  wire         fwd_first;
  wire  [1:0]  fwd_type;
  wire  [47:0] fwd_data;
  wire         res_valid;
  wire  [31:0] res_data;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // shift mode: both clocks in phase, resets released, every other input low
  psync dut (
    .clk_core      (clk),
    .clk_ahb       (clk),
    .rst_core_n    (1'b1),
    .rst_ahb_n     (1'b1),
    .fft_valid     (1'b0),
    .fft_first     (1'b0),
    .fft_type      (2'b00),
    .fft_data      (48'd0),
    .fwd_valid     (fwd_valid),
    .fwd_first     (fwd_first),
    .fwd_type      (fwd_type),
    .fwd_data      (fwd_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Runs of 1 to 8 ones and zeros in turn, then a single one whose place
  // depends on the chain, so that swapped or shorted chains show too.
  function automatic logic pattern(int chain, int index);
    int start;
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (index >= RUN_BITS) begin
      return (index - RUN_BITS) == 4 * chain + 1;
    end
    start = 0;
    for (int run = 1; run <= RUNS; run++) begin
      if (index < start + run) begin
        return 1'b1;
      end
      if (index < start + 2 * run) begin
        return 1'b0;
      end
      start += 2 * run;
    end
    return 1'b0;
  endfunction

  int length [CHAINS];
  logic inverted [CHAINS];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;
  int failures;

  // first delay in cycles at which the whole pattern comes out, or -1
  function automatic int found_delay(int chain);
    logic match;
    for (int delay = 1; delay + PATTERN_BITS <= cycles; delay++) begin
      match = 1'b1;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (seen[chain][delay - 1 + index] !== (pattern(chain, index) ^ inverted[chain])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int wrong;
    int delay;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      flag = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS + 8;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // shift
    // The bit set up before edge t comes out after edge t + length - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (seen[chain][length[chain] - 1 + index] !== (pattern(chain, index) ^ inverted[chain])) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d: %0d bits out after %0d cycles", chain, PATTERN_BITS, length[chain]);
      end else begin
        failures++;
        delay = found_delay(chain);
        if (delay > 0) begin
          $display("SCAN chain %0d: %0d of %0d bits wrong, the pattern comes out after %0d cycles, not %0d",
                   chain, wrong, PATTERN_BITS, delay, length[chain]);
        end else begin
          $display("SCAN chain %0d: %0d of %0d bits wrong, the pattern never comes out", chain, wrong, PATTERN_BITS);
        end
      end
    end
    $display("SCAN %0d cycles of %.0f ns shifted, %0d chains wrong", cycles, SHIFT_PERIOD, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
