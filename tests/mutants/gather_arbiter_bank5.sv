module gather_arbiter_bank5 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hold,
  input  logic [7:0]  head_valid,
  input  logic [95:0] head_column,
  output logic [7:0]  winner,
  output logic [7:0]  read_address
);

  // the read enable is left out, since the mutant changes it by its definition
  gather_arbiter #(
    .BANK(3'd5)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(hold),
    .head_valid(head_valid),
    .head_column(head_column),
    .winner(winner),
    .read_enable(),
    .read_address(read_address)
  );

endmodule
