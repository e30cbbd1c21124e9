// Delay port, step schedule, window check and the echo hold-back bound.
// Each accepted delay beat is one step, in which lane L turns its entry for
// channel (t - L) mod 64 into a bank word and a sample offset. An entry whose
// echo beat is not yet in its bank makes all lanes wait, while one beyond the
// line's echo or already overwritten is read anyway and counted. We also
// track the lowest beat that each lane read over its current and previous
// pixel, and the minimum over the lanes bounds the echo intake. While the
// lanes wait, the echo port may take beats beyond that bound, but only up to
// the lowest beat that a waiting lane waits for.

module delay_front #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_reset,
  input  logic                 scan_enable,

  input  logic                 dly_valid,
  input  logic [127:0]         dly_data,
  output logic                 dly_ready,

  input  logic                 line_start,
  input  logic                 line_active,
  input  logic [11:0]          next_last_pixel,
  input  logic [2:0]           last_pixel_lane,
  input  logic [8:0]           line_last_beat,
  input  logic                 intake_slot,
  input  logic                 output_full,
  input  logic [15:0]          committed,
  input  logic [15:0]          committed_less_row,
  input  logic [15:0]          staged,
  input  logic [15:0]          echo_taken,

  output logic                 steps_done,
  output logic                 pixel_take,
  output logic                 release_now,
  output logic                 release_after,
  output logic                 echo_wait,
  output logic [3:0]           window_error_count,
  output logic [10:0]          beat_limit,

  output logic [LANES-1:0]     read_valid,
  output logic [LANES-1:0]     read_first,
  output logic [LANES-1:0]     read_last,
  output logic [8*LANES-1:0]   read_address,
  output logic [3*LANES-1:0]   read_offset,
  output logic [4*LANES-1:0]   read_fraction,
  output logic [2:0]           read_phase
