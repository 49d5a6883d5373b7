cell,kind,instance
u_tiehi,TIEHI,spare_cfg_03_tiehi
u_gate,ICG,spare_cfg_03_gate
u_enable_keep,NAND2,spare_cfg_02_nand2_1
u_enable_mux,AO22,spare_cfg_02_ao22
u_enable_next,NAND2,spare_cfg_02_nand2_0
u_enable_flop,SDFH,spare_cfg_03_dff_1
u_word_high,NAND2,spare_cfg_03_nand2_0
u_word_low,NAND2,spare_cfg_03_nand2_1
u_status_write,NOR2,spare_cfg_03_nor2_0
u_error_keep,OAI22,spare_cfg_02_oai22
u_error_clear,INV,spare_cfg_02_inv_1
u_error_event,AO22,spare_cfg_01_ao22
u_error_n,INV,spare_cfg_03_inv_0
u_error_hold,NOR2,spare_cfg_01_nor2_0
u_error_next,NOR2,spare_cfg_01_nor2_1
u_error_flop,SDFH,spare_cfg_03_dff_0
u_irq_terms,AOI22,spare_cfg_03_aoi22
u_irq_next,NOR2,spare_cfg_03_nor2_1
u_read_terms,AOI22,spare_cfg_01_aoi22
u_read_off,NAND2,spare_cfg_01_nand2_1
u_read_old_n,INV,spare_cfg_01_inv_0
u_read_next,OAI22,spare_cfg_01_oai22
