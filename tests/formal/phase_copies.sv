// The grade's delay_front feeding the bank address select of both grades

module phase_copies (
  input          reset,
  input          port_reset,
  input          scan_enable,
  input          dly_valid,
  input [127:0]  dly_data,
  input          line_start,
  input          line_active,
  input [11:0]   next_last_pixel,
  input [2:0]    last_pixel_lane,
  input [8:0]    line_last_beat,
  input          intake_slot,
  input          output_full,
  input [15:0]   committed,
  input [15:0]   committed_less_row,
  input [15:0]   staged,
  input [15:0]   echo_taken,
  input [1023:0] bank_read_data
);

  // Clock, one edge every second solver step
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  // Delay front end with the phase copies
  wire [7:0]  read_valid;
  wire [7:0]  read_first;
  wire [7:0]  read_last;
  wire [63:0] read_address;
  wire [23:0] read_offset;
  wire [31:0] read_fraction;
  wire [2:0]  read_phase;
  wire [23:0] read_phase_banks;

  delay_front_grade front (
    .clk                (clk),
    .reset              (reset),
    .port_reset         (port_reset),
    .scan_enable        (scan_enable),
    .dly_valid          (dly_valid),
    .dly_data           (dly_data),
    .dly_ready          (),
    .line_start         (line_start),
    .line_active        (line_active),
    .next_last_pixel    (next_last_pixel),
    .last_pixel_lane    (last_pixel_lane),
    .line_last_beat     (line_last_beat),
    .intake_slot        (intake_slot),
    .output_full        (output_full),
    .committed          (committed),
    .committed_less_row (committed_less_row),
    .staged             (staged),
    .echo_taken         (echo_taken),
    .steps_done         (),
    .pixel_take         (),
    .release_now        (),
    .release_after      (),
    .echo_wait          (),
    .window_error_count (),
    .beat_limit         (),
    .read_valid         (read_valid),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_address       (read_address),
    .read_offset        (read_offset),
    .read_fraction      (read_fraction),
    .read_phase         (read_phase),
    .read_phase_banks   (read_phase_banks)
  );

  // Crossbars, the 1.0 one on read_phase and the grade's on the copies
  wire [7:0]  released_bank_read;
  wire [63:0] released_bank_read_address;
  wire [7:0]  grade_bank_read;
  wire [63:0] grade_bank_read_address;

  bank_crossbar_released released (
    .clk               (clk),
    .reset             (reset),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_address      (read_address),
    .read_offset       (read_offset),
    .read_fraction     (read_fraction),
    .read_phase        (read_phase),
    .bank_read         (released_bank_read),
    .bank_read_address (released_bank_read_address),
    .bank_read_data    (bank_read_data),
    .lane_valid        (),
    .lane_first        (),
    .lane_last         (),
    .lane_offset       (),
    .lane_fraction     (),
    .lane_word         ()
  );

  bank_crossbar_grade grade (
    .clk               (clk),
    .reset             (reset),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_address      (read_address),
    .read_offset       (read_offset),
    .read_fraction     (read_fraction),
    .read_phase        (read_phase),
    .read_phase_banks  (read_phase_banks),
    .bank_read         (grade_bank_read),
    .bank_read_address (grade_bank_read_address),
    .bank_read_data    (bank_read_data),
    .lane_valid        (),
    .lane_first        (),
    .lane_last         (),
    .lane_offset       (),
    .lane_fraction     (),
    .lane_word         ()
  );

  // Properties
  // A bank's address matters only in a cycle in which the bank reads.
  integer bank;

  always @* begin
    if (first_cycle)
      assume (reset & port_reset);

    if (!first_cycle) begin
      if (read_valid != 8'd0)
        assert (read_phase_banks == {8{read_phase}});

      assert (grade_bank_read == released_bank_read);
      for (bank = 0; bank < 8; bank = bank + 1)
        if (released_bank_read[bank])
          assert (grade_bank_read_address[8*bank +: 8] == released_bank_read_address[8*bank +: 8]);
    end
  end

endmodule
