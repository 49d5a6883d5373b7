net,tap,pins
rst_n,load_slew40834/Y,u_enable_next/A u_read_off/A
rst,load_slew39486/Y,u_error_keep/A1 u_error_keep/B1 u_irq_next/A
enable_load,_67191_/Y,u_enable_keep/A u_enable_mux/B1
write_strobe_0,_53717_/Y,u_enable_keep/B
write_bits_1,_54769_/Y,u_enable_mux/B2 u_error_keep/B2
write_fire,load_slew39723/Y,u_word_high/A
word_7_4_zero,rebuffer9467/Y,u_word_high/B
word_3_2_zero,_67186_/Y,u_word_low/A
word_low_three,_53704_/Y,u_word_low/B
column_error_next,u_cfg_regs.status_column_error$_DFF_P_/D,u_error_event/A1
column_error_n,u_cfg_regs.status_column_error$_DFF_P_/QN,u_error_event/A2
response_error_next,u_cfg_regs.status_response_error$_DFF_P_/D,u_error_event/B1
response_error_n,u_cfg_regs.status_response_error$_DFF_P_/QN,u_error_event/B2
cfg_irq_old,load_slew40061/Y,u_irq_terms/B1 u_irq_terms/B2
read_high_zero,_54450_/Y,u_read_off/B
read_enable_word,_54439_/Y,u_read_terms/A1
read_status_word,_54452_/Y,u_read_terms/B1
read_data_1_old,_54495_/Y,u_read_old_n/A
irq_enable_1,u_enable_flop/QN,u_enable_mux/A2 u_irq_terms/A2 u_read_terms/A2
irq_status_1,u_error_flop/QN,u_error_n/A u_irq_terms/A1 u_read_terms/B2
group_high,,u_tiehi/H u_gate/ENA
enable_keep,,u_enable_keep/Y u_enable_mux/A1
enable_mux,,u_enable_mux/Y u_enable_next/B
enable_next_n,,u_enable_next/Y u_enable_flop/D
word_high_n,,u_word_high/Y u_status_write/A
word_low_n,,u_word_low/Y u_status_write/B
status_write,,u_status_write/Y u_error_keep/A2
error_keep,,u_error_keep/Y u_error_clear/A
error_clear,,u_error_clear/Y u_error_hold/B
error_event,,u_error_event/Y u_error_next/A
error_n,,u_error_n/Y u_error_hold/A
error_hold,,u_error_hold/Y u_error_next/B
error_next_n,,u_error_next/Y u_error_flop/D
irq_none,,u_irq_terms/Y u_irq_next/B
cfg_irq_next,,u_irq_next/Y u_cfg_regs.cfg_irq$_DFF_P_/D
read_off,,u_read_off/Y u_read_next/B1
read_none,,u_read_terms/Y u_read_next/B2
read_old_n,,u_read_old_n/Y u_read_next/A1 u_read_next/A2
read_data_1_next,,u_read_next/Y u_cfg_regs.cfg_axi_rdata[1]$_DFF_P_/D
spare_cfg_01_low,spare_cfg_01_tielo/L,
spare_cfg_02_low,spare_cfg_02_tielo/L,
spare_cfg_03_low,spare_cfg_03_tielo/L,
