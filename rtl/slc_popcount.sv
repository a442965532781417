// Number of set bits in a wide vector, in two pipeline stages.
module slc_popcount #(
  parameter int WIDTH = 256
) (
  input  logic                   clk,
  input  logic                   in_valid,
  input  logic [WIDTH-1:0]       in_bits,
  output logic                   out_valid,  // 2 cycles after in_valid
  output logic [$clog2(WIDTH):0] out_count
);

  // Groups of 32 split the adder depth about evenly between the two stages.
  localparam int GROUP_WIDTH = 32;
  localparam int GROUPS      = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int GROUP_BITS  = $clog2(GROUP_WIDTH) + 1;
  localparam int COUNT_BITS  = $clog2(WIDTH) + 1;

  // GROUP COUNTS
  logic [GROUPS*GROUP_WIDTH-1:0]     padded;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_count;
  logic                              valid_q1;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_count_q;

  assign padded = (GROUPS*GROUP_WIDTH)'(in_bits);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int b = 0; b < GROUP_WIDTH; b++) begin
        group_count[g] = group_count[g] + GROUP_BITS'(padded[g*GROUP_WIDTH+b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    valid_q1 <= in_valid;
    group_count_q <= group_count;
  end

  // TOTAL
  logic [COUNT_BITS-1:0] total;

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + COUNT_BITS'(group_count_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= valid_q1;
    out_count <= total;
  end

endmodule
