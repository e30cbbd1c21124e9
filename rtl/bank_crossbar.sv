// Bank address rotation and the bank-to-lane crossbar.
// At step t lane L reads bank (t - L) mod 8, so bank b takes its address
// from lane (t - b) mod 8 and no two lanes meet on one bank. The read word
// comes out of the SRAM late in the next cycle, so the 8:1 word select per
// lane gets a register stage of its own, which feeds the lane inputs.

module bank_crossbar #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [LANES-1:0]       read_valid,
  input  logic [LANES-1:0]       read_first,
  input  logic [LANES-1:0]       read_last,
  input  logic [8*LANES-1:0]     read_address,
  input  logic [3*LANES-1:0]     read_offset,
  input  logic [4*LANES-1:0]     read_fraction,
  input  logic [2:0]             read_phase,
`ifdef DMAS_1G2
  input  logic [23:0]            read_phase_banks,
`endif

  output logic [7:0]             bank_read,
  output logic [63:0]            bank_read_address,
  input  logic [1023:0]          bank_read_data,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0]       lane_last,
  output logic [3*LANES-1:0]     lane_offset,
  output logic [4*LANES-1:0]     lane_fraction,
  output logic [126*LANES-1:0]   lane_word
);

  // Address rotation in front of the banks
  for (genvar bank = 0; bank < 8; bank++) begin : banks
    logic [2:0] owner;

`ifdef DMAS_1G2
    assign owner = read_phase_banks[3*bank +: 3] - 3'(bank);
`else
    assign owner = read_phase - 3'(bank);
`endif
    assign bank_read[bank] = read_valid[owner];
    assign bank_read_address[8*bank +: 8] = read_address[8*owner +: 8];
  end

  // Lane controls through the SRAM cycle and the crossbar register
  logic [LANES-1:0]      sram_valid;
  logic [LANES-1:0]      sram_first;
  logic [LANES-1:0]      sram_last;
  logic [3*LANES-1:0]    sram_offset;
  logic [4*LANES-1:0]    sram_fraction;
  logic [LANES-1:0][7:0] sram_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_valid <= '0;
      lane_valid <= '0;
    end else begin
      sram_valid <= read_valid;
      lane_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_first <= read_first;
    sram_last <= read_last;
    sram_offset <= read_offset;
    sram_fraction <= read_fraction;
    lane_first <= sram_first;
    lane_last <= sram_last;
    lane_offset <= sram_offset;
    lane_fraction <= sram_fraction;
  end

  // Word select, one-hot on the bank that each lane read
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [2:0]   source;
    logic [125:0] word;
    logic [125:0] word_reg;

    assign source = read_phase - 3'(lane);

    always_ff @(posedge clk) begin
      sram_select[lane] <= 8'b1 << source;
    end

    always_comb begin
      word = '0;
      for (int bank = 0; bank < 8; bank++)
        word = word | ({126{sram_select[lane][bank]}} & bank_read_data[128*bank +: 126]);
    end

    always_ff @(posedge clk) begin
      word_reg <= word;
    end

    assign lane_word[126*lane +: 126] = word_reg;
  end

endmodule
