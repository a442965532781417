// Sequencer: registers, counters, error status and job control per class.
module slc_seq (
  input  logic         clk,
  input  logic         rst,

  input  logic         core_req,
  input  logic         core_we,
  input  logic [11:0]  core_addr,
  input  logic [31:0]  core_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  input  logic         init_done,
  output logic [15:0]  drain_cycles,
  output logic [87:0]  class_slots,
  output logic [6:0]   slab_base,
  output logic [16:0]  map_base,
  output logic [14:0]  bptr_base,
  output logic [7:0]   job_size,
  output logic [10:0]  job_slots,
  output logic [3:0]   src_max_group,

  input  logic [7:0]   eligible,
  input  logic [31:0]  low_group,
  input  logic [31:0]  high_group,

  output logic         take_req,
  output logic [6:0]   take_row,
  output logic         take_dst,
  input  logic         take_done,
  input  logic         take_found,
  input  logic [12:0]  take_slab,

  output logic         job_start,
  output logic [12:0]  start_src,
  output logic [12:0]  start_dst,
  output logic         start_dst_valid,
  input  logic         dest_req,
  output logic         dest_ack,
  output logic         dest_found,
  output logic [12:0]  dest_slab,
  input  logic         job_done,

  input  logic         ev_move,
  input  logic         ev_free_ack,
  input  logic         ev_cancel,
  input  logic         ev_retarget,
  input  logic         ev_release,
  input  logic         ev_reserved,
  input  logic         ev_close,
  input  logic         ev_object_error,
  input  logic         err_valid,
  input  logic [5:0]   err_cause,
  input  logic         err_where,
  input  logic [12:0]  err_slab,
  input  logic [9:0]   err_slot
);

  localparam logic [31:0] ID_VALUE = 32'h534C_4301;

  // REGISTERS
  logic        enable;
  logic [7:0]  class_enable;
  logic [7:0]  class_size [8];
  logic [10:0] class_count [8];
  logic [5:0]  err_bits;
  logic [12:0] where_slab;
  logic [9:0]  where_slot;
  logic [31:0] moves;
  logic [31:0] frees;
  logic [31:0] cancels;
  logic [31:0] retargets;
  logic [31:0] releases;
  logic [31:0] errors;
  logic [31:0] closes;
  logic [1:0]  moves_ones;                   // bytes 1 and 2 of the counter all ones
  logic [1:0]  frees_ones;
  logic [1:0]  cancels_ones;
  logic [1:0]  retargets_ones;
  logic [1:0]  releases_ones;
  logic [1:0]  errors_ones;
  logic [1:0]  closes_ones;
  logic        busy;
  logic [2:0]  job_class;
  logic        locked;
  logic        write;
  logic [9:0]  word;

  logic [6:0]  unused_request_bits;

  assign unused_request_bits = {core_addr[1:0], core_wdata[31:27]};
  assign locked = enable | busy;
  assign write = core_req & core_we;
  assign word = core_addr[11:2];

  for (genvar c = 0; c < 8; c++) begin : g_class
    assign class_slots[11 * c +: 11] = class_count[c];
  end

  function automatic logic [7:0] reset_size(input int c);
    case (c)
      0: return 8'd32;
      1: return 8'd40;
      2: return 8'd48;
      3: return 8'd64;
      4: return 8'd80;
      5: return 8'd96;
      6: return 8'd112;
      default: return 8'd128;
    endcase
  endfunction

  function automatic logic [10:0] reset_slots(input int c);
    case (c)
      0: return 11'd1024;
      1: return 11'd819;
      2: return 11'd682;
      3: return 11'd512;
      4: return 11'd409;
      5: return 11'd341;
      6: return 11'd292;
      default: return 11'd256;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      class_enable <= '0;
      drain_cycles <= 16'd64;
      src_max_group <= 4'd7;
      slab_base <= '0;
      map_base <= '0;
      bptr_base <= '0;
      for (int c = 0; c < 8; c++) begin
        class_size[c] <= reset_size(c);
        class_count[c] <= reset_slots(c);
      end
    end else if (write) begin
      if (word == 10'h001) begin
        enable <= core_wdata[0];
        class_enable <= core_wdata[15:8];
      end
      if (word == 10'h003)
        drain_cycles <= core_wdata[15:0];
      if (word == 10'h004 && !locked)
        src_max_group <= core_wdata[3:0];
      for (int c = 0; c < 8; c++) begin
        if (word == 10'h008 + 10'(c) && !locked) begin
          class_size[c] <= core_wdata[7:0];
          class_count[c] <= core_wdata[26:16];
        end
      end
      if (word == 10'h010 && !locked)
        slab_base <= core_wdata[6:0];
      if (word == 10'h011 && !locked)
        map_base <= core_wdata[16:0];
      if (word == 10'h012 && !locked)
        bptr_base <= core_wdata[14:0];
    end
  end

  // STATUS AND COUNTERS
  // The counters step in bytes. The carry into bytes 2 and 3 is taken from registered all-ones
  // flags of the bytes below, so no carry runs through more than the low byte and one other byte.
  function automatic logic [33:0] count_step(input logic [31:0] count, input logic [1:0] ones,
                                             input logic [1:0] step);
    logic [8:0]  low;
    logic [2:0]  carry;
    logic [33:0] result;

    low = {1'b0, count[7:0]} + {7'd0, step};
    carry[0] = low[8];
    carry[1] = carry[0] & ones[0];
    carry[2] = carry[1] & ones[1];

    result[7:0] = low[7:0];
    result[15:8] = count[15:8] + {7'd0, carry[0]};
    result[23:16] = count[23:16] + {7'd0, carry[1]};
    result[31:24] = count[31:24] + {7'd0, carry[2]};
    result[32] = carry[0] ? (count[15:8] == 8'hFE) : ones[0];
    result[33] = carry[1] ? (count[23:16] == 8'hFE) : ones[1];
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      err_bits <= '0;
      where_slab <= '0;
      where_slot <= '0;
      moves <= '0;
      frees <= '0;
      cancels <= '0;
      retargets <= '0;
      releases <= '0;
      errors <= '0;
      closes <= '0;
      moves_ones <= '0;
      frees_ones <= '0;
      cancels_ones <= '0;
      retargets_ones <= '0;
      releases_ones <= '0;
      errors_ones <= '0;
      closes_ones <= '0;
    end else begin
      err_bits <= (err_bits & ~((write && word == 10'h014) ? core_wdata[5:0] : 6'd0))
                  | (err_valid ? err_cause : 6'd0) | {1'b0, ev_reserved, 4'd0};
      if (err_valid && err_where) begin
        where_slab <= err_slab;
        where_slot <= err_slot;
      end
      {moves_ones, moves} <= count_step(moves, moves_ones, {1'b0, ev_move});
      {frees_ones, frees} <= count_step(frees, frees_ones, {1'b0, ev_free_ack});
      {cancels_ones, cancels} <= count_step(cancels, cancels_ones, {1'b0, ev_cancel});
      {retargets_ones, retargets} <= count_step(retargets, retargets_ones, {1'b0, ev_retarget});
      {releases_ones, releases} <= count_step(releases, releases_ones, {1'b0, ev_release});
      {errors_ones, errors} <= count_step(errors, errors_ones,
                                          {ev_reserved & ev_object_error, ev_reserved ^ ev_object_error});
      {closes_ones, closes} <= count_step(closes, closes_ones, {1'b0, ev_close});
    end
  end

  // REGISTER READS
  // The read value is an AND-OR of one-hot selects. The page test on word[9:5] is folded into
  // each select, so no priority chain or zero default sits behind the address decode.
  logic [31:0] read_table [32];
  logic [31:0] read_select;
  logic [31:0] read_value;

  always_comb begin
    for (int w = 0; w < 32; w++)
      read_table[w] = '0;
    read_table[5'h00] = ID_VALUE;
    read_table[5'h01] = {16'd0, class_enable, 7'd0, enable};
    read_table[5'h02] = {25'd0, job_class, 2'd0, init_done, busy};
    read_table[5'h03] = {16'd0, drain_cycles};
    read_table[5'h04] = {28'd0, src_max_group};
    for (int c = 0; c < 8; c++)
      read_table[8 + c] = {5'd0, class_count[c], 8'd0, class_size[c]};
    read_table[5'h10] = {25'd0, slab_base};
    read_table[5'h11] = {15'd0, map_base};
    read_table[5'h12] = {17'd0, bptr_base};
    read_table[5'h14] = {26'd0, err_bits};
    read_table[5'h15] = {6'd0, where_slot, 3'd0, where_slab};
    read_table[5'h18] = moves;
    read_table[5'h19] = frees;
    read_table[5'h1A] = cancels;
    read_table[5'h1B] = retargets;
    read_table[5'h1C] = releases;
    read_table[5'h1D] = errors;
    read_table[5'h1E] = closes;

    read_value = '0;
    for (int w = 0; w < 32; w++) begin
      read_select[w] = (word[9:5] == 5'd0) && (word[4:0] == 5'(w));
      read_value = read_value | ({32{read_select[w]}} & read_table[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_req;
    end
    if (core_req)
      core_rdata <= read_value;
  end

  // JOB CONTROL
  typedef enum logic [3:0] {
    CTL_IDLE,
    CTL_PICK,
    CTL_TAKE_SOURCE,
    CTL_SETTLE,
    CTL_TAKE_DEST,
    CTL_RUN,
    CTL_DEST_SETTLE,
    CTL_DEST_TAKE
  } control_t;

  control_t    control;
  logic [2:0]  next_class;
  logic [1:0]  settle;
  logic [12:0] source;

  assign busy = (control != CTL_IDLE) & (control != CTL_PICK);
  assign take_req = (control == CTL_TAKE_SOURCE) | (control == CTL_TAKE_DEST) | (control == CTL_DEST_TAKE);
  assign take_dst = (control != CTL_TAKE_SOURCE);
  assign take_row = {job_class, (control == CTL_TAKE_SOURCE) ? low_group[4 * job_class +: 4] : high_group[4 * job_class +: 4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= CTL_IDLE;
      next_class <= '0;
      job_class <= '0;
      job_start <= 1'b0;
      dest_ack <= 1'b0;
    end else begin
      job_start <= 1'b0;
      dest_ack <= 1'b0;
      case (control)
        CTL_IDLE: begin
          if (enable && init_done)
            control <= CTL_PICK;
        end
        CTL_PICK: begin
          next_class <= next_class + 3'd1;
          if (!enable) begin
            control <= CTL_IDLE;
          end else if (eligible[next_class] && class_enable[next_class]) begin
            job_class <= next_class;
            job_size <= class_size[next_class];
            job_slots <= class_count[next_class];
            control <= CTL_TAKE_SOURCE;
          end
        end
        CTL_TAKE_SOURCE: begin
          if (take_done)
            control <= take_found ? CTL_SETTLE : CTL_IDLE;
        end
        CTL_SETTLE: begin
          if (settle == 2'd2)
            control <= CTL_TAKE_DEST;
        end
        CTL_TAKE_DEST: begin
          if (take_done) begin
            job_start <= 1'b1;
            start_src <= source;
            start_dst <= take_slab;
            start_dst_valid <= take_found;
            control <= CTL_RUN;
          end
        end
        CTL_RUN: begin
          if (job_done)
            control <= CTL_IDLE;
          else if (dest_req && !dest_ack)
            control <= CTL_DEST_SETTLE;
        end
        CTL_DEST_SETTLE: begin
          if (settle == 2'd2)
            control <= CTL_DEST_TAKE;
        end
        CTL_DEST_TAKE: begin
          if (take_done) begin
            dest_ack <= 1'b1;
            dest_found <= take_found;
            dest_slab <= take_slab;
            control <= CTL_RUN;
          end
        end
        default: begin
          control <= CTL_IDLE;
        end
      endcase
    end
  end

  // Neither register is read in IDLE or before TAKE_SOURCE has loaded it, so both are left
  // out of the reset to keep rst off their enables.
  always_ff @(posedge clk) begin
    if (control == CTL_TAKE_SOURCE && take_done) begin
      source <= take_slab;
      settle <= '0;
    end else if (control == CTL_RUN) begin
      settle <= '0;
    end else if (control == CTL_SETTLE || control == CTL_DEST_SETTLE) begin
      settle <= settle + 2'd1;
    end
  end

endmodule
