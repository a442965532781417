// Flop chain that brings a level or a reset release into the clk domain.
module slc_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter int   STAGES      = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] chain;

  // These are the only flops with an asynchronous reset, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      chain <= {STAGES{RESET_VALUE}};
    end else begin
      chain <= {chain[STAGES-2:0], d};
    end
  end

  assign q = chain[STAGES-1];

endmodule
