// Object mover: AXI masters, staging banks, back-pointer arrays and the job data path.
module slc_mover (
  input  logic         clk,
  input  logic         rst,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic [6:0]   slab_base,
  input  logic [16:0]  map_base,
  input  logic [14:0]  bptr_base,
  input  logic [7:0]   job_size,
  input  logic [10:0]  job_slots,

  input  logic         job_start,
  input  logic [12:0]  start_src,
  input  logic [12:0]  start_dst,
  input  logic         start_dst_valid,
  output logic         dest_req,
  input  logic         dest_ack,
  input  logic         dest_found,
  input  logic [12:0]  dest_slab,
  output logic         job_done,

  output logic         src_valid,
  output logic [12:0]  src_slab,

  output logic         scan_req,
  output logic [3:0]   scan_line,
  output logic [9:0]   scan_from,
  input  logic         scan_grant,
  input  logic         scan_done,
  input  logic         scan_found,
  input  logic [9:0]   scan_slot,

  output logic         reserve_req,
  output logic [3:0]   reserve_line,
  input  logic         reserve_done,
  input  logic         reserve_found,
  input  logic [9:0]   reserve_slot,

  output logic         cand_valid,
  output logic [21:0]  cand_handle,
  output logic [9:0]   cand_src_slot,
  output logic [12:0]  cand_dst_slab,
  output logic [9:0]   cand_dst_slot,
  output logic [2:0]   cand_stage,
  input  logic         ins_done,
  input  logic         ins_ok,

  output logic         move_valid,
  output logic [2:0]   move_stage,
  input  logic         move_grant,
  output logic         ret_valid,
  output logic [2:0]   ret_stage,
  output logic [12:0]  ret_slab,
  output logic [9:0]   ret_slot,
  input  logic         ret_grant,
  input  logic         source_free,
  input  logic [9:0]   source_free_slot,
  input  logic         abort_valid,
  input  logic [2:0]   abort_stage,
  input  logic         moves_open,

  output logic         alloc_req,
  output logic [12:0]  alloc_slab,
  input  logic         alloc_block,
  input  logic         alloc_done,
  input  logic [3:0]   alloc_line,
  output logic         row_write_req,
  output logic [3:0]   row_write_line,
  output logic [1:0]   row_write_row,
  output logic [255:0] row_write_data,
  input  logic         row_write_grant,
  output logic         row_read_req,
  output logic [3:0]   row_read_line,
  output logic [1:0]   row_read_row,
  input  logic         row_read_grant,
  input  logic         row_read_valid,
  input  logic [255:0] row_read_data,
  output logic         line_loaded,
  output logic         line_writeback,
  output logic         line_release,
  output logic [3:0]   line_select,

  input  logic         byte_valid,
  input  logic [12:0]  byte_slab,
  input  logic [9:0]   byte_slot,
  output logic         byte_ready,

  output logic         job_valid,
  output logic         job_drop,
  output logic         job_query,
  output logic [12:0]  job_slab,
  input  logic         job_ready,
  input  logic         count_valid,
  input  logic [10:0]  count_value,
  input  logic         emptied_valid,
  input  logic [12:0]  emptied_slab,

  output logic [11:0]  meta_issued,
  output logic [11:0]  meta_done,

  output logic         err_valid,
  output logic [5:0]   err_cause,
  output logic         err_where,
  output logic [12:0]  err_slab,
  output logic [9:0]   err_slot,
  output logic         ev_object_error
);

  localparam logic [3:0] META_ID = 4'd8;

  localparam logic [2:0] SLOT_IDLE = 3'd0;
  localparam logic [2:0] SLOT_READ = 3'd1;
  localparam logic [2:0] SLOT_CHECK = 3'd2;
  localparam logic [2:0] SLOT_WRITE = 3'd3;
  localparam logic [2:0] SLOT_MOVE = 3'd4;
  localparam logic [2:0] SLOT_RETURN = 3'd5;

  localparam logic [1:0] WORK_OBJECT = 2'd0;
  localparam logic [1:0] WORK_BYTE = 2'd1;
  localparam logic [1:0] WORK_MAP = 2'd2;
  localparam logic [1:0] WORK_BPTR = 2'd3;

  // JOB STATE
  typedef enum logic [4:0] {
    JOB_IDLE,
    JOB_ALLOC,
    JOB_LOAD_WAIT,
    JOB_MAP_READ,
    JOB_MAP_DATA,
    JOB_BPTR_READ,
    JOB_BPTR_DATA,
    JOB_LOADED,
    JOB_QUERY,
    JOB_COUNT,
    JOB_RUN,
    JOB_DRAIN,
    JOB_CLOSE,
    JOB_WB_MAP,
    JOB_WB_BPTR,
    JOB_WB_WAIT,
    JOB_CLOSE_OP,
    JOB_NEXT_DEST,
    JOB_DEST_WAIT,
    JOB_FINISH
  } job_t;

  job_t        job;
  logic        role;                     // 0 source, 1 destination
  logic        finishing;
  logic        src_active;
  logic        dst_active;
  logic [12:0] dst_slab;
  logic [3:0]  src_line;
  logic [3:0]  dst_line;
  logic        src_emptied;
  logic        dst_emptied;
  logic        src_failed;
  logic        dst_failed;
  logic        dst_full;
  logic        scan_end;
  logic [11:0] load_mark;
  logic [11:0] load_gap;
  logic [12:0] role_slab;
  logic [3:0]  role_line;
  logic        role_emptied;
  logic        role_failed;

  assign src_valid = src_active;
  assign role_slab = role ? dst_slab : src_slab;
  assign role_line = role ? dst_line : src_line;
  assign role_emptied = role ? dst_emptied : src_emptied;
  assign role_failed = role ? dst_failed : src_failed;
  assign load_gap = meta_done - load_mark;

  // STAGE SLOTS
  logic [2:0]  slot_state [8];
  logic [9:0]  slot_src [8];
  logic [9:0]  slot_dst [8];
  logic [14:0] slot_read_offset [8];          // beat offset of the next read burst
  logic [7:0]  slot_read_len [8];             // ARLEN of the next read burst
  logic [7:0]  slot_second_len [8];           // ARLEN of the burst after the 4 KB line
  logic [14:0] slot_dst_offset [8];          // beat offset of the next write burst
  logic [7:0]  slot_write_len [8];            // AWLEN of the next write burst
  logic [7:0]  slot_write_beats [8];
  logic [6:0]  slot_write_start [8];          // first staged beat of the next write burst
  logic [6:0]  slot_beats [8];
  logic [1:0]  slot_reads [8];
  logic [6:0]  slot_burst_end [8];           // last beat of the first read burst
  logic [1:0]  slot_writes [8];
  logic [1:0]  slot_responses [8];
  logic        slot_error [8];
  logic        slot_aborted [8];
  logic [7:0]  slot_idle;
  logic [2:0]  free_stage;
  logic        stage_available;
  logic        slots_quiet;

  always_comb begin
    stage_available = 1'b0;
    free_stage = '0;
    for (int j = 7; j >= 0; j--) begin
      slot_idle[j] = (slot_state[j] == SLOT_IDLE);
      if (slot_idle[j]) begin
        stage_available = 1'b1;
        free_stage = 3'(j);
      end
    end
  end

  assign slots_quiet = &slot_idle;

  // Burst split at the 4 KB line, which is 128 beats.
  function automatic logic [7:0] first_beats(input logic [6:0] offset, input logic [7:0] size);
    logic [7:0] room;
    room = 8'd128 - {1'b0, offset};
    return (size < room) ? size : room;
  endfunction

  // CANDIDATE PATH
  typedef enum logic [3:0] {
    CAND_IDLE,
    CAND_SCAN,
    CAND_SCAN_WAIT,
    CAND_HANDLE,
    CAND_HANDLE_WAIT,
    CAND_RESERVE,
    CAND_MULTIPLY,
    CAND_BPTR_READ,
    CAND_BPTR_WAIT,
    CAND_BPTR_WRITE,
    CAND_INSERT
  } cand_t;

  cand_t       cand;
  logic [9:0]  scan_pointer;
  logic [9:0]  cand_slot;
  logic [9:0]  cand_dst;
  logic [2:0]  cand_stage_q;
  logic [21:0] cand_handle_q;
  logic [2:0]  cand_wait;
  logic [3:0]  multiply_step;
  logic [14:0] src_product;
  logic [14:0] dst_product;
  logic [3:0]  dst_pending;
  logic [10:0] src_remaining;

  // BACK-POINTER MACROS
  logic         src_bp_ce_q;
  logic         src_bp_we_q;
  logic [7:0]   src_bp_addr_q;
  logic [127:0] src_bp_wdata_q;
  logic [127:0] src_bp_rdata;
  logic [127:0] src_bp_q;
  logic         src_bp_capture_q;
  logic         dst_bp_ce_q;
  logic         dst_bp_we_q;
  logic [7:0]   dst_bp_addr_q;
  logic [127:0] dst_bp_wdata_q;
  logic [127:0] dst_bp_rdata;
  logic [127:0] dst_bp_q;
  logic         dst_bp_capture_q;

  slc_sram_256x128 u_bptr_src (
    .clk   (clk),
    .ce    (src_bp_ce_q),
    .we    (src_bp_we_q),
    .addr  (src_bp_addr_q),
    .wdata (src_bp_wdata_q),
    .rdata (src_bp_rdata)
  );

  slc_sram_256x128 u_bptr_dst (
    .clk   (clk),
    .ce    (dst_bp_ce_q),
    .we    (dst_bp_we_q),
    .addr  (dst_bp_addr_q),
    .wdata (dst_bp_wdata_q),
    .rdata (dst_bp_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      src_bp_capture_q <= 1'b0;
      dst_bp_capture_q <= 1'b0;
    end else begin
      src_bp_capture_q <= src_bp_ce_q & ~src_bp_we_q;
      dst_bp_capture_q <= dst_bp_ce_q & ~dst_bp_we_q;
    end
    if (src_bp_capture_q)
      src_bp_q <= src_bp_rdata;
    if (dst_bp_capture_q)
      dst_bp_q <= dst_bp_rdata;
  end

  // READ CHANNEL INPUT
  logic         rin_valid_q;
  logic         rin_last_q;
  logic         r_last;
  logic [3:0]   rin_id_q;
  logic [255:0] rin_data_q;
  logic [1:0]   rin_resp_q;
  logic         rready_q;
  logic [262:0] rbuf [2];
  logic [1:0]   rbuf_fill;
  logic         rbuf_head;
  logic         rbuf_tail;
  logic         r_valid;
  logic [3:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_take;
  logic         r_from_buffer;
  logic [1:0]   rbuf_next;

  assign m_axi_rready = rready_q;
  assign r_from_buffer = (rbuf_fill != 2'd0);
  assign r_valid = r_from_buffer | rin_valid_q;
  assign {r_id, r_data, r_resp, r_last} = r_from_buffer ? rbuf[rbuf_head] : {rin_id_q, rin_data_q, rin_resp_q, rin_last_q};
  assign rbuf_next = rbuf_fill + {1'b0, rin_valid_q & ~(r_take & ~r_from_buffer)} - {1'b0, r_take & r_from_buffer};

  always_ff @(posedge clk) begin
    if (rst) begin
      rin_valid_q <= 1'b0;
      rready_q <= 1'b0;
      rbuf_fill <= '0;
      rbuf_head <= 1'b0;
      rbuf_tail <= 1'b0;
    end else begin
      rin_valid_q <= m_axi_rvalid & rready_q;
      rbuf_fill <= rbuf_next;
      if (rin_valid_q && !(r_take && !r_from_buffer))
        rbuf_tail <= ~rbuf_tail;
      if (r_take && r_from_buffer)
        rbuf_head <= ~rbuf_head;
      rready_q <= ({1'b0, rbuf_next} + {2'b0, m_axi_rvalid & rready_q}) < 3'd2;
    end
    // The beat registers load every cycle and rin_valid_q qualifies them, so m_axi_rvalid drives no wide enable.
    rin_id_q <= m_axi_rid;
    rin_data_q <= m_axi_rdata;
    rin_resp_q <= m_axi_rresp;
    rin_last_q <= m_axi_rlast;
    // A beat that arrives is always written to the tail entry, which is free because rready_q leaves room for
    // it. It counts as buffered only when it is not taken in the same cycle.
    if (rin_valid_q)
      rbuf[rbuf_tail] <= {rin_id_q, rin_data_q, rin_resp_q, rin_last_q};
  end

  // WRITE RESPONSE INPUT
  logic       bin_valid_q;
  logic [3:0] bin_id_q;
  logic       bin_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid_q <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      bin_valid_q <= m_axi_bvalid & m_axi_bready;
      m_axi_bready <= 1'b1;
    end
    bin_id_q <= m_axi_bid;
    bin_error_q <= (m_axi_bresp != 2'd0);
  end

  // STAGING BANKS
  logic         stage_ce_q [4];
  logic         stage_we_q [4];
  logic [7:0]   stage_addr_q [4];
  logic [255:0] stage_wdata_q;
  logic [255:0] stage_rdata [4];
  logic [255:0] stage_low_q;
  logic [255:0] stage_high_q;

  slc_sram_256x128 u_stage0_lo (.clk (clk), .ce (stage_ce_q[0]), .we (stage_we_q[0]), .addr (stage_addr_q[0]), .wdata (stage_wdata_q[127:0]), .rdata (stage_rdata[0][127:0]));
  slc_sram_256x128 u_stage0_hi (.clk (clk), .ce (stage_ce_q[0]), .we (stage_we_q[0]), .addr (stage_addr_q[0]), .wdata (stage_wdata_q[255:128]), .rdata (stage_rdata[0][255:128]));
  slc_sram_256x128 u_stage1_lo (.clk (clk), .ce (stage_ce_q[1]), .we (stage_we_q[1]), .addr (stage_addr_q[1]), .wdata (stage_wdata_q[127:0]), .rdata (stage_rdata[1][127:0]));
  slc_sram_256x128 u_stage1_hi (.clk (clk), .ce (stage_ce_q[1]), .we (stage_we_q[1]), .addr (stage_addr_q[1]), .wdata (stage_wdata_q[255:128]), .rdata (stage_rdata[1][255:128]));
  slc_sram_256x128 u_stage2_lo (.clk (clk), .ce (stage_ce_q[2]), .we (stage_we_q[2]), .addr (stage_addr_q[2]), .wdata (stage_wdata_q[127:0]), .rdata (stage_rdata[2][127:0]));
  slc_sram_256x128 u_stage2_hi (.clk (clk), .ce (stage_ce_q[2]), .we (stage_we_q[2]), .addr (stage_addr_q[2]), .wdata (stage_wdata_q[255:128]), .rdata (stage_rdata[2][255:128]));
  slc_sram_256x128 u_stage3_lo (.clk (clk), .ce (stage_ce_q[3]), .we (stage_we_q[3]), .addr (stage_addr_q[3]), .wdata (stage_wdata_q[127:0]), .rdata (stage_rdata[3][127:0]));
  slc_sram_256x128 u_stage3_hi (.clk (clk), .ce (stage_ce_q[3]), .we (stage_we_q[3]), .addr (stage_addr_q[3]), .wdata (stage_wdata_q[255:128]), .rdata (stage_rdata[3][255:128]));

  // OBJECT FILL
  logic        fill;
  logic [2:0]  fill_stage;
  logic [6:0]  fill_beat;
  logic [1:0]  fill_bank;
  logic        fill_last;
  logic        fill_burst_end;
  logic        fill_request;
  logic        bank_meet;
  logic        read_backlog_q;
  logic        meta_beat;
  logic        meta_take;

  assign fill_stage = r_id[2:0];
  assign fill_beat = slot_beats[fill_stage];
  assign fill_bank = fill_beat[1:0] + fill_stage[1:0];
  assign fill_last = ({1'b0, fill_beat} == job_size - 8'd1);
  assign fill_burst_end = fill_last | (fill_beat == slot_burst_end[fill_stage]);
  assign meta_beat = r_valid & r_id[3];
  assign fill_request = r_valid & ~r_id[3];
  assign fill = fill_request & ~(bank_meet & ~read_backlog_q);
  assign r_take = fill | (meta_beat & meta_take);

  logic        crc_valid;
  logic [2:0]  crc_slot;
  logic        crc_match;

  slc_crc32 u_crc (
    .clk          (clk),
    .rst          (rst),
    .beat_valid   (fill),
    .beat_slot    (fill_stage),
    .beat_first   (fill_beat == 7'd0),
    .beat_last    (fill_last),
    .beat_data    (r_data),
    .result_valid (crc_valid),
    .result_slot  (crc_slot),
    .result_match (crc_match)
  );

  // W DATA PATH
  logic [288:0] wfifo [4];
  logic [2:0]   wfifo_fill;
  logic [1:0]   wfifo_head;
  logic [1:0]   wfifo_tail;
  logic         wpush;
  logic [288:0] wpush_beat;
  logic         wload;
  logic         wpop;
  logic         wdirect;
  logic         wfifo_any;                 // wfifo_fill != 0
  logic [2:0]   wfifo_next;

  // Drain reads in flight, one stage each for the address flops, the macro access and the capture.
  logic [2:0]   drain_valid_q;
  logic [1:0]   drain_bank_q [3];
  logic [2:0]   drain_last_q;
  logic [2:0]   inflight;

  assign inflight = {2'b0, drain_valid_q[0]} + {2'b0, drain_valid_q[1]} + {2'b0, drain_valid_q[2]};
  assign wload = ~m_axi_wvalid | m_axi_wready;
  assign wpop = wload & wfifo_any;
  assign wdirect = wload & ~wfifo_any & wpush;
  assign wfifo_next = wfifo_fill + {2'd0, wpush & ~wdirect} - {2'd0, wpop};

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_wvalid <= 1'b0;
      wfifo_fill <= '0;
      wfifo_any <= 1'b0;
      wfifo_head <= '0;
      wfifo_tail <= '0;
    end else begin
      if (wload)
        m_axi_wvalid <= wfifo_any | wpush;
      if (wpop)
        wfifo_head <= wfifo_head + 2'd1;
      if (wpush && !wdirect)
        wfifo_tail <= wfifo_tail + 2'd1;
      wfifo_fill <= wfifo_next;
      wfifo_any <= (wfifo_next != 3'd0);
    end
    if (wload) begin
      if (wfifo_any)
        {m_axi_wlast, m_axi_wstrb, m_axi_wdata} <= wfifo[wfifo_head];
      else
        {m_axi_wlast, m_axi_wstrb, m_axi_wdata} <= wpush_beat;
    end
    // The tail entry is free whenever fewer than four beats are held, and no producer pushes at four, so it
    // loads every such cycle and only the registered fill gates the wide write. The entry counts only when a
    // beat is pushed and does not go out at once.
    if (!wfifo_fill[2])
      wfifo[wfifo_tail] <= wpush_beat;
  end

  // WRITE ORDER QUEUE
  logic [19:0] order [4];
  logic [2:0]  order_fill;
  logic [1:0]  order_head;
  logic [1:0]  order_tail;
  logic        order_push;
  logic [19:0] order_entry;
  logic        order_pop;
  logic [1:0]  work_kind;
  logic [2:0]  work_stage;
  logic [6:0]  work_start;
  logic [7:0]  work_count;

  assign {work_kind, work_stage, work_start, work_count} = order[order_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_fill <= '0;
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (order_push)
        order_tail <= order_tail + 2'd1;
      if (order_pop)
        order_head <= order_head + 2'd1;
      order_fill <= order_fill + {2'd0, order_push} - {2'd0, order_pop};
    end
    // The address channel pushes only below three entries, so the tail entry is always free and loads every
    // cycle. This keeps m_axi_awready out of the entry enables.
    order[order_tail] <= order_entry;
  end

  // W PRODUCER
  logic [7:0]   produced;
  logic         drain_request;
  logic         drain_issue;
  logic [1:0]   drain_bank;
  logic [6:0]   drain_beat;
  logic [255:0] map_row_q;
  logic         map_row_ready;
  logic [1:0]   map_row_index;
  logic         map_row_requested;
  logic         bptr_phase;
  logic [127:0] bptr_low_q;
  logic [1:0]   bptr_pairs;
  logic         bptr_issue;
  logic [7:0]   bptr_row_pair;
  logic         bptr_low_valid_q;
  logic         bptr_high_valid_q;
  logic         bptr_wait_high;
  logic         row_read_grant_seen;
  logic [3:0]   map_wb_line;
  logic [12:0]  byte_queue_slab [4];
  logic [9:0]   byte_queue_slot [4];
  logic [2:0]   byte_fill;
  logic [1:0]   byte_head;
  logic [1:0]   byte_tail;
  logic [4:0]   byte_work_slot;

  assign drain_beat = work_start + produced[6:0];
  assign drain_bank = drain_beat[1:0] + work_stage[1:0];
  assign byte_work_slot = byte_queue_slot[work_stage[1:0]][4:0];
  assign drain_request = (order_fill != 3'd0) & (work_kind == WORK_OBJECT) & (wfifo_fill + inflight < 3'd4);

  // Read backlog
  logic reads_one;
  logic reads_two;

  always_comb begin
    reads_one = 1'b0;
    reads_two = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (slot_state[j] == SLOT_READ) begin
        reads_two = reads_two | reads_one;
        reads_one = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_backlog_q <= 1'b0;
    else
      read_backlog_q <= reads_two;
  end

  // In a bank conflict the fill write waits a cycle in the R buffer while a single object is being
  // read, because W paces the moves and R then has idle cycles. With more reads outstanding the
  // drain waits instead, since R beats of several objects may interleave and would collide often.
  assign bank_meet = fill_request & drain_request & (drain_bank == fill_bank);

  function automatic logic [255:0] expand(input logic [31:0] bits);
    logic [255:0] bytes;
    bytes = '0;
    for (int i = 0; i < 32; i++)
      bytes[8 * i] = bits[i];
    return bytes;
  endfunction

  always_comb begin
    drain_issue = 1'b0;
    bptr_issue = 1'b0;
    wpush = drain_valid_q[2];
    order_pop = 1'b0;

    // Beat select
    // A back-pointer beat is valid only while its own entry is at the head, and a drain beat only while no
    // other kind can push, so the registered valids pick the beat and the order head is decoded only
    // between map and byte beats.
    if (bptr_high_valid_q)
      wpush_beat = {produced == 8'd127, 32'hFFFF_FFFF, dst_bp_q, bptr_low_q};
    else if (drain_valid_q[2])
      wpush_beat = {drain_last_q[2], 32'hFFFF_FFFF, drain_bank_q[2][1] ? stage_high_q : stage_low_q};
    else if (work_kind[1])
      wpush_beat = {produced == 8'd31, 32'hFFFF_FFFF, expand(map_row_q[32 * produced[2:0] +: 32])};
    else
      wpush_beat = {1'b1, 32'd1 << byte_work_slot, 256'd0};

    if (order_fill != 3'd0) begin
      case (work_kind)
        WORK_OBJECT: begin
          drain_issue = drain_request & ~(bank_meet & read_backlog_q);
          order_pop = drain_issue & (produced + 8'd1 == work_count);
        end
        WORK_BYTE: begin
          if (wfifo_fill < 3'd3 && inflight == 3'd0) begin
            wpush = 1'b1;
            order_pop = 1'b1;
          end
        end
        WORK_MAP: begin
          if (map_row_ready && wfifo_fill < 3'd3 && inflight == 3'd0) begin
            wpush = 1'b1;
            order_pop = (produced == 8'd31);
          end
        end
        default: begin
          if (bptr_high_valid_q) begin
            wpush = 1'b1;
            order_pop = (produced == 8'd127);
          end
          bptr_issue = (bptr_row_pair[7] == 1'b0) & (inflight == 3'd0) & (wfifo_fill + {1'b0, bptr_pairs} < 3'd3) & ~bptr_phase & ~bptr_low_valid_q & ~bptr_high_valid_q;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      produced <= '0;
      drain_valid_q <= '0;
      map_row_ready <= 1'b0;
      map_row_requested <= 1'b0;
      map_row_index <= '0;
      bptr_phase <= 1'b0;
      bptr_pairs <= '0;
      bptr_row_pair <= '0;
      bptr_low_valid_q <= 1'b0;
      bptr_high_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= {drain_valid_q[1:0], drain_issue};
      if (order_pop) begin
        produced <= '0;
        map_row_index <= '0;
        bptr_row_pair <= '0;
        map_row_ready <= 1'b0;
      end else if (drain_issue || (wpush && !drain_valid_q[2])) begin
        produced <= produced + 8'd1;
      end
      if (order_fill != 3'd0 && work_kind == WORK_MAP) begin
        if (!map_row_ready && !map_row_requested && !row_read_req)
          map_row_requested <= 1'b1;
        if (row_read_valid && map_row_requested) begin
          map_row_ready <= 1'b1;
          map_row_requested <= 1'b0;
        end
        if (wpush && produced[2:0] == 3'd7) begin
          map_row_ready <= 1'b0;
          map_row_index <= map_row_index + 2'd1;
        end
      end
      bptr_phase <= bptr_issue;
      if (bptr_issue)
        bptr_row_pair <= bptr_row_pair + 8'd1;
      bptr_low_valid_q <= 1'b0;
      bptr_high_valid_q <= 1'b0;
      if (dst_bp_capture_q && order_fill != 3'd0 && work_kind == WORK_BPTR) begin
        bptr_low_valid_q <= ~bptr_wait_high;
        bptr_high_valid_q <= bptr_wait_high;
      end
      bptr_pairs <= bptr_pairs + {1'b0, bptr_issue} - {1'b0, bptr_high_valid_q};
    end
    drain_bank_q[0] <= drain_bank;
    drain_bank_q[1] <= drain_bank_q[0];
    drain_bank_q[2] <= drain_bank_q[1];
    drain_last_q <= {drain_last_q[1:0], {1'b0, produced} + 8'd1 == {1'b0, work_count}};
    stage_low_q <= drain_bank_q[1][0] ? stage_rdata[1] : stage_rdata[0];
    stage_high_q <= drain_bank_q[1][0] ? stage_rdata[3] : stage_rdata[2];
    if (row_read_valid && map_row_requested)
      map_row_q <= row_read_data;
    if (bptr_low_valid_q)
      bptr_low_q <= dst_bp_q;
  end

  // The two rows of a back-pointer beat come back in consecutive captures.
  always_ff @(posedge clk) begin
    if (rst)
      bptr_wait_high <= 1'b0;
    else if (dst_bp_capture_q && order_fill != 3'd0 && work_kind == WORK_BPTR)
      bptr_wait_high <= ~bptr_wait_high;
  end

  assign row_read_req = map_row_requested & ~row_read_grant_seen;
  assign row_read_line = map_wb_line;
  assign row_read_row = map_row_index;

  always_ff @(posedge clk) begin
    if (rst)
      row_read_grant_seen <= 1'b0;
    else if (row_read_grant)
      row_read_grant_seen <= 1'b1;
    else if (row_read_valid)
      row_read_grant_seen <= 1'b0;
  end

  // STAGING PORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        stage_ce_q[b] <= 1'b0;
        stage_we_q[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        stage_ce_q[b] <= (fill & (fill_bank == 2'(b))) | (drain_issue & (drain_bank == 2'(b)));
        stage_we_q[b] <= fill & (fill_bank == 2'(b));
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (fill && fill_bank == 2'(b))
        stage_addr_q[b] <= {fill_stage, fill_beat[6:2]};
      else if (drain_issue && drain_bank == 2'(b))
        stage_addr_q[b] <= {work_stage, drain_beat[6:2]};
    end
    // Write data loads every cycle, because the macros take it only with the write enable set beside it.
    stage_wdata_q <= r_data;
  end

  // METADATA READ DATA
  logic [255:0] map_accumulate_q;
  logic [2:0]   map_beat_q;
  logic [1:0]   map_row_q_index;
  logic         map_write_pending;
  logic [7:0]   bptr_beat_q;
  logic         bptr_second;
  logic [127:0] bptr_high_hold;
  logic         meta_read_error;
  logic [31:0]  map_bits;
  logic [7:0]   meta_beats_left;

  always_comb begin
    for (int i = 0; i < 32; i++)
      map_bits[i] = |r_data[8 * i +: 8];
  end

  assign meta_take = (job == JOB_MAP_DATA) ? ~map_write_pending : (job == JOB_BPTR_DATA) ? ~bptr_second : 1'b1;
  assign row_write_req = map_write_pending;
  assign row_write_line = role_line;
  assign row_write_row = map_row_q_index;
  assign row_write_data = map_accumulate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_write_pending <= 1'b0;
      map_beat_q <= '0;
      map_row_q_index <= '0;
      bptr_second <= 1'b0;
      bptr_beat_q <= '0;
      meta_read_error <= 1'b0;
      meta_beats_left <= '0;
    end else begin
      if (row_write_grant)
        map_write_pending <= 1'b0;
      if (map_write_pending && row_write_grant)
        map_row_q_index <= map_row_q_index + 2'd1;
      if (meta_beat && meta_take) begin
        meta_beats_left <= meta_beats_left - 8'd1;
        if (r_resp != 2'd0 || r_last != (meta_beats_left == 8'd1))
          meta_read_error <= 1'b1;
        if (job == JOB_MAP_DATA) begin
          map_beat_q <= map_beat_q + 3'd1;
          if (map_beat_q == 3'd7)
            map_write_pending <= 1'b1;
        end
        if (job == JOB_BPTR_DATA)
          bptr_second <= 1'b1;
      end else if (bptr_second) begin
        bptr_second <= 1'b0;
        bptr_beat_q <= bptr_beat_q + 8'd1;
      end
      if (job == JOB_ALLOC) begin
        map_beat_q <= '0;
        map_row_q_index <= '0;
        bptr_beat_q <= '0;
        meta_read_error <= 1'b0;
      end
      if (m_axi_arvalid && m_axi_arready && m_axi_arid == META_ID)
        meta_beats_left <= m_axi_arlen + 8'd1;
    end
    // Word writes use constant selects. Yosys lowers a variable part-select to a read at a negative base, and
    // the simulator of the mutant bench truncates that base to 0, so every beat would land in word 0.
    if (meta_beat && meta_take && job == JOB_MAP_DATA)
      for (int w = 0; w < 8; w++)
        if (map_beat_q == 3'(w))
          map_accumulate_q[32 * w +: 32] <= map_bits;
    if (meta_beat && meta_take && job == JOB_BPTR_DATA)
      bptr_high_hold <= r_data[255:128];
  end

  // MAP COUNT
  logic         row_complete_q;
  logic [8:0]   count_limit;
  logic         row_count_valid;
  logic [8:0]   row_count;
  logic [10:0]  map_count;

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

  // Rows are 256 slots, so the limit compares only the row index with job_slots[10:8]. The limit is registered
  // a cycle ahead of the count. That is safe because the row index is set before the row's first beat is taken
  // and holds until the row's write is granted, after the count.
  always_ff @(posedge clk)
    count_limit <= (job_slots[10:8] > {1'b0, map_row_q_index}) ? 9'd256
                   : (job_slots[10:8] == {1'b0, map_row_q_index}) ? {1'b0, job_slots[7:0]} : 9'd0;

  slc_popcount #(
    .WIDTH (256)
  ) u_count (
    .clk       (clk),
    .in_valid  (row_complete_q),
    .in_bits   (map_accumulate_q & below(count_limit)),
    .out_valid (row_count_valid),
    .out_count (row_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      row_complete_q <= 1'b0;
      map_count <= '0;
    end else begin
      row_complete_q <= meta_beat & meta_take & (job == JOB_MAP_DATA) & (map_beat_q == 3'd7);
      if (job == JOB_ALLOC)
        map_count <= '0;
      else if (row_count_valid)
        map_count <= map_count + {2'd0, row_count};
    end
  end

  // BACK-POINTER PORTS
  logic       cand_src_read;
  logic       cand_dst_read;
  logic       cand_dst_write;
  logic       cand_write_q;
  logic [127:0] bptr_entry;

  always_comb begin
    bptr_entry = dst_bp_q;
    for (int w = 0; w < 4; w++)
      if (cand_dst[1:0] == 2'(w))
        bptr_entry[32 * w +: 32] = {10'd0, cand_handle_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_bp_ce_q <= 1'b0;
      src_bp_we_q <= 1'b0;
      dst_bp_ce_q <= 1'b0;
      dst_bp_we_q <= 1'b0;
    end else begin
      src_bp_ce_q <= (meta_beat & meta_take & (job == JOB_BPTR_DATA) & ~role) | (bptr_second & ~role) | cand_src_read;
      src_bp_we_q <= (meta_beat & meta_take & (job == JOB_BPTR_DATA) & ~role) | (bptr_second & ~role);
      dst_bp_ce_q <= (meta_beat & meta_take & (job == JOB_BPTR_DATA) & role) | (bptr_second & role) | cand_dst_read | cand_dst_write | bptr_issue | bptr_phase;
      dst_bp_we_q <= (meta_beat & meta_take & (job == JOB_BPTR_DATA) & role) | (bptr_second & role) | cand_dst_write;
    end
    if (meta_beat && meta_take && job == JOB_BPTR_DATA) begin
      src_bp_addr_q <= {bptr_beat_q[6:0], 1'b0};
      dst_bp_addr_q <= {bptr_beat_q[6:0], 1'b0};
    end else if (bptr_second) begin
      src_bp_addr_q <= {bptr_beat_q[6:0], 1'b1};
      dst_bp_addr_q <= {bptr_beat_q[6:0], 1'b1};
    end else begin
      if (cand_src_read)
        src_bp_addr_q <= cand_slot[9:2];
      if (cand_dst_read || cand_dst_write)
        dst_bp_addr_q <= cand_dst[9:2];
      if (bptr_issue)
        dst_bp_addr_q <= {bptr_row_pair[6:0], 1'b0};
      if (bptr_phase)
        dst_bp_addr_q <= {bptr_row_pair[6:0] - 7'd1, 1'b1};
    end
  end

  // The write data loads every cycle, because each macro takes it only with the write enable registered beside
  // it. The three writers (low half of a loaded beat, held high half, candidate entry) never meet, so registered
  // flags select between them and the job and candidate states drive no wide enable.
  always_ff @(posedge clk) begin
    if (bptr_second) begin
      src_bp_wdata_q <= bptr_high_hold;
      dst_bp_wdata_q <= bptr_high_hold;
    end else if (cand_dst_write) begin
      src_bp_wdata_q <= r_data[127:0];
      dst_bp_wdata_q <= bptr_entry;
    end else begin
      src_bp_wdata_q <= r_data[127:0];
      dst_bp_wdata_q <= r_data[127:0];
    end
  end

  // COMMIT ORDER
  // MOVE and return requests leave in insertion order, so MOVEs follow the source scan.
  // Object writes start in the same order to keep the oldest move from waiting behind a younger one.
  logic       move_pick_found;
  logic       return_pick_found;
  logic [2:0] commit_order [8];
  logic [2:0] order_first;
  logic [2:0] order_last;
  logic [3:0] order_count;
  logic [2:0] oldest;
  logic [2:0] write_cursor;
  logic [2:0] writer;
  logic       writer_waiting;
  logic       writer_done;
  logic [3:0] write_pending;

  assign oldest = commit_order[order_first];
  assign move_pick_found = (order_count != 4'd0) & (slot_state[oldest] == SLOT_MOVE) & ~slot_aborted[oldest];
  assign return_pick_found = (order_count != 4'd0) & (slot_state[oldest] == SLOT_RETURN);
  assign writer = commit_order[write_cursor];
  assign writer_waiting = (write_pending != 4'd0);
  assign writer_done = writer_waiting & (slot_state[writer] != SLOT_READ) & (slot_state[writer] != SLOT_CHECK)
                       & ~((slot_state[writer] == SLOT_WRITE) & (slot_writes[writer] != 2'd0) & ~slot_aborted[writer]);

  // The requests to the rewriter leave from registers, so that its serial arbitration starts at a flop. A request
  // is dropped for the cycle after each grant, because the order pointer moves only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      move_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      move_valid <= move_pick_found & ~move_grant & ~ret_grant;
      ret_valid <= return_pick_found & ~move_grant & ~ret_grant;
    end
    move_stage <= oldest;
    ret_stage <= oldest;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_first <= '0;
      order_last <= '0;
      write_cursor <= '0;
      write_pending <= '0;
      order_count <= '0;
    end else begin
      if (cand == CAND_INSERT && ins_done && ins_ok)
        order_last <= order_last + 3'd1;
      if (move_grant || ret_grant)
        order_first <= order_first + 3'd1;
      if (writer_done)
        write_cursor <= write_cursor + 3'd1;
      write_pending <= write_pending + {3'd0, cand == CAND_INSERT && ins_done && ins_ok} - {3'd0, writer_done};
      order_count <= order_count + {3'd0, cand == CAND_INSERT && ins_done && ins_ok} - {3'd0, move_grant | ret_grant};
    end
    if (cand == CAND_INSERT && ins_done && ins_ok)
      commit_order[order_last] <= cand_stage_q;
  end

  // ADDRESS CHANNELS
  logic        ar_meta_req;
  logic [39:0] ar_meta_addr;
  logic [7:0]  ar_meta_len;
  logic        ar_object_req;
  logic [2:0]  ar_stage;
  logic        ar_load;
  logic        ar_meta_pick;
  logic        ar_object_pick;
  logic        ar_pick;

  always_comb begin
    ar_object_req = 1'b0;
    ar_stage = '0;
    for (int j = 7; j >= 0; j--) begin
      if (slot_state[j] == SLOT_READ && slot_reads[j] != 2'd0) begin
        ar_object_req = 1'b1;
        ar_stage = 3'(j);
      end
    end
  end

  assign ar_load = ~m_axi_arvalid | m_axi_arready;
  assign ar_pick = ar_load & (ar_meta_req | ar_object_req);
  assign ar_meta_pick = ar_load & ar_meta_req;
  assign ar_object_pick = ar_load & ~ar_meta_req & ar_object_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      m_axi_arvalid <= ar_meta_req | ar_object_req;
    end
    if (ar_pick) begin
      if (ar_meta_req) begin
        m_axi_arid <= META_ID;
        m_axi_araddr <= ar_meta_addr;
        m_axi_arlen <= ar_meta_len;
      end else begin
        m_axi_arid <= {1'b0, ar_stage};
        m_axi_araddr <= {slab_base, src_slab, slot_read_offset[ar_stage], 5'd0};
        m_axi_arlen <= slot_read_len[ar_stage];
      end
    end
  end

  logic        aw_meta_req;
  logic        aw_byte_req;
  logic        aw_object_req;
  logic [2:0]  aw_stage;
  logic        aw_load;
  logic        aw_room;
  logic        aw_meta_go;
  logic        aw_byte_go;
  logic        meta_room;
  logic        aw_meta_pick;
  logic        aw_byte_pick;
  logic        aw_object_pick;
  logic [39:0] aw_meta_addr;
  logic [7:0]  aw_meta_len;
  logic [1:0]  aw_meta_kind;

  always_comb begin
    aw_stage = writer;
    aw_object_req = writer_waiting & (slot_state[writer] == SLOT_WRITE) & (slot_writes[writer] != 2'd0) & ~slot_aborted[writer];
  end

  assign aw_byte_req = (byte_tail != byte_head);
  assign aw_load = ~m_axi_awvalid | m_axi_awready;
  assign aw_room = (order_fill < 3'd3);
  assign aw_meta_go = aw_meta_req & meta_room;
  assign aw_byte_go = aw_byte_req & meta_room;
  assign aw_meta_pick = aw_load & aw_room & aw_meta_go;
  assign aw_byte_pick = aw_load & aw_room & ~aw_meta_go & aw_byte_go;
  assign aw_object_pick = aw_load & aw_room & ~aw_meta_go & ~aw_byte_go & aw_object_req;

  always_comb begin
    order_push = aw_load & aw_room & (aw_meta_go | aw_byte_go | aw_object_req);
    if (aw_meta_go)
      order_entry = {aw_meta_kind, 3'd0, 7'd0, aw_meta_len + 8'd1};
    else if (aw_byte_go)
      order_entry = {WORK_BYTE, 1'b0, byte_head, 7'd0, 8'd1};
    else
      order_entry = {WORK_OBJECT, aw_stage, slot_write_start[aw_stage], slot_write_beats[aw_stage]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      m_axi_awvalid <= aw_meta_pick | aw_byte_pick | aw_object_pick;
    end
    if (order_push) begin
      if (aw_meta_go) begin
        m_axi_awid <= META_ID;
        m_axi_awaddr <= aw_meta_addr;
        m_axi_awlen <= aw_meta_len;
      end else if (aw_byte_go) begin
        m_axi_awid <= META_ID;
        m_axi_awaddr <= {map_base, byte_queue_slab[byte_head], byte_queue_slot[byte_head]};
        m_axi_awlen <= 8'd0;
      end else begin
        m_axi_awid <= {1'b0, aw_stage};
        m_axi_awaddr <= {slab_base, dst_slab, slot_dst_offset[aw_stage], 5'd0};
        m_axi_awlen <= slot_write_len[aw_stage];
      end
    end
  end

  // BYTE WRITES OF FREES
  logic byte_accept;
  logic byte_retire;

  assign byte_accept = byte_valid & ~byte_ready & (byte_fill < 3'd3);
  assign byte_retire = order_pop & (work_kind == WORK_BYTE);

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_ready <= 1'b0;
      byte_fill <= '0;
      byte_head <= '0;
      byte_tail <= '0;
    end else begin
      byte_ready <= byte_accept;
      if (byte_accept)
        byte_tail <= byte_tail + 2'd1;
      if (aw_byte_pick)
        byte_head <= byte_head + 2'd1;
      byte_fill <= byte_fill + {2'd0, byte_accept} - {2'd0, byte_retire};
    end
    if (byte_accept) begin
      byte_queue_slab[byte_tail] <= byte_slab;
      byte_queue_slot[byte_tail] <= byte_slot;
    end
  end

  // METADATA WRITE COUNTS
  // A byte write counts from the cycle its FREE puts it in the window's byte register, which is the
  // cycle its count update leaves, and a write-back counts as it is sent, so the AW arbiter can send a
  // write counted later ahead of bytes still queued. meta_done therefore steps through snapshots of
  // meta_issued: a snapshot ends once the bytes that were waiting at its start have been sent and
  // every ID 8 write sent up to then has its response. Responses of one ID return in AW order.
  // At most 256 ID 8 writes are in flight, so meta_done lags meta_issued by fewer than 600 counts and
  // steps by no more, and a gate that tests the sign of meta_done minus its mark in 12 bits is exact.
  logic       byte_held;
  logic       byte_new;
  logic       meta_sent_q;
  logic       byte_sent_q;
  logic [2:0] bytes_waiting;
  logic [11:0] meta_sent;
  logic [11:0] meta_sent_next;
  logic [11:0] meta_answered;
  logic [11:0] snap_issued;
  logic [2:0]  snap_bytes;
  logic [11:0] snap_sent;
  logic        snap_done;
  logic        meta_answer;
  logic [8:0]  meta_flight;

  assign byte_new = byte_valid & ~byte_held;
  assign meta_sent_next = meta_sent + {11'd0, meta_sent_q};
  assign meta_answer = bin_valid_q & (bin_id_q == META_ID);
  assign meta_room = ~meta_flight[8];
  assign snap_done = (snap_bytes == 3'd0) & (meta_answered == snap_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_held <= 1'b0;
      meta_sent_q <= 1'b0;
      byte_sent_q <= 1'b0;
      bytes_waiting <= '0;
      meta_sent <= '0;
      meta_answered <= '0;
      meta_issued <= '0;
      meta_done <= '0;
      snap_issued <= '0;
      snap_bytes <= '0;
      snap_sent <= '0;
      meta_flight <= '0;
    end else begin
      byte_held <= byte_valid & ~byte_ready;
      meta_sent_q <= aw_meta_pick | aw_byte_pick;
      byte_sent_q <= aw_byte_pick;
      bytes_waiting <= bytes_waiting + {2'd0, byte_new} - {2'd0, byte_sent_q};
      meta_sent <= meta_sent_next;
      meta_issued <= meta_issued + {11'd0, byte_new} + {11'd0, aw_meta_pick};
      if (meta_answer)
        meta_answered <= meta_answered + 12'd1;
      meta_flight <= meta_flight + {8'd0, aw_meta_pick | aw_byte_pick} - {8'd0, meta_answer};

      // Sends and responses are compared for equality, since no response precedes its send.
      if (snap_done) begin
        meta_done <= snap_issued;
        snap_issued <= meta_issued;
        snap_bytes <= bytes_waiting - {2'd0, byte_sent_q};
        snap_sent <= meta_sent_next;
      end else if (snap_bytes != 3'd0) begin
        snap_bytes <= snap_bytes - {2'd0, byte_sent_q};
        snap_sent <= meta_sent_next;
      end
    end
  end

  // SLOT STATE
  logic        slot_error_event;
  logic [5:0]  slot_error_cause;
  logic [9:0]  slot_error_slot;


  assign ret_slab = dst_slab;
  assign ret_slot = slot_dst[ret_stage];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 8; j++) begin
        slot_state[j] <= SLOT_IDLE;
        slot_aborted[j] <= 1'b0;
        slot_error[j] <= 1'b0;
      end
      slot_error_event <= 1'b0;
    end else begin
      slot_error_event <= 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (abort_valid && abort_stage == 3'(j))
          slot_aborted[j] <= 1'b1;
        case (slot_state[j])
          SLOT_IDLE: begin
            if (ins_done && ins_ok && cand == CAND_INSERT && cand_stage == 3'(j)) begin
              slot_state[j] <= SLOT_READ;
              slot_src[j] <= cand_slot;
              slot_dst[j] <= cand_dst;
              // Both bursts are set up here, because job_size holds for the whole job. A split read goes
              // on at the next 4 KB line.
              slot_read_offset[j] <= src_product;
              slot_read_len[j] <= first_beats(src_product[6:0], job_size) - 8'd1;
              slot_second_len[j] <= job_size - first_beats(src_product[6:0], job_size) - 8'd1;
              slot_dst_offset[j] <= dst_product;
              slot_beats[j] <= '0;
              slot_reads[j] <= (first_beats(src_product[6:0], job_size) == job_size) ? 2'd1 : 2'd2;
              slot_burst_end[j] <= 7'(first_beats(src_product[6:0], job_size) - 8'd1);
              slot_aborted[j] <= 1'b0;
              slot_error[j] <= 1'b0;
            end
          end
          SLOT_READ: begin
            if (ar_object_pick && ar_stage == 3'(j)) begin
              slot_reads[j] <= slot_reads[j] - 2'd1;
              slot_read_offset[j] <= {slot_read_offset[j][14:7] + 8'd1, 7'd0};
              slot_read_len[j] <= slot_second_len[j];
            end
            if (fill && fill_stage == 3'(j)) begin
              slot_beats[j] <= slot_beats[j] + 7'd1;
              if (r_resp != 2'd0 || r_last != fill_burst_end)
                slot_error[j] <= 1'b1;
              if (fill_last)
                slot_state[j] <= SLOT_CHECK;
            end
          end
          SLOT_CHECK: begin
            if (crc_valid && crc_slot == 3'(j)) begin
              if (!crc_match || slot_error[j] || slot_aborted[j] || (abort_valid && abort_stage == 3'(j))) begin
                slot_state[j] <= SLOT_RETURN;
                if (!crc_match || slot_error[j]) begin
                  slot_error_event <= 1'b1;
                  slot_error_cause <= {4'd0, slot_error[j], ~slot_error[j]};
                  slot_error_slot <= slot_src[j];
                end
              end else begin
                slot_state[j] <= SLOT_WRITE;
                slot_writes[j] <= (first_beats(slot_dst_offset[j][6:0], job_size) == job_size) ? 2'd1 : 2'd2;
                slot_write_len[j] <= first_beats(slot_dst_offset[j][6:0], job_size) - 8'd1;
                slot_write_beats[j] <= first_beats(slot_dst_offset[j][6:0], job_size);
                slot_write_start[j] <= '0;
                slot_responses[j] <= '0;
              end
            end
          end
          SLOT_WRITE: begin
            // The second burst is set up as the first one leaves, so the AW registers take ready values.
            if (aw_object_pick && aw_stage == 3'(j)) begin
              slot_writes[j] <= slot_writes[j] - 2'd1;
              slot_dst_offset[j] <= {slot_dst_offset[j][14:7] + 8'd1, 7'd0};
              slot_write_len[j] <= job_size - first_beats(slot_dst_offset[j][6:0], job_size) - 8'd1;
              slot_write_beats[j] <= job_size - first_beats(slot_dst_offset[j][6:0], job_size);
              slot_write_start[j] <= 7'(first_beats(slot_dst_offset[j][6:0], job_size));
            end
            if (bin_valid_q && bin_id_q == {1'b0, 3'(j)} && bin_error_q)
              slot_error[j] <= 1'b1;
            slot_responses[j] <= slot_responses[j] + {1'b0, aw_object_pick && aw_stage == 3'(j)}
                                 - {1'b0, bin_valid_q && bin_id_q == {1'b0, 3'(j)}};
            if ((slot_writes[j] == 2'd0 || slot_aborted[j]) && slot_responses[j] == 2'd0 && !(aw_object_pick && aw_stage == 3'(j))) begin
              if (slot_error[j]) begin
                slot_state[j] <= SLOT_RETURN;
                slot_error_event <= 1'b1;
                slot_error_cause <= 6'b000100;
                slot_error_slot <= slot_src[j];
              end else if (slot_aborted[j]) begin
                slot_state[j] <= SLOT_RETURN;
              end else begin
                slot_state[j] <= SLOT_MOVE;
              end
            end
          end
          SLOT_MOVE: begin
            if (move_grant && oldest == 3'(j))
              slot_state[j] <= SLOT_IDLE;
            else if (slot_aborted[j])
              slot_state[j] <= SLOT_RETURN;
          end
          SLOT_RETURN: begin
            if (ret_grant && oldest == 3'(j))
              slot_state[j] <= SLOT_IDLE;
          end
          default: begin
            slot_state[j] <= SLOT_IDLE;
          end
        endcase
      end
    end
  end

  // CANDIDATES

  assign scan_req = (cand == CAND_SCAN);
  assign scan_line = src_line;
  assign scan_from = scan_pointer;
  assign reserve_req = (cand == CAND_RESERVE);
  assign reserve_line = dst_line;
  assign cand_valid = (cand == CAND_INSERT);
  assign cand_handle = cand_handle_q;
  assign cand_src_slot = cand_slot;
  assign cand_dst_slab = dst_slab;
  assign cand_dst_slot = cand_dst;
  assign cand_stage = cand_stage_q;
  assign cand_src_read = (cand == CAND_HANDLE);
  assign cand_dst_read = (cand == CAND_BPTR_READ);
  assign cand_dst_write = cand_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand <= CAND_IDLE;
      cand_write_q <= 1'b0;
      dst_pending <= '0;
      scan_end <= 1'b0;
      dst_full <= 1'b0;
    end else begin
      cand_write_q <= (cand == CAND_BPTR_WAIT) && (cand_wait == 3'd1);
      case (cand)
        CAND_IDLE: begin
          if (job == JOB_RUN && dst_active && !dst_full && !dst_emptied && !scan_end && !src_emptied && stage_available) begin
            if ({1'b0, scan_pointer} >= job_slots || src_remaining == 11'd0) begin
              scan_end <= 1'b1;
            end else begin
              cand_stage_q <= free_stage;
              cand <= CAND_SCAN;
            end
          end
        end
        CAND_SCAN: begin
          if (scan_grant)
            cand <= CAND_SCAN_WAIT;
        end
        CAND_SCAN_WAIT: begin
          if (scan_done) begin
            if (scan_found) begin
              cand_slot <= scan_slot;
              cand <= CAND_HANDLE;
            end else begin
              scan_end <= 1'b1;
              cand <= CAND_IDLE;
            end
          end
        end
        CAND_HANDLE: begin
          cand_wait <= '0;
          cand <= CAND_HANDLE_WAIT;
        end
        CAND_HANDLE_WAIT: begin
          cand_wait <= cand_wait + 3'd1;
          // An emptied destination takes no more reservations, so its count stays at zero.
          if (cand_wait == 3'd2) begin
            cand_handle_q <= src_bp_q[32 * cand_slot[1:0] +: 22];
            if (dst_emptied || src_emptied || (emptied_valid && (emptied_slab == dst_slab || emptied_slab == src_slab)))
              cand <= CAND_IDLE;
            else
              cand <= CAND_RESERVE;
          end
        end
        CAND_RESERVE: begin
          if (reserve_done) begin
            if (reserve_found) begin
              cand_dst <= reserve_slot;
              multiply_step <= '0;
              src_product <= '0;
              dst_product <= '0;
              cand <= CAND_MULTIPLY;
            end else begin
              dst_full <= 1'b1;
              cand <= CAND_IDLE;
            end
          end
        end
        CAND_MULTIPLY: begin
          multiply_step <= multiply_step + 4'd1;
          if (job_size[multiply_step[2:0]]) begin
            src_product <= src_product + ({5'd0, cand_slot} << multiply_step[2:0]);
            dst_product <= dst_product + ({5'd0, cand_dst} << multiply_step[2:0]);
          end
          if (multiply_step == 4'd7)
            cand <= CAND_BPTR_READ;
        end
        CAND_BPTR_READ: begin
          cand_wait <= '0;
          cand <= CAND_BPTR_WAIT;
        end
        CAND_BPTR_WAIT: begin
          cand_wait <= cand_wait + 3'd1;
          if (cand_wait == 3'd1)
            cand <= CAND_BPTR_WRITE;
        end
        CAND_BPTR_WRITE: begin
          cand <= CAND_INSERT;
        end
        CAND_INSERT: begin
          if (ins_done) begin
            if (ins_ok) begin
              scan_pointer <= cand_slot + 10'd1;
              if ({1'b0, cand_slot} + 11'd1 >= job_slots)
                scan_end <= 1'b1;
            end else begin
              scan_pointer <= cand_slot;
            end
            cand <= CAND_IDLE;
          end
        end
        default: begin
          cand <= CAND_IDLE;
        end
      endcase

      if (job == JOB_COUNT && count_valid && !role)
        src_remaining <= map_count;
      else if ((cand == CAND_INSERT && ins_done && ins_ok) || (source_free && source_free_slot >= scan_pointer && src_remaining != 11'd0))
        src_remaining <= src_remaining - 11'd1;

      dst_pending <= dst_pending + {3'd0, (cand == CAND_RESERVE) & reserve_done & reserve_found}
                     - {3'd0, (cand == CAND_INSERT) & ins_done & ~ins_ok}
                     - {3'd0, move_grant} - {3'd0, ret_grant};

      if (job == JOB_IDLE && job_start) begin
        scan_end <= 1'b0;
        dst_full <= 1'b0;
        scan_pointer <= '0;
      end
      if (job == JOB_DEST_WAIT && dest_ack)
        dst_full <= 1'b0;
    end
  end

  // JOB SEQUENCE
  logic        meta_outstanding;
  logic        map_error_event;
  logic [12:0] map_error_slab;
  logic        wb_marked;
  logic [1:0]  line_held;
  logic        close_drop;

  assign alloc_req = (job == JOB_ALLOC);
  assign alloc_slab = role_slab;
  assign dest_req = (job == JOB_DEST_WAIT);
  assign job_valid = (job == JOB_CLOSE_OP) | (job == JOB_QUERY);
  assign job_query = (job == JOB_QUERY);
  assign job_drop = close_drop;
  assign job_slab = role_slab;

  // The line pulses are registered, so the line they refer to is registered with them.
  always_ff @(posedge clk)
    line_select <= role_line;

  always_comb begin
    ar_meta_req = 1'b0;
    ar_meta_addr = {map_base, role_slab, 10'd0};
    ar_meta_len = 8'd31;
    aw_meta_req = 1'b0;
    aw_meta_addr = {map_base, role_slab, 10'd0};
    aw_meta_len = 8'd31;
    aw_meta_kind = WORK_MAP;
    case (job)
      JOB_MAP_READ: begin
        ar_meta_req = 1'b1;
      end
      JOB_BPTR_READ: begin
        ar_meta_req = 1'b1;
        ar_meta_addr = {bptr_base, role_slab, 12'd0};
        ar_meta_len = 8'd127;
      end
      JOB_WB_MAP: begin
        aw_meta_req = 1'b1;
      end
      JOB_WB_BPTR: begin
        aw_meta_req = 1'b1;
        aw_meta_addr = {bptr_base, role_slab, 12'd0};
        aw_meta_len = 8'd127;
        aw_meta_kind = WORK_BPTR;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job <= JOB_IDLE;
      src_active <= 1'b0;
      dst_active <= 1'b0;
      src_emptied <= 1'b0;
      dst_emptied <= 1'b0;
      src_failed <= 1'b0;
      dst_failed <= 1'b0;
      meta_outstanding <= 1'b0;
      map_error_event <= 1'b0;
      line_held <= '0;
      job_done <= 1'b0;
      line_loaded <= 1'b0;
      line_writeback <= 1'b0;
      line_release <= 1'b0;
    end else begin
      job_done <= 1'b0;
      map_error_event <= 1'b0;
      line_loaded <= 1'b0;
      line_writeback <= 1'b0;
      line_release <= 1'b0;

      if (ar_meta_pick)
        meta_outstanding <= 1'b1;
      else if (meta_beat && meta_take && meta_beats_left == 8'd1)
        meta_outstanding <= 1'b0;

      if (emptied_valid) begin
        if (src_active && emptied_slab == src_slab)
          src_emptied <= 1'b1;
        if (dst_active && emptied_slab == dst_slab && dst_pending == 4'd0 && cand != CAND_RESERVE)
          dst_emptied <= 1'b1;
      end

      case (job)
        JOB_IDLE: begin
          if (job_start) begin
            src_slab <= start_src;
            dst_slab <= start_dst;
            src_active <= 1'b1;
            dst_active <= start_dst_valid;
            line_held <= '0;
            src_emptied <= 1'b0;
            dst_emptied <= 1'b0;
            src_failed <= 1'b0;
            dst_failed <= 1'b0;
            finishing <= ~start_dst_valid;
            role <= 1'b0;
            job <= start_dst_valid ? JOB_ALLOC : JOB_CLOSE;
          end
        end

        JOB_ALLOC: begin
          if (alloc_done) begin
            if (role)
              dst_line <= alloc_line;
            else
              src_line <= alloc_line;
            line_held[role] <= 1'b1;
            load_mark <= meta_issued;
            job <= JOB_LOAD_WAIT;
          end
        end

        // Map writes of earlier frees must land before the map is read back.
        JOB_LOAD_WAIT: begin
          if (load_gap < 12'd2048)
            job <= JOB_MAP_READ;
        end

        JOB_MAP_READ: begin
          if (ar_meta_pick)
            job <= JOB_MAP_DATA;
        end

        JOB_MAP_DATA: begin
          if (!meta_outstanding && !map_write_pending)
            job <= JOB_BPTR_READ;
        end

        JOB_BPTR_READ: begin
          if (ar_meta_pick)
            job <= JOB_BPTR_DATA;
        end

        JOB_BPTR_DATA: begin
          if (!meta_outstanding && !bptr_second)
            job <= JOB_LOADED;
        end

        JOB_LOADED: begin
          if (meta_read_error) begin
            line_release <= 1'b1;
            line_held[role] <= 1'b0;
            if (role)
              dst_failed <= 1'b1;
            else
              src_failed <= 1'b1;
            finishing <= 1'b1;
            role <= 1'b1;
            job <= JOB_DRAIN;
          end else begin
            job <= JOB_QUERY;
          end
        end

        JOB_QUERY: begin
          if (job_ready)
            job <= JOB_COUNT;
        end

        // A map that disagrees with the record ends the job before any move of this pair.
        JOB_COUNT: begin
          if (count_valid) begin
            if (count_value != map_count) begin
              map_error_event <= 1'b1;
              map_error_slab <= role_slab;
              line_release <= 1'b1;
              line_held[role] <= 1'b0;
              if (role)
                dst_failed <= 1'b1;
              else
                src_failed <= 1'b1;
              finishing <= 1'b1;
              role <= 1'b1;
              job <= JOB_DRAIN;
            end else begin
              line_loaded <= 1'b1;
              if (!role) begin
                role <= 1'b1;
                job <= JOB_ALLOC;
              end else begin
                job <= JOB_RUN;
              end
            end
          end
        end

        JOB_RUN: begin
          if (cand == CAND_IDLE) begin
            if (dst_full || dst_emptied) begin
              role <= 1'b1;
              job <= JOB_DRAIN;
            end else if (scan_end || src_emptied) begin
              finishing <= 1'b1;
              role <= 1'b1;
              job <= JOB_DRAIN;
            end
          end
        end

        // A slot goes idle as its MOVE is issued, so the job also waits until the rewriter has seen every MOVE
        // accepted and queued its source CLEAR.
        JOB_DRAIN: begin
          if (slots_quiet && !moves_open && cand == CAND_IDLE) begin
            if (role && !dst_active)
              role <= 1'b0;
            else
              job <= JOB_CLOSE;
          end
        end

        JOB_CLOSE: begin
          wb_marked <= 1'b0;
          close_drop <= role_emptied;
          if (!line_held[role] || role_emptied || role_failed) begin
            if (line_held[role])
              line_release <= 1'b1;
            line_held[role] <= 1'b0;
            job <= JOB_CLOSE_OP;
          end else if (!alloc_block) begin
            line_writeback <= 1'b1;
            map_wb_line <= role_line;
            job <= JOB_WB_MAP;
          end
        end

        JOB_WB_MAP: begin
          if (aw_meta_pick)
            job <= role ? JOB_WB_BPTR : JOB_WB_WAIT;
        end

        JOB_WB_BPTR: begin
          if (aw_meta_pick)
            job <= JOB_WB_WAIT;
        end

        JOB_WB_WAIT: begin
          wb_marked <= 1'b1;
          if (!wb_marked) begin
            load_mark <= meta_issued;
          end else if (load_gap < 12'd2048) begin
            line_release <= 1'b1;
            line_held[role] <= 1'b0;
            job <= JOB_CLOSE_OP;
          end
        end

        JOB_CLOSE_OP: begin
          if (job_ready) begin
            if (role) begin
              dst_active <= 1'b0;
              if (finishing || scan_end || src_emptied || src_failed) begin
                role <= 1'b0;
                job <= src_active ? JOB_CLOSE : JOB_FINISH;
              end else begin
                job <= JOB_DEST_WAIT;
              end
            end else begin
              src_active <= 1'b0;
              job <= JOB_FINISH;
            end
          end
        end

        JOB_DEST_WAIT: begin
          if (dest_ack) begin
            if (dest_found) begin
              dst_slab <= dest_slab;
              dst_active <= 1'b1;
              dst_emptied <= 1'b0;
              dst_failed <= 1'b0;
              role <= 1'b1;
              job <= JOB_ALLOC;
            end else begin
              finishing <= 1'b1;
              role <= 1'b0;
              job <= JOB_CLOSE;
            end
          end
        end

        JOB_FINISH: begin
          src_active <= 1'b0;
          job_done <= 1'b1;
          job <= JOB_IDLE;
        end

        default: begin
          job <= JOB_IDLE;
        end
      endcase
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      ev_object_error <= 1'b0;
    end else begin
      err_valid <= slot_error_event | map_error_event | (bin_valid_q & (bin_id_q == META_ID) & bin_error_q) | (job == JOB_LOADED & meta_read_error);
      ev_object_error <= slot_error_event;
    end
    err_where <= slot_error_event | map_error_event;
    err_cause <= (slot_error_event ? slot_error_cause : 6'd0)
                 | {map_error_event, 1'b0, bin_valid_q & (bin_id_q == META_ID) & bin_error_q, 1'b0, (job == JOB_LOADED) & meta_read_error, 1'b0};
    err_slab <= slot_error_event ? src_slab : map_error_slab;
    err_slot <= slot_error_event ? slot_error_slot : 10'd0;
  end

endmodule
