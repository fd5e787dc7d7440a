// Self-checking top-level testbench of join_engine
module join_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Regulator model and run limits
  localparam realtime RAIL_RISE_NS = 1000.0;
  localparam realtime RAIL_FALL_NS = 500.0;
  localparam realtime PCLK_PERIOD_NS = 10.0;
  localparam realtime WATCHDOG_NS = 1_500_000.0;
  localparam int IN_LINES = 32768;
  localparam int OUT_LINES = 131072;
  localparam int ERRORS_SHOWN = 40;

  // From pwr_good rising to the earliest s_axis_tready: 32 settle, 8 partition reset and 160 clear cycles.
  // We allow four cycles less for where the synchronisers sample the edge.
  localparam int POWER_UP_CYCLES = 196;

  // After pwr_good falls the clamps close within three cycles, and the ready flop may follow a cycle later.
  localparam int FAULT_CLOSE_CYCLES = 5;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TUPLE_COUNT = 12'h010;
  localparam logic [11:0] RESULT_COUNT = 12'h014;
  localparam logic [11:0] BATCH_COUNT = 12'h018;

  localparam logic [31:0] CLEAR = 32'h1;
  localparam logic [31:0] BIST = 32'h2;

  localparam logic [31:0] ON = 32'h1;
  localparam logic [31:0] BUSY = 32'h2;
  localparam logic [31:0] FAULT = 32'h4;
  localparam logic [31:0] CUT = 32'h8;
  localparam logic [31:0] BIST_DONE = 32'h10;
  localparam logic [31:0] BIST_FAIL = 32'h20;
  localparam logic [31:0] COMMAND_PENDING = 32'h40;
  localparam logic [31:0] OVERFLOW = 32'hFF00;
  localparam logic [31:0] BIST_FAIL_PART = 32'hFF_0000;

  // Ports
  logic clk;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic pclk;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pwr_req;
  logic pwr_good;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  join_engine dut (.*);

  // Run state
  string test_name = "";
  string case_folder = "tests/cases";
  int seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
    if (errors == ERRORS_SHOWN) begin
      $display("ERROR further errors are counted but not shown");
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Clocks
  real clk_period_ns = 1.0;
  bit clk_paused = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      if (clk || !clk_paused) begin
        clk = ~clk;
      end
    end
  end

  // pclk starts at an odd offset, so its edges never meet those of clk
  initial begin
    pclk = 1'b0;
    #3.3;
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Regulator model
  logic rail_up = 1'b0;
  logic rail_force_low = 1'b0;
  logic rail_force_high = 1'b0;
  logic request_fell = 1'b0;

  assign pwr_good = rail_force_low ? 1'b0 : (rail_force_high ? 1'b1 : rail_up);

  // A low pulse of pwr_req, however short, switches the rail off one fall lag later
  realtime request_fell_at = -1.0;

  always @(negedge pwr_req) begin
    request_fell = 1'b1;
    request_fell_at = $realtime;
  end

  initial begin
    forever begin
      wait (pwr_req === 1'b1);
      request_fell = 1'b0;
      #(RAIL_RISE_NS);
      if (!request_fell && pwr_req === 1'b1) begin
        rail_up = 1'b1;
        wait (request_fell);
        #(RAIL_FALL_NS);
        rail_up = 1'b0;
      end
    end
  end

  // Handshake with the regulator
  realtime request_rose_at = -1.0;
  realtime good_rose_at = -1.0;
  realtime good_fell_at = -1.0;

  always @(posedge pwr_req) begin
    request_rose_at = $realtime;
    if (checks_on && pwr_good === 1'b1) begin
      fail("pwr_req rose while pwr_good was still high");
    end
  end

  always @(posedge pwr_good) begin
    if (pwr_req === 1'b1) begin
      good_rose_at = $realtime;
    end
  end

  always @(negedge pwr_good) begin
    good_fell_at = $realtime;
  end

  // The input may only be open on a rail that rose after the request and has settled
  always @(posedge clk) begin
    if (checks_on && s_axis_tready === 1'b1) begin
      if (pwr_good !== 1'b1) begin
        if ($realtime - good_fell_at > FAULT_CLOSE_CYCLES * clk_period_ns) begin
          fail("s_axis_tready is still high several cycles after pwr_good fell");
        end
      end else if (pwr_req !== 1'b1) begin
        fail("s_axis_tready is high while pwr_req is low");
      end else if (good_rose_at < request_rose_at) begin
        fail("s_axis_tready is high on a pwr_good that did not rise after the request");
      end else if ($realtime - good_rose_at < POWER_UP_CYCLES * clk_period_ns) begin
        fail($sformatf("s_axis_tready rose %0.1f ns after pwr_good, before the power-up sequence could end",
                       $realtime - good_rose_at));
      end
    end
  end

  // Reset checks. rst_n asserts asynchronously, so the first clk edge after its fall counts as well.
  bit resets_seen = 1'b0;

  always @(posedge clk) begin
    if (resets_seen && rst_n === 1'b0) begin
      if (s_axis_tready !== 1'b0 && s_axis_tvalid === 1'b1) begin
        fail("s_axis_tready is high at a clk edge during rst_n, and the offered beat was taken");
      end else if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is high at a clk edge during rst_n");
      end
      if (m_axis_tvalid !== 1'b0 && m_axis_tready === 1'b1) begin
        fail("m_axis_tvalid is high at a clk edge during rst_n, and the beat was taken");
      end else if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is high at a clk edge during rst_n");
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      fail($sformatf("an APB access of %h (write %0d) completed during presetn", apb_paddr, apb_pwrite));
    end
  end

  // No output may be unknown once both resets have acted
  always @(posedge clk) begin
    if (checks_on && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, pwr_req, scan_out})) begin
      fail("an output on clk is unknown");
    end
  end

  always @(posedge pclk) begin
    if (checks_on && $isunknown({apb_prdata, apb_pready, apb_pslverr})) begin
      fail("an APB output is unknown");
    end
  end

  // CRC-32C of a key, least significant byte first
  function automatic logic [31:0] key_hash(input logic [63:0] key);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++) begin
      crc = (crc[0] ^ key[i]) ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] string_hash(input string text);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      logic [7:0] character;
      character = text[i];
      for (int j = 0; j < 8; j++) begin
        crc = (crc[0] ^ character[j]) ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Case files
  logic [523:0] in_lines [IN_LINES];
  int in_count = 0;
  int in_tuples = 0;
  logic [131:0] out_lines [OUT_LINES];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // The chain steps that a case's description gives, or -1
  function automatic int described_chain_steps(input string name);
    int handle;
    int steps;
    string line;
    steps = -1;
    handle = $fopen({case_folder, "/", name, ".txt"}, "r");
    if (handle == 0) begin
      return -1;
    end
    while (!$feof(handle)) begin
      int value;
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "chain steps %d", value) == 1) begin
        steps = value;
      end
    end
    $fclose(handle);
    return steps;
  endfunction

  function automatic int lane_count(input logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  task automatic load_input(input string name);
    string path;
    path = {case_folder, "/", name, ".in.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
    for (int i = 0; i < IN_LINES; i++) begin
      in_lines[i] = {4'hF, 520'b0};
    end
    $readmemh(path, in_lines);
    in_count = -1;
    in_tuples = 0;
    for (int i = 0; i < IN_LINES; i++) begin
      if (in_lines[i][523:520] == 4'hF) begin
        in_count = i;
        break;
      end
      if (in_lines[i][523:520] != 4'h0 || in_lines[i][519:517] != 3'b000) begin
        fail($sformatf("%s line %0d is not a beat", path, i + 1));
      end
      in_tuples += lane_count(in_lines[i][515:512]);
    end
    if (in_count < 0) begin
      fail({path, " has no end line within the bench's buffer"});
      in_count = 0;
    end
  endtask

  // Bit p is set when the loaded input puts more builds into partition p than its store holds
  function automatic logic [7:0] input_overflow();
    int builds [8];
    logic [7:0] bits;
    for (int p = 0; p < 8; p++) begin
      builds[p] = 0;
    end
    for (int i = 0; i < in_count; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [127:0] tuple;
        tuple = in_lines[i][128 * lane +: 128];
        if (in_lines[i][512 + lane] && !tuple[112]) begin
          builds[key_hash(tuple[63:0]) & 7]++;
        end
      end
    end
    bits = '0;
    for (int p = 0; p < 8; p++) begin
      bits[p] = builds[p] > 1024;
    end
    return bits;
  endfunction

  // Input stream source
  bit source_busy = 1'b0;
  bit source_abort = 1'b0;
  bit source_discard = 1'b0;
  int source_next = 0;
  int source_end = 0;
  int source_gap_percent = 0;
  int source_gap_longest = 0;
  int source_gap_run = 0;
  logic s_fired = 1'b0;

  always @(negedge clk) begin
    if (source_abort) begin
      source_busy = 1'b0;
      source_abort = 1'b0;
      s_axis_tvalid = 1'b0;
    end else if (source_busy) begin
      if (s_axis_tvalid && s_fired) begin
        source_next++;
      end
      if (s_axis_tvalid && !s_fired) begin
        // hold the offered beat
      end else if (source_next >= source_end) begin
        s_axis_tvalid = 1'b0;
        source_busy = 1'b0;
      end else if (source_gap_percent != 0 && $urandom_range(99) < source_gap_percent
                   && (source_gap_longest == 0 || source_gap_run < source_gap_longest)) begin
        source_gap_run++;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {16{$urandom()}};
        s_axis_tkeep = {$urandom(), $urandom()};
        s_axis_tlast = 1'($urandom());
      end else begin
        source_gap_run = 0;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = in_lines[source_next][511:0];
        s_axis_tlast = in_lines[source_next][516];
        for (int lane = 0; lane < 4; lane++) begin
          s_axis_tkeep[16 * lane +: 16] = {16{in_lines[source_next][512 + lane]}};
        end
      end
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  // Input monitor
  int accepted_beats = 0;
  int accepted_tuples = 0;
  int accepted_batches = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint beat_accept_cycle [IN_LINES];
  bit input_batch_open = 1'b0;
  longint tb_tuples = 0;

  always @(posedge clk) begin
    s_fired <= s_axis_tvalid && s_axis_tready;
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      int lanes;
      lanes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lanes += int'(s_axis_tkeep[16 * lane]);
      end
      accepted_beats++;
      accepted_tuples += lanes;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      last_accept_cycle = cycle;
      if (source_busy) begin
        beat_accept_cycle[source_next] = cycle;
      end
      if (!source_discard) begin
        tb_tuples += lanes;
      end
      if (s_axis_tlast) begin
        accepted_batches++;
      end
      input_batch_open = !s_axis_tlast;
    end
  end

  task automatic source_start(input int stop_after = -1, input int gap_percent = 0);
    wait_source_idle();
    source_next = 0;
    source_end = (stop_after < 0 || stop_after > in_count) ? in_count : stop_after;
    source_gap_percent = gap_percent;
    accepted_beats = 0;
    accepted_tuples = 0;
    accepted_batches = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    source_busy = 1'b1;
  endtask

  // Carry on from where the source stopped, up to and including the next beat with tlast
  task automatic source_finish_batch();
    int index;
    wait_source_idle();
    index = source_next;
    while (index < in_count && !in_lines[index][516]) begin
      index++;
    end
    source_end = (index < in_count) ? index + 1 : in_count;
    source_busy = 1'b1;
  endtask

  // Send lines `from` to `to` - 1 of the loaded input, keeping the beat counts of the last start
  task automatic source_resume(input int from, input int to, input int gap_percent = 0);
    wait_source_idle();
    source_next = from;
    source_end = to;
    source_gap_percent = gap_percent;
    source_busy = 1'b1;
  endtask

  task automatic wait_source_idle();
    while (source_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_source(input realtime timeout_ns, input string what);
    realtime start;
    start = $realtime;
    while (source_busy) begin
      @(negedge clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: input stalled after %0d of %0d beats", what, source_next, source_end));
        source_abort = 1'b1;
        @(negedge clk);
        return;
      end
    end
  endtask

  function automatic int last_batch_start();
    int index;
    index = in_count - 1;
    while (index > 0 && !in_lines[index - 1][516]) begin
      index--;
    end
    return index;
  endfunction

  // A stop point that leaves a batch open, just after the first beat without tlast from `after` on
  function automatic int index_of_beat_in_open_batch(input int after);
    for (int i = after; i < in_count; i++) begin
      if (!in_lines[i][516]) begin
        return i + 1;
      end
    end
    return -1;
  endfunction

  // Move the loaded case back by `beats` lines, leaving empty beats in front of it
  function automatic void make_room(input int beats);
    for (int i = in_count; i >= 0; i--) begin
      in_lines[i + beats] = in_lines[i];
    end
    for (int i = 0; i < beats; i++) begin
      in_lines[i] = '0;
    end
    in_count += beats;
  endfunction

  // A batch of full beats of builds in front of the loaded case, each of a key that the case probes, so that
  // any of them joined in error shows as an extra record
  function automatic void prepend_probed_builds(input int beats);
    logic [63:0] keys [$];
    for (int i = 0; i < in_count; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (in_lines[i][512 + lane] && in_lines[i][128 * lane + 112]) begin
          keys.push_back(in_lines[i][128 * lane +: 64]);
        end
      end
    end
    make_room(beats);
    for (int i = 0; i < beats; i++) begin
      in_lines[i][516] = i == beats - 1;
      for (int lane = 0; lane < 4; lane++) begin
        in_lines[i][512 + lane] = 1'b1;
        in_lines[i][128 * lane +: 128] = {16'h0000, 16'($urandom()), 32'($urandom()),
                                          keys[$urandom_range(keys.size() - 1)]};
      end
    end
  endfunction

  // A batch in front of the loaded case whose beats each hold a build and a probe of one new key, in lanes 0
  // and 1, so that every beat that is joined gives one record
  localparam int PAIR_BEATS = 64;
  logic [127:0] pair_record [PAIR_BEATS];

  function automatic void prepend_pair_beats();
    make_room(PAIR_BEATS);
    for (int i = 0; i < PAIR_BEATS; i++) begin
      logic [63:0] key;
      logic [31:0] hash;
      logic [127:0] build;
      logic [127:0] probe;
      key = {$urandom(), $urandom()};
      hash = key_hash(key);
      build = {16'h0000, 16'($urandom()), 32'($urandom()), key};
      probe = {15'($urandom()), 1'b1, 16'($urandom()), 32'($urandom()), key};
      in_lines[i][516] = i == PAIR_BEATS - 1;
      in_lines[i][513:512] = 2'b11;
      in_lines[i][255:0] = {probe, build};
      pair_record[i] = {probe[127:112], hash[15:3], hash[2:0], build[111:64], probe[111:64]};
    end
  endfunction

  // The beats at the start of the loaded case that hold builds only
  function automatic int leading_build_beats();
    for (int i = 0; i < in_count; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (in_lines[i][512 + lane] && in_lines[i][128 * lane + 112]) begin
          return i;
        end
      end
    end
    return in_count;
  endfunction

  // Collision stress: bursts of builds and probes at full rate into one partition after another, over 40 keys
  // a partition whose buckets share four directory words, so that chains, directory bypasses and store write
  // registers all meet. Many probes follow a build of their own key. Each probe expects a record for every
  // earlier build of its key, newest first, as the join rules of the interface give.
  localparam int POOL_KEYS = 40;
  localparam int BUILT_KEYS = 32;

  logic [63:0] pool_key [8][POOL_KEYS];
  logic [31:0] pool_hash [8][POOL_KEYS];
  logic [47:0] built_payload [8][BUILT_KEYS][64];
  int built_count [8][BUILT_KEYS];

  // End line and batch count of a case generated in the bench
  task automatic end_generated_case(input string name, input int beats, input int batch, input int records);
    in_lines[beats] = {4'hF, 520'b0};
    in_count = beats;
    note($sformatf("%s case: %0d beats, %0d tuples, %0d records, %0d batches", name, beats, in_tuples, records,
                   batch - batches_expected));
    batches_expected = batch;
  endtask

  task automatic make_collision_case(input int beats, input int batch_beats);
    logic [63:0] candidate;
    int found [8];
    int stored [8];
    int missing;
    int batch;
    int records;
    int partition;
    int burst;
    int last_built [8];

    // keys for every partition, each partition's within eight neighbouring buckets
    candidate = {$urandom(), $urandom()};
    for (int p = 0; p < 8; p++) begin
      found[p] = 0;
      stored[p] = 0;
      last_built[p] = 0;
    end
    missing = 8;
    while (missing != 0) begin
      logic [31:0] hash;
      int p;
      candidate = candidate + 64'h9E37_79B9_7F4A_7C15;
      hash = key_hash(candidate);
      p = int'(hash[2:0]);
      if (found[p] < POOL_KEYS && (found[p] == 0 || hash[11:6] == pool_hash[p][0][11:6])) begin
        pool_key[p][found[p]] = candidate;
        pool_hash[p][found[p]] = hash;
        found[p]++;
        if (found[p] == POOL_KEYS) begin
          missing--;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < BUILT_KEYS; k++) begin
        built_count[p][k] = 0;
      end
    end

    if (scoreboard_done()) begin
      scoreboard_clear();
    end
    case_first_batch = batches_expected;
    case_row_records[0] = 0;
    case_row_records[1] = 0;
    batch = batches_expected;
    records = 0;
    in_tuples = 0;
    burst = 0;
    partition = 0;
    for (int i = 0; i < beats; i++) begin
      logic last;
      if (burst == 0) begin
        partition = $urandom_range(7);
        burst = $urandom_range(24, 8);
      end
      burst--;
      last = (i + 1) % batch_beats == 0 || i == beats - 1;
      in_lines[i] = '0;
      in_lines[i][516] = last;
      for (int lane = 0; lane < 4; lane++) begin
        logic [127:0] tuple;
        int k;
        if ($urandom_range(99) < 8) begin
          continue;
        end
        in_lines[i][512 + lane] = 1'b1;
        in_tuples++;
        if ($urandom_range(1) == 0) begin
          k = $urandom_range(BUILT_KEYS - 1);
          tuple = {16'h0000, 16'($urandom()), 32'($urandom()), pool_key[partition][k]};
          if (built_count[partition][k] < 64) begin
            built_payload[partition][k][built_count[partition][k]] = tuple[111:64];
            built_count[partition][k]++;
            stored[partition]++;
            last_built[partition] = k;
          end else begin
            tuple[112] = 1'b1;
          end
        end else begin
          k = $urandom_range(99) < 40 ? last_built[partition] : $urandom_range(POOL_KEYS - 1);
          tuple = {15'($urandom()), 1'b1, 16'($urandom()), 32'($urandom()), pool_key[partition][k]};
        end
        if (tuple[112] && k < BUILT_KEYS) begin
          for (int j = built_count[partition][k] - 1; j >= 0; j--) begin
            expect_record({tuple[127:112], pool_hash[partition][k][15:3], pool_hash[partition][k][2:0],
                           built_payload[partition][k][j], tuple[111:64]}, batch);
            records++;
          end
        end
        in_lines[i][128 * lane +: 128] = tuple;
      end
      if (last) begin
        batch++;
      end
    end
    end_generated_case("collision", beats, batch, records);
  endtask

  task automatic run_collision_case(input int gap_percent);
    make_collision_case(320, 40);
    source_start(-1, gap_percent);
    wait_source(100_000, "collision case");
    wait_results(100_000, "collision case");
    repeat (50) @(negedge clk);
  endtask

  // Walks: eight buckets in every partition, each holding several keys that are built many times over.
  // The random cases build the first four, whose chains run to tens of entries spread over all four store
  // macros. The timed blocks build the other four, bucket 4 + m only with entries that land in macro m. Probes
  // of those keys queue behind the walks while builds into the same partitions keep arriving. The last key
  // of each bucket is never built, so its probes walk a chain without a match. Miss keys lie in buckets
  // that are never built, so their probes end at the tag check and take a partition cycle without a walk or
  // a store entry.
  localparam int WALK_BUCKETS = 8;
  localparam int WALK_BUCKET_KEYS = 6;
  localparam int WALK_KEYS = WALK_BUCKETS * WALK_BUCKET_KEYS;
  localparam int WALK_BUILDS = 32;
  localparam int MISS_KEYS = 4;

  logic [63:0] walk_key [8][WALK_KEYS];
  logic [31:0] walk_hash [8][WALK_KEYS];
  logic [47:0] walk_payload [8][WALK_KEYS][WALK_BUILDS];
  int walk_builds [8][WALK_KEYS];
  int walk_entries [8];
  logic [63:0] miss_key [8][MISS_KEYS];

  function automatic void choose_walk_keys();
    logic [63:0] candidate;
    logic [8:0] bucket [8][WALK_BUCKETS];
    int buckets [8];
    int found [8][WALK_BUCKETS];
    int misses [8];
    int missing;

    for (int p = 0; p < 8; p++) begin
      buckets[p] = 0;
      misses[p] = 0;
      walk_entries[p] = 0;
      for (int k = 0; k < WALK_KEYS; k++) begin
        walk_builds[p][k] = 0;
      end
    end
    candidate = {$urandom(), $urandom()};
    missing = 8 * (WALK_KEYS + MISS_KEYS);
    while (missing != 0) begin
      logic [31:0] hash;
      int p;
      int j;
      candidate = candidate + 64'h9E37_79B9_7F4A_7C15;
      hash = key_hash(candidate);
      p = int'(hash[2:0]);
      j = -1;
      for (int b = 0; b < buckets[p]; b++) begin
        if (bucket[p][b] == hash[11:3]) begin
          j = b;
        end
      end
      if (j < 0 && buckets[p] < WALK_BUCKETS) begin
        j = buckets[p];
        bucket[p][j] = hash[11:3];
        found[p][j] = 0;
        buckets[p]++;
      end
      if (j >= 0 && found[p][j] < WALK_BUCKET_KEYS) begin
        walk_key[p][j * WALK_BUCKET_KEYS + found[p][j]] = candidate;
        walk_hash[p][j * WALK_BUCKET_KEYS + found[p][j]] = hash;
        found[p][j]++;
        missing--;
      end else if (j < 0 && misses[p] < MISS_KEYS) begin
        miss_key[p][misses[p]] = candidate;
        misses[p]++;
        missing--;
      end
    end
  endfunction

  function automatic bit walk_key_built(input int k);
    return k % WALK_BUCKET_KEYS != WALK_BUCKET_KEYS - 1;
  endfunction

  function automatic int bucket_entries(input int partition, input int bucket);
    int entries;
    entries = 0;
    for (int k = bucket * WALK_BUCKET_KEYS; k < (bucket + 1) * WALK_BUCKET_KEYS; k++) begin
      entries += walk_builds[partition][k];
    end
    return entries;
  endfunction

  // Probe A of a timed block walks the whole chain. The bucket's unbuilt key does so without a match when
  // the built keys have set both of its tag bits, and otherwise the least built key is taken.
  function automatic int chain_walker_key(input int partition, input int bucket);
    logic [15:0] tag;
    logic [31:0] hash;
    int k;
    int least;
    tag = '0;
    least = bucket * WALK_BUCKET_KEYS;
    for (k = bucket * WALK_BUCKET_KEYS; k < (bucket + 1) * WALK_BUCKET_KEYS - 1; k++) begin
      hash = walk_hash[partition][k];
      if (walk_builds[partition][k] != 0) begin
        tag[hash[15:12]] = 1'b1;
        tag[hash[19:16]] = 1'b1;
      end
      if (walk_builds[partition][k] < walk_builds[partition][least]) begin
        least = k;
      end
    end
    hash = walk_hash[partition][k];
    return tag[hash[15:12]] && tag[hash[19:16]] ? k : least;
  endfunction

  // A probe of walk key k, which expects one record for every earlier build of its key, newest first
  function automatic logic [127:0] walk_probe(input int partition, input int k, input int batch, inout int records);
    logic [127:0] tuple;
    tuple = {15'($urandom()), 1'b1, 16'($urandom()), 32'($urandom()), walk_key[partition][k]};
    for (int j = walk_builds[partition][k] - 1; j >= 0; j--) begin
      expect_record({tuple[127:112], walk_hash[partition][k][15:3], walk_hash[partition][k][2:0],
                     walk_payload[partition][k][j], tuple[111:64]}, batch);
      records++;
    end
    return tuple;
  endfunction

  // A build of walk key k, or a probe of it once the key has all its builds
  function automatic logic [127:0] walk_build(input int partition, input int k, input int batch, inout int records);
    logic [127:0] tuple;
    if (walk_builds[partition][k] == WALK_BUILDS) begin
      return walk_probe(partition, k, batch, records);
    end
    tuple = {15'($urandom()), 1'b0, 16'($urandom()), 32'($urandom()), walk_key[partition][k]};
    walk_payload[partition][k][walk_builds[partition][k]] = tuple[111:64];
    walk_builds[partition][k]++;
    walk_entries[partition]++;
    return tuple;
  endfunction

  function automatic logic [127:0] walk_tuple(input int partition, input bit probe, input int batch,
                                               inout int records);
    int k;
    k = $urandom_range(WALK_KEYS / 2 - 1);
    if (probe) begin
      return walk_probe(partition, k, batch, records);
    end
    if (!walk_key_built(k)) begin
      k--;
    end
    return walk_build(partition, k, batch, records);
  endfunction

  // A build into the bucket kept for the store macro that the partition's next entry takes
  function automatic logic [127:0] steered_build(input int partition, input int batch, inout int records);
    int bucket;
    bucket = 4 + walk_entries[partition] % 4;
    return walk_build(partition, bucket * WALK_BUCKET_KEYS + $urandom_range(WALK_BUCKET_KEYS - 2), batch, records);
  endfunction

  function automatic logic [127:0] miss_probe(input int partition);
    int k;
    k = $urandom_range(MISS_KEYS - 1);
    return {15'($urandom()), 1'b1, 16'($urandom()), 32'($urandom()), miss_key[partition][k]};
  endfunction

  function automatic void start_generated_case();
    if (scoreboard_done()) begin
      scoreboard_clear();
    end
    case_first_batch = batches_expected;
    case_row_records[0] = 0;
    case_row_records[1] = 0;
    in_tuples = 0;
  endfunction

  // Beats of four lanes to random partitions. A lane is empty with `empty_percent` and otherwise holds a
  // probe with `probe_percent`, else a build. Batches end after 1 to `longest_batch` beats, and an empty beat
  // with tlast now and then puts two markers next to each other.
  task automatic make_walks_case(input int beats, input int empty_percent, input int probe_percent,
                                 input int longest_batch);
    int batch;
    int records;
    int batch_left;

    start_generated_case();
    batch = batches_expected;
    records = 0;
    batch_left = $urandom_range(longest_batch, 1);
    for (int i = 0; i < beats; i++) begin
      bit empty_beat;
      batch_left--;
      in_lines[i] = '0;
      in_lines[i][516] = batch_left == 0 || i == beats - 1;
      empty_beat = $urandom_range(99) < 4;
      for (int lane = 0; lane < 4; lane++) begin
        if (empty_beat || $urandom_range(99) < empty_percent) begin
          continue;
        end
        in_lines[i][512 + lane] = 1'b1;
        in_lines[i][128 * lane +: 128] = walk_tuple($urandom_range(7), $urandom_range(99) < probe_percent, batch,
                                                     records);
        in_tuples++;
      end
      if (in_lines[i][516]) begin
        batch++;
        batch_left = $urandom_range(longest_batch, 1);
      end
    end
    end_generated_case("walks", beats, batch, records);
  endtask

  // Block packing: tuples fill the lanes of a beat in order, and a batch end closes the beat
  int pack_beat = 0;
  int pack_lane = 0;
  int pack_batch = 0;

  function automatic void pack_tuple(input logic [127:0] tuple);
    if (pack_lane == 0) begin
      in_lines[pack_beat] = '0;
    end
    in_lines[pack_beat][512 + pack_lane] = 1'b1;
    in_lines[pack_beat][128 * pack_lane +: 128] = tuple;
    in_tuples++;
    pack_lane++;
    if (pack_lane == 4) begin
      pack_lane = 0;
      pack_beat++;
    end
  endfunction

  function automatic void pack_batch_end();
    if (pack_lane == 0) begin
      in_lines[pack_beat] = '0;
    end
    in_lines[pack_beat][516] = 1'b1;
    pack_lane = 0;
    pack_beat++;
    pack_batch++;
  endfunction

  // Timed blocks, one partition at a time, which takes them at one tuple a cycle. Probe A walks a chain
  // that lies wholly in one store macro, and probe B of the same bucket follows it at a distance of about
  // the chain's length, give or take a few tuples, so that B reaches the walker around the cycle where A's
  // walk ends. The tuples in between are steered builds, first a run right behind A that lands while A
  // walks, so that every fourth build writes the macro that A reads and meets the word waiting there, then
  // miss probes, then a few more builds. Sometimes the batch ends between the fillers and B, so that a
  // marker comes right behind A's walk, and it always ends behind B.
  task automatic make_timed_walks_case(input int blocks);
    int records;

    start_generated_case();
    pack_beat = 0;
    pack_lane = 0;
    pack_batch = batches_expected;
    records = 0;
    for (int block = 0; block < blocks; block++) begin
      int partition;
      int bucket;
      int distance;
      int early;
      int late;
      partition = block % 8;
      bucket = 4 + $urandom_range(3);
      distance = bucket_entries(partition, bucket) + (block / 8) % 12 - 4;
      early = $urandom_range(16, 8);
      late = $urandom_range(6, 2);
      pack_tuple(walk_probe(partition, chain_walker_key(partition, bucket), pack_batch, records));
      for (int i = 1; i < distance; i++) begin
        if (i <= early || distance - i <= late) begin
          pack_tuple(steered_build(partition, pack_batch, records));
        end else begin
          pack_tuple(miss_probe(partition));
        end
      end
      if ($urandom_range(1) == 0) begin
        pack_batch_end();
      end
      pack_tuple(walk_probe(partition, bucket * WALK_BUCKET_KEYS + $urandom_range(WALK_BUCKET_KEYS - 2), pack_batch,
                            records));
      repeat ($urandom_range(3)) begin
        pack_tuple(steered_build(partition, pack_batch, records));
      end
      pack_batch_end();
    end
    end_generated_case("timed walks", pack_beat, pack_batch, records);
  endtask

  // Output sink. In bursts m_axis_tready alternates between low and high runs of random length, so the
  // result path fills up completely and drains again.
  int sink_ready_percent = 100;
  int sink_low_longest = 0;
  int sink_high_longest = 0;
  int sink_run_left = 0;

  always @(negedge clk) begin
    if (sink_low_longest > 0) begin
      if (sink_run_left <= 0) begin
        m_axis_tready = !m_axis_tready;
        sink_run_left = m_axis_tready ? $urandom_range(sink_high_longest, 1) : $urandom_range(sink_low_longest, 1);
      end
      sink_run_left--;
    end else if (sink_ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else if (sink_ready_percent <= 0) begin
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = $urandom_range(99) < sink_ready_percent;
    end
  end

  task automatic sink_bursts(input int low_longest, input int high_longest);
    sink_high_longest = high_longest;
    sink_low_longest = low_longest;
  endtask

  task automatic sink_steady(input int ready_percent);
    sink_low_longest = 0;
    sink_ready_percent = ready_percent;
  endtask

  // Scoreboard. Each partition keeps its expected records in arrival order, from head to tail.
  logic [127:0] expected_records [OUT_LINES];
  int expected_record_batch [OUT_LINES];
  int expected_count = 0;
  int partition_entry [8][OUT_LINES];
  int partition_head [8];
  int partition_tail [8];
  int case_row_records [2];
  int batches_expected = 0;
  int batches_seen = 0;
  int case_first_batch = 0;
  int cut_batch = -1;
  bit output_lossy = 1'b0;
  longint tb_records = 0;
  longint tb_batches = 0;
  longint first_record_cycle = -1;
  longint last_record_cycle = -1;
  longint window_records = 0;

  function automatic void scoreboard_clear();
    expected_count = 0;
    for (int p = 0; p < 8; p++) begin
      partition_head[p] = 0;
      partition_tail[p] = 0;
    end
    batches_expected = 0;
    batches_seen = 0;
    case_first_batch = 0;
    cut_batch = -1;
    output_lossy = 1'b0;
  endfunction

  function automatic bit scoreboard_done();
    if (batches_seen != batches_expected) begin
      return 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      if (partition_head[p] != partition_tail[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int records_outstanding();
    int count;
    count = 0;
    for (int p = 0; p < 8; p++) begin
      count += partition_tail[p] - partition_head[p];
    end
    return count;
  endfunction

  function automatic void expect_record(input logic [127:0] record, input int batch);
    int p;
    p = int'(record[98:96]);
    if (expected_count == OUT_LINES) begin
      fail("more records expected than the scoreboard holds");
      return;
    end
    expected_records[expected_count] = record;
    expected_record_batch[expected_count] = batch;
    partition_entry[p][partition_tail[p]] = expected_count;
    partition_tail[p]++;
    expected_count++;
    case_row_records[p < 4 ? 1 : 0]++;
  endfunction

  // A cut batch is closed by one beat with m_axis_tlast and no records
  function automatic void expect_close_beat();
    batches_expected++;
  endfunction

  task automatic expect_case(input string name);
    string path;
    int batch;
    int records;
    path = {case_folder, "/", name, ".out.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
    for (int i = 0; i < OUT_LINES; i++) begin
      out_lines[i] = {4'hF, 128'b0};
    end
    $readmemh(path, out_lines);
    if (scoreboard_done()) begin
      scoreboard_clear();
    end
    case_first_batch = batches_expected;
    batch = batches_expected;
    records = 0;
    case_row_records[0] = 0;
    case_row_records[1] = 0;
    for (int i = 0; i < OUT_LINES; i++) begin
      logic [3:0] kind;
      kind = out_lines[i][131:128];
      if (kind == 4'hF) begin
        break;
      end
      if (kind == 4'h0) begin
        expect_record(out_lines[i][127:0], batch);
        records++;
      end else if (kind == 4'h1) begin
        batch++;
      end else begin
        fail($sformatf("%s line %0d has kind %h", path, i + 1, kind));
      end
      if (i == OUT_LINES - 1) begin
        fail({path, " has no end line within the bench's buffer"});
      end
    end
    if (records != 0 && expected_record_batch[expected_count - 1] >= batch) begin
      fail({path, " ends with records after its last end of batch"});
    end
    batches_expected = batch;
    note($sformatf("case %s: %0d beats, %0d tuples, %0d records, %0d batches", name, in_count, in_tuples, records,
                   batch - case_first_batch));
  endtask

  // Only part of the last loaded case was sent. Batches after the first `closed` are dropped. With `cut`,
  // the open batch keeps the records that arrive and is closed by the engine's close beat.
  function automatic void truncate_case(input int closed, input bit cut);
    int keep;
    keep = case_first_batch + closed + (cut ? 1 : 0);
    for (int p = 0; p < 8; p++) begin
      while (partition_tail[p] > partition_head[p]
             && expected_record_batch[partition_entry[p][partition_tail[p] - 1]] >= keep) begin
        partition_tail[p]--;
      end
    end
    batches_expected = keep;
    cut_batch = cut ? keep - 1 : -1;
  endfunction

  function automatic void check_record(input logic [127:0] record, input int slot);
    int p;
    int index;
    p = int'(record[98:96]);
    tb_records++;
    window_records++;
    if (first_record_cycle < 0) begin
      first_record_cycle = cycle;
    end
    last_record_cycle = cycle;
    if (slot == 0 && p < 4) begin
      fail($sformatf("record of partition %0d arrived as record 0", p));
    end
    if (slot == 1 && p >= 4) begin
      fail($sformatf("record of partition %0d arrived as record 1", p));
    end
    if (partition_head[p] == partition_tail[p]) begin
      fail($sformatf("unexpected record %h of partition %0d in output batch %0d", record, p, batches_seen));
      return;
    end
    index = partition_entry[p][partition_head[p]];
    if (expected_record_batch[index] > batches_seen) begin
      fail($sformatf("record of batch %0d (partition %0d) arrived before the m_axis_tlast of batch %0d",
                     expected_record_batch[index], p, batches_seen));
    end
    if (expected_records[index] !== record) begin
      fail($sformatf("partition %0d record mismatch in batch %0d: expected %h, received %h", p,
                     expected_record_batch[index], expected_records[index], record));
    end
    partition_head[p]++;
  endfunction

  function automatic void check_batch_end();
    int missing;
    tb_batches++;
    if (batches_seen >= batches_expected) begin
      fail($sformatf("unexpected m_axis_tlast, after the %0d expected", batches_expected));
      return;
    end
    missing = 0;
    for (int p = 0; p < 8; p++) begin
      while (partition_head[p] != partition_tail[p]
             && expected_record_batch[partition_entry[p][partition_head[p]]] <= batches_seen) begin
        missing++;
        partition_head[p]++;
      end
    end
    if (missing != 0 && !output_lossy && batches_seen != cut_batch) begin
      fail($sformatf("m_axis_tlast of batch %0d came with %0d of its records missing", batches_seen, missing));
    end
    batches_seen++;
  endfunction

  // Output monitor and protocol checks
  longint output_beats = 0;
  logic output_held = 1'b0;
  logic [288:0] output_held_beat = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      output_held <= 1'b0;
    end else begin
      if (checks_on && output_held) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before the offered beat was taken");
        end else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast} !== output_held_beat) begin
          fail("m_axis beat changed while waiting for m_axis_tready");
        end
      end
      output_held <= m_axis_tvalid && !m_axis_tready;
      output_held_beat <= {m_axis_tdata, m_axis_tkeep, m_axis_tlast};
      if (m_axis_tvalid && m_axis_tready) begin
        output_beats++;
        for (int slot = 0; slot < 2; slot++) begin
          if (m_axis_tkeep[16 * slot +: 16] != 16'h0000 && m_axis_tkeep[16 * slot +: 16] != 16'hFFFF) begin
            fail($sformatf("m_axis_tkeep group %0d is %h", slot, m_axis_tkeep[16 * slot +: 16]));
          end
        end
        if (!m_axis_tlast && !m_axis_tkeep[0] && !m_axis_tkeep[16]) begin
          fail("m_axis beat without tlast carries no record");
        end
        if (m_axis_tkeep[0]) begin
          check_record(m_axis_tdata[127:0], 0);
        end
        if (m_axis_tkeep[16]) begin
          check_record(m_axis_tdata[255:128], 1);
        end
        if (m_axis_tlast) begin
          check_batch_end();
        end
        log_counts();
      end
    end
  end

  // Port counts over the last microseconds, to judge how old a register read is
  realtime count_time [$];
  longint count_records [$];
  longint count_batches [$];

  function automatic void log_counts();
    count_time.push_back($realtime);
    count_records.push_back(tb_records);
    count_batches.push_back(tb_batches);
    while (count_time.size() > 1 && $realtime - count_time[1] > 3_000) begin
      void'(count_time.pop_front());
      void'(count_records.pop_front());
      void'(count_batches.pop_front());
    end
  endfunction

  // Whether the port's record count, or its batch count, read `value` at some time from `from` to `to`
  function automatic bit count_held(input bit batches, input logic [31:0] value, input realtime from,
                                    input realtime to);
    longint count;
    count = 0;
    for (int i = 0; i < count_time.size(); i++) begin
      if (count_time[i] > to) begin
        break;
      end
      if (count_time[i] > from && value == 32'(count)) begin
        return 1'b1;
      end
      count = batches ? count_batches[i] : count_records[i];
    end
    return value == 32'(count);
  endfunction

  task automatic wait_results(input realtime timeout_ns, input string what);
    realtime start;
    start = $realtime;
    while (!scoreboard_done()) begin
      @(negedge clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: %0d of %0d output batches and %0d records still missing after %0.0f ns", what,
                       batches_expected - batches_seen, batches_expected, records_outstanding(), timeout_ns));
        scoreboard_clear();
        return;
      end
    end
  endtask

  // Everything on clk is lost at rst_n, so the stream source restarts at a batch boundary. With
  // `offer_through_reset` the source keeps its beat offered, and the test stops it after the reset.
  bit offer_through_reset = 1'b0;

  always @(negedge rst_n) begin
    if (resets_seen) begin
      source_abort = !offer_through_reset;
      input_batch_open = 1'b0;
      scoreboard_clear();
      tb_tuples = 0;
      tb_records = 0;
      tb_batches = 0;
      log_counts();
    end
  end

  // APB master
  logic apb_completed = 1'b0;
  logic [31:0] apb_captured_data = '0;
  logic apb_captured_error = 1'b0;
  realtime apb_ended_at = -1.0;
  realtime apb_setup_edge = -1.0;

  always @(posedge pclk) begin
    apb_completed <= apb_psel && apb_penable && apb_pready;
    apb_captured_data <= apb_prdata;
    apb_captured_error <= apb_pslverr;
  end

  // Accesses are driven on the falling edge of pclk. A call made as the last one ends follows it back to back.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output bit error);
    int waits;
    if ($realtime != apb_ended_at) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(posedge pclk);
    apb_setup_edge = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_completed) begin
        break;
      end
      waits++;
      if (waits == 16) begin
        break;
      end
    end
    if (waits != 0) begin
      fail($sformatf("APB access of %h (write %0d) took %0d wait states", address, write, waits));
    end
    data_out = apb_captured_data;
    error = apb_captured_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_ended_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h gave pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h gave pslverr", address));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_transfer(write, address, data, read_data, error);
    if (!error) begin
      fail($sformatf("APB access of %h (write %0d) should give pslverr", address, write));
    end
    if (!write && read_data != 0) begin
      fail($sformatf("failed read of %h returned %h, not 0", address, read_data));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input realtime timeout_ns,
                             input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if ((status & mask) == value) begin
        return;
      end
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: STATUS is %h after %0.0f ns, waiting for %h under mask %h", what, status, timeout_ns,
                       value, mask));
        return;
      end
      #40;
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS is %h, expected %h under mask %h", what, status, value, mask));
    end
  endtask

  // The copies of STATUS and the counters are at most 100 ns old, so we read them 250 ns after traffic stops
  task automatic settle_copies();
    #250;
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    settle_copies();
    apb_read(TUPLE_COUNT, value);
    if (value != 32'(tb_tuples)) begin
      fail($sformatf("%s: TUPLE_COUNT is %0d, expected %0d", what, value, tb_tuples));
    end
    apb_read(RESULT_COUNT, value);
    if (value != 32'(tb_records)) begin
      fail($sformatf("%s: RESULT_COUNT is %0d, expected %0d", what, value, tb_records));
    end
    apb_read(BATCH_COUNT, value);
    if (value != 32'(tb_batches)) begin
      fail($sformatf("%s: BATCH_COUNT is %0d, expected %0d", what, value, tb_batches));
    end
  endtask

  // Power and commands
  task automatic power_up(input string what);
    apb_write(CTRL, 32'h1);
    wait_status(ON, ON, 20_000, {what, ": power-up"});
  endtask

  task automatic power_down(input string what);
    apb_write(CTRL, 32'h0);
    wait_status(ON | BUSY, 0, 20_000, {what, ": power-down"});
    if (pwr_req !== 1'b0) begin
      fail({what, ": pwr_req is still high once the engine reads off"});
    end
  endtask

  task automatic wait_command_taken(input string what);
    wait_status(COMMAND_PENDING, 0, 2_000, {what, ": command taken"});
  endtask

  task automatic clear_table(input string what);
    apb_write(COMMAND, CLEAR);
    wait_command_taken(what);
    settle_copies();
    wait_status(BUSY, 0, 10_000, {what, ": clear done"});
  endtask

  // One case from an empty or continued table, checked exactly
  task automatic run_case(input string name, input int gap_percent = 0, input realtime timeout_ns = 100_000);
    load_input(name);
    expect_case(name);
    source_start(-1, gap_percent);
    wait_source(timeout_ns, name);
    wait_results(timeout_ns, name);
    repeat (50) @(negedge clk);
  endtask

  // Send the loaded case entirely while m_axis_tready is low, letting a little output through only if the
  // input would otherwise stall
  task automatic send_with_output_held(input string what);
    realtime start;
    sink_ready_percent = 0;
    source_start();
    start = $realtime;
    while (source_busy && $realtime - start < 2_000) begin
      @(negedge clk);
    end
    if (source_busy) begin
      note({what, ": the case does not fit behind a stalled output, so some output is let through"});
      sink_ready_percent = 10;
      wait_source(50_000, what);
      sink_ready_percent = 0;
    end
    repeat (100) @(negedge clk);
  endtask

  // Resets
  task automatic pulse_rst_n(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // The design's own assertions hold only from the first reset on. From an arbitrary start state a partition's
  // clock can run before the station's reset flops have reset it, so they are held off until rst_n has put the
  // engine in its off state, with every partition clock stopped and every partition reset asserted.
  task automatic start_up();
    $assertoff(0, dut);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    resets_seen = 1'b1;
    $asserton(0, dut);
    repeat (4) @(negedge clk);
    checks_on = 1'b1;
  endtask

  // Runs
  task automatic run_workload();
    logic [31:0] value;
    real rate;
    real row_use;
    int busier_row;
    power_up("workload");

    load_input("workload_build");
    expect_case("workload_build");
    source_start();
    wait_source(200_000, "workload_build");
    rate = real'(accepted_tuples) / real'(last_accept_cycle - first_accept_cycle + 1);
    note($sformatf("workload_build: %0d tuples accepted over %0d cycles", accepted_tuples,
                   last_accept_cycle - first_accept_cycle + 1));
    $display("FIGURE tuples_per_cycle %0.4f", rate);
    if (rate < 3.95) begin
      fail($sformatf("build throughput is %0.4f tuples a cycle, below 3.95", rate));
    end
    wait_results(100_000, "workload_build");

    load_input("workload_probe_cont");
    expect_case("workload_probe_cont");
    first_record_cycle = -1;
    window_records = 0;
    $display("FIGURE probe_start_ns %0.1f", $realtime);
    source_start();
    wait_source(400_000, "workload_probe_cont");
    wait_results(400_000, "workload_probe_cont");
    $display("FIGURE probe_end_ns %0.1f", $realtime);
    note($sformatf("workload_probe_cont: %0d tuples accepted over %0d cycles, %0d records over %0d cycles",
                   accepted_tuples, last_accept_cycle - first_accept_cycle + 1, window_records,
                   last_record_cycle - first_record_cycle + 1));
    // Each row of partitions carries one record a cycle and the probe phase is bound by the result stream, so
    // the busier row should be sending in nearly every cycle between the first and the last record.
    busier_row = case_row_records[0] > case_row_records[1] ? case_row_records[0] : case_row_records[1];
    row_use = real'(busier_row) / real'(last_record_cycle - first_record_cycle + 1);
    $display("FIGURE result_row_use %0.4f", row_use);
    if (row_use < 0.95) begin
      fail($sformatf("the busier result row was used in %0.4f of the probe phase's cycles, below 0.95", row_use));
    end
    check_counters("workload");
    expect_status(FAULT | CUT | OVERFLOW | BUSY | ON, ON, "workload");
  endtask

  task automatic run_directed();
    real rate;
    int steps;
    int builds;
    int tuples;
    longint cycles;
    power_up("directed");

    run_case("bypass");

    // The probes of one_partition need more chain steps than there are probes, so the walker sets their
    // rate. The link is measured over the builds that open the case, from beat 17 on, because the first
    // beats fill the input pipeline and the ingress queue before the first credit returns.
    clear_table("one_partition");
    load_input("one_partition");
    expect_case("one_partition");
    builds = leading_build_beats();
    source_start();
    wait_source(100_000, "one_partition");
    note($sformatf("one_partition: %0d tuples accepted over %0d cycles", accepted_tuples,
                   last_accept_cycle - first_accept_cycle + 1));
    if (builds < 24) begin
      fail("one_partition does not open with a run of builds");
    end else begin
      cycles = beat_accept_cycle[builds - 1] - beat_accept_cycle[15];
      tuples = 0;
      for (int i = 16; i < builds; i++) begin
        tuples += lane_count(in_lines[i][515:512]);
      end
      rate = real'(tuples) / real'(cycles);
      note($sformatf("one_partition: beats 17 to %0d, all builds, took %0d tuples in %0d cycles", builds, tuples,
                     cycles));
      $display("FIGURE single_partition_tuples_per_cycle %0.4f", rate);
      if (rate < 0.95) begin
        fail($sformatf("one_partition builds are taken at %0.4f tuples a cycle, below 0.95", rate));
      end
    end
    wait_results(100_000, "one_partition");

    clear_table("interleaved");
    first_record_cycle = -1;
    window_records = 0;
    run_case("interleaved");
    steps = described_chain_steps("interleaved");
    cycles = last_record_cycle - first_accept_cycle + 1;
    note($sformatf("interleaved: %0d records over %0d cycles from the first beat to the last record", window_records,
                   cycles));
    if (steps > 0) begin
      note($sformatf("interleaved: %0d chain steps in that time, at least %0.3f a cycle", steps,
                     real'(steps) / real'(cycles)));
    end

    clear_table("tags");
    run_case("tags");

    clear_table("store_forward");
    run_case("store_forward");
    check_counters("directed");
  endtask

  // Fill every partition to between 800 and 1,024 entries with workload_build and a part of it again, closed
  // by an empty beat with tlast. No overflow bit may be set, so allocation must have started at entry 0.
  task automatic fill_below_overflow(input string what);
    int entries [8];
    int low;
    int high;
    int stop;
    load_input("workload_build");
    for (int p = 0; p < 8; p++) begin
      entries[p] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < in_count; i++) begin
        low = 1 << 30;
        for (int p = 0; p < 8; p++) begin
          low = entries[p] < low ? entries[p] : low;
        end
        if (round == 1 && low >= 800) begin
          stop = i;
          break;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (in_lines[i][512 + lane] && !in_lines[i][128 * lane + 112]) begin
            entries[key_hash(in_lines[i][128 * lane +: 64]) & 7]++;
          end
        end
      end
    end
    high = 0;
    for (int p = 0; p < 8; p++) begin
      high = entries[p] > high ? entries[p] : high;
    end
    note($sformatf("%s: filling the partitions to %0d to %0d entries", what, low, high));
    if (high > 1024 || low < 800) begin
      fail({what, ": workload_build cannot fill the partitions as needed"});
    end

    run_case("workload_build");
    in_lines[stop] = '0;
    in_lines[stop][516] = 1'b1;
    in_lines[stop + 1] = {4'hF, 520'b0};
    in_count = stop + 1;
    expect_close_beat();
    source_start();
    wait_source(20_000, what);
    wait_results(20_000, what);
    settle_copies();
    expect_status(OVERFLOW, 0, {what, ": partitions filled below the limit"});
  endtask

  task automatic run_overflow();
    logic [7:0] expected;
    logic [31:0] status;
    power_up("overflow");
    load_input("overflow");
    expected = input_overflow();
    expect_case("overflow");
    source_start();
    wait_source(200_000, "overflow");
    wait_results(200_000, "overflow");
    settle_copies();
    read_status(status);
    note($sformatf("overflow: OVERFLOW bits %h, expected %h", status[15:8], expected));
    if (status[15:8] != expected) begin
      fail($sformatf("overflow: STATUS.OVERFLOW is %h, expected %h", status[15:8], expected));
    end
    if (expected == 0) begin
      fail("overflow: the case overflows no partition");
    end
    clear_table("overflow");
    expect_status(OVERFLOW, 0, "overflow bits after a clear");

    // allocation must start again at entry 0 after a clear
    fill_below_overflow("fill after a clear");
    clear_table("overflow");
    run_case("overflow");
    settle_copies();
    expect_status(OVERFLOW, {16'b0, expected, 8'b0}, "overflow after a clear");
    check_counters("overflow");

    // and after a power cycle, which also clears the bits
    power_down("overflow");
    power_up("overflow again");
    expect_status(OVERFLOW, 0, "overflow bits after a power cycle");
    fill_below_overflow("fill after a power cycle");
    power_down("overflow");
    power_up("overflow once more");
    run_case("overflow");
    settle_copies();
    expect_status(OVERFLOW, {16'b0, expected, 8'b0}, "overflow after a power cycle");
    clear_table("overflow");
    run_case("small");
  endtask

  // Stop the output for `hold` cycles, `offset` cycles after the first record of the case
  task automatic run_case_with_stop(input string name, input int offset, input int hold);
    realtime start;
    load_input(name);
    expect_case(name);
    first_record_cycle = -1;
    source_start();
    start = $realtime;
    while (first_record_cycle < 0 && $realtime - start < 20_000) begin
      @(negedge clk);
    end
    repeat (offset) @(negedge clk);
    sink_steady(0);
    repeat (hold) @(negedge clk);
    sink_steady(100);
    wait_source(20_000, name);
    wait_results(20_000, name);
    repeat (50) @(negedge clk);
  endtask

  task automatic run_stalls();
    power_up("stalls");
    sink_ready_percent = 55;
    run_case("mixed", 30);

    // every partition walking chains behind a random output stall
    clear_table("stalls");
    sink_ready_percent = 35;
    run_case("workload_build", 10);
    run_case("workload_probe_cont", 25);

    // builds and walks colliding in one partition, at shifting alignments
    clear_table("stalls");
    sink_ready_percent = 40;
    run_case("interleaved", 15);
    clear_table("stalls");
    run_case("bypass", 20);
    clear_table("stalls");
    sink_ready_percent = 70;
    run_case("interleaved", 35);
    clear_table("stalls");
    run_case("tags", 25);
    clear_table("stalls");
    sink_ready_percent = 30;
    run_case("one_partition", 5);

    // generated collisions, at full rate and then behind stalls
    for (int round = 0; round < 3; round++) begin
      clear_table("stalls");
      sink_ready_percent = round == 0 ? 100 : 45;
      run_collision_case(round == 2 ? 15 : 0);
    end

    // walks over waiting store words, and markers close together, behind stalls of random length
    clear_table("stalls");
    sink_bursts(40, 12);
    run_case("store_forward", 10);
    clear_table("stalls");
    sink_bursts(60, 6);
    run_case("short_batches");
    sink_steady(100);

    // the output stopped at a different cycle of the walks each time, odd offsets in odd seeds
    for (int round = 0; round < 8; round++) begin
      clear_table("stalls");
      run_case_with_stop("interleaved", seed % 2 + 2 * round, 40);
    end
    check_counters("stalls");
  endtask

  task automatic run_walks();
    power_up("walks");
    choose_walk_keys();

    // chains of tens of entries in every partition, with few probes yet
    make_walks_case(200, 0, 10, 12);
    source_start();
    wait_source(100_000, "walks: chains");
    wait_results(100_000, "walks: chains");

    // dense probes and interleaved builds, at full output rate and then behind stalls of random length
    for (int round = 0; round < 4; round++) begin
      if (round == 0) begin
        sink_steady(100);
      end else begin
        sink_bursts(8 * round, 4 * round);
      end
      make_walks_case(250, 10, 70, 4);
      source_start(-1, 5 * round);
      wait_source(200_000, "walks");
      wait_results(200_000, "walks");
    end

    // timed blocks at full output rate, then behind short stalls
    for (int round = 0; round < 3; round++) begin
      if (round < 2) begin
        sink_steady(100);
      end else begin
        sink_bursts(6, 10);
      end
      make_timed_walks_case(96);
      source_start();
      wait_source(200_000, "timed walks");
      wait_results(200_000, "timed walks");
    end
    sink_steady(100);
    repeat (50) @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      note($sformatf("walks: partition %0d holds %0d entries", p, walk_entries[p]));
      if (walk_entries[p] > 1024) begin
        fail($sformatf("walks: partition %0d was given %0d builds, more than its store holds", p, walk_entries[p]));
      end
    end
    check_counters("walks");
  endtask

  // Power-down after a case was sent behind a held output: pwr_req must stay high until every record has left
  task automatic power_down_with_output_held(input string name);
    realtime start;
    load_input(name);
    expect_case(name);
    send_with_output_held({name, " before power-down"});
    apb_write(CTRL, 32'h0);
    start = $realtime;
    while ($realtime - start < 2_000) begin
      @(negedge clk);
      if (pwr_req !== 1'b1) begin
        fail("pwr_req fell while results were still held by m_axis_tready");
        break;
      end
    end
    expect_status(ON, ON, "power-down with results held");
    sink_ready_percent = 100;
    while (pwr_req === 1'b1 && $realtime - start < 30_000) begin
      @(negedge clk);
    end
    if (!scoreboard_done()) begin
      fail($sformatf("pwr_req fell with %0d records and %0d batches not yet sent", records_outstanding(),
                     batches_expected - batches_seen));
    end
    wait_results(10_000, {name, " drained by power-down"});
    wait_status(ON | BUSY, 0, 10_000, "power-down");
  endtask

  task automatic run_power();
    realtime start;
    power_up("power");

    // No batch is open after the first reset, so a power cycle before any beat cuts nothing: CUT stays 0, the
    // next power-up sends no close beat and the next batch is joined whole
    power_down("power cycle with no beat since the reset");
    expect_status(CUT | FAULT, 0, "power cycle with no beat since the reset");
    power_up("power cycle with no beat since the reset");
    run_case("small");
    expect_status(CUT | FAULT | ON, ON, "small after a power cycle with no beat since the reset");

    // power-down waits until the held results have left
    clear_table("power-down drain");
    power_down_with_output_held("small");

    // the table is lost at power-down
    power_up("power again");
    run_case("small_b");

    // the same with the queues of one partition full behind the held output
    clear_table("power-down drain");
    power_down_with_output_held("one_partition");
    power_up("power after one_partition");
    run_case("small");

    // ENGINE_ON 1, 0, 1 while on
    apb_write(CTRL, 32'h0);
    apb_write(CTRL, 32'h1);
    wait_status(ON, 0, 5_000, "ENGINE_ON toggled while on: power-down");
    wait_status(ON, ON, 20_000, "ENGINE_ON toggled while on: power-up");
    run_case("small");
    expect_status(FAULT, 0, "ENGINE_ON toggled while on");

    // ENGINE_ON 1, 0, 1 from off
    power_down("toggle from off");
    apb_write(CTRL, 32'h1);
    apb_write(CTRL, 32'h0);
    apb_write(CTRL, 32'h1);
    wait_status(ON, ON, 20_000, "ENGINE_ON toggled from off");
    run_case("small_b");
    expect_status(FAULT, 0, "ENGINE_ON toggled from off");

    // ENGINE_ON 1, 0, 1 while the rail ramps
    power_down("toggle during power-up");
    apb_write(CTRL, 32'h1);
    wait (pwr_req === 1'b1);
    #300;
    apb_write(CTRL, 32'h0);
    apb_write(CTRL, 32'h1);
    wait_status(ON, ON, 30_000, "ENGINE_ON toggled during power-up");
    run_case("small");
    expect_status(FAULT, 0, "ENGINE_ON toggled during power-up");

    // rst_n pulsed while on: the regulator turns the rail off after the short low request, so the
    // engine must see pwr_good low before it asks again
    pulse_rst_n(6);
    settle_copies();
    wait_status(ON, ON, 20_000, "power-up after an rst_n pulse");
    run_case("small_b");
    expect_status(FAULT, 0, "rst_n pulse while on");
    check_counters("power");
  endtask

  // Rail faults
  //
  // The fall points, in cycles after pwr_good rises, cover the 32-cycle settle wait, the 8-cycle partition reset
  // and the clear. The synchronisers move each edge by a cycle or two, so the points near the partition reset are
  // two cycles apart.
  int power_up_fall_cycles [12] = '{2, 16, 30, 32, 34, 36, 38, 40, 42, 44, 60, 150};

  // Rail falls in clk cycles from the edge that can take batch A's first beat. The input closes within five
  // cycles of a fall, so these make each beat of A in turn the last one taken, at several phases.
  real batch_fall_offset [12] = '{-5.1, -4.45, -3.8, -3.15, -2.5, -1.85, -1.2, -0.55, 0.1, 0.75, 1.4, 2.05};

  // presetn falls this many ns after a pclk edge. Just after an edge the ENGINE_ON flop waits longest for it.
  real presetn_phase [4] = '{0.2, 2.5, 5.0, 9.5};

  task automatic drop_rail(input string what);
    output_lossy = 1'b1;
    rail_force_low = 1'b1;
    repeat (FAULT_CLOSE_CYCLES) @(negedge clk);
    if (pwr_req !== 1'b0) begin
      fail($sformatf("%s: pwr_req is still high %0d cycles after pwr_good fell", what, FAULT_CLOSE_CYCLES));
    end
    settle_copies();
  endtask

  task automatic clear_fault(input string what);
    #1000;
    rail_force_low = 1'b0;
    output_lossy = 1'b0;
    apb_write(CTRL, 32'h0);
    wait_status(FAULT, 0, 2_000, {what, ": cleared by ENGINE_ON 0"});
  endtask

  task automatic fault_during_power_up(input int cycles);
    string what;
    what = $sformatf("fault %0d cycles after pwr_good rose", cycles);
    apb_write(CTRL, 32'h1);
    wait (pwr_req === 1'b1);
    wait (pwr_good === 1'b1);
    repeat (cycles) @(negedge clk);
    drop_rail(what);
    expect_status(FAULT | ON | BUSY, FAULT, what);
    clear_fault(what);
  endtask

  task automatic run_fault();
    int stop;
    bit cut;
    bit offered;
    longint beats_before;
    longint count_before;
    logic [31:0] value;
    realtime start;
    power_up("fault");
    run_case("small");
    clear_table("fault");

    // stop inside the last batch with results held, then drop the rail
    load_input("small");
    expect_case("small");
    stop = index_of_beat_in_open_batch(last_batch_start());
    if (stop < 0) begin
      fail("fault: small has no batch of two beats to cut");
    end
    sink_ready_percent = 0;
    source_start(stop);
    wait_source(20_000, "small before the fault");
    start = $realtime;
    while (m_axis_tvalid !== 1'b1 && $realtime - start < 5_000) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    cut = input_batch_open;
    offered = m_axis_tvalid;
    beats_before = output_beats;
    note($sformatf("fault: rail dropped after %0d beats, batch open %0d, output beat waiting %0d", accepted_beats,
                   cut, offered));
    drop_rail("fault");
    expect_status(FAULT | ON | CUT, FAULT | (cut ? CUT : 0), "fault");

    // the waiting beat is still delivered, and nothing after it
    sink_ready_percent = 100;
    repeat (200) @(negedge clk);
    if (output_beats - beats_before > (offered ? 1 : 0)) begin
      fail($sformatf("fault: %0d output beats were sent after the rail fell", output_beats - beats_before));
    end
    scoreboard_clear();
    #1500;
    rail_force_low = 1'b0;
    #2000;
    if (pwr_req !== 1'b0) begin
      fail("fault: the engine requested power again before ENGINE_ON was cleared");
    end
    expect_status(FAULT | ON, FAULT, "fault held");

    // ENGINE_ON 0 clears the fault, and 1 powers up with the cut batch closed and its rest discarded
    apb_write(CTRL, 32'h0);
    wait_status(FAULT, 0, 2_000, "fault cleared by ENGINE_ON 0");
    apb_read(TUPLE_COUNT, value);
    count_before = value;
    if (cut) begin
      expect_close_beat();
    end
    power_up("fault recovery");
    load_input("cut_rest");
    source_discard = cut;
    source_start();
    wait_source(20_000, "cut_rest");
    wait_results(10_000, "close beat of the cut batch");
    source_discard = 1'b0;
    run_case("small");
    settle_copies();
    expect_status(CUT | FAULT | ON, ON, "after cut_rest and small");
    apb_read(TUPLE_COUNT, value);
    if (longint'(value) - count_before != in_tuples) begin
      fail($sformatf("fault: TUPLE_COUNT grew by %0d over cut_rest and small, expected %0d",
                     longint'(value) - count_before, in_tuples));
    end

    // pwr_good lost at points through power-up, before the clamps open
    power_down("fault during power-up");
    foreach (power_up_fall_cycles[i]) begin
      fault_during_power_up(power_up_fall_cycles[i]);
    end
    power_up("after faults during power-up");
    run_case("small_b");

    // pwr_good lost while a clear waits for held results to drain
    load_input("small");
    expect_case("small");
    send_with_output_held("small before a clear");
    apb_write(COMMAND, CLEAR);
    wait_command_taken("fault during a clear");
    expect_status(BUSY, BUSY, "clear waiting for the drain");
    offered = m_axis_tvalid;
    beats_before = output_beats;
    drop_rail("fault during a clear");
    expect_status(FAULT | ON | BUSY | CUT, FAULT, "fault during a clear");
    sink_ready_percent = 100;
    repeat (200) @(negedge clk);
    if (output_beats - beats_before > (offered ? 1 : 0)) begin
      fail($sformatf("fault during a clear: %0d output beats were sent after the rail fell",
                     output_beats - beats_before));
    end
    scoreboard_clear();
    clear_fault("fault during a clear");
    power_up("after a fault during a clear");
    run_case("small_b");

    // pwr_good lost in the middle of a BIST, which then never reports done
    apb_write(COMMAND, BIST);
    wait_command_taken("fault during a BIST");
    #800;
    expect_status(BUSY | BIST_DONE, BUSY, "BIST running");
    drop_rail("fault during a BIST");
    expect_status(FAULT | ON | BUSY | BIST_DONE, FAULT, "fault during a BIST");
    clear_fault("fault during a BIST");
    power_up("after a fault during a BIST");
    run_case("small");

    // pwr_good lost around the beats of a four-beat batch
    foreach (batch_fall_offset[i]) begin
      fault_against_batch(batch_fall_offset[i] * clk_period_ns);
    end

    // pwr_good lost in a power-down drain, with the fault cleared by ENGINE_ON 0 and then by presetn
    for (int variant = 0; variant < 2; variant++) begin
      fault_in_drain(variant == 1);
    end

    // pwr_good lost while on, then presetn alone at four pclk phases
    foreach (presetn_phase[i]) begin
      presetn_after_fault(presetn_phase[i]);
    end
  endtask

  // presetn of minimum length after a fault with ENGINE_ON 1 and the rail down for more than the off time. It
  // clears FAULT and ENGINE_ON together, so pwr_req must stay low throughout, and ENGINE_ON 1 then powers up.
  task automatic presetn_after_fault(input realtime phase);
    string what;
    realtime fell_at;
    logic [31:0] value;
    what = $sformatf("presetn %0.1f ns after a pclk edge, after a fault", phase);
    drop_rail(what);
    expect_status(FAULT | ON, FAULT, what);
    sink_ready_percent = 100;
    repeat (200) @(negedge clk);
    scoreboard_clear();
    output_lossy = 1'b0;
    rail_force_low = 1'b0;
    #1000;
    if (pwr_good !== 1'b0 || pwr_req !== 1'b0) begin
      fail($sformatf("%s: the rail is not down before presetn (pwr_good %b, pwr_req %b)", what, pwr_good, pwr_req));
    end

    @(posedge pclk);
    #(phase);
    fell_at = $realtime;
    fork
      begin
        presetn = 1'b0;
        #(2 * PCLK_PERIOD_NS);
        presetn = 1'b1;
      end
      begin
        while ($realtime - fell_at < 3_000) begin
          @(negedge clk);
          if (pwr_req !== 1'b0) begin
            fail($sformatf("%s: pwr_req rose %0.1f ns after presetn fell, with ENGINE_ON cleared by it", what,
                           $realtime - fell_at));
            break;
          end
        end
      end
    join

    apb_read(CTRL, value);
    if (value != 32'h0) begin
      fail($sformatf("%s: CTRL reads %h after presetn", what, value));
    end
    expect_status(FAULT | ON | BUSY, 0, what);
    power_up(what);
    run_case("small");
  endtask

  // Batch A is four beats of builds at one beat a cycle with nothing behind it, and the rail falls `offset` ns
  // from the edge that can take its first beat. After the fault is cleared and the engine is on again, the
  // rest of A is sent, if A was cut, and then small. A was cut when some but not all of its beats were taken,
  // and only then may a close beat come and the rest of A be discarded. A's builds are of keys that small
  // probes, so a beat of A joined in error shows in small's records.
  task automatic fault_against_batch(input realtime offset);
    string what;
    int small_tuples;
    int taken;
    bit cut;
    logic [31:0] value;
    longint count_before;
    what = $sformatf("fault %0.1f ns from batch A", offset);
    load_input("small");
    small_tuples = in_tuples;
    prepend_probed_builds(4);
    sink_steady(100);
    scoreboard_clear();
    batches_expected = 1;
    output_lossy = 1'b1;

    @(posedge clk);
    fork
      begin
        repeat (8) @(posedge clk);
        source_start(4);
      end
      begin
        #(9 * clk_period_ns + offset);
        rail_force_low = 1'b1;
      end
    join
    repeat (FAULT_CLOSE_CYCLES + 10) @(negedge clk);
    if (pwr_req !== 1'b0) begin
      fail($sformatf("%s: pwr_req is still high after the fault", what));
    end
    taken = accepted_beats;
    cut = taken > 0 && taken < 4;
    source_abort = 1'b1;
    @(negedge clk);
    note($sformatf("%s: %0d of the four beats of A were taken", what, taken));

    // A's m_axis_tlast may have left before the fault only if its tlast beat was taken
    repeat (200) @(negedge clk);
    if (taken < 4 && batches_seen != 0) begin
      fail($sformatf("%s: an m_axis_tlast left for A, of which only %0d beats were taken", what, taken));
    end
    scoreboard_clear();

    // The regulator model drops its own rail 500 ns after pwr_req falls, so pwr_good is held low until then
    #300;
    rail_force_low = 1'b0;
    output_lossy = 1'b0;
    apb_write(CTRL, 32'h0);
    wait_status(FAULT, 0, 2_000, {what, ": cleared by ENGINE_ON 0"});
    apb_read(TUPLE_COUNT, value);
    count_before = value;

    if (cut) begin
      expect_close_beat();
    end
    expect_case("small");
    power_up(what);
    source_resume(cut ? taken : 4, in_count);
    wait_source(5_000, what);
    wait_results(5_000, what);
    settle_copies();
    apb_read(TUPLE_COUNT, value);
    if (longint'(value) - count_before != small_tuples) begin
      fail($sformatf("%s: TUPLE_COUNT grew by %0d over the rest of A and small, expected %0d", what,
                     longint'(value) - count_before, small_tuples));
    end
    expect_status(CUT | FAULT | ON, ON, what);
  endtask

  // FAULT is held until ENGINE_ON is written 0 after the fault, or presetn, and the engine stays off until then
  task automatic fault_in_drain(input bit use_presetn);
    string what;
    realtime fell_at;
    realtime start;
    bit offered;
    longint beats_before;
    what = use_presetn ? "fault in a drain, cleared by presetn" : "fault in a drain";
    load_input("small");
    expect_case("small");
    send_with_output_held(what);
    apb_write(CTRL, 32'h0);
    #200;
    if (pwr_req !== 1'b1) begin
      fail($sformatf("%s: pwr_req fell while results were still held", what));
    end

    output_lossy = 1'b1;
    rail_force_low = 1'b1;
    fell_at = $realtime;
    repeat (FAULT_CLOSE_CYCLES) @(negedge clk);
    if (pwr_req !== 1'b0) begin
      fail($sformatf("%s: pwr_req is still high %0d cycles after pwr_good fell", what, FAULT_CLOSE_CYCLES));
    end

    // a beat offered up to six cycles after the fall may still leave, and nothing after it
    @(negedge clk);
    offered = m_axis_tvalid;
    beats_before = output_beats;

    // FAULT at 300 ns and 2 us, and after ENGINE_ON 1, which must not power up
    for (int check = 0; check < 3; check++) begin
      if (check < 2) begin
        #(fell_at + (check == 0 ? 300 : 2_000) - $realtime);
      end
      expect_status(FAULT | ON, FAULT, $sformatf("%s: %0.0f ns after pwr_good fell", what, $realtime - fell_at));
      if (check == 0) begin
        sink_ready_percent = 100;
        repeat (200) @(negedge clk);
        if (output_beats - beats_before > (offered ? 1 : 0)) begin
          fail($sformatf("%s: %0d output beats were sent after the rail fell", what, output_beats - beats_before));
        end
        scoreboard_clear();
        output_lossy = 1'b0;
        rail_force_low = 1'b0;
      end else if (check == 1) begin
        apb_write(CTRL, 32'h1);
        start = $realtime;
        while ($realtime - start < 3_000) begin
          @(negedge clk);
          if (pwr_req !== 1'b0) begin
            fail($sformatf("%s: pwr_req rose on ENGINE_ON 1 with FAULT set", what));
            break;
          end
        end
      end
    end

    if (use_presetn) begin
      @(negedge pclk);
      pulse_presetn(2);
    end else begin
      apb_write(CTRL, 32'h0);
    end
    settle_copies();
    expect_status(FAULT, 0, {what, ": after ", use_presetn ? "presetn" : "ENGINE_ON 0"});
    power_up(what);
    run_case("small");
  endtask

  // Poll STATUS until the engine is off, noting whether BIST_DONE was seen clear on the way
  task automatic wait_off_watching_bist(input realtime timeout_ns, input string what, output bit seen_running,
                                        output logic [31:0] status);
    realtime start;
    bit seen_copy;
    start = $realtime;
    seen_copy = 1'b0;
    seen_running = 1'b0;
    forever begin
      read_status(status);
      if (status != 0) begin
        seen_copy = 1'b1;
      end
      if (seen_copy && !status[4]) begin
        seen_running = 1'b1;
      end
      if (seen_copy && (status & (ON | BUSY)) == 0 && pwr_req === 1'b0) begin
        return;
      end
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: the engine did not power down, STATUS %h", what, status));
        return;
      end
    end
  endtask

  task automatic run_bist(input string what, output realtime bist_time, input logic [7:0] failing = 8'h00);
    logic [31:0] status;
    realtime start;
    bit seen_running;
    apb_write(COMMAND, BIST);
    start = $realtime;
    wait_command_taken(what);
    seen_running = 1'b0;
    forever begin
      read_status(status);
      if (!status[4]) begin
        seen_running = 1'b1;
      end
      if (seen_running && status[4] && !status[1]) begin
        break;
      end
      if ($realtime - start > 20_000) begin
        fail($sformatf("%s: not done after 20 us, STATUS %h", what, status));
        break;
      end
    end
    bist_time = $realtime - start;
    note($sformatf("%s: done within %0.0f ns, STATUS %h", what, bist_time, status));
    if ((status & (BIST_FAIL | BIST_FAIL_PART)) != {8'd0, failing, 10'd0, failing != 0, 5'd0}) begin
      fail($sformatf("%s: STATUS %h, expected BIST_FAIL_PART %h", what, status, failing));
    end
    if (bist_time > 6_000) begin
      fail($sformatf("%s: BIST took %0.0f ns, over 5 us", what, bist_time));
    end
  endtask

  // A clear written after a case was sent behind a held output, then the next case from the empty table
  task automatic clear_with_output_held(input string name, input string after);
    load_input(name);
    expect_case(name);
    send_with_output_held({name, " before a clear"});
    apb_write(COMMAND, CLEAR);
    wait_command_taken("clear under stall");
    load_input(after);
    expect_case(after);
    source_start();
    #1500;
    if (accepted_beats != 0) begin
      fail("commands: a beat was accepted while the clear waited for the drain");
    end
    expect_status(BUSY, BUSY, "clear waiting for the drain");
    sink_ready_percent = 100;
    wait_source(20_000, {after, " after the clear"});
    wait_results(20_000, {name, " and ", after, " around a clear"});
    repeat (50) @(negedge clk);
  endtask

  task automatic run_commands();
    logic [31:0] status;
    logic [31:0] unused;
    realtime start;
    realtime bist_time;
    bit seen_running;
    bit error;
    power_up("commands");

    // clear with results held and probes queued inside, then with the queues of one partition full
    clear_with_output_held("small", "small_b");
    clear_table("clear under stall");
    clear_with_output_held("one_partition", "small");

    // BIST, twice
    run_bist("first BIST", bist_time);
    run_bist("second BIST", bist_time);
    run_case("small");

    // a second command while one is pending: clk is held so that the first cannot be taken
    clk_paused = 1'b1;
    #20;
    apb_write(COMMAND, CLEAR);
    expect_status(COMMAND_PENDING, COMMAND_PENDING, "command held while clk is stopped");
    apb_transfer(1'b1, COMMAND, BIST, unused, error);
    if (!error) begin
      fail("a COMMAND write while COMMAND_PENDING did not give pslverr");
    end
    expect_status(COMMAND_PENDING, COMMAND_PENDING, "after the refused command");
    #100;
    clk_paused = 1'b0;
    wait_command_taken("held clear");
    start = $realtime;
    while ($realtime - start < 6_000) begin
      read_status(status);
      if (!status[4]) begin
        fail("the refused BIST ran");
        break;
      end
    end
    run_case("small_b");

    // ENGINE_ON 0 during a BIST: the BIST finishes, then the engine powers down
    apb_write(COMMAND, BIST);
    apb_write(CTRL, 32'h0);
    wait_off_watching_bist(20_000, "BIST then power-down", seen_running, status);
    if (!seen_running || !status[4]) begin
      fail($sformatf("BIST then power-down: the BIST did not run to its end, STATUS %h", status));
    end
    if ((status & (BIST_FAIL | BIST_FAIL_PART)) != 0) begin
      fail($sformatf("BIST then power-down: BIST reports a failure, STATUS %h", status));
    end

    // commands while off are dropped
    apb_write(COMMAND, BIST);
    wait_command_taken("BIST while off");
    apb_write(COMMAND, CLEAR);
    wait_command_taken("clear while off");
    power_up("after commands while off");
    start = $realtime;
    while ($realtime - start < 6_000) begin
      read_status(status);
      if ((status & (BUSY | BIST_DONE)) != BIST_DONE) begin
        fail($sformatf("a command written while off took effect after power-up, STATUS %h", status));
        break;
      end
    end
    run_case("small");
    check_counters("commands");

    // a clear at four pclk phases, and a power cycle at two, while the rest of a cut batch is discarded
    for (int point = 0; point < 6; point++) begin
      command_during_discard(point >= 4, point >= 4 ? 5.0 * (point - 4) : 2.5 * point);
    end
    check_counters("commands after the discards");
  endtask

  // A batch of PAIR_BEATS beats is cut by a power-down after two beats. After the power-up its close beat
  // leaves and the rest is offered at one beat every one to three cycles, all to be discarded. `delay` ns
  // after s_axis_tready rises a clear is written, or ENGINE_ON 0 and, once off, 1 again. Every beat of the
  // rest must still be discarded, and small behind it joined from an empty table.
  task automatic command_during_discard(input bit power_cycle, input realtime delay);
    string what;
    string action;
    int small_tuples;
    logic [31:0] value;
    longint count_before;
    longint longest;
    realtime start;
    action = power_cycle ? "ENGINE_ON 0" : "clear";
    what = $sformatf("%s %0.1f ns into a discard", action, delay);
    load_input("small");
    small_tuples = in_tuples;
    prepend_pair_beats();
    if (scoreboard_done()) begin
      scoreboard_clear();
    end
    expect_record(pair_record[0], batches_expected);
    expect_record(pair_record[1], batches_expected);
    expect_close_beat();
    expect_case("small");
    sink_steady(100);
    source_start(2);
    wait_source(5_000, what);
    power_down(what);
    expect_status(CUT, CUT, {what, ": batch cut by the power-down"});
    apb_read(TUPLE_COUNT, value);
    count_before = value;

    // the rest waits at the input through the power-up
    source_discard = 1'b1;
    source_gap_longest = 2;
    source_resume(2, PAIR_BEATS, 50);
    apb_write(CTRL, 32'h1);
    start = $realtime;
    while (s_axis_tready !== 1'b1 && $realtime - start < 20_000) begin
      @(negedge clk);
    end
    #(delay);
    if (power_cycle) begin
      apb_write(CTRL, 32'h0);
      wait_status(ON | BUSY, 0, 20_000, {what, ": power-down"});
      apb_write(CTRL, 32'h1);
    end else begin
      apb_write(COMMAND, CLEAR);
    end
    wait_source(30_000, {what, ": rest of the cut batch"});
    source_discard = 1'b0;
    source_gap_longest = 0;
    longest = 0;
    for (int i = 3; i < PAIR_BEATS; i++) begin
      if (beat_accept_cycle[i] - beat_accept_cycle[i - 1] > longest) begin
        longest = beat_accept_cycle[i] - beat_accept_cycle[i - 1];
      end
    end
    if (longest < 20) begin
      fail($sformatf("%s: the input never stopped during the discard, so the command missed it", what));
    end

    source_resume(PAIR_BEATS, in_count);
    wait_source(20_000, {what, ": small"});
    wait_results(20_000, what);
    settle_copies();
    apb_read(TUPLE_COUNT, value);
    if (longint'(value) - count_before != small_tuples) begin
      fail($sformatf("%s: TUPLE_COUNT grew by %0d over the discarded beats and small, expected %0d", what,
                     longint'(value) - count_before, small_tuples));
    end
    expect_status(CUT | BUSY | ON, ON, what);
  endtask

  // BIST against the memory models' stuck read bit: every directory macro fails in the first window and every
  // store macro in the second, and nothing after them. Each BIST must name every partition, the result must
  // outlast a clear, and the BIST after the faults must start from a clean result.
  task automatic run_bist_fault();
    int directory_until_ns;
    int store_from_ns;
    int store_until_ns;
    realtime bist_time;
    directory_until_ns = 0;
    store_from_ns = 0;
    store_until_ns = 0;
    void'($value$plusargs("directory_fault_until_ns=%d", directory_until_ns));
    void'($value$plusargs("store_fault_from_ns=%d", store_from_ns));
    void'($value$plusargs("store_fault_until_ns=%d", store_until_ns));
    if (directory_until_ns <= 0 || store_from_ns < directory_until_ns || store_until_ns <= store_from_ns) begin
      fail("bist_fault: the fault windows are missing or out of order");
      return;
    end
    power_up("bist_fault");

    // directory faults
    run_bist("BIST with directory faults", bist_time, 8'hFF);
    clear_table("clear after a failed BIST");
    expect_status(BIST_DONE | BIST_FAIL | BIST_FAIL_PART, BIST_DONE | BIST_FAIL | BIST_FAIL_PART,
                  "clear after a failed BIST");
    if ($realtime >= directory_until_ns) begin
      fail("bist_fault: the first BIST and clear ended after the directory fault window");
    end

    // store faults
    if ($realtime < store_from_ns) begin
      #(store_from_ns - $realtime);
    end
    run_bist("BIST with store faults", bist_time, 8'hFF);
    if ($realtime >= store_until_ns) begin
      fail("bist_fault: the second BIST ended after the store fault window");
    end

    // no faults, then a join on the cleared table
    if ($realtime < store_until_ns) begin
      #(store_until_ns - $realtime);
    end
    run_bist("BIST after the faults", bist_time);
    run_case("small");
    check_counters("bist_fault");
  endtask

  // Reset points after a command's APB write: clk cycles first, then pclk cycles, then long after
  realtime sweep_offset [13] = '{0.3, 1.3, 2.3, 3.3, 4.3, 5.3, 7.3, 9.3, 13.0, 21.0, 31.0, 51.0, 10_000.0};
  bit sweep_in_clk [13] = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0};
  bit sweep_reset_done = 1'b0;

  task automatic reset_after_write(input bit use_presetn, input realtime offset);
    sweep_reset_done = 1'b0;
    fork
      begin
        forever begin
          @(posedge pclk);
          if (apb_psel && apb_penable && apb_paddr == COMMAND) begin
            break;
          end
        end
        #(offset);
        if (use_presetn) begin
          pulse_presetn(2);
        end else begin
          pulse_rst_n(4);
        end
        sweep_reset_done = 1'b1;
      end
    join_none
  endtask

  task automatic sweep_point(input bit use_presetn, input logic [31:0] command, input int point,
                             input realtime bist_time);
    logic [31:0] status;
    logic [31:0] data;
    realtime offset;
    realtime start;
    realtime off_time;
    string what;
    string reset_name;
    string command_name;
    bit seen_running;
    bit late;
    offset = sweep_in_clk[point] ? sweep_offset[point] * clk_period_ns : sweep_offset[point];
    late = point == 12;
    reset_name = use_presetn ? "presetn" : "rst_n";
    command_name = command == BIST ? "BIST" : "clear";
    what = $sformatf("%s %0.1f ns after a %s write", reset_name, offset, command_name);

    reset_after_write(use_presetn, offset);
    apb_write(COMMAND, command);
    wait (sweep_reset_done);

    // the first access after the reset completes normally
    apb_read(CTRL, data);
    if (data != (use_presetn ? 0 : 1)) begin
      fail($sformatf("%s: CTRL reads %h", what, data));
    end

    if (use_presetn) begin
      // the engine powers down, after the command if it had been taken
      start = $realtime;
      wait_off_watching_bist(30_000, what, seen_running, status);
      off_time = $realtime - start;
      if (command == BIST && !status[4]) begin
        fail($sformatf("%s: BIST_DONE is clear once the engine is off", what));
      end
      if (late && (seen_running || off_time > 1_000)) begin
        fail($sformatf("%s: a command ran after the reset (off after %0.0f ns)", what, off_time));
      end
      if (!late && off_time > 1.5 * bist_time + 1_000) begin
        fail($sformatf("%s: power-down took %0.0f ns, as if a command ran twice", what, off_time));
      end
      apb_write(CTRL, 32'h1);
    end else begin
      settle_copies();
    end
    wait_status(ON, ON, 20_000, {what, ": power-up"});

    // no command may appear once the engine is on again
    start = $realtime;
    while ($realtime - start < 1_000) begin
      read_status(status);
      if ((status & (BUSY | COMMAND_PENDING)) != 0 || (!use_presetn && status[4])) begin
        fail($sformatf("%s: a command ran after the engine came back on, STATUS %h", what, status));
        break;
      end
    end
    run_case("small");
    if (!use_presetn) begin
      expect_status(BIST_DONE | BUSY, 0, {what, ": after small"});
    end
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] data;
    realtime start;
    realtime bist_time;
    int stop;
    power_up("resets");

    // rst_n alone in mid-traffic, with small offered from the first cycle after it
    load_input("mixed");
    expect_case("mixed");
    sink_ready_percent = 70;
    source_start(-1, 20);
    while (accepted_beats < 40 && source_busy) begin
      @(negedge clk);
    end
    #($urandom_range(7) * 0.37);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    wait_source_idle();
    load_input("small");
    expect_case("small");
    rst_n = 1'b1;
    source_start();
    sink_ready_percent = 100;
    @(negedge pclk);
    apb_read(STATUS, data);
    wait_source(20_000, "small after rst_n in mid-traffic");
    wait_results(20_000, "small after rst_n in mid-traffic");
    settle_copies();
    expect_status(CUT | FAULT | OVERFLOW | ON, ON, "after rst_n in mid-traffic");
    check_counters("counters after rst_n");

    // rst_n with a batch open ends that batch: the source restarts at a batch boundary, so a power cycle before
    // the next beat cuts nothing, CUT stays 0, the next power-up sends no close beat and the next batch is joined
    // whole
    load_input("mixed");
    expect_case("mixed");
    stop = index_of_beat_in_open_batch(in_count / 2);
    source_start(stop, 20);
    wait_source(20_000, "mixed before rst_n with a batch open");
    if (!input_batch_open) begin
      fail("rst_n with a batch open: the source stopped at a batch boundary");
    end
    @(negedge clk);
    pulse_rst_n(6);
    settle_copies();
    wait_status(ON, ON, 20_000, "power-up after rst_n with a batch open");
    power_down("power cycle with no beat since rst_n");
    expect_status(CUT | FAULT, 0, "power cycle with no beat since rst_n");
    power_up("power cycle with no beat since rst_n");
    run_case("small");
    expect_status(CUT | FAULT | ON, ON, "small after a power cycle with no beat since rst_n");
    check_counters("after a power cycle with no beat since rst_n");

    // presetn alone in mid-traffic, with the batch open: the engine drains, powers down and cuts the batch
    clear_table("presetn in mid-traffic");
    load_input("small");
    expect_case("small");
    stop = index_of_beat_in_open_batch(in_count / 2);
    sink_ready_percent = 60;
    source_start(stop, 20);
    wait_source(20_000, "small before presetn");
    @(negedge pclk);
    pulse_presetn(2);
    apb_read(STATUS, data);
    settle_copies();
    wait_status(ON | BUSY, 0, 20_000, "power-down after presetn");
    sink_ready_percent = 100;
    truncate_case(accepted_batches, input_batch_open);
    expect_status(CUT, input_batch_open ? CUT : 0, "presetn in mid-traffic");
    source_discard = 1'b1;
    source_finish_batch();
    power_up("after presetn in mid-traffic");
    wait_source(20_000, "rest of the cut batch");
    wait_results(20_000, "close beat after presetn");
    source_discard = 1'b0;
    settle_copies();
    expect_status(CUT, 0, "after the cut batch was discarded");
    run_case("small");
    check_counters("after presetn in mid-traffic");

    // each reset alone at its minimum length, then both together
    @(negedge clk);
    pulse_rst_n(4);
    settle_copies();
    wait_status(ON, ON, 20_000, "power-up after a minimum rst_n");
    run_case("small");

    @(negedge pclk);
    pulse_presetn(2);
    apb_read(CTRL, data);
    if (data != 0) begin
      fail("CTRL is not 0 after presetn");
    end
    settle_copies();
    wait_status(ON | BUSY, 0, 20_000, "power-down after a minimum presetn");
    power_up("after a minimum presetn");
    run_case("small_b");

    @(negedge pclk);
    fork
      pulse_presetn(2);
      pulse_rst_n(4);
    join
    apb_read(STATUS, status);
    if (status != 0) begin
      fail($sformatf("STATUS reads %h right after both resets", status));
    end
    start = $realtime;
    while ($realtime - start < 3_000) begin
      @(negedge clk);
      if (pwr_req !== 1'b0) begin
        fail("pwr_req rose after both resets, with ENGINE_ON 0");
        break;
      end
    end
    power_up("after both resets");
    run_case("small");

    // a reset in each cycle of a command's crossing
    for (int point = 0; point < 13; point++) begin
      sweep_point(1'b0, (point % 2) ? CLEAR : BIST, point, 0.0);
    end
    run_bist("reference BIST", bist_time);
    for (int point = 0; point < 13; point++) begin
      sweep_point(1'b1, (point % 2) ? CLEAR : BIST, point, bist_time);
    end

    // rst_n between two clk edges with a beat offered and records leaving
    foreach (handshake_reset_phase[i]) begin
      rst_n_in_handshakes(handshake_reset_phase[i]);
    end

    // COMMAND_PENDING across rst_n, after a finished clear
    for (int variant = 0; variant < 2; variant++) begin
      pending_across_rst_n(variant == 1);
    end
  endtask

  real handshake_reset_phase [3] = '{0.15, 0.45, 0.8};

  // rst_n falls `phase` of a cycle after an edge at which a beat of mixed was offered with s_axis_tready high
  // and a beat of records with m_axis_tready high, and the source keeps its beat offered through the reset
  task automatic rst_n_in_handshakes(input real phase);
    string what;
    longint records_before;
    realtime start;
    what = $sformatf("rst_n %0.2f cycles after an edge", phase);
    load_input("mixed");
    expect_case("mixed");
    sink_steady(100);
    records_before = tb_records;
    source_start();
    start = $realtime;
    forever begin
      @(posedge clk);
      #(phase * clk_period_ns);
      if (tb_records - records_before >= 4 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1
          && m_axis_tvalid === 1'b1) begin
        break;
      end
      if ($realtime - start > 5_000) begin
        fail($sformatf("%s: no cycle had beats offered on both streams with both readies high", what));
        break;
      end
    end

    offer_through_reset = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    source_abort = 1'b1;
    offer_through_reset = 1'b0;
    @(negedge clk);
    settle_copies();
    wait_status(ON, ON, 20_000, {what, ": power-up"});
  endtask

  // STATUS is read back to back across an rst_n of four cycles and for 200 ns after it. With `write_command`,
  // a clear is written in place of the first read whose setup edge is 20 ns or more after rst_n falls. Nothing is
  // pending before, so the write must complete without pslverr, and the engine, off at that time, drops it.
  task automatic pending_across_rst_n(input bit write_command);
    string what;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit written;
    realtime fell_at;
    realtime rose_at;
    realtime start;
    what = write_command ? "clear written after rst_n" : "STATUS across rst_n";
    clear_table(what);
    fell_at = -1.0;
    rose_at = -1.0;
    written = 1'b0;
    fork
      begin
        #60.3;
        rst_n = 1'b0;
        fell_at = $realtime;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        rose_at = $realtime;
      end
      begin
        while (rose_at < 0 || $realtime - rose_at < 200) begin
          if (write_command && !written && fell_at >= 0 && $realtime + 5.0 - fell_at >= 20) begin
            apb_transfer(1'b1, COMMAND, CLEAR, unused, error);
            written = 1'b1;
            if (error) begin
              fail($sformatf("%s: the COMMAND write %0.1f ns after rst_n fell gave pslverr", what,
                             apb_setup_edge - fell_at));
            end
          end else begin
            read_status(status);
            if (status[6] && !written) begin
              fail($sformatf("%s: STATUS reads %h %0.1f ns after rst_n fell, with no command written", what,
                             status, apb_setup_edge - fell_at));
            end
          end
        end
      end
    join

    // no command starts once the engine is on again, and the table is not cleared under small
    settle_copies();
    wait_status(ON, ON, 20_000, {what, ": power-up"});
    start = $realtime;
    while ($realtime - start < 1_000) begin
      read_status(status);
      if ((status & (BUSY | COMMAND_PENDING)) != 0) begin
        fail($sformatf("%s: a command ran after the engine came back on, STATUS %h", what, status));
        break;
      end
    end
    if (write_command) begin
      run_case("small");
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    bit seen_busy;
    realtime start;
    logic [11:0] unmapped [6] = '{12'h00C, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};

    // values after reset
    settle_copies();
    apb_read(CTRL, data);
    if (data != 0) fail($sformatf("CTRL reset value is %h", data));
    apb_read(COMMAND, data);
    if (data != 0) fail($sformatf("COMMAND reads %h", data));
    apb_read(STATUS, data);
    if (data != 0) fail($sformatf("STATUS reset value is %h", data));
    apb_read(TUPLE_COUNT, data);
    if (data != 0) fail($sformatf("TUPLE_COUNT reset value is %h", data));
    apb_read(RESULT_COUNT, data);
    if (data != 0) fail($sformatf("RESULT_COUNT reset value is %h", data));
    apb_read(BATCH_COUNT, data);
    if (data != 0) fail($sformatf("BATCH_COUNT reset value is %h", data));

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    apb_expect_error(1'b1, STATUS, 32'hFFFF_FFFF);
    apb_expect_error(1'b1, TUPLE_COUNT, 32'h1234_5678);
    apb_expect_error(1'b1, RESULT_COUNT, 32'h1234_5678);
    apb_expect_error(1'b1, BATCH_COUNT, 32'h1234_5678);
    apb_read(CTRL, data);
    if (data != 0) fail("a failed write changed CTRL");
    settle_copies();
    apb_read(TUPLE_COUNT, data);
    if (data != 0) fail("a failed write changed TUPLE_COUNT");
    if (pwr_req !== 1'b0) fail("pwr_req rose after failed writes");

    // bits 1:0 of the address are ignored
    apb_write(CTRL | 12'h2, 32'h0);
    apb_read(STATUS | 12'h3, data);
    if (data != 0) fail($sformatf("STATUS at 0x00B reads %h", data));

    // pwr_good without a request is ignored, and power-up waits for it to read low
    rail_force_high = 1'b1;
    #1000;
    expect_status(ON | BUSY | FAULT, 0, "pwr_good high without a request");
    apb_write(CTRL | 12'h3, 32'h1);
    apb_read(CTRL | 12'h1, data);
    if (data != 1) fail($sformatf("CTRL reads %h after writing 1", data));
    #2000;
    if (pwr_req !== 1'b0) fail("pwr_req rose while pwr_good was high without a request");
    expect_status(ON | FAULT, 0, "ENGINE_ON with pwr_good high without a request");

    // STATUS through a power-up
    rail_force_high = 1'b0;
    start = $realtime;
    seen_busy = 1'b0;
    forever begin
      read_status(status);
      if (status[1]) seen_busy = 1'b1;
      if (status[0]) break;
      if ($realtime - start > 20_000) begin
        fail($sformatf("power-up: STATUS %h after 20 us", status));
        break;
      end
    end
    if (!seen_busy) fail("BUSY was never seen during power-up");
    if (status != ON) fail($sformatf("STATUS is %h once on, expected %h", status, ON));

    // counters
    run_case("small");
    check_counters("registers after small");

    // STATUS through a power-down, with the counters kept
    apb_write(CTRL, 32'h0);
    start = $realtime;
    seen_busy = 1'b0;
    forever begin
      read_status(status);
      if (status[1]) seen_busy = 1'b1;
      if ((status & (ON | BUSY)) == 0) break;
      if ($realtime - start > 20_000) begin
        fail($sformatf("power-down: STATUS %h after 20 us", status));
        break;
      end
    end
    if (status != 0) fail($sformatf("STATUS is %h once off, expected 0", status));
    check_counters("registers after power-down");
    power_up("registers");
    run_case("small");
    check_counters("registers after a second small");

    // rst_n clears the counters and keeps CTRL
    @(negedge clk);
    pulse_rst_n(8);
    apb_read(CTRL, data);
    if (data != 1) fail($sformatf("CTRL is %h after rst_n", data));
    settle_copies();
    wait_status(ON, ON, 20_000, "power-up after rst_n");
    check_counters("registers after rst_n");
    run_case("small_b");
    check_counters("registers after small_b");

    // COMMAND reads 0 after a write
    apb_write(COMMAND, CLEAR);
    apb_read(COMMAND, data);
    if (data != 0) fail($sformatf("COMMAND reads %h after a write", data));
    wait_command_taken("clear in registers");

    // APB writes during presetn, at its minimum length plus one and longer
    for (int hold = 3; hold <= 8; hold += 5) begin
      writes_during_presetn(hold);
    end

    // STATUS and the counters read at once after presetn, in mid-stream and through a drain
    clear_table("presetn with results leaving");
    foreach (output_presetn_hold[i]) begin
      presetn_with_output(output_presetn_hold[i]);
    end
  endtask

  int output_presetn_hold [4] = '{2, 3, 4, 180};

  // CTRL writes of 1 back to back through a presetn of `hold` pclk cycles, the first with its setup edge just
  // before the fall. An access that has waited two cycles is dropped, as a master reset with the block would
  // drop it. Right after presetn, CTRL is written and read back with no wait state, and the engine, which saw
  // ENGINE_ON 0 meanwhile, powers down and up again.
  task automatic writes_during_presetn(input int hold);
    string what;
    logic [31:0] data;
    realtime fell_at;
    int low;
    int waited;
    int writes;
    what = $sformatf("presetn of %0d pclk cycles", hold);

    // ENGINE_ON 0 acts only once a running command ends, so the engine must be idle here
    wait_status(ON | BUSY, ON, 10_000, {what, ": engine on and idle"});
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = CTRL;
    apb_pwdata = 32'h1;
    writes = 1;
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    fell_at = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    low = 0;
    forever begin
      @(posedge pclk);
      low++;
      @(negedge pclk);
      if (low == hold) begin
        break;
      end
      if (apb_psel && !apb_penable) begin
        apb_penable = 1'b1;
        waited = 0;
      end else if (apb_penable) begin
        waited++;
        if (waited == 2) begin
          apb_penable = 1'b0;
          apb_psel = writes < 3;
          writes += int'(apb_psel);
        end
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    presetn = 1'b1;
    note($sformatf("%s: %0d CTRL writes were made during it", what, writes));

    // the first cycle after presetn
    apb_ended_at = $realtime;
    apb_write(CTRL, 32'h1);
    apb_read(CTRL, data);
    if (data != 1) begin
      fail($sformatf("%s: CTRL reads %h right after it was written 1", what, data));
    end
    wait_status(ON, ON, 20_000, {what, ": power-up"});
    if (request_fell_at < fell_at) begin
      fail($sformatf("%s: the engine did not power down", what));
    end
  endtask

  // Each read of STATUS, BATCH_COUNT and RESULT_COUNT must be 0, or show what the ports showed at some time
  // from 100 ns before its setup edge, and not before `reset_end`, to its access edge
  function automatic longint count_at(input bit batches, input realtime at);
    longint count;
    count = 0;
    for (int i = 0; i < count_time.size() && count_time[i] <= at; i++) begin
      count = batches ? count_batches[i] : count_records[i];
    end
    return count;
  endfunction

  string copy_name [3] = '{"STATUS", "BATCH_COUNT", "RESULT_COUNT"};
  string count_name [3] = '{"", "batches", "records"};

  task automatic read_copies_against_ports(input int rounds, input realtime reset_end, input string what);
    logic [11:0] address [3] = '{STATUS, BATCH_COUNT, RESULT_COUNT};
    logic [31:0] value;
    realtime from;
    realtime to;
    int index;
    for (int read = 0; read < 3 * rounds; read++) begin
      index = read % 3;
      apb_read(address[index], value);
      from = apb_setup_edge - 100.0 > reset_end ? apb_setup_edge - 100.0 : reset_end;
      to = apb_ended_at - 5.0;
      if (index == 0) begin
        if (value != 0 && (value[2] || (value[0] && pwr_req !== 1'b1 && request_fell_at < from))) begin
          fail($sformatf("%s: STATUS read %h, but pwr_req was low from %0.1f to %0.1f ns", what, value, from, to));
        end
      end else if (value != 0 && !count_held(index == 1, value, from, to)) begin
        fail($sformatf("%s: %s read %0d, but m_axis showed %0d to %0d %s from %0.1f to %0.1f ns", what,
                       copy_name[index], value, count_at(index == 1, from), count_at(index == 1, to),
                       count_name[index], from, to));
      end
    end
  endtask

  // A presetn of a few pclk cycles falls while short_batches streams with m_axis_tready high, so that records
  // and batch ends leave in nearly every cycle, and the engine then powers down and cuts the open batch. A long
  // one is held for 1.8 us while the power-down that it causes drains small's held results with m_axis_tready
  // toggling.
  task automatic presetn_with_output(input int hold);
    string what;
    string name;
    realtime start;
    longint records_before;
    bit drain;
    drain = hold > 100;
    what = drain ? "through a drain" : "in mid-stream";
    what = $sformatf("presetn of %0d pclk cycles %s", hold, what);
    name = drain ? "small" : "short_batches";
    load_input(name);
    expect_case(name);
    if (drain) begin
      send_with_output_held(what);
    end else begin
      sink_steady(100);
      source_start();
      start = $realtime;
      while (batches_seen - case_first_batch < 40 && $realtime - start < 5_000) begin
        @(negedge clk);
      end
    end

    records_before = tb_records;
    @(negedge pclk);
    presetn = 1'b0;
    if (drain) begin
      sink_bursts(40, 2);
    end
    repeat (hold) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_ended_at = $realtime;
    read_copies_against_ports(4, $realtime, what);
    if (tb_records == records_before) begin
      fail($sformatf("%s: no record left during presetn", what));
    end
    sink_steady(100);

    wait_status(ON | BUSY, 0, 20_000, {what, ": power-down"});
    source_abort = 1'b1;
    @(negedge clk);
    truncate_case(accepted_batches, input_batch_open);
    source_discard = input_batch_open;
    if (input_batch_open) begin
      source_finish_batch();
    end
    power_up(what);
    wait_source(20_000, {what, ": rest of the cut batch"});
    wait_results(20_000, what);
    source_discard = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end in time");
    finish_run();
  end

  // Runs. Verilator copies every task into the process that calls it, and with all runs in one process the C++
  // compiler spent many minutes on the one function that it got. So each run has a process of its own.
  bit run_started = 1'b0;

  task automatic end_run();
    repeat (200) @(negedge clk);
    if (!scoreboard_done()) begin
      fail($sformatf("run ended with %0d output batches and %0d records still expected", batches_expected - batches_seen,
                     records_outstanding()));
    end
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($urandom(seed));
    scoreboard_clear();
    start_up();
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));
    if (string_hash("123456789") != 32'hE306_9283 || key_hash(64'h3837_3635_3433_3231) != string_hash("12345678")) begin
      fail("the bench's CRC-32C is wrong");
    end
    case (test_name)
      "workload", "directed", "overflow", "stalls", "power", "fault", "commands", "resets", "registers", "bist_fault",
      "walks": begin
        run_started = 1'b1;
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "directed") begin
      run_directed();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "overflow") begin
      run_overflow();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stalls") begin
      run_stalls();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "power") begin
      run_power();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fault") begin
      run_fault();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "commands") begin
      run_commands();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist_fault") begin
      run_bist_fault();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "walks") begin
      run_walks();
      end_run();
    end
  end

endmodule
