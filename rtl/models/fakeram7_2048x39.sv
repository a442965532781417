// Simulation model of the fakeram7_2048x39 macro with a plain write.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0]  addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [0:2047];

  // The installed model ORs a write into the old word, so it is replaced here.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
