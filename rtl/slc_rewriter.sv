// Handle rewriter: demand and commit links, free queue and pending-move table.
module slc_rewriter #(
  parameter int PMT_ENTRIES = 16
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_mode,

  input  logic                         free_valid,
  input  logic [63:0]                  free_data,
  output logic                         free_ready,

  output logic                         commit_valid,
  output logic [63:0]                  commit_data,
  input  logic                         commit_ready,

  input  logic                         init_done,
  input  logic [15:0]                  drain_cycles,
  input  logic [87:0]                  class_slots,

  input  logic                         src_valid,
  input  logic [12:0]                  src_slab,

  input  logic                         scan_req,
  input  logic [3:0]                   scan_line,
  input  logic [9:0]                   scan_from,
  output logic                         scan_grant,

  input  logic                         cand_valid,
  input  logic [21:0]                  cand_handle,
  input  logic [9:0]                   cand_src_slot,
  input  logic [12:0]                  cand_dst_slab,
  input  logic [9:0]                   cand_dst_slot,
  input  logic [2:0]                   cand_stage,
  output logic                         ins_done,
  output logic                         ins_ok,

  input  logic                         move_valid,
  input  logic [2:0]                   move_stage,
  output logic                         move_grant,

  input  logic                         ret_valid,
  input  logic [2:0]                   ret_stage,
  input  logic [12:0]                  ret_slab,
  input  logic [9:0]                   ret_slot,
  output logic                         ret_grant,

  output logic                         source_free,
  output logic [9:0]                   source_free_slot,

  output logic                         abort_valid,
  output logic [2:0]                   abort_stage,
  output logic                         moves_open,

  input  logic                         release_valid,
  input  logic [12:0]                  release_slab,
  output logic                         release_grant,

  output logic [12:0]                  query_match_slab,
  output logic [12:0]                  query_decide_slab,
  input  logic                         query_match_held,
  input  logic                         query_decide_held,
  input  logic [12:0]                  alloc_slab,
  output logic                         alloc_block,

  output logic                         op_valid,
  output logic [1:0]                   op_kind,
  output logic [12:0]                  op_slab,
  output logic [9:0]                   op_slot,
  output logic [2:0]                   op_class,
  output logic [10:0]                  op_occ,
  input  logic                         op_ready,

  output logic                         ev_move,
  output logic                         ev_free_ack,
  output logic                         ev_cancel,
  output logic                         ev_retarget,
  output logic                         ev_release,
  output logic                         ev_reserved,
  output logic                         ev_close
);

  localparam int EW = $clog2(PMT_ENTRIES);
  localparam int COPIES = (PMT_ENTRIES + 7) / 8;

  localparam logic [3:0] MSG_FREE = 4'd1;
  localparam logic [3:0] MSG_CLOSE = 4'd2;
  localparam logic [3:0] MSG_MOVE = 4'd1;
  localparam logic [3:0] MSG_FREE_ACK = 4'd2;
  localparam logic [3:0] MSG_RELEASE = 4'd3;

  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_SCAN = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_MOVING = 3'd1;
  localparam logic [2:0] ENTRY_SENT = 3'd2;
  localparam logic [2:0] ENTRY_DRAINING = 3'd3;
  localparam logic [2:0] ENTRY_ZOMBIE = 3'd4;

  // DEMAND PORT
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        free_ready_q;
  logic [9:0]  accepted_count;

  // After each acceptance ready drops for one cycle, which leaves every second cycle of the
  // single-port queue to a read and keeps a sustained stream at one message per two cycles.
  assign free_ready = free_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      accepted_count <= '0;
    end else begin
      in_valid_q <= free_valid & free_ready_q;
      if (in_valid_q)
        accepted_count <= accepted_count + 10'd1;
    end
    if (free_valid & free_ready_q)
      in_data_q <= free_data;
  end

  // FREE QUEUE
  logic        queue_ce_q;
  logic        queue_we_q;
  logic [7:0]  queue_addr_q;
  logic [63:0] queue_wdata_q;
  logic [63:0] queue_rdata;
  logic        read_pending_q;
  logic        landed_valid_q;
  logic [63:0] landed_q;
  logic [8:0]  queue_count;
  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;

  logic        head_valid_q;
  logic [63:0] head_q;
  logic        head_free;
  logic        match_free;
  logic        bypass;
  logic        queue_write;
  logic        queue_read;
  logic        read_issued;
  logic [2:0]  read_credit;

  slc_sram_256x64 u_queue (
    .clk   (clk),
    .ce    (queue_ce_q),
    .we    (queue_we_q),
    .addr  (queue_addr_q),
    .wdata (queue_wdata_q),
    .rdata (queue_rdata)
  );

  assign read_issued = queue_ce_q & ~queue_we_q;
  // A head that moves on this cycle frees its place before any read issued now can land.
  assign read_credit = {2'b0, read_issued} + {2'b0, read_pending_q} + {2'b0, landed_valid_q} + {2'b0, head_valid_q & ~match_free};
  assign head_free = ~head_valid_q | match_free;
  assign bypass = in_valid_q & (queue_count == 9'd0) & ~read_issued & ~read_pending_q & ~landed_valid_q & head_free;
  assign queue_write = in_valid_q & ~bypass;
  assign queue_read = ~queue_write & (queue_count != 9'd0) & (read_credit < 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_ce_q <= 1'b0;
      queue_we_q <= 1'b0;
      read_pending_q <= 1'b0;
      landed_valid_q <= 1'b0;
      queue_count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      head_valid_q <= 1'b0;
      free_ready_q <= 1'b0;
    end else begin
      queue_ce_q <= queue_write | queue_read;
      queue_we_q <= queue_write;
      read_pending_q <= read_issued;
      if (queue_write)
        write_ptr <= write_ptr + 8'd1;
      if (queue_read)
        read_ptr <= read_ptr + 8'd1;
      queue_count <= queue_count + {8'd0, queue_write} - {8'd0, queue_read};
      if (read_pending_q)
        landed_valid_q <= 1'b1;
      else if (head_free)
        landed_valid_q <= 1'b0;
      if (head_free)
        head_valid_q <= landed_valid_q | bypass;
      free_ready_q <= init_done & (queue_count < 9'd250) & ~(free_valid & free_ready_q);
    end
    if (queue_write | queue_read)
      queue_addr_q <= queue_write ? write_ptr : read_ptr;
    if (queue_write)
      queue_wdata_q <= in_data_q;
    if (read_pending_q)
      landed_q <= queue_rdata;
    if (head_free)
      head_q <= landed_valid_q ? landed_q : in_data_q;
  end

  // PENDING-MOVE TABLE
  logic [2:0]  entry_state [PMT_ENTRIES];
  logic [21:0] entry_handle [PMT_ENTRIES];
  logic [12:0] entry_src_slab [PMT_ENTRIES];
  logic [9:0]  entry_src_slot [PMT_ENTRIES];
  logic [12:0] entry_dst_slab [PMT_ENTRIES];
  logic [9:0]  entry_dst_slot [PMT_ENTRIES];
  logic [2:0]  entry_stage [PMT_ENTRIES];
  logic [15:0] entry_deadline [PMT_ENTRIES];
  logic        entry_expired [PMT_ENTRIES];
  logic [9:0]  entry_barrier [PMT_ENTRIES];

  logic [PMT_ENTRIES-1:0] entry_matching;
  logic [PMT_ENTRIES-1:0] entry_committed;
  logic [PMT_ENTRIES-1:0] entry_moving;
  logic [PMT_ENTRIES-1:0] entry_draining;
  logic [PMT_ENTRIES-1:0] entry_free;
  logic [PMT_ENTRIES-1:0] entry_open;
  logic [PMT_ENTRIES-1:0] retire_ready_q;
  logic [PMT_ENTRIES-1:0] clear_due;

  logic [EW-1:0] stage_entry [8];
  logic [7:0]    stage_bound;

  logic [9:0]  decided_count;
  logic [15:0] drain_time;

  always_comb begin
    for (int e = 0; e < PMT_ENTRIES; e++) begin
      entry_moving[e] = (entry_state[e] == ENTRY_MOVING);
      entry_committed[e] = (entry_state[e] == ENTRY_SENT) | (entry_state[e] == ENTRY_DRAINING);
      entry_matching[e] = entry_moving[e] | entry_committed[e];
      entry_draining[e] = (entry_state[e] == ENTRY_DRAINING);
      entry_free[e] = (entry_state[e] == ENTRY_FREE);
      entry_open[e] = (entry_state[e] == ENTRY_SENT) | (entry_state[e] == ENTRY_ZOMBIE) | clear_due[e];
    end
  end

  // MATCH STAGE
  logic        match_valid_q;
  logic [63:0] match_q;
  logic [21:0] match_handle_q [COPIES];
  logic [22:0] match_place_q [COPIES];
  logic        decide_free;
  logic        match_advance;
  logic [PMT_ENTRIES-1:0] hit_raw;
  logic [PMT_ENTRIES-1:0] place_raw;

  logic unused_spare_bit;

  assign unused_spare_bit = match_q[59];
  assign match_free = ~match_valid_q | decide_free;
  assign match_advance = match_valid_q & decide_free;

  always_ff @(posedge clk) begin
    if (rst)
      match_valid_q <= 1'b0;
    else if (match_free)
      match_valid_q <= head_valid_q;
    if (match_free) begin
      match_q <= head_q;
      for (int c = 0; c < COPIES; c++) begin
        match_handle_q[c] <= head_q[21:0];
        match_place_q[c] <= head_q[44:22];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < PMT_ENTRIES; e++) begin
      hit_raw[e] = entry_matching[e] & (entry_handle[e] == match_handle_q[e / 8]);
      place_raw[e] = ({entry_src_slab[e], entry_src_slot[e]} == match_place_q[e / 8]);
    end
  end

  // DECIDE STAGE
  logic        decide_valid_q;
  logic [62:0] decide_q;
  logic [PMT_ENTRIES-1:0] decide_match_q;
  logic [PMT_ENTRIES-1:0] decide_place_q;
  logic [PMT_ENTRIES-1:0] changed_q;
  logic [PMT_ENTRIES-1:0] born_hit_q;
  logic [PMT_ENTRIES-1:0] match_now;

  logic [3:0]  decide_opcode;
  logic [12:0] decide_slab;
  logic [9:0]  decide_slot;
  logic [21:0] decide_handle;
  logic [2:0]  decide_class;
  logic [10:0] decide_occ;
  logic [10:0] decide_slots;

  logic        hit_any;
  logic        hit_committed;
  logic        hit_retarget;
  logic        hit_cancel;
  logic [2:0]  hit_stage;

  assign decide_opcode = decide_q[62:59];
  assign decide_occ = decide_q[58:48];
  assign decide_class = decide_q[47:45];
  assign decide_slab = decide_q[44:32];
  assign decide_slot = decide_q[31:22];
  assign decide_handle = decide_q[21:0];
  assign decide_slots = class_slots[11 * decide_class +: 11];

  // The slot count check of a CLOSE is made as the message enters the stage, off the serial arbitration.
  logic        decide_fits_q;
  logic        match_fits;
  logic        held_fits;

  assign match_fits = (match_q[58:48] <= class_slots[11 * match_q[47:45] +: 11]);
  assign held_fits = (decide_occ <= decide_slots);

  assign match_now = (decide_match_q & ~changed_q) | born_hit_q;

  always_comb begin
    hit_stage = '0;
    for (int e = 0; e < PMT_ENTRIES; e++)
      hit_stage = hit_stage | ({3{match_now[e]}} & entry_stage[e]);
  end

  assign hit_any = |match_now;
  assign hit_committed = |(match_now & entry_committed);
  assign hit_retarget = |(match_now & entry_committed & decide_place_q);
  assign hit_cancel = hit_any & ~hit_committed;

  // OUTPUT FIFOS
  logic [2:0] commit_fill;
  logic [2:0] op_fill;
  logic       commit_room;
  logic       op_room;

  assign commit_room = (commit_fill != 3'd4);
  assign op_room = (op_fill != 3'd4);

  // SERIALIZATION POINT
  logic        take_decide;
  logic        take_release;
  logic        take_move;
  logic        take_return;
  logic        take_clear;
  logic        take_insert;
  logic        take_scan;
  logic        take_retire;
  logic        take_free;
  logic        take_close;
  logic        take_close_release;
  logic        take_close_op;
  logic        take_kill;

  logic        want_move;
  logic        want_return;
  logic        want_clear;
  logic        want_release;
  logic        want_insert;
  logic        want_scan;

  logic        decide_needs_commit;
  logic        decide_needs_op;
  logic        decide_go;

  logic [EW-1:0] move_entry;
  logic          move_ok;
  logic [PMT_ENTRIES-1:0] move_select;
  logic [PMT_ENTRIES-1:0] stage_select [8];
  logic [7:0]    stage_ready;
  logic [EW-1:0] ret_entry;
  logic          ret_bound;
  logic [PMT_ENTRIES-1:0] clear_select;
  logic                   scan_soon;

  logic [1:0]    cand_age;
  logic [21:0]   cand_copy_q [COPIES];
  logic          conflict_q;
  logic [PMT_ENTRIES-1:0] conflict_raw;
  logic          insert_kill;
  logic          insert_ready;
  logic [EW-1:0] free_entry;
  logic          free_found;

  logic [9:0]    log_slot [4];
  logic [2:0]    log_count;
  logic          log_over;
  logic          last_clear_q;
  logic [9:0]    last_clear_slot_q;
  logic [12:0]   last_clear_slab_q;

  logic [EW-1:0] retire_entry;
  logic          retire_found;

  always_comb begin
    decide_needs_commit = 1'b0;
    decide_needs_op = 1'b0;
    if (decide_opcode == MSG_FREE) begin
      decide_needs_commit = 1'b1;
      decide_needs_op = 1'b1;
    end else if (decide_opcode == MSG_CLOSE && decide_fits_q) begin
      decide_needs_commit = (decide_occ == 11'd0);
      decide_needs_op = (decide_occ != 11'd0);
    end
  end

  // A FREE of a slab whose map is being loaded waits until the load ends.
  logic decide_hold_q;

  assign decide_go = decide_valid_q & (commit_room | ~decide_needs_commit) & (op_room | ~decide_needs_op)
                     & ~((decide_opcode == MSG_FREE) & decide_hold_q);
  assign query_match_slab = match_q[44:32];
  assign query_decide_slab = decide_slab;
  assign decide_free = ~decide_valid_q | decide_go;

  // Stage decode from registers
  // The entry behind each stage is decoded and checked from registers alone, so move_stage from the mover only
  // picks one of eight finished results instead of addressing the entry table through stage_entry.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stage_select[s] = '0;
      stage_select[s][stage_entry[s]] = 1'b1;
      stage_ready[s] = stage_bound[s] & entry_moving[stage_entry[s]];
    end
  end

  assign move_entry = stage_entry[move_stage];
  assign move_select = stage_select[move_stage];
  assign move_ok = move_valid & stage_ready[move_stage];
  assign ret_entry = stage_entry[ret_stage];
  assign ret_bound = stage_ready[ret_stage];

  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    retire_found = 1'b0;
    retire_entry = '0;
    for (int e = PMT_ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_found = 1'b1;
        free_entry = e[EW-1:0];
      end
      if (retire_ready_q[e] & entry_draining[e]) begin
        retire_found = 1'b1;
        retire_entry = e[EW-1:0];
      end
    end
  end

  always_comb begin
    insert_kill = log_over;
    for (int i = 0; i < 4; i++)
      if (i < 32'(log_count) && log_slot[i] == cand_src_slot)
        insert_kill = 1'b1;
    if (last_clear_q && src_valid && last_clear_slab_q == src_slab && last_clear_slot_q == cand_src_slot)
      insert_kill = 1'b1;
  end

  assign insert_ready = cand_valid & (cand_age == 2'd2) & (insert_kill | (~conflict_q & free_found));

  // Each winner has its own select, decoded only from the requests above it. An encoded winner made every select
  // wait for the lowest request, so the insertion check reached the commit link.
  assign want_move = move_ok & commit_room;
  assign want_return = ret_valid & ~ret_grant & op_room;
  assign want_clear = (|clear_due) & op_room & ~scan_soon;
  assign want_release = release_valid & ~release_grant & commit_room;
  assign want_insert = insert_ready & ~ins_done & op_room;
  assign want_scan = scan_req & ~scan_grant & op_room;

  // A RELEASE may pass a decision that waits, because the record manager can hold the operation queue until
  // its release queue drains, and that queue drains only here. No release touches the pending-move table.
  assign take_decide = decide_go;
  assign take_release = want_release & (decide_valid_q ? ~decide_go : ~want_move & ~want_return);
  assign take_move = ~decide_valid_q & want_move;
  assign take_return = ~decide_valid_q & ~want_move & want_return;
  assign take_insert = ~decide_valid_q & ~want_move & ~want_return & ~want_release & want_insert;
  assign take_scan = ~decide_valid_q & ~want_move & ~want_return & ~want_release & ~want_insert & want_scan;
  assign take_clear = ~decide_valid_q & ~want_move & ~want_return & ~want_release & ~want_insert & ~want_scan
                      & want_clear;
  assign take_retire = ~decide_valid_q & ~want_move & ~want_return & ~want_release & ~want_insert & ~want_scan
                       & ~want_clear & retire_found;

  // Decision kinds
  assign take_free = take_decide & (decide_opcode == MSG_FREE);
  assign take_close = take_decide & (decide_opcode == MSG_CLOSE) & decide_fits_q;
  assign take_close_release = take_close & (decide_occ == 11'd0);
  assign take_close_op = take_close & (decide_occ != 11'd0);
  assign take_kill = take_insert & insert_kill;

  // Entry events of this cycle
  logic [PMT_ENTRIES-1:0] set_free;
  logic [PMT_ENTRIES-1:0] set_retire;
  logic [PMT_ENTRIES-1:0] set_insert;
  logic [PMT_ENTRIES-1:0] set_sent;
  logic [PMT_ENTRIES-1:0] set_accept;
  logic                   commit_transfer;

  logic                   out_is_move_q;
  logic [EW-1:0]          out_entry_q;

  assign commit_transfer = commit_valid & commit_ready;

  always_comb begin
    set_free = '0;
    set_retire = '0;
    set_insert = '0;
    set_sent = '0;
    set_accept = '0;
    if (take_free) begin
      if (hit_cancel)
        set_free = match_now;
      else
        set_retire = match_now;
    end
    if (take_move)
      set_sent = move_select;
    if (take_return && ret_bound)
      set_free[ret_entry] = 1'b1;
    if (take_insert && !insert_kill)
      set_insert[free_entry] = 1'b1;
    if (take_retire)
      set_free[retire_entry] = 1'b1;
    if (take_clear)
      set_free = set_free | (clear_select & ~entry_matching);
    if (commit_transfer && out_is_move_q)
      set_accept[out_entry_q] = 1'b1;
  end

  // New messages and operations
  logic        new_msg_valid;
  logic [63:0] new_msg;
  logic [63:0] queued_msg;
  logic        new_is_move;
  logic [EW-1:0] new_entry;
  logic        new_op_valid;
  logic [1:0]  new_op_kind;
  logic [12:0] new_op_slab;
  logic [9:0]  new_op_slot;
  logic [2:0]  new_op_class;
  logic [10:0] new_op_occ;
  logic        new_op_from_free;
  logic        new_op_default;

  logic [PMT_ENTRIES-1:0] cancel_hit;
  logic [PMT_ENTRIES-1:0] retarget_hit;
  logic [12:0] free_slab;
  logic [9:0]  free_slot;
  logic [12:0] move_dst_slab;
  logic [9:0]  move_dst_slot;
  logic [21:0] move_handle;
  logic [12:0] clear_src_slab;
  logic [9:0]  clear_src_slot;

  // Each entry's fields are selected by its own hit, so the wide data does not wait for the hit reductions.
  // Only one matching entry can hold a handle, so a cancel hit and a retarget hit never meet.
  assign cancel_hit = match_now & ~entry_committed;
  assign retarget_hit = match_now & entry_committed & decide_place_q;

  always_comb begin
    free_slab = {13{~hit_cancel & ~hit_retarget}} & decide_slab;
    free_slot = {10{~hit_cancel & ~hit_retarget}} & decide_slot;
    move_dst_slab = '0;
    move_dst_slot = '0;
    move_handle = '0;
    clear_src_slab = '0;
    clear_src_slot = '0;
    for (int e = 0; e < PMT_ENTRIES; e++) begin
      free_slab = free_slab | ({13{cancel_hit[e]}} & entry_src_slab[e]) | ({13{retarget_hit[e]}} & entry_dst_slab[e]);
      free_slot = free_slot | ({10{cancel_hit[e]}} & entry_src_slot[e]) | ({10{retarget_hit[e]}} & entry_dst_slot[e]);
      move_dst_slab = move_dst_slab | ({13{move_select[e]}} & entry_dst_slab[e]);
      move_dst_slot = move_dst_slot | ({10{move_select[e]}} & entry_dst_slot[e]);
      move_handle = move_handle | ({22{move_select[e]}} & entry_handle[e]);
      clear_src_slab = clear_src_slab | ({13{clear_select[e]}} & entry_src_slab[e]);
      clear_src_slot = clear_src_slot | ({10{clear_select[e]}} & entry_src_slot[e]);
    end
  end

  // Commit messages
  assign new_msg_valid = take_free | take_close_release | take_move | take_release;
  assign new_is_move = take_move;
  assign new_entry = move_entry;
  assign queued_msg = ({64{take_free}} & {MSG_FREE_ACK, 10'd0, hit_cancel, hit_retarget, 3'd0, free_slab, free_slot,
                                           decide_handle})
                      | ({64{take_close_release}} & {MSG_RELEASE, 15'd0, decide_slab, 32'd0})
                      | ({64{take_release}} & {MSG_RELEASE, 15'd0, release_slab, 32'd0});
  assign new_msg = queued_msg | ({64{take_move}} & {MSG_MOVE, 15'd0, move_dst_slab, move_dst_slot, move_handle});

  // Operations
  // The source slot of a move is cleared only once its MOVE has been accepted, since until then the front end
  // still points at it. The CLEAR waits on its entry for a turn here.
  // It also lets the SCAN of the staging slot freed by a MOVE grant go first: queued ahead of that SCAN, it held
  // the candidate path in the window for two cycles per object and cost the object stream about one cycle in 128.
  assign clear_select = clear_due & (~clear_due + 1'b1);
  assign new_op_valid = take_free | take_close_op | take_clear | take_return | take_kill | take_scan;
  assign new_op_kind = ({2{take_close_op}} & OP_CLOSE) | ({2{take_scan}} & OP_SCAN);
  assign new_op_from_free = take_free;
  assign new_op_default = ~(take_free | take_clear | take_return | take_kill | take_scan);
  assign new_op_slab = ({13{take_free}} & free_slab) | ({13{take_clear}} & clear_src_slab) | ({13{take_return}} & ret_slab)
                       | ({13{take_kill}} & cand_dst_slab) | ({13{take_scan}} & src_slab)
                       | ({13{new_op_default}} & decide_slab);
  assign new_op_slot = ({10{take_free}} & free_slot) | ({10{take_clear}} & clear_src_slot) | ({10{take_return}} & ret_slot)
                       | ({10{take_kill}} & cand_dst_slot) | ({10{take_scan}} & scan_from)
                       | ({10{new_op_default}} & decide_slot);
  assign new_op_class = take_scan ? 3'd0 : decide_class;
  assign new_op_occ = take_scan ? {7'd0, scan_line} : decide_occ;

  // PIPELINE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid_q <= 1'b0;
      changed_q <= '0;
      born_hit_q <= '0;
      decided_count <= '0;
    end else begin
      if (decide_free)
        decide_valid_q <= match_valid_q;
      changed_q <= set_free | set_retire | set_insert;
      born_hit_q <= '0;
      if (match_advance && take_insert && cand_copy_q[0] == match_handle_q[0])
        born_hit_q <= set_insert;
      if (decide_go)
        decided_count <= decided_count + 10'd1;
    end
    decide_hold_q <= decide_free ? query_match_held : query_decide_held;
    decide_fits_q <= decide_free ? match_fits : held_fits;
    if (decide_free) begin
      decide_q <= {match_q[63:60], match_q[58:0]};
      decide_match_q <= hit_raw;
      decide_place_q <= place_raw;
    end else begin
      decide_match_q <= match_now;
    end
  end

  function automatic logic decided_count_behind(input logic [9:0] decided, input logic [9:0] barrier);
    return (decided - barrier) >= 10'd512;
  endfunction

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < PMT_ENTRIES; e++) begin
        entry_state[e] <= ENTRY_FREE;
        entry_expired[e] <= 1'b0;
      end
      stage_bound <= '0;
      retire_ready_q <= '0;
      clear_due <= '0;
      moves_open <= 1'b0;
      scan_soon <= 1'b0;
      drain_time <= '0;
    end else begin
      if (free_ready_q)
        drain_time <= drain_time + 16'd1;
      for (int e = 0; e < PMT_ENTRIES; e++) begin
        if (set_free[e])
          entry_state[e] <= ENTRY_FREE;
        else if (set_retire[e])
          entry_state[e] <= (entry_draining[e] & ~clear_due[e]) ? ENTRY_FREE : ENTRY_ZOMBIE;
        else if (set_insert[e])
          entry_state[e] <= ENTRY_MOVING;
        else if (set_sent[e])
          entry_state[e] <= ENTRY_SENT;
        else if (set_accept[e] && entry_state[e] == ENTRY_SENT)
          entry_state[e] <= ENTRY_DRAINING;
        clear_due[e] <= (clear_due[e] & ~(take_clear & clear_select[e])) | set_accept[e];
        if (set_accept[e])
          entry_expired[e] <= 1'b0;
        else if (entry_draining[e] && !entry_expired[e] && drain_time == entry_deadline[e])
          entry_expired[e] <= 1'b1;
        retire_ready_q[e] <= entry_draining[e] & entry_expired[e] & ~clear_due[e]
                             & ~decided_count_behind(decided_count, entry_barrier[e]);
      end
      // A MOVE issued now shows as SENT next cycle, before its staging slot can read idle in the mover.
      moves_open <= |entry_open;
      scan_soon <= move_grant;
      if (take_insert && !insert_kill)
        stage_bound[cand_stage] <= 1'b1;
      if (take_move)
        stage_bound[move_stage] <= 1'b0;
      if (take_return)
        stage_bound[ret_stage] <= 1'b0;
      if (take_free && hit_cancel)
        stage_bound[hit_stage] <= 1'b0;
    end
    if (take_insert && !insert_kill) begin
      stage_entry[cand_stage] <= free_entry;
      entry_stage[free_entry] <= cand_stage;
    end

    // The deadline loads until the entry drains and the barrier until it expires, which gives both the value
    // of the accepting or expiring cycle. Their enables then stay clear of commit_ready.
    for (int e = 0; e < PMT_ENTRIES; e++) begin
      if (!entry_draining[e])
        entry_deadline[e] <= drain_time + {15'd0, free_ready_q} + drain_cycles;
      if (!entry_expired[e])
        entry_barrier[e] <= accepted_count + {9'd0, in_valid_q};
    end
  end

  // Entry fields run on a gated clock that is open while the entry is free and a candidate waits, so a free entry
  // always holds the waiting candidate and insertion needs no load enable. The fields of a free entry are read by
  // nothing, because every match, conflict check and MOVE qualifies them with the entry's state. Gated by set_insert
  // itself, the enable came through the whole serial arbitration and missed the gate's early clock by over 200 ps.
  for (genvar e = 0; e < PMT_ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = entry_free[e] & cand_valid;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    logic [21:0] handle_q;
    logic [12:0] src_slab_q;
    logic [9:0]  src_slot_q;
    logic [12:0] dst_slab_q;
    logic [9:0]  dst_slot_q;

    always_ff @(posedge entry_clk) begin
      handle_q <= cand_handle;
      src_slab_q <= src_slab;
      src_slot_q <= cand_src_slot;
      dst_slab_q <= cand_dst_slab;
      dst_slot_q <= cand_dst_slot;
    end

    assign entry_handle[e] = handle_q;
    assign entry_src_slab[e] = src_slab_q;
    assign entry_src_slot[e] = src_slot_q;
    assign entry_dst_slab[e] = dst_slab_q;
    assign entry_dst_slot[e] = dst_slot_q;
  end

  // INSERT CANDIDATE
  always_comb begin
    for (int e = 0; e < PMT_ENTRIES; e++)
      conflict_raw[e] = entry_matching[e] & (entry_handle[e] == cand_copy_q[e / 8]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_age <= '0;
      conflict_q <= 1'b0;
    end else begin
      if (!cand_valid || take_insert)
        cand_age <= '0;
      else if (cand_age != 2'd2)
        cand_age <= cand_age + 2'd1;
      conflict_q <= |conflict_raw;
    end
    for (int c = 0; c < COPIES; c++)
      cand_copy_q[c] <= cand_handle;
  end

  // SOURCE FREE LOG
  always_ff @(posedge clk) begin
    if (rst) begin
      log_count <= '0;
      log_over <= 1'b0;
      last_clear_q <= 1'b0;
    end else begin
      last_clear_q <= new_op_valid & new_op_from_free;
      if (take_scan) begin
        log_count <= '0;
        log_over <= 1'b0;
      end else if (last_clear_q && src_valid && last_clear_slab_q == src_slab) begin
        if (log_count == 3'd4)
          log_over <= 1'b1;
        else
          log_count <= log_count + 3'd1;
      end
    end
    if (last_clear_q && log_count != 3'd4)
      log_slot[log_count[1:0]] <= last_clear_slot_q;
    last_clear_slab_q <= new_op_slab;
    last_clear_slot_q <= new_op_slot;
  end

  // COMMIT LINK
  logic [63:0]   commit_fifo [4];
  logic          commit_fifo_move [4];
  logic [EW-1:0] commit_fifo_entry [4];
  logic [1:0]    commit_head;
  logic [1:0]    commit_tail;
  logic          out_load;
  logic          commit_pop;
  logic          commit_push;
  logic [EW-1:0] head_entry;
  logic [63:0]   head_msg;

  // A queued MOVE keeps only its entry, and its words are read from the entry as it leaves the queue. The entry
  // cannot be freed or reloaded before its MOVE is accepted, so the words are unchanged. The queue write then
  // does not wait for the stage lookup.
  assign head_entry = commit_fifo_entry[commit_head];
  assign head_msg = commit_fifo_move[commit_head]
                    ? {MSG_MOVE, 15'd0, entry_dst_slab[head_entry], entry_dst_slot[head_entry], entry_handle[head_entry]}
                    : commit_fifo[commit_head];

  assign out_load = ~commit_valid | commit_ready;
  assign commit_pop = out_load & (commit_fill != 3'd0);
  assign commit_push = new_msg_valid & ~(out_load & (commit_fill == 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
      commit_head <= '0;
      commit_tail <= '0;
      commit_fill <= '0;
    end else begin
      if (out_load)
        commit_valid <= (commit_fill != 3'd0) | new_msg_valid;
      if (commit_pop)
        commit_head <= commit_head + 2'd1;
      if (commit_push)
        commit_tail <= commit_tail + 2'd1;
      commit_fill <= commit_fill + {2'd0, commit_push} - {2'd0, commit_pop};
    end
    if (out_load) begin
      if (commit_fill != 3'd0) begin
        commit_data <= head_msg;
        out_is_move_q <= commit_fifo_move[commit_head];
        out_entry_q <= commit_fifo_entry[commit_head];
      end else begin
        commit_data <= new_msg;
        out_is_move_q <= new_is_move & new_msg_valid;
        out_entry_q <= new_entry;
      end
    end
    // The free place at the tail is written every cycle, so that only the pointer waits for the arbitration.
    if (commit_room) begin
      commit_fifo[commit_tail] <= queued_msg;
      commit_fifo_move[commit_tail] <= new_is_move;
      commit_fifo_entry[commit_tail] <= new_entry;
    end
  end

  // OPERATION STREAM
  logic [38:0] op_fifo [4];
  logic [1:0]  op_head;
  logic [1:0]  op_tail;
  logic        op_pop;

  assign op_valid = (op_fill != 3'd0);
  assign op_pop = op_valid & op_ready;
  assign {op_kind, op_slab, op_slot, op_class, op_occ} = op_valid ? op_fifo[op_head] : 39'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_head <= '0;
      op_tail <= '0;
      op_fill <= '0;
    end else begin
      if (op_pop)
        op_head <= op_head + 2'd1;
      if (new_op_valid)
        op_tail <= op_tail + 2'd1;
      op_fill <= op_fill + {2'd0, new_op_valid} - {2'd0, op_pop};
    end
    if (op_room)
      op_fifo[op_tail] <= {new_op_kind, new_op_slab, new_op_slot, new_op_class, new_op_occ};
  end

  // LOAD ORDER
  // A line is allocated for a slab, or written back, only when no decided or deciding FREE of that
  // slab is still on its way to the window, so the map read of the load and the map written back
  // already contain every earlier free.
  always_comb begin
    alloc_block = (match_valid_q & (match_q[63:60] == MSG_FREE) & (match_q[44:32] == alloc_slab))
                  | (decide_valid_q & (decide_opcode == MSG_FREE) & (decide_slab == alloc_slab));
    for (int i = 0; i < 4; i++)
      if (3'(i) < op_fill && op_fifo[op_head + 2'(i)][38:37] == OP_CLEAR && op_fifo[op_head + 2'(i)][36:24] == alloc_slab)
        alloc_block = 1'b1;
  end

  // FREES IN THE SOURCE
  // Each entry's slabs are compared with the source beside the match, because comparing the slab that the decide
  // stage selects came after the whole serial arbitration. A handle sits in one matching entry at most.
  logic [PMT_ENTRIES-1:0] entry_src_in_source;
  logic [PMT_ENTRIES-1:0] entry_dst_in_source;
  logic                   free_in_source;

  always_comb begin
    for (int e = 0; e < PMT_ENTRIES; e++) begin
      entry_src_in_source[e] = (entry_src_slab[e] == src_slab);
      entry_dst_in_source[e] = (entry_dst_slab[e] == src_slab);
    end
  end

  always_comb begin
    if (hit_cancel)
      free_in_source = |(match_now & entry_src_in_source);
    else if (hit_retarget)
      free_in_source = |(match_now & entry_dst_in_source);
    else
      free_in_source = (decide_slab == src_slab);
  end

  // UNIT RESPONSES
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_grant <= 1'b0;
      ins_done <= 1'b0;
      move_grant <= 1'b0;
      ret_grant <= 1'b0;
      abort_valid <= 1'b0;
      source_free <= 1'b0;
      release_grant <= 1'b0;
      ev_move <= 1'b0;
      ev_free_ack <= 1'b0;
      ev_cancel <= 1'b0;
      ev_retarget <= 1'b0;
      ev_release <= 1'b0;
      ev_reserved <= 1'b0;
      ev_close <= 1'b0;
    end else begin
      scan_grant <= take_scan;
      ins_done <= take_insert;
      move_grant <= take_move;
      ret_grant <= take_return;
      release_grant <= take_release;
      abort_valid <= take_free & hit_cancel;
      source_free <= take_free & src_valid & free_in_source;
      ev_move <= take_move;
      ev_free_ack <= take_free;
      ev_cancel <= take_free & hit_cancel;
      ev_retarget <= take_free & hit_retarget;
      ev_release <= take_release | take_close_release;
      ev_reserved <= take_decide & ((decide_opcode != MSG_FREE & decide_opcode != MSG_CLOSE) | (decide_opcode == MSG_CLOSE & ~decide_fits_q));
      ev_close <= take_close;
    end
    ins_ok <= ~insert_kill;
    abort_stage <= hit_stage;
    source_free_slot <= new_op_slot;
  end

endmodule
