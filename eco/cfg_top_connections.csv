pin,net_before,net_after
spare_g00_OAI21x1_0/A1,spare_g00_TIELOx1_1_net,_06433_
spare_g00_OAI21x1_0/A2,spare_g00_TIELOx1_1_net,_06435_
spare_g00_OAI21x1_0/B,spare_g00_TIELOx1_1_net,_06437_
spare_g00_OAI21x1_0/Y,,eco_desc_beats_3_0_below_10
_21118_/B,_00118_,eco_desc_beats_3_0_below_10
_21118_/C,_00117_,eco_desc_beats_3_0_below_10
_21118_/D,_00115_,eco_desc_beats_3_0_below_10
_21118_/E,net12736,eco_desc_beats_3_0_below_10
u_registers.u_revision.g_bit[0].u_high/H,_06686_,u_registers.u_revision._01_
u_registers.u_revision.g_bit[0].u_low/L,u_registers.u_revision._01_,_06686_
u_registers.u_revision.g_bit[1].u_low/L,_06699_,u_registers.u_revision._04_
u_registers.u_revision.g_bit[1].u_high/H,u_registers.u_revision._04_,_06699_
