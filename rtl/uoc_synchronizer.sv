// Two-flop synchronizer for a level entering the domain of clk.
module uoc_synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
