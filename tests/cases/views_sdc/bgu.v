module bgu (bev_ready,
    bev_valid,
    clk,
    entry_tready,
    entry_tvalid,
    reg_ack,
    reg_clk,
    reg_req,
    rst_n,
    scan_enable,
    mem_rdata);
 input bev_ready;
 output bev_valid;
 input clk;
 output entry_tready;
 input entry_tvalid;
 output reg_ack;
 input reg_clk;
 input reg_req;
 input rst_n;
 input scan_enable;
 input [1:0] mem_rdata;

 wire clk_leaf;
 wire data_both;
 wire ready_q;
 wire reset_q;

 BUFx2_ASAP7_75t_L clkbuf_0 (.A(clk),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_L \lane[0].entry_reg  (.CLK(clk_leaf),
    .D(entry_tvalid),
    .QN(entry_tready));
 AND2x2_ASAP7_75t_L data_and (.A(mem_rdata[0]),
    .B(mem_rdata[1]),
    .Y(data_both));
 DFFHQNx1_ASAP7_75t_L \lane[1].valid_reg  (.CLK(clk_leaf),
    .D(data_both),
    .QN(bev_valid));
 DFFHQNx1_ASAP7_75t_L reset_sync_reg (.CLK(clk_leaf),
    .D(rst_n),
    .QN(reset_q));
 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk),
    .D(bev_ready),
    .QN(ready_q));
 DFFHQNx1_ASAP7_75t_L ack_reg (.CLK(reg_clk),
    .D(reg_req),
    .QN(reg_ack));
endmodule
