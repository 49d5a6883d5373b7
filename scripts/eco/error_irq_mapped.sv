module error_irq_mapped (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_fire,
  input  logic [9:0] write_word,
  input  logic       write_strobe_0,
  input  logic       write_data_1,
  input  logic       start_accept,
  input  logic       column_error_set,
  input  logic       response_error_set,
  input  logic       column_error_clear,
  input  logic       response_error_clear,
  input  logic       irq_status_0,
  input  logic       irq_enable_0,
  input  logic       read_enable,
  input  logic [9:0] read_word,
  input  logic       read_value_1,
  output logic       status_column_error,
  output logic       status_response_error,
  output logic       irq_enable_1,
  output logic       irq_status_1,
  output logic       cfg_irq,
  output logic       read_data_1
);

  // nets of the released netlist that the spares tap, each as the logic that drives it there
  logic rst;
  logic enable_load;
  logic write_bits_1;
  logic word_7_4_zero;
  logic word_3_2_zero;
  logic word_low_three;
  logic column_error_next;
  logic response_error_next;
  logic read_high_zero;
  logic read_enable_word;
  logic read_status_word;
  logic read_data_1_old;
  logic cfg_irq_old;
  logic cfg_irq_next;
  logic read_data_1_next;

  assign rst = !rst_n;
  assign enable_load = (write_fire && write_word == 10'h002) || !rst_n;
  assign write_bits_1 = write_strobe_0 && write_data_1;
  assign word_7_4_zero = write_word[7:4] == 4'h0;
  assign word_3_2_zero = write_word[3:2] == 2'h0;
  assign word_low_three = write_word[9:8] == 2'h0 && write_word[1:0] == 2'h3;
  assign column_error_next = rst_n && !start_accept && (column_error_set || (status_column_error && !column_error_clear));
  assign response_error_next = rst_n && !start_accept && (response_error_set || (status_response_error && !response_error_clear));
  assign read_high_zero = read_word[9:4] == 6'h00;
  assign read_enable_word = read_word[3:0] == 4'h2;
  assign read_status_word = read_word[3:0] == 4'h3;

  // the released read mux gives 0 in bit 1 of IRQ_ENABLE and IRQ_STATUS
  assign read_data_1_old = rst_n && read_value_1 && read_word != 10'h002 && read_word != 10'h003;
  assign cfg_irq_old = rst_n && irq_status_0 && irq_enable_0;

  always_ff @(posedge clk) begin
    status_column_error <= column_error_next;
    status_response_error <= response_error_next;
    cfg_irq <= cfg_irq_next;
    if (read_enable || !rst_n) begin
      read_data_1 <= read_data_1_next;
    end
  end

  // function mode: no shift, and the group's gate is opened by its enable alone
  error_irq_spares u_spares (
    .clk(clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(1'b0),
    .rst_n(rst_n),
    .rst(rst),
    .enable_load(enable_load),
    .write_strobe_0(write_strobe_0),
    .write_bits_1(write_bits_1),
    .write_fire(write_fire),
    .word_7_4_zero(word_7_4_zero),
    .word_3_2_zero(word_3_2_zero),
    .word_low_three(word_low_three),
    .column_error_next(column_error_next),
    .column_error_n(!status_column_error),
    .response_error_next(response_error_next),
    .response_error_n(!status_response_error),
    .cfg_irq_old(cfg_irq_old),
    .read_high_zero(read_high_zero),
    .read_enable_word(read_enable_word),
    .read_status_word(read_status_word),
    .read_data_1_old(read_data_1_old),
    .irq_enable_1(irq_enable_1),
    .irq_status_1(irq_status_1),
    .cfg_irq_next(cfg_irq_next),
    .read_data_1_next(read_data_1_next)
  );

endmodule
