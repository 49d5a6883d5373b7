module error_irq_spares (
  input  wire clk,
  input  wire scan_en,
  input  wire test_mode,
  input  wire rst_n,
  input  wire rst,
  input  wire enable_load,
  input  wire write_strobe_0,
  input  wire write_bits_1,
  input  wire write_fire,
  input  wire word_7_4_zero,
  input  wire word_3_2_zero,
  input  wire word_low_three,
  input  wire column_error_next,
  input  wire column_error_n,
  input  wire response_error_next,
  input  wire response_error_n,
  input  wire irq_status_0,
  input  wire irq_enable_0,
  input  wire read_high_zero,
  input  wire read_enable_word,
  input  wire read_status_word,
  input  wire read_data_1_old,
  output wire irq_enable_1,
  output wire irq_status_1,
  output wire cfg_irq_next,
  output wire read_data_1_next
);

  wire group_high;
  wire group_clock;
  wire enable_keep;
  wire enable_mux;
  wire enable_next_n;
  wire word_high_n;
  wire word_low_n;
  wire status_write;
  wire error_keep;
  wire error_clear;
  wire error_n;
  wire error_hold;
  wire error_event;
  wire error_next_n;
  wire irq_none;
  wire read_none;
  wire read_off;
  wire read_old_n;

  // the group's gate is opened for good, so both flops clock every cfg_clk cycle
  TIEHIx1_ASAP7_75t_R u_tiehi (.H(group_high));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(group_high), .SE(test_mode), .GCLK(group_clock));

  // IRQ_ENABLE bit 1, held in the flop inverted so that QN gives the bit
  NAND2x1_ASAP7_75t_R u_enable_keep (.A(enable_load), .B(write_strobe_0), .Y(enable_keep));
  AO22x1_ASAP7_75t_R u_enable_mux (.A1(enable_keep), .A2(irq_enable_1), .B1(enable_load), .B2(write_bits_1), .Y(enable_mux));
  NAND2x1_ASAP7_75t_R u_enable_next (.A(rst_n), .B(enable_mux), .Y(enable_next_n));
  SDFHx1_ASAP7_75t_R u_enable_flop (.CLK(group_clock), .D(enable_next_n), .SE(scan_en), .SI(1'b0), .QN(irq_enable_1));

  // IRQ_STATUS write decode and the clear of bit 1
  NAND2x1_ASAP7_75t_R u_word_high (.A(write_fire), .B(word_7_4_zero), .Y(word_high_n));
  NAND2x1_ASAP7_75t_R u_word_low (.A(word_3_2_zero), .B(word_low_three), .Y(word_low_n));
  NOR2x1_ASAP7_75t_R u_status_write (.A(word_high_n), .B(word_low_n), .Y(status_write));
  OAI22x1_ASAP7_75t_R u_error_keep (.A1(rst), .A2(status_write), .B1(rst), .B2(write_bits_1), .Y(error_keep));
  INVx1_ASAP7_75t_L u_error_clear (.A(error_keep), .Y(error_clear));

  // IRQ_STATUS bit 1, set by a rising error bit of STATUS, held inverted like the enable
  AO22x1_ASAP7_75t_R u_error_event (.A1(column_error_next), .A2(column_error_n), .B1(response_error_next), .B2(response_error_n), .Y(error_event));
  INVx1_ASAP7_75t_L u_error_n (.A(irq_status_1), .Y(error_n));
  NOR2x1_ASAP7_75t_R u_error_hold (.A(error_n), .B(error_clear), .Y(error_hold));
  NOR2x1_ASAP7_75t_R u_error_next (.A(error_event), .B(error_hold), .Y(error_next_n));
  SDFHx1_ASAP7_75t_R u_error_flop (.CLK(group_clock), .D(error_next_n), .SE(scan_en), .SI(1'b0), .QN(irq_status_1));

  // cfg_irq from both enabled bits, in place of the old AND
  AOI22x1_ASAP7_75t_R u_irq_terms (.A1(irq_status_0), .A2(irq_enable_0), .B1(irq_status_1), .B2(irq_enable_1), .Y(irq_none));
  NOR2x1_ASAP7_75t_R u_irq_next (.A(rst), .B(irq_none), .Y(cfg_irq_next));

  // read data bit 1, added to the old mux output
  AOI22x1_ASAP7_75t_R u_read_terms (.A1(read_enable_word), .A2(irq_enable_1), .B1(read_status_word), .B2(irq_status_1), .Y(read_none));
  NAND2x1_ASAP7_75t_R u_read_off (.A(rst_n), .B(read_high_zero), .Y(read_off));
  INVx1_ASAP7_75t_L u_read_old_n (.A(read_data_1_old), .Y(read_old_n));
  OAI22x1_ASAP7_75t_R u_read_next (.A1(read_old_n), .A2(read_old_n), .B1(read_off), .B2(read_none), .Y(read_data_1_next));

endmodule
