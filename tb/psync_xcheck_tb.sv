`timescale 1ns/1ps

module psync_xcheck_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real AHB_PERIOD  = 20.0;
  localparam real RESET_NS    = 80.0;

  // control outputs must be known from this many edges after the release
  localparam int CORE_BOUND = 8;
  localparam int AHB_BOUND  = 6;

  logic        clk_core = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ahb_n = 1'b1;
  logic        fft_valid = 1'b0;
  logic        fft_first = 1'b0;
  logic [1:0]  fft_type = 2'b00;
  logic [47:0] fft_data = '0;
  wire         fwd_valid;
  wire         fwd_first;
  wire  [1:0]  fwd_type;
  wire  [47:0] fwd_data;
  wire         res_valid;
  wire  [31:0] res_data;
  logic        res_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // interconnect
  // HREADY is high whenever no data phase is in progress, as a default slave
  // drives it. With XCHECK_TIED psync is the only slave and HREADY is its own
  // HREADYOUT from power-up, so HREADY stays low through the slave's reset
  // and the slave's data phase flop, which has no reset, must clear then.
`ifdef XCHECK_TIED
  assign ahb_hready = ahb_hreadyout;
`else
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge clk_ahb) begin
    if (ahb_hready === 1'b1) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end
`endif

  psync dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .fft_valid     (fft_valid),
    .fft_first     (fft_first),
    .fft_type      (fft_type),
    .fft_data      (fft_data),
    .fwd_valid     (fwd_valid),
    .fwd_first     (fwd_first),
    .fwd_type      (fwd_type),
    .fwd_data      (fwd_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`ifdef XCHECK_START
  // The data phase flop and the two flops of the ERROR inside the AHB reset
  // start at XCHECK_START (0 or 1) and keep it until the AHB reset asserts,
  // the rest unknown. With HREADY tied to HREADYOUT an unknown start of these
  // flops stays unknown, since every clk_ahb edge then sees an unknown HREADY.
  // The RTL only.
  initial begin
    force dut.u_ahb.owned_q = 1'(`XCHECK_START);
    force dut.u_ahb.reset_resp_q = 1'(`XCHECK_START);
    force dut.u_ahb.reset_ready_q = 1'(`XCHECK_START);
    wait (rst_ahb_n === 1'b0);
    #(0.1);
    release dut.u_ahb.owned_q;
    release dut.u_ahb.reset_resp_q;
    release dut.u_ahb.reset_ready_q;
  end
`endif

`ifdef XCHECK_BAD
  // bad input: fwd_valid unknown for a few cycles well after the release
  initial begin
    #(5000.0);
    force fwd_valid = 1'bx;
    #(3.0 * CORE_PERIOD);
    release fwd_valid;
  end
`endif

  initial begin
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(3.3);
    forever #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;
  end

  // monitors
  // Icarus gives $isunknown of a concatenation as 1 even when every bit is
  // known, so a reduction XOR, which is X on any X or Z bit, is compared instead.
  int  errors = 0;
  int  core_edges = -1;
  int  ahb_edges = -1;
  int  core_known_at = -1;
  int  ahb_known_at = -1;
  real release_time = 0.0;

  always @(posedge clk_core) begin
    if (core_edges >= 0) begin
      if ((^{fwd_valid, fwd_first, res_valid, scan_out}) === 1'bx) begin
        if (core_edges >= CORE_BOUND) begin
          errors++;
          if (errors <= 20) begin
            $display("XCHECK unknown at %0.1f ns, clk_core edge %0d after release: fwd_valid %b fwd_first %b res_valid %b scan_out %b",
                     $realtime, core_edges, fwd_valid, fwd_first, res_valid, scan_out);
          end
        end
        core_known_at = -1;
      end else if (core_known_at < 0) begin
        core_known_at = core_edges;
      end
      core_edges++;
    end
  end

  always @(posedge clk_ahb) begin
    if (ahb_edges >= 0) begin
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        if (ahb_edges >= AHB_BOUND) begin
          errors++;
          if (errors <= 20) begin
            $display("XCHECK unknown at %0.1f ns, clk_ahb edge %0d after release: ahb_hreadyout %b ahb_hresp %b",
                     $realtime, ahb_edges, ahb_hreadyout, ahb_hresp);
          end
        end
        ahb_known_at = -1;
      end else if (ahb_known_at < 0) begin
        ahb_known_at = ahb_edges;
      end
      ahb_edges++;
    end
  end

  // bus master, one transfer at a time
  int          responses = 0;
  int          error_responses = 0;
  logic [31:0] read_data;

  task automatic ahb_cycle();
    @(posedge clk_ahb);
    #(1.0);
  endtask

  task automatic transfer(input logic write, input logic [2:0] size, input logic [15:0] address,
                          input logic [31:0] data);
    int waits;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_haddr = address;
    ahb_cycle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      ahb_cycle();
      waits++;
    end
    if (waits >= 100) begin
      errors++;
      $display("XCHECK transfer to %h got no response", address);
    end
    read_data = ahb_hrdata;
    responses++;
    error_responses += int'(ahb_hresp === 1'b1);
    ahb_cycle();
  endtask

  task automatic core_cycle();
    @(posedge clk_core);
    #(1.0);
  endtask

  task automatic send_symbol(input logic [1:0] kind, input int beats);
    for (int k = 0; k < beats; k++) begin
      fft_valid = 1'b1;
      fft_first = (k == 0);
      fft_type = kind;
      fft_data = {$urandom, $urandom} & 48'h0FF_0FF_0FF_0FF;
      core_cycle();
    end
    fft_valid = 1'b0;
    fft_first = 1'b0;
  endtask

  initial begin
    // both resets at their minimum length, from the unknown power-up state
    #(21.7);
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    release_time = $realtime;
    core_edges = 0;
    ahb_edges = 0;
    $display("XCHECK both resets released at %0.1f ns after %0.1f ns", release_time, RESET_NS);

    repeat (AHB_BOUND + 2) ahb_cycle();

    // registers, table, metric store and refused transfers
    fork
      begin
        transfer(1'b1, 3'b010, 16'h9000, 32'h0000_7300);
        transfer(1'b0, 3'b010, 16'h9000, 32'h0);
        transfer(1'b0, 3'b010, 16'h9004, 32'h0);
        transfer(1'b1, 3'b010, 16'h0010, 32'h1234_5678);
        transfer(1'b0, 3'b010, 16'h0010, 32'h0);
        transfer(1'b0, 3'b010, 16'h8010, 32'h0);
        transfer(1'b0, 3'b010, 16'hA000, 32'h0);
        transfer(1'b1, 3'b000, 16'h9000, 32'h0);
      end
      begin
        send_symbol(2'b00, 40);
        repeat (5) core_cycle();
        send_symbol(2'b10, 512);
        repeat (5) core_cycle();
        send_symbol(2'b01, 512);
      end
    join

    // each reset alone, at its minimum length, in the middle of traffic
    fork
      send_symbol(2'b11, 200);
      begin
        repeat (30) core_cycle();
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
      begin
        transfer(1'b0, 3'b010, 16'h9004, 32'h0);
        repeat (2) transfer(1'b0, 3'b010, 16'h9000, 32'h0);
      end
    join
    fork
      send_symbol(2'b10, 200);
      begin
        repeat (20) core_cycle();
        rst_ahb_n = 1'b0;
        #(RESET_NS);
        rst_ahb_n = 1'b1;
      end
    join
    repeat (AHB_BOUND + 2) ahb_cycle();
    repeat (2) transfer(1'b0, 3'b010, 16'h9004, 32'h0);
    repeat (20) core_cycle();

    $display("XCHECK control outputs known from clk_core edge %0d and clk_ahb edge %0d after the release (bounds %0d and %0d)",
             core_known_at, ahb_known_at, CORE_BOUND, AHB_BOUND);
    $display("XCHECK %0d transfers answered, %0d with ERROR, %0d clk_core edges checked",
             responses, error_responses, core_edges);
    if (core_known_at < 0 || ahb_known_at < 0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples or missing responses", errors);
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
