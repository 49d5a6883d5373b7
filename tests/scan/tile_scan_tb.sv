`timescale 1ns / 1ps

module tile_scan_tb;

  localparam int CHAINS = 2;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_CYCLES = 600;

  logic core_clk = 1'b0;

  // shift mode runs at 100 MHz
  always #5 core_clk = !core_clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  spmv_tile dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_id(3'd0),
    .str_valid(1'b0),
    .str_value(32'd0),
    .str_column(12'd0),
    .str_xnan(1'b0),
    .str_empty(1'b0),
    .str_row(12'd0),
    .str_part_end(1'b0),
    .str_carry_in(1'b0),
    .str_dest(2'd0),
    .str_credit(),
    .gat_req_valid(),
    .gat_req_column(),
    .gat_req_credit(1'b0),
    .gat_rsp_valid(1'b0),
    .gat_rsp_data(32'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_value(),
    .res_row(),
    .res_kind(),
    .east_in_valid(1'b0),
    .east_in_value(32'd0),
    .west_in_valid(1'b0),
    .west_in_value(32'd0),
    .east_out_valid(),
    .east_out_value(),
    .west_out_valid(),
    .west_out_value()
  );

  int length [CHAINS];
  bit invert [CHAINS];
  logic sent [CHAINS][];
  logic seen [CHAINS][];
  int cycles;
  int errors = 0;

  initial begin
    int longest;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $display("BENCH FAIL no length or inversion given for chain %0d", k);
        $fatal(1);
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("BENCH FAIL chain %0d length %0d", k, length[k]);
        $fatal(1);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    cycles = longest + EXTRA_CYCLES;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = new[cycles];
      seen[k] = new[cycles];
    end

    // output sampled after t rising edges, then the next input bit driven
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        sent[k][t] = 1'($urandom());
        scan_in[k] = sent[k][t];
      end
    end

    // a bit reaches scan_out as many edges later as the chain has flops
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int first_bad;
      mismatches = 0;
      first_bad = -1;
      for (int t = length[k]; t < cycles; t++) begin
        if (seen[k][t] !== (sent[k][t - length[k]] ^ invert[k])) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = t;
          end
        end
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches%s", k, length[k], cycles - length[k],
               mismatches, first_bad < 0 ? "" : $sformatf(", first at cycle %0d", first_bad));
      errors += mismatches;
      if (mismatches != 0) begin
        string stream;
        stream = "";
        for (int t = first_bad; t < first_bad + 16 && t < cycles; t++) begin
          stream = {stream, $sformatf("%b", seen[k][t])};
        end
        $display("chain %0d output from cycle %0d: %s", k, first_bad, stream);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
