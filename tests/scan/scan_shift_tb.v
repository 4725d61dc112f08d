// Scan shift testbench: both clocks at 10 ns with scan_mode and scan_enable held high.
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter CHAINS = 4;
  parameter CYCLES = 64;
  parameter PATTERN_FILE = "pattern.mem";
  parameter RESPONSE_FILE = "response.txt";

  reg               clk;
  reg               reg_clk;
  reg               rst_n;
  reg               reg_rst_n;
  reg               scan_enable;
  reg               scan_mode;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg  [CHAINS-1:0] pattern [0:CYCLES-1];
  integer           cycle;
  integer           response;

  `DUT dut (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #5 clk = 1'b1;
      reg_clk = 1'b1;
      #5 clk = 1'b0;
      reg_clk = 1'b0;
    end
  end

  // SHIFT
  // Each falling edge samples scan_out and then drives the next scan_in bit, so a chain of
  // N flops returns bit t at sample t + N.
  initial begin
    $readmemb(PATTERN_FILE, pattern);
    response = $fopen(RESPONSE_FILE, "w");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_enable = 1'b1;
    scan_mode = 1'b1;
    scan_in = {CHAINS{1'b0}};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fdisplay(response, "done %0d", CYCLES);
    $fclose(response);
    $finish;
  end

endmodule
