// Self-checking top-level testbench that plays a case folder against the palette encoder.
`timescale 1ns / 1ps

// Cases are read from the project root unless the build names another folder
`ifndef CASE_FOLDER
`define CASE_FOLDER "tests/cases/"
`endif

module ellsworth_plt_tb;

  // STIMULUS OPERATIONS
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_APB_WRITE = 8'h02;
  localparam logic [7:0] OP_APB_READ = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_APB_RESET = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_EC_HOLD = 8'h08;
  localparam logic [7:0] OP_COST_HOLD = 8'h09;
  localparam logic [7:0] OP_CORE_RESET_HOLD = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET_RELEASE = 8'h0B;
  localparam logic [7:0] OP_READ_CORE_RESET = 8'h0C;
  localparam logic [7:0] OP_WRITE_CORE_RESET = 8'h0D;
  localparam logic [7:0] OP_READ_RESET_PULSE = 8'h0E;
  localparam logic [7:0] OP_AFTER_OPEN = 8'h0F;

  // LIMITS
  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int EC_DEPTH = 1 << 18;
  localparam int COST_DEPTH = 1 << 14;
  localparam int SEGMENTS = 16;
  localparam int MEASURE_DEPTH = 1 << 12;
  localparam int POWER_ON_CYCLES = 40;
  localparam int HOLD_SETTLE_CYCLES = 40;
  localparam int BEAT_TIMEOUT = 30000;
  localparam int DRAIN_TIMEOUT = 30000;
  localparam int APB_TIMEOUT = 2000;
  localparam int QUIET_CYCLES = 2000;
  localparam int MESSAGES_PER_CHECK = 3;
  localparam int ERROR_LIMIT = 100;
  localparam int RECORD_DEPTH = COST_DEPTH;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h01C;

  // Two synchronizer flops and the port register: a reset must show at the ports from
  // its fourth sample on, and an access may meet it in the three before.
  localparam int RESET_SETTLE = 4;

  // The APB clock runs 0.08% slow against its 5 ns so that its phase to clk walks.
  localparam real PCLK_HALF_NS = 2.502;
  localparam real PCLK_OFFSET_NS = 1.3;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [95:0] pix_data = '0;
  logic pix_first = 1'b0;
  logic pix_cu_size = 1'b0;
  logic [5:0] pix_qp = '0;
  logic pix_slice_start = 1'b0;
  logic ec_valid;
  logic ec_ready = 1'b0;
  logic [63:0] ec_data;
  logic ec_last;
  logic cost_valid;
  logic cost_ready = 1'b0;
  logic [31:0] cost_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ellsworth_plt dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_cu_size(pix_cu_size),
    .pix_qp(pix_qp),
    .pix_slice_start(pix_slice_start),
    .ec_valid(ec_valid),
    .ec_ready(ec_ready),
    .ec_data(ec_data),
    .ec_last(ec_last),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data(cost_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  real clk_half_ns = 0.5;
  real clk_quarter_ns = 0.25;
  real pclk_quarter_ns = 1.251;
  int unsigned seed = 1;
  int unsigned ec_stall = 0;
  int unsigned cost_stall = 0;
  int unsigned pix_gap = 0;

  // In test mode the register domain runs on clk, so APB is driven on clk edges and pclk runs unused.
  logic apb_clock;

  assign apb_clock = test_mode ? clk : pclk;

  // CASE DATA
  logic [31:0] sizes [0:2];
  logic [127:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [71:0] expect_ec [0:EC_DEPTH-1];
  logic [39:0] expect_cost [0:COST_DEPTH-1];
  int stimulus_count = 0;
  int ec_count = 0;
  int cost_count = 0;
  int ec_first [0:SEGMENTS-1];
  int ec_total [0:SEGMENTS-1];
  int cost_first [0:SEGMENTS-1];
  int cost_total [0:SEGMENTS-1];
  int segment_count = 1;

  // Palette size of every expected record, from its header, for the STATUS checks
  logic [5:0] record_palette_size [0:RECORD_DEPTH-1];
  int record_first [0:SEGMENTS-1];
  int records_loaded = 0;

  // PROGRESS
  longint cycle = 0;
  int stimulus_segment = 0;
  int receive_segment = 0;
  int ec_received [0:SEGMENTS-1];
  int cost_received [0:SEGMENTS-1];
  int records_total [0:SEGMENTS-1];
  int records_in_segment [0:SEGMENTS-1];
  int cus_completed [0:SEGMENTS-1];
  bit cu_open = 1'b0;
  bit waiting_for_start = 1'b1;
  int beats_left = 0;
  int beats_accepted = 0;
  int opening_beats = 0;
  int trailers_received = 0;
  int headers_received = 0;
  int headers_coded = 0;
  int ec_beats_received = 0;
  int costs_received = 0;
  int apb_accesses = 0;
  longint measure_cycle [0:MEASURE_DEPTH-1];
  int measure_count = 0;
  bit cu_measured [0:MEASURE_DEPTH-1];
  int cus_framed = 0;
  longint open_cycle = 0;
  longint header_cycle [0:MEASURE_DEPTH-1];
  int header_count = 0;
  bit beat_presented = 1'b0;
  bit record_start = 1'b1;
  bit quiet_phase = 1'b0;
  bit bench_done = 1'b0;
  longint watchdog_cycles = 0;

  // OUTPUT READY CONTROL
  int ec_hold_cycles = 0;
  int cost_hold_cycles = 0;
  logic [31:0] ec_random = 32'h1;
  logic [31:0] cost_random = 32'h1;
  logic [31:0] pix_random = 32'h1;

  // PORT MONITOR STATE
  int core_low_samples = 0;
  int core_high_samples = 0;
  int core_last_low = 0;
  bit core_reset_seen = 1'b0;
  int apb_low_samples = 0;
  bit apb_reset_seen = 1'b0;
  logic previous_ec_valid = 1'b0;
  logic previous_ec_ready = 1'b0;
  logic [63:0] previous_ec_data = '0;
  logic previous_ec_last = 1'b0;
  logic previous_cost_valid = 1'b0;
  logic previous_cost_ready = 1'b0;
  logic [31:0] previous_cost_data = '0;

  // FAILURES
  localparam int CHECKS = 32;
  int error_count = 0;
  int checks_failed = 0;
  string failed_check [0:CHECKS-1];
  int failed_count [0:CHECKS-1];

  // CLOCKS
  initial begin
    real period_ns;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
      clk_quarter_ns = period_ns / 4.0;
    end
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk_quarter_ns = PCLK_HALF_NS / 2.0;
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF_NS);
    end
  end

  function automatic real apb_quarter_ns();
    return test_mode ? clk_quarter_ns : pclk_quarter_ns;
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] start_random(input int unsigned base, input int unsigned stream);
    logic [31:0] value;
    value = 32'(base) * 32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 32'h2545_F491;
    if (value == 32'h0) begin
      value = 32'h1;
    end
    return next_random(value);
  endfunction

  // FAILURE REPORTING
  function automatic void fail(input string check, input string detail);
    int slot;
    error_count = error_count + 1;
    slot = 0;
    while (slot < checks_failed && failed_check[slot] != check) begin
      slot = slot + 1;
    end
    if (slot == checks_failed && slot < CHECKS) begin
      failed_check[slot] = check;
      failed_count[slot] = 0;
      checks_failed = checks_failed + 1;
    end
    if (slot < CHECKS) begin
      failed_count[slot] = failed_count[slot] + 1;
    end
    if (slot >= CHECKS || failed_count[slot] <= MESSAGES_PER_CHECK) begin
      $display("ERROR check %s %s (cycle %0d, %0.2f ns)", check, detail, cycle, $realtime);
    end
  endfunction

  task automatic finish_run();
    longint interval;
    int framed;
    string gaps;
    if (bench_done) begin
      return;
    end
    bench_done = 1'b1;
    $display("SUMMARY test %s: %0d stimulus lines, %0d segments, %0d clk cycles", test_name, stimulus_count,
             segment_count, cycle);
    framed = 0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      framed = framed + cus_completed[segment];
    end
    $display("SUMMARY pix: %0d beats accepted, %0d with pix_first, %0d CUs framed", beats_accepted, opening_beats,
             framed);
    $display("SUMMARY ec: %0d beats, %0d headers (%0d palette-coded), %0d trailers", ec_beats_received,
             headers_received, headers_coded, trailers_received);
    $display("SUMMARY cost: %0d beats; apb: %0d accesses", costs_received, apb_accesses);
    if (measure_count >= 2) begin
      interval = 0;
      for (int index = 1; index < measure_count; index++) begin
        if (measure_cycle[index] - measure_cycle[index-1] > interval) begin
          interval = measure_cycle[index] - measure_cycle[index-1];
        end
      end
      $display("SUMMARY %0d measured opening beats, largest gap %0d cycles, mean gap %0d cycles", measure_count,
               interval, (measure_cycle[measure_count-1] - measure_cycle[0]) / (measure_count - 1));
    end

    // CU interval from record headers
    // A header leaves when its CU enters the run stage, so in steady state the gap between two headers is the
    // time the slowest stage spent on the later CU. Opening beats are taken early into the ingest register
    // and their gaps swing by several hundred cycles around the same mean.
    if (header_count >= 2) begin
      interval = 0;
      for (int index = 1; index < header_count; index++) begin
        if (header_cycle[index] - header_cycle[index-1] > interval) begin
          interval = header_cycle[index] - header_cycle[index-1];
        end
      end
      $display("SUMMARY %0d measured headers, largest gap %0d cycles, mean gap %0d cycles", header_count, interval,
               (header_cycle[header_count-1] - header_cycle[0]) / (header_count - 1));
      gaps = "";
      for (int index = 1; index < header_count; index++) begin
        gaps = {gaps, $sformatf(" %0d", header_cycle[index] - header_cycle[index-1])};
      end
      $display("SUMMARY gaps between measured headers, in order:%s", gaps);

      // Only a run at full rate on every link measures the interval
      if (ec_stall == 0 && cost_stall == 0 && pix_gap == 0) begin
        $display("FIGURE cu_interval_cycles %0d", interval);
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      for (int slot = 0; slot < checks_failed; slot++) begin
        $display("FAILED check %s: %0d times", failed_check[slot], failed_count[slot]);
      end
      $display("BENCH FAIL");
    end
    $finish;

    // The calling process would run on after $finish until its next wait
    #(1.0);
  endtask

  // CASE LOADING
  task automatic load_case();
    string folder;
    int segment;
    int last_segment;
    folder = {`CASE_FOLDER, test_name, "/"};
    sizes[0] = '0;
    sizes[1] = '0;
    sizes[2] = '0;
    $readmemh({folder, "sizes.hex"}, sizes, 0, 2);
    stimulus_count = int'(sizes[0]);
    ec_count = int'(sizes[1]);
    cost_count = int'(sizes[2]);
    if (stimulus_count <= 0 || stimulus_count > STIMULUS_DEPTH || ec_count < 0 || ec_count > EC_DEPTH
        || cost_count < 0 || cost_count > COST_DEPTH) begin
      fail("case_files", $sformatf("sizes.hex of %s gives %0d stimulus, %0d ec, %0d cost lines", folder,
                                   stimulus_count, ec_count, cost_count));
      finish_run();
    end
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, stimulus_count - 1);
    if (ec_count > 0) begin
      $readmemh({folder, "expect_ec.hex"}, expect_ec, 0, ec_count - 1);
    end
    if (cost_count > 0) begin
      $readmemh({folder, "expect_cost.hex"}, expect_cost, 0, cost_count - 1);
    end

    // Segments
    for (int index = 0; index < SEGMENTS; index++) begin
      ec_first[index] = 0;
      ec_total[index] = 0;
      cost_first[index] = 0;
      cost_total[index] = 0;
      ec_received[index] = 0;
      cost_received[index] = 0;
      records_total[index] = 0;
      record_first[index] = 0;
      records_in_segment[index] = 0;
      cus_completed[index] = 0;
    end
    segment_count = 1;
    for (int line = 0; line < stimulus_count; line++) begin
      if (stimulus[line][127:120] == OP_CORE_RESET || stimulus[line][127:120] == OP_CORE_RESET_HOLD
          || stimulus[line][127:120] == OP_READ_CORE_RESET || stimulus[line][127:120] == OP_WRITE_CORE_RESET
          || stimulus[line][127:120] == OP_READ_RESET_PULSE) begin
        segment_count = segment_count + 1;
      end
      if ($isunknown(stimulus[line]) || stimulus[line][127:120] == 8'h00
          || stimulus[line][127:120] > OP_AFTER_OPEN) begin
        fail("case_files", $sformatf("stimulus line %0d holds %h", line + 1, stimulus[line]));
      end
    end
    if (segment_count > SEGMENTS) begin
      fail("case_files", $sformatf("%0d segments, at most %0d", segment_count, SEGMENTS));
    end
    last_segment = 0;
    for (int line = 0; line < ec_count; line++) begin
      segment = int'(expect_ec[line][71:68]);
      if ($isunknown(expect_ec[line]) || segment < last_segment || segment >= segment_count) begin
        fail("case_files", $sformatf("expect_ec line %0d holds %h", line + 1, expect_ec[line]));
      end
      else begin
        if (ec_total[segment] == 0) begin
          ec_first[segment] = line;
        end
        if (line == 0 || expect_ec[line - 1][64]) begin
          if (records_total[segment] == 0) begin
            record_first[segment] = records_loaded;
          end
          if (records_loaded < RECORD_DEPTH) begin
            record_palette_size[records_loaded] = expect_ec[line][18:13];
          end
          records_loaded = records_loaded + 1;
        end
        ec_total[segment] = ec_total[segment] + 1;
        if (expect_ec[line][64]) begin
          records_total[segment] = records_total[segment] + 1;
        end
        last_segment = segment;
      end
    end
    if (records_loaded > RECORD_DEPTH) begin
      fail("case_files", $sformatf("expect_ec holds %0d records, at most %0d", records_loaded, RECORD_DEPTH));
    end
    last_segment = 0;
    for (int line = 0; line < cost_count; line++) begin
      segment = int'(expect_cost[line][39:36]);
      if ($isunknown(expect_cost[line]) || segment < last_segment || segment >= segment_count) begin
        fail("case_files", $sformatf("expect_cost line %0d holds %h", line + 1, expect_cost[line]));
      end
      else begin
        if (cost_total[segment] == 0) begin
          cost_first[segment] = line;
        end
        cost_total[segment] = cost_total[segment] + 1;
        last_segment = segment;
      end
    end
    if (error_count > 0) begin
      finish_run();
    end
  endtask

  // Generous bound on the whole run, from the operations it plays
  function automatic longint run_budget();
    longint budget;
    logic [7:0] operation;
    budget = 200000;
    for (int line = 0; line < stimulus_count; line++) begin
      operation = stimulus[line][127:120];
      case (operation)
        OP_BEAT: budget = budget + 20;
        OP_APB_WRITE, OP_APB_READ: budget = budget + 200;
        OP_APB_RESET: budget = budget + 10 * longint'(stimulus[line][31:0]) + 200;
        OP_READ_CORE_RESET: budget = budget + longint'(stimulus[line][111:96]) + 200;
        OP_WRITE_CORE_RESET, OP_READ_RESET_PULSE: budget = budget + 300;
        OP_DRAIN: budget = budget + 10000;
        default: budget = budget + longint'(stimulus[line][31:0]) + 50;
      endcase
    end
    return budget;
  endfunction

  // OUTPUT READY
  task automatic drive_output_ready();
    if (quiet_phase) begin
      ec_ready = 1'b1;
      cost_ready = 1'b1;
      return;
    end
    ec_random = next_random(ec_random);
    cost_random = next_random(cost_random);
    if (ec_hold_cycles > 0) begin
      ec_ready = 1'b0;
      ec_hold_cycles = ec_hold_cycles - 1;
    end
    else begin
      ec_ready = (ec_random % 100) >= ec_stall;
    end
    if (cost_hold_cycles > 0) begin
      cost_ready = 1'b0;
      cost_hold_cycles = cost_hold_cycles - 1;
    end
    else begin
      cost_ready = (cost_random % 100) >= cost_stall;
    end
  endtask

  // EC BEAT CHECK
  task automatic check_ec_beat();
    int segment;
    int beat;
    logic [71:0] expected;
    segment = receive_segment;
    beat = ec_received[segment];
    ec_beats_received = ec_beats_received + 1;
    if (ec_last === 1'b1) begin
      trailers_received = trailers_received + 1;
    end
    if (record_start && ec_data[63:60] == 4'd1) begin
      if (segment_count == 1 && headers_received < MEASURE_DEPTH && cu_measured[headers_received]) begin
        header_cycle[header_count] = cycle;
        header_count = header_count + 1;
      end
      headers_received = headers_received + 1;
    end
    if (record_start && ec_data[63:60] == 4'd1 && ec_data[8] == 1'b1) begin
      headers_coded = headers_coded + 1;
    end
    record_start = ec_last === 1'b1;
    if (beat >= ec_total[segment]) begin
      fail("ec_extra_beat", $sformatf("segment %0d beat %0d: got %h last %b after %0d expected beats", segment,
                                      beat, ec_data, ec_last, ec_total[segment]));
    end
    else begin
      expected = expect_ec[ec_first[segment] + beat];
      if (ec_data !== expected[63:0]) begin
        fail("ec_data_mismatch", $sformatf("segment %0d beat %0d: got %h expected %h", segment, beat, ec_data,
                                           expected[63:0]));
      end
      if (ec_last !== expected[64]) begin
        fail("ec_last_mismatch", $sformatf("segment %0d beat %0d: got %b expected %b (data %h)", segment, beat,
                                           ec_last, expected[64], ec_data));
      end
    end
    ec_received[segment] = beat + 1;
    if (ec_last === 1'b1) begin
      records_in_segment[segment] = records_in_segment[segment] + 1;
    end
  endtask

  // COST BEAT CHECK
  task automatic check_cost_beat();
    int segment;
    int beat;
    logic [39:0] expected;
    segment = receive_segment;
    beat = cost_received[segment];
    costs_received = costs_received + 1;
    if (beat >= cost_total[segment]) begin
      fail("cost_extra_beat", $sformatf("segment %0d beat %0d: got %h after %0d expected beats", segment, beat,
                                        cost_data, cost_total[segment]));
    end
    else begin
      expected = expect_cost[cost_first[segment] + beat];
      if (cost_data !== expected[31:0]) begin
        fail("cost_data_mismatch", $sformatf("segment %0d beat %0d: got %h expected %h", segment, beat,
                                             cost_data, expected[31:0]));
      end
    end
    cost_received[segment] = beat + 1;
  endtask

  // CORE PORT CHECKS
  task automatic sample_core_ports();
    bit settled_low;
    bit first_cycles;
    bit stable_window;

    // Reset history
    if (rst_n === 1'b0) begin
      core_low_samples = core_low_samples + 1;
      core_high_samples = 0;
    end
    else begin
      if (core_low_samples > 0) begin
        core_last_low = core_low_samples;
      end
      core_low_samples = 0;
      core_high_samples = core_high_samples + 1;
    end
    settled_low = core_low_samples >= RESET_SETTLE;
    if (settled_low) begin
      core_reset_seen = 1'b1;
    end
    if (!core_reset_seen) begin
      return;
    end

    // Unknown control outputs
    if ($isunknown(pix_ready)) begin
      fail("control_output_unknown", "pix_ready is X or Z");
    end
    if ($isunknown(ec_valid)) begin
      fail("control_output_unknown", "ec_valid is X or Z");
    end
    if ($isunknown(ec_last)) begin
      fail("control_output_unknown", "ec_last is X or Z");
    end
    if ($isunknown(cost_valid)) begin
      fail("control_output_unknown", "cost_valid is X or Z");
    end

    // Quiet ports in reset
    if (settled_low) begin
      if (pix_ready !== 1'b0) begin
        fail("pix_ready_in_reset", $sformatf("pix_ready %b with rst_n low for %0d cycles", pix_ready,
                                             core_low_samples));
      end
      if (ec_valid !== 1'b0) begin
        fail("ec_valid_in_reset", $sformatf("ec_valid %b with rst_n low for %0d cycles", ec_valid,
                                            core_low_samples));
      end
      if (cost_valid !== 1'b0) begin
        fail("cost_valid_in_reset", $sformatf("cost_valid %b with rst_n low for %0d cycles", cost_valid,
                                              core_low_samples));
      end
    end
    first_cycles = core_high_samples >= 1 && core_high_samples <= 2 && core_last_low >= RESET_SETTLE;
    if (first_cycles && pix_ready !== 1'b0) begin
      fail("pix_ready_after_reset", $sformatf("pix_ready %b in cycle %0d after rst_n rose", pix_ready,
                                              core_high_samples - 1));
    end

    // Held beats stay until taken
    stable_window = core_high_samples > RESET_SETTLE;
    if (stable_window && previous_ec_valid === 1'b1 && previous_ec_ready !== 1'b1) begin
      if (ec_valid !== 1'b1) begin
        fail("ec_valid_dropped", $sformatf("ec_valid fell before the beat %h was taken", previous_ec_data));
      end
      else if (ec_data !== previous_ec_data || ec_last !== previous_ec_last) begin
        fail("ec_data_unstable", $sformatf("ec_data %h last %b changed to %h last %b while not taken",
                                           previous_ec_data, previous_ec_last, ec_data, ec_last));
      end
    end
    if (stable_window && previous_cost_valid === 1'b1 && previous_cost_ready !== 1'b1) begin
      if (cost_valid !== 1'b1) begin
        fail("cost_valid_dropped", $sformatf("cost_valid fell before the beat %h was taken", previous_cost_data));
      end
      else if (cost_data !== previous_cost_data) begin
        fail("cost_data_unstable", $sformatf("cost_data %h changed to %h while not taken", previous_cost_data,
                                             cost_data));
      end
    end

    // Transfers
    if (ec_valid === 1'b1 && ec_ready === 1'b1) begin
      check_ec_beat();
    end
    if (cost_valid === 1'b1 && cost_ready === 1'b1) begin
      check_cost_beat();
    end

    // Nothing after the last expected beat
    if (quiet_phase && ec_valid === 1'b1 && ec_received[receive_segment] >= ec_total[receive_segment]) begin
      fail("ec_extra_beat", $sformatf("segment %0d: ec_valid with data %h after every expected beat",
                                      receive_segment, ec_data));
    end
    if (quiet_phase && cost_valid === 1'b1 && cost_received[receive_segment] >= cost_total[receive_segment]) begin
      fail("cost_extra_beat", $sformatf("segment %0d: cost_valid with data %h after every expected beat",
                                        receive_segment, cost_data));
    end

    previous_ec_valid = ec_valid;
    previous_ec_ready = ec_ready;
    previous_ec_data = ec_data;
    previous_ec_last = ec_last;
    previous_cost_valid = cost_valid;
    previous_cost_ready = cost_ready;
    previous_cost_data = cost_data;
  endtask

  // CORE PORT MONITOR
  // Inputs change at the falling edge and every port is sampled a quarter period later.
  initial begin
    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      drive_output_ready();
      #(clk_quarter_ns);
      sample_core_ports();
      if (error_count >= ERROR_LIMIT) begin
        $display("ERROR %0d failures, run stopped", error_count);
        finish_run();
      end
    end
  end

  // APB PORT MONITOR
  initial begin
    forever begin
      @(negedge apb_clock);
      #(apb_quarter_ns());
      if (presetn === 1'b0) begin
        apb_low_samples = apb_low_samples + 1;
      end
      else begin
        apb_low_samples = 0;
      end
      if (apb_low_samples >= RESET_SETTLE) begin
        apb_reset_seen = 1'b1;
      end
      if (apb_reset_seen && $isunknown(apb_ready)) begin
        fail("control_output_unknown", "apb_ready is X or Z");
      end
      if (apb_reset_seen && $isunknown(apb_slverr)) begin
        fail("control_output_unknown", "apb_slverr is X or Z");
      end
      if (apb_low_samples >= RESET_SETTLE && apb_ready !== 1'b0) begin
        fail("apb_ready_in_reset", $sformatf("apb_ready %b with presetn low for %0d APB clock cycles", apb_ready,
                                             apb_low_samples));
      end
    end
  end

  // WATCHDOG
  initial begin
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) begin
      @(negedge clk);
    end
    fail("watchdog", $sformatf("run still going after %0d cycles, at stimulus segment %0d", cycle,
                               stimulus_segment));
    finish_run();
  end

  // PIXEL BEATS
  task automatic present_beat(input int line);
    logic [127:0] word;
    word = stimulus[line];
    pix_valid = 1'b1;
    pix_data = word[95:0];
    pix_qp = word[101:96];
    pix_slice_start = word[102];
    pix_cu_size = word[103];
    pix_first = word[104];
    beat_presented = 1'b1;
  endtask

  // CU framing, to know which records a drain waits for
  function automatic void frame_beat(input bit first, input bit slice_start, input bit size32, input bit measure);
    if (!cu_open && waiting_for_start && !(first && slice_start)) begin
      return;
    end
    if (!cu_open) begin
      if (cus_framed < MEASURE_DEPTH) begin
        cu_measured[cus_framed] = measure;
      end
      cus_framed = cus_framed + 1;
      open_cycle = cycle;
      cu_open = 1'b1;
      waiting_for_start = 1'b0;
      beats_left = size32 ? 256 : 64;
    end
    beats_left = beats_left - 1;
    if (beats_left == 0) begin
      cu_open = 1'b0;
      cus_completed[stimulus_segment] = cus_completed[stimulus_segment] + 1;
    end
  endfunction

  task automatic play_beat(input int line);
    int waited;
    if (!beat_presented) begin
      pix_random = next_random(pix_random);
      while ((pix_random % 100) < pix_gap) begin
        @(negedge clk);
        pix_random = next_random(pix_random);
      end
      present_beat(line);
    end
    beat_presented = 1'b0;
    waited = 0;
    forever begin
      #(clk_quarter_ns);
      if (pix_ready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited >= BEAT_TIMEOUT) begin
        fail("beat_timeout", $sformatf("stimulus line %0d not taken in %0d cycles", line + 1, waited));
        finish_run();
      end
      @(negedge clk);
    end
    beats_accepted = beats_accepted + 1;
    if (stimulus[line][104]) begin
      opening_beats = opening_beats + 1;
    end
    frame_beat(stimulus[line][104], stimulus[line][102], stimulus[line][103], stimulus[line][105]);
    if (stimulus[line][105] && measure_count < MEASURE_DEPTH) begin
      measure_cycle[measure_count] = cycle;
      measure_count = measure_count + 1;
    end
    @(negedge clk);
    pix_valid = 1'b0;
  endtask

  // APB TRANSFERS
  // Starts with a setup phase at the current APB clock falling edge when aligned, else at the next one.
  // With reset_in_access, rst_n falls in the first access cycle, where a status read must still be waiting.
  task automatic play_apb(input int line, input bit aligned, input bit reset_in_access);
    logic [127:0] word;
    bit is_write;
    logic [11:0] address;
    logic [31:0] mask;
    int waited;
    int records_before;
    bit across_reset;
    bit either_outcome;
    bit settled_reset;
    word = stimulus[line];
    is_write = word[127:120] == OP_APB_WRITE || word[127:120] == OP_WRITE_CORE_RESET;
    across_reset = word[127:120] == OP_READ_RESET_PULSE;
    either_outcome = across_reset && word[45];
    address = word[43:32];
    mask = word[95:64];
    if (!aligned) begin
      @(negedge apb_clock);
    end
    records_before = records_in_segment[stimulus_segment];
    settled_reset = core_low_samples >= HOLD_SETTLE_CYCLES;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = is_write;
    apb_addr = address;
    apb_wdata = is_write ? word[31:0] : 32'h0;
    @(negedge apb_clock);
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      #(apb_quarter_ns());
      if (reset_in_access && waited == 0) begin
        if (apb_ready !== 1'b0) begin
          fail("status_read_not_waiting", $sformatf("stimulus line %0d: read of 0x%03h ready %b in access cycle 1",
                                                    line + 1, address, apb_ready));
        end
        start_core_reset();
      end
      if (apb_ready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited >= APB_TIMEOUT) begin
        fail("apb_timeout", $sformatf("stimulus line %0d: %s of 0x%03h has no apb_ready in %0d APB clock cycles",
                                      line + 1, is_write ? "write" : "read", address, waited));
        finish_run();
      end
      @(negedge apb_clock);
    end
    apb_accesses = apb_accesses + 1;
    if (settled_reset && !is_write && (address == ADDRESS_STATUS || address == ADDRESS_ERRORS) && waited > 0) begin
      fail("status_read_in_reset_waits", $sformatf("stimulus line %0d: read of 0x%03h in reset waited %0d cycles",
                                                   line + 1, address, waited));
    end
    if (either_outcome) begin
      check_either_outcome(line, address, mask, word[31:0]);
    end
    else if (apb_slverr !== word[44]) begin
      fail("apb_slverr_mismatch", $sformatf("stimulus line %0d: %s of 0x%03h gave slverr %b expected %b",
                                            line + 1, is_write ? "write" : "read", address, apb_slverr,
                                            word[44]));
    end
    if (!either_outcome && !is_write && (apb_rdata & mask) !== (word[31:0] & mask)) begin
      fail("apb_read_mismatch", $sformatf("stimulus line %0d: read of 0x%03h gave %h expected %h mask %h",
                                          line + 1, address, apb_rdata, word[31:0], mask));
    end
    if (!is_write && address == ADDRESS_STATUS && apb_slverr === 1'b0 && !across_reset) begin
      check_status(line, records_before, word[112]);
    end
    @(negedge apb_clock);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // STATUS FIELDS
  // A read in flight counts between the trailers seen before and after its transfer. Every STATUS read
  // must give the palette size of the last record that its records field counts.
  task automatic check_status(input int line, input int records_before, input bit in_flight);
    int segment;
    int records;
    logic [5:0] expected;
    segment = stimulus_segment;
    records = int'(apb_rdata[15:0]);
    if (in_flight && (records < records_before || records > records_in_segment[segment])) begin
      fail("status_records_range", $sformatf("stimulus line %0d: STATUS counts %0d records, %0d to %0d seen",
                                             line + 1, records, records_before, records_in_segment[segment]));
    end
    if (records > records_total[segment]) begin
      fail("status_records_range", $sformatf("stimulus line %0d: STATUS counts %0d records of %0d in segment %0d",
                                             line + 1, records, records_total[segment], segment));
    end
    else begin
      expected = records == 0 ? 6'd0 : record_palette_size[record_first[segment] + records - 1];
      if (apb_rdata[22:17] !== expected) begin
        fail("status_palette_size", $sformatf("stimulus line %0d: STATUS gives K %0d with %0d records, expected %0d",
                                              line + 1, apb_rdata[22:17], records, expected));
      end
    end
  endtask

  // A read that meets a core reset may be refused with data 0, or complete with the values from before it.
  task automatic check_either_outcome(input int line, input logic [11:0] address, input logic [31:0] mask,
                                      input logic [31:0] expected);
    if (apb_slverr === 1'b1 && apb_rdata === 32'd0) begin
      return;
    end
    if (apb_slverr === 1'b0 && (apb_rdata & mask) === (expected & mask)) begin
      return;
    end
    fail("read_across_reset", $sformatf("stimulus line %0d: read of 0x%03h gave slverr %b data %h, not slverr or %h",
                                        line + 1, address, apb_slverr, apb_rdata, expected));
  endtask

  function automatic bit next_is(input int line, input logic [7:0] operation);
    if (line >= stimulus_count) begin
      return 1'b0;
    end
    return stimulus[line][127:120] == operation;
  endfunction

  function automatic bit next_is_apb(input int line);
    return next_is(line, OP_APB_WRITE) || next_is(line, OP_APB_READ);
  endfunction

  // CORE RESET
  task automatic start_core_reset();
    rst_n = 1'b0;
    stimulus_segment = stimulus_segment + 1;
    cu_open = 1'b0;
    waiting_for_start = 1'b1;
  endtask

  // Once the reset has settled, a following beat is offered two cycles before the release and held across it.
  task automatic release_core_reset(input int next_line);
    if (next_is(next_line, OP_BEAT) && core_low_samples >= RESET_SETTLE) begin
      present_beat(next_line);
      repeat (2) @(negedge clk);
    end
    rst_n = 1'b1;
    receive_segment = stimulus_segment;
    record_start = 1'b1;
  endtask

  // RESET AGAINST AN ACCESS
  // The operation starts at a falling edge of the register clock and drives the access's setup phase two
  // cycles later, so that rst_n can fall before the setup phase is sampled. The fall is placed at an offset
  // from the edge that samples the setup phase (anchor 0) or the next one (anchor 1), after a number of
  // rising clk edges. Offsets are given for pclk and scaled to the register clock in test mode, while a
  // pulse keeps its length. A length of 0 leaves the reset held.
  task automatic time_core_reset(input int anchor, input int clk_edges, input int offset_ps, input int length_ps,
                                 input int next_line);
    real period_ns;
    real offset_ns;
    real wait_ns;
    period_ns = 4.0 * apb_quarter_ns();
    offset_ns = offset_ps / 1000.0 * apb_quarter_ns() / pclk_quarter_ns;
    if (offset_ns < 0.0) begin
      wait_ns = (2.5 + anchor) * period_ns + offset_ns;
      if (clk_edges != 0 || wait_ns < 0.0) begin
        fail("case_files", $sformatf("core reset %0d ps from anchor %0d after %0d clk edges", offset_ps, anchor,
                                     clk_edges));
        wait_ns = 0.0;
      end
      #(wait_ns);
    end
    else begin
      repeat (3 + anchor) @(posedge apb_clock);
      repeat (clk_edges) @(posedge clk);
      #(offset_ns);
    end
    start_core_reset();
    if (length_ps > 0) begin
      #(length_ps / 1000.0);
      release_core_reset(next_line);
    end
  endtask

  // With pair, the next line is a write whose setup phase follows this access at once.
  task automatic play_access_with_reset(input int line, input int anchor, input int clk_edges, input int offset_ps,
                                        input int length_ps, input bit pair);
    @(negedge apb_clock);
    fork
      time_core_reset(anchor, clk_edges, offset_ps, length_ps, pair ? line + 2 : stimulus_count);
      begin
        repeat (2) @(negedge apb_clock);
        play_apb(line, 1'b1, 1'b0);
        if (pair) begin
          play_apb(line + 1, 1'b1, 1'b0);
        end
      end
    join
  endtask

  task automatic play_core_reset(input int line);
    start_core_reset();
    repeat (int'(stimulus[line][31:0])) @(negedge clk);
    release_core_reset(line + 1);
  endtask

  // APB RESET
  // Late in the reset an access phase is driven, which must not be answered.
  task automatic play_apb_reset(input int line);
    int cycles;
    bit probe;
    cycles = int'(stimulus[line][31:0]);
    probe = cycles >= RESET_SETTLE + 2;
    @(negedge apb_clock);
    presetn = 1'b0;
    for (int index = 0; index < cycles; index++) begin
      if (probe && index == RESET_SETTLE - 1) begin
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = 12'h000;
      end
      if (probe && index == RESET_SETTLE) begin
        apb_enable = 1'b1;
      end
      if (probe && index == cycles - 1) begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
      end
      @(negedge apb_clock);
    end
    presetn = 1'b1;
    if (next_is_apb(line + 1)) begin
      play_apb(line + 1, 1'b1, 1'b0);
    end
  endtask

  // DRAIN
  function automatic bit segment_complete(input int segment);
    return ec_received[segment] >= ec_total[segment] && cost_received[segment] >= cost_total[segment];
  endfunction

  // Records of the CUs completed so far, and their costs after the restart marker
  function automatic bit segment_caught_up(input int segment);
    int records;
    int costs;
    records = (cus_completed[segment] < records_total[segment]) ? cus_completed[segment] : records_total[segment];
    costs = (records + 1 < cost_total[segment]) ? records + 1 : cost_total[segment];
    return records_in_segment[segment] >= records && cost_received[segment] >= costs;
  endfunction

  // A DRAIN waits for the CUs sent so far, the end of the run for the whole segment.
  task automatic drain(input int line);
    int waited;
    int limit;
    string place;
    place = "end";
    if (line < stimulus_count) begin
      place = $sformatf("stimulus line %0d", line + 1);
    end
    limit = DRAIN_TIMEOUT + ((ec_hold_cycles > cost_hold_cycles) ? ec_hold_cycles : cost_hold_cycles);
    waited = 0;
    forever begin
      #(clk_quarter_ns);
      if (line < stimulus_count && segment_caught_up(stimulus_segment)) begin
        break;
      end
      if (line >= stimulus_count && segment_complete(stimulus_segment)) begin
        break;
      end
      waited = waited + 1;
      if (waited >= limit) begin
        fail("drain_timeout", $sformatf(
             "%s: segment %0d has %0d of %0d records (%0d CUs sent), %0d of %0d ec beats, %0d of %0d cost beats",
             place, stimulus_segment, records_in_segment[stimulus_segment], records_total[stimulus_segment],
             cus_completed[stimulus_segment], ec_received[stimulus_segment], ec_total[stimulus_segment],
             cost_received[stimulus_segment], cost_total[stimulus_segment]));
        finish_run();
      end
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // STIMULUS PLAYER
  initial begin
    int line;
    logic [7:0] operation;
    int cycles;
    bit pair;

    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("plusargs", "no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ec_stall=%d", ec_stall));
    void'($value$plusargs("cost_stall=%d", cost_stall));
    void'($value$plusargs("pix_gap=%d", pix_gap));
    if (pix_gap > 95) begin
      pix_gap = 95;
    end
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
    end
    ec_random = start_random(seed, 1);
    cost_random = start_random(seed, 2);
    pix_random = start_random(seed, 3);
    $display("RUN test %s seed %0d ec_stall %0d cost_stall %0d pix_gap %0d test_mode %0d", test_name, seed, ec_stall,
             cost_stall, pix_gap, test_mode);
    load_case();
    watchdog_cycles = run_budget();

    // Power-on reset
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (POWER_ON_CYCLES) @(negedge clk);
    @(negedge apb_clock);
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    release_core_reset(0);

    // Operations
    line = 0;
    while (line < stimulus_count) begin
      operation = stimulus[line][127:120];
      cycles = int'(stimulus[line][31:0]);
      case (operation)
        OP_BEAT: begin
          play_beat(line);
        end
        OP_APB_WRITE, OP_APB_READ: begin
          play_apb(line, 1'b0, 1'b0);
          @(negedge clk);
        end
        OP_IDLE: begin
          repeat (cycles) @(negedge clk);
        end
        OP_CORE_RESET: begin
          play_core_reset(line);
        end
        OP_APB_RESET: begin
          play_apb_reset(line);
          if (next_is_apb(line + 1)) begin
            line = line + 1;
          end
          @(negedge clk);
        end
        OP_DRAIN: begin
          drain(line);
        end
        OP_EC_HOLD: begin
          ec_hold_cycles = cycles;
        end
        OP_COST_HOLD: begin
          cost_hold_cycles = cycles;
        end
        OP_CORE_RESET_HOLD: begin
          start_core_reset();
          repeat ((cycles > HOLD_SETTLE_CYCLES) ? cycles : HOLD_SETTLE_CYCLES) @(negedge clk);
        end
        OP_CORE_RESET_RELEASE: begin
          release_core_reset(line + 1);
        end
        OP_READ_CORE_RESET: begin
          play_apb(line, 1'b0, 1'b1);
          repeat (int'(stimulus[line][111:96])) @(negedge clk);
          release_core_reset(line + 1);
        end
        OP_AFTER_OPEN: begin
          while (cycle < open_cycle + cycles) begin
            @(negedge clk);
          end
        end
        OP_WRITE_CORE_RESET: begin
          cycles = int'(stimulus[line][111:96]);
          pair = cycles > 0 && next_is(line + 1, OP_APB_WRITE);
          play_access_with_reset(line, 1, 0, int'($signed(stimulus[line][63:48])), cycles, pair);
          if (pair) begin
            line = line + 1;
          end
          repeat (cycles > 0 ? 1 : HOLD_SETTLE_CYCLES) @(negedge clk);
        end
        OP_READ_RESET_PULSE: begin
          play_access_with_reset(line, int'(stimulus[line][116]), int'(stimulus[line][115:113]),
                                 int'($signed(stimulus[line][63:48])), int'(stimulus[line][111:96]), 1'b0);
          @(negedge clk);
        end
        default: begin
          fail("case_files", $sformatf("stimulus line %0d has operation %h", line + 1, operation));
        end
      endcase
      line = line + 1;
    end

    // Last segment complete, then nothing more
    ec_hold_cycles = 0;
    cost_hold_cycles = 0;
    drain(stimulus_count);
    quiet_phase = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    #(clk_quarter_ns);
    finish_run();
  end

endmodule
