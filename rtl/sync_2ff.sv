// Two-flop synchronizer for one level.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;   // first stage, may go metastable
  logic sync;

  always_ff @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
