module bgu (clk,
    reg_clk,
    rst_n,
    reg_rst_n,
    scan_enable,
    scan_mode,
    entry_tvalid,
    bev_valid,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input reg_rst_n;
 input scan_enable;
 input scan_mode;
 input entry_tvalid;
 output bev_valid;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated_clk;
 wire gate_enable;
 wire reg_clk_buffered;
 wire sync_meta;
 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _11_;
 wire _12_;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
 TIELOx1_ASAP7_75t_L tie_gate (.L(gate_enable));
 ICGx1_ASAP7_75t_L \u_rob/u_gate/u_cell  (.CLK(clk),
    .ENA(gate_enable),
    .SE(scan_enable),
    .GCLK(gated_clk));
 BUFx4_ASAP7_75t_L reg_clk_buffer (.A(reg_clk),
    .Y(reg_clk_buffered));
 DFFHQNx1_ASAP7_75t_L \u_sync/meta$_DFF_P_  (.CLK(clk),
    .D(entry_tvalid),
    .QN(sync_meta));
 NAND2x1_ASAP7_75t_L _20_ (.A(sync_meta),
    .B(_01_),
    .Y(_00_));
 fakeram7_128x64 \g_bank[0].u_bank/u_macro  (.clk(clk),
    .ce_in(gate_enable),
    .rd_out({bev_valid}),
    .addr_in({_00_, _01_}));

 SDFHx1_ASAP7_75t_L \u_rob/valid[0]$_DFF_P_  (.CLK(gated_clk),
    .D(_00_),
    .QN(_01_),
    .SE(scan_enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_rob/valid[1]$_DFF_P_  (.CLK(gated_clk),
    .D(_01_),
    .QN(_02_),
    .SE(scan_enable),
    .SI(_01_));
 SDFHx2_ASAP7_75t_SL \u_rob/valid[2]$_DFF_P_  (.CLK(gated_clk),
    .D(_02_),
    .QN(_03_),
    .SE(scan_enable),
    .SI(_02_));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(_03_),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \u_fetch/count[0]$_DFF_P_  (.CLK(clk),
    .D(_03_),
    .QN(_04_),
    .SE(scan_enable),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L _21_ (.A(_04_),
    .Y(_05_));
 SDFHx1_ASAP7_75t_L \u_fetch/count[1]$_DFF_P_  (.CLK(clk),
    .D(_05_),
    .QN(_06_),
    .SE(scan_enable),
    .SI(_05_));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(_06_),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_L \u_writeback/beat$_DFF_P_  (.CLK(clk),
    .D(_06_),
    .QN(_07_),
    .SE(scan_enable),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_L scan_out_inverter_2 (.A(_07_),
    .Y(_08_));
 assign scan_out[2] = _08_;

 SDFHx1_ASAP7_75t_L \u_regs/ctrl[0]$_DFF_P_  (.CLK(reg_clk_buffered),
    .D(rst_n),
    .QN(_09_),
    .SE(scan_enable),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_regs/ctrl[1]$_DFF_P_  (.CLK(reg_clk_buffered),
    .D(_09_),
    .QN(_10_),
    .SE(scan_enable),
    .SI(_09_));
 AND2x2_ASAP7_75t_L _22_ (.A(_10_),
    .B(reg_rst_n),
    .Y(_11_));
 SDFHx1_ASAP7_75t_L \u_regs/ctrl[2]$_DFF_P_  (.CLK(reg_clk_buffered),
    .D(_11_),
    .QN(_12_),
    .SE(scan_enable),
    .SI(_10_));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(_12_),
    .Y(scan_out[3]));
endmodule
