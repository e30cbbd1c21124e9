// Register copy kept apart from its twins by its own instance

module copy_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (load)
      q <= d;
  end

endmodule
