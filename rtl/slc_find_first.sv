// Index of the lowest set bit of a wide vector, in two pipeline stages.
module slc_find_first #(
  parameter int WIDTH = 256  // at least 4
) (
  input  logic                     clk,
  input  logic                     in_valid,
  input  logic [WIDTH-1:0]         in_bits,
  output logic                     out_valid,  // 2 cycles after in_valid
  output logic                     out_found,
  output logic [$clog2(WIDTH)-1:0] out_index
);

  localparam int INDEX_BITS  = $clog2(WIDTH);
  localparam int LOW_BITS    = (INDEX_BITS + 1) / 2;
  localparam int HIGH_BITS   = INDEX_BITS - LOW_BITS;
  localparam int GROUP_WIDTH = 1 << LOW_BITS;
  localparam int GROUPS      = 1 << HIGH_BITS;

  // Both searches are binary trees of 2:1 selects, so each stage is LOW_BITS or HIGH_BITS selects deep.
  function automatic logic [LOW_BITS-1:0] lowest_in_group(logic [GROUP_WIDTH-1:0] bits);
    logic [GROUP_WIDTH-1:0]               any;
    logic [GROUP_WIDTH-1:0][LOW_BITS-1:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < LOW_BITS; level++) begin
      for (int node = 0; node < (GROUP_WIDTH >> (level + 1)); node++) begin
        index[node] = any[2*node] ? index[2*node] : index[2*node+1] | LOW_BITS'(1 << level);
        any[node] = any[2*node] | any[2*node+1];
      end
    end
    return index[0];
  endfunction

  function automatic logic [INDEX_BITS-1:0] lowest_group(
    logic [GROUPS-1:0]               any_in,
    logic [GROUPS-1:0][LOW_BITS-1:0] low_in
  );
    logic [GROUPS-1:0]                 any;
    logic [GROUPS-1:0][INDEX_BITS-1:0] index;
    any = any_in;
    for (int group = 0; group < GROUPS; group++) begin
      index[group] = {HIGH_BITS'(0), low_in[group]};
    end
    for (int level = 0; level < HIGH_BITS; level++) begin
      for (int node = 0; node < (GROUPS >> (level + 1)); node++) begin
        index[node] = any[2*node] ? index[2*node] : index[2*node+1] | INDEX_BITS'(1 << (LOW_BITS + level));
        any[node] = any[2*node] | any[2*node+1];
      end
    end
    return index[0];
  endfunction

  // GROUP SEARCH
  logic [GROUPS*GROUP_WIDTH-1:0]       padded;
  logic [GROUPS-1:0]                   group_any;
  logic [GROUPS-1:0][LOW_BITS-1:0]     group_index;
  logic                                valid_q1;
  logic [GROUPS-1:0]                   group_any_q;
  logic [GROUPS-1:0][LOW_BITS-1:0]     group_index_q;

  assign padded = (GROUPS*GROUP_WIDTH)'(in_bits);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |padded[g*GROUP_WIDTH +: GROUP_WIDTH];
    assign group_index[g] = lowest_in_group(padded[g*GROUP_WIDTH +: GROUP_WIDTH]);
  end

  always_ff @(posedge clk) begin
    valid_q1 <= in_valid;
    group_any_q <= group_any;
    group_index_q <= group_index;
  end

  // GROUP SELECT
  always_ff @(posedge clk) begin
    out_valid <= valid_q1;
    out_found <= |group_any_q;
    out_index <= lowest_group(group_any_q, group_index_q);
  end

endmodule
