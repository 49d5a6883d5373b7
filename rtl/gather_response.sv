module gather_response (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         grant,
  input  logic [3:0]   column_low,
  input  logic [511:0] bank_data,
  output logic         credit,
  output logic         response_valid,
  output logic [31:0]  response_data
);

  logic [15:0] select;
  logic [31:0] selected;
  logic        select_clock;
  logic        data_clock;

  // bank and half of the granted read, one-hot for a shallow read cycle
  clock_gate u_select_gate (
    .clk(clk),
    .enable(grant || !rst_n),
    .test_enable(test_mode),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    for (int i = 0; i < 16; i++) begin
      select[i] <= ({column_low[2:0], column_low[3]} == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      response_valid <= 1'b0;
    end
    else begin
      credit <= grant;
      response_valid <= credit;
    end
  end

  // response crossbar and half select
  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < 16; i++) begin
      selected = selected | ({32{select[i]}} & bank_data[32*i +: 32]);
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(credit || !rst_n),
    .test_enable(test_mode),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    response_data <= selected;
  end

endmodule
