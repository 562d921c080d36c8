module small_block (clk_cfg,
    clk_core,
    in_a,
    out_y,
    scan_en,
    addr);
 input clk_cfg;
 input clk_core;
 input in_a;
 output out_y;
 input scan_en;
 input [1:0] addr;

 wire _3_;
 wire _4_;
 wire _5_;
 wire _6_;
 wire _7_;
 wire _8_;
 wire _9_;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire _14_;
 wire _15_;
 wire _16_;
 wire clk_cfg_delay_0_net;
 wire clknet_0_clk_cfg;
 wire clknet_0_clk_core;
 wire gclk_1;
 wire net1;
 wire net2;
 wire scan_lockup_0_1_q;
 wire sram_clk;
 wire sram_launch_delay1_net;

 BUFx4_ASAP7_75t_R clkbuf_0_clk_core (.A(clk_core),
    .Y(clknet_0_clk_core));
 ICGx1_ASAP7_75t_L \clockgate$_1  (.ENA(_5_),
    .GCLK(gclk_1),
    .SE(scan_en),
    .CLK(clknet_0_clk_core));
 SDFHx1_ASAP7_75t_R \u_alpha.count[0]$_DFF_P_  (.CLK(gclk_1),
    .QN(_7_),
    .D(_6_),
    .SE(scan_en),
    .SI(_3_));
 SDFHx1_ASAP7_75t_R \u_alpha.count[1]$_DFF_P_  (.CLK(gclk_1),
    .QN(_8_),
    .D(_7_),
    .SE(scan_en),
    .SI(_7_));
 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.acc$_DFF_P_  (.CLK(clknet_0_clk_core),
    .QN(_3_),
    .D(net2),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \g_lane[1].u_lane.acc$_DFF_P_  (.CLK(clknet_0_clk_core),
    .QN(_4_),
    .D(net2),
    .SE(scan_en),
    .SI(_3_));
 SDFHx1_ASAP7_75t_L \g_lane[2].u_lane.acc$_DFF_P_  (.CLK(clknet_0_clk_core),
    .QN(_15_),
    .D(net2),
    .SE(scan_en),
    .SI(_4_));
 BUFx4_ASAP7_75t_R sram_launch_delay1 (.A(clknet_0_clk_core),
    .Y(sram_launch_delay1_net));
 ICGx4_ASAP7_75t_L \u_beta.u_sram.u_gate.u_icg  (.ENA(_9_),
    .GCLK(sram_clk),
    .SE(scan_en),
    .CLK(sram_launch_delay1_net));
 fakeram7_64x256 \u_beta.u_sram.u_macro  (.rd_out({_10_,
    _11_}),
    .addr_in({addr[1],
    addr[0]}),
    .wd_in({_8_,
    _16_}),
    .ce_in(_9_),
    .clk(sram_clk),
    .we_in(_4_));
 BUFx2_ASAP7_75t_R clkbuf_0_clk_cfg (.A(clk_cfg),
    .Y(clknet_0_clk_cfg));
 BUFx2_ASAP7_75t_R clk_cfg_delay_0 (.A(clknet_0_clk_cfg),
    .Y(clk_cfg_delay_0_net));
 DLLx1_ASAP7_75t_R scan_lockup_0_1 (.CLK(clk_cfg_delay_0_net),
    .D(_8_),
    .Q(scan_lockup_0_1_q));
 SDFHx1_ASAP7_75t_R \u_cfg.mode$_DFF_P_  (.CLK(clk_cfg_delay_0_net),
    .QN(_13_),
    .D(_12_),
    .SE(scan_en),
    .SI(scan_lockup_0_1_q));
 INVx1_ASAP7_75t_R _20_ (.A(_7_),
    .Y(_6_));
 AND2x2_ASAP7_75t_R _21_ (.A(net1),
    .B(_13_),
    .Y(_5_));
 XOR2x2_ASAP7_75t_L _22_ (.A(_10_),
    .B(_8_),
    .Y(_14_));
 INVx1_ASAP7_75t_R _23_ (.A(_4_),
    .Y(_9_));
 TIELOx1_ASAP7_75t_L \u_beta.wd_low  (.L(_16_));
 BUFx2_ASAP7_75t_R input1 (.A(in_a),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
 INVx2_ASAP7_75t_R rebuffer1 (.A(_11_),
    .Y(_12_));
 BUFx2_ASAP7_75t_R output2 (.A(_14_),
    .Y(out_y));
endmodule
