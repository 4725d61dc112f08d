`timescale 1ns / 1ps

`include "tb/bgu_tb_memory.svh"
`include "tb/bgu_tb_monitor.svh"

module bgu_tb;
  import bgu_pkg::*;

  // CLOCKS AND RESETS
  real  clk_period_ns = 0.938;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // clk stops low while clk_enable is 0, as before a power-on reset
  bit clk_enable = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      if (clk || clk_enable)
        clk = ~clk;
    end
  end

  // reg_clk starts at an odd offset so that its phase against clk keeps moving.
  initial begin
    #1.713;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // rst_n as the bench's sources, sink and model take it: low at a clk edge, or fallen since
  // the edge before, so that a pulse between two edges resets them as it resets the core
  bit  core_fell = 1'b0;
  wire core_reset = !rst_n || core_fell;

  always @(negedge rst_n) core_fell = 1'b1;
  always @(posedge clk) core_fell <= 1'b0;

  longint cycle = 0;
  longint reg_cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // DESIGN UNDER TEST
  logic         entry_tvalid = 1'b0;
  wire          entry_tready;
  logic [63:0]  entry_tdata = '0;
  logic         entry_tlast = 1'b0;
  wire          mem_arvalid;
  wire          mem_arready;
  wire  [39:0]  mem_araddr;
  wire  [7:0]   mem_arlen;
  wire  [2:0]   mem_arsize;
  wire  [1:0]   mem_arburst;
  wire          mem_rvalid;
  wire          mem_rready;
  wire  [255:0] mem_rdata;
  wire  [1:0]   mem_rresp;
  wire          mem_rlast;
  wire          bev_valid;
  logic         bev_ready = 1'b0;
  wire  [255:0] bev_data;
  wire          bev_last;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [3:0]   scan_out;

  bgu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .entry_tvalid (entry_tvalid),
    .entry_tready (entry_tready),
    .entry_tdata  (entry_tdata),
    .entry_tlast  (entry_tlast),
    .mem_arvalid  (mem_arvalid),
    .mem_arready  (mem_arready),
    .mem_araddr   (mem_araddr),
    .mem_arlen    (mem_arlen),
    .mem_arsize   (mem_arsize),
    .mem_arburst  (mem_arburst),
    .mem_rvalid   (mem_rvalid),
    .mem_rready   (mem_rready),
    .mem_rdata    (mem_rdata),
    .mem_rresp    (mem_rresp),
    .mem_rlast    (mem_rlast),
    .bev_valid    (bev_valid),
    .bev_ready    (bev_ready),
    .bev_data     (bev_data),
    .bev_last     (bev_last),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_enable  (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // FEATURE MEMORY
  int          memory_latency = 40;
  int          memory_arready_percent = 100;
  int          memory_gap_percent = 0;
  int          error_response_burst = -1;
  int          missing_last_burst = -1;
  int          early_last_burst = -1;
  logic [63:0] seed = 64'd1;
  logic [63:0] feature_seed = 64'h0;
  wire  [39:0] beat_address;
  int          memory_outstanding;
  int          memory_bursts;
  int          memory_read_errors;
  int          memory_errors;

  bgu_tb_memory memory (
    .clk                  (clk),
    .rst_n                (!core_reset),
    .mem_arvalid          (mem_arvalid),
    .mem_arready          (mem_arready),
    .mem_araddr           (mem_araddr),
    .mem_rvalid           (mem_rvalid),
    .mem_rready           (mem_rready),
    .mem_rresp            (mem_rresp),
    .mem_rlast            (mem_rlast),
    .beat_address         (beat_address),
    .latency              (memory_latency),
    .arready_percent      (memory_arready_percent),
    .rvalid_gap_percent   (memory_gap_percent),
    .seed                 (seed),
    .error_response_burst (error_response_burst),
    .missing_last_burst   (missing_last_burst),
    .early_last_burst     (early_last_burst),
    .outstanding          (memory_outstanding),
    .bursts_accepted      (memory_bursts),
    .injected_errors      (memory_read_errors),
    .errors               (memory_errors)
  );

  assign mem_rdata = beat_data(beat_address, feature_seed);

  // Read beats taken since the last core reset
  int beats_taken = 0;

  always @(posedge clk) begin
    if (core_reset)
      beats_taken = 0;
    else if (mem_rvalid && mem_rready)
      beats_taken++;
  end

  // PROTOCOL MONITOR
  int monitor_errors;

  bgu_tb_monitor monitor (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .entry_tready (entry_tready),
    .mem_arvalid  (mem_arvalid),
    .mem_arready  (mem_arready),
    .mem_araddr   (mem_araddr),
    .mem_arlen    (mem_arlen),
    .mem_arsize   (mem_arsize),
    .mem_arburst  (mem_arburst),
    .mem_rready   (mem_rready),
    .bev_valid    (bev_valid),
    .bev_ready    (bev_ready),
    .bev_data     (bev_data),
    .bev_last     (bev_last),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .errors       (monitor_errors)
  );

  // VERDICT
  int    errors = 0;
  string test_name = "workload";

  function automatic int all_errors();
    return errors + memory_errors + monitor_errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endtask

  task automatic finish_run();
    reg_expect(ADDR_STATUS, IDLE, IDLE, "IDLE at the end of the run");
    repeat (20) @(posedge clk);
    if (all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", all_errors(), test_name);
    $finish;
  endtask

  always @(posedge clk) begin
    if (all_errors() >= 12) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", all_errors(), test_name);
      $finish;
    end
  end

  // RANDOM NUMBERS
  // Each process has its own xorshift state, so that one test's draws don't move another's.
  logic [63:0] test_random = 64'h1;
  logic [63:0] source_random = 64'h2;
  logic [63:0] sink_random = 64'h3;
  logic [63:0] request_random = 64'h4;

  // The helpers below take their state as arguments and are not inlined, and
  // loops carry unroll_disable. Verilator would otherwise copy them into every
  // caller, and the bench would take many minutes to compile.
  function automatic logic [63:0] step_random(inout logic [63:0] state);
    /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(inout logic [63:0] state, input int bound);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = step_random(state);
    return int'(value[47:16] % 32'(bound));
  endfunction

  function automatic int draw(input int bound);
    return below(test_random, bound);
  endfunction

  // FEATURE DATA
  // Every feature byte is a hash of its byte address, so tiles need no storage.
  function automatic logic [7:0] feature_byte(input logic [39:0] address, input logic [63:0] salt);
    /* verilator no_inline_task */
    logic [63:0] x;
    x = {24'd0, address} ^ salt;
    x = x * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    return x[39:32];
  endfunction

  function automatic logic [255:0] beat_data(input logic [39:0] address, input logic [63:0] salt);
    /* verilator no_inline_task */
    logic [255:0] data;
    /* verilator unroll_disable */
    for (int j = 0; j < 32; j++)
      data[8*j +: 8] = feature_byte(address + 40'(j), salt);
    return data;
  endfunction

  function automatic logic [39:0] feature_address(input logic [39:0] tile, input int x, input int y, input int channel);
    /* verilator no_inline_task */
    int beat;
    int pixel;
    beat = 16 * (channel / 8) + 4 * (y / 2) + x / 2;
    pixel = 2 * (y % 2) + x % 2;
    return tile + 40'(32 * beat + 8 * pixel + channel % 8);
  endfunction

  // ARITHMETIC
  function automatic longint rhe(input longint value, input int shift);
    /* verilator no_inline_task */
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic logic [7:0] sat8(input longint value);
    /* verilator no_inline_task */
    if (value > 127)
      return 8'h7F;
    if (value < -128)
      return 8'h80;
    return value[7:0];
  endfunction

  // Lane values of one entry over the 32 channels
  function automatic void gather_entry(input logic [63:0] entry, input logic [39:0] tile, input logic [63:0] salt,
                                       output int lane [32]);
    /* verilator no_inline_task */
    int x;
    int y;
    int feature;
    int weight;
    int sum;
    /* verilator unroll_disable */
    for (int c = 0; c < 32; c++) begin
      sum = 0;
      /* verilator unroll_disable */
      for (int tap = 0; tap < 4; tap++) begin
        x = int'(entry[OX_LSB +: 3]) + tap % 2;
        y = int'(entry[OY_LSB +: 3]) + tap / 2;
        feature = int'($signed(feature_byte(feature_address(tile, x, y, c), salt)));
        weight = int'(entry[8 * tap +: 8]);
        sum += feature * weight;
      end
      lane[c] = int'(rhe(longint'(sum), 4));
    end
  endfunction

  // CONFIGURATION AS HELD BY THE BLOCK
  logic [28:0] config_base [8];
  logic [28:0] config_pitch [8];
  logic [7:0]  config_scale_one = '0;
  logic [7:0]  config_scale_two = '0;
  logic [4:0]  config_shift = '0;

  initial begin
    /* verilator unroll_disable */
    for (int c = 0; c < 8; c++) begin
      config_base[c] = '0;
      config_pitch[c] = '0;
    end
  end

  function automatic logic [39:0] tile_address(input logic [14:0] tag);
    logic [63:0] index;
    index = 64'(config_base[tag[14:12]]) + 64'(tag[11:6]) * 64'(config_pitch[tag[14:12]]) + 64'(tag[5:0]);
    return {index[28:0], 11'd0};
  endfunction

  // REFERENCE MODEL
  // One call per chunk, in arrival order. It queues the chunk's 64 beats, the
  // addresses of its bursts in gather order, and its counter events.
  logic [255:0] expected_beats [$];
  int           expected_beat_chunk [$];
  logic [39:0]  expected_bursts [$];
  int           expected_burst_chunk [$];
  longint       expect_entries = 0;
  longint       expect_illegal = 0;
  longint       expect_duplicate = 0;
  longint       expect_spill = 0;
  int           chunks_modelled = 0;
  int           model_lane [128][32];

  function automatic void model_chunk(input logic [63:0] entries [$]);
    int          bucket_of [128];
    logic [14:0] tags [16];
    int          tag_count;
    int          order [$];
    bit          written [128];
    logic [63:0] entry;
    logic [14:0] tag;
    int          found;
    int          key;
    int          count;
    int          lane [32];
    logic [255:0] beat;
    longint      value;
    int          scale_one;
    int          scale_two;

    tag_count = 0;
    count = entries.size() < CHUNK_ENTRIES ? entries.size() : CHUNK_ENTRIES;
    if (entries.size() > CHUNK_ENTRIES)
      expect_illegal += entries.size() - CHUNK_ENTRIES;

    // buckets and spill list
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      entry = entries[i];
      bucket_of[i] = -1;
      if (entry[OX_LSB +: 3] == 3'd7 || entry[OY_LSB +: 3] == 3'd7 || entry[63:RESERVED_LSB] != '0) begin
        expect_illegal++;
        continue;
      end
      expect_entries++;
      tag = entry[CAMERA_LSB + 2 : TILE_X_LSB];
      found = -1;
      /* verilator unroll_disable */
      for (int b = 0; b < tag_count; b++)
        if (tags[b] == tag)
          found = b;
      if (found < 0 && tag_count < BUCKETS) begin
        tags[tag_count] = tag;
        found = tag_count;
        tag_count++;
      end
      bucket_of[i] = found < 0 ? BUCKETS : found;
    end

    // gather order
    /* verilator unroll_disable */
    for (int b = 0; b <= BUCKETS; b++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++)
        if (bucket_of[i] == b)
          order.push_back(i);
    end
    /* verilator unroll_disable */
    for (int b = 0; b < tag_count; b++) begin
      expected_bursts.push_back(tile_address(tags[b]));
      expected_burst_chunk.push_back(chunks_modelled);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++)
      if (bucket_of[i] == BUCKETS) begin
        expect_spill++;
        expected_bursts.push_back(tile_address(entries[i][CAMERA_LSB + 2 : TILE_X_LSB]));
        expected_burst_chunk.push_back(chunks_modelled);
      end

    // gather lanes
    /* verilator unroll_disable */
    for (int k = 0; k < 128; k++)
      written[k] = 1'b0;
    /* verilator unroll_disable */
    foreach (order[n]) begin
      entry = entries[order[n]];
      key = 2 * int'(entry[CELL_LSB +: 6]) + int'(entry[SLOT_BIT]);
      gather_entry(entry, tile_address(entry[CAMERA_LSB + 2 : TILE_X_LSB]), feature_seed, lane);
      if (written[key])
        expect_duplicate++;
      written[key] = 1'b1;
      /* verilator unroll_disable */
      for (int c = 0; c < 32; c++)
        model_lane[key][c] = lane[c];
    end

    // writeback
    scale_one = int'(config_scale_one);
    scale_two = int'(config_scale_two);
    /* verilator unroll_disable */
    for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 32; c++) begin
        if (written[2 * cell_number] && written[2 * cell_number + 1])
          value = rhe(longint'(model_lane[2 * cell_number][c] + model_lane[2 * cell_number + 1][c]) * scale_two, int'(config_shift));
        else if (written[2 * cell_number])
          value = rhe(longint'(model_lane[2 * cell_number][c]) * scale_one, int'(config_shift));
        else if (written[2 * cell_number + 1])
          value = rhe(longint'(model_lane[2 * cell_number + 1][c]) * scale_one, int'(config_shift));
        else
          value = 0;
        beat[8 * c +: 8] = sat8(value);
      end
      expected_beats.push_back(beat);
      expected_beat_chunk.push_back(chunks_modelled);
    end
    chunks_modelled++;
  endfunction


  // ENTRY SOURCE
  logic [64:0] source_queue [$];
  int          source_gap_percent = 0;
  bit          source_hold = 1'b0;
  bit          source_mid_chunk = 1'b0;
  int          source_taken_in_chunk = 0;
  longint      first_accept_cycle [$];
  bit          entries_allowed = 1'b0;
  bit          stop_at_boundary = 1'b0;
  longint      last_tlast_cycle = -1;

  always @(posedge clk) begin
    if (core_reset) begin
      source_queue.delete();
      entry_tvalid <= 1'b0;
      source_mid_chunk = 1'b0;
      source_taken_in_chunk = 0;
      entries_allowed = 1'b0;
      stop_at_boundary = 1'b0;
    end else begin
      if (entry_tvalid && entry_tready) begin
        if (!entries_allowed)
          fail($sformatf("entry %h taken while the block should refuse it", entry_tdata));
        if (!source_mid_chunk)
          first_accept_cycle.push_back(cycle);
        source_taken_in_chunk = entry_tlast ? 0 : source_taken_in_chunk + 1;
        source_mid_chunk = !entry_tlast;
        if (entry_tlast)
          last_tlast_cycle = cycle;
        if (entry_tlast && stop_at_boundary) begin
          entries_allowed = 1'b0;
          stop_at_boundary = 1'b0;
        end
      end
      if (!(entry_tvalid && !entry_tready)) begin
        if (source_queue.size() > 0 && !source_hold && below(source_random, 100) >= source_gap_percent) begin
          {entry_tlast, entry_tdata} <= source_queue.pop_front();
          entry_tvalid <= 1'b1;
        end else begin
          entry_tvalid <= 1'b0;
          entry_tdata <= step_random(source_random);
          entry_tlast <= source_random[40];
        end
      end
    end
  end

  // READ ADDRESS ORDER
  always @(posedge clk) begin
    if (core_reset) begin
      expected_bursts.delete();
      expected_burst_chunk.delete();
    end else if (mem_arvalid && mem_arready) begin
      if (expected_bursts.size() == 0)
        fail($sformatf("read burst at %h that no chunk needs", mem_araddr));
      else begin
        if (mem_araddr != expected_bursts[0])
          fail($sformatf("read burst at %h, expected %h for chunk %0d", mem_araddr, expected_bursts[0],
                         expected_burst_chunk[0]));
        void'(expected_bursts.pop_front());
        void'(expected_burst_chunk.pop_front());
      end
    end
  end

  // OUTPUT SINK AND SCOREBOARD
  int     sink_ready_percent = 100;
  bit     sink_force_low = 1'b0;
  int     beats_received = 0;
  int     cell_received = 0;
  longint chunks_sent = 0;

  always @(posedge clk) begin
    logic [255:0] expected;
    if (core_reset) begin
      expected_beats.delete();
      expected_beat_chunk.delete();
      bev_ready <= 1'b0;
      cell_received = 0;
    end else begin
      if (bev_valid && bev_ready) begin
        if (expected_beats.size() == 0)
          fail($sformatf("bev beat %h with no chunk pending", bev_data));
        else begin
          expected = expected_beats.pop_front();
          if (bev_data != expected || bev_last != (cell_received == CELLS - 1))
            fail($sformatf("chunk %0d cell %0d: beat %h last %b, expected %h last %b", expected_beat_chunk[0],
                           cell_received, bev_data, bev_last, expected, cell_received == CELLS - 1));
          void'(expected_beat_chunk.pop_front());
        end
        beats_received++;
        if (cell_received == CELLS - 1)
          chunks_sent++;
        cell_received = (cell_received + 1) % CELLS;
      end
      bev_ready <= !sink_force_low && below(sink_random, 100) < sink_ready_percent;
    end
  end

  // MODEL STATE ACROSS A CORE RESET
  // The configuration and counters return to their reset values, and every
  // chunk in flight is abandoned with the sources.
  int read_error_base = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      /* verilator unroll_disable */
      for (int c = 0; c < 8; c++) begin
        config_base[c] = '0;
        config_pitch[c] = '0;
      end
      config_scale_one = '0;
      config_scale_two = '0;
      config_shift = '0;
      expect_entries = 0;
      expect_illegal = 0;
      expect_duplicate = 0;
      expect_spill = 0;
      chunks_sent = 0;
      read_error_base = memory_read_errors;
    end
  end

  // REGISTER REQUESTER
  // Four-phase master on reg_clk. A test posts one access and waits for it to be
  // done or abandoned by a register reset. request_state: 0 idle, 1 waiting for
  // reg_ack, 2 waiting for reg_ack to fall, 3 holding reg_req after reg_ack.
  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  bit          request_check = 1'b0;     // compare read data with request_value under request_mask
  bit          request_may_abandon = 1'b0;
  logic [31:0] request_mask = '0;
  logic [31:0] request_value = '0;
  string       request_what = "";
  logic [5:0]  request_address = '0;
  logic [31:0] request_data = '0;
  bit          request_done = 1'b0;
  bit          request_abandoned = 1'b0;
  logic [31:0] request_read_data = '0;
  int          request_state = 0;
  int          request_edges = 0;
  int          request_hold_edges = 0;
  int          hold_left = 0;
  bit          request_raised_in_reset = 1'b0;
  bit          request_ack_seen = 1'b0;
  int          core_running_edges = 0;
  int          front_running_edges = 0;
  int          front_running_at_raise = 0;

  function automatic bit front_end_register(input logic [5:0] address);
    return address == ADDR_ID || address == ADDR_CORE;
  endfunction

  always @(posedge reg_clk) begin
    core_running_edges = rst_n ? core_running_edges + 1 : 0;
    front_running_edges = reg_rst_n ? front_running_edges + 1 : 0;
    if (!reg_rst_n) begin
      if (request_state != 0) begin
        request_abandoned = 1'b1;
        if (!request_may_abandon)
          fail($sformatf("access to %h abandoned by a register reset", request_address));
      end
      request_state = 0;
      reg_req <= 1'b0;
    end else begin
      case (request_state)
        0: begin
          if (request_pending) begin
            reg_req <= 1'b1;
            reg_we <= request_write;
            reg_addr <= request_address;
            reg_wdata <= request_data;
            request_pending = 1'b0;
            request_edges = 0;
            request_ack_seen = 1'b0;
            request_raised_in_reset = !rst_n;
            front_running_at_raise = front_running_edges;
            request_state = 1;
          end else begin
            reg_we <= step_random(request_random) > 64'h8000_0000_0000_0000;
            reg_addr <= request_random[21:16];
            reg_wdata <= request_random[63:32];
          end
        end
        1: begin
          request_edges++;
          if (reg_ack) begin
            request_read_data = reg_rdata;
            request_ack_seen = 1'b1;
            if (request_write && reg_rdata != 32'd0)
              fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", reg_rdata, request_address));
            if (request_raised_in_reset && !rst_n && !front_end_register(request_address))
              fail($sformatf("access to %h raised in a core reset acknowledged during it", request_address));
            if (front_end_register(request_address) && request_edges > (front_running_at_raise >= 4 ? 3 : 7))
              fail($sformatf("access to %h acknowledged after %0d reg_clk cycles", request_address, request_edges));
            if (request_hold_edges > 0) begin
              hold_left = request_hold_edges;
              request_state = 3;
            end else begin
              reg_req <= 1'b0;
              request_state = 2;
            end
          end else if (request_edges > 3000 || (core_running_edges > 40 && request_edges > 40)) begin
            fail($sformatf("no reg_ack for the access to %h", request_address));
            reg_req <= 1'b0;
            request_abandoned = 1'b1;
            request_state = 0;
          end
        end
        3: begin
          hold_left--;
          if (!reg_ack)
            fail("reg_ack fell while reg_req was held");
          if (hold_left <= 0) begin
            reg_req <= 1'b0;
            request_edges = 0;
            request_state = 2;
          end
        end
        2: begin
          request_edges++;
          if (!reg_ack) begin
            if (request_check && (request_read_data & request_mask) != (request_value & request_mask))
              fail($sformatf("%s: register %h reads %h, expected %h under mask %h", request_what, request_address,
                             request_read_data, request_value, request_mask));
            request_done = 1'b1;
            request_state = 0;
          end else if (request_edges > 3000 || (core_running_edges > 40 && request_edges > 40)) begin
            fail($sformatf("reg_ack stays high after the access to %h", request_address));
            request_abandoned = 1'b1;
            request_state = 0;
          end
        end
        default: request_state = 0;
      endcase
    end
  end

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit abandoned);
    request_write = write;
    request_address = address;
    request_data = data;
    request_check = 1'b0;
    request_may_abandon = 1'b1;
    request_done = 1'b0;
    request_abandoned = 1'b0;
    request_pending = 1'b1;
    wait (request_done || request_abandoned);
    read_data = request_read_data;
    abandoned = request_abandoned;
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_check = 1'b0;
    request_may_abandon = 1'b0;
    request_done = 1'b0;
    request_abandoned = 1'b0;
    request_pending = 1'b1;
    wait (request_done || request_abandoned);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    request_write = 1'b0;
    request_address = address;
    request_check = 1'b0;
    request_may_abandon = 1'b0;
    request_done = 1'b0;
    request_abandoned = 1'b0;
    request_pending = 1'b1;
    wait (request_done || request_abandoned);
    data = request_read_data;
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    request_write = 1'b0;
    request_address = address;
    request_check = 1'b1;
    request_mask = mask;
    request_value = value;
    request_what = what;
    request_may_abandon = 1'b0;
    request_done = 1'b0;
    request_abandoned = 1'b0;
    request_pending = 1'b1;
    wait (request_done || request_abandoned);
  endtask

  // BLOCK CONTROL
  localparam logic [31:0] RUNNING = 32'h1;
  localparam logic [31:0] IDLE = 32'h2;
  localparam logic [31:0] CFG_ERR = 32'h4;

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
    logic [31:0] status;
    /* verilator unroll_disable */
    for (int i = 0; i < polls; i++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
      repeat (20) @(posedge clk);
    end
    fail($sformatf("%s: STATUS stays %h, expected %h under mask %h", what, status, value, mask));
  endtask

  task automatic wait_core_ready();
    logic [31:0] core;
    /* verilator unroll_disable */
    for (int i = 0; i < 50; i++) begin
      reg_read(ADDR_CORE, core);
      if (core == 32'd0)
        return;
    end
    fail("CORE_RESET never falls");
  endtask

  task automatic start_block();
    entries_allowed = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic stop_block();
    reg_write(ADDR_CTRL, 32'h2);
    if (source_mid_chunk)
      stop_at_boundary = 1'b1;
    else
      entries_allowed = 1'b0;
  endtask

  task automatic stop_and_wait_idle();
    stop_block();
    wait_status(RUNNING | IDLE, IDLE, 400, "after STOP");
  endtask

  task automatic set_scale(input int scale_one, input int scale_two, input int shift);
    wait (model_pending == 0);
    reg_write(ADDR_SCALE, {11'd0, 5'(shift), 8'(scale_two), 8'(scale_one)});
    config_scale_one = 8'(scale_one);
    config_scale_two = 8'(scale_two);
    config_shift = 5'(shift);
  endtask

  task automatic set_camera(input int camera, input logic [31:0] base, input logic [31:0] pitch);
    wait (model_pending == 0);
    reg_write(ADDR_BASE + 6'(camera), base);
    reg_write(ADDR_PITCH + 6'(camera), pitch);
    config_base[camera] = base[28:0];
    config_pitch[camera] = pitch[28:0];
  endtask

  task automatic random_cameras(input bit wide);
    logic [31:0] base;
    logic [31:0] pitch;
    /* verilator unroll_disable */
    for (int c = 0; c < 8; c++) begin
      base = 32'(step_random(test_random));
      pitch = wide ? 32'(step_random(test_random)) : 32'(16 + draw(200));
      if (!wide)
        base[31:29] = 3'd0;
      set_camera(c, base, pitch);
    end
  endtask

  task automatic check_config_readback();
    reg_expect(ADDR_SCALE, 32'hFFFF_FFFF, {11'd0, config_shift, config_scale_two, config_scale_one}, "SCALE");
    /* verilator unroll_disable */
    for (int c = 0; c < 8; c++) begin
      reg_expect(ADDR_BASE + 6'(c), 32'hFFFF_FFFF, {3'd0, config_base[c]}, "BASE");
      reg_expect(ADDR_PITCH + 6'(c), 32'hFFFF_FFFF, {3'd0, config_pitch[c]}, "PITCH");
    end
  endtask

  task automatic set_memory(input int latency, input int arready_percent, input int gap_percent);
    memory_latency = latency;
    memory_arready_percent = arready_percent;
    memory_gap_percent = gap_percent;
  endtask

  // COUNTERS
  task automatic check_counters(input string what);
    longint expected [6];
    string  names [6];
    expected = '{expect_entries, expect_illegal, expect_duplicate, expect_spill, chunks_sent,
                 longint'(memory_read_errors - read_error_base)};
    names = '{"ENTRIES", "ILLEGAL", "DUPLICATE", "SPILL", "CHUNKS", "READ_ERR"};
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++)
      reg_expect(ADDR_ENTRIES + 6'(k), 32'hFFFF_FFFF, 32'(expected[k]), {what, ": ", names[k]});
  endtask

  task automatic clear_counters();
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++)
      reg_write(ADDR_ENTRIES + 6'(k), k == 0 ? 32'hFFFF_FFFF : 32'(step_random(test_random)));
    expect_entries = 0;
    expect_illegal = 0;
    expect_duplicate = 0;
    expect_spill = 0;
    chunks_sent = 0;
    read_error_base = memory_read_errors;
  endtask

  // TRAFFIC
  int sent_sizes [$];

  // The model runs in a process of its own so that its code stands once. A
  // configuration change waits for it, since the model reads the configuration.
  logic [63:0] model_input [$];
  int          model_input_sizes [$];
  int          model_pending = 0;

  initial begin
    logic [63:0] entries [$];
    forever begin
      wait (model_pending != 0);
      entries.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < model_input_sizes[0]; i++)
        entries.push_back(model_input.pop_front());
      void'(model_input_sizes.pop_front());
      model_chunk(entries);
      model_pending--;
    end
  end

  function automatic void model_later(input logic [63:0] entries [$]);
    /* verilator unroll_disable */
    foreach (entries[i])
      model_input.push_back(entries[i]);
    model_input_sizes.push_back(entries.size());
    model_pending++;
  endfunction

  function automatic void offer(input logic [63:0] entries [$], input int from);
    /* verilator unroll_disable */
    for (int i = from; i < entries.size(); i++)
      source_queue.push_back({i == entries.size() - 1, entries[i]});
  endfunction

  task automatic send_chunk();
    model_later(chunk);
    offer(chunk, 0);
    sent_sizes.push_back(chunk.size());
  endtask

  task automatic drain(input int limit, input string what);
    longint start;
    start = cycle;
    while (source_queue.size() != 0 || entry_tvalid || expected_beats.size() != 0 || memory_outstanding != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic not drained after %0d cycles: %0d entries queued, %0d beats and %0d bursts expected, %0d bursts outstanding",
                       what, limit, source_queue.size(), expected_beats.size(), expected_bursts.size(), memory_outstanding));
        return;
      end
    end
    repeat (40) @(posedge clk);
    if (expected_bursts.size() != 0)
      fail($sformatf("%s: %0d expected read bursts never issued", what, expected_bursts.size()));
  endtask

  // Cycles from the first entry of chunk 2 of the series to the first entry of
  // its last chunk, over the entries in between.
  function automatic real series_rate(input int first, input int first_sent, input int count, output longint cycles,
                                      output int entries);
    entries = 0;
    /* verilator unroll_disable */
    for (int k = 2; k < count - 1; k++)
      entries += sent_sizes[first_sent + k];
    cycles = first_accept_cycle[first + count - 1] - first_accept_cycle[first + 2];
    return real'(cycles) / real'(entries);
  endfunction

  task automatic check_throughput(input int first, input int first_sent, input int count);
    longint cycles;
    int     entries;
    real    cycles_per_entry;
    if (first_accept_cycle.size() < first + count) begin
      fail("throughput: not every chunk of the series was taken");
      return;
    end
    cycles_per_entry = series_rate(first, first_sent, count, cycles, entries);
    /* verilator unroll_disable */
    for (int k = 1; k < count; k++)
      $display("chunk %0d: first entry taken in cycle %0d, %0d cycles after that of chunk %0d (%0d entries)", k,
               first_accept_cycle[first + k], first_accept_cycle[first + k] - first_accept_cycle[first + k - 1], k - 1,
               sent_sizes[first_sent + k - 1]);
    // The workload's window doubles as the steady state for power.
    $display("FIGURE cycles_per_entry %.4f", cycles_per_entry);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE steady_from_ns %.1f", clk_period_ns * real'(first_accept_cycle[first + 2]));
    $display("FIGURE steady_to_ns %.1f", clk_period_ns * real'(first_accept_cycle[first + count - 1]));
    $display("throughput: %.4f cycles per entry over %0d entries (%0d cycles), limit %.4f",
             cycles_per_entry, entries, cycles, 32.0 / real'(LANES));
    if (cycles_per_entry * real'(LANES) > 32.0)
      fail($sformatf("throughput: %.4f cycles per entry x %0d lanes is above 32", cycles_per_entry, LANES));
  endtask

  // CHUNK BUILDING
  localparam int PAIRS = 0;    // distinct {cell, slot}
  localparam int CELLS_ONCE = 1;  // distinct cells, random slot
  localparam int GROUPED = 2;  // cells 0 upwards in one slot
  localparam int ANY = 3;      // random {cell, slot}, duplicates allowed

  localparam int KEEP_ORDER = 0;
  localparam int SHUFFLED = 1;
  localparam int TILES_IN_ORDER = 2;

  logic [63:0] chunk [$];
  logic [14:0] chunk_tags [$];
  bit          realistic_weights = 1'b0;

  function automatic logic [31:0] random_weights(inout logic [63:0] state, input bit realistic);
    /* verilator no_inline_task */
    int          a;
    int          b;
    logic [31:0] weights;
    if (!realistic)
      return 32'(step_random(state));
    a = below(state, 256);
    b = below(state, 256);
    weights[7:0] = 8'(((256 - a) * (256 - b)) >> 8 > 255 ? 255 : ((256 - a) * (256 - b)) >> 8);
    weights[15:8] = 8'((a * (256 - b)) >> 8);
    weights[23:16] = 8'(((256 - a) * b) >> 8);
    weights[31:24] = 8'((a * b) >> 8);
    return weights;
  endfunction

  function automatic logic [63:0] random_entry(input logic [14:0] tag, input int cell_number, input int slot,
                                               inout logic [63:0] state, input bit realistic);
    /* verilator no_inline_task */
    logic [63:0] entry;
    entry = '0;
    entry[31:0] = random_weights(state, realistic);
    entry[OX_LSB +: 3] = 3'(below(state, 7));
    entry[OY_LSB +: 3] = 3'(below(state, 7));
    entry[CAMERA_LSB + 2 : TILE_X_LSB] = tag;
    entry[SLOT_BIT] = 1'(slot);
    entry[CELL_LSB +: 6] = 6'(cell_number);
    return entry;
  endfunction

  function automatic logic [14:0] unused_tag(inout logic [14:0] tags [$], inout logic [63:0] state);
    /* verilator no_inline_task */
    logic [14:0] tag;
    bit          used;
    do begin
      tag = 15'(step_random(state));
      used = 1'b0;
      /* verilator unroll_disable */
      foreach (tags[i])
        if (tags[i] == tag)
          used = 1'b1;
    end while (used);
    tags.push_back(tag);
    return tag;
  endfunction

  function automatic void shuffle_ints(inout int values [$], inout logic [63:0] state);
    /* verilator no_inline_task */
    int j;
    int swap;
    /* verilator unroll_disable */
    for (int i = values.size() - 1; i > 0; i--) begin
      j = below(state, i + 1);
      swap = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endfunction

  function automatic void shuffle_entries(inout logic [63:0] entries [$], inout logic [63:0] state);
    /* verilator no_inline_task */
    int          j;
    logic [63:0] swap;
    /* verilator unroll_disable */
    for (int i = entries.size() - 1; i > 0; i--) begin
      j = below(state, i + 1);
      swap = entries[i];
      entries[i] = entries[j];
      entries[j] = swap;
    end
  endfunction

  // Tiles of the given sizes, each with its own tag, placed as asked. A shuffled
  // chunk arrives in random order, either wholly or with the first entry of every
  // tile up front, so that the gather order of the tiles is the order given.
  function automatic void build_tiles(input int sizes [$], input int placement, input int slot, input int shuffle,
                                      input bit realistic, inout logic [63:0] state, inout logic [14:0] tags [$],
                                      output logic [63:0] entries [$]);
    /* verilator no_inline_task */
    int          positions [$];
    logic [63:0] heads [$];
    logic [63:0] entry;
    int          total;
    int          next;
    logic [14:0] tag;
    total = 0;
    /* verilator unroll_disable */
    foreach (sizes[t])
      total += sizes[t];
    case (placement)
      PAIRS: begin
        /* verilator unroll_disable */
        for (int k = 0; k < 128; k++)
          positions.push_back(k);
        shuffle_ints(positions, state);
      end
      CELLS_ONCE: begin
        /* verilator unroll_disable */
        for (int k = 0; k < 64; k++)
          positions.push_back(2 * k + below(state, 2));
        shuffle_ints(positions, state);
      end
      GROUPED: begin
        /* verilator unroll_disable */
        for (int k = 0; k < 64; k++)
          positions.push_back(2 * k + slot);
      end
      default: begin
        /* verilator unroll_disable */
        for (int k = 0; k < total; k++)
          positions.push_back(below(state, 128));
      end
    endcase
    entries.delete();
    heads.delete();
    next = 0;
    /* verilator unroll_disable */
    foreach (sizes[t]) begin
      tag = unused_tag(tags, state);
      /* verilator unroll_disable */
      for (int j = 0; j < sizes[t]; j++) begin
        entry = random_entry(tag, positions[next % positions.size()] / 2, positions[next % positions.size()] % 2,
                             state, realistic);
        if (j == 0 && shuffle == TILES_IN_ORDER)
          heads.push_back(entry);
        else
          entries.push_back(entry);
        next++;
      end
    end
    if (shuffle != KEEP_ORDER)
      shuffle_entries(entries, state);
    /* verilator unroll_disable */
    for (int t = heads.size() - 1; t >= 0; t--)
      entries.push_front(heads[t]);
  endfunction

  function automatic logic [63:0] make_illegal(input logic [63:0] entry, input int kind);
    /* verilator no_inline_task */
    case (kind % 5)
      0: entry[OX_LSB +: 3] = 3'd7;
      1: entry[OY_LSB +: 3] = 3'd7;
      2: entry[RESERVED_LSB] = 1'b1;
      3: entry[RESERVED_LSB + 2] = 1'b1;
      default: begin
        entry[OX_LSB +: 3] = 3'd7;
        entry[63] = 1'b1;
      end
    endcase
    return entry;
  endfunction

  function automatic void build_chunk(input int sizes [$], input int placement, input int slot, input int shuffle);
    chunk_tags.delete();
    build_tiles(sizes, placement, slot, shuffle, realistic_weights, test_random, chunk_tags, chunk);
  endfunction

  function automatic logic [63:0] make_entry(input logic [14:0] tag, input int cell_number, input int slot);
    return random_entry(tag, cell_number, slot, test_random, realistic_weights);
  endfunction

  function automatic logic [14:0] new_tag();
    return unused_tag(chunk_tags, test_random);
  endfunction

  function automatic void shuffle_chunk();
    shuffle_entries(chunk, test_random);
  endfunction

  // A chunk of random size, tiles, placement and duplicates. Chunks above 128
  // entries keep their first 128 legal.
  function automatic void random_chunk(input bit spill);
    int sizes [$];
    int total;
    int tags;
    total = draw(8) == 0 ? 1 + draw(4) : 8 + draw(121);
    tags = 1 + draw(total < 14 ? total : 14);
    if (spill) begin
      total = 20 + draw(40);
      tags = 17 + draw(3);
    end
    /* verilator unroll_disable */
    for (int t = 0; t < tags; t++)
      sizes.push_back(1);
    /* verilator unroll_disable */
    for (int k = tags; k < total; k++)
      sizes[draw(tags)]++;
    build_chunk(sizes, draw(2) == 0 ? ANY : PAIRS, 0, draw(3));
    if (draw(5) == 0) begin
      /* verilator unroll_disable */
      for (int k = 0; k < chunk.size(); k++)
        if (draw(25) == 0)
          chunk[k] = make_illegal(chunk[k], draw(5));
    end
    if (draw(10) == 0 && chunk.size() == 128) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 1 + draw(3); k++)
        chunk.push_back(draw(2) == 0 ? make_entry(new_tag(), draw(64), draw(2)) : make_illegal(chunk[0], k));
    end
  endfunction

  function automatic void fixed_sizes(output int sizes [$], input int count, input int size);
    sizes.delete();
    /* verilator unroll_disable */
    for (int t = 0; t < count; t++)
      sizes.push_back(size);
  endfunction

  // ROUNDING DATA
  // An entry whose lane value in one channel is exactly the target. Three taps make the sum
  // coarsely and a tap with a feature of 1 to 14 trims it to within 7 of 16 x target, which the
  // lane's own rounding turns into the target. A channel of -1 lets the search choose it.
  function automatic bit lane_entry(input int target, input logic [14:0] tags [$], inout int channel,
                                    input int cell_number, input int slot, output logic [63:0] entry);
    /* verilator no_inline_task */
    int  feature [4];
    int  weight [4];
    int  sign;
    int  rest;
    int  fine;
    int  sum;
    sign = target < 0 ? -1 : 1;
    /* verilator unroll_disable */
    foreach (tags[t]) begin
      /* verilator unroll_disable */
      for (int oy = 0; oy < 7; oy++) begin
        /* verilator unroll_disable */
        for (int ox = 0; ox < 7; ox++) begin
          /* verilator unroll_disable */
          for (int c = 0; c < 32; c++) begin
            if (channel >= 0 && c != channel)
              continue;
            fine = -1;
            /* verilator unroll_disable */
            for (int tap = 0; tap < 4; tap++) begin
              feature[tap] = int'($signed(feature_byte(feature_address(tile_address(tags[t]), ox + tap % 2, oy + tap / 2, c),
                                                       feature_seed)));
              if (sign * feature[tap] >= 1 && sign * feature[tap] <= 14)
                fine = tap;
            end
            if (fine < 0)
              continue;
            rest = 16 * sign * target;
            /* verilator unroll_disable */
            for (int tap = 0; tap < 4; tap++) begin
              weight[tap] = 0;
              if (tap != fine && sign * feature[tap] > 0) begin
                weight[tap] = rest / (sign * feature[tap]) > 255 ? 255 : rest / (sign * feature[tap]);
                rest -= weight[tap] * sign * feature[tap];
              end
            end
            weight[fine] = (rest + sign * feature[fine] / 2) / (sign * feature[fine]);
            if (weight[fine] > 255)
              continue;
            sum = 0;
            /* verilator unroll_disable */
            for (int tap = 0; tap < 4; tap++)
              sum += feature[tap] * weight[tap];
            if (rhe(longint'(sum), 4) != longint'(target))
              continue;
            entry = '0;
            /* verilator unroll_disable */
            for (int tap = 0; tap < 4; tap++)
              entry[8 * tap +: 8] = 8'(weight[tap]);
            entry[OX_LSB +: 3] = 3'(ox);
            entry[OY_LSB +: 3] = 3'(oy);
            entry[CAMERA_LSB + 2 : TILE_X_LSB] = tags[t];
            entry[SLOT_BIT] = 1'(slot);
            entry[CELL_LSB +: 6] = 6'(cell_number);
            channel = c;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic longint floor_divide(input longint value, input longint divisor);
    return (value < 0 && value % divisor != 0) ? value / divisor - 1 : value / divisor;
  endfunction

  // Values x whose product x S lies on or next to a rounding point k 2^(SHIFT-1), k odd, so that
  // the remainder is exactly half, just above or just below, with even and odd quotients. Where
  // no point is in reach, the largest values stand in.
  function automatic void rounding_values(input int shift, input int scale, input int limit, output int values [$]);
    /* verilator no_inline_task */
    longint point;
    longint low;
    longint high;
    values.delete();
    /* verilator unroll_disable */
    for (int k = -5; k <= 5; k += 2) begin
      point = longint'(k) <<< (shift - 1);
      low = floor_divide(point, longint'(scale));
      high = floor_divide(point + longint'(scale) - 1, longint'(scale));
      /* verilator unroll_disable */
      for (longint x = low - (low == high ? 1 : 0); x <= high + (low == high ? 1 : 0); x++)
        if (x != 0 && x >= -longint'(limit) && x <= longint'(limit))
          values.push_back(int'(x));
    end
    if (values.size() == 0)
      values = '{limit, -limit, limit - 1, 1 - limit};
  endfunction

  // One chunk of such products at one shift: single slots use SCALE_ONE, paired slots SCALE_TWO
  task automatic rounding_phase(input int shift, input int scale_one, input int scale_two);
    int          singles [$];
    int          pairs [$];
    logic [14:0] tags [$];
    logic [63:0] first;
    logic [63:0] second;
    int          channel;
    int          cell_number;
    int          wanted;
    stop_and_wait_idle();
    set_scale(scale_one, scale_two, shift);
    start_block();
    rounding_values(shift, scale_one, 4096, singles);
    rounding_values(shift, scale_two, 8192, pairs);
    chunk.delete();
    chunk_tags.delete();
    /* verilator unroll_disable */
    for (int t = 0; t < 12; t++)
      tags.push_back(new_tag());
    cell_number = 0;
    /* verilator unroll_disable */
    foreach (singles[i]) begin
      channel = -1;
      if (cell_number < CELLS && lane_entry(singles[i], tags, channel, cell_number, draw(2), first)) begin
        chunk.push_back(first);
        cell_number++;
      end
    end
    /* verilator unroll_disable */
    foreach (pairs[i]) begin
      channel = -1;
      if (cell_number < CELLS && lane_entry(pairs[i] / 2, tags, channel, cell_number, 0, first)
          && lane_entry(pairs[i] - pairs[i] / 2, tags, channel, cell_number, 1, second)) begin
        chunk.push_back(first);
        chunk.push_back(second);
        cell_number++;
      end
    end
    wanted = singles.size() + pairs.size();
    $display("rounding at shift %0d, scales %0d and %0d: %0d of %0d products built", shift, scale_one, scale_two,
             cell_number, wanted);
    if (cell_number < wanted - 4)
      fail($sformatf("rounding at shift %0d: only %0d of %0d products built", shift, cell_number, wanted));
    shuffle_chunk();
    send_chunk();
    drain(20000, "rounding at large shifts");
  endtask

  // START-UP
  task automatic bring_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #0.37 reg_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    #0.21 rst_n = 1'b1;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    wait_core_ready();
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, IDLE, "STATUS after reset");
  endtask

  // POWER-ON WITH CLK STOPPED
  localparam int CORE_FIRST = 0;        // rst_n 10 ns before reg_rst_n
  localparam int TOGETHER = 1;
  localparam int FRONT_FIRST = 2;       // reg_rst_n 10 ns before rst_n
  localparam int FRONT_JUST_FIRST = 3;  // reg_rst_n less than one reg_clk cycle before rst_n

  function automatic string order_name(input int order);
    case (order)
      CORE_FIRST: return "rst_n first";
      TOGETHER: return "both together";
      FRONT_FIRST: return "reg_rst_n first";
      default: return "reg_rst_n just first";
    endcase
  endfunction

  task automatic stop_clk();
    clk_enable = 1'b0;
    if (clk)
      @(negedge clk);
  endtask

  task automatic start_clk();
    clk_enable = 1'b1;
  endtask

  task automatic release_resets(input int order);
    @(posedge reg_clk);
    #(0.3 + real'(draw(44)) / 10.0);
    case (order)
      CORE_FIRST: begin
        rst_n = 1'b1;
        #10.0;
        reg_rst_n = 1'b1;
      end
      TOGETHER: begin
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
      FRONT_FIRST: begin
        reg_rst_n = 1'b1;
        #10.0;
        rst_n = 1'b1;
      end
      default: begin
        reg_rst_n = 1'b1;
        #(0.2 + real'(draw(46)) / 10.0);
        rst_n = 1'b1;
      end
    endcase
  endtask

  // CORE is read back to back while clk is stopped, then until it falls once clk runs
  task automatic core_reset_across_clk_start(input string what);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      reg_expect(ADDR_CORE, 32'hFFFF_FFFF, 32'h1, {what, ": CORE before clk starts"});
    start_clk();
    wait_core_ready();
  endtask

  // Both resets from time 0 with clk stopped, released in the given order
  task automatic power_on(input int order);
    string what;
    what = $sformatf("power-on with clk stopped, %s", order_name(order));
    clk_enable = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    release_resets(order);
    core_reset_across_clk_start(what);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, IDLE, {what, ": STATUS"});
  endtask

  // The flops of the reset handshake keep whatever they held while clk is stopped, so stopping
  // clk in traffic, or two clk edges into a core reset in traffic, gives the states of a power-on
  // with the core active or with its token cleared. Both resets are then asserted with clk
  // stopped and released in the given order.
  task automatic power_on_after_traffic(input int order, input bit in_core_reset);
    int    sizes [$];
    int    first;
    string what;
    if (in_core_reset)
      what = {"clk stopped two edges into a core reset, then both resets, ", order_name(order)};
    else
      what = {"clk stopped in traffic, then both resets, ", order_name(order)};
    set_memory(40, 100, 0);
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    first = first_accept_cycle.size();
    fixed_sizes(sizes, 8, 16);
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end
    wait (first_accept_cycle.size() >= first + 2);
    repeat (150 + draw(300)) @(posedge clk);
    #(clk_period_ns * (0.1 + real'(draw(30)) / 100.0));
    if (in_core_reset) begin
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
    end
    stop_clk();
    #(2.0 + real'(draw(40)) / 10.0);
    rst_n = 1'b0;
    #(real'(draw(20)) / 10.0);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    release_resets(order);
    core_reset_across_clk_start(what);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, IDLE, {what, ": STATUS"});
    check_counters({what, ": counters"});
    check_config_readback();

    // short traffic after the reset
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    fixed_sizes(sizes, 4, 8);
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end
    drain(20000, what);
    check_counters(what);
    stop_and_wait_idle();
    $display("%s: done", what);
  endtask

  // Pulse rst_n at a random phase. The sources and the sink are reset with it.
  task automatic pulse_core_reset(input int low_cycles);
    #(clk_period_ns * real'(draw(100)) / 100.0);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(clk_period_ns * real'(draw(100)) / 100.0);
    rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_workload();
    int sizes [$];
    int first;
    int first_sent;
    set_memory(rate_latency, 100, 0);
    realistic_weights = 1'b1;
    set_scale(16, 8, 8);
    random_cameras(1'b0);
    start_block();
    first = first_accept_cycle.size();
    first_sent = sent_sizes.size();
    fixed_sizes(sizes, 8, 16);
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end
    drain(20000, "workload");
    check_throughput(first, first_sent, 10);
    check_counters("workload");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, RUNNING | IDLE, "STATUS after the workload");
  endtask

  localparam int UNEVEN = 0;
  localparam int SPARSE = 1;
  localparam int ONE_PER_CELL = 2;
  localparam int GROUPED_EMPTY = 3;
  localparam int ALTERNATING = 4;
  localparam int SHORT_TILES = 5;

  int rate_latency = 40;
  int rate_draws = 0;

  task automatic series_chunk(input int pattern, input int k);
    int sizes [$];
    case (pattern)
      UNEVEN: begin
        sizes = '{28, 4, 28, 4, 28, 4, 28, 4};
        build_chunk(sizes, PAIRS, 0, TILES_IN_ORDER);
      end
      SPARSE: begin
        fixed_sizes(sizes, k % 2 == 0 ? 3 : 4, 16);
        build_chunk(sizes, CELLS_ONCE, 0, TILES_IN_ORDER);
      end
      ONE_PER_CELL: begin
        fixed_sizes(sizes, 4, 16);
        build_chunk(sizes, CELLS_ONCE, 0, TILES_IN_ORDER);
      end
      GROUPED_EMPTY: begin
        fixed_sizes(sizes, 2, 16);
        build_chunk(sizes, GROUPED, k % 2, TILES_IN_ORDER);
      end
      ALTERNATING: begin
        fixed_sizes(sizes, k % 2 == 0 ? 4 : 1, 16);
        build_chunk(sizes, CELLS_ONCE, 0, TILES_IN_ORDER);
      end
      default: begin
        sizes = '{1, 1, 1, 61, 1, 1, 1, 61};
        build_chunk(sizes, PAIRS, 0, TILES_IN_ORDER);
      end
    endcase
    send_chunk();
  endtask

  task automatic throughput_series(input int pattern, input int count, input string name);
    int first;
    int first_sent;
    $display("%s: %0d chunks", name, count);
    set_memory(rate_latency, 100, 0);
    set_scale(1 + draw(64), 1 + draw(64), 4 + draw(6));
    random_cameras(1'b0);
    start_block();
    first = first_accept_cycle.size();
    first_sent = sent_sizes.size();
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++)
      series_chunk(pattern, k);
    drain(20000, "throughput series");
    check_throughput(first, first_sent, count);
    check_counters("throughput series");
  endtask

  // A workload whose cells are drawn at random, measured over many draws. Each draw is a
  // series of its own from an idle block, and the run is judged on the worst.
  task automatic throughput_draws(input int pattern, input int count, input int draws);
    real    rates [$];
    real    rate;
    real    median;
    longint cycles;
    int     entries;
    int     first;
    int     first_sent;
    set_memory(rate_latency, 100, 0);
    set_scale(1 + draw(64), 1 + draw(64), 4 + draw(6));
    random_cameras(1'b0);
    start_block();
    /* verilator unroll_disable */
    for (int d = 0; d < draws; d++) begin
      first = first_accept_cycle.size();
      first_sent = sent_sizes.size();
      /* verilator unroll_disable */
      for (int k = 0; k < count; k++)
        series_chunk(pattern, k);
      drain(40000, "throughput draws");
      if (first_accept_cycle.size() < first + count) begin
        fail("throughput: not every chunk of the series was taken");
        return;
      end
      rate = series_rate(first, first_sent, count, cycles, entries);
      $display("draw %0d: %.4f cycles per entry over %0d entries (%0d cycles)", d, rate, entries, cycles);
      rates.push_back(rate);
    end
    check_counters("throughput draws");

    rates.sort();
    median = draws % 2 == 1 ? rates[draws / 2] : (rates[draws / 2 - 1] + rates[draws / 2]) / 2.0;
    $display("FIGURE cycles_per_entry %.4f", rates[draws - 1]);
    $display("FIGURE lanes %0d", LANES);
    $display("throughput: worst %.4f, median %.4f, best %.4f cycles per entry over %0d draws at read latency %0d, limit %.4f",
             rates[draws - 1], median, rates[0], draws, rate_latency, 32.0 / real'(LANES));
    if (rates[draws - 1] * real'(LANES) > 32.0)
      fail($sformatf("throughput: worst of %0d draws %.4f cycles per entry x %0d lanes is above 32", draws,
                     rates[draws - 1], LANES));
  endtask

  task automatic test_random_traffic();
    set_memory(64, 60, 30);
    source_gap_percent = 30;
    sink_ready_percent = 60;
    set_scale(draw(256), draw(256), draw(4) == 0 ? draw(32) : 1 + draw(4));
    random_cameras(1'b1);
    start_block();
    /* verilator unroll_disable */
    for (int k = 0; k < 14; k++) begin
      random_chunk(k == 5);
      send_chunk();
    end
    drain(60000, "random, first configuration");
    check_counters("random, first configuration");
    stop_and_wait_idle();
    set_scale(draw(256), draw(256), draw(3) == 0 ? draw(32) : 2 + draw(6));
    random_cameras(1'b1);
    check_config_readback();
    set_memory(64, 30, 50);
    sink_ready_percent = 30;
    start_block();
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      random_chunk(1'b0);
      send_chunk();
    end
    drain(60000, "random, second configuration");
    check_counters("random, second configuration");
  endtask

  task automatic test_stall();
    int sizes [$];
    int short_size;
    set_memory(40, 100, 0);
    source_gap_percent = 10;
    sink_ready_percent = 90;
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    /* verilator unroll_disable */
    for (int k = 0; k < 14; k++) begin
      if (k < 3 || k == 9 || k == 10) begin
        fixed_sizes(sizes, 8, 16);
        build_chunk(sizes, PAIRS, 0, SHUFFLED);
      end else begin
        short_size = 1 + draw(5);
        fixed_sizes(sizes, 1 + draw(short_size), 1);
        /* verilator unroll_disable */
        for (int e = sizes.size(); e < short_size; e++)
          sizes[0]++;
        build_chunk(sizes, ANY, 0, KEEP_ORDER);
      end
      send_chunk();
    end
    wait (beats_received >= 100);
    sink_force_low = 1'b1;
    repeat (300) @(posedge clk);
    reg_expect(ADDR_STATUS, RUNNING | IDLE, RUNNING, "STATUS while bev_ready is low");
    repeat (700) @(posedge clk);
    sink_force_low = 1'b0;
    drain(40000, "bev_ready stall");
    check_counters("bev_ready stall");
  endtask

  task automatic test_tags();
    int          sizes [$];
    int          shifts [$];
    logic [14:0] tags [$];
    logic [14:0] tag_a;
    logic [14:0] tag_b;
    set_memory(32, 80, 10);
    sink_ready_percent = 80;
    set_scale(37, 201, 9);

    // base and pitch written with all ones, two cameras at one address
    set_camera(0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    set_camera(1, 32'hFFFF_FFFF, 32'h0000_0001);
    set_camera(2, 32'h0012_3400, 32'h0000_0040);
    set_camera(3, 32'h0012_3400, 32'h0000_0040);
    /* verilator unroll_disable */
    for (int c = 4; c < 8; c++)
      set_camera(c, 32'(step_random(test_random)), 32'(step_random(test_random)));
    reg_expect(ADDR_BASE, 32'hFFFF_FFFF, 32'h1FFF_FFFF, "BASE written with all ones");
    reg_expect(ADDR_PITCH, 32'hFFFF_FFFF, 32'h1FFF_FFFF, "PITCH written with all ones");
    error_response_burst = memory_bursts + 1;
    missing_last_burst = memory_bursts + 3;
    early_last_burst = memory_bursts + 6;
    start_block();

    // twenty tags with the last four spilled, and an illegal entry with a new tag that opens no bucket
    chunk.delete();
    chunk_tags.delete();
    /* verilator unroll_disable */
    for (int t = 0; t < 20; t++)
      tags.push_back(new_tag());
    /* verilator unroll_disable */
    for (int t = 0; t < 16; t++) begin
      chunk.push_back(make_entry(tags[t], t, 0));
      chunk.push_back(make_entry(tags[t], 20 + t, 1));
      if (t == 7)
        chunk.push_back(make_illegal(make_entry(new_tag(), 40, 0), 0));
      if (t == 9)
        chunk.push_back(make_illegal(make_entry(tags[3], 41, 0), 2));
    end
    /* verilator unroll_disable */
    for (int t = 16; t < 20; t++) begin
      chunk.push_back(make_entry(tags[t], 36 + t, 0));
      chunk.push_back(make_entry(tags[t], 3, 0));
    end
    chunk.push_back(make_entry(tags[2], 5, 0));
    chunk.push_back(make_entry(tags[9], 20 + 4, 1));
    chunk.push_back(make_entry(tags[17], 60, 1));
    chunk.push_back(make_illegal(make_entry(tags[18], 61, 1), 1));
    chunk.push_back(make_illegal(make_entry(tags[1], 62, 1), 3));
    // a later arrival in an earlier bucket loses to an earlier arrival in a later one
    chunk.push_back(make_entry(tags[1], 11, 0));
    send_chunk();

    // one tile of 128 entries at the far corner of its map
    chunk.delete();
    chunk_tags.delete();
    tag_a = {3'd0, 6'd63, 6'd63};
    /* verilator unroll_disable */
    for (int k = 0; k < 128; k++)
      chunk.push_back(make_entry(tag_a, k / 2, k % 2));
    /* verilator unroll_disable */
    for (int k = 0; k < 128; k += 9) begin
      chunk[k][OX_LSB +: 3] = 3'd6;
      chunk[k][OY_LSB +: 3] = 3'd6;
    end
    shuffle_chunk();
    send_chunk();

    // the same in the other chunk buffer, unshuffled
    chunk.delete();
    tag_a = new_tag();
    /* verilator unroll_disable */
    for (int k = 0; k < 128; k++)
      chunk.push_back(make_entry(tag_a, k % 64, k / 64));
    send_chunk();

    // 131 entries: the last three are dropped although they are well formed
    fixed_sizes(sizes, 8, 16);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++)
      chunk.push_back(make_entry(new_tag(), 10 + k, 0));
    send_chunk();

    // an illegal entry takes one of the 128 positions, then 127 writes of one slot and two dropped
    chunk.delete();
    chunk_tags.delete();
    tag_a = new_tag();
    tag_b = new_tag();
    chunk.push_back(make_illegal(make_entry(tag_a, 30, 0), 1));
    for (int k = 0; k < 127; k++)
      chunk.push_back(make_entry(tag_a, 3, 0));
    chunk.push_back(make_entry(tag_b, 4, 0));
    chunk.push_back(make_entry(tag_b, 5, 1));
    send_chunk();

    // chunks with no legal entry
    chunk.delete();
    chunk.push_back(make_illegal(make_entry(tags[0], 1, 0), 0));
    send_chunk();
    chunk.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++)
      chunk.push_back(make_illegal(make_entry(tags[k], k, 1), k + 1));
    send_chunk();

    // sixteen buckets with a long last one, then single spill entries of five tags, one tag
    // twice, and a spill entry that overwrites an entry of a bucket
    chunk.delete();
    chunk_tags.delete();
    tags.delete();
    /* verilator unroll_disable */
    for (int t = 0; t < 21; t++)
      tags.push_back(new_tag());
    /* verilator unroll_disable */
    for (int t = 0; t < 15; t++)
      chunk.push_back(make_entry(tags[t], t, 1));
    /* verilator unroll_disable */
    for (int k = 0; k < 40; k++)
      chunk.push_back(make_entry(tags[15], 15 + k, 0));
    /* verilator unroll_disable */
    for (int t = 16; t < 21; t++)
      chunk.push_back(make_entry(tags[t], 39 + t, 1));
    chunk.push_back(make_entry(tags[17], 60, 0));
    chunk.push_back(make_entry(tags[19], 20, 0));
    send_chunk();

    // two tags at one address, wrapped addresses, duplicates inside a bucket
    chunk.delete();
    chunk_tags.delete();
    tag_a = {3'd2, 6'd5, 6'd9};
    tag_b = {3'd3, 6'd5, 6'd9};
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      chunk.push_back(make_entry(tag_a, k, 0));
      chunk.push_back(make_entry(tag_b, k, 1));
      chunk.push_back(make_entry({3'd0, 6'd62 + 6'(k % 2), 6'd61}, 16 + k, draw(2)));
      chunk.push_back(make_entry({3'd1, 6'd63, 6'(k % 4)}, 32 + k, 0));
      chunk.push_back(make_entry(tag_a, 48 + k % 4, 1));
    end
    send_chunk();
    drain(40000, "corner cases");
    check_counters("corner cases");

    // extreme scale and shift settings
    /* verilator unroll_disable */
    for (int phase = 0; phase < 3; phase++) begin
      stop_and_wait_idle();
      case (phase)
        0: set_scale(1, 1, 0);
        1: set_scale(255, 255, 31);
        default: set_scale(255, 128, 14);
      endcase
      start_block();
      fixed_sizes(sizes, 4, 8);
      build_chunk(sizes, ANY, 0, SHUFFLED);
      send_chunk();
      drain(20000, "scale and shift extremes");
    end

    // rounding points at large shifts, with SCALE_ONE and SCALE_TWO
    shifts = '{16, 17, 18, 19, 20, 21, 22, 24, 26};
    /* verilator unroll_disable */
    foreach (shifts[k]) begin
      if (shifts[k] >= 22)
        rounding_phase(shifts[k], 255, 255);
      else if (shifts[k] % 2 == 0)
        rounding_phase(shifts[k], 128, 160);
      else
        rounding_phase(shifts[k], 192, 128);
    end
    check_counters("after the extremes");

    clear_counters();
    check_counters("after clearing");
    fixed_sizes(sizes, 2, 5);
    build_chunk(sizes, ANY, 0, SHUFFLED);
    chunk.push_back(make_illegal(chunk[0], 0));
    send_chunk();
    drain(20000, "after clearing");
    check_counters("counting again");
    error_response_burst = -1;
    missing_last_burst = -1;
    early_last_burst = -1;
  endtask

  task automatic test_cold_start();
    int sizes [$];
    set_memory(24, 70, 50);
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    sizes = '{1, 16, 3, 1, 16};
    build_chunk(sizes, PAIRS, 0, KEEP_ORDER);
    send_chunk();
    sizes = '{4, 1, 1, 20, 2};
    build_chunk(sizes, PAIRS, 0, KEEP_ORDER);
    send_chunk();
    sizes = '{1};
    build_chunk(sizes, PAIRS, 0, KEEP_ORDER);
    send_chunk();
    fixed_sizes(sizes, 8, 2);
    build_chunk(sizes, PAIRS, 0, KEEP_ORDER);
    send_chunk();
    drain(30000, "cold start, one-entry first tile");
    check_counters("cold start, one-entry first tile");

    // again from a core reset, with a four-entry first tile
    pulse_core_reset(8);
    wait_core_ready();
    set_memory(16, 100, 60);
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    sizes = '{4, 16, 4};
    build_chunk(sizes, PAIRS, 0, KEEP_ORDER);
    send_chunk();
    fixed_sizes(sizes, 17, 1);
    build_chunk(sizes, PAIRS, 0, KEEP_ORDER);
    send_chunk();
    sizes = '{4, 4, 4, 4, 4, 4};
    build_chunk(sizes, CELLS_ONCE, 0, KEEP_ORDER);
    send_chunk();
    drain(30000, "cold start, four-entry first tile");
    check_counters("cold start, four-entry first tile");
  endtask

  // rst_n during a START write, at one phase of its handshake: 0 raised during
  // the reset, 1 waiting for reg_ack, 2 reg_ack high with reg_req held, 3 reg_req
  // low with reg_ack still high.
  task automatic core_reset_in_handshake(input int phase);
    logic [31:0] unused;
    bit          abandoned;
    bit          acknowledged_before;
    logic [31:0] status;
    request_hold_edges = phase == 2 ? 6 : 0;
    if (phase == 0) begin
      rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
    end
    entries_allowed = 1'b1;
    fork
      reg_access(1'b1, ADDR_CTRL, 32'h1, unused, abandoned);
    join_none
    case (phase)
      0: wait (request_state == 1);
      1: begin
        wait (request_state == 1);
        @(posedge reg_clk);
      end
      2: wait (request_state == 3);
      default: wait (request_state == 2);
    endcase
    #0.3;
    acknowledged_before = request_ack_seen;
    rst_n = 1'b0;
    repeat (12 + draw(20)) @(posedge clk);
    #(clk_period_ns * real'(draw(100)) / 100.0);
    rst_n = 1'b1;
    wait (request_done || request_abandoned);
    request_hold_edges = 0;
    if (request_abandoned)
      fail($sformatf("START write abandoned in a core reset at handshake phase %0d", phase));
    reg_read(ADDR_STATUS, status);
    wait_core_ready();
    reg_read(ADDR_STATUS, status);
    $display("core reset at handshake phase %0d: STATUS %h after it", phase, status);
    if (phase == 0 && status[0] != 1'b1)
      fail("START raised during a core reset was not carried out after it");
    if (acknowledged_before && status[0] != 1'b0)
      fail($sformatf("START acknowledged before a core reset was carried out again after it (phase %0d)", phase));
    if (status[0] == 1'b0)
      entries_allowed = 1'b0;
    else
      stop_and_wait_idle();
  endtask

  // rst_n asserted between clk edges while a port is high: 0 bev_valid with bev_ready low, 1
  // bev_valid with bev_ready high, 2 entry_tready, 3 mem_rready, 4 mem_arvalid. The monitor
  // checks the ports at the first edge.
  task automatic core_reset_with_port_high(input int port);
    int     sizes [$];
    longint limit;
    bit     high;
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    sink_force_low = port == 0;
    start_block();
    if (port != 2) begin
      fixed_sizes(sizes, 4, 8);
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end
    limit = cycle + 20000;
    do begin
      @(posedge clk);
      #(clk_period_ns * 0.3);
      case (port)
        0, 1: high = bev_valid && bev_ready == (port == 1);
        2: high = entry_tready;
        3: high = mem_rready;
        default: high = mem_arvalid;
      endcase
    end while (!high && cycle < limit);
    if (!high)
      fail($sformatf("port %0d never high before the core reset", port));
    rst_n = 1'b0;
    repeat (3 + draw(8)) @(posedge clk);
    #(clk_period_ns * (real'(draw(100)) + 0.5) / 100.0);
    rst_n = 1'b1;
    sink_force_low = 1'b0;
    wait_core_ready();
  endtask

  // A pulse of rst_n of half a clk cycle that spans no clk or reg_clk edge, in mid-traffic, with a
  // CORE read raised on the reg_clk edge before it. The front end sees the read first on the edge
  // after the pulse, while the core is in reset, so it must read 1.
  task automatic core_reset_short_pulse();
    int          sizes [$];
    logic [31:0] unused;
    bit          abandoned;
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    fixed_sizes(sizes, 4, 16);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    wait (source_taken_in_chunk > 10);
    @(posedge reg_clk);
    #4.0;
    fork
      reg_access(1'b0, ADDR_CORE, 32'd0, unused, abandoned);
    join_none
    wait (request_state == 1);
    @(posedge clk);
    #(clk_period_ns * 0.25);
    rst_n = 1'b0;
    #(clk_period_ns * 0.5);
    rst_n = 1'b1;
    wait (request_done || request_abandoned);
    if (request_abandoned || request_read_data != 32'h1)
      fail($sformatf("CORE read on the reg_clk edge after a short core reset returns %h", request_read_data));
    wait_core_ready();
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, IDLE, "STATUS after a short core reset");
    check_counters("after a short core reset");
    check_config_readback();
  endtask

  // rst_n a given number of clk edges after the 16th beat of a one-tile chunk, which releases its
  // first pass. The sweep covers the cycles in which the gather has claimed the ROB buffer and the
  // ROB has not marked it busy yet. Buffer 1 is reached behind a chunk of one illegal entry.
  task automatic core_reset_at_first_pass(input int buffer, input int offset);
    int sizes [$];
    int beats_before;
    set_memory(24, 100, 0);
    source_gap_percent = 0;
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    start_block();
    if (buffer == 1) begin
      chunk.delete();
      chunk.push_back(make_illegal(make_entry(new_tag(), draw(64), draw(2)), draw(5)));
      send_chunk();
    end
    beats_before = beats_taken;
    fixed_sizes(sizes, 1, 16);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    wait (beats_taken >= beats_before + 16);
    repeat (offset) @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1'b1;
    wait_core_ready();
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    start_block();
    fixed_sizes(sizes, 2, 8);
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end
    drain(5000, $sformatf("core reset %0d cycles after the first group of a chunk on ROB buffer %0d", offset, buffer));
    check_counters($sformatf("core reset %0d cycles after the first group on ROB buffer %0d", offset, buffer));
    stop_and_wait_idle();
  endtask

  task automatic test_core_reset();
    int          sizes [$];
    logic [31:0] value;
    bit          abandoned;
    longint      limit;
    int          beats_before;
    set_memory(64, 100, 25);
    source_gap_percent = 40;
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    fixed_sizes(sizes, 8, 16);
    /* verilator unroll_disable */
    beats_before = beats_received;
    for (int k = 0; k < 6; k++) begin
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end

    // Wait for two bursts outstanding with a chunk half taken. The block may keep
    // only one outstanding, so the last chunk settles for that.
    limit = cycle + 30000;
    while (!((memory_outstanding == 2 && source_taken_in_chunk > 20 && source_taken_in_chunk < 100
              && memory.beat > 10 && beats_received > beats_before)
             || (memory_outstanding >= 1 && source_taken_in_chunk > 20 && source_queue.size() < 100)
             || cycle > limit))
      @(posedge clk);
    if (cycle > limit)
      fail("no burst outstanding with a chunk half taken");
    $display("core reset with %0d bursts outstanding, %0d entries of a chunk taken, %0d beats sent",
             memory_outstanding, source_taken_in_chunk, beats_received - beats_before);

    // The reset, then an entry offered and a register access both in the first
    // cycle after it. The entry can't be withdrawn, so it opens the next chunk,
    // which is modelled once the new configuration is written.
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    reg_expect(ADDR_CORE, 32'hFFFF_FFFF, 32'h1, "CORE during a core reset");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during a core reset");
    fixed_sizes(sizes, 4, 8);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    @(posedge reg_clk);
    #0.4;
    rst_n = 1'b1;
    source_queue.push_back({1'b0, chunk[0]});
    fork
      reg_access(1'b0, ADDR_STATUS, 32'd0, value, abandoned);
    join_none
    repeat (400) @(posedge clk);
    wait (request_done || request_abandoned);
    if (request_abandoned || request_read_data != IDLE)
      fail($sformatf("STATUS read at the end of a core reset returns %h", request_read_data));
    if (!entry_tvalid || source_mid_chunk)
      fail("the entry offered after the core reset is not waiting at the port");
    wait_core_ready();
    check_counters("after the core reset");

    // traffic after the reset
    set_memory(40, 100, 10);
    source_gap_percent = 0;
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    model_later(chunk);
    offer(chunk, 1);
    sent_sizes.push_back(chunk.size());
    start_block();
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    drain(20000, "after the core reset");
    check_counters("traffic after the core reset");
    stop_and_wait_idle();

    // rst_n at each phase of a register handshake
    /* verilator unroll_disable */
    for (int phase = 0; phase < 4; phase++)
      core_reset_in_handshake(phase);

    // rst_n with each port high, then a pulse shorter than a clk cycle
    /* verilator unroll_disable */
    for (int port = 0; port < 5; port++)
      core_reset_with_port_high(port);
    core_reset_short_pulse();

    // rst_n in each cycle around the first pass of a chunk, on either ROB buffer
    /* verilator unroll_disable */
    for (int buffer = 0; buffer < 2; buffer++) begin
      /* verilator unroll_disable */
      for (int offset = 0; offset < 16; offset++)
        core_reset_at_first_pass(buffer, offset);
    end

    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    fixed_sizes(sizes, 8, 16);
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end
    drain(20000, "after the handshake resets");
    check_counters("after the handshake resets");
  endtask

  // reg_rst_n at a handshake phase of one access (1 waiting for reg_ack, 2 after it)
  task automatic register_reset_in_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                          input int phase, output bit acknowledged);
    logic [31:0] unused;
    bit          abandoned;
    request_hold_edges = phase == 2 ? 4 : 0;
    fork
      reg_access(write, address, data, unused, abandoned);
    join_none
    if (phase == 1) begin
      wait (request_state == 1);
      @(posedge reg_clk);
    end else
      wait (request_state == 3);
    #0.9;
    acknowledged = request_ack_seen;
    reg_rst_n = 1'b0;
    wait (request_done || request_abandoned);
    request_hold_edges = 0;
    repeat (3) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
  endtask

  task automatic test_register_reset();
    int          sizes [$];
    bit          acknowledged;
    logic [31:0] value;
    logic [31:0] old_scale;
    logic [31:0] scale;
    set_memory(48, 90, 15);
    source_gap_percent = 20;
    sink_ready_percent = 85;
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    start_block();
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      fixed_sizes(sizes, 8, 16);
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end

    // mid-traffic and mid-access, then an access in the first cycle after the reset
    wait (beats_received > 20);
    register_reset_in_access(1'b0, ADDR_ENTRIES, 32'd0, 1, acknowledged);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read in the first cycle after a register reset");
    reg_expect(ADDR_STATUS, RUNNING, RUNNING, "STATUS after a register reset");
    wait_core_ready();
    register_reset_in_access(1'b0, ADDR_STATUS, 32'd0, 2, acknowledged);
    reg_expect(ADDR_SCALE, 32'hFFFF_FFFF, {11'd0, config_shift, config_scale_two, config_scale_one},
               "SCALE read in the first cycle after a register reset");
    register_reset_in_access(1'b0, ADDR_ID, 32'd0, 1, acknowledged);
    reg_expect(ADDR_CHUNKS, 32'h0, 32'h0, "CHUNKS read in the first cycle after a register reset");
    drain(40000, "register resets in mid-traffic");
    check_counters("register resets in mid-traffic");
    check_config_readback();

    // a configuration write cut by a register reset is done once or not at all
    stop_and_wait_idle();
    /* verilator unroll_disable */
    for (int phase = 1; phase <= 2; phase++) begin
      old_scale = {11'd0, config_shift, config_scale_two, config_scale_one};
      value = {11'd0, 5'(draw(32)), 8'(draw(256)), 8'(draw(256))};
      register_reset_in_access(1'b1, ADDR_SCALE, value, phase, acknowledged);
      reg_read(ADDR_SCALE, scale);
      if (scale != value && (acknowledged || scale != old_scale))
        fail($sformatf("SCALE reads %h after a write of %h cut by a register reset (before %h, acknowledged %b)",
                       scale, value, old_scale, acknowledged));
      config_scale_one = scale[7:0];
      config_scale_two = scale[15:8];
      config_shift = scale[20:16];
    end
    wait_core_ready();
    start_block();
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      fixed_sizes(sizes, 4, 12);
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
    end
    drain(20000, "after the register resets");
    check_counters("after the register resets");
  endtask

  task automatic test_config();
    int sizes [$];

    // reset values and the register map
    reg_expect(ADDR_CORE, 32'hFFFF_FFFF, 32'h0, "CORE after reset");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads zero");
    reg_expect(ADDR_SCALE, 32'hFFFF_FFFF, 32'h0, "SCALE after reset");
    /* verilator unroll_disable */
    for (int c = 0; c < 8; c++) begin
      reg_expect(ADDR_BASE + 6'(c), 32'hFFFF_FFFF, 32'h0, "BASE after reset");
      reg_expect(ADDR_PITCH + 6'(c), 32'hFFFF_FFFF, 32'h0, "PITCH after reset");
    end
    check_counters("after reset");
    reg_write(6'h05, 32'hFFFF_FFFF);
    reg_write(6'h3F, 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_CORE, 32'hFFFF_FFFF);
    reg_expect(6'h05, 32'hFFFF_FFFF, 32'h0, "unmapped address 05");
    reg_expect(6'h3F, 32'hFFFF_FFFF, 32'h0, "unmapped address 3F");
    reg_expect(6'h18, 32'hFFFF_FFFF, 32'h0, "unmapped address 18");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CORE, 32'hFFFF_FFFF, 32'h0, "CORE after a write");
    reg_write(ADDR_SCALE, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCALE, 32'hFFFF_FFFF, 32'h001F_FFFF, "SCALE written with all ones");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, IDLE, "STATUS before START");

    // entries are refused before START
    set_scale(20, 10, 7);
    random_cameras(1'b0);
    fixed_sizes(sizes, 2, 16);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    repeat (300) @(posedge clk);
    if (source_mid_chunk || first_accept_cycle.size() != 0)
      fail("an entry was taken before START");

    // START, then a configuration write while running is dropped
    sink_force_low = 1'b1;
    start_block();
    while (!(expected_beats.size() > 0 && source_queue.size() == 0 && !entry_tvalid))
      @(posedge clk);
    repeat (400) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, RUNNING, "STATUS with a chunk held by bev_ready");
    reg_write(ADDR_SCALE, 32'h0003_0303);
    reg_write(ADDR_BASE + 6'd2, 32'h0000_0777);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, RUNNING | CFG_ERR, "STATUS after a configuration write while running");
    check_config_readback();
    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
    reg_expect(ADDR_STATUS, CFG_ERR, CFG_ERR, "CFG_ERR after writing 0 to it");
    reg_write(ADDR_STATUS, CFG_ERR);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, RUNNING, "STATUS after clearing CFG_ERR");

    // STOP with a sealed chunk waiting, so RUNNING falls at once and IDLE stays low
    stop_block();
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS stopped with a chunk waiting");
    set_scale_dropped(32'h0001_0101);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, CFG_ERR, "STATUS after a configuration write while not idle");
    reg_write(ADDR_STATUS, CFG_ERR);
    sink_force_low = 1'b0;
    drain(20000, "chunk held by bev_ready");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, IDLE, "STATUS stopped and drained");

    // new configuration, then START and STOP together
    set_scale(9, 250, 10);
    random_cameras(1'b0);
    check_config_readback();
    entries_allowed = 1'b1;
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, RUNNING | IDLE, "STATUS after START and STOP together");
    set_scale_dropped(32'h0);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, RUNNING | IDLE | CFG_ERR, "STATUS after a write while running and idle");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    fixed_sizes(sizes, 4, 16);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    reg_write(ADDR_CTRL, 32'h1);
    while (!(source_queue.size() == 0 && !source_mid_chunk))
      @(posedge clk);

    // STOP in mid-chunk, which completes the chunk and refuses the next
    source_hold = 1'b1;
    fixed_sizes(sizes, 4, 16);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    source_hold = 1'b0;
    wait (source_taken_in_chunk >= 30);
    source_hold = 1'b1;
    repeat (2) @(posedge clk);
    stop_block();
    reg_expect(ADDR_STATUS, RUNNING, RUNNING, "STATUS stopped in mid-chunk");
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    source_hold = 1'b0;
    wait (!source_mid_chunk);
    repeat (600) @(posedge clk);
    if (!entry_tvalid)
      fail("the source offers no entry after the stopped chunk");
    reg_expect(ADDR_STATUS, RUNNING, 32'h0, "STATUS after the stopped chunk's last entry");
    wait_status(32'hFFFF_FFFF, IDLE, 200, "after the stopped chunk");
    if (expected_beats.size() != CELLS)
      fail($sformatf("%0d beats pending while one refused chunk waits", expected_beats.size()));

    // START again takes the refused chunk
    start_block();
    reg_write(ADDR_CTRL, 32'h1);
    drain(20000, "after START again");
    check_counters("configuration rules");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, RUNNING | IDLE, "STATUS at the end");

    // START in mid-chunk
    start_in_mid_chunk(1'b0, 32'h1);
    start_in_mid_chunk(1'b1, 32'h1);
    start_in_mid_chunk(1'b0, 32'h3);
    start_in_mid_chunk(1'b1, 32'h3);
    check_counters("START in mid-chunk");
    stop_at_buffer_free();
    check_counters("STOP at a freed chunk buffer");
  endtask

  // STATUS read three times after a STOP and judged at the entry port. RUNNING = 0 means that no
  // chunk is partly taken and that no entry is taken until START.
  task automatic status_after_stop(input string what);
    logic [31:0] status;
    longint      asked;
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      asked = cycle;
      reg_read(ADDR_STATUS, status);
      if (!status[0] && source_mid_chunk)
        fail($sformatf("%s: STATUS reads %h with %0d entries of a chunk taken", what, status, source_taken_in_chunk));
      else if (!status[0]) begin
        entries_allowed = 1'b0;
        stop_at_boundary = 1'b0;
      end else if (!source_mid_chunk && last_tlast_cycle < asked)
        fail($sformatf("%s: STATUS reads %h after the STOP with no chunk partly taken", what, status));
    end
  endtask

  // A STOP carried out around the cycle in which a chunk buffer becomes free and entry_tready rises
  // for the first entry of a long chunk. Two one-entry chunks fill both buffers while read data is
  // held, and the data is released a swept number of clk cycles before the reg_clk edge that raises
  // the STOP. The first pass, with the STOP well after, measures when entry_tready rises.
  realtime reg_edge_time = 0.0;
  realtime clk_edge_time = 0.0;

  always @(posedge reg_clk) reg_edge_time = $realtime;
  always @(posedge clk) clk_edge_time = $realtime;

  function automatic real clk_phase(input realtime at);
    real cycles;
    cycles = (at - clk_edge_time) / clk_period_ns;
    return cycles - $floor(cycles);
  endfunction

  task automatic stop_at_buffer_free();
    int      sizes [$];
    int      first;
    int      rise;
    int      lead;
    int      taken;
    int      refused;
    longint  release_cycle;
    realtime target;
    string   what;
    rise = 0;
    taken = 0;
    refused = 0;
    stop_and_wait_idle();
    set_memory(1, 100, 0);
    set_scale(1 + draw(255), 1 + draw(255), 6 + draw(6));
    random_cameras(1'b0);
    /* verilator unroll_disable */
    for (int pass = -1; pass < 16; pass++) begin
      lead = rise - 14 + pass;
      what = pass < 0 ? "STOP in a long chunk" : $sformatf("STOP raised %0d cycles after the read data", lead);
      start_block();
      memory_gap_percent = 100;
      first = first_accept_cycle.size();
      /* verilator unroll_disable */
      for (int k = 0; k < 2; k++) begin
        sizes = '{1};
        build_chunk(sizes, PAIRS, 0, KEEP_ORDER);
        send_chunk();
      end
      sizes = '{50 + draw(15), 50 + draw(15)};
      build_chunk(sizes, PAIRS, 0, SHUFFLED);
      send_chunk();
      wait (first_accept_cycle.size() == first + 2);
      repeat (30) @(posedge clk);
      #0.1;
      if (entry_tready || !entry_tvalid)
        fail({what, ": the long chunk does not wait for a chunk buffer"});

      // The reg_clk edge is taken at one phase of clk, so that the STOP is carried out the same
      // number of clk cycles after it in every pass and the sweep misses no cycle.
      target = reg_edge_time;
      while (target - real'(lead) * clk_period_ns < $realtime + 1.0 || clk_phase(target) < 0.2
             || clk_phase(target) >= 0.6)
        target += 5.0;
      #(target - real'(lead) * clk_period_ns - $realtime);
      @(posedge clk);
      #0.1;
      release_cycle = cycle;
      memory_gap_percent = 0;
      if (pass < 0) begin
        while (!entry_tready) begin
          @(posedge clk);
          #0.1;
        end
        rise = int'(cycle - release_cycle);
        $display("entry_tready rises %0d cycles after the read data is released", rise);
        wait (source_taken_in_chunk >= 20);
      end else
        #(target - 4.0 - $realtime);
      stop_block();
      status_after_stop(what);
      wait (!source_mid_chunk);
      if (pass >= 0 && first_accept_cycle.size() == first + 3) begin
        taken++;
        $display("%s: long chunk taken", what);
      end else if (pass >= 0) begin
        refused++;
        $display("%s: long chunk refused", what);
      end
      if (first_accept_cycle.size() == first + 2) begin
        repeat (100) @(posedge clk);
        if (first_accept_cycle.size() != first + 2)
          fail({what, ": a chunk was taken after RUNNING fell"});
        reg_expect(ADDR_STATUS, RUNNING, 32'h0, {what, ": STATUS with the long chunk refused"});
        start_block();
      end
      drain(20000, what);
    end
    if (taken == 0 || refused == 0)
      fail($sformatf("STOP sweep: long chunk taken %0d times and refused %0d times, so the sweep misses the free buffer",
                     taken, refused));
  endtask

  // A START written while a chunk is partly taken leaves the chunk as it is and withdraws a STOP
  // that waits for its end, so the next chunk is taken without another START.
  task automatic start_in_mid_chunk(input bit stop_first, input logic [31:0] control);
    int     sizes [$];
    int     chunks_before;
    longint limit;
    string  what;
    what = $sformatf("CTRL %h in mid-chunk%s", control, stop_first ? " with a STOP waiting" : "");
    source_hold = 1'b1;
    fixed_sizes(sizes, 4, 16);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    fixed_sizes(sizes, 2, 8);
    build_chunk(sizes, PAIRS, 0, SHUFFLED);
    send_chunk();
    chunks_before = first_accept_cycle.size();
    source_hold = 1'b0;
    wait (source_taken_in_chunk >= 20);
    source_hold = 1'b1;
    repeat (2) @(posedge clk);

    if (stop_first) begin
      stop_block();
      reg_expect(ADDR_STATUS, RUNNING | IDLE, RUNNING, {what, ": STATUS before START"});
    end
    reg_write(ADDR_CTRL, control);
    stop_at_boundary = 1'b0;
    reg_expect(ADDR_STATUS, RUNNING | IDLE, RUNNING, {what, ": STATUS after START"});
    source_hold = 1'b0;

    // next chunk without another START
    limit = cycle + 4000;
    while (first_accept_cycle.size() < chunks_before + 2 && cycle < limit)
      @(posedge clk);
    if (first_accept_cycle.size() < chunks_before + 2)
      fail({what, ": the next chunk is not taken"});
    reg_expect(ADDR_STATUS, RUNNING, RUNNING, {what, ": RUNNING after the chunk boundary"});
    drain(20000, what);
  endtask

  // A configuration write that the block must drop
  task automatic set_scale_dropped(input logic [31:0] value);
    reg_write(ADDR_SCALE, value);
    reg_expect(ADDR_SCALE, 32'hFFFF_FFFF, {11'd0, config_shift, config_scale_two, config_scale_one},
               "SCALE after a dropped write");
  endtask

  // MODEL SELF-CHECK
  // Worked cases of the rounding rule, including ties at both signs and SHIFT 31
  initial begin
    longint values [12];
    int     shifts [12];
    longint results [12];
    values = '{24, 40, -8, -40, 9, -7, 3, -3, -4161600, 1073741824, 64'sd3221225472, -1073741824};
    shifts = '{4, 4, 4, 4, 4, 4, 1, 1, 31, 31, 31, 31};
    results = '{2, 2, 0, -2, 1, 0, 2, -2, 0, 0, 2, 0};
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++)
      if (rhe(values[k], shifts[k]) != results[k])
        fail($sformatf("model: rhe(%0d, %0d) gives %0d, not %0d", values[k], shifts[k], rhe(values[k], shifts[k]),
                       results[k]));
    if (sat8(300) != 8'h7F || sat8(-129) != 8'h80 || sat8(-128) != 8'h80 || sat8(-5) != 8'hFB)
      fail("model: sat8");
  end

  // MAIN
  // Every test runs in a process of its own, which keeps each one's generated code small.
  bit arguments_read = 1'b0;

  initial begin
    int unsigned seed_argument;
    seed_argument = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_argument));
    rate_draws = test_name == "alternating" ? 24 : test_name == "short_tiles" ? 6 : 0;
    void'($value$plusargs("draws=%d", rate_draws));
    void'($value$plusargs("latency=%d", rate_latency));
    seed = 64'(seed_argument) * 64'h2545_F491_4F6C_DD1D + 64'h1;
    test_random = seed ^ 64'h0123_4567_89AB_CDEF;
    source_random = seed ^ 64'h1111_2222_3333_4444;
    sink_random = seed ^ 64'h5555_6666_7777_8888;
    request_random = seed ^ 64'h9999_AAAA_BBBB_CCCC;
    feature_seed = seed * 64'd7;
    $display("test %s seed %0d clk %.3f ns", test_name, seed_argument, clk_period_ns);
    if (!(test_name inside {"workload", "random", "uneven", "one_per_cell", "grouped_empty", "alternating", "short_tiles",
                            "stall", "tags", "core_reset", "reg_reset", "config"})) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    arguments_read = 1'b1;
  end

  initial begin
    wait (arguments_read);
    if (test_name == "workload") begin
      bring_up();
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "random") begin
      bring_up();
      test_random_traffic();
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "uneven") begin
      bring_up();
      throughput_series(UNEVEN, 12, "uneven");
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "one_per_cell") begin
      bring_up();
      throughput_series(SPARSE, 21, "sparse");
      stop_and_wait_idle();
      throughput_series(ONE_PER_CELL, 16, "one per cell");
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "grouped_empty") begin
      bring_up();
      throughput_series(GROUPED_EMPTY, 20, "grouped empty");
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "alternating") begin
      bring_up();
      throughput_draws(ALTERNATING, 21, rate_draws);
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "short_tiles") begin
      bring_up();
      throughput_draws(SHORT_TILES, 10, rate_draws);
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "stall") begin
      bring_up();
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "tags") begin
      bring_up();
      test_tags();
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "core_reset") begin
      power_on(CORE_FIRST);
      test_cold_start();
      stop_and_wait_idle();
      test_core_reset();
      stop_and_wait_idle();
      power_on_after_traffic(CORE_FIRST, 1'b1);
      power_on_after_traffic(FRONT_FIRST, 1'b1);
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "reg_reset") begin
      power_on(TOGETHER);
      test_register_reset();
      stop_and_wait_idle();
      /* verilator unroll_disable */
      for (int order = CORE_FIRST; order <= FRONT_JUST_FIRST; order++)
        power_on_after_traffic(order, 1'b0);
      finish_run();
    end
  end

  initial begin
    wait (arguments_read);
    if (test_name == "config") begin
      bring_up();
      test_config();
      finish_run();
    end
  end

  // WATCHDOG
  initial begin
    wait (arguments_read);
    #(200_000.0 + 30_000.0 * real'(rate_draws));
    $display("BENCH FAIL: watchdog at %0t in test %s, %0d beats received", $time, test_name, beats_received);
    $finish;
  end

endmodule
