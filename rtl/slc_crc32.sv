// CRC-32 check of staged objects at one 256-bit beat per cycle, with a running value per staging slot.
module slc_crc32 (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  input  logic [2:0]   beat_slot,
  input  logic         beat_first,    // start from 0xFFFFFFFF
  input  logic         beat_last,     // bits 255:224 hold the stored CRC
  input  logic [255:0] beat_data,
  output logic         result_valid,  // 4 cycles after the last beat
  output logic [2:0]   result_slot,
  output logic         result_match
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int          SLOTS      = 8;
  localparam int          GROUPS     = 8;
  localparam int          GROUP_BITS = 256 / GROUPS;

  // The last beat runs through the same matrices with the stored CRC in its top four bytes.
  // An intact object then always leaves this residue, so no separate 224-bit term is needed.
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // MATRICES
  function automatic logic [31:0] shift_zeros(logic [31:0] value, int count);
    logic [31:0] result;
    result = value;
    for (int n = 0; n < count; n++) begin
      result = {1'b0, result[31:1]} ^ (result[0] ? POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  function automatic logic [255:0] data_row(int out_bit);
    logic [255:0] row;
    logic [31:0]  column;
    for (int p = 0; p < 8; p++) begin
      column = 32'h1 << p;
      for (int k = 31; k >= 0; k--) begin
        column = shift_zeros(column, 8);
        row[8*k+p] = column[out_bit];
      end
    end
    return row;
  endfunction

  function automatic logic [31:0] state_row(int out_bit);
    logic [31:0] row;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = shift_zeros(32'h1 << i, 256);
      row[i] = column[out_bit];
    end
    return row;
  endfunction

  localparam logic [31:0] FIRST_TERM = shift_zeros(32'hFFFFFFFF, 256);

  // DATA TERM, GROUP SUMS
  logic [GROUPS-1:0][31:0] group_sum;
  logic [GROUPS-1:0][31:0] group_sum_q;
  logic                    valid_q1;
  logic [2:0]              slot_q1;
  logic                    first_q1;
  logic                    last_q1;

  for (genvar o = 0; o < 32; o++) begin : g_group_row
    localparam logic [255:0] ROW = data_row(o);
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_sum[g][o] = ^(beat_data[g*GROUP_BITS +: GROUP_BITS] & ROW[g*GROUP_BITS +: GROUP_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q1 <= 1'b0;
    end else begin
      valid_q1 <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_sum_q <= group_sum;
    slot_q1 <= beat_slot;
    first_q1 <= beat_first;
    last_q1 <= beat_last;
  end

  // DATA TERM, TOTAL
  logic [31:0] data_term;
  logic [31:0] data_term_q;
  logic        valid_q2;
  logic [2:0]  slot_q2;
  logic [SLOTS-1:0] select_q2;  // one-hot slot, to keep the state select shallow
  logic        first_q2;
  logic        last_q2;

  always_comb begin
    data_term = '0;
    for (int g = 0; g < GROUPS; g++) begin
      data_term = data_term ^ group_sum_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q2 <= 1'b0;
    end else begin
      valid_q2 <= valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    data_term_q <= data_term;
    slot_q2 <= slot_q1;
    select_q2 <= SLOTS'(1) << slot_q1;
    first_q2 <= first_q1;
    last_q2 <= last_q1;
  end

  // STATE UPDATE
  logic [31:0] state [SLOTS];
  logic [31:0] current;
  logic [31:0] advanced;
  logic [31:0] next_state;

  always_comb begin
    current = '0;
    for (int s = 0; s < SLOTS; s++) begin
      current = current | (state[s] & {32{select_q2[s]}});
    end
  end

  for (genvar o = 0; o < 32; o++) begin : g_state_row
    localparam logic [31:0] ROW = state_row(o);
    assign advanced[o] = first_q2 ? FIRST_TERM[o] : ^(current & ROW);
  end

  assign next_state = advanced ^ data_term_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (valid_q2 && select_q2[s]) begin
        state[s] <= next_state;
      end
    end
  end

  // RESULT
  logic        final_valid;
  logic [2:0]  final_slot;
  logic [31:0] final_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      final_valid <= valid_q2 && last_q2;
      result_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    final_slot <= slot_q2;
    final_state <= next_state;
    result_slot <= final_slot;
    result_match <= final_state == RESIDUE;
  end

endmodule
