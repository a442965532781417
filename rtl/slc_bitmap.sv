// Bitmap window: occupancy bits of the active slabs, 16 lines of four 256-bit rows.
module slc_bitmap (
  input  logic         clk,
  input  logic         rst,

  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic [12:0]  op_slab,
  input  logic [9:0]   op_slot,
  input  logic [2:0]   op_class,
  input  logic [10:0]  op_occ,
  output logic         op_ready,

  input  logic [10:0]  job_slots,

  output logic         scan_done,
  output logic         scan_found,
  output logic [9:0]   scan_slot,

  input  logic         reserve_req,
  input  logic [3:0]   reserve_line,
  output logic         reserve_done,
  output logic         reserve_found,
  output logic [9:0]   reserve_slot,

  input  logic         alloc_req,
  input  logic [12:0]  alloc_slab,
  output logic         alloc_done,
  output logic [3:0]   alloc_line,

  input  logic         row_write_req,
  input  logic [3:0]   row_write_line,
  input  logic [1:0]   row_write_row,
  input  logic [255:0] row_write_data,
  output logic         row_write_grant,

  input  logic         row_read_req,
  input  logic [3:0]   row_read_line,
  input  logic [1:0]   row_read_row,
  output logic         row_read_grant,
  output logic         row_read_valid,
  output logic [255:0] row_read_data,

  input  logic         line_loaded,
  input  logic         line_writeback,
  input  logic         line_release,
  input  logic [3:0]   line_select,

  input  logic [12:0]  query_match_slab,
  input  logic [12:0]  query_decide_slab,
  output logic         query_match_held,
  output logic         query_decide_held,
  input  logic         alloc_block,
  input  logic [12:0]  check_slab,
  output logic         check_resident,

  output logic         byte_valid,
  output logic [12:0]  byte_slab,
  output logic [9:0]   byte_slot,
  input  logic         byte_ready,

  output logic         rec_valid,
  output logic [1:0]   rec_kind,
  output logic [12:0]  rec_slab,
  output logic [2:0]   rec_class,
  output logic [10:0]  rec_occ,
  input  logic         rec_ready
);

  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_SCAN = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  localparam logic [1:0] REC_INC = 2'd0;
  localparam logic [1:0] REC_DEC = 2'd1;
  localparam logic [1:0] REC_CLOSE = 2'd2;

  localparam logic [1:0] LINE_EMPTY = 2'd0;
  localparam logic [1:0] LINE_LOADING = 2'd1;
  localparam logic [1:0] LINE_RESIDENT = 2'd2;
  localparam logic [1:0] LINE_WRITEBACK = 2'd3;

  // LINE TAGS
  logic [1:0]  line_state [16];
  logic [12:0] line_slab [16];
  logic [15:0] op_hit;
  logic        op_resident;
  logic        op_held;
  logic [3:0]  op_line;
  logic [3:0]  empty_line;
  logic        empty_found;
  logic        alloc_grant;

  logic        alloc_byte_held;

  // A byte write waiting in the register is past the rewriter's allocation block, so it holds the grant here.
  assign alloc_byte_held = byte_valid & (byte_slab == alloc_slab);
  assign alloc_grant = alloc_req & ~alloc_done & empty_found & ~alloc_block & ~alloc_byte_held;

  // A FREE waits at the decide stage while its slab's line loads or is written back, counted from
  // the cycle the write-back is requested, so its FREE_ACK never precedes a map that shows the slot live.
  // Both slabs that can be at the decide stage next cycle are looked up, and the rewriter picks one.
  always_comb begin
    query_match_held = 1'b0;
    query_decide_held = 1'b0;
    for (int l = 0; l < 16; l++) begin
      logic line_busy;
      line_busy = (line_state[l] == LINE_LOADING) | (line_state[l] == LINE_WRITEBACK) | (line_writeback & (line_select == 4'(l)));
      if (line_busy && line_slab[l] == query_match_slab)
        query_match_held = 1'b1;
      if (line_busy && line_slab[l] == query_decide_slab)
        query_decide_held = 1'b1;
    end
  end

  // Op slab lookup
  logic [15:0] line_used;
  logic [15:0] line_resident;
  logic [15:0] op_first;
  logic        op_found;
  logic [15:0] empty_first;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      line_used[l] = (line_state[l] != LINE_EMPTY);
      line_resident[l] = (line_state[l] == LINE_RESIDENT);
      op_hit[l] = line_used[l] & (line_slab[l] == op_slab);
    end
  end

  // Lowest hit and lowest empty line
  always_comb begin
    op_line = '0;
    empty_line = '0;
    for (int l = 0; l < 16; l++) begin
      op_first[l] = op_hit[l] & ~|(op_hit & 16'((17'd1 << l) - 17'd1));
      empty_first[l] = ~line_used[l] & ~|(~line_used & 16'((17'd1 << l) - 17'd1));
      op_line = op_line | (op_first[l] ? 4'(l) : 4'd0);
      empty_line = empty_line | (empty_first[l] ? 4'(l) : 4'd0);
    end
    op_found = |op_hit;
    op_resident = |(op_first & line_resident);
    op_held = op_found & ~op_resident;
    empty_found = ~&line_used;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 16; l++)
        line_state[l] <= LINE_EMPTY;
      alloc_done <= 1'b0;
      check_resident <= 1'b0;
    end else begin
      alloc_done <= alloc_grant;
      if (alloc_grant)
        line_state[empty_line] <= LINE_LOADING;
      if (line_loaded)
        line_state[line_select] <= LINE_RESIDENT;
      if (line_writeback)
        line_state[line_select] <= LINE_WRITEBACK;
      if (line_release)
        line_state[line_select] <= LINE_EMPTY;
      check_resident <= 1'b0;
      for (int l = 0; l < 16; l++)
        if (line_used[l] && line_slab[l] == check_slab)
          check_resident <= 1'b1;
    end
    if (alloc_grant)
      alloc_line <= empty_line;
  end

  // The tag of the lowest empty line follows alloc_slab while an allocation is requested, without
  // waiting for alloc_block. Tags of empty lines are never looked up, so only a granted write is seen.
  always_ff @(posedge clk)
    for (int l = 0; l < 16; l++)
      if (alloc_req && empty_first[l])
        line_slab[l] <= alloc_slab;

  // WINDOW MACRO
  logic         mem_ce_q;
  logic         mem_we_q;
  logic [5:0]   mem_addr_q;
  logic [255:0] mem_wdata_q;
  logic [255:0] mem_rdata;
  logic [255:0] row_q;
  logic         capture_q;

  slc_sram_64x256 u_window (
    .clk   (clk),
    .ce    (mem_ce_q),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata_q),
    .rdata (mem_rdata)
  );

  // OPERATION SEQUENCER
  // Steps and tasks are one-hot, so every decode below is a single register bit.
  localparam int STEP_IDLE    = 0;
  localparam int STEP_READ    = 1;
  localparam int STEP_CAPTURE = 2;
  localparam int STEP_USE     = 3;
  localparam int STEP_SEARCH  = 4;
  localparam int STEP_FOUND   = 5;
  localparam int STEP_RECORD  = 6;
  localparam int STEP_RETURN  = 7;

  localparam int TASK_CLEAR    = 0;
  localparam int TASK_SCAN     = 1;
  localparam int TASK_RESERVE  = 2;
  localparam int TASK_ROW_READ = 3;

  logic [7:0]   step;
  logic [3:0]   work;
  logic [3:0]   work_line;
  logic [1:0]   work_row;
  logic [9:0]   work_from;
  logic [7:0]   work_bit;
  logic [12:0]  work_slab;
  logic [255:0] window_mask_q;
  logic [255:0] search_bits;
  logic         byte_free;
  logic         rec_free;
  logic         rec_load;
  logic [1:0]   rec_load_kind;
  logic         result_found;
  logic         ff_valid;
  logic         ff_found;
  logic [7:0]   ff_index;
  logic         last_row;
  logic [10:0]  row_base;
  logic [10:0]  slots_left;

  assign row_base = {1'b0, work_row, 8'd0};
  assign slots_left = job_slots - row_base;
  assign last_row = (work_row == 2'd3) | (job_slots <= row_base + 11'd256);

  // Bits at or above SLOTS never hold an object, and a scan starts at its slot.
  function automatic logic [255:0] below(input logic [8:0] limit);
    logic [15:0] high;
    logic [15:0] low;
    for (int g = 0; g < 16; g++) begin
      high[g] = (4'(g) < limit[7:4]);
      low[g] = (4'(g) < limit[3:0]);
    end
    for (int i = 0; i < 256; i++)
      below[i] = limit[8] | high[i / 16] | ((4'(i / 16) == limit[7:4]) & low[i % 16]);
  endfunction

  logic [8:0] upper_limit;
  logic [8:0] lower_limit;

  assign upper_limit = (job_slots <= row_base) ? 9'd0 : (slots_left > 11'd255) ? 9'd256 : slots_left[8:0];
  assign lower_limit = (work[TASK_SCAN] && work_row == work_from[9:8]) ? {1'b0, work_from[7:0]} : 9'd0;

  always_ff @(posedge clk)
    window_mask_q <= below(upper_limit) & ~below(lower_limit);

  assign search_bits = work[TASK_RESERVE] ? (~row_q & window_mask_q) : (row_q & window_mask_q);

  slc_find_first #(
    .WIDTH (256)
  ) u_search (
    .clk       (clk),
    .in_valid  (step[STEP_USE]),
    .in_bits   (search_bits),
    .out_valid (ff_valid),
    .out_found (ff_found),
    .out_index (ff_index)
  );

  logic row_write_pending;
  logic row_read_pending;
  logic reserve_pending;
  logic op_pending;
  logic start_row_write;
  logic start_row_read;
  logic start_reserve;
  logic start_op;
  logic op_clear_bypass;

  assign row_write_pending = row_write_req & ~row_write_grant;
  assign row_read_pending = row_read_req & ~row_read_grant;
  assign reserve_pending = reserve_req & ~reserve_done;
  assign op_pending = step[STEP_IDLE] & ~row_write_pending & ~row_read_pending & ~reserve_pending & op_valid & ~op_ready;
  assign byte_free = ~byte_valid | byte_ready;
  assign rec_free = ~rec_valid | rec_ready;

  assign start_row_write = step[STEP_IDLE] & row_write_pending;
  assign start_row_read = step[STEP_IDLE] & ~row_write_pending & row_read_pending;
  assign start_reserve = step[STEP_IDLE] & ~row_write_pending & ~row_read_pending & reserve_pending;

  // A CLEAR starts with its slab's line resident or with no line of its slab, so the bypass case
  // needs only the OR of the hits, not the lowest hit.
  assign start_op = op_pending
                    & ((op_kind == OP_SCAN)
                       | (rec_free & ((op_kind != OP_CLEAR) | op_resident | (~op_found & byte_free))));
  assign op_clear_bypass = op_pending & (op_kind == OP_CLEAR) & ~op_found & rec_free & byte_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 8'd1 << STEP_IDLE;
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
      capture_q <= 1'b0;
      op_ready <= 1'b0;
      scan_done <= 1'b0;
      reserve_done <= 1'b0;
      row_write_grant <= 1'b0;
      row_read_grant <= 1'b0;
      row_read_valid <= 1'b0;
      byte_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
      capture_q <= mem_ce_q & ~mem_we_q;
      op_ready <= 1'b0;
      scan_done <= 1'b0;
      reserve_done <= 1'b0;
      row_write_grant <= 1'b0;
      row_read_grant <= 1'b0;
      row_read_valid <= 1'b0;
      if (byte_valid && byte_ready)
        byte_valid <= 1'b0;
      if (rec_valid && rec_ready)
        rec_valid <= 1'b0;
      if (rec_load)
        rec_valid <= 1'b1;

      if (step[STEP_IDLE]) begin
        if (start_row_write) begin
          mem_ce_q <= 1'b1;
          mem_we_q <= 1'b1;
          row_write_grant <= 1'b1;
        end else if (start_row_read) begin
          mem_ce_q <= 1'b1;
          row_read_grant <= 1'b1;
          step <= 8'd1 << STEP_READ;
        end else if (start_reserve) begin
          work_row <= 2'd0;
          mem_ce_q <= 1'b1;
          step <= 8'd1 << STEP_READ;
        end else if (start_op) begin
          work_bit <= op_slot[7:0];
          work_row <= op_slot[9:8];
          if (op_kind == OP_SCAN) begin
            mem_ce_q <= 1'b1;
            step <= 8'd1 << STEP_READ;
          end else if (op_kind == OP_CLOSE) begin
            op_ready <= 1'b1;
          end else if (op_resident) begin
            mem_ce_q <= 1'b1;
            step <= 8'd1 << STEP_READ;
          end else begin
            byte_valid <= 1'b1;
            op_ready <= 1'b1;
          end
        end
      end

      if (step[STEP_READ])
        step <= 8'd1 << STEP_CAPTURE;

      if (step[STEP_CAPTURE]) begin
        if (work[TASK_ROW_READ]) begin
          row_read_valid <= 1'b1;
          step <= 8'd1 << STEP_RETURN;
        end else begin
          step <= 8'd1 << STEP_USE;
        end
      end

      if (step[STEP_USE]) begin
        if (work[TASK_CLEAR]) begin
          mem_ce_q <= 1'b1;
          mem_we_q <= 1'b1;
          step <= 8'd1 << STEP_RECORD;
        end else begin
          step <= 8'd1 << STEP_SEARCH;
        end
      end

      if (step[STEP_SEARCH])
        step <= 8'd1 << STEP_FOUND;

      if (step[STEP_FOUND] && ff_valid) begin
        result_found <= ff_found;
        if (ff_found) begin
          work_bit <= ff_index;
          if (work[TASK_SCAN]) begin
            scan_done <= 1'b1;
            op_ready <= 1'b1;
            step <= 8'd1 << STEP_RETURN;
          end else begin
            mem_ce_q <= 1'b1;
            mem_we_q <= 1'b1;
            step <= 8'd1 << STEP_RECORD;
          end
        end else if (last_row) begin
          if (work[TASK_SCAN]) begin
            scan_done <= 1'b1;
            op_ready <= 1'b1;
          end else begin
            reserve_done <= 1'b1;
          end
          step <= 8'd1 << STEP_RETURN;
        end else begin
          work_row <= work_row + 2'd1;
          mem_ce_q <= 1'b1;
          step <= 8'd1 << STEP_READ;
        end
      end

      if (step[STEP_RECORD] && rec_free) begin
        if (work[TASK_RESERVE])
          reserve_done <= 1'b1;
        else
          op_ready <= 1'b1;
        step <= 8'd1 << STEP_RETURN;
      end

      if (step[STEP_RETURN])
        step <= 8'd1 << STEP_IDLE;
    end

    // TASK CONTEXT
    // While idle, the context of the request that would start is loaded every cycle, so none of it
    // waits for the slab lookup. It is used only after a start, which leaves the idle step.
    if (step[STEP_IDLE]) begin
      work_from <= op_slot;
      if (row_read_pending) begin
        work <= 4'd1 << TASK_ROW_READ;
      end else if (reserve_pending) begin
        work <= 4'd1 << TASK_RESERVE;
        work_line <= reserve_line;
        work_slab <= line_slab[reserve_line];
      end else begin
        work <= (op_kind == OP_SCAN) ? 4'd1 << TASK_SCAN : 4'd1 << TASK_CLEAR;
        work_line <= (op_kind == OP_SCAN) ? op_occ[3:0] : op_line;
        work_slab <= op_slab;
      end
    end

    // WINDOW ADDRESS
    if (step[STEP_IDLE]) begin
      if (row_write_pending)
        mem_addr_q <= {row_write_line, row_write_row};
      else if (row_read_pending)
        mem_addr_q <= {row_read_line, row_read_row};
      else if (reserve_pending)
        mem_addr_q <= {reserve_line, 2'd0};
      else if (op_kind == OP_SCAN)
        mem_addr_q <= {op_occ[3:0], op_slot[9:8]};
      else
        mem_addr_q <= {op_line, op_slot[9:8]};
    end else if (step[STEP_FOUND] && ff_valid) begin
      mem_addr_q <= {work_line, work_row + {1'b0, ~ff_found}};
    end

    // WINDOW WRITE DATA
    // Loaded every cycle, as the write enable of the next cycle qualifies it.
    for (int i = 0; i < 256; i++) begin
      if (step[STEP_IDLE])
        mem_wdata_q[i] <= row_write_data[i];
      else if (step[STEP_USE])
        mem_wdata_q[i] <= row_q[i] & (work_bit != 8'(i));
      else
        mem_wdata_q[i] <= row_q[i] | (ff_index == 8'(i));
    end

    if (capture_q)
      row_q <= mem_rdata;
  end

  // OUTPUTS
  assign scan_found = result_found;
  assign scan_slot = {work_row, work_bit};
  assign reserve_found = result_found;
  assign reserve_slot = {work_row, work_bit};
  assign row_read_data = row_q;

  // RECORD AND BYTE OUTPUTS
  assign rec_load = rec_free & (step[STEP_RECORD] | (op_pending & (op_kind == OP_CLOSE)) | op_clear_bypass);

  always_comb begin
    rec_load_kind = REC_DEC;
    if (step[STEP_RECORD])
      rec_load_kind = work[TASK_RESERVE] ? REC_INC : REC_DEC;
    else if (op_kind == OP_CLOSE)
      rec_load_kind = REC_CLOSE;
  end

  always_ff @(posedge clk) begin
    if (rec_load) begin
      rec_kind <= rec_load_kind;
      rec_slab <= step[STEP_RECORD] ? work_slab : op_slab;
      rec_class <= op_class;
      rec_occ <= op_occ;
    end
    if (op_clear_bypass) begin
      byte_slab <= op_slab;
      byte_slot <= op_slot;
    end
  end

endmodule
