`timescale 1ns / 1ps

module bgu_tb_memory (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4 read slave
  input  logic        mem_arvalid,
  output logic        mem_arready,
  input  logic [39:0] mem_araddr,
  output logic        mem_rvalid,
  input  logic        mem_rready,
  output logic [1:0]  mem_rresp,
  output logic        mem_rlast,
  output logic [39:0] beat_address,     // mem_rdata is made from it by the bench

  // Behaviour
  input  int          latency,          // cycles from AR transfer to the first R transfer
  input  int          arready_percent,
  input  int          rvalid_gap_percent,
  input  logic [63:0] seed,
  input  int          error_response_burst,  // burst number that gets SLVERR on beat 10
  input  int          missing_last_burst,    // burst number without rlast on beat 63
  input  int          early_last_burst,      // burst number with rlast also on beat 20

  // Observation
  output int          outstanding,
  output int          bursts_accepted,
  output int          injected_errors,
  output int          errors
);

  typedef struct {
    logic [39:0] address;
    longint      ready_cycle;
    int          number;
  } burst_t;

  burst_t      bursts [$];
  int          beat = 0;
  longint      cycle = 0;
  logic [63:0] random_state = 64'h0;
  bit          seeded = 1'b0;

  initial begin
    mem_arready = 1'b0;
    mem_rvalid = 1'b0;
    mem_rresp = 2'b00;
    mem_rlast = 1'b0;
    beat_address = '0;
    outstanding = 0;
    bursts_accepted = 0;
    injected_errors = 0;
    errors = 0;
  end

  function automatic int unsigned percent_draw();
    if (!seeded) begin
      random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      seeded = 1'b1;
    end
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return 32'(random_state[47:16] % 100);
  endfunction

  // ADDRESS AND DATA CHANNELS
  // A beat is transferred at the earliest latency cycles after its AR transfer, and
  // rvalid is never withdrawn before its transfer.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      bursts.delete();
      beat = 0;
      mem_arready <= 1'b0;
      mem_rvalid <= 1'b0;
      mem_rlast <= 1'b0;
      mem_rresp <= 2'b00;
      outstanding <= 0;
    end else begin
      if (mem_arvalid && mem_arready) begin
        bursts.push_back('{address: mem_araddr, ready_cycle: cycle + 64'(latency), number: bursts_accepted});
        bursts_accepted <= bursts_accepted + 1;
      end
      mem_arready <= percent_draw() < 32'(arready_percent);

      if (mem_rvalid && mem_rready) begin
        if (mem_rresp != 2'b00 || mem_rlast != (beat == 63))
          injected_errors <= injected_errors + 1;
        beat = beat + 1;
        if (beat == 64) begin
          void'(bursts.pop_front());
          beat = 0;
        end
      end

      if (!(mem_rvalid && !mem_rready)) begin
        if (bursts.size() > 0 && cycle + 1 >= bursts[0].ready_cycle && percent_draw() >= 32'(rvalid_gap_percent)) begin
          mem_rvalid <= 1'b1;
          beat_address <= bursts[0].address + 40'(32 * beat);
          mem_rresp <= (bursts[0].number == error_response_burst && beat == 10) ? 2'b10 : 2'b00;
          if (bursts[0].number == missing_last_burst)
            mem_rlast <= 1'b0;
          else if (bursts[0].number == early_last_burst && beat == 20)
            mem_rlast <= 1'b1;
          else
            mem_rlast <= beat == 63;
        end else begin
          mem_rvalid <= 1'b0;
          mem_rlast <= 1'b0;
          mem_rresp <= 2'b00;
        end
      end

      outstanding <= bursts.size();
      if (bursts.size() > 2) begin
        errors <= errors + 1;
        $display("ERROR %0t: %0d read bursts outstanding, more than two", $time, bursts.size());
      end
    end
  end

endmodule
