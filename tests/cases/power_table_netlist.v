// A hand-written stand-in for the tile's routed netlist, for the power-table cases: a clock buffer, a lane clock
// gate and its leaf buffer, three flops, logic, inserted buffers, a filler, a tap, and a spare flop, gate and tie.
module cfg_tile (clk,
    scan_en,
    link_valid,
    pe_write_data);
 input clk;
 input scan_en;
 input link_valid;
 output [0:0] pe_write_data;

 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire _5_;
 wire _6_;
 wire _7_;
 wire _8_;
 wire net1;
 wire net2;
 wire clknet_0_clk;
 wire clknet_leaf_0__6_;
 wire scan_spare_9;
 wire spare_g00_TIELOx1_0_net;

 DECAPx1_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_2 ();
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \g_lane[0].u_lane.u_clock_gate.u_icg  (.ENA(_5_),
    .GCLK(_6_),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 BUFx2_ASAP7_75t_R clkbuf_leaf_0__6_ (.A(_6_),
    .Y(clknet_leaf_0__6_));
 SDFHx1_ASAP7_75t_R \u_ingress.store[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .QN(_2_),
    .D(_1_),
    .SE(scan_en),
    .SI(scan_spare_9));
 SDFHx1_ASAP7_75t_R \g_lane[0].u_lane.store[0]$_DFFE_PP_  (.CLK(clknet_leaf_0__6_),
    .QN(_4_),
    .D(_3_),
    .SE(scan_en),
    .SI(_2_));
 SDFHx1_ASAP7_75t_R \g_port[0].u_port.write_data[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_7_),
    .D(net1),
    .SE(scan_en),
    .SI(_4_));
 BUFx2_ASAP7_75t_R input1 (.A(link_valid),
    .Y(net2));
 OAI22x1_ASAP7_75t_R _10_ (.A1(net2),
    .A2(_2_),
    .B1(net2),
    .B2(_7_),
    .Y(_1_));
 AND2x2_ASAP7_75t_R _11_ (.A(scan_en),
    .B(_2_),
    .Y(_5_));
 NOR2x1_ASAP7_75t_R _12_ (.A(_2_),
    .B(_4_),
    .Y(_3_));
 BUFx2_ASAP7_75t_R rebuffer3 (.A(_4_),
    .Y(net1));
 INVx1_ASAP7_75t_R _13_ (.A(_7_),
    .Y(_8_));
 BUFx3_ASAP7_75t_R output4 (.A(_8_),
    .Y(pe_write_data[0]));
 TIELOx1_ASAP7_75t_R spare_g00_TIELOx1_0 (.L(spare_g00_TIELOx1_0_net));
 NAND2x1_ASAP7_75t_L spare_g00_NAND2x1_0 (.A(spare_g00_TIELOx1_0_net),
    .B(spare_g00_TIELOx1_0_net));
 SDFHx1_ASAP7_75t_R spare_g00_SDFHx1_0 (.CLK(clknet_0_clk),
    .QN(scan_spare_9),
    .D(spare_g00_TIELOx1_0_net),
    .SE(scan_en),
    .SI(_7_));
endmodule
