// pair_accumulator of the 1.0 grade beside the 1.2 GHz grade's, same inputs

module accumulator_miter (
  input        reset,
  input        scan_enable,
  input        in_valid,
  input        in_first,
  input        in_last,
  input [11:0] in_root,
  input [17:0] any_multiplicand,
  input [11:0] any_multiplier
);

  // Clock, one edge every second solver step
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // Cycle and pixel bookkeeping
  // started is the lane's promise that the first valid root after a reset
  // opens a pixel (delay_front only issues channel 0 first). sum_known says
  // that a first root has been loaded into both running sums since power-up.
  reg first_cycle = 1'b1;
  reg second_cycle = 1'b0;
  reg started = 1'b0;
  reg sum_known = 1'b0;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    second_cycle <= first_cycle;
    started <= !reset & (started | (in_valid & in_first));
    sum_known <= sum_known | (in_valid & in_first);
  end

  // Released 1.0 accumulator
  wire        released_out_valid;
  wire [35:0] released_out_partial;
  wire [17:0] released_out_sum;
  wire [17:0] released_running_sum;
  wire [17:0] released_multiplicand;
  wire [11:0] released_multiplier;
  wire        released_multiply_valid;
  wire        released_multiply_first;
  wire [35:0] released_booth_sum;
  wire [35:0] released_booth_carry;
  wire        released_product_valid;
  wire        released_product_first;
  wire [35:0] released_product_sum;
  wire [35:0] released_product_carry;
  wire        released_accumulate_valid;
  wire [35:0] released_accumulator;

  pair_accumulator_released released (
    .clk              (clk),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_root          (in_root),
    .out_valid        (released_out_valid),
    .out_partial      (released_out_partial),
    .out_sum          (released_out_sum),
    .running_sum      (released_running_sum),
    .multiplicand     (released_multiplicand),
    .multiplier       (released_multiplier),
    .multiply_valid   (released_multiply_valid),
    .multiply_first   (released_multiply_first),
    .sum4             (released_booth_sum),
    .carry4           (released_booth_carry),
    .product_valid    (released_product_valid),
    .product_first    (released_product_first),
    .product_sum      (released_product_sum),
    .product_carry    (released_product_carry),
    .accumulate_valid (released_accumulate_valid),
    .accumulator      (released_accumulator)
  );

  // Grade accumulator with its four clear copies
  // The grade's product register takes the 1.0 Booth tree's output whenever
  // both trees see the same operands. That changes nothing, because the two
  // trees are proven identical below, and it spares the solver a miter of
  // two multipliers, which it cannot close in reasonable time.
  wire        grade_out_valid;
  wire [35:0] grade_out_partial;
  wire [17:0] grade_out_sum;
  wire [17:0] grade_running_sum;
  wire [17:0] grade_multiplicand;
  wire [11:0] grade_multiplier;
  wire        grade_multiply_valid;
  wire        grade_multiply_first;
  wire [35:0] grade_booth_sum;
  wire [35:0] grade_booth_carry;
  wire        grade_product_valid;
  wire        grade_product_first;
  wire [35:0] grade_product_sum;
  wire [35:0] grade_product_carry;
  wire        grade_accumulate_valid;
  wire [35:0] grade_accumulator;
  wire [3:0]  grade_clear;
  wire        operands_equal;

  assign operands_equal = (grade_multiplicand == released_multiplicand) & (grade_multiplier == released_multiplier);

  pair_accumulator_grade grade (
    .clk              (clk),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_root          (in_root),
    .out_valid        (grade_out_valid),
    .out_partial      (grade_out_partial),
    .out_sum          (grade_out_sum),
    .running_sum      (grade_running_sum),
    .multiplicand     (grade_multiplicand),
    .multiplier       (grade_multiplier),
    .multiply_valid   (grade_multiply_valid),
    .multiply_first   (grade_multiply_first),
    .sum4             (grade_booth_sum),
    .carry4           (grade_booth_carry),
    .sum4_i           (operands_equal ? released_booth_sum : grade_booth_sum),
    .carry4_i         (operands_equal ? released_booth_carry : grade_booth_carry),
    .product_valid    (grade_product_valid),
    .product_first    (grade_product_first),
    .product_sum      (grade_product_sum),
    .product_carry    (grade_product_carry),
    .accumulate_valid (grade_accumulate_valid),
    .accumulator      (grade_accumulator),
    .clear            (grade_clear)
  );

  // Booth trees of both grades on the same free operands
  wire [35:0] released_tree_sum;
  wire [35:0] released_tree_carry;
  wire [35:0] grade_tree_sum;
  wire [35:0] grade_tree_carry;

  multiplier_released released_tree (
    .multiplicand_i (any_multiplicand),
    .multiplier_i   (any_multiplier),
    .sum4           (released_tree_sum),
    .carry4         (released_tree_carry)
  );

  multiplier_grade grade_tree (
    .multiplicand_i (any_multiplicand),
    .multiplier_i   (any_multiplier),
    .sum4           (grade_tree_sum),
    .carry4         (grade_tree_carry)
  );

  // Properties
  wire accumulator_equal;

  assign accumulator_equal = grade_accumulator == released_accumulator;

  always @* begin
    if (first_cycle)
      assume (reset);
    if (in_valid & !started)
      assume (in_first);

    assert (grade_tree_sum == released_tree_sum);
    assert (grade_tree_carry == released_tree_carry);

    if (!first_cycle) begin
      // Outputs
      assert (grade_out_valid == released_out_valid);
      if (released_out_valid) begin
        assert (grade_out_partial == released_out_partial);
        assert (grade_out_sum == released_out_sum);
      end

      // Clear copies
      assert (grade_clear == {4{grade_product_first}});
      if (!second_cycle)
        assert (grade_product_first == released_product_first);

      // Valid bits and pipeline data
      assert (grade_multiply_valid == released_multiply_valid);
      assert (grade_multiply_first == released_multiply_first);
      assert (grade_product_valid == released_product_valid);
      assert (grade_accumulate_valid == released_accumulate_valid);
      if (sum_known)
        assert (grade_running_sum == released_running_sum);
      if (started)
        assert (sum_known);
      if (released_multiply_valid) begin
        assert (started);
        assert (grade_multiplicand == released_multiplicand);
      end
      if (released_product_valid) begin
        assert (started);
        assert (grade_product_sum == released_product_sum);
        assert (grade_product_carry == released_product_carry);
      end

      // Accumulator, equal from the first product of a pixel on
      if (released_accumulate_valid) begin
        assert (started);
        assert (accumulator_equal);
      end
      if (released_product_valid & !released_product_first)
        assert (accumulator_equal);
      if (released_multiply_valid & !released_multiply_first)
        assert (accumulator_equal | (released_product_valid & released_product_first));
      if (started)
        assert (accumulator_equal | (released_multiply_valid & released_multiply_first) | (released_product_valid & released_product_first));
    end
  end

endmodule
