// Candidate selector: eligible classes and their emptiest and fullest occupied groups.
module slc_select (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] group_nonempty,
  input  logic [127:0] group_multi,
  input  logic [3:0]   src_max_group,
  output logic [7:0]   eligible,
  output logic [31:0]  low_group,
  output logic [31:0]  high_group
);

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
      low_group <= '0;
      high_group <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [15:0] occupied;
        logic [3:0]  low;
        logic [3:0]  high;
        logic        two;
        occupied = group_nonempty[16 * c +: 16];
        low = '0;
        high = '0;
        for (int g = 15; g >= 0; g--)
          if (occupied[g])
            low = 4'(g);
        for (int g = 0; g < 16; g++)
          if (occupied[g])
            high = 4'(g);
        two = (|group_multi[16 * c +: 16]) | ((occupied & (occupied - 16'd1)) != 16'd0);
        eligible[c] <= (occupied != 16'd0) & two & (low <= src_max_group);
        low_group[4 * c +: 4] <= low;
        high_group[4 * c +: 4] <= high;
      end
    end
  end

endmodule
