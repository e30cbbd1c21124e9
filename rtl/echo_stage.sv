// Echo port, holding registers and commit count.
// Beats arrive channel by channel, so beat i of the line belongs to bank
// i mod 8 and consecutive beats never share a holding register. Every write
// slot empties all holding registers into their banks, and the commit count
// T then catches up with the staged count. The port holds back beat k while
// k reaches beat_limit, unless the lanes wait for that beat or a later one,
// and while the pixel output is full.

module echo_stage (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          scan_enable,

  input  logic          echo_valid,
  input  logic [127:0]  echo_data,
  output logic          echo_ready,

  input  logic          line_start,
  input  logic          line_active,
  input  logic [8:0]    next_last_beat,
  input  logic [8:0]    line_last_beat,
  input  logic          write_slot,
  input  logic [10:0]   beat_limit,
  input  logic          release_now,
  input  logic          release_after,
  input  logic          output_full,

  output logic [15:0]   taken,
  output logic [15:0]   committed,
  output logic [15:0]   committed_less_row,
  output logic [15:0]   staged,
  output logic          echo_done,

  output logic [7:0]    bank_write,
  output logic [63:0]   bank_write_address,
  output logic [1023:0] bank_write_data
);

  // Port beat count and hold-back
  logic        transfer;
  logic [15:0] remaining;
  logic [9:0]  beat_index;
  logic        row_ends;
  logic        hold_now;
  logic        hold_after_row;
  logic        hold_next;
  logic        release_next;
  logic        more_next;

  assign transfer = echo_valid & echo_ready;

  always_ff @(posedge clk) begin
    if (reset | line_start)
      taken <= '0;
    else if (transfer)
      taken <= taken + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      remaining <= '0;
    else if (line_start)
      remaining <= {10'(next_last_beat) + 10'd1, 6'd0};
    else if (transfer)
      remaining <= remaining - 16'd1;
  end

  // beat_limit[10] set means that no lane limits the echo
  assign beat_index = taken[15:6];
  assign row_ends = transfer & (taken[5:0] == 6'd63);
  assign hold_now = !beat_limit[10] & (beat_index >= beat_limit[9:0]);
  assign hold_after_row = !beat_limit[10] & ((beat_index + 10'd1) >= beat_limit[9:0]);
  assign hold_next = row_ends ? hold_after_row : hold_now;
  assign release_next = transfer ? release_after : release_now;
  assign more_next = (remaining != 16'd0) & !(transfer & (remaining == 16'd1));

  always_ff @(posedge clk) begin
    if (port_reset)
      echo_ready <= 1'b0;
    else
      echo_ready <= line_active & more_next & (!hold_next | release_next) & !output_full;
  end

  // Port register
  logic         beat_clk;
  logic [127:0] beat;
  logic         beat_valid;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= echo_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= transfer;
  end

  // Holding registers, one per bank
  // Staged beat i goes to bank i mod 8 at word (channel div 8) x 32 + (beat mod 32).
  logic [7:0] stage_address;

  assign stage_address = {staged[5:3], staged[10:6]};

  always_ff @(posedge clk) begin
    if (reset | line_start)
      staged <= '0;
    else if (beat_valid)
      staged <= staged + 16'd1;
  end

  logic [7:0] hold_full;

  for (genvar bank = 0; bank < 8; bank++) begin : holds
    logic         load;
    logic         hold_clk;
    logic [127:0] hold_data;
    logic [7:0]   hold_address;

    assign load = beat_valid & (staged[2:0] == 3'(bank));

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data <= beat;
      hold_address <= stage_address;
    end

    // A beat loaded in the write slot itself waits for the next slot
    always_ff @(posedge clk) begin
      if (reset)
        hold_full[bank] <= 1'b0;
      else if (load)
        hold_full[bank] <= 1'b1;
      else if (write_slot)
        hold_full[bank] <= 1'b0;
    end

    assign bank_write[bank] = write_slot & hold_full[bank];
    assign bank_write_address[8*bank +: 8] = hold_address;
    assign bank_write_data[128*bank +: 128] = hold_data;
  end

  // Commit count
  // Every held beat is written in the slot, so T takes the staged count
  // from before the slot edge.
  always_ff @(posedge clk) begin
    if (reset | line_start) begin
      committed <= '0;
      committed_less_row <= '0;
    end else if (write_slot) begin
      committed <= staged;
      committed_less_row <= (staged[15:6] != 10'd0) ? staged - 16'd64 : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | line_start)
      echo_done <= 1'b0;
    else
      echo_done <= committed == {10'(line_last_beat) + 10'd1, 6'd0};
  end

endmodule
