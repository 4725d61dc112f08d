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

  always @(posedge clk) begin
    bit in_reset;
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
