module fp32_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc00000;

  logic       reset;
  logic [2:0] valid;
  logic [2:0] stage_clk;

  assign reset = !rst_n;

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  // stage clock gates
  clock_gate u_gate_0 (
    .clk(clk),
    .enable(in_valid | reset),
    .test_enable(test_mode),
    .gated_clk(stage_clk[0])
  );

  for (genvar s = 1; s < 3; s++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(valid[s-1] | reset),
      .test_enable(test_mode),
      .gated_clk(stage_clk[s])
    );
  end

  // unpack with inputs flushed
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign inf_a = exponent_a == 8'hff && a[22:0] == 23'd0;
  assign inf_b = exponent_b == 8'hff && b[22:0] == 23'd0;
  assign nan_a = exponent_a == 8'hff && a[22:0] != 23'd0;
  assign nan_b = exponent_b == 8'hff && b[22:0] != 23'd0;
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};

  // special results
  logic        special;
  logic [31:0] special_value;

  always_comb begin
    special = 1'b1;
    if (nan_a || nan_b) begin
      special_value = CANONICAL_NAN;
    end else if (inf_a && inf_b && a[31] != b[31]) begin
      special_value = CANONICAL_NAN;
    end else if (inf_a) begin
      special_value = a;
    end else if (inf_b) begin
      special_value = b;
    end else if (zero_a && zero_b) begin
      special_value = {a[31] & b[31], 31'd0};
    end else if (zero_a) begin
      special_value = b;
    end else if (zero_b) begin
      special_value = a;
    end else begin
      special = 1'b0;
      special_value = CANONICAL_NAN;
    end
  end

  // order by exponent and align
  // The larger operand sits at bits 26:3 of a 27-bit window, with a sticky bit
  // below it.
  logic        a_larger;
  logic [7:0]  exponent_large;
  logic [7:0]  exponent_difference;
  logic [23:0] mantissa_large;
  logic [23:0] mantissa_small;
  logic        sign_large;
  logic        sign_small;
  logic [4:0]  shift;
  logic [50:0] small_shifted;

  assign a_larger = exponent_a >= exponent_b;
  assign exponent_large = a_larger ? exponent_a : exponent_b;
  assign exponent_difference = a_larger ? exponent_a - exponent_b : exponent_b - exponent_a;
  assign mantissa_large = a_larger ? mantissa_a : mantissa_b;
  assign mantissa_small = a_larger ? mantissa_b : mantissa_a;
  assign sign_large = a_larger ? a[31] : b[31];
  assign sign_small = a_larger ? b[31] : a[31];
  assign shift = exponent_difference > 8'd27 ? 5'd27 : exponent_difference[4:0];
  assign small_shifted = {mantissa_small, 27'd0} >> shift;

  // stage 1 register
  logic [28:0] large_1;
  logic [28:0] small_1;
  logic [7:0]  exponent_1;
  logic        sign_large_1;
  logic        sign_small_1;
  logic        special_flag_1;
  logic [31:0] special_result_1;

  always_ff @(posedge stage_clk[0]) begin
    large_1 <= {1'b0, mantissa_large, 4'd0};
    small_1 <= {1'b0, small_shifted[50:24], |small_shifted[23:0]};
    exponent_1 <= exponent_large;
    sign_large_1 <= sign_large;
    sign_small_1 <= sign_small;
    special_flag_1 <= special;
    special_result_1 <= special_value;
  end

  // add or subtract
  logic        subtract;
  logic [28:0] sum_plain;
  logic [29:0] difference_large_first;
  logic [28:0] difference_small_first;
  logic [28:0] magnitude;
  logic        sign_sum;
  logic        zero_sum;
  logic [4:0]  leading_zeros;

  assign subtract = sign_large_1 ^ sign_small_1;
  assign sum_plain = large_1 + small_1;
  assign difference_large_first = {1'b0, large_1} - {1'b0, small_1};
  assign difference_small_first = small_1 - large_1;

  always_comb begin
    if (!subtract) begin
      magnitude = sum_plain;
      sign_sum = sign_large_1;
    end else if (!difference_large_first[29]) begin
      magnitude = difference_large_first[28:0];
      sign_sum = sign_large_1;
    end else begin
      magnitude = difference_small_first;
      sign_sum = sign_small_1;
    end
  end

  assign zero_sum = magnitude == 29'd0;

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 29; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 5'(28 - i);
      end
    end
  end

  // stage 2 register
  logic [28:0] magnitude_2;
  logic [4:0]  leading_zeros_2;
  logic        sign_2;
  logic        zero_2;
  logic [7:0]  exponent_2;
  logic        special_flag_2;
  logic [31:0] special_result_2;

  always_ff @(posedge stage_clk[1]) begin
    magnitude_2 <= magnitude;
    leading_zeros_2 <= leading_zeros;
    sign_2 <= sign_sum;
    zero_2 <= zero_sum;
    exponent_2 <= exponent_1;
    special_flag_2 <= special_flag_1;
    special_result_2 <= special_result_1;
  end

  // normalize, round to nearest even and pack
  logic [28:0]       normalized;
  logic signed [9:0] exponent_normalized;
  logic              round_up;
  logic [24:0]       mantissa_rounded;
  logic signed [9:0] exponent_rounded;
  logic [31:0]       packed_sum;

  assign normalized = magnitude_2 << leading_zeros_2;
  assign exponent_normalized = $signed({2'd0, exponent_2}) + 10'sd1 - $signed({5'd0, leading_zeros_2});
  assign round_up = normalized[4] & ((|normalized[3:0]) | normalized[5]);
  assign mantissa_rounded = {1'b0, normalized[28:5]} + 25'(round_up);
  assign exponent_rounded = exponent_normalized + 10'(mantissa_rounded[24]);

  always_comb begin
    if (special_flag_2) begin
      packed_sum = special_result_2;
    end else if (zero_2) begin
      packed_sum = 32'd0;
    end else if (exponent_normalized <= 0) begin
      packed_sum = {sign_2, 31'd0};
    end else if (exponent_rounded >= 10'sd255) begin
      packed_sum = {sign_2, 8'hff, 23'd0};
    end else if (mantissa_rounded[24]) begin
      packed_sum = {sign_2, exponent_rounded[7:0], mantissa_rounded[23:1]};
    end else begin
      packed_sum = {sign_2, exponent_rounded[7:0], mantissa_rounded[22:0]};
    end
  end

  // stage 3 register
  always_ff @(posedge stage_clk[2]) begin
    sum <= packed_sum;
  end

  assign out_valid = valid[2];

endmodule
