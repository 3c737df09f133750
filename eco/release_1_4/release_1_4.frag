# Release 1.4: configuration locked while jobs run, ID revision 1

# STATUS bits 7 to 0 (groups_running) where they leave the dispatcher
tap eco_running0 u_dispatch._09121_/Y
tap eco_running1 u_dispatch._09122_/Y
tap eco_running2 u_dispatch._09126_/Y
tap eco_running3 u_dispatch._09155_/Y
tap eco_running4 u_dispatch._09156_/Y
tap eco_running5 u_dispatch._09158_/Y
tap eco_running6 u_dispatch._09159_/Y
tap eco_running7 u_dispatch._09161_/Y

# STATUS bits 15 to 8 (channels_held) where they leave the pairing unit
tap eco_held0 u_pair._11610_/Y
tap eco_held1 u_pair._11612_/Y
tap eco_held2 u_pair._11613_/Y
tap eco_held3 u_pair._11630_/Y
tap eco_held4 u_pair._11631_/Y
tap eco_held5 u_pair._11632_/Y
tap eco_held6 u_pair._11633_/Y
tap eco_held7 u_pair._11635_/Y

# Take gate_en at its flip-flop, because its net runs into every partition
tap eco_gate_en_n u_regs.ctrl_gate_en$_SDFFE_PP1P_/QN
tap eco_wdata1_n u_apb.request_wdata[1]$_DFFE_PP_/QN
tap eco_write u_apb._199_/Y

# address decode, answer and read value bit 0 of the base
tap eco_not_ctrl u_regs._2258_/Y
tap eco_not_cfg u_regs._2259_/Y
tap eco_not_id u_regs._2249_/Y
tap eco_answer_ok u_regs._2250_/Y
tap eco_value0_n u_regs._2269_/Y

# busy: OR of STATUS bits 15 to 0
gate group_idle_low NOR3 A=eco_running0 B=eco_running1 C=eco_running2 Y=eco_group_idle_low
gate group_idle_mid NOR3 A=eco_running3 B=eco_running4 C=eco_running5 Y=eco_group_idle_mid
gate group_idle_high NOR2 A=eco_running6 B=eco_running7 Y=eco_group_idle_high
gate held_idle_low NOR3 A=eco_held0 B=eco_held1 C=eco_held2 Y=eco_held_idle_low
gate held_idle_mid NOR3 A=eco_held3 B=eco_held4 C=eco_held5 Y=eco_held_idle_mid
gate held_idle_high NOR2 A=eco_held6 B=eco_held7 Y=eco_held_idle_high
gate group_busy NAND3 A=eco_group_idle_low B=eco_group_idle_mid C=eco_group_idle_high Y=eco_group_busy
gate held_busy NAND3 A=eco_held_idle_low B=eco_held_idle_mid C=eco_held_idle_high Y=eco_held_busy
gate idle NOR2 A=eco_group_busy B=eco_held_busy Y=eco_idle

# block the CFG write while busy, and the CTRL write while busy with a new gate_en
gate same_gate_en XNOR2 A=eco_wdata1_n B=eco_gate_en_n Y=eco_same_gate_en
gate cfg_locked NOR2 A=eco_not_cfg B=eco_idle Y=eco_cfg_locked
gate ctrl_locked NOR3 A=eco_not_ctrl B=eco_idle C=eco_same_gate_en Y=eco_ctrl_locked
gate cfg_block AO22 A1=eco_not_cfg A2=eco_not_cfg B1=eco_cfg_locked B2=eco_cfg_locked Y=eco_cfg_block
gate ctrl_block AO22 A1=eco_not_ctrl A2=eco_not_ctrl B1=eco_ctrl_locked B2=eco_ctrl_locked Y=eco_ctrl_block
drive u_regs._2361_/A eco_cfg_block
drive u_regs._2598_/B eco_ctrl_block

# answer a blocked write with an error
gate refuse_n OAI22 A1=eco_write A2=eco_write B1=eco_cfg_locked B2=eco_ctrl_locked Y=eco_refuse_n
gate error_next NAND2 A=eco_answer_ok B=eco_refuse_n Y=eco_error_next
drive u_regs._3813_/A2 eco_error_next

# set ID bit 0
gate value0 NAND2 A=eco_value0_n B=eco_not_id Y=eco_value0
drive u_regs._2274_/A3 eco_value0