`ifdef DMAS_1G2
  ,
  output logic [23:0]          read_phase_banks
`endif
);

  // Steps of a line: D = 64 x floor((P-1)/8) + ((P-1) mod 8) + 64
  logic [15:0] line_steps;

  assign line_steps = {10'(next_last_pixel[11:3]) + 10'd1, 3'd0, next_last_pixel[2:0]};

  // Port skid buffer
  logic         transfer;
  logic         accept;
  logic         main_valid;
  logic         skid_valid;
  logic         load_main;
  logic         load_skid;
  logic         main_clk;
  logic         skid_clk;
  logic [127:0] main_beat;
  logic [127:0] skid_beat;

  assign transfer = dly_valid & dly_ready;
  assign load_main = accept | !main_valid;
  assign load_skid = transfer & !load_main;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main & (skid_valid | transfer)),
    .test_enable (scan_enable),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : dly_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= dly_data;
  end

  // dly_ready is registered, so it only rises when the skid register is free
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_main) begin
      main_valid <= skid_valid | transfer;
      skid_valid <= 1'b0;
    end else if (transfer) begin
      skid_valid <= 1'b1;
    end
  end

  // Port beat count, never beyond the line's D
  logic [15:0] port_left;
  logic        port_more_next;
  logic        skid_free_next;

  always_ff @(posedge clk) begin
    if (reset)
      port_left <= '0;
    else if (line_start)
      port_left <= line_steps;
    else if (transfer)
      port_left <= port_left - 16'd1;
  end

  assign port_more_next = (port_left != 16'd0) & !(transfer & (port_left == 16'd1));
  assign skid_free_next = load_main | !(skid_valid | transfer);

  always_ff @(posedge clk) begin
    if (port_reset)
      dly_ready <= 1'b0;
    else
      dly_ready <= line_active & port_more_next & skid_free_next;
  end

  // Step schedule
  logic [15:0]           steps_left;
  logic [LANES-1:0]      lane_begun;
  logic [LANES-1:0][5:0] lane_channel;

  always_ff @(posedge clk) begin
    if (reset)
      steps_left <= '0;
    else if (line_start)
      steps_left <= line_steps;
    else if (accept)
      steps_left <= steps_left - 16'd1;
  end

  assign steps_done = steps_left == 16'd0;

  always_ff @(posedge clk) begin
    if (reset | line_start)
      lane_begun <= LANES'(1);
    else if (accept)
      lane_begun <= {lane_begun[LANES-2:0], 1'b1};
  end

  // Window check per lane
  localparam logic [10:0] NO_BOUND = 11'h400;

  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       lane_pending;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0]       lane_wait;
  logic [LANES-1:0]       read_error;
  logic [LANES-1:0][10:0] lane_bound;
  logic [LANES-1:0]       lane_waited;
  logic [LANES-1:0]       at_or_below;
  logic [LANES-1:0]       below;
  logic                   lanes_waiting;
  logic                   wait_for_echo;
  logic                   intake_open;
  logic                   blocked;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [15:0] field;
    logic [11:0] index;
    logic [3:0]  fraction;
    logic [8:0]  row;
    logic        carry;
    logic [9:0]  beat;
    logic [2:0]  offset;
    logic [5:0]  channel;
    logic [15:0] position;
    logic        in_banks;
    logic        beyond;
    logic        overwritten;

    always_ff @(posedge clk) begin
      if (line_start)
        lane_channel[lane] <= 6'd0 - 6'(lane);
      else if (accept)
        lane_channel[lane] <= lane_channel[lane] + 6'd1;
    end

    assign channel = lane_channel[lane];
    assign lane_pending[lane] = (steps_left[15:6] != 10'd0) | (steps_left[5:0] > 6'(last_pixel_lane) - 6'(lane));
    assign lane_active[lane] = lane_begun[lane] & lane_pending[lane];
    assign lane_last[lane] = channel == 6'd63;

    // The pair s[n], s[n+1] lies in beat k = (n+1) >> 3 at offset (n+1) mod 8
    assign field = main_beat[16*lane +: 16];
    assign index = field[15:4];
    assign fraction = field[3:0];
    assign row = index[11:3];
    assign carry = &index[2:0];
    assign beat = 10'(row) + 10'(carry);
    assign offset = index[2:0] + 3'd1;

    // Beat k of channel c is in its bank when 64k + c < T. The two compares
    // run ahead of the carry into k, to keep the incrementer off the wait path.
    assign position = {1'b0, row, channel};
    assign in_banks = carry ? (position < committed_less_row) : (position < committed);
    assign beyond = carry ? (row >= line_last_beat) : (row > line_last_beat);
    assign overwritten = {beat + 10'd32, channel} < staged;
    assign lane_wait[lane] = lane_active[lane] & !in_banks & !beyond;

    // Awaited beat of a lane that waited in the previous cycle. No step was
    // taken since, so main_beat and the channel still give its position.
    always_ff @(posedge clk) begin
      if (reset | line_start)
        lane_waited[lane] <= 1'b0;
      else
        lane_waited[lane] <= intake_open & lane_wait[lane];
    end

    assign at_or_below[lane] = !lane_waited[lane] | (echo_taken <= {beat, channel});
    assign below[lane] = !lane_waited[lane] | (echo_taken < {beat, channel});

    // Toward the banks
    logic       valid_reg;
    logic       first_reg;
    logic       last_reg;
    logic       error_reg;
    logic [7:0] address_reg;
    logic [2:0] offset_reg;
    logic [3:0] fraction_reg;
    logic [9:0] beat_reg;

    always_ff @(posedge clk) begin
      if (reset)
        valid_reg <= 1'b0;
      else
        valid_reg <= accept & lane_active[lane];
    end

    always_ff @(posedge clk) begin
      first_reg <= channel == 6'd0;
      last_reg <= lane_last[lane];
      error_reg <= beyond | overwritten;
      address_reg <= {channel[5:3], beat[4:0]};
      offset_reg <= offset;
      fraction_reg <= fraction;
      beat_reg <= beat;
    end

    assign read_valid[lane] = valid_reg;
    assign read_first[lane] = first_reg;
    assign read_last[lane] = last_reg;
    assign read_address[8*lane +: 8] = address_reg;
    assign read_offset[3*lane +: 3] = offset_reg;
    assign read_fraction[4*lane +: 4] = fraction_reg;
    assign read_error[lane] = error_reg;

    // Lowest beat read over the current and previous pixel
    logic       started;
    logic       later;
    logic [9:0] low_current;
    logic [9:0] low_previous;
    logic [9:0] low;

    always_ff @(posedge clk) begin
      if (reset | line_start) begin
        started <= 1'b0;
        later <= 1'b0;
      end else if (valid_reg & first_reg) begin
        started <= 1'b1;
        later <= started;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_reg & first_reg) begin
        low_previous <= low_current;
        low_current <= beat_reg;
      end else if (valid_reg & (beat_reg < low_current)) begin
        low_current <= beat_reg;
      end
    end

    // A lane with no pixel left does not bound the echo, and one on its
    // first pixel bounds it at beat 0.
    assign low = (low_current < low_previous) ? low_current : low_previous;

    always_ff @(posedge clk) begin
      if (!lane_pending[lane])
        lane_bound[lane] <= NO_BOUND;
      else if (!later)
        lane_bound[lane] <= '0;
      else
        lane_bound[lane] <= {1'b0, low};
    end
  end

  // Intake decision
  assign wait_for_echo = |lane_wait;
  assign intake_open = main_valid & line_active & !steps_done & !output_full;
  assign accept = intake_open & !intake_slot & !wait_for_echo;
  assign blocked = intake_open & wait_for_echo;
  assign pixel_take = accept & |(lane_active & lane_last);

  always_ff @(posedge clk) begin
    if (reset)
      echo_wait <= 1'b0;
    else
      echo_wait <= blocked & !intake_slot;
  end

  // Release of the echo hold-back while the lanes wait: the next echo beat
  // is admitted only while its position, echo_taken without a transfer in
  // this cycle or one more with it, is at or below every awaited position.
  assign lanes_waiting = |lane_waited;
  assign release_now = lanes_waiting & &at_or_below;
  assign release_after = lanes_waiting & &below;

  always_ff @(posedge clk) begin
    if (accept)
      read_phase <= lane_channel[0][2:0];
  end

`ifdef DMAS_1G2
  // Phase copies
  // In the 1.2 GHz grade each bank takes its address select from a copy of
  // the phase that can be placed near it. One register driving all eight
  // banks missed by 95 ps at 833 ps. Each copy is an instance of its own,
  // so synthesis does not merge the copies back into one register.
  for (genvar bank = 0; bank < 8; bank++) begin : phase_copies
    copy_register #(
      .WIDTH (3)
    ) u_copy (
      .clk  (clk),
      .load (accept),
      .d    (lane_channel[0][2:0]),
      .q    (read_phase_banks[3*bank +: 3])
    );
  end
`endif

  // Window errors of the accepted step
  logic [3:0] error_sum;

  always_comb begin
    error_sum = '0;
    for (int lane = 0; lane < LANES; lane++)
      error_sum = error_sum + 4'(read_valid[lane] & read_error[lane]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      window_error_count <= '0;
    else
      window_error_count <= error_sum;
  end

  // Minimum over the lanes, two register stages
  // The bound may lag by a few cycles. It only ever rises during a line, so
  // a late value holds the echo back longer than needed, never less.
  logic [10:0]            bound_low;
  logic [10:0]            bound_high;
  logic [10:0]            bound;

  function automatic logic [10:0] lower(input logic [10:0] left, input logic [10:0] right);
    lower = (left < right) ? left : right;
  endfunction

  always_ff @(posedge clk) begin
    bound_low <= lower(lower(lane_bound[0], lane_bound[1]), lower(lane_bound[2], lane_bound[3]));
    bound_high <= lower(lower(lane_bound[4], lane_bound[5]), lower(lane_bound[6], lane_bound[7]));
  end

  assign bound = lower(bound_low, bound_high);

  always_ff @(posedge clk) begin
    beat_limit <= bound[10] ? NO_BOUND : bound + 11'd32;
  end

endmodule
