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

  assign alloc_grant = alloc_req & ~alloc_done & empty_found & ~alloc_block;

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

  always_comb begin
    op_hit = '0;
    op_line = '0;
    op_resident = 1'b0;
    op_held = 1'b0;
    empty_found = 1'b0;
    empty_line = '0;
    for (int l = 15; l >= 0; l--) begin
      op_hit[l] = (line_state[l] != LINE_EMPTY) & (line_slab[l] == op_slab);
      if (op_hit[l]) begin
        op_line = l[3:0];
        op_resident = (line_state[l] == LINE_RESIDENT);
        op_held = (line_state[l] != LINE_RESIDENT);
      end
      if (line_state[l] == LINE_EMPTY) begin
        empty_found = 1'b1;
        empty_line = l[3:0];
      end
    end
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
        if (line_state[l] != LINE_EMPTY && line_slab[l] == check_slab)
          check_resident <= 1'b1;
    end
    if (alloc_grant) begin
      line_slab[empty_line] <= alloc_slab;
      alloc_line <= empty_line;
    end
  end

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
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_CAPTURE,
    STEP_USE,
    STEP_SEARCH,
    STEP_FOUND,
    STEP_RECORD,
    STEP_RETURN
  } step_t;

  typedef enum logic [2:0] {
    TASK_CLEAR,
    TASK_SCAN,
    TASK_RESERVE,
    TASK_CLOSE,
    TASK_ROW_READ
  } task_t;

  step_t        step;
  task_t        work;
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
  assign lower_limit = (work == TASK_SCAN && work_row == work_from[9:8]) ? {1'b0, work_from[7:0]} : 9'd0;

  always_ff @(posedge clk)
    window_mask_q <= below(upper_limit) & ~below(lower_limit);

  assign search_bits = (work == TASK_RESERVE) ? (~row_q & window_mask_q) : (row_q & window_mask_q);

  slc_find_first #(
    .WIDTH (256)
  ) u_search (
    .clk       (clk),
    .in_valid  (step == STEP_USE),
    .in_bits   (search_bits),
    .out_valid (ff_valid),
    .out_found (ff_found),
    .out_index (ff_index)
  );

  logic start_row_write;
  logic start_row_read;
  logic start_reserve;
  logic start_op;

  assign start_row_write = (step == STEP_IDLE) & row_write_req & ~row_write_grant;
  assign start_row_read = (step == STEP_IDLE) & ~start_row_write & row_read_req & ~row_read_grant;
  assign start_reserve = (step == STEP_IDLE) & ~start_row_write & ~start_row_read & reserve_req & ~reserve_done;
  assign byte_free = ~byte_valid | byte_ready;
  assign rec_free = ~rec_valid | rec_ready;
  assign start_op = (step == STEP_IDLE) & ~start_row_write & ~start_row_read & ~start_reserve & op_valid & ~op_ready
                    & ~((op_kind == OP_CLEAR) & op_held)
                    & ((op_kind == OP_SCAN) | (rec_free & (byte_free | op_resident | (op_kind != OP_CLEAR))));

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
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

      case (step)
        STEP_IDLE: begin
          if (start_row_write) begin
            mem_ce_q <= 1'b1;
            mem_we_q <= 1'b1;
            row_write_grant <= 1'b1;
          end else if (start_row_read) begin
            mem_ce_q <= 1'b1;
            row_read_grant <= 1'b1;
            work <= TASK_ROW_READ;
            step <= STEP_READ;
          end else if (start_reserve) begin
            work <= TASK_RESERVE;
            work_row <= 2'd0;
            work_line <= reserve_line;
            work_slab <= line_slab[reserve_line];
            mem_ce_q <= 1'b1;
            step <= STEP_READ;
          end else if (start_op) begin
            work_slab <= op_slab;
            work_from <= op_slot;
            work_bit <= op_slot[7:0];
            work_row <= op_slot[9:8];
            if (op_kind == OP_SCAN) begin
              work <= TASK_SCAN;
              work_line <= op_occ[3:0];
              mem_ce_q <= 1'b1;
              step <= STEP_READ;
            end else if (op_kind == OP_CLOSE) begin
              op_ready <= 1'b1;
            end else if (op_resident) begin
              work <= TASK_CLEAR;
              work_line <= op_line;
              mem_ce_q <= 1'b1;
              step <= STEP_READ;
            end else begin
              byte_valid <= 1'b1;
              op_ready <= 1'b1;
            end
          end
        end

        STEP_READ: begin
          step <= STEP_CAPTURE;
        end

        STEP_CAPTURE: begin
          if (work == TASK_ROW_READ) begin
            row_read_valid <= 1'b1;
            step <= STEP_RETURN;
          end else begin
            step <= STEP_USE;
          end
        end

        STEP_USE: begin
          if (work == TASK_CLEAR) begin
            mem_ce_q <= 1'b1;
            mem_we_q <= 1'b1;
            step <= STEP_RECORD;
          end else begin
            step <= STEP_SEARCH;
          end
        end

        STEP_SEARCH: begin
          step <= STEP_FOUND;
        end

        STEP_FOUND: begin
          if (ff_valid) begin
            result_found <= ff_found;
            if (ff_found) begin
              work_bit <= ff_index;
              if (work == TASK_SCAN) begin
                scan_done <= 1'b1;
                op_ready <= 1'b1;
                step <= STEP_RETURN;
              end else begin
                mem_ce_q <= 1'b1;
                mem_we_q <= 1'b1;
                step <= STEP_RECORD;
              end
            end else if (last_row) begin
              if (work == TASK_SCAN) begin
                scan_done <= 1'b1;
                op_ready <= 1'b1;
              end else begin
                reserve_done <= 1'b1;
              end
              step <= STEP_RETURN;
            end else begin
              work_row <= work_row + 2'd1;
              mem_ce_q <= 1'b1;
              step <= STEP_READ;
            end
          end
        end

        STEP_RECORD: begin
          if (rec_free) begin
            if (work == TASK_RESERVE)
              reserve_done <= 1'b1;
            else
              op_ready <= 1'b1;
            step <= STEP_RETURN;
          end
        end

        STEP_RETURN: begin
          step <= STEP_IDLE;
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end

    if (start_row_write) begin
      mem_addr_q <= {row_write_line, row_write_row};
      mem_wdata_q <= row_write_data;
    end else if (start_row_read) begin
      mem_addr_q <= {row_read_line, row_read_row};
    end else if (start_reserve) begin
      mem_addr_q <= {reserve_line, 2'd0};
    end else if (start_op) begin
      mem_addr_q <= {op_line, op_slot[9:8]};
      if (op_kind == OP_SCAN)
        mem_addr_q <= {op_occ[3:0], op_slot[9:8]};
    end else if (step == STEP_USE) begin
      mem_wdata_q <= row_q;
      mem_wdata_q[work_bit] <= 1'b0;
    end else if (step == STEP_FOUND && ff_valid) begin
      mem_addr_q <= {work_line, work_row + {1'b0, ~ff_found}};
      mem_wdata_q <= row_q;
      mem_wdata_q[ff_index] <= 1'b1;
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
  always_comb begin
    rec_load = 1'b0;
    rec_load_kind = REC_DEC;
    if (start_op && op_kind == OP_CLOSE) begin
      rec_load = 1'b1;
      rec_load_kind = REC_CLOSE;
    end else if (start_op && op_kind == OP_CLEAR && !op_resident) begin
      rec_load = 1'b1;
    end else if (step == STEP_RECORD && rec_free) begin
      rec_load = 1'b1;
      if (work == TASK_RESERVE)
        rec_load_kind = REC_INC;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_load) begin
      rec_kind <= rec_load_kind;
      rec_slab <= (step == STEP_RECORD) ? work_slab : op_slab;
      rec_class <= op_class;
      rec_occ <= op_occ;
    end
    if (start_op && op_kind == OP_CLEAR && !op_resident) begin
      byte_slab <= op_slab;
      byte_slot <= op_slot;
    end
  end

endmodule
