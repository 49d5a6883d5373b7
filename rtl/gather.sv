module gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [7:0]   gat_req_valid,
  input  logic [95:0]  gat_req_column,
  output logic [7:0]   gat_req_credit,
  output logic [7:0]   gat_rsp_valid,
  output logic [255:0] gat_rsp_data,
  input  logic         xload_valid,
  input  logic [7:0]   xload_word,
  input  logic [511:0] xload_data,
  output logic [3:0]   gather_replay_inc
);

  logic [7:0]   head_valid;
  logic [95:0]  head_column;
  logic [63:0]  winner;
  logic [7:0]   winner_any;
  logic [7:0]   read_enable;
  logic [63:0]  read_address;
  logic [7:0]   same_word [8];
  logic [7:0]   grant;
  logic [7:0]   lost;
  logic [7:0]   lost_seen;
  logic [7:0]   bank_enable;
  logic [63:0]  bank_address;
  logic [511:0] bank_write_data;
  logic [511:0] bank_data;

  // replay queues
  for (genvar t = 0; t < 8; t++) begin : g_queue
    gather_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .request_valid(gat_req_valid[t]),
      .request_column(gat_req_column[12*t +: 12]),
      .grant(grant[t]),
      .head_valid(head_valid[t]),
      .head_column(head_column[12*t +: 12])
    );
  end

  // bank arbiters
  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    gather_arbiter #(
      .BANK(3'(b))
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .hold(xload_valid),
      .head_valid(head_valid),
      .head_column(head_column),
      .winner(winner[8*b +: 8]),
      .read_enable(read_enable[b]),
      .read_address(read_address[8*b +: 8])
    );
  end

  // merged grants for heads on the winner's word, none while the x load holds the banks
  always_comb begin
    winner_any = 8'd0;
    for (int b = 0; b < 8; b++) begin
      winner_any = winner_any | winner[8*b +: 8];
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int u = 0; u < 8; u++) begin
        same_word[t][u] = (head_column[12*t + 4 +: 8] == head_column[12*u + 4 +: 8])
                       && (head_column[12*t +: 3] == head_column[12*u +: 3]);
      end
      grant[t] = head_valid[t] && |(winner_any & same_word[t]) && !xload_valid;
    end
  end

  // replay count, added up a cycle later to keep it off the grant path
  assign lost = head_valid & ~grant & {8{!xload_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_seen <= 8'd0;
      gather_replay_inc <= 4'd0;
    end
    else begin
      lost_seen <= lost;
      gather_replay_inc <= 4'(lost_seen[0]) + 4'(lost_seen[1]) + 4'(lost_seen[2]) + 4'(lost_seen[3])
                         + 4'(lost_seen[4]) + 4'(lost_seen[5]) + 4'(lost_seen[6]) + 4'(lost_seen[7]);
    end
  end

  // bank ports, x load first
  for (genvar b = 0; b < 8; b++) begin : g_bank_port
    assign bank_enable[b] = xload_valid || read_enable[b];
    assign bank_address[8*b +: 8] = xload_valid ? xload_word : read_address[8*b +: 8];
    assign bank_write_data[64*b +: 64] = {xload_data[32*(b + 8) +: 32], xload_data[32*b +: 32]};
  end

  sram_256x64 u_xbank_0 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_enable[0]),
    .write(xload_valid),
    .address(bank_address[0 +: 8]),
    .write_data(bank_write_data[0 +: 64]),
    .read_data(bank_data[0 +: 64])
  );

  sram_256x64 u_xbank_1 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_enable[1]),
    .write(xload_valid),
    .address(bank_address[8 +: 8]),
    .write_data(bank_write_data[64 +: 64]),
    .read_data(bank_data[64 +: 64])
  );

  sram_256x64 u_xbank_2 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_enable[2]),
    .write(xload_valid),
    .address(bank_address[16 +: 8]),
    .write_data(bank_write_data[128 +: 64]),
    .read_data(bank_data[128 +: 64])
  );

  sram_256x64 u_xbank_3 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_enable[3]),
    .write(xload_valid),
    .address(bank_address[24 +: 8]),
    .write_data(bank_write_data[192 +: 64]),
    .read_data(bank_data[192 +: 64])
  );

  sram_256x64 u_xbank_4 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_enable[4]),
    .write(xload_valid),
    .address(bank_address[32 +: 8]),
    .write_data(bank_write_data[256 +: 64]),
    .read_data(bank_data[256 +: 64])
  );

  sram_256x64 u_xbank_5 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_enable[5]),
    .write(xload_valid),
    .address(bank_address[40 +: 8]),
    .write_data(bank_write_data[320 +: 64]),
    .read_data(bank_data[320 +: 64])
  );

  sram_256x64 u_xbank_6 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_enable[6]),
    .write(xload_valid),
    .address(bank_address[48 +: 8]),
    .write_data(bank_write_data[384 +: 64]),
    .read_data(bank_data[384 +: 64])
  );

  sram_256x64 u_xbank_7 (
    .clk(clk),
    .test_enable(test_mode),
    .enable(bank_enable[7]),
    .write(xload_valid),
    .address(bank_address[56 +: 8]),
    .write_data(bank_write_data[448 +: 64]),
    .read_data(bank_data[448 +: 64])
  );

  // response ports
  for (genvar t = 0; t < 8; t++) begin : g_response
    gather_response u_response (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .grant(grant[t]),
      .column_low(head_column[12*t +: 4]),
      .bank_data(bank_data),
      .credit(gat_req_credit[t]),
      .response_valid(gat_rsp_valid[t]),
      .response_data(gat_rsp_data[32*t +: 32])
    );
  end

endmodule
