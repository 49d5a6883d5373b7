module fp_unit_tb;

  localparam int MAX_VECTORS = 65536;
  localparam int FMA_LATENCY = 5;
  localparam int ADD_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        fma_in_valid;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [15:0] fma_in_tag;
  logic        fma_out_valid;
  logic [31:0] fma_result;
  logic [15:0] fma_out_tag;

  logic        add_in_valid;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_out_valid;
  logic [31:0] add_sum;

  logic [127:0] fma_vectors [MAX_VECTORS];
  logic [95:0]  add_vectors [MAX_VECTORS];
  logic [31:0]  counts [2];

  int fma_count;
  int add_count;
  int fma_checked;
  int add_checked;
  int errors;
  int add_issue_index [$];

  always #1 clk = !clk;

  fp32_fma #(.TAG_WIDTH(16)) u_fma (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .in_valid(fma_in_valid),
    .a(fma_a),
    .b(fma_b),
    .c(fma_c),
    .in_tag(fma_in_tag),
    .out_valid(fma_out_valid),
    .result(fma_result),
    .out_tag(fma_out_tag)
  );

  fp32_add u_add (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .in_valid(add_in_valid),
    .a(add_a),
    .b(add_b),
    .out_valid(add_out_valid),
    .sum(add_sum)
  );

  // fma result check
  always @(posedge clk) begin
    if (rst_n && fma_out_valid) begin
      if (fma_result !== fma_vectors[fma_out_tag][31:0]) begin
        errors++;
        if (errors < 20) begin
          $display("FMA MISMATCH %0d: %h * %h + %h gave %h, expected %h", fma_out_tag,
                   fma_vectors[fma_out_tag][127:96], fma_vectors[fma_out_tag][95:64],
                   fma_vectors[fma_out_tag][63:32], fma_result, fma_vectors[fma_out_tag][31:0]);
        end
      end
      fma_checked++;
    end
  end

  // adder result check, in issue order
  always @(posedge clk) begin
    int index;
    if (rst_n && add_out_valid) begin
      index = add_issue_index.pop_front();
      if (add_sum !== add_vectors[index][31:0]) begin
        errors++;
        if (errors < 20) begin
          $display("ADD MISMATCH %0d: %h + %h gave %h, expected %h", index, add_vectors[index][95:64],
                   add_vectors[index][63:32], add_sum, add_vectors[index][31:0]);
        end
      end
      add_checked++;
    end
  end

  // latency check
  int fma_issue_cycle [MAX_VECTORS];
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && fma_out_valid && cycle - fma_issue_cycle[fma_out_tag] != FMA_LATENCY) begin
      errors++;
      $display("FMA LATENCY %0d cycles for vector %0d", cycle - fma_issue_cycle[fma_out_tag], fma_out_tag);
    end
  end

  initial begin
    int fma_index;
    int add_index;
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/fp_vectors";
    end
    $readmemh({folder, "/count.hex"}, counts);
    fma_count = counts[0];
    add_count = counts[1];
    if (fma_count == 0 || add_count == 0 || fma_count > MAX_VECTORS || add_count > MAX_VECTORS) begin
      $display("BENCH FAIL vector counts %0d %0d", fma_count, add_count);
      $fatal(1);
    end
    $readmemh({folder, "/fma.hex"}, fma_vectors);
    $readmemh({folder, "/add.hex"}, add_vectors);
    fma_in_valid = 1'b0;
    add_in_valid = 1'b0;
    fma_a = '0;
    fma_b = '0;
    fma_c = '0;
    fma_in_tag = '0;
    add_a = '0;
    add_b = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    fma_index = 0;
    add_index = 0;
    while (fma_index < fma_count || add_index < add_count) begin
      // issue with random gaps, driven on the falling edge
      fma_in_valid = 1'b0;
      add_in_valid = 1'b0;
      if (fma_index < fma_count && $urandom_range(0, 3) != 0) begin
        fma_in_valid = 1'b1;
        fma_a = fma_vectors[fma_index][127:96];
        fma_b = fma_vectors[fma_index][95:64];
        fma_c = fma_vectors[fma_index][63:32];
        fma_in_tag = 16'(fma_index);
        fma_issue_cycle[fma_index] = cycle;
        fma_index++;
      end else begin
        fma_a = $urandom();
        fma_b = $urandom();
        fma_c = $urandom();
      end
      if (add_index < add_count && $urandom_range(0, 3) != 0) begin
        add_in_valid = 1'b1;
        add_a = add_vectors[add_index][95:64];
        add_b = add_vectors[add_index][63:32];
        add_issue_index.push_back(add_index);
        add_index++;
      end
      @(negedge clk);
    end
    fma_in_valid = 1'b0;
    add_in_valid = 1'b0;
    repeat (10) @(negedge clk);
    $display("fma vectors %0d checked %0d, add vectors %0d checked %0d, errors %0d",
             fma_count, fma_checked, add_count, add_checked, errors);
    if (errors == 0 && fma_checked == fma_count && add_checked == add_count) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fp unit bench failed");
    end
    $finish;
  end

endmodule
