module fp32_fma #(
  parameter int TAG_WIDTH = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [31:0]          c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc00000;

  logic                 reset;
  logic [4:0]           valid;
  logic [4:0]           stage_clk;

  assign reset = !rst_n;

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  // stage clock gates
  clock_gate u_gate_0 (
    .clk(clk),
    .enable(in_valid | reset),
    .test_enable(test_mode),
    .gated_clk(stage_clk[0])
  );

  for (genvar s = 1; s < 5; s++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(valid[s-1] | reset),
      .test_enable(test_mode),
      .gated_clk(stage_clk[s])
    );
  end

  // operand register with isolation
  logic [31:0]          a_0;
  logic [31:0]          b_0;
  logic [31:0]          c_0;
  logic [TAG_WIDTH-1:0] tag_0;

  always_ff @(posedge stage_clk[0]) begin
    if (in_valid) begin
      a_0 <= a;
      b_0 <= b;
      c_0 <= c;
      tag_0 <= in_tag;
    end
  end

  // unpack with inputs flushed
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic        sign_product;
  logic        sign_c;

  assign exponent_a = a_0[30:23];
  assign exponent_b = b_0[30:23];
  assign exponent_c = c_0[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign inf_a = exponent_a == 8'hff && a_0[22:0] == 23'd0;
  assign inf_b = exponent_b == 8'hff && b_0[22:0] == 23'd0;
  assign inf_c = exponent_c == 8'hff && c_0[22:0] == 23'd0;
  assign nan_a = exponent_a == 8'hff && a_0[22:0] != 23'd0;
  assign nan_b = exponent_b == 8'hff && b_0[22:0] != 23'd0;
  assign nan_c = exponent_c == 8'hff && c_0[22:0] != 23'd0;
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, a_0[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, b_0[22:0]};
  assign mantissa_c = zero_c ? 24'd0 : {1'b1, c_0[22:0]};
  assign sign_product = a_0[31] ^ b_0[31];
  assign sign_c = c_0[31];

  // special results
  logic        inf_product;
  logic        zero_product;
  logic        special_1;
  logic [31:0] special_value_1;

  assign inf_product = inf_a | inf_b;
  assign zero_product = zero_a | zero_b;

  always_comb begin
    special_1 = 1'b1;
    if (nan_a || nan_b || nan_c) begin
      special_value_1 = CANONICAL_NAN;
    end else if ((inf_a && zero_b) || (inf_b && zero_a)) begin
      special_value_1 = CANONICAL_NAN;
    end else if (inf_product && inf_c && sign_product != sign_c) begin
      special_value_1 = CANONICAL_NAN;
    end else if (inf_product) begin
      special_value_1 = {sign_product, 8'hff, 23'd0};
    end else if (inf_c) begin
      special_value_1 = {sign_c, 8'hff, 23'd0};
    end else if (zero_product && zero_c) begin
      special_value_1 = {sign_product & sign_c, 31'd0};
    end else if (zero_product) begin
      special_value_1 = c_0;
    end else begin
      special_1 = 1'b0;
      special_value_1 = CANONICAL_NAN;
    end
  end

  // product as two partial products
  logic [35:0] product_low;
  logic [35:0] product_high;

  assign product_low = mantissa_a * mantissa_b[11:0];
  assign product_high = mantissa_a * mantissa_b[23:12];

  // addend alignment
  // The addend starts 50 places above the product's lsb and is shifted right. A
  // larger addend is clamped there, because the product then lies wholly below
  // its guard bits and only its sticky effect matters.
  logic signed [10:0] shift_raw;
  logic               clamped;
  logic [6:0]         shift;
  logic [98:0]        addend_shifted;
  logic [73:0]        addend_window;
  logic               addend_sticky;
  logic signed [10:0] base_exponent;

  assign shift_raw = $signed({3'd0, exponent_a}) + $signed({3'd0, exponent_b}) - $signed({3'd0, exponent_c}) - 11'sd100;
  assign clamped = shift_raw < 0;
  assign shift = clamped ? 7'd0 : (shift_raw > 11'sd75 ? 7'd75 : shift_raw[6:0]);
  assign addend_shifted = {mantissa_c, 75'd0} >> shift;
  assign addend_window = addend_shifted[98:25];
  assign addend_sticky = |addend_shifted[24:0];
  assign base_exponent = clamped ? $signed({3'd0, exponent_c}) - 11'sd73 : $signed({3'd0, exponent_a}) + $signed({3'd0, exponent_b}) - 11'sd173;

  // stage 1 register
  logic [35:0]          product_low_1;
  logic [35:0]          product_high_1;
  logic [73:0]          addend_window_1;
  logic                 addend_sticky_1;
  logic signed [10:0]   base_exponent_1;
  logic                 sign_product_1;
  logic                 sign_c_1;
  logic                 special_flag_1;
  logic [31:0]          special_result_1;
  logic [TAG_WIDTH-1:0] tag_1;

  always_ff @(posedge stage_clk[1]) begin
    product_low_1 <= product_low;
    product_high_1 <= product_high;
    addend_window_1 <= addend_window;
    addend_sticky_1 <= addend_sticky;
    base_exponent_1 <= base_exponent;
    sign_product_1 <= sign_product;
    sign_c_1 <= sign_c;
    special_flag_1 <= special_1;
    special_result_1 <= special_value_1;
    tag_1 <= tag_0;
  end

  // three-operand add
  // Bit 0 of each operand is the sticky place below the window.
  logic [74:0] product_operand_low;
  logic [74:0] product_operand_high;
  logic [74:0] addend_operand;
  logic [74:0] sum_plain;
  logic [75:0] difference_product_first;
  logic [74:0] difference_addend_first;
  logic        subtract;
  logic        product_larger;
  logic [74:0] magnitude;
  logic        sign_sum;

  assign product_operand_low = {38'd0, product_low_1, 1'b0};
  assign product_operand_high = {26'd0, product_high_1, 13'd0};
  assign addend_operand = {addend_window_1, addend_sticky_1};
  assign subtract = sign_product_1 ^ sign_c_1;
  assign sum_plain = product_operand_high + product_operand_low + addend_operand;
  assign difference_product_first = {1'b0, product_operand_high} + {1'b0, product_operand_low} - {1'b0, addend_operand};
  assign difference_addend_first = addend_operand - product_operand_high - product_operand_low;
  assign product_larger = !difference_product_first[75];

  always_comb begin
    if (!subtract) begin
      magnitude = sum_plain;
      sign_sum = sign_product_1;
    end else if (product_larger) begin
      magnitude = difference_product_first[74:0];
      sign_sum = sign_product_1;
    end else begin
      magnitude = difference_addend_first;
      sign_sum = sign_c_1;
    end
  end

  // stage 2 register
  logic [74:0]          magnitude_2;
  logic                 sign_2;
  logic signed [10:0]   base_exponent_2;
  logic                 special_flag_2;
  logic [31:0]          special_result_2;
  logic [TAG_WIDTH-1:0] tag_2;

  always_ff @(posedge stage_clk[2]) begin
    magnitude_2 <= magnitude;
    sign_2 <= sign_sum;
    base_exponent_2 <= base_exponent_1;
    special_flag_2 <= special_flag_1;
    special_result_2 <= special_result_1;
    tag_2 <= tag_1;
  end

  // leading zero count and normalize
  logic [6:0]         leading_zeros;
  logic               zero_sum;
  logic [74:0]        normalized;
  logic signed [10:0] exponent_normalized;

  always_comb begin
    leading_zeros = 7'd74;
    for (int i = 0; i < 75; i++) begin
      if (magnitude_2[i]) begin
        leading_zeros = 7'(74 - i);
      end
    end
  end

  assign zero_sum = magnitude_2 == 75'd0;
  assign normalized = magnitude_2 << leading_zeros;
  assign exponent_normalized = base_exponent_2 + 11'sd73 - $signed({4'd0, leading_zeros});

  // stage 3 register
  logic [24:0]          rounding_bits_3;
  logic                 sticky_3;
  logic                 zero_3;
  logic                 sign_3;
  logic signed [10:0]   exponent_3;
  logic                 special_flag_3;
  logic [31:0]          special_result_3;
  logic [TAG_WIDTH-1:0] tag_3;

  always_ff @(posedge stage_clk[3]) begin
    rounding_bits_3 <= normalized[74:50];
    sticky_3 <= |normalized[49:0];
    zero_3 <= zero_sum;
    sign_3 <= sign_2;
    exponent_3 <= exponent_normalized;
    special_flag_3 <= special_flag_2;
    special_result_3 <= special_result_2;
    tag_3 <= tag_2;
  end

  // round to nearest even and pack
  logic               round_up;
  logic [24:0]        mantissa_rounded;
  logic signed [10:0] exponent_rounded;
  logic [31:0]        packed_result;

  assign round_up = rounding_bits_3[0] & (sticky_3 | rounding_bits_3[1]);
  assign mantissa_rounded = {1'b0, rounding_bits_3[24:1]} + 25'(round_up);
  assign exponent_rounded = exponent_3 + 11'(mantissa_rounded[24]);

  always_comb begin
    if (special_flag_3) begin
      packed_result = special_result_3;
    end else if (zero_3) begin
      packed_result = 32'd0;
    end else if (exponent_3 <= 0) begin
      packed_result = {sign_3, 31'd0};
    end else if (exponent_rounded >= 11'sd255) begin
      packed_result = {sign_3, 8'hff, 23'd0};
    end else if (mantissa_rounded[24]) begin
      packed_result = {sign_3, exponent_rounded[7:0], mantissa_rounded[23:1]};
    end else begin
      packed_result = {sign_3, exponent_rounded[7:0], mantissa_rounded[22:0]};
    end
  end

  // stage 4 register
  always_ff @(posedge stage_clk[4]) begin
    result <= packed_result;
    out_tag <= tag_3;
  end

  assign out_valid = valid[4];

endmodule
