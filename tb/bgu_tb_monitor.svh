`timescale 1ns / 1ps

module bgu_tb_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         entry_tready,
  input  logic         mem_arvalid,
  input  logic         mem_arready,
  input  logic [39:0]  mem_araddr,
  input  logic [7:0]   mem_arlen,
  input  logic [2:0]   mem_arsize,
  input  logic [1:0]   mem_arburst,
  input  logic         mem_rready,
  input  logic         bev_valid,
  input  logic         bev_ready,
  input  logic [255:0] bev_data,
  input  logic         bev_last,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  output int           errors
);

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // CORE SIDE
  // Checks start once the reset has acted, because nothing is defined before it.
  bit           core_checking = 1'b0;
  logic         rst_previous = 1'b0;
  int           edges_since_release = 0;
  bit           bev_held = 1'b0;
  logic [255:0] bev_data_held = '0;
  logic         bev_last_held = 1'b0;
  bit           ar_held = 1'b0;
  logic [39:0]  araddr_held = '0;

  // A fall of rst_n since the last edge, also while clk was stopped, starts a reset at this edge.
  // A fall in the time step of the edge is a race and is left for the edge after.
  bit      fell_since_edge = 1'b0;
  realtime fell_time = -1.0;

  initial fell_since_edge = !rst_n;

  always @(negedge rst_n) begin
    fell_since_edge = 1'b1;
    fell_time = $realtime;
  end

  always @(posedge clk) begin
    bit in_reset;
    if (fell_since_edge && fell_time < $realtime) begin
      core_checking = 1'b1;
      rst_previous = 1'b0;
      edges_since_release = 0;
      fell_since_edge = 1'b0;
    end
    in_reset = (!rst_n && !rst_previous) || (rst_n && edges_since_release < 2);
    if (!rst_n && !rst_previous)
      core_checking = 1'b1;

    if (core_checking && in_reset) begin
      if (entry_tready)
        report("entry_tready high while the core is in reset");
      if (mem_arvalid)
        report("mem_arvalid high while the core is in reset");
      if (mem_rready)
        report("mem_rready high while the core is in reset");
      if (bev_valid)
        report("bev_valid high while the core is in reset");
    end

    if (core_checking && rst_n && rst_previous) begin
      if (bev_held && !(bev_valid && bev_data == bev_data_held && bev_last == bev_last_held))
        report("bev beat withdrawn or changed before its transfer");
      if (ar_held && !(mem_arvalid && mem_araddr == araddr_held))
        report($sformatf("read address withdrawn or changed before its transfer (held %h, now %h valid %b)",
                         araddr_held, mem_araddr, mem_arvalid));
      if (mem_arvalid) begin
        if (mem_arlen != 8'd63 || mem_arsize != 3'd5 || mem_arburst != 2'd1)
          report($sformatf("read burst with arlen %0d arsize %0d arburst %0d", mem_arlen, mem_arsize, mem_arburst));
        if (mem_araddr[10:0] != 11'd0)
          report($sformatf("read address %h not a multiple of 2,048", mem_araddr));
        if ({1'b0, mem_araddr[11:0]} + 13'd2048 > 13'd4096)
          report($sformatf("read burst at %h crosses a 4 KiB boundary", mem_araddr));
      end
    end

    bev_held = rst_n && bev_valid && !bev_ready;
    bev_data_held = bev_data;
    bev_last_held = bev_last;
    ar_held = rst_n && mem_arvalid && !mem_arready;
    araddr_held = mem_araddr;
    edges_since_release = rst_n ? edges_since_release + 1 : 0;
    rst_previous = rst_n;
  end

  // FIRST EDGE OF A CORE RESET
  // rst_n acts at once, so the ports are low at the first clk edge after its fall, also when it
  // rises again before that edge. The ports are taken at the edge and judged a picosecond later,
  // once a fall in the same time step is known: such an edge is a race and is left out.
  realtime reset_fall_time = -1.0;
  realtime previous_edge_time = 0.0;
  bit      pulse_release_edge = 1'b0;

  always @(negedge rst_n) reset_fall_time = $realtime;

  always @(posedge clk) begin
    logic    tready_at_edge;
    logic    arvalid_at_edge;
    logic    rready_at_edge;
    logic    bev_valid_at_edge;
    logic    rst_at_edge;
    realtime edge_time;
    bit      fell;
    tready_at_edge = entry_tready;
    arvalid_at_edge = mem_arvalid;
    rready_at_edge = mem_rready;
    bev_valid_at_edge = bev_valid;
    rst_at_edge = rst_n;
    edge_time = $realtime;
    #0.001;
    fell = reset_fall_time >= previous_edge_time && reset_fall_time < edge_time;
    if (core_checking && (fell || pulse_release_edge)) begin
      if (tready_at_edge)
        report("entry_tready high at the first clk edge of a core reset");
      if (arvalid_at_edge)
        report("mem_arvalid high at the first clk edge of a core reset");
      if (rready_at_edge)
        report("mem_rready high at the first clk edge of a core reset");
      if (bev_valid_at_edge)
        report("bev_valid high at the first clk edge of a core reset");
    end
    // a pulse that ended before the edge is still being released on the next one
    pulse_release_edge = fell && rst_at_edge;
    previous_edge_time = edge_time;
  end

  // REGISTER SIDE
  bit          reg_checking = 1'b0;
  logic        reg_rst_previous = 1'b0;
  logic        ack_previous = 1'b0;
  logic        req_previous = 1'b0;
  logic [31:0] rdata_previous = '0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n && !reg_rst_previous)
      reg_checking = 1'b1;

    if (reg_checking) begin
      if (!reg_rst_n && !reg_rst_previous) begin
        if (reg_ack || reg_rdata != 32'd0)
          report($sformatf("reg_ack %b reg_rdata %h while the register port is in reset", reg_ack, reg_rdata));
      end else if (reg_rst_n && !reg_rst_previous) begin
        if (reg_ack)
          report("reg_ack high in the first cycle after a register reset");
      end else if (reg_rst_n) begin
        if (!reg_ack && reg_rdata != 32'd0)
          report($sformatf("reg_rdata %h without reg_ack", reg_rdata));
        if (reg_ack && !ack_previous && !reg_req)
          report("reg_ack rose without reg_req");
        if (!reg_ack && ack_previous && req_previous)
          report("reg_ack fell while reg_req was high");
        if (reg_ack && ack_previous && reg_rdata != rdata_previous)
          report($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_previous, reg_rdata));
      end
    end

    ack_previous = reg_ack;
    req_previous = reg_req;
    rdata_previous = reg_rdata;
    reg_rst_previous = reg_rst_n;
  end

endmodule
