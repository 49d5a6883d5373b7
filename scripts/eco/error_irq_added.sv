module error_irq_added (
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

  localparam logic [9:0] IRQ_ENABLE = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;

  logic irq_status_clear;
  logic error_event;
  logic read_bit;

  // status error bits as released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_column_error <= 1'b0;
      status_response_error <= 1'b0;
    end
    else if (start_accept) begin
      status_column_error <= 1'b0;
      status_response_error <= 1'b0;
    end
    else begin
      status_column_error <= column_error_set || (status_column_error && !column_error_clear);
      status_response_error <= response_error_set || (status_response_error && !response_error_clear);
    end
  end

  // the added bits, as in the patch
  assign irq_status_clear = write_fire && write_word == IRQ_STATUS && write_strobe_0;
  assign error_event = !start_accept && ((column_error_set && !status_column_error) || (response_error_set && !status_response_error));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_1 <= 1'b0;
      irq_status_1 <= 1'b0;
      cfg_irq <= 1'b0;
    end
    else begin
      if (write_fire && write_word == IRQ_ENABLE) begin
        irq_enable_1 <= (irq_enable_1 && !write_strobe_0) || (write_data_1 && write_strobe_0);
      end
      irq_status_1 <= error_event || (irq_status_1 && !(irq_status_clear && write_data_1));
      cfg_irq <= (irq_status_0 && irq_enable_0) || (irq_status_1 && irq_enable_1);
    end
  end

  always_comb begin
    case (read_word)
      IRQ_ENABLE: read_bit = irq_enable_1;
      IRQ_STATUS: read_bit = irq_status_1;
      default: read_bit = read_value_1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_enable || !rst_n) begin
      read_data_1 <= rst_n && read_bit;
    end
  end

endmodule
