`timescale 1ns/1ps

module psync_gating_tb;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  localparam logic [1:0] TYPE_SA = 2'b01;
  localparam logic [1:0] TYPE_PA = 2'b10;

  localparam logic [15:0] REG_CTRL      = 16'h9000;
  localparam logic [15:0] REG_STATUS    = 16'h9004;
  localparam logic [15:0] REG_SEARCHES  = 16'h9008;
  localparam logic [15:0] REG_ENERGY    = 16'h900C;
  localparam logic [15:0] REG_PA_RESULT = 16'h9010;
  localparam logic [15:0] REG_SURVIVOR0 = 16'h9020;
  localparam logic [15:0] METRIC_BASE   = 16'h8000;

  localparam logic [31:0] CTRL_RESET = 32'h0000_4800;
  localparam logic [31:0] ALL_BITS   = 32'hFFFF_FFFF;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_NONE  = 2;

  localparam real RESET_NS   = 80.0;
  localparam real AHB_PERIOD = 20.0;

  // cases on the shared table
  localparam int CASES       = 4;
  localparam int LAST_OFFSET = 0;
  localparam int LAST_GROUP  = 1;
  localparam int STRONG      = 2;
  localparam int WEAK        = 3;

  // turnaround reads: the last SA table word and a word of the same bank
  localparam int TABLE_TARGET = 3455;
  localparam int TABLE_OTHER  = 3072;

  logic        clk_core = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ahb_n = 1'b1;
  logic        fft_valid = 1'b0;
  logic        fft_first = 1'b0;
  logic [1:0]  fft_type = 2'b00;
  logic [47:0] fft_data = '0;
  logic        fwd_valid;
  logic        fwd_first;
  logic [1:0]  fwd_type;
  logic [47:0] fwd_data;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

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

  // run settings
  string test_name = "searches";
  string cases_dir = "tests/cases";
  int    seed = 1;
  real   core_period = 10.0;
  real   ahb_start = 1.7;
  real   drive_delay = 1.0;
  int    errors = 0;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [47:0] random_beat();
    return 48'({random_word(), random_word()});
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // clock edges

  real core_edge_time = 0.0;
  real ahb_edge_time = 0.0;

  task automatic core_edge();
    @(posedge clk_core);
    core_edge_time = $realtime;
    #(drive_delay);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) core_edge();
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  function automatic real edge_distance(input real moment, input real first, input real period);
    real phase;
    phase = (moment - first) / period;
    phase = phase - $floor(phase);
    return (phase < 0.5 ? phase : 1.0 - phase) * period;
  endfunction

  // Reset edges are kept 0.4 ns off every clock edge, because an edge that
  // meets a clock edge has no defined order in the simulator.
  function automatic real clear_of_edges(input real moment);
    real result;
    result = moment;
    for (int pass = 0; pass < 6; pass++) begin
      if (edge_distance(result, core_period / 2.0, core_period) < 0.4 ||
          edge_distance(result, ahb_start + AHB_PERIOD / 2.0, AHB_PERIOD) < 0.4) begin
        result = result + 0.9;
      end
    end
    return result;
  endfunction

  // first clk_core rising edge after a moment
  function automatic real core_edge_after(input real moment);
    real first;
    first = core_period / 2.0;
    return first + ($floor((moment - first) / core_period + 1.0e-6) + 1.0) * core_period;
  endfunction

  // result port

  logic [31:0] beats [0:15];
  int          beat_count = 0;
  bit          checking = 1'b0;
  bit          held = 1'b0;
  logic [31:0] held_data = '0;

  always @(posedge clk_core) begin
    if (checking && rst_core_n) begin
      if ($isunknown(res_valid)) begin
        fail("res_valid unknown");
      end
      if (held && (!res_valid || res_data !== held_data)) begin
        fail($sformatf("result beat %h withdrawn or changed before it was taken", held_data));
      end
      if (res_valid && res_ready) begin
        if (beat_count < 16) begin
          beats[beat_count] = res_data;
        end
        beat_count++;
      end
    end
    held = checking && rst_core_n && res_valid && !res_ready;
    held_data = res_data;
  end

  always @(posedge clk_ahb) begin
    if (checking && rst_ahb_n && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("ahb_hreadyout or ahb_hresp unknown");
    end
  end

  // res_ready takes beats up to ready_limit, unless a run drives it itself
  int ready_limit = 9;
  bit ready_manual = 1'b0;

  initial begin
    forever begin
      core_edge();
      if (!ready_manual) begin
        res_ready = beat_count < ready_limit;
      end
    end
  end

  // AHB-Lite master

  int          xfer_resp = RESP_NONE;
  logic [31:0] xfer_rdata = '0;
  real         xfer_accept_time = 0.0;
  bit          seen_hreadyout = 1'b0;
  bit          seen_hresp = 1'b0;
  logic [31:0] seen_hrdata = '0;

  task automatic ahb_edge();
    @(posedge clk_ahb);
    ahb_edge_time = $realtime;
    seen_hreadyout = ahb_hreadyout;
    seen_hresp = ahb_hresp;
    seen_hrdata = ahb_hrdata;
    #(drive_delay);
  endtask

  task automatic master_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = random_word()[15:0];
    ahb_hwrite = random_word()[0];
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata);
    int cycles;
    bit error_started;

    xfer_resp = RESP_NONE;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
    ahb_haddr = address;

    // address phase
    cycles = 0;
    do begin
      ahb_edge();
      cycles++;
    end while (!seen_hreadyout && cycles < 200);
    xfer_accept_time = ahb_edge_time;
    master_idle();
    ahb_hwdata = wdata;
    if (cycles >= 200) begin
      fail($sformatf("transfer to %h never accepted", address));
      return;
    end

    // data phase, ERROR in two cycles
    error_started = 1'b0;
    cycles = 0;
    forever begin
      ahb_edge();
      cycles++;
      if (seen_hreadyout) begin
        if (seen_hresp && !error_started) begin
          fail($sformatf("ERROR response to %h without its first cycle", address));
        end
        if (!seen_hresp && error_started) begin
          fail($sformatf("ERROR response to %h ended as OKAY", address));
        end
        xfer_resp = seen_hresp ? RESP_ERROR : RESP_OKAY;
        xfer_rdata = seen_hrdata;
        break;
      end
      error_started = seen_hresp;
      if (cycles > 40) begin
        fail($sformatf("transfer to %h never completed", address));
        break;
      end
    end
    ahb_hwdata = random_word();
  endtask

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "no response";
    endcase
  endfunction

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, data);
    if (xfer_resp != RESP_OKAY) begin
      fail($sformatf("write of %h to %h got %s", data, address, response_name(xfer_resp)));
    end
  endtask

  task automatic bus_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    ahb_transfer(1'b0, address, 32'h0);
    if (xfer_resp != RESP_OKAY) begin
      fail($sformatf("%s: read of %h got %s", what, address, response_name(xfer_resp)));
    end else if ((xfer_rdata & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, xfer_rdata, address, expected, mask));
    end
  endtask

  // reference vectors, one set for each case

  logic [64:0] case_table [0:4095];
  logic [64:0] other_table [0:4095];
  logic [48:0] load_symbol [0:511];
  logic [32:0] load_results [0:8];
  logic [32:0] load_metric [0:767];
  logic [32:0] load_word [0:0];
  logic [47:0] case_sa [CASES][512];
  logic [47:0] case_pa [CASES][512];
  logic [31:0] case_results [CASES][9];
  logic [31:0] case_metric [CASES][768];
  logic [31:0] case_ctrl [CASES];
  logic [31:0] case_energy [CASES];
  string       case_names [CASES];

  // Every entry starts with its top bit set, so a missing or short file
  // leaves a marker that the count below finds.
  task automatic load_case(input int index);
    string folder;
    int    missing;

    folder = {cases_dir, "/", case_names[index], "/"};
    missing = 0;
    for (int i = 0; i < 4096; i++) other_table[i] = {1'b1, 64'h0};
    $readmemh({folder, "table.hex"}, other_table);
    for (int i = 0; i < 4096; i++) missing += int'(other_table[i][64]);
    if (index == 0) begin
      case_table = other_table;
    end else if (other_table != case_table) begin
      fail($sformatf("case %s does not share the table of case %s", case_names[index], case_names[0]));
    end

    for (int i = 0; i < 512; i++) load_symbol[i] = {1'b1, 48'h0};
    $readmemh({folder, "sa.hex"}, load_symbol);
    for (int i = 0; i < 512; i++) begin
      missing += int'(load_symbol[i][48]);
      case_sa[index][i] = load_symbol[i][47:0];
    end
    for (int i = 0; i < 512; i++) load_symbol[i] = {1'b1, 48'h0};
    $readmemh({folder, "pa.hex"}, load_symbol);
    for (int i = 0; i < 512; i++) begin
      missing += int'(load_symbol[i][48]);
      case_pa[index][i] = load_symbol[i][47:0];
    end

    for (int i = 0; i < 9; i++) load_results[i] = {1'b1, 32'h0};
    $readmemh({folder, "results.hex"}, load_results);
    for (int i = 0; i < 9; i++) begin
      missing += int'(load_results[i][32]);
      case_results[index][i] = load_results[i][31:0];
    end
    for (int i = 0; i < 768; i++) load_metric[i] = {1'b1, 32'h0};
    $readmemh({folder, "metric.hex"}, load_metric);
    for (int i = 0; i < 768; i++) begin
      missing += int'(load_metric[i][32]);
      case_metric[index][i] = load_metric[i][31:0];
    end
    load_word[0] = {1'b1, 32'h0};
    $readmemh({folder, "ctrl.hex"}, load_word);
    missing += int'(load_word[0][32]);
    case_ctrl[index] = load_word[0][31:0];
    load_word[0] = {1'b1, 32'h0};
    $readmemh({folder, "energy.hex"}, load_word);
    missing += int'(load_word[0][32]);
    case_energy[index] = load_word[0][31:0];

    if (missing != 0) begin
      fail($sformatf("case %s: %0d vector lines missing under %s", case_names[index], missing, folder));
    end
  endtask

  task automatic load_cases();
    case_names[LAST_OFFSET] = "last_offset";
    case_names[LAST_GROUP] = "last_group";
    case_names[STRONG] = "strong";
    case_names[WEAK] = "weak";
    for (int index = 0; index < CASES; index++) begin
      load_case(index);
    end
  endtask

  function automatic logic [15:0] table_address(input int word, input int half);
    return 16'((word * 2 + half) * 4);
  endfunction

  // every word that the engine reads
  task automatic load_table();
    for (int word = 0; word < 3708; word++) begin
      if (word >= 3456 && word < 3584) begin
        continue;
      end
      bus_write(table_address(word, 0), case_table[word][31:0]);
      bus_write(table_address(word, 1), case_table[word][63:32]);
    end
    $display("table loaded at %0.0f ns", $realtime);
  endtask

  // FFT stream

  task automatic stream_idle();
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_type = random_word()[1:0];
    fft_data = random_beat();
  endtask

  task automatic send_symbol(input logic [1:0] kind, input int index, input int gap_percent);
    for (int k = 0; k < 512; k++) begin
      while (gap_percent > 0 && random_below(100) < gap_percent) begin
        fft_valid = 1'b0;
        fft_first = 1'b0;
        fft_data = random_beat();
        core_edge();
      end
      fft_valid = 1'b1;
      fft_first = (k == 0);
      fft_type = kind;
      fft_data = kind == TYPE_SA ? case_sa[index][k] : case_pa[index][k];
      core_edge();
    end
    stream_idle();
  endtask

  task automatic send_pair(input int index, input int gap_percent);
    send_symbol(TYPE_SA, index, gap_percent);
    repeat (2 + random_below(20)) core_edge();
    send_symbol(TYPE_PA, index, gap_percent);
  endtask

  // resets

  // both resets from random inputs, so that the run starts from whatever
  // state the design powered up in
  task automatic random_start();
    int cycles;
    cycles = 16 + random_below(64);
    fork
      repeat (cycles) begin
        fft_valid = random_word()[0];
        fft_first = random_word()[0];
        fft_type = random_word()[1:0];
        fft_data = random_beat();
        core_edge();
      end
      repeat (cycles / 2) begin
        ahb_hsel = random_word()[0];
        ahb_htrans = random_word()[1:0];
        ahb_hwrite = random_word()[0];
        ahb_haddr = random_word()[15:0];
        ahb_hwdata = random_word();
        ahb_edge();
      end
    join
    wait_until(clear_of_edges($realtime + 0.1 * random_below(97)));
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    master_idle();
    stream_idle();
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    checking = 1'b1;
    repeat (4) ahb_edge();
  endtask

  // rst_core_n alone for the minimum length, with the engine idle
  task automatic core_reset(input string what);
    wait_until(clear_of_edges($realtime + 0.1 * random_below(97)));
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    beat_count = 0;
    repeat (6) ahb_edge();
    bus_check(REG_CTRL, CTRL_RESET, ALL_BITS, {what, ": CTRL after the core reset"});
    bus_check(REG_STATUS, 32'h0, ALL_BITS, {what, ": STATUS after the core reset"});
    bus_check(REG_SEARCHES, 32'h0, ALL_BITS, {what, ": SEARCHES after the core reset"});
  endtask

  // searches

  task automatic wait_beats(input int count, input string what);
    int waited;
    waited = 0;
    while (beat_count < count && waited < 20000) begin
      core_edge();
      waited++;
    end
    if (beat_count < count) begin
      fail($sformatf("%s: %0d of %0d result beats after %0d cycles", what, beat_count, count, waited));
    end
  endtask

  // one line for each search, naming the first beat that differs
  task automatic check_beats(input int index, input string what);
    int wrong;
    int first;
    if (beat_count != 9) begin
      fail($sformatf("%s: %0d result beats, expected 9", what, beat_count));
    end
    wrong = 0;
    first = 0;
    for (int i = 8; i >= 0; i--) begin
      if (i < beat_count && beats[i] !== case_results[index][i]) begin
        wrong++;
        first = i;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d of 9 result beats differ, beat %0d is %h, expected %h (case %s)", what, wrong,
                     first, beats[first], case_results[index][first], case_names[index]));
    end
  endtask

  // registers that hold the last result, read while the next search may be on its way
  task automatic check_result_registers(input int index, input int searches, input string what);
    bus_check(REG_STATUS, 32'h8, 32'h9, {what, ": STATUS after the search"});
    bus_check(REG_SEARCHES, 32'(searches), ALL_BITS, {what, ": SEARCHES"});
    bus_check(REG_PA_RESULT, case_results[index][0], ALL_BITS, {what, ": PA_RESULT"});
    for (int i = 0; i < 8; i++) begin
      bus_check(REG_SURVIVOR0 + 16'(4 * i), case_results[index][i + 1], ALL_BITS,
                $sformatf("%s: SURVIVOR%0d", what, i));
    end
  endtask

  task automatic check_metric_store(input int index, input string what);
    for (int word = 0; word < 768; word++) begin
      bus_check(METRIC_BASE + 16'(4 * word), case_metric[index][word], ALL_BITS,
                $sformatf("%s: metric store word %0d", what, word));
    end
  endtask

  // once the later symbol is in: busy, both stored, the reciprocals, and the
  // CTRL of the next search, which must not reach this one
  task automatic check_running(input int index, input logic [31:0] next_ctrl, input string what);
    core_cycles(60);
    bus_check(REG_STATUS, 32'h7, 32'hF, {what, ": STATUS while busy"});
    bus_check(REG_ENERGY, case_energy[index], ALL_BITS, {what, ": ENERGY"});
    bus_write(REG_CTRL, next_ctrl);
  endtask

  task automatic run_searches();
    random_start();
    load_table();

    // the first search since power-up, after a core reset
    core_reset("first search");
    bus_write(REG_CTRL, case_ctrl[LAST_OFFSET]);
    beat_count = 0;
    send_pair(LAST_OFFSET, 5);
    check_running(LAST_OFFSET, case_ctrl[LAST_OFFSET], "first search");
    wait_beats(9, "first search");
    check_beats(LAST_OFFSET, "first search");
    check_result_registers(LAST_OFFSET, 1, "first search");
    check_metric_store(LAST_OFFSET, "first search");

    // strong, then weak from the first cycle after the last beat
    bus_write(REG_CTRL, case_ctrl[STRONG]);
    beat_count = 0;
    send_pair(STRONG, 5);
    check_running(STRONG, case_ctrl[WEAK], "strong");
    wait_beats(9, "strong");
    check_beats(STRONG, "strong");
    beat_count = 0;
    fork
      send_pair(WEAK, 0);
      check_result_registers(STRONG, 2, "strong");
    join
    check_running(WEAK, case_ctrl[STRONG], "weak after strong");
    wait_beats(9, "weak after strong");
    check_beats(WEAK, "weak after strong");
    check_result_registers(WEAK, 3, "weak after strong");
    check_metric_store(WEAK, "weak after strong");

    // strong again, a core reset, then weak started by the enable
    beat_count = 0;
    send_pair(STRONG, 5);
    check_running(STRONG, case_ctrl[STRONG], "strong before the core reset");
    wait_beats(9, "strong before the core reset");
    check_beats(STRONG, "strong before the core reset");
    core_reset("weak after the core reset");
    send_pair(WEAK, 5);
    core_cycles(60);
    bus_check(REG_STATUS, 32'h6, ALL_BITS, "weak after the core reset: STATUS with both symbols and no enable");
    if (beat_count != 0) begin
      fail("weak after the core reset: result beats without the enable");
    end
    bus_write(REG_CTRL, case_ctrl[WEAK]);
    check_running(WEAK, case_ctrl[LAST_GROUP], "weak after the core reset");
    wait_beats(9, "weak after the core reset");
    check_beats(WEAK, "weak after the core reset");

    // last_group from the first cycle after the last beat
    beat_count = 0;
    fork
      send_pair(LAST_GROUP, 0);
      check_result_registers(WEAK, 1, "weak after the core reset");
    join
    check_running(LAST_GROUP, case_ctrl[LAST_GROUP], "last_group after weak");
    wait_beats(9, "last_group after weak");
    check_beats(LAST_GROUP, "last_group after weak");
    check_result_registers(LAST_GROUP, 2, "last_group after weak");
    check_metric_store(LAST_GROUP, "last_group after weak");
  endtask

  // One read of a memory at the end of a search. The last beat is taken at
  // the clk_core edge delay cycles after the first clk_core edge that
  // follows the read's address phase.
  int turnaround_trials = 0;

  task automatic turnaround_trial(input int index, input logic [15:0] address, input logic [31:0] expected,
                                  input logic [15:0] other_address, input logic [31:0] other_expected,
                                  input int delay, input string what, output int response);
    real accept;
    real take;
    int  waited;

    turnaround_trials++;
    if (other_expected === expected) begin
      fail($sformatf("%s: the settling read of %h returns the value under test", what, other_address));
    end
    bus_write(REG_CTRL, case_ctrl[index]);
    beat_count = 0;
    ready_limit = 8;
    send_pair(index, 3);
    check_running(index, case_ctrl[index], what);
    wait_beats(8, what);
    waited = 0;
    while (!res_valid && waited < 100) begin
      core_edge();
      waited++;
    end
    if (!res_valid) begin
      fail({what, ": last beat never offered"});
    end

    // the read is taken at the third clk_ahb edge from here
    ready_manual = 1'b1;
    ahb_edge();
    accept = ahb_edge_time + 3.0 * AHB_PERIOD;
    take = core_edge_after(accept) + delay * core_period;
    fork
      begin
        repeat (2) ahb_edge();
        ahb_transfer(1'b0, address, 32'h0);
      end
      begin
        wait_until(take - core_period + drive_delay);
        res_ready = 1'b1;
        wait_until(take + drive_delay);
        res_ready = 1'b0;
      end
    join
    response = xfer_resp;
    if (xfer_accept_time < accept - 0.5 || xfer_accept_time > accept + 0.5) begin
      fail($sformatf("%s: read taken at %0.1f ns, planned at %0.1f ns", what, xfer_accept_time, accept));
    end
    if (response == RESP_OKAY && xfer_rdata !== expected) begin
      fail($sformatf("%s: read of %h with the last beat %0d cycles late gave %h, expected %h", what, address,
                     delay, xfer_rdata, expected));
    end
    if (response == RESP_NONE) begin
      fail($sformatf("%s: read of %h got no response", what, address));
    end
    ready_manual = 1'b0;
    ready_limit = 9;
    core_cycles(4);
    check_beats(index, what);

    // another word of the same memory, so that the next read cannot pass on stale data
    bus_check(other_address, other_expected, ALL_BITS, {what, ": settling read"});
  endtask

  // Steps the last beat one cycle at a time until a read one cycle later is
  // refused. The read just before that is in the first cycle in which the
  // memory is open to the bus again.
  int rotation [3] = '{STRONG, LAST_OFFSET, LAST_GROUP};

  task automatic turnaround(input int target, input string name);
    int          okay_at [int];
    int          delay;
    int          response;
    int          index;
    logic [15:0] address;
    logic [31:0] expected;
    logic [15:0] other_address;
    logic [31:0] other_expected;
    int          boundary;

    delay = 1;
    boundary = -100;
    for (int step = 0; step < 10 && boundary == -100; step++) begin
      index = rotation[turnaround_trials % 3];
      if (target == 2) begin
        address = table_address(TABLE_TARGET, 0);
        expected = case_table[TABLE_TARGET][31:0];
        other_address = table_address(TABLE_OTHER, 0);
        other_expected = case_table[TABLE_OTHER][31:0];
      end else begin
        address = METRIC_BASE + 16'(target == 0 ? 0 : 4 * 767);
        expected = case_metric[index][target == 0 ? 0 : 767];
        other_address = METRIC_BASE + 16'(4 * case_results[index][1][25:16]);
        other_expected = case_metric[index][case_results[index][1][25:16]];
      end
      turnaround_trial(index, address, expected, other_address, other_expected, delay,
                       $sformatf("%s, case %s, last beat %0d cycles late", name, case_names[index], delay),
                       response);
      $display("%s: case %s, last beat %0d cycles after the address phase, %s", name, case_names[index], delay,
               response_name(response));
      okay_at[delay] = response == RESP_OKAY;
      if (okay_at.exists(delay) && okay_at.exists(delay + 1) && okay_at[delay] && !okay_at[delay + 1]) begin
        boundary = delay;
      end else if (okay_at.exists(delay - 1) && okay_at[delay - 1] && !okay_at[delay]) begin
        boundary = delay - 1;
      end else if (response == RESP_OKAY) begin
        delay++;
      end else if (response == RESP_ERROR) begin
        delay--;
      end else begin
        break;
      end
    end
    if (boundary == -100) begin
      fail({name, ": no read was found both refused a cycle later and served"});
    end else begin
      $display("%s: the read served in the first cycle has the last beat %0d cycles after its address phase",
               name, boundary);
    end
  endtask

  task automatic run_turnaround();
    random_start();
    load_table();
    turnaround(0, "metric store word 0");
    turnaround(1, "metric store word 767");
    turnaround(2, $sformatf("table word %0d", TABLE_TARGET));
    $display("turnaround: %0d searches", turnaround_trials);
  endtask

  // top level

  initial begin
    real phases [8];
    phases = '{1.7, 2.3, 7.1, 8.3, 1.9, 7.9, 2.9, 8.7};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    ahb_start = phases[seed % 8] * core_period / 10.0;
    drive_delay = core_period / 10.0;
    $display("psync_gating_tb: test %s, seed %0d, clk_core %0.3f ns, clk_ahb %0.1f ns from %0.2f ns",
             test_name, seed, core_period, AHB_PERIOD, ahb_start);

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(ahb_start);
        forever begin
          #(AHB_PERIOD / 2.0);
          clk_ahb = ~clk_ahb;
        end
      end
    join_none

    load_cases();
    case (test_name)
      "searches":   run_searches();
      "turnaround": run_turnaround();
      default:      fail({"unknown test ", test_name});
    endcase

    core_cycles(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(10_000_000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
