module bgu (clk,
    rst_n,
    reg_clk,
    reg_rst_n,
    entry_tvalid,
    entry_tready,
    entry_tdata,
    entry_tlast,
    mem_arvalid,
    mem_arready,
    mem_araddr,
    mem_arlen,
    mem_arsize,
    mem_arburst,
    mem_rvalid,
    mem_rready,
    mem_rdata,
    mem_rresp,
    mem_rlast,
    bev_valid,
    bev_ready,
    bev_data,
    bev_last,
    reg_req,
    reg_we,
    reg_addr,
    reg_wdata,
    reg_ack,
    reg_rdata,
    scan_enable,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input reg_clk;
 input reg_rst_n;
 input entry_tvalid;
 output entry_tready;
 input [63:0] entry_tdata;
 input entry_tlast;
 output mem_arvalid;
 input mem_arready;
 output [39:0] mem_araddr;
 output [7:0] mem_arlen;
 output [2:0] mem_arsize;
 output [1:0] mem_arburst;
 input mem_rvalid;
 output mem_rready;
 input [255:0] mem_rdata;
 input [1:0] mem_rresp;
 input mem_rlast;
 output bev_valid;
 input bev_ready;
 output [255:0] bev_data;
 output bev_last;
 input reg_req;
 input reg_we;
 input [5:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input scan_enable;
 input scan_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire one;
 wire zero;
 wire clk_buffered;
 wire rst_buffered;
 wire meta_n;
 wire meta;
 wire held_n;
 wire core_run;
 wire running_n;
 wire running;
 wire run_next;
 wire ready;
 wire stage_1_n;
 wire stage_2;
 wire stage_3_n;
 wire stage_3;
 wire valid_out;
 wire ack_n;
 wire [63:0] chunk_data;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
 TIEHIx1_ASAP7_75t_L tie_one (.H(one));
 TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clk_buffered));
 BUFx2_ASAP7_75t_L input1 (.A(rst_n),
    .Y(rst_buffered));
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync/meta$_DFF_PN0_  (.CLK(clk_buffered),
    .D(one),
    .RESETN(rst_buffered),
    .SETN(one),
    .QN(meta_n));
 INVx1_ASAP7_75t_L \u_core_reset_sync/invert  (.A(meta_n),
    .Y(meta));
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync/held$_DFF_PN0_  (.CLK(clk_buffered),
    .D(meta),
    .RESETN(rst_buffered),
    .SETN(one),
    .QN(held_n));
 INVx2_ASAP7_75t_SL \u_regs/core_rst_n  (.A(held_n),
    .Y(core_run));
 DFFASRHQNx1_ASAP7_75t_L \u_regs/running$_DFF_PN0_  (.CLK(reg_clk),
    .D(run_next),
    .RESETN(core_run),
    .SETN(one),
    .QN(running_n));
 INVx1_ASAP7_75t_L \u_regs/running_out  (.A(running_n),
    .Y(running));
 AO21x1_ASAP7_75t_L \u_regs/run_next  (.A1(reg_req),
    .A2(reg_we),
    .B(running),
    .Y(run_next));
 AND2x2_ASAP7_75t_L \u_regs/ready  (.A(core_run),
    .B(running),
    .Y(ready));
 BUFx2_ASAP7_75t_L \u_regs/core_reset  (.A(held_n),
    .Y(reg_rdata[0]));
 DFFHQNx1_ASAP7_75t_L \u_writeback/stage_1$_DFF_P_  (.CLK(clk_buffered),
    .D(core_run),
    .QN(stage_1_n));
 DFFHQNx1_ASAP7_75t_L \u_writeback/stage_2$_DFF_P_  (.CLK(clk_buffered),
    .D(stage_1_n),
    .QN(stage_2));
 DFFHQNx1_ASAP7_75t_L \u_writeback/stage_3$_DFF_P_  (.CLK(clk_buffered),
    .D(stage_2),
    .QN(stage_3_n));
 INVx1_ASAP7_75t_L \u_writeback/stage_3_out  (.A(stage_3_n),
    .Y(stage_3));
 AND2x2_ASAP7_75t_L \u_writeback/valid_gate  (.A(ready),
    .B(stage_3),
    .Y(valid_out));
 BUFx2_ASAP7_75t_L output1 (.A(ready),
    .Y(entry_tready));
 BUFx2_ASAP7_75t_L output2 (.A(ready),
    .Y(mem_arvalid));
 BUFx2_ASAP7_75t_L output3 (.A(ready),
    .Y(mem_rready));
 BUFx2_ASAP7_75t_L output4 (.A(valid_out),
    .Y(bev_valid));
 fakeram7_128x64 \u_sorter/u_sram/u_macro  (.clk(clk_buffered),
    .ce_in(zero),
    .we_in(zero),
    .addr_in({zero,
    zero,
    zero,
    zero,
    zero,
    zero,
    zero}),
    .wd_in(entry_tdata),
    .rd_out(chunk_data));
 DFFHQNx1_ASAP7_75t_L \u_regs/ack$_DFF_P_  (.CLK(reg_clk),
    .D(reg_req),
    .QN(ack_n));
 INVx1_ASAP7_75t_L \u_regs/ack_out  (.A(ack_n),
    .Y(reg_ack));
endmodule
