module gather_arbiter #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hold,
  input  logic [7:0]  head_valid,
  input  logic [95:0] head_column,
  output logic [7:0]  winner,
  output logic        read_enable,
  output logic [7:0]  read_address
);

  logic [7:0] request;
  logic [7:0] priority_mask;
  logic [7:0] masked_request;
  logic [7:0] request_below;
  logic [7:0] masked_below;
  logic [7:0] winner_below;
  logic       mask_clock;

  // requests for this bank
  for (genvar t = 0; t < 8; t++) begin : g_request
    assign request[t] = head_valid[t] && (head_column[12*t +: 3] == BANK);
  end

  assign read_enable = |request;

  // round robin from the tile after the last winner, both searches in parallel
  assign masked_request = request & priority_mask;

  assign request_below[0] = 1'b0;
  assign masked_below[0] = 1'b0;
  assign winner_below[0] = 1'b0;

  for (genvar t = 1; t < 8; t++) begin : g_prefix
    assign request_below[t] = |request[t - 1:0];
    assign masked_below[t] = |masked_request[t - 1:0];
    assign winner_below[t] = |winner[t - 1:0];
  end

  assign winner = (|masked_request) ? (masked_request & ~masked_below) : (request & ~request_below);

  // request crossbar
  always_comb begin
    read_address = 8'd0;
    for (int t = 0; t < 8; t++) begin
      read_address = read_address | ({8{winner[t]}} & head_column[12*t + 4 +: 8]);
    end
  end

  // pointer moves past the winner, and stays while the x load holds the bank
  clock_gate u_mask_gate (
    .clk(clk),
    .enable((read_enable && !hold) || !rst_n),
    .test_enable(test_mode),
    .gated_clk(mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (!rst_n) begin
      priority_mask <= 8'd0;
    end
    else begin
      priority_mask <= winner_below;
    end
  end

endmodule
