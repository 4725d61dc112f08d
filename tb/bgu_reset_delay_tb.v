`timescale 1ns/1ps

module bgu_reset_delay_tb;

  // SETTINGS
  // The offset places the fall of rst_n after a rising clk edge at the port, and the pulse width sets the
  // rise. The budgets are the required times of the four outputs before their capture edge, and the
  // latency is the mean clk arrival at the registers, both from the timer.
  integer period_ps = 938;
  real    period = 0.938;
  real    offset = 0.0;
  real    pulse = 0.0;
  real    latency = 0.0;
  real    input_delay = 0.1;
  real    budget [0:3];
  real    budget_entry_tready;
  real    budget_mem_arvalid;
  real    budget_mem_rready;
  real    budget_bev_valid;
  integer low_cycles = 8;
  integer recover_cycles = 600;

  initial begin
    if (!$value$plusargs("offset=%f", offset)) offset = 0.0;
    if (!$value$plusargs("pulse=%f", pulse)) pulse = 0.0;
    if (!$value$plusargs("latency=%f", latency))
      $display("GLS FAIL no clk latency given");
    if (!($value$plusargs("budget_entry_tready=%f", budget_entry_tready)
          && $value$plusargs("budget_mem_arvalid=%f", budget_mem_arvalid)
          && $value$plusargs("budget_mem_rready=%f", budget_mem_rready)
          && $value$plusargs("budget_bev_valid=%f", budget_bev_valid)))
      $display("GLS FAIL a port budget is missing");
    budget[0] = budget_entry_tready;
    budget[1] = budget_mem_arvalid;
    budget[2] = budget_mem_rready;
    budget[3] = budget_bev_valid;
  end

  // CLOCKS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  // The clocks start after ten clk periods, once the constant inputs have passed their buffer trees.
  // An earlier edge samples scan_enable still unknown, and state without reset keeps that value.
  initial begin
    #(10 * period);
    forever #(period / 2.0) clk = !clk;
  end

  initial begin
    #11.713;
    forever #2.5 reg_clk = !reg_clk;
  end

  // The sources and sinks run on clk as the registers inside see it, at the mean arrival, where the port
  // budgets place the outside registers. They drive their inputs 100 ps after that edge.
  reg clk_outside = 1'b0;

  always @(clk)
    clk_outside <= #(latency) clk;

  // DESIGN UNDER TEST
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          entry_tvalid = 1'b0;
  reg  [63:0]  entry_tdata = 64'd0;
  reg          entry_tlast = 1'b0;
  reg          mem_arready = 1'b0;
  reg          mem_rvalid = 1'b0;
  reg  [255:0] mem_rdata = 256'd0;
  reg          mem_rlast = 1'b0;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [5:0]   reg_addr = 6'd0;
  reg  [31:0]  reg_wdata = 32'd0;

  wire         entry_tready;
  wire         mem_arvalid;
  wire [39:0]  mem_araddr;
  wire [7:0]   mem_arlen;
  wire [2:0]   mem_arsize;
  wire [1:0]   mem_arburst;
  wire         mem_rready;
  wire         bev_valid;
  wire [255:0] bev_data;
  wire         bev_last;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [3:0]   scan_out;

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
    .mem_rresp    (2'b00),
    .mem_rlast    (mem_rlast),
    .bev_valid    (bev_valid),
    .bev_ready    (1'b0),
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

  wire [3:0] ports = {bev_valid, mem_rready, mem_arvalid, entry_tready};

  function [8*12-1:0] port_name;
    input integer index;
    case (index)
      0: port_name = "entry_tready";
      1: port_name = "mem_arvalid";
      2: port_name = "mem_rready";
      default: port_name = "bev_valid";
    endcase
  endfunction

  integer failures = 0;

  task fail;
    input [8*96-1:0] message;
    begin
      failures = failures + 1;
      $display("GLS FAIL %0s at %0.3f ns", message, $realtime);
    end
  endtask

  // REGISTER ACCESS
  reg [31:0] read_value;

  task register_access;
    input        write;
    input [5:0]  address;
    input [31:0] data;
    integer waited;
    begin
      @(posedge reg_clk);
      #0.5;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 200) begin
        @(posedge reg_clk);
        #0.5;
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1)
        fail("no reg_ack");
      read_value = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 200) begin
        @(posedge reg_clk);
        #0.5;
        waited = waited + 1;
      end
    end
  endtask

  // Polls CORE until CORE_RESET reads 0
  task wait_core_run;
    integer polls;
    begin
      polls = 0;
      read_value = 32'd1;
      while (read_value[0] !== 1'b0 && polls < 100) begin
        register_access(1'b0, 6'h01, 32'd0);
        polls = polls + 1;
      end
      if (read_value[0] !== 1'b0)
        fail("CORE_RESET never read 0");
    end
  endtask

  // ENTRY SOURCE
  // Chunk 0 names one tile and chunk 1 two, so that chunk 1 has a read in flight and one waiting
  reg [64:0] entries [0:7];
  integer    entry_count = 0;
  integer    entry_next = 0;

  function [63:0] entry;
    input [5:0] grid_cell;
    input [5:0] tile_x;
    begin
      entry = {4'd0, grid_cell, 1'b0, 3'd0, 6'd0, tile_x, 3'd1, 3'd1, 32'h40404040};
    end
  endfunction

  initial begin
    entries[0] = {1'b0, entry(6'd0, 6'd0)};
    entries[1] = {1'b0, entry(6'd1, 6'd0)};
    entries[2] = {1'b0, entry(6'd2, 6'd0)};
    entries[3] = {1'b1, entry(6'd3, 6'd0)};
    entries[4] = {1'b0, entry(6'd0, 6'd1)};
    entries[5] = {1'b0, entry(6'd1, 6'd1)};
    entries[6] = {1'b0, entry(6'd2, 6'd2)};
    entries[7] = {1'b1, entry(6'd3, 6'd2)};
  end

  always @(posedge clk_outside) begin
    if (entry_tvalid && entry_tready)
      entry_next = entry_next + 1;
    #(input_delay);
    if (entry_next < entry_count) begin
      {entry_tlast, entry_tdata} = entries[entry_next];
      entry_tvalid = 1'b1;
    end else begin
      entry_tvalid = 1'b0;
      entry_tlast = 1'b0;
    end
  end

  // READ PORT
  // The first burst gets its data. The second is taken and left without data, and the third
  // waits with mem_arready low, so that mem_rready and mem_arvalid are both high.
  integer bursts = 0;
  integer beats = 0;
  integer data_wait = 0;

  always @(posedge clk_outside) begin
    if (mem_arvalid && mem_arready)
      bursts = bursts + 1;
    if (mem_rvalid && mem_rready)
      beats = beats + 1;
    if (bursts > 0)
      data_wait = data_wait + 1;

    #(input_delay);
    mem_arready = rst_n && bursts < 2;
    mem_rvalid = rst_n && data_wait > 8 && beats < 64;
    mem_rlast = beats == 63;
    mem_rdata = {32{beats[7:0] ^ 8'h5a}};
  end

  // UNKNOWN VALUES
  reg watching = 1'b0;

  always @(ports or watching) begin
    if (watching && ^ports === 1'bx)
      fail("unknown value on a handshake output");
  end

  // RESET AT THE OUTPUTS
  // The deadline of each output is its required time before the third rising clk edge after the fall,
  // counting an edge at the same instant as the fall as the first. From there the output must stay low
  // until CORE_RESET reads 0, which the front end shows only after the core has left reset. The block
  // stays idle after a reset until START, so no output may rise before that read.
  integer fall_ps;
  integer third_edge_ps;
  real    fall_time;
  real    low_time [0:3];
  real    deadline [0:3];
  reg     timing = 1'b0;
  reg     holding = 1'b0;
  integer port;

  always @(ports) begin
    if (timing) begin
      for (port = 0; port < 4; port = port + 1) begin
        if (ports[port] === 1'b0 && low_time[port] < 0.0)
          low_time[port] = $realtime;
        if (ports[port] !== 1'b0) begin
          low_time[port] = -1.0;
          if (holding)
            fail({port_name(port), " rose before the core left reset"});
        end
      end
    end
  end

  // SEQUENCE
  integer cycles;
  integer index;

  initial begin
    #40.1 rst_n = 1'b1;
    #1.2 reg_rst_n = 1'b1;

    // Core out of reset, then START
    wait_core_run;
    register_access(1'b1, 6'h02, 32'd1);
    watching = 1'b1;
    entry_count = 8;

    // Traffic until the four outputs are high at a rising edge
    cycles = 0;
    @(posedge clk_outside);
    while (ports !== 4'b1111 && cycles < 3000) begin
      @(posedge clk_outside);
      cycles = cycles + 1;
    end
    for (index = 0; index < 4; index = index + 1)
      if (ports[index] !== 1'b1)
        fail({port_name(index), " never high before the reset"});
    repeat (4) @(posedge clk);
    $display("GLS READY %0.3f ns", $realtime);
    #(offset);

    // Fall, with the clk edges counted from the clock's own schedule
    for (index = 0; index < 4; index = index + 1) begin
      if (ports[index] !== 1'b1)
        fail({port_name(index), " not high when rst_n falls"});
      low_time[index] = -1.0;
    end
    fall_time = $realtime;
    fall_ps = $rtoi(fall_time * 1000.0 + 0.5);
    third_edge_ps = period_ps / 2 + period_ps * ((fall_ps - period_ps / 2 + period_ps - 1) / period_ps) + 2 * period_ps;
    timing = 1'b1;
    rst_n = 1'b0;

    // A short pulse rises on its own schedule, before the deadlines are checked
    if (pulse > 0.0)
      fork
        #(pulse) rst_n = 1'b1;
      join_none

    // Deadlines
    #(third_edge_ps / 1000.0 - fall_time);
    holding = 1'b1;
    for (index = 0; index < 4; index = index + 1) begin
      deadline[index] = $realtime + (budget[index] < 0.0 ? budget[index] : 0.0);
      if (low_time[index] < 0.0 || low_time[index] > deadline[index])
        fail({port_name(index), " not low by its deadline"});
      else if (low_time[index] <= fall_time)
        fail({port_name(index), " fell with no delay"});
      else
        $display("GLS PORT %0s fall %0.4f deadline %0.4f", port_name(index), low_time[index] - fall_time,
                 deadline[index] - fall_time);
    end

    // A long reset rises mid-cycle, away from the synchronizer's clock edge
    if (pulse <= 0.0) begin
      repeat (low_cycles) @(posedge clk);
      #(period * 0.37);
      rst_n = 1'b1;
    end
    wait (rst_n === 1'b1);

    // Hold until the front end shows the core out of reset
    wait_core_run;
    holding = 1'b0;
    timing = 1'b0;

    // The block must come back
    register_access(1'b1, 6'h02, 32'd1);
    cycles = 0;
    while (entry_tready !== 1'b1 && cycles < recover_cycles) begin
      @(posedge clk_outside);
      cycles = cycles + 1;
    end
    if (entry_tready !== 1'b1)
      fail("entry_tready not back after the reset");
    else
      $display("GLS BACK %0d cycles", cycles);

    if (failures == 0)
      $display("GLS PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    fail("watchdog");
    $finish;
  end

endmodule
