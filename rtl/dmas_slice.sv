// Receive beamformer slice: echo and delay streams in, one beat per pixel out

module dmas_slice #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         echo_valid,
  output logic         echo_ready,
  input  logic [127:0] echo_data,

  input  logic         dly_valid,
  output logic         dly_ready,
  input  logic [127:0] dly_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic port_reset;
  logic core_reset;
  logic registered_reset;

  reset_sync u_reset_sync (
    .clk              (core_clk),
    .reset_n_in       (core_rst_n),
    .test_mode        (test_mode),
    .port_reset       (port_reset),
    .core_reset       (core_reset),
    .registered_reset (registered_reset)
  );

  // Crossings
  logic        core_in_reset;
  logic        fabric_reset;
  logic        fabric_in_reset;
  logic        start_send;
  logic        start_busy;
  logic [20:0] start_geometry;
  logic        start_pending;
  logic        start_accept;
  logic [20:0] start_copy;
  logic [90:0] status;
  logic        status_pending;
  logic [90:0] status_copy;

  // The fabric sees the core reset through its flop, never through the
  // test-mode bypass.
  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .data_in  (registered_reset),
    .data_out (core_in_reset)
  );

  sync_2ff u_fabric_reset_sync (
    .clk      (core_clk),
    .data_in  (fabric_reset),
    .data_out (fabric_in_reset)
  );

  // hresetn withdraws a START only while the core is seen in reset, so a
  // START that the core may be sampling always completes its handshake.
  cdc_handshake #(
    .WIDTH (21)
  ) u_start_cdc (
    .scan_enable          (scan_en),
    .source_clk           (hclk),
    .source_withdraw      (!hresetn & core_in_reset),
    .source_send          (start_send),
    .source_data          (start_geometry),
    .source_busy          (start_busy),
    .destination_clk      (core_clk),
    .destination_withdraw (1'b0),
    .destination_accept   (start_accept),
    .destination_pending  (start_pending),
    .destination_data     (start_copy)
  );

  // Status refresh restarts as soon as each handshake ends. Its request and
  // acknowledge are cleared only while both domains are in reset, which
  // gives them a known state after power-up, and no refresh starts while
  // the core sees the fabric in reset.
  cdc_handshake #(
    .WIDTH (91)
  ) u_status_cdc (
    .scan_enable          (scan_en),
    .source_clk           (core_clk),
    .source_withdraw      (core_reset & fabric_in_reset),
    .source_send          (!fabric_in_reset),
    .source_data          (status),
    .source_busy          (),
    .destination_clk      (hclk),
    .destination_withdraw (!hresetn & core_in_reset),
    .destination_accept   (1'b1),
    .destination_pending  (status_pending),
    .destination_data     (status_copy)
  );

  // Register file
  ahb_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .fabric_reset   (fabric_reset),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .core_in_reset  (core_in_reset),
    .start_busy     (start_busy),
    .start_send     (start_send),
    .start_geometry (start_geometry),
    .status_pending (status_pending),
    .status_data    (status_copy)
  );

  // Line control
  logic        line_start;
  logic        line_active;
  logic [11:0] next_last_pixel;
  logic [8:0]  next_last_beat;
  logic [2:0]  last_pixel_lane;
  logic [8:0]  line_last_beat;
  logic        steps_done;
  logic        echo_done;
  logic        pixels_done;
  logic        intake_slot;
  logic        write_slot;
  logic [3:0]  window_error_count;
  logic        echo_wait;
  logic        output_stall;

  slice_ctrl u_ctrl (
    .clk                (core_clk),
    .reset              (core_reset),
    .start_pending      (start_pending),
    .start_geometry     (start_copy),
    .start_accept       (start_accept),
    .line_start         (line_start),
    .line_active        (line_active),
    .next_last_pixel    (next_last_pixel),
    .next_last_beat     (next_last_beat),
    .last_pixel_lane    (last_pixel_lane),
    .line_last_beat     (line_last_beat),
    .steps_done         (steps_done),
    .echo_done          (echo_done),
    .pixels_done        (pixels_done),
    .intake_slot        (intake_slot),
    .write_slot         (write_slot),
    .window_error_count (window_error_count),
    .echo_wait          (echo_wait),
    .output_stall       (output_stall),
    .status             (status)
  );

  // Echo staging
  logic [10:0]   beat_limit;
  logic          release_now;
  logic          release_after;
  logic          output_full;
  logic [15:0]   echo_taken;
  logic [15:0]   committed;
  logic [15:0]   committed_less_row;
  logic [15:0]   staged;
  logic [7:0]    bank_write;
  logic [63:0]   bank_write_address;
  logic [1023:0] bank_write_data;

  echo_stage u_echo_stage (
    .clk                (core_clk),
    .reset              (core_reset),
    .port_reset         (port_reset),
    .scan_enable        (scan_en),
    .echo_valid         (echo_valid),
    .echo_data          (echo_data),
    .echo_ready         (echo_ready),
    .line_start         (line_start),
    .line_active        (line_active),
    .next_last_beat     (next_last_beat),
    .line_last_beat     (line_last_beat),
    .write_slot         (write_slot),
    .beat_limit         (beat_limit),
    .release_now        (release_now),
    .release_after      (release_after),
    .output_full        (output_full),
    .taken              (echo_taken),
    .committed          (committed),
    .committed_less_row (committed_less_row),
    .staged             (staged),
    .echo_done          (echo_done),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // Delay front end
  logic                 pixel_take;
  logic [LANES-1:0]     read_valid;
  logic [LANES-1:0]     read_first;
  logic [LANES-1:0]     read_last;
  logic [8*LANES-1:0]   read_address;
  logic [3*LANES-1:0]   read_offset;
  logic [4*LANES-1:0]   read_fraction;
  logic [2:0]           read_phase;
`ifdef DMAS_1G2
  logic [23:0]          read_phase_banks;
`endif

  delay_front #(
    .LANES (LANES)
  ) u_delay_front (
    .clk                (core_clk),
    .reset              (core_reset),
    .port_reset         (port_reset),
    .scan_enable        (scan_en),
    .dly_valid          (dly_valid),
    .dly_data           (dly_data),
    .dly_ready          (dly_ready),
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
    .steps_done         (steps_done),
    .pixel_take         (pixel_take),
    .release_now        (release_now),
    .release_after      (release_after),
    .echo_wait          (echo_wait),
    .window_error_count (window_error_count),
    .beat_limit         (beat_limit),
    .read_valid         (read_valid),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_address       (read_address),
    .read_offset        (read_offset),
    .read_fraction      (read_fraction),
    .read_phase         (read_phase)
`ifdef DMAS_1G2
    ,
    .read_phase_banks   (read_phase_banks)
`endif
  );

  // Banks
  logic [7:0]    bank_read;
  logic [63:0]   bank_read_address;
  logic [1023:0] bank_read_data;

  bank_sram u_bank_0 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (bank_read[0]),
    .read_address  (bank_read_address[7:0]),
    .write_enable  (bank_write[0]),
    .write_address (bank_write_address[7:0]),
    .write_data    (bank_write_data[127:0]),
    .read_data     (bank_read_data[127:0])
  );

  bank_sram u_bank_1 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (bank_read[1]),
    .read_address  (bank_read_address[15:8]),
    .write_enable  (bank_write[1]),
    .write_address (bank_write_address[15:8]),
    .write_data    (bank_write_data[255:128]),
    .read_data     (bank_read_data[255:128])
  );

  bank_sram u_bank_2 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (bank_read[2]),
    .read_address  (bank_read_address[23:16]),
    .write_enable  (bank_write[2]),
    .write_address (bank_write_address[23:16]),
    .write_data    (bank_write_data[383:256]),
    .read_data     (bank_read_data[383:256])
  );

  bank_sram u_bank_3 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (bank_read[3]),
    .read_address  (bank_read_address[31:24]),
    .write_enable  (bank_write[3]),
    .write_address (bank_write_address[31:24]),
    .write_data    (bank_write_data[511:384]),
    .read_data     (bank_read_data[511:384])
  );

  bank_sram u_bank_4 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (bank_read[4]),
    .read_address  (bank_read_address[39:32]),
    .write_enable  (bank_write[4]),
    .write_address (bank_write_address[39:32]),
    .write_data    (bank_write_data[639:512]),
    .read_data     (bank_read_data[639:512])
  );

  bank_sram u_bank_5 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (bank_read[5]),
    .read_address  (bank_read_address[47:40]),
    .write_enable  (bank_write[5]),
    .write_address (bank_write_address[47:40]),
    .write_data    (bank_write_data[767:640]),
    .read_data     (bank_read_data[767:640])
  );

  bank_sram u_bank_6 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (bank_read[6]),
    .read_address  (bank_read_address[55:48]),
    .write_enable  (bank_write[6]),
    .write_address (bank_write_address[55:48]),
    .write_data    (bank_write_data[895:768]),
    .read_data     (bank_read_data[895:768])
  );

  bank_sram u_bank_7 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (bank_read[7]),
    .read_address  (bank_read_address[63:56]),
    .write_enable  (bank_write[7]),
    .write_address (bank_write_address[63:56]),
    .write_data    (bank_write_data[1023:896]),
    .read_data     (bank_read_data[1023:896])
  );

  // Crossbar
  logic [LANES-1:0]     lane_in_valid;
  logic [LANES-1:0]     lane_in_first;
  logic [LANES-1:0]     lane_in_last;
  logic [3*LANES-1:0]   lane_in_offset;
  logic [4*LANES-1:0]   lane_in_fraction;
  logic [126*LANES-1:0] lane_in_word;

  bank_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk               (core_clk),
    .reset             (core_reset),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_address      (read_address),
    .read_offset       (read_offset),
    .read_fraction     (read_fraction),
    .read_phase        (read_phase),
