// Running channel sum and pairwise product accumulation of one lane.
// Each root is multiplied by the sum of the roots before it in the pixel
// (zero on the first channel), so the accumulator ends with the sum of
// r_i * r_j over i < j. The product leaves the Booth multiplier in carry-save
// form and is folded into the accumulator by one carry-save row.

module pair_accumulator (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [11:0] in_root,
  output logic               out_valid,
  output logic [35:0]        out_partial,
  output logic [17:0]        out_sum
);

  // Running sum
  logic        sum_clk;
  logic [17:0] running_sum;
  logic [17:0] sum_base;
  logic [17:0] multiplicand;
  logic [11:0] multiplier;
  logic        multiply_valid;
  logic        multiply_first;
  logic        multiply_last;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clk   (sum_clk)
  );

  assign sum_base = in_first ? '0 : running_sum;

  always_ff @(posedge sum_clk) begin
    running_sum <= sum_base + 18'(in_root);
  end

  always_ff @(posedge clk) begin
    multiplicand <= sum_base;
    multiplier <= in_root;
    multiply_first <= in_first;
    multiply_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (reset)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= in_valid;
  end

  // Booth rows
  // Each row holds its sign bit inverted. SIGN_OFFSET, minus the sum of
  // 2^(18+2k) over the six rows, restores their sign extension, and the last
  // row also carries the +1 of every negative digit.
  localparam logic [35:0] SIGN_OFFSET = 36'hF_EAAC_0000;

  logic [12:0] booth_bits;
  logic [35:0] rows [0:6];
  logic [35:0] increments;

  assign booth_bits = {multiplier, 1'b0};

  for (genvar k = 0; k < 6; k++) begin : g_booth
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negative;
    logic [18:0] magnitude;
    logic [18:0] selected;

    assign digit = booth_bits[2*k +: 3];
    assign one = digit[1] ^ digit[0];
    assign two = (digit == 3'b100) | (digit == 3'b011);
    assign negative = digit[2];
    assign magnitude = ({19{one}} & {multiplicand[17], multiplicand}) | ({19{two}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {19{negative}};
    assign rows[k] = 36'({~selected[18], selected[17:0]}) << (2*k);
    assign increments[2*k] = negative;
    assign increments[2*k+1] = 1'b0;
  end

  assign increments[35:12] = '0;
  assign rows[6] = SIGN_OFFSET | increments;

  // Carry-save tree, seven rows to two
  logic [35:0] sum1a;
  logic [35:0] carry1a;
  logic [35:0] sum1b;
  logic [35:0] carry1b;
  logic [35:0] sum2;
  logic [35:0] carry2;
  logic [35:0] sum3;
  logic [35:0] carry3;
  logic [35:0] sum4;
  logic [35:0] carry4;

  assign sum1a = rows[0] ^ rows[1] ^ rows[2];
  assign carry1a = {(rows[0][34:0] & rows[1][34:0]) | (rows[0][34:0] & rows[2][34:0]) | (rows[1][34:0] & rows[2][34:0]), 1'b0};
  assign sum1b = rows[3] ^ rows[4] ^ rows[5];
  assign carry1b = {(rows[3][34:0] & rows[4][34:0]) | (rows[3][34:0] & rows[5][34:0]) | (rows[4][34:0] & rows[5][34:0]), 1'b0};
  assign sum2 = sum1a ^ carry1a ^ sum1b;
  assign carry2 = {(sum1a[34:0] & carry1a[34:0]) | (sum1a[34:0] & sum1b[34:0]) | (carry1a[34:0] & sum1b[34:0]), 1'b0};
  assign sum3 = sum2 ^ carry2 ^ carry1b;
  assign carry3 = {(sum2[34:0] & carry2[34:0]) | (sum2[34:0] & carry1b[34:0]) | (carry2[34:0] & carry1b[34:0]), 1'b0};
  assign sum4 = sum3 ^ carry3 ^ rows[6];
  assign carry4 = {(sum3[34:0] & carry3[34:0]) | (sum3[34:0] & rows[6][34:0]) | (carry3[34:0] & rows[6][34:0]), 1'b0};

  // Product register
  // The running sum may take the next pixel's first root one cycle after the
  // last channel, so the final sum is captured here beside its product.
  logic [35:0] product_sum;
  logic [35:0] product_carry;
  logic [17:0] product_channel_sum;
  logic        product_valid;
  logic        product_first;
  logic        product_last;

  always_ff @(posedge clk) begin
    product_sum <= sum4;
    product_carry <= carry4;
    product_channel_sum <= running_sum;
    product_first <= multiply_first;
    product_last <= multiply_last;
  end

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= multiply_valid;
  end

  // Accumulate
  logic        accumulate_clk;
  logic [35:0] accumulator;
  logic [35:0] accumulator_base;
  logic [35:0] fold_sum;
  logic [35:0] fold_carry;
  logic [17:0] accumulate_channel_sum;
  logic        accumulate_valid;
  logic        accumulate_last;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_enable),
    .gated_clk   (accumulate_clk)
  );

`ifdef DMAS_1G2
  // Clear copies
  // product_first starts the worst accumulate path of every lane through
  // its 36 clear gates, so in the 1.2 GHz grade each group of nine bits
  // takes the clear from a copy of its own.
  logic [3:0] clear;

  for (genvar group = 0; group < 4; group++) begin : clear_copies
    copy_register #(
      .WIDTH (1)
    ) u_copy (
      .clk  (clk),
      .load (1'b1),
      .d    (multiply_first),
      .q    (clear[group])
    );

    assign accumulator_base[9*group +: 9] = clear[group] ? '0 : accumulator[9*group +: 9];
  end
`else
  assign accumulator_base = product_first ? '0 : accumulator;
`endif
  assign fold_sum = accumulator_base ^ product_sum ^ product_carry;
  assign fold_carry = {(accumulator_base[34:0] & product_sum[34:0]) | (accumulator_base[34:0] & product_carry[34:0]) | (product_sum[34:0] & product_carry[34:0]), 1'b0};

  always_ff @(posedge accumulate_clk) begin
    accumulator <= fold_sum + fold_carry;
  end

  always_ff @(posedge clk) begin
    accumulate_channel_sum <= product_channel_sum;
    accumulate_last <= product_last;
  end

  always_ff @(posedge clk) begin
    if (reset)
      accumulate_valid <= 1'b0;
    else
      accumulate_valid <= product_valid;
  end

  // Result register
  logic result_load;
  logic result_clk;

  assign result_load = accumulate_valid & accumulate_last;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_partial <= accumulator;
    out_sum <= accumulate_channel_sum;
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= result_load;
  end

endmodule
