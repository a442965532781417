// Slab-record manager: records of 8,192 slabs and the fullness-group lists of every class.
module slc_records (
  input  logic         clk,
  input  logic         rst,

  input  logic [87:0]  class_slots,
  output logic         init_done,

  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [12:0]  rec_slab,
  input  logic [2:0]   rec_class,
  input  logic [10:0]  rec_occ,
  output logic         rec_ready,

  input  logic         job_valid,
  input  logic         job_drop,
  input  logic         job_query,
  input  logic [12:0]  job_slab,
  output logic         job_ready,
  output logic         count_valid,
  output logic [10:0]  count_value,

  input  logic         take_req,
  input  logic [6:0]   take_row,
  input  logic         take_dst,
  output logic         take_done,
  output logic         take_found,
  output logic [12:0]  take_slab,

  output logic         emptied_valid,
  output logic [12:0]  emptied_slab,

  output logic [127:0] group_nonempty,
  output logic [127:0] group_multi,

  output logic         release_valid,
  output logic [12:0]  release_slab,
  input  logic         release_grant,
  output logic [12:0]  check_slab,
  input  logic         check_resident,
  input  logic [11:0]  meta_issued,
  input  logic [11:0]  meta_done
);

  localparam logic [1:0] REC_INC = 2'd0;
  localparam logic [1:0] REC_DEC = 2'd1;

  typedef enum logic [3:0] {
    UOP_INC,
    UOP_DEC,
    UOP_CLOSE,
    UOP_PUTBACK,
    UOP_DROP,
    UOP_READ,
    UOP_TAKE_READ,
    UOP_SET_NEXT,
    UOP_SET_PREV,
    UOP_QUERY,
    UOP_RETURN
  } uop_t;

  typedef enum logic [1:0] {
    LIST_MOVE,
    LIST_ZERO,
    LIST_PUT
  } list_t;

  // RECORD WORD
  // Bits 38:26 next, 25:13 prev, 12:3 occupancy minus one, 2:0 class. While a slab is active
  // it sits in no list, so bit 13 (prev bit 0) marks a count of zero that cannot be stored otherwise.
  // A slab set aside by a failed job sits in no list either, and its next field holds its own
  // number. A listed slab never does: CLOSE and the return from set-aside write the complement,
  // and every link and unlink writes the number of another slab.
  // INITIALISATION
  logic [7:0] init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'd127)
        init_done <= 1'b1;
    end
  end

  // SET-ASIDE SLABS
  logic        aside_valid [8];
  logic [12:0] aside_slab [8];
  logic        return_valid_q;
  logic [2:0]  return_class_q;
  logic [12:0] return_slab_q;
  logic        return_grant;
  logic        pick_return;

  // COUNT UPDATE INPUT
  // Count updates wait in a two-entry queue whose head is a fixed register. A list operation
  // issued in the cycle between two updates can block the update after next for the same-bank
  // rule, and the bank of that update is not known yet. The queue takes the next update from the
  // bitmap while the blocked one waits, so the refused cycle is made up instead of lost.
  logic        upd_valid_q [2];
  logic [1:0]  upd_kind_q [2];
  logic [12:0] upd_slab_q [2];
  logic [2:0]  upd_class_q [2];
  logic [10:0] upd_occ_q [2];
  logic        upd_accept;
  logic        upd_load_head;
  logic        upd_head_from_tail;
  logic        upd_load_tail;
  logic        upd_same_bank;

  // RECORD BUFFER
  // The last four records that were read hold their latest word here, written through at every
  // modify stage. An operation on one of them takes the word from the buffer and does not read its
  // bank, so the count updates of a few slabs that share a bank leave the bank half free for the
  // list operations of their crossings. A miss takes its entry in the cycle after issue, from the
  // s1 registers, so that no tag write waits for the arbiter. The test at issue counts that entry as
  // already taken: the slab in s1 hits, and the entry's old slab misses. The word of a new entry is
  // written at its modify stage, which any later reader of the entry follows by at least three
  // cycles or takes from the forwarding registers. An operation finds its entry a cycle after issue:
  // its slab is then in the buffer exactly once, since an entry is taken again only four misses later.
  logic        buf_valid [4];
  logic [12:0] buf_slab [4];
  logic [38:0] buf_word [4];
  logic [1:0]  buf_next;
  logic        buf_take;                     // the miss in s1 takes entry buf_next
  logic [12:0] buf_take_slab;
  logic        upd_hit;
  logic        job_hit;
  logic        eng_hit;
  logic        issue_hit;
  logic [1:0]  s1_entry;

  function automatic logic buffered(logic [12:0] slab);
    logic hit;
    hit = buf_take & (buf_take_slab == slab);
    for (int e = 0; e < 4; e++)
      hit = hit | (buf_valid[e] & ~(buf_take & (buf_next == 2'(e))) & (buf_slab[e] == slab));
    return hit;
  endfunction

  // ISSUE ARBITER
  // One micro-operation may issue every cycle. An operation reads its bank in the cycle after
  // issue and writes it four cycles after issue, so none that reads may issue three cycles after
  // another of the same bank. An operation served by the record buffer reads no bank and is never
  // held by that rule. Count updates go first: they come at most every second cycle, so the list
  // engine has the cycles between them.
  logic        eng_req;
  uop_t        eng_kind;
  logic [12:0] eng_slab;
  logic [12:0] eng_value;
  logic        eng_grant;

  logic        job_pick;
  logic        ext_pick;
  logic        issue;
  uop_t        issue_kind;
  logic [12:0] issue_slab;
  logic [12:0] issue_value;
  logic [2:0]  issue_class;
  logic [10:0] issue_occ;
  logic [2:0]  issued_q;
  logic [1:0]  issued_bank_q [3];
  logic        list_room;
  logic [3:0]  pending_lists;
  logic [3:0]  list_fill;

  logic [3:0]  bank_blocked;
  logic        eng_near;
  logic        eng_far;
  logic        issue_near;
  logic        issue_far;

  assign bank_blocked = issued_q[2] ? (4'd1 << issued_bank_q[2]) : 4'd0;
  assign list_room = (list_fill + pending_lists < 4'd8);

  // A request of the mover waits behind any update of its bank that the bitmap has sent, so a
  // query or put-back never overtakes a count change of its own slab.
  assign upd_same_bank = (upd_valid_q[0] & (upd_slab_q[0][1:0] == job_slab[1:0]))
                         | (upd_valid_q[1] & (upd_slab_q[1][1:0] == job_slab[1:0]))
                         | (rec_valid & ~rec_ready & (rec_slab[1:0] == job_slab[1:0]));

  assign upd_hit = buffered(upd_slab_q[0]);
  assign job_hit = buffered(job_slab);

  assign ext_pick = upd_valid_q[0] & list_room & (upd_hit | ~bank_blocked[upd_slab_q[0][1:0]]);
  assign job_pick = init_done & ~ext_pick & job_valid & ~job_ready & (job_query | list_room)
                    & (job_hit | ~bank_blocked[job_slab[1:0]]) & ~upd_same_bank;
  assign eng_grant = init_done & ~ext_pick & ~job_pick & eng_req & (eng_hit | ~bank_blocked[eng_slab[1:0]])
                     & (~pick_return | list_room);
  assign issue = eng_grant | job_pick | ext_pick;
  assign issue_hit = ext_pick ? upd_hit : job_pick ? job_hit : eng_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 4; e++)
        buf_valid[e] <= 1'b0;
      buf_next <= '0;
    end else if (buf_take) begin
      buf_valid[buf_next] <= 1'b1;
      buf_next <= buf_next + 2'd1;
    end
    if (buf_take)
      buf_slab[buf_next] <= buf_take_slab;
  end

  always_comb begin
    issue_kind = eng_kind;
    issue_slab = eng_slab;
    issue_value = eng_value;
    issue_class = upd_class_q[0];
    issue_occ = upd_occ_q[0];
    if (ext_pick) begin
      issue_slab = upd_slab_q[0];
      case (upd_kind_q[0])
        REC_INC: issue_kind = UOP_INC;
        REC_DEC: issue_kind = UOP_DEC;
        default: issue_kind = UOP_CLOSE;
      endcase
    end else if (job_pick) begin
      issue_kind = job_query ? UOP_QUERY : job_drop ? UOP_DROP : UOP_PUTBACK;
      issue_slab = job_slab;
    end
  end

  // RECORD PIPELINE
  logic        bank_ce_q [4];
  logic        bank_we_q [4];
  logic [10:0] bank_addr_q [4];
  logic [38:0] bank_wdata_q [4];
  logic [38:0] bank_rdata [4];
  logic [38:0] bank_q [4];
  logic [3:0]  bank_capture_q;

  slc_sram_2048x39 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (bank_wdata_q[0]),
    .rdata (bank_rdata[0])
  );

  slc_sram_2048x39 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (bank_wdata_q[1]),
    .rdata (bank_rdata[1])
  );

  slc_sram_2048x39 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce_q[2]),
    .we    (bank_we_q[2]),
    .addr  (bank_addr_q[2]),
    .wdata (bank_wdata_q[2]),
    .rdata (bank_rdata[2])
  );

  slc_sram_2048x39 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce_q[3]),
    .we    (bank_we_q[3]),
    .addr  (bank_addr_q[3]),
    .wdata (bank_wdata_q[3]),
    .rdata (bank_rdata[3])
  );

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (bank_capture_q[b])
        bank_q[b] <= bank_rdata[b];
  end

  logic        s1_valid_q;
  uop_t        s1_kind_q;
  logic [12:0] s1_slab_q;
  logic [12:0] s1_value_q;
  logic [2:0]  s1_class_q;
  logic [10:0] s1_occ_q;
  logic        s1_near_q;
  logic        s1_far_q;
  logic        s1_hit_q;

  logic        s2_valid_q;
  uop_t        s2_kind_q;
  logic [12:0] s2_slab_q;
  logic [12:0] s2_value_q;
  logic [2:0]  s2_class_q;
  logic [10:0] s2_occ_q;
  logic        s2_near_q;
  logic        s2_far_q;
  logic        s2_hit_q;
  logic [1:0]  s2_entry_q;

  logic        m_valid_q;
  uop_t        m_kind_q;
  logic [12:0] m_slab_q;
  logic [12:0] m_value_q;
  logic [2:0]  m_class_q;
  logic [10:0] m_occ_q;
  logic        m_near_q;
  logic        m_far_pick_q;                 // far word and no near word
  logic [3:0]  m_bank_q;                     // bank of m_slab_q, one-hot
  logic [3:0]  m_bank_pick_q;                // bank word and neither bypass
  logic        m_buf_pick_q;                 // buffer word and neither bypass
  logic [38:0] m_buf_word_q;
  logic [1:0]  m_entry_q;

  logic [38:0] near_word_q;                  // result of the operation one cycle ahead
  logic [38:0] far_word_q;                   // result of the operation two cycles ahead

  assign buf_take = s1_valid_q & ~s1_hit_q;
  assign buf_take_slab = s1_slab_q;

  always_comb begin
    s1_entry = buf_next;
    if (s1_hit_q)
      for (int e = 0; e < 4; e++)
        if (buf_valid[e] && buf_slab[e] == s1_slab_q)
          s1_entry = 2'(e);
  end

  // Same-slab tests against the two operations ahead are made for each requester and then
  // selected, so the compare does not wait for the engine's slab select.
  assign issue_near = ext_pick ? (s1_slab_q == upd_slab_q[0]) : job_pick ? (s1_slab_q == job_slab) : eng_near;
  assign issue_far = ext_pick ? (s2_slab_q == upd_slab_q[0]) : job_pick ? (s2_slab_q == job_slab) : eng_far;

  // Update queue: the head issues, the tail moves up, and a new update fills the first free entry
  assign upd_accept = init_done & rec_valid & ~rec_ready & (~upd_valid_q[1] | ext_pick);
  assign upd_head_from_tail = ext_pick & upd_valid_q[1];
  assign upd_load_head = upd_head_from_tail | (upd_accept & (ext_pick | ~upd_valid_q[0]));
  assign upd_load_tail = upd_accept & (ext_pick ? upd_valid_q[1] : upd_valid_q[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid_q[0] <= 1'b0;
      upd_valid_q[1] <= 1'b0;
    end else begin
      upd_valid_q[0] <= upd_load_head | (upd_valid_q[0] & ~ext_pick);
      upd_valid_q[1] <= upd_load_tail | (upd_valid_q[1] & ~ext_pick);
    end
    if (upd_load_head) begin
      upd_kind_q[0] <= upd_head_from_tail ? upd_kind_q[1] : rec_kind;
      upd_slab_q[0] <= upd_head_from_tail ? upd_slab_q[1] : rec_slab;
      upd_class_q[0] <= upd_head_from_tail ? upd_class_q[1] : rec_class;
      upd_occ_q[0] <= upd_head_from_tail ? upd_occ_q[1] : rec_occ;
    end
    if (upd_load_tail) begin
      upd_kind_q[1] <= rec_kind;
      upd_slab_q[1] <= rec_slab;
      upd_class_q[1] <= rec_class;
      upd_occ_q[1] <= rec_occ;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= '0;
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      m_valid_q <= 1'b0;
      bank_capture_q <= '0;
      rec_ready <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      issued_q <= {issued_q[1:0], issue};
      s1_valid_q <= issue;
      s2_valid_q <= s1_valid_q;
      m_valid_q <= s2_valid_q;
      for (int b = 0; b < 4; b++)
        bank_capture_q[b] <= bank_ce_q[b] & ~bank_we_q[b];
      rec_ready <= upd_accept;
      job_ready <= job_pick;
    end
    issued_bank_q[0] <= issue_slab[1:0];
    issued_bank_q[1] <= issued_bank_q[0];
    issued_bank_q[2] <= issued_bank_q[1];
    // The s1 registers load every cycle, so that the grant does not reach their enables. Every use
    // of a stage's fields is qualified by its valid bit.
    s1_kind_q <= issue_kind;
    s1_slab_q <= issue_slab;
    s1_value_q <= issue_value;
    s1_class_q <= issue_class;
    s1_occ_q <= issue_occ;
    s1_near_q <= issued_q[0] & issue_near;
    s1_far_q <= issued_q[1] & issue_far;
    s1_hit_q <= issue_hit;
    s2_kind_q <= s1_kind_q;
    s2_slab_q <= s1_slab_q;
    s2_value_q <= s1_value_q;
    s2_class_q <= s1_class_q;
    s2_occ_q <= s1_occ_q;
    s2_near_q <= s1_near_q;
    s2_far_q <= s1_far_q;
    s2_hit_q <= s1_hit_q;
    s2_entry_q <= s1_entry;
    m_kind_q <= s2_kind_q;
    m_slab_q <= s2_slab_q;
    m_value_q <= s2_value_q;
    m_class_q <= s2_class_q;
    m_occ_q <= s2_occ_q;
    m_near_q <= s2_near_q;
    m_far_pick_q <= ~s2_near_q & s2_far_q;
    m_buf_pick_q <= ~s2_near_q & ~s2_far_q & s2_hit_q;
    m_buf_word_q <= buf_word[s2_entry_q];
    m_entry_q <= s2_entry_q;
    for (int b = 0; b < 4; b++) begin
      m_bank_q[b] <= (s2_slab_q[1:0] == 2'(b));
      m_bank_pick_q[b] <= ~s2_near_q & ~s2_far_q & ~s2_hit_q & (s2_slab_q[1:0] == 2'(b));
    end
  end

  // MODIFY STAGE
  logic        active_src_valid;
  logic [12:0] active_src;
  logic        active_dst_valid;
  logic [12:0] active_dst;
  logic        dest_missing;

  logic [38:0] m_word;
  logic [38:0] m_new;
  logic        m_active;
  logic        m_source;
  logic        m_aside;
  logic        m_set_aside;
  logic [10:0] m_count;
  logic [10:0] m_after;
  logic        m_counts;
  logic        m_zero_dec;                   // DEC that leaves the count at zero
  logic        near_zero_q;                  // the operation one cycle ahead was such a DEC
  logic        take_zero_q;                  // a zero of the TAKE's head waits in the list work
  logic        take_zero;

  // Word select from one-hot flags decoded a stage early
  always_comb begin
    m_word = ({39{m_near_q}} & near_word_q) | ({39{m_far_pick_q}} & far_word_q) | ({39{m_buf_pick_q}} & m_buf_word_q);
    for (int b = 0; b < 4; b++)
      m_word = m_word | ({39{m_bank_pick_q[b]}} & bank_q[b]);
  end
  assign m_source = active_src_valid & (active_src == m_slab_q);
  assign m_active = m_source | (active_dst_valid & (active_dst == m_slab_q));
  assign m_count = (m_active & m_word[13]) ? 11'd0 : {1'b0, m_word[12:3]} + 11'd1;
  assign m_aside = ~m_active & (m_word[38:26] == m_slab_q);
  assign m_zero_dec = (m_kind_q == UOP_DEC) & ((m_active & m_word[13]) | (m_word[12:3] == 10'd0));

  // A head whose count reached zero before the TAKE still has its zero item queued, and the
  // record cannot show that zero while the slab is listed. The TAKE_READ then writes the marker,
  // and the item, killed by the TAKE, releases nothing. The DEC one cycle ahead is not in the
  // list work yet and is taken from the forwarding flags.
  assign take_zero = take_zero_q | (m_near_q & near_zero_q);

  // A source given back with objects left is set aside, unless its job ran out of destinations
  // or its class already has a slab set aside.
  assign m_set_aside = (m_kind_q == UOP_PUTBACK) & m_source & (m_count != 11'd0) & ~dest_missing
                       & ~aside_valid[m_word[2:0]];

  always_comb begin
    m_new = m_word;
    m_after = m_count;
    m_counts = 1'b0;
    case (m_kind_q)
      UOP_INC: begin
        m_after = m_count + 11'd1;
        m_counts = 1'b1;
        m_new[12:3] = m_count[9:0];
        if (m_active)
          m_new[13] = 1'b0;
        if (m_aside)
          m_new[38:26] = ~m_slab_q;
      end
      UOP_DEC: begin
        m_after = m_count - 11'd1;
        m_counts = 1'b1;
        if (m_count <= 11'd1) begin
          m_new[12:3] = '0;
          if (m_active)
            m_new[13] = 1'b1;
        end else begin
          m_new[12:3] = m_count[9:0] - 10'd2;
        end
        if (m_aside)
          m_new[38:26] = ~m_slab_q;
      end
      UOP_CLOSE: begin
        m_after = m_occ_q;
        m_new = {~m_slab_q, 13'd0, m_occ_q[9:0] - 10'd1, m_class_q};
      end
      UOP_PUTBACK: begin
        if (m_set_aside)
          m_new[38:26] = m_slab_q;
      end
      UOP_RETURN: begin
        if (m_aside)
          m_new[38:26] = ~m_slab_q;
      end
      UOP_TAKE_READ: begin
        m_new[13] = take_zero;
      end
      UOP_SET_NEXT: begin
        m_new[38:26] = m_value_q;
      end
      UOP_SET_PREV: begin
        m_new[25:13] = m_value_q;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
      end
      if (issue && !issue_hit)
        bank_ce_q[issue_slab[1:0]] <= 1'b1;
      if (m_valid_q) begin
        bank_ce_q[m_slab_q[1:0]] <= 1'b1;
        bank_we_q[m_slab_q[1:0]] <= 1'b1;
      end
    end
    // The banks take address and data only with bank_ce_q and bank_we_q, so the address is
    // loaded every cycle and the data on the bank of m_slab_q, without waiting for issue or m_valid_q.
    for (int b = 0; b < 4; b++) begin
      bank_addr_q[b] <= (m_valid_q && m_bank_q[b]) ? m_slab_q[12:2] : issue_slab[12:2];
      if (m_bank_q[b])
        bank_wdata_q[b] <= m_new;
    end
    if (m_valid_q)
      buf_word[m_entry_q] <= m_new;
    near_word_q <= m_new;
    far_word_q <= near_word_q;
  end

  // ACTIVE SLABS
  logic [12:0] read_next_q;
  logic        read_done_q;
  logic        take_role_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_src_valid <= 1'b0;
      active_dst_valid <= 1'b0;
      read_done_q <= 1'b0;
      count_valid <= 1'b0;
      emptied_valid <= 1'b0;
      near_zero_q <= 1'b0;
    end else begin
      read_done_q <= m_valid_q & (m_kind_q == UOP_TAKE_READ);
      count_valid <= m_valid_q & (m_kind_q == UOP_QUERY);
      emptied_valid <= m_valid_q & m_active & m_zero_dec;
      near_zero_q <= m_valid_q & m_zero_dec;
      if (m_valid_q && m_kind_q == UOP_TAKE_READ) begin
        if (take_role_q) begin
          active_dst_valid <= 1'b1;
          active_dst <= m_slab_q;
        end else begin
          active_src_valid <= 1'b1;
          active_src <= m_slab_q;
        end
      end
      if (m_valid_q && (m_kind_q == UOP_PUTBACK || m_kind_q == UOP_DROP)) begin
        if (active_src == m_slab_q)
          active_src_valid <= 1'b0;
        if (active_dst == m_slab_q)
          active_dst_valid <= 1'b0;
      end
    end
    count_value <= m_count;
    emptied_slab <= m_slab_q;
    read_next_q <= m_word[38:26];
  end

  logic [10:0] slots_table [8];
  logic [2:0]  m_class_sel;

  for (genvar c = 0; c < 8; c++) begin : g_slots
    assign slots_table[c] = class_slots[11 * c +: 11];
  end

  assign m_class_sel = (m_kind_q == UOP_CLOSE) ? m_class_q : m_word[2:0];

  // GROUP OF A COUNT
  // A count n of a class with S slots lies in group floor(16 n / S), found by four
  // restoring division steps, one a stage, so the record loop keeps its cycle.
  logic        d_valid_q [5];
  uop_t        d_kind_q [5];
  logic [12:0] d_slab_q [5];
  logic [2:0]  d_class_q [5];
  logic        d_active_q [5];
  logic        d_aside_q [5];                // set aside before a count, or by a put-back
  logic [10:0] d_slots_q [5];
  logic [10:0] d_before_q [5];
  logic [10:0] d_after_q [5];
  logic [14:0] d_rem_before_q [5];
  logic [14:0] d_rem_after_q [5];
  logic [3:0]  d_group_before_q [5];
  logic [3:0]  d_group_after_q [5];
  logic        d_dead_q [5];                 // made before a TAKE of its slab
  logic [4:0]  d_head_match;                 // slab is the head of the TAKE under way
  logic        take_kill;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < 5; d++)
        d_valid_q[d] <= 1'b0;
    end else begin
      d_valid_q[0] <= m_valid_q & (m_counts | (m_kind_q == UOP_CLOSE) | (m_kind_q == UOP_PUTBACK) | (m_kind_q == UOP_DROP)
                                   | (m_kind_q == UOP_RETURN));
      for (int d = 1; d < 5; d++)
        d_valid_q[d] <= d_valid_q[d-1];
    end
    d_kind_q[0] <= m_kind_q;
    d_slab_q[0] <= m_slab_q;
    d_class_q[0] <= m_class_sel;
    d_active_q[0] <= m_active;
    d_aside_q[0] <= (m_kind_q == UOP_PUTBACK) ? m_set_aside : m_aside;
    d_slots_q[0] <= slots_table[m_class_sel];
    d_before_q[0] <= (m_kind_q == UOP_CLOSE) ? 11'd0 : m_count;
    d_after_q[0] <= m_after;
    d_rem_before_q[0] <= {m_count, 4'd0};
    d_rem_after_q[0] <= {m_after, 4'd0};
    d_group_before_q[0] <= '0;
    d_group_after_q[0] <= '0;
    d_dead_q[0] <= 1'b0;
    for (int d = 1; d < 5; d++) begin
      logic [14:0] divisor;
      divisor = {4'd0, d_slots_q[d-1]} << (4 - d);
      d_kind_q[d] <= d_kind_q[d-1];
      d_slab_q[d] <= d_slab_q[d-1];
      d_class_q[d] <= d_class_q[d-1];
      d_active_q[d] <= d_active_q[d-1];
      d_aside_q[d] <= d_aside_q[d-1];
      d_slots_q[d] <= d_slots_q[d-1];
      d_before_q[d] <= d_before_q[d-1];
      d_after_q[d] <= d_after_q[d-1];
      d_group_before_q[d] <= d_group_before_q[d-1];
      d_group_after_q[d] <= d_group_after_q[d-1];
      d_rem_before_q[d] <= d_rem_before_q[d-1];
      d_rem_after_q[d] <= d_rem_after_q[d-1];
      d_dead_q[d] <= d_dead_q[d-1] | (take_kill & d_head_match[d-1]);
      if (d_rem_before_q[d-1] >= divisor) begin
        d_rem_before_q[d] <= d_rem_before_q[d-1] - divisor;
        d_group_before_q[d][4-d] <= 1'b1;
      end
      if (d_rem_after_q[d-1] >= divisor) begin
        d_rem_after_q[d] <= d_rem_after_q[d-1] - divisor;
        d_group_after_q[d][4-d] <= 1'b1;
      end
    end
  end

  // LIST WORK QUEUE
  logic        list_push;
  list_t       list_push_kind;
  logic        list_from_valid;
  logic        list_from_flag;
  logic        list_to_valid;
  logic [6:0]  list_from_row;
  logic [6:0]  list_to_row;
  logic        list_pop;

  logic [30:0] list_fifo [8];
  logic        list_live [8];
  logic        list_dead [8];
  logic        list_push_dead;
  logic [2:0]  list_head;
  logic [2:0]  list_tail;

  logic        l_valid;
  list_t       l_kind;
  logic [12:0] l_slab;
  logic        l_from_valid;
  logic [6:0]  l_from_row;
  logic        l_to_valid;
  logic [6:0]  l_to_row;

  // A slab that was set aside sits in no group, whatever its count.
  assign list_from_valid = (d_before_q[4] != 11'd0) & (d_before_q[4] < d_slots_q[4]) & ~d_aside_q[4];
  assign list_to_valid = (d_after_q[4] != 11'd0) & (d_after_q[4] < d_slots_q[4]);
  assign list_from_row = {d_class_q[4], d_group_before_q[4]};

  // A put-back carries the zero count in place of a source group. A return never has a zero count.
  assign list_from_flag = (list_push_kind == LIST_PUT) ? (d_after_q[4] == 11'd0) : list_from_valid;
  assign list_to_row = {d_class_q[4], d_group_after_q[4]};

  always_comb begin
    list_push = 1'b0;
    list_push_kind = LIST_MOVE;
    if (d_valid_q[4]) begin
      case (d_kind_q[4])
        UOP_PUTBACK: begin
          list_push = ~d_aside_q[4];
          list_push_kind = LIST_PUT;
        end
        UOP_DROP: begin
          list_push = 1'b1;
          list_push_kind = LIST_PUT;
        end
        UOP_RETURN: begin
          list_push = d_aside_q[4];
          list_push_kind = LIST_PUT;
        end
        UOP_CLOSE: begin
          list_push = list_to_valid;
        end
        // An active slab that reaches zero already holds the zero marker, and the mover has been
        // told, so only an inactive one needs an item.
        default: begin
          if (!d_active_q[4]) begin
            if (d_after_q[4] == 11'd0) begin
              list_push = 1'b1;
              list_push_kind = LIST_ZERO;
            end else begin
              list_push = (list_from_valid != list_to_valid) | (list_from_valid & (list_from_row != list_to_row));
            end
          end
        end
      endcase
    end
  end

  assign l_valid = (list_fill != 4'd0);
  assign {l_kind, l_slab, l_from_valid, l_from_row, l_to_valid, l_to_row} = list_fifo[list_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      list_head <= '0;
      list_tail <= '0;
      list_fill <= '0;
      pending_lists <= '0;
    end else begin
      if (list_push)
        list_tail <= list_tail + 3'd1;
      if (list_pop)
        list_head <= list_head + 3'd1;
      list_fill <= list_fill + {3'd0, list_push} - {3'd0, list_pop};
      pending_lists <= pending_lists + {3'd0, (job_pick & ~job_query) | ext_pick | return_grant} - {3'd0, d_valid_q[4]};
    end
    if (list_push)
      list_fifo[list_tail] <= {list_push_kind, d_slab_q[4], list_from_flag, list_from_row, list_to_valid, list_to_row};
  end

  // GROUP TABLE
  // The row flags for the selector follow the table's input flops, one cycle after the write is
  // decided, which keeps the write decision off the 128 flag enables.
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_FROM = 2'd1;
  localparam logic [1:0] TAG_TO = 2'd2;
  localparam logic [1:0] TAG_TAKE = 2'd3;

  logic        gt_ce_q;
  logic        gt_we_q;
  logic [6:0]  gt_addr_q;
  logic [63:0] gt_wdata_q;
  logic [63:0] gt_rdata;
  logic [39:0] gt_q;
  logic [23:0] unused_gt_bits;
  logic        gt_capture_q;
  logic        gt_read;
  logic        gt_write;
  logic [6:0]  gt_row;
  logic [39:0] gt_word;
  logic [1:0]  gt_tag;
  logic [1:0]  gt_tag_q [3];                 // which row gt_q holds three cycles after the read

  slc_sram_128x64 u_groups (
    .clk   (clk),
    .ce    (gt_ce_q),
    .we    (gt_we_q),
    .addr  (gt_addr_q),
    .wdata (gt_wdata_q),
    .rdata (gt_rdata)
  );

  assign unused_gt_bits = gt_rdata[63:40];

  always_ff @(posedge clk) begin
    if (rst) begin
      gt_ce_q <= 1'b0;
      gt_we_q <= 1'b0;
      gt_capture_q <= 1'b0;
      for (int t = 0; t < 3; t++)
        gt_tag_q[t] <= TAG_NONE;
      group_nonempty <= '0;
      group_multi <= '0;
    end else begin
      gt_ce_q <= gt_read | gt_write | ~init_done;
      gt_we_q <= gt_write | ~init_done;
      gt_capture_q <= gt_ce_q & ~gt_we_q;
      gt_tag_q[0] <= gt_read ? gt_tag : TAG_NONE;
      gt_tag_q[1] <= gt_tag_q[0];
      gt_tag_q[2] <= gt_tag_q[1];
      if (gt_ce_q && gt_we_q) begin
        group_nonempty[gt_addr_q] <= (gt_wdata_q[39:26] != 14'd0);
        group_multi[gt_addr_q] <= (gt_wdata_q[39:26] > 14'd1);
      end
    end
    gt_addr_q <= init_done ? gt_row : init_count[6:0];
    gt_wdata_q <= init_done ? {24'd0, gt_word} : 64'd0;
    if (gt_capture_q)
      gt_q <= gt_rdata[39:0];
  end

  // LIST ENGINE
  // Work items pass a fetch slot, which reads the group rows and the slab's pointers, and a
  // write slot, which issues the edits. The next item is fetched while the writes of the last
  // one go out, so its reads can miss those writes. The fetch therefore takes each row and
  // pointer from the last item's edits when that item wrote it. Every item fetched before the
  // last one has issued all its writes before the next fetch starts, so one item of history is
  // enough.
  typedef enum logic [2:0] {
    TAKE_IDLE,
    TAKE_ROW,
    TAKE_HEAD,
    TAKE_WAIT,
    TAKE_WRITE,
    TAKE_DONE
  } take_t;

  take_t       take_state;
  logic [6:0]  take_row_q;
  logic [39:0] take_word;
  logic [12:0] take_next;
  logic        take_start;
  logic        take_hold;
  logic        take_req_q;
  logic        release_room;
  logic        release_push;
  logic [12:0] release_target;

  // NEXT ITEM
  logic        n_valid;
  list_t       n_kind;
  logic [12:0] n_slab;
  logic        n_from_valid;
  logic [6:0]  n_from_row;
  logic        n_to_valid;
  logic [6:0]  n_to_row;
  logic        n_unlink;
  logic        n_link;
  logic        n_dead;                       // killed by a TAKE

  // FETCH SLOT
  logic        f_valid;
  logic [12:0] f_slab;
  logic        f_unlink;
  logic        f_link;
  logic        f_release;
  logic [6:0]  f_from_row;
  logic [6:0]  f_to_row;
  logic        f_asked_from;
  logic        f_asked_to;
  logic        f_asked_slab;
  logic        f_have_from;
  logic        f_have_to;
  logic        f_have_slab;
  logic [39:0] f_from_word;
  logic [39:0] f_to_word;
  logic [12:0] f_prev;
  logic [12:0] f_next;

  // WRITE SLOT
  // The has flags name the edits of the last item and stay after they are issued, for the
  // fetch. The left flags name the edits still to issue.
  logic        w_has_from;
  logic        w_has_to;
  logic        w_has_prev_next;
  logic        w_has_next_prev;
  logic        w_has_tail_next;
  logic        w_has_slab_prev;
  logic        w_left_from;
  logic        w_left_to;
  logic        w_left_prev_next;
  logic        w_left_next_prev;
  logic        w_left_tail_next;
  logic        w_left_slab_prev;
  logic        w_left_release;
  logic [6:0]  w_from_row;
  logic [6:0]  w_to_row;
  logic [39:0] w_from_word;
  logic [39:0] w_to_word;
  logic [12:0] w_slab;
  logic [12:0] w_prev;
  logic [12:0] w_next;
  logic [12:0] w_tail;
  logic        w_busy;

  assign w_busy = w_left_from | w_left_to | w_left_prev_next | w_left_next_prev | w_left_tail_next
                  | w_left_slab_prev | w_left_release;

  // ARRIVALS
  logic        arrive_from;
  logic        arrive_to;
  logic        arrive_slab;
  logic [39:0] from_word_raw;
  logic [39:0] to_word_raw;
  logic [12:0] prev_raw;
  logic [12:0] next_raw;
  logic        f_ready;
  logic        handoff;
  logic        enter;

  assign arrive_from = (gt_tag_q[2] == TAG_FROM);
  assign arrive_to = (gt_tag_q[2] == TAG_TO);

  // The pointers come straight from the modify stage of the READ, so they arrive together with
  // the second group row.
  assign arrive_slab = m_valid_q & (m_kind_q == UOP_READ);
  assign from_word_raw = arrive_from ? gt_q : f_from_word;
  assign to_word_raw = arrive_to ? gt_q : f_to_word;
  assign prev_raw = arrive_slab ? m_word[25:13] : f_prev;
  assign next_raw = arrive_slab ? m_word[38:26] : f_next;

  assign f_ready = f_valid & (~f_unlink | ((f_have_from | arrive_from) & (f_have_slab | arrive_slab)))
                   & (~f_link | f_have_to | arrive_to);
  assign handoff = f_ready & ~w_busy;

  // A TAKE request holds back new items from the cycle after it rises, and the TAKE starts no
  // earlier than that cycle, so an item never enters in the cycle a TAKE starts.
  assign take_hold = (take_state != TAKE_IDLE) | take_req_q;
  assign take_start = take_req_q & take_req & ~take_done & (take_state == TAKE_IDLE) & ~f_valid & ~w_busy;

  assign enter = n_valid & ~take_hold & (~f_valid | handoff);
  assign list_pop = l_valid & (~n_valid | enter);
  assign n_unlink = ((n_kind == LIST_MOVE) | (n_kind == LIST_ZERO)) & n_from_valid & ~n_dead;
  assign n_link = (((n_kind == LIST_MOVE) & ~n_dead) | (n_kind == LIST_PUT)) & n_to_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      n_valid <= 1'b0;
      take_req_q <= 1'b0;
    end else begin
      if (list_pop)
        n_valid <= 1'b1;
      else if (enter)
        n_valid <= 1'b0;
      take_req_q <= init_done & take_req & ~take_done;
    end
    if (list_pop) begin
      n_kind <= l_kind;
      n_slab <= l_slab;
      n_from_valid <= l_from_valid;
      n_from_row <= l_from_row;
      n_to_valid <= l_to_valid;
      n_to_row <= l_to_row;
    end
  end

  // ITEMS KILLED BY A TAKE
  // A group change or zero made while the slab was listed describes lists that the TAKE has
  // since changed, so the TAKE kills every such item of its head, wherever it waits. The cycle
  // after the TAKE_READ's modify stage sees all of them: later items of the slab are made while
  // it is active. A killed item edits nothing when it enters, even after the slab's put-back, and
  // the put-back links the slab by its count at that time.
  logic [12:0] take_head;
  logic [7:0]  l_head_match;
  logic [4:0]  d_zero_seen;
  logic [7:0]  l_zero_seen;

  assign take_kill = read_done_q;
  assign take_head = take_word[12:0];
  assign list_push_dead = d_dead_q[4] | (take_kill & d_head_match[4]);

  for (genvar d = 0; d < 5; d++) begin : g_d_match
    assign d_head_match[d] = (d_slab_q[d] == take_head);
    assign d_zero_seen[d] = d_valid_q[d] & (d_kind_q[d] == UOP_DEC) & (d_after_q[d] == 11'd0) & ~d_active_q[d]
                            & ~d_dead_q[d] & d_head_match[d];
  end

  for (genvar i = 0; i < 8; i++) begin : g_l_match
    assign l_head_match[i] = (list_fifo[i][28:16] == take_head);
    assign l_zero_seen[i] = list_live[i] & ~list_dead[i] & (list_fifo[i][30:29] == LIST_ZERO) & l_head_match[i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++)
        list_live[i] <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (list_push && list_tail == 3'(i))
          list_live[i] <= 1'b1;
        else if (list_pop && list_head == 3'(i))
          list_live[i] <= 1'b0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (list_push && list_tail == 3'(i))
        list_dead[i] <= list_push_dead;
      else if (take_kill && l_head_match[i])
        list_dead[i] <= 1'b1;
    end
    if (list_pop)
      n_dead <= list_dead[list_head] | (take_kill & l_head_match[list_head]);
    else if (take_kill && n_slab == take_head)
      n_dead <= 1'b1;
    take_zero_q <= (|d_zero_seen) | (|l_zero_seen) | (n_valid & (n_kind == LIST_ZERO) & ~n_dead & (n_slab == take_head));
  end

  // FETCH CORRECTION
  logic [39:0] from_word;
  logic [39:0] to_word;
  logic [12:0] slab_prev;
  logic [12:0] slab_next;

  always_comb begin
    from_word = from_word_raw;
    if (w_has_from && w_from_row == f_from_row)
      from_word = w_from_word;
    else if (w_has_to && w_to_row == f_from_row)
      from_word = w_to_word;
    to_word = to_word_raw;
    if (w_has_from && w_from_row == f_to_row)
      to_word = w_from_word;
    else if (w_has_to && w_to_row == f_to_row)
      to_word = w_to_word;
    slab_next = next_raw;
    if (w_has_prev_next && w_prev == f_slab)
      slab_next = w_next;
    else if (w_has_tail_next && w_tail == f_slab)
      slab_next = w_slab;
    slab_prev = prev_raw;
    if (w_has_next_prev && w_next == f_slab)
      slab_prev = w_prev;
    else if (w_has_slab_prev && w_slab == f_slab)
      slab_prev = w_tail;
  end

  // EDITS OF THE FETCHED ITEM
  // Only a slab between two others has neighbours to rewrite. The prev field of a head and
  // the next field of a tail are never read.
  logic [12:0] from_head;
  logic [12:0] from_tail;
  logic [13:0] from_length;
  logic [12:0] to_head;
  logic [12:0] to_tail;
  logic [13:0] to_length;
  logic        is_head;
  logic        is_tail;
  logic        to_empty;
  logic [39:0] from_new;
  logic [39:0] to_new;

  assign from_head = from_word[12:0];
  assign from_tail = from_word[25:13];
  assign from_length = from_word[39:26];
  assign to_head = to_word[12:0];
  assign to_tail = to_word[25:13];
  assign to_length = to_word[39:26];
  assign is_head = (from_head == f_slab);
  assign is_tail = (from_tail == f_slab);
  assign to_empty = (to_length == 14'd0);
  assign from_new = {from_length - 14'd1, is_tail ? slab_prev : from_tail, is_head ? slab_next : from_head};
  assign to_new = {to_length + 14'd1, f_slab, to_empty ? f_slab : to_head};

  // ENGINE REQUESTS
  logic        pick_slab;
  logic        pick_prev_next;
  logic        pick_next_prev;
  logic        pick_tail_next;
  logic        pick_slab_prev;
  logic        take_read_request;
  logic        read_pending;
  logic [12:0] read_slab;
  logic        gt_from_read;
  logic        gt_to_read;
  logic        gt_from_write;
  logic        gt_to_write;

  assign take_read_request = (take_state == TAKE_HEAD);
  assign pick_slab = ~take_read_request & ((enter & n_unlink) | read_pending);

  // A READ still owed by the fetch slot keeps its item from handing off, so no item enters while
  // one is owed and the slab of the READ does not depend on the entry.
  assign read_pending = f_valid & f_unlink & ~f_asked_slab;
  assign read_slab = read_pending ? f_slab : n_slab;

  assign pick_prev_next = ~take_read_request & ~pick_slab & w_left_prev_next;
  assign pick_next_prev = ~take_read_request & ~pick_slab & ~w_left_prev_next & w_left_next_prev;
  assign pick_tail_next = ~take_read_request & ~pick_slab & ~w_left_prev_next & ~w_left_next_prev & w_left_tail_next;
  assign pick_slab_prev = ~take_read_request & ~pick_slab & ~w_left_prev_next & ~w_left_next_prev & ~w_left_tail_next
                          & w_left_slab_prev;
  assign pick_return = ~take_read_request & ~pick_slab & ~w_busy & return_valid_q;

  always_comb begin
    eng_req = 1'b1;
    eng_kind = UOP_READ;
    eng_slab = f_slab;
    eng_value = '0;
    if (take_read_request) begin
      eng_kind = UOP_TAKE_READ;
      eng_slab = take_word[12:0];
    end else if (pick_slab) begin
      eng_kind = UOP_READ;
      eng_slab = read_slab;
    end else if (pick_prev_next) begin
      eng_kind = UOP_SET_NEXT;
      eng_slab = w_prev;
      eng_value = w_next;
    end else if (pick_next_prev) begin
      eng_kind = UOP_SET_PREV;
      eng_slab = w_next;
      eng_value = w_prev;
    end else if (pick_tail_next) begin
      eng_kind = UOP_SET_NEXT;
      eng_slab = w_tail;
      eng_value = w_slab;
    end else if (pick_slab_prev) begin
      eng_kind = UOP_SET_PREV;
      eng_slab = w_slab;
      eng_value = w_tail;
    end else if (pick_return) begin
      eng_kind = UOP_RETURN;
      eng_slab = return_slab_q;
    end else begin
      eng_req = 1'b0;
    end
  end

  // Same-slab and buffer tests of the engine request
  always_comb begin
    eng_near = (s1_slab_q == w_slab);
    eng_far = (s2_slab_q == w_slab);
    eng_hit = buffered(w_slab);
    if (take_read_request) begin
      eng_near = (s1_slab_q == take_word[12:0]);
      eng_far = (s2_slab_q == take_word[12:0]);
      eng_hit = buffered(take_word[12:0]);
    end else if (pick_slab) begin
      eng_near = (s1_slab_q == read_slab);
      eng_far = (s2_slab_q == read_slab);
      eng_hit = buffered(read_slab);
    end else if (pick_prev_next) begin
      eng_near = (s1_slab_q == w_prev);
      eng_far = (s2_slab_q == w_prev);
      eng_hit = buffered(w_prev);
    end else if (pick_next_prev) begin
      eng_near = (s1_slab_q == w_next);
      eng_far = (s2_slab_q == w_next);
      eng_hit = buffered(w_next);
    end else if (pick_tail_next) begin
      eng_near = (s1_slab_q == w_tail);
      eng_far = (s2_slab_q == w_tail);
      eng_hit = buffered(w_tail);
    end else if (pick_return) begin
      eng_near = (s1_slab_q == return_slab_q);
      eng_far = (s2_slab_q == return_slab_q);
      eng_hit = buffered(return_slab_q);
    end
  end

  // The reads of an item start in the cycle it enters the fetch slot, and they go before the
  // writes of the last item, so the write slot uses the port only when no read needs it.
  assign gt_from_read = (take_state == TAKE_IDLE) & ((enter & n_unlink) | (f_valid & f_unlink & ~f_asked_from));
  assign gt_to_read = (take_state == TAKE_IDLE) & ~gt_from_read & ((enter & n_link) | (f_valid & f_link & ~f_asked_to));
  assign gt_from_write = (take_state == TAKE_IDLE) & ~gt_from_read & ~gt_to_read & w_left_from;
  assign gt_to_write = (take_state == TAKE_IDLE) & ~gt_from_read & ~gt_to_read & ~w_left_from & w_left_to;

  always_comb begin
    gt_read = 1'b0;
    gt_write = 1'b0;
    gt_tag = TAG_NONE;
    gt_row = f_from_row;
    gt_word = w_from_word;
    if (take_start) begin
      gt_read = 1'b1;
      gt_tag = TAG_TAKE;
      gt_row = take_row;
    end else if (take_state == TAKE_WRITE) begin
      gt_write = 1'b1;
      gt_row = take_row_q;
      gt_word = {take_word[39:26] - 14'd1, take_word[25:13], take_next};
    end else if (gt_from_read) begin
      gt_read = 1'b1;
      gt_tag = TAG_FROM;
      if (enter)
        gt_row = n_from_row;
    end else if (gt_to_read) begin
      gt_read = 1'b1;
      gt_tag = TAG_TO;
      gt_row = enter ? n_to_row : f_to_row;
    end else if (gt_from_write) begin
      gt_write = 1'b1;
      gt_row = w_from_row;
    end else if (gt_to_write) begin
      gt_write = 1'b1;
      gt_row = w_to_row;
      gt_word = w_to_word;
    end
  end

  assign release_push = w_left_release & release_room;
  assign release_target = w_slab;

  // FETCH AND WRITE SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      w_has_from <= 1'b0;
      w_has_to <= 1'b0;
      w_has_prev_next <= 1'b0;
      w_has_next_prev <= 1'b0;
      w_has_tail_next <= 1'b0;
      w_has_slab_prev <= 1'b0;
      w_left_from <= 1'b0;
      w_left_to <= 1'b0;
      w_left_prev_next <= 1'b0;
      w_left_next_prev <= 1'b0;
      w_left_tail_next <= 1'b0;
      w_left_slab_prev <= 1'b0;
      w_left_release <= 1'b0;
    end else begin
      if (enter) begin
        f_valid <= 1'b1;
        f_unlink <= n_unlink;
        f_link <= n_link;
        case (n_kind)
          LIST_ZERO: f_release <= ~n_dead;
          LIST_PUT: f_release <= ~n_to_valid & n_from_valid;
          default: f_release <= 1'b0;
        endcase
      end else if (handoff) begin
        f_valid <= 1'b0;
      end

      if (handoff) begin
        w_has_from <= f_unlink;
        w_has_to <= f_link;
        w_has_prev_next <= f_unlink & ~is_head & ~is_tail;
        w_has_next_prev <= f_unlink & ~is_head & ~is_tail;
        w_has_tail_next <= f_link & ~to_empty;
        w_has_slab_prev <= f_link & ~to_empty;
        w_left_from <= f_unlink;
        w_left_to <= f_link;
        w_left_prev_next <= f_unlink & ~is_head & ~is_tail;
        w_left_next_prev <= f_unlink & ~is_head & ~is_tail;
        w_left_tail_next <= f_link & ~to_empty;
        w_left_slab_prev <= f_link & ~to_empty;
        w_left_release <= f_release;
      end else begin
        if (take_start) begin
          w_has_from <= 1'b0;
          w_has_to <= 1'b0;
          w_has_prev_next <= 1'b0;
          w_has_next_prev <= 1'b0;
          w_has_tail_next <= 1'b0;
          w_has_slab_prev <= 1'b0;
        end
        if (gt_from_write)
          w_left_from <= 1'b0;
        if (gt_to_write)
          w_left_to <= 1'b0;
        if (eng_grant && pick_prev_next)
          w_left_prev_next <= 1'b0;
        if (eng_grant && pick_next_prev)
          w_left_next_prev <= 1'b0;
        if (eng_grant && pick_tail_next)
          w_left_tail_next <= 1'b0;
        if (eng_grant && pick_slab_prev)
          w_left_slab_prev <= 1'b0;
        if (release_push)
          w_left_release <= 1'b0;
      end
    end

    if (enter) begin
      f_slab <= n_slab;
      f_from_row <= n_from_row;
      f_to_row <= n_to_row;
      f_asked_from <= gt_from_read;
      f_asked_to <= gt_to_read;
      f_asked_slab <= eng_grant & pick_slab;
      f_have_from <= 1'b0;
      f_have_to <= 1'b0;
      f_have_slab <= 1'b0;
    end else begin
      if (gt_from_read)
        f_asked_from <= 1'b1;
      if (gt_to_read)
        f_asked_to <= 1'b1;
      if (eng_grant && pick_slab)
        f_asked_slab <= 1'b1;
      if (arrive_from)
        f_have_from <= 1'b1;
      if (arrive_to)
        f_have_to <= 1'b1;
      if (arrive_slab)
        f_have_slab <= 1'b1;
    end
    if (arrive_from)
      f_from_word <= gt_q;
    if (arrive_to)
      f_to_word <= gt_q;
    if (arrive_slab) begin
      f_prev <= m_word[25:13];
      f_next <= m_word[38:26];
    end

    if (handoff) begin
      w_from_row <= f_from_row;
      w_to_row <= f_to_row;
      w_from_word <= from_new;
      w_to_word <= to_new;
      w_slab <= f_slab;
      w_prev <= slab_prev;
      w_next <= slab_next;
      w_tail <= to_tail;
    end
  end

  // TAKE
  // A TAKE waits until both slots are empty and holds back the work queue, so it reads rows and
  // pointers that hold every earlier edit. It unlinks the head of its row, which has no
  // neighbour to rewrite.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_state <= TAKE_IDLE;
      take_done <= 1'b0;
      dest_missing <= 1'b0;
    end else begin
      take_done <= 1'b0;
      case (take_state)
        TAKE_IDLE: begin
          if (take_start) begin
            take_role_q <= take_dst;
            take_row_q <= take_row;
            take_state <= TAKE_ROW;
          end
        end
        TAKE_ROW: begin
          if (gt_tag_q[2] == TAG_TAKE) begin
            take_word <= gt_q;
            if (gt_q[39:26] == 14'd0) begin
              take_done <= 1'b1;
              take_found <= 1'b0;
              if (take_role_q)
                dest_missing <= 1'b1;
              take_state <= TAKE_IDLE;
            end else begin
              take_state <= TAKE_HEAD;
            end
          end
        end
        TAKE_HEAD: begin
          if (eng_grant)
            take_state <= TAKE_WAIT;
        end
        TAKE_WAIT: begin
          if (read_done_q) begin
            take_next <= read_next_q;
            take_state <= TAKE_WRITE;
          end
        end
        TAKE_WRITE: begin
          take_state <= TAKE_DONE;
        end
        TAKE_DONE: begin
          take_done <= 1'b1;
          take_found <= 1'b1;
          take_slab <= take_word[12:0];
          if (!take_role_q)
            dest_missing <= 1'b0;
          take_state <= TAKE_IDLE;
        end
        default: begin
          take_state <= TAKE_IDLE;
        end
      endcase
    end
  end

  // RETURN FROM SET-ASIDE
  // A slab set aside goes back to its group once its class has fewer than two slabs in groups.
  // The groups are judged only while no list work, TAKE or job is under way, because a slab that
  // is active or on its way back to a list is missing from them. A row write still in the
  // table's input flops counts as list work, since the flags take it only at the next edge.
  logic       engine_quiet;
  logic [7:0] class_short;
  logic [7:0] return_want;
  logic [2:0] return_class;

  assign engine_quiet = ~upd_valid_q[0] & (pending_lists == 4'd0) & (list_fill == 4'd0) & ~n_valid & ~f_valid
                        & ~w_busy & ~(gt_ce_q & gt_we_q) & ~take_hold & ~active_src_valid & ~active_dst_valid;
  assign return_grant = eng_grant & pick_return;

  for (genvar c = 0; c < 8; c++) begin : g_short
    logic [15:0] occupied;
    assign occupied = group_nonempty[16 * c +: 16];
    assign class_short[c] = ~(|group_multi[16 * c +: 16]) & ((occupied & (occupied - 16'd1)) == 16'd0);
    assign return_want[c] = aside_valid[c] & class_short[c];
  end

  always_comb begin
    return_class = '0;
    for (int c = 7; c >= 0; c--)
      if (return_want[c])
        return_class = 3'(c);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid_q <= 1'b0;
      for (int c = 0; c < 8; c++)
        aside_valid[c] <= 1'b0;
    end else begin
      if (return_grant)
        return_valid_q <= 1'b0;
      else if (!return_valid_q)
        return_valid_q <= engine_quiet & (|return_want);
      if (m_valid_q && m_set_aside)
        aside_valid[m_word[2:0]] <= 1'b1;
      if (m_valid_q && m_aside && (m_kind_q == UOP_INC || m_kind_q == UOP_DEC))
        aside_valid[m_word[2:0]] <= 1'b0;
      if (return_grant)
        aside_valid[return_class_q] <= 1'b0;
    end
    if (!return_valid_q) begin
      return_class_q <= return_class;
      return_slab_q <= aside_slab[return_class];
    end
    // An entry is read only while its aside_valid is set, and it is never written while set.
    // It is therefore loaded on every PUTBACK of a free class, and the source compare and count
    // test of m_set_aside stay off the enable.
    if (m_valid_q && m_kind_q == UOP_PUTBACK && !aside_valid[m_word[2:0]])
      aside_slab[m_word[2:0]] <= m_slab_q;
  end

  // RELEASE GATE
  // A release waits until the window holds no line of the slab and every metadata write
  // counted up to the moment the slab reached the head of this queue has its response. The
  // write test is kept once met, since meta_done can run far past the mark while a line stays.
  logic [12:0] release_fifo [4];
  logic [2:0]  release_fill;
  logic [1:0]  release_head;
  logic [1:0]  release_tail;
  logic [11:0] release_mark;
  logic [1:0]  release_age;
  logic        release_pop;
  logic [11:0] meta_gap;
  logic        meta_reached;
  logic        meta_reached_q;

  assign release_room = (release_fill != 3'd4);
  assign check_slab = release_fifo[release_head];
  assign meta_gap = meta_done - release_mark;
  assign meta_reached = meta_reached_q | (release_age[1] & (meta_gap < 12'd2048));
  assign release_pop = release_valid & release_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_fill <= '0;
      release_head <= '0;
      release_tail <= '0;
      release_age <= '0;
      release_valid <= 1'b0;
      meta_reached_q <= 1'b0;
    end else begin
      if (release_push)
        release_tail <= release_tail + 2'd1;
      if (release_pop)
        release_head <= release_head + 2'd1;
      release_fill <= release_fill + {2'd0, release_push} - {2'd0, release_pop};
      if (release_fill == 3'd0 || release_pop) begin
        release_age <= '0;
      end else if (release_age != 2'd3) begin
        release_age <= release_age + 2'd1;
      end
      meta_reached_q <= meta_reached & (release_fill != 3'd0) & ~release_pop;
      if (release_fill == 3'd0 || release_pop || release_valid)
        release_valid <= release_valid & ~release_pop;
      else
        release_valid <= (release_age == 2'd3) & ~check_resident & meta_reached;
    end
    if (release_age == 2'd1)
      release_mark <= meta_issued;
    if (release_push)
      release_fifo[release_tail] <= release_target;
    release_slab <= check_slab;
  end

endmodule