`ifdef DMAS_1G2
    .read_phase_banks  (read_phase_banks),
`endif
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .lane_valid        (lane_in_valid),
    .lane_first        (lane_in_first),
    .lane_last         (lane_in_last),
    .lane_offset       (lane_in_offset),
    .lane_fraction     (lane_in_fraction),
    .lane_word         (lane_in_word)
  );

  // Lanes
  logic [LANES-1:0]    lane_out_valid;
  logic [36*LANES-1:0] lane_out_partial;
  logic [18*LANES-1:0] lane_out_sum;

  for (genvar index = 0; index < LANES; index++) begin : lanes
    lane u_lane (
      .clk         (core_clk),
      .reset       (core_reset),
      .scan_enable (scan_en),
      .in_valid    (lane_in_valid[index]),
      .in_first    (lane_in_first[index]),
      .in_last     (lane_in_last[index]),
      .in_offset   (lane_in_offset[3*index +: 3]),
      .in_fraction (lane_in_fraction[4*index +: 4]),
      .in_word     (lane_in_word[126*index +: 126]),
      .out_valid   (lane_out_valid[index]),
      .out_partial (lane_out_partial[36*index +: 36]),
      .out_sum     (lane_out_sum[18*index +: 18])
    );
  end

  // Pixel output
  pixel_out #(
    .LANES (LANES)
  ) u_pixel_out (
    .clk             (core_clk),
    .reset           (core_reset),
    .port_reset      (port_reset),
    .scan_enable     (scan_en),
    .lane_valid      (lane_out_valid),
    .lane_partial    (lane_out_partial),
    .lane_sum        (lane_out_sum),
    .pixel_take      (pixel_take),
    .line_start      (line_start),
    .next_last_pixel (next_last_pixel),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_ready       (pix_ready),
    .output_full     (output_full),
    .pixels_done     (pixels_done),
    .output_stall    (output_stall)
  );

endmodule
