# cell NAME KIND PIN=NET...: a new sky130_fd_sc_hd cell. move PIN NET: a base pin (INSTANCE/PIN) or port (port:NAME)
# taken off its net onto NET. A net is a base pin's (INSTANCE/PIN), a port's (port:NAME), a tie (tie:0, tie:1) or a
# new one (eco1_*); base nets are those of the base netlist before any move.

# REGISTER SLAVE (clk_fab)
cell eco1_index_high_or or2_1 A=u_ahb_regs.index_q[3]$_DFFE_PP_/Q B=u_ahb_regs.index_q[2]$_DFFE_PP_/Q X=eco1_index_high
cell eco1_index_low_nor nor2_1 A=eco1_index_high B=u_ahb_regs.index_q[1]$_DFFE_PP_/Q Y=eco1_index_low
cell eco1_write_odd_and and2_1 A=u_ahb_regs.write_q$_DFF_PP0_/Q B=u_ahb_regs.index_q[0]$_DFFE_PP_/Q X=eco1_write_odd
cell eco1_ctrl_write_and and2_1 A=eco1_index_low B=eco1_write_odd X=eco1_ctrl_write
cell eco1_bypass_mux mux2_1 A0=eco1_bypass A1=port:ahb_hwdata[1] S=eco1_ctrl_write X=eco1_bypass_next
cell eco1_bypass_flop sdfrtp_1 CLK=u_ahb_regs.cfg_q[61]$_DFFE_PP0P_/CLK D=eco1_bypass_next RESET_B=u_ahb_regs.cfg_q[61]$_DFFE_PP0P_/RESET_B SCD=tie:0 SCE=port:scan_en Q=eco1_bypass

# SEND COPY (clk_fab, no reset, as the send set)
cell eco1_send_mux mux2_1 A0=eco1_bypass_send A1=eco1_bypass S=u_ahb_regs.u_cfg_clock_gate.u_icg/GATE X=eco1_bypass_send_next
cell eco1_send_flop sdfrtp_1 CLK=u_ahb_regs.cfg_q[61]$_DFFE_PP0P_/CLK D=eco1_bypass_send_next RESET_B=tie:1 SCD=tie:0 SCE=port:scan_en Q=eco1_bypass_send

# READ-BACK AND ID
cell eco1_read_low_and and2_1 A=eco1_index_low B=u_ahb_regs.read_q$_DFF_PP0_/Q X=eco1_read_low
cell eco1_index_even_inv inv_1 A=u_ahb_regs.index_q[0]$_DFFE_PP_/Q Y=eco1_index_even
cell eco1_bit1_enable_or or2_1 A=eco1_index_even B=eco1_bypass X=eco1_bit1_enable
cell eco1_bit1_and and2_1 A=eco1_read_low B=eco1_bit1_enable X=eco1_bit1
cell eco1_read_data1_or or2_1 A=port:ahb_hrdata[1] B=eco1_bit1 X=eco1_read_data1
cell eco1_bit0_keep_nand nand2_1 A=eco1_read_low B=eco1_index_even Y=eco1_bit0_keep
cell eco1_read_data0_and and2_1 A=port:ahb_hrdata[0] B=eco1_bit0_keep X=eco1_read_data0
move port:ahb_hrdata[1] eco1_read_data1
move port:ahb_hrdata[0] eco1_read_data0

# PENDING SET (clk_core)
cell eco1_pending_take_mux mux2_1 A0=eco1_pending A1=eco1_bypass_send S=u_cfg_cdc.u_cfg_req_sync.sync_q$_DFF_PP0_/Q X=eco1_pending_take
cell eco1_pending_hold_mux mux2_1 A0=eco1_pending_take A1=eco1_pending S=u_cfg_cdc.cfg_ack_q$_DFF_PP0_/Q X=eco1_pending_next
cell eco1_pending_flop sdfrtp_1 CLK=u_cfg_cdc.cfg_ack_q$_DFF_PP0_/CLK D=eco1_pending_next RESET_B=u_cfg_cdc.cfg_ack_q$_DFF_PP0_/RESET_B SCD=tie:0 SCE=port:scan_en Q=eco1_pending

