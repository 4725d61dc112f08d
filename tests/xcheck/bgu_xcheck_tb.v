`timescale 1ns/1ps

`define CHECK_KNOWN(name, value) \
  if (^(value) === 1'bx) begin \
    failures = failures + 1; \
    if (failures <= 20) $display("XCHECK FAIL %0s = %h at %0.3f ns", name, value, $realtime); \
  end

module bgu_xcheck_tb;

  // CLOCKS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #0.469 clk = !clk;
  always #2.5 reg_clk = !reg_clk;

  // STIMULUS
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          entry_tvalid = 1'b0;
  reg  [63:0]  entry_tdata = 64'd0;
  reg          entry_tlast = 1'b0;
  reg          mem_arready = 1'b0;
  reg          mem_rvalid = 1'b0;
  reg  [255:0] mem_rdata = 256'd0;
  reg  [1:0]   mem_rresp = 2'd0;
  reg          mem_rlast = 1'b0;
  reg          bev_ready = 1'b0;
  reg          reg_req = 1'b0;
  reg          reg_we = 1'b0;
  reg  [5:0]   reg_addr = 6'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  reg          scan_enable = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [3:0]   scan_in = 4'd0;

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
    .scan_enable  (scan_enable),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // UNKNOWN CHECKS
  // Outputs are sampled on the falling edge of their own clock, half a cycle after launch
  reg     core_checking = 1'b0;
  reg     reg_checking = 1'b0;
  integer failures = 0;
  integer core_samples = 0;
  integer reg_samples = 0;
  integer address_samples = 0;
  integer beat_samples = 0;

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples = core_samples + 1;
      `CHECK_KNOWN("entry_tready", entry_tready)
      `CHECK_KNOWN("mem_arvalid", mem_arvalid)
      `CHECK_KNOWN("mem_rready", mem_rready)
      `CHECK_KNOWN("bev_valid", bev_valid)
      `CHECK_KNOWN("bev_last", bev_last)
      if (mem_arvalid === 1'b1) begin
        address_samples = address_samples + 1;
        `CHECK_KNOWN("mem_araddr", mem_araddr)
        `CHECK_KNOWN("mem_arlen", mem_arlen)
        `CHECK_KNOWN("mem_arsize", mem_arsize)
        `CHECK_KNOWN("mem_arburst", mem_arburst)
      end
      if (bev_valid === 1'b1) begin
        beat_samples = beat_samples + 1;
        `CHECK_KNOWN("bev_data", bev_data)
      end
    end
  end

  // reg_rdata reads zero while reg_ack is low, so it is checked in every cycle
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_samples = reg_samples + 1;
      `CHECK_KNOWN("reg_ack", reg_ack)
      `CHECK_KNOWN("reg_rdata", reg_rdata)
    end
  end

  // REGISTER READ
  reg [31:0] read_value;

  task read_register;
    input [5:0] address;
    integer wait_cycles;
    begin
      @(posedge reg_clk);
      #0.5;
      reg_we = 1'b0;
      reg_addr = address;
      reg_req = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 100) begin
        @(posedge reg_clk);
        #0.5;
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        failures = failures + 1;
        $display("XCHECK FAIL reg_ack = %b, no acknowledge for address 0x%h by %0.3f ns", reg_ack, address, $realtime);
        read_value = 32'hxxxxxxxx;
      end else begin
        read_value = reg_rdata;
      end
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < 100) begin
        @(posedge reg_clk);
        #0.5;
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b0) begin
        failures = failures + 1;
        $display("XCHECK FAIL reg_ack = %b, not released for address 0x%h by %0.3f ns", reg_ack, address, $realtime);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    #30.1 rst_n = 1'b1;
    #1.2 reg_rst_n = 1'b1;
  end

  // Three edges cover either synchronizer, a fourth leaves margin
  initial begin
    @(posedge rst_n);
    repeat (4) @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    @(posedge reg_rst_n);
    repeat (4) @(posedge reg_clk);
    reg_checking = 1'b1;
  end

  initial begin
    wait (core_checking && reg_checking);
    repeat (200) @(posedge clk);
    bev_ready = 1'b1;
    repeat (200) @(posedge clk);

    read_register(6'h00);
    $display("XCHECK INFO ID = 0x%h", read_value);
    if (read_value[31:8] !== 24'h424701) begin
      failures = failures + 1;
      $display("XCHECK FAIL ID reads 0x%h at %0.3f ns", read_value, $realtime);
    end

    read_register(6'h03);
    $display("XCHECK INFO STATUS = 0x%h", read_value);
    if (^read_value === 1'bx) begin
      failures = failures + 1;
      $display("XCHECK FAIL STATUS reads 0x%h at %0.3f ns", read_value, $realtime);
    end

    repeat (50) @(posedge clk);
    $display("XCHECK INFO samples core %0d reg %0d mem_araddr %0d bev_data %0d", core_samples, reg_samples, address_samples, beat_samples);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("XCHECK FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
