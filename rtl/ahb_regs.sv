// AHB-Lite register file on hclk: line geometry, START and the status copy.
// Every transfer completes without wait states, and read data is registered
// at the end of the address phase. A write in the previous transfer is
// forwarded into that read, so a read always sees the write before it.

module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        fabric_reset,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_in_reset,
  input  logic        start_busy,
  output logic        start_send,
  output logic [20:0] start_geometry,
  input  logic        status_pending,
  input  logic [90:0] status_data
);

  localparam logic [2:0] CTRL          = 3'd0;
  localparam logic [2:0] PIXELS        = 3'd1;
  localparam logic [2:0] BEATS         = 3'd2;
  localparam logic [2:0] STATUS        = 3'd3;
  localparam logic [2:0] LINES_DONE    = 3'd4;
  localparam logic [2:0] WINDOW_ERRORS = 3'd5;
  localparam logic [2:0] ECHO_WAIT     = 3'd6;
  localparam logic [2:0] OUTPUT_STALL  = 3'd7;

  // Reset flag for the core side of the status crossing
  always_ff @(posedge hclk) begin
    fabric_reset <= !hresetn;
  end

  // Address phase
  logic       transfer;
  logic       mapped;
  logic [2:0] address_index;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:5] == 7'd0);
  assign address_index = ahb_haddr[4:2];

  logic       write_phase;
  logic [2:0] write_index;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      write_phase <= 1'b0;
    else
      write_phase <= transfer & mapped & ahb_hwrite;
  end

  always_ff @(posedge hclk) begin
    write_index <= address_index;
  end

  // Data phase writes
  logic        write_pixels;
  logic        write_beats;
  logic [11:0] last_pixel;
  logic [8:0]  last_beat;

  assign write_pixels = write_phase & (write_index == PIXELS);
  assign write_beats = write_phase & (write_index == BEATS);

  always_ff @(posedge hclk) begin
    if (!hresetn)
      last_pixel <= '0;
    else if (write_pixels)
      last_pixel <= ahb_hwdata[11:0];
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      last_beat <= '0;
    else if (write_beats)
      last_beat <= ahb_hwdata[8:0];
  end

  // START is refused while the core is seen in reset, and a write whose data
  // phase ends in a fabric reset has no effect
  assign start_send = write_phase & (write_index == CTRL) & ahb_hwdata[0] & hresetn & !core_in_reset;
  assign start_geometry = {last_pixel, last_beat};

  // Status copy from the core
  logic [90:0] status;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      status <= '0;
    else if (status_pending)
      status <= status_data;
  end

  logic        line_active;
  logic        line_queued;
  logic        start_dropped;
  logic [15:0] lines_done;
  logic [23:0] window_errors;
  logic [23:0] echo_wait;
  logic [23:0] output_stall;

  assign line_active = status[0];
  assign line_queued = status[1];
  assign start_dropped = status[2];
  assign lines_done = status[18:3];
  assign window_errors = status[42:19];
  assign echo_wait = status[66:43];
  assign output_stall = status[90:67];

  // Read data
  logic [11:0] pixels_view;
  logic [8:0]  beats_view;
  logic [5:0]  status_view;
  logic [31:0] read_value;

  assign pixels_view = write_pixels ? ahb_hwdata[11:0] : last_pixel;
  assign beats_view = write_beats ? ahb_hwdata[8:0] : last_beat;
  assign status_view = {window_errors != 24'd0, start_dropped, line_queued, line_active,
                        start_busy | start_send, core_in_reset};

  always_comb begin
    case (address_index)
      PIXELS:        read_value = {20'd0, pixels_view};
      BEATS:         read_value = {23'd0, beats_view};
      STATUS:        read_value = {26'd0, status_view};
      LINES_DONE:    read_value = {16'd0, lines_done};
      WINDOW_ERRORS: read_value = {8'd0, window_errors};
      ECHO_WAIT:     read_value = {8'd0, echo_wait};
      OUTPUT_STALL:  read_value = {8'd0, output_stall};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      ahb_hrdata <= '0;
    else if (transfer & mapped & !ahb_hwrite)
      ahb_hrdata <= read_value;
  end

  // Response, with the two-cycle ERROR for unmapped, unaligned or narrow transfers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else if (transfer & !mapped) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

endmodule