# ACTIVE GATE SPACING
cell eco1_pending_inv inv_2 A=eco1_pending Y=eco1_pending_clear
cell eco1_spacing0_and and2_1 A=u_seq.gate_spacing_q[0]$_DFF_PP1_/D B=eco1_pending_clear X=eco1_spacing0
cell eco1_spacing1_and and2_1 A=u_seq.gate_spacing_q[1]$_DFF_PP0_/D B=eco1_pending_clear X=eco1_spacing1
cell eco1_spacing2_and and2_1 A=u_seq.gate_spacing_q[2]$_DFF_PP0_/D B=eco1_pending_clear X=eco1_spacing2
cell eco1_spacing3_and and2_1 A=u_seq.gate_spacing_q[3]$_DFF_PP0_/D B=eco1_pending_clear X=eco1_spacing3
cell eco1_spacing4_and and2_1 A=u_seq.gate_spacing_q[4]$_DFF_PP0_/D B=eco1_pending_clear X=eco1_spacing4
cell eco1_spacing5_and and2_1 A=u_seq.gate_spacing_q[5]$_DFF_PP0_/D B=eco1_pending_clear X=eco1_spacing5
cell eco1_spacing6_and and2_1 A=u_seq.gate_spacing_q[6]$_DFF_PP0_/D B=eco1_pending_clear X=eco1_spacing6
cell eco1_spacing7_and and2_1 A=u_seq.gate_spacing_q[7]$_DFF_PP0_/D B=eco1_pending_clear X=eco1_spacing7
move u_seq.gate_spacing_q[0]$_DFF_PP1_/D eco1_spacing0
move u_seq.gate_spacing_q[1]$_DFF_PP0_/D eco1_spacing1
move u_seq.gate_spacing_q[2]$_DFF_PP0_/D eco1_spacing2
move u_seq.gate_spacing_q[3]$_DFF_PP0_/D eco1_spacing3
move u_seq.gate_spacing_q[4]$_DFF_PP0_/D eco1_spacing4
move u_seq.gate_spacing_q[5]$_DFF_PP0_/D eco1_spacing5
move u_seq.gate_spacing_q[6]$_DFF_PP0_/D eco1_spacing6
move u_seq.gate_spacing_q[7]$_DFF_PP0_/D eco1_spacing7

# ACTIVE SET (clk_core)
cell eco1_active_mux mux2_1 A0=eco1_active A1=eco1_pending S=u_seq.u_cfg_clock_gate.u_icg/GATE X=eco1_active_next
cell eco1_active_flop sdfrtp_1 CLK=u_cfg_cdc.cfg_ack_q$_DFF_PP0_/CLK D=eco1_active_next RESET_B=u_cfg_cdc.cfg_ack_q$_DFF_PP0_/RESET_B SCD=tie:0 SCE=port:scan_en Q=eco1_active

# TRACKER DISTANCE
cell eco1_active_inv inv_2 A=eco1_active Y=eco1_active_clear
cell eco1_distance0_and and2_1 A=u_tracker.distance_q[0]$_DFF_P_/D B=eco1_active_clear X=eco1_distance0
cell eco1_distance1_and and2_1 A=u_tracker.distance_q[1]$_DFF_P_/D B=eco1_active_clear X=eco1_distance1
cell eco1_distance2_and and2_1 A=u_tracker.distance_q[2]$_DFF_P_/D B=eco1_active_clear X=eco1_distance2
cell eco1_distance3_and and2_1 A=u_tracker.distance_q[3]$_DFF_P_/D B=eco1_active_clear X=eco1_distance3
cell eco1_distance4_and and2_1 A=u_tracker.distance_q[4]$_DFF_P_/D B=eco1_active_clear X=eco1_distance4
cell eco1_distance5_and and2_1 A=u_tracker.distance_q[5]$_DFF_P_/D B=eco1_active_clear X=eco1_distance5
cell eco1_distance6_and and2_1 A=u_tracker.distance_q[6]$_DFF_P_/D B=eco1_active_clear X=eco1_distance6
cell eco1_distance7_and and2_1 A=u_tracker.distance_q[7]$_DFF_P_/D B=eco1_active_clear X=eco1_distance7
cell eco1_distance8_and and2_1 A=u_tracker.distance_q[8]$_DFF_P_/D B=eco1_active_clear X=eco1_distance8
cell eco1_distance9_and and2_1 A=u_tracker.distance_q[9]$_DFF_P_/D B=eco1_active_clear X=eco1_distance9
cell eco1_distance10_and and2_1 A=u_tracker.distance_q[10]$_DFF_P_/D B=eco1_active_clear X=eco1_distance10
cell eco1_distance11_and and2_1 A=u_tracker.distance_q[11]$_DFF_P_/D B=eco1_active_clear X=eco1_distance11
cell eco1_distance12_and and2_1 A=u_tracker.distance_q[12]$_DFF_P_/D B=eco1_active_clear X=eco1_distance12
cell eco1_distance13_and and2_1 A=u_tracker.distance_q[13]$_DFF_P_/D B=eco1_active_clear X=eco1_distance13
move u_tracker.distance_q[0]$_DFF_P_/D eco1_distance0
move u_tracker.distance_q[1]$_DFF_P_/D eco1_distance1
move u_tracker.distance_q[2]$_DFF_P_/D eco1_distance2
move u_tracker.distance_q[3]$_DFF_P_/D eco1_distance3
move u_tracker.distance_q[4]$_DFF_P_/D eco1_distance4
move u_tracker.distance_q[5]$_DFF_P_/D eco1_distance5
move u_tracker.distance_q[6]$_DFF_P_/D eco1_distance6
move u_tracker.distance_q[7]$_DFF_P_/D eco1_distance7
move u_tracker.distance_q[8]$_DFF_P_/D eco1_distance8
move u_tracker.distance_q[9]$_DFF_P_/D eco1_distance9
move u_tracker.distance_q[10]$_DFF_P_/D eco1_distance10
move u_tracker.distance_q[11]$_DFF_P_/D eco1_distance11
move u_tracker.distance_q[12]$_DFF_P_/D eco1_distance12
move u_tracker.distance_q[13]$_DFF_P_/D eco1_distance13
