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
  input  logic [7:0]   meta_issued,
  input  logic [7:0]   meta_done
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
    UOP_MARK,
    UOP_QUERY
  } uop_t;

  typedef enum logic [1:0] {
    LIST_MOVE,
    LIST_ZERO,
    LIST_PUT,
    LIST_DROP
  } list_t;

  // RECORD WORD
  // Bits 38:26 next, 25:13 prev, 12:3 occupancy minus one, 2:0 class. While a slab is active
  // it sits in no list, so bit 13 (prev bit 0) marks a count of zero that cannot be stored otherwise.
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

  // ISSUE ARBITER
  logic        eng_req;
  uop_t        eng_kind;
  logic [12:0] eng_slab;
  logic [12:0] eng_value;
  logic        eng_grant;

  logic        ext_pick;
  logic        job_pick;
  logic        issue;
  uop_t        issue_kind;
  logic [12:0] issue_slab;
  logic [12:0] issue_value;
  logic [2:0]  issue_class;
  logic [10:0] issue_occ;
  logic [2:0]  issued_q;
  logic        space_ok;
  logic [3:0]  pending_lists;
  logic [3:0]  list_fill;

  assign space_ok = init_done & ~issued_q[0] & ~issued_q[2];
  assign eng_grant = space_ok & eng_req;
  assign job_pick = space_ok & ~eng_req & job_valid & ~job_ready & (job_query | (list_fill + pending_lists < 4'd6));
  assign ext_pick = space_ok & ~eng_req & ~job_pick & rec_valid & ~rec_ready & (list_fill + pending_lists < 4'd6);
  assign issue = eng_grant | job_pick | ext_pick;

  always_comb begin
    issue_kind = eng_kind;
    issue_slab = eng_slab;
    issue_value = eng_value;
    issue_class = rec_class;
    issue_occ = rec_occ;
    if (job_pick) begin
      issue_kind = job_query ? UOP_QUERY : job_drop ? UOP_DROP : UOP_PUTBACK;
      issue_slab = job_slab;
    end else if (ext_pick) begin
      issue_slab = rec_slab;
      case (rec_kind)
        REC_INC: issue_kind = UOP_INC;
        REC_DEC: issue_kind = UOP_DEC;
        default: issue_kind = UOP_CLOSE;
      endcase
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
  logic        s1_forward_q;

  logic        s2_valid_q;
  uop_t        s2_kind_q;
  logic [12:0] s2_slab_q;
  logic [12:0] s2_value_q;
  logic [2:0]  s2_class_q;
  logic [10:0] s2_occ_q;
  logic        s2_forward_q;

  logic        m_valid_q;
  uop_t        m_kind_q;
  logic [12:0] m_slab_q;
  logic [12:0] m_value_q;
  logic [2:0]  m_class_q;
  logic [10:0] m_occ_q;
  logic        m_forward_q;

  logic [38:0] last_word_q;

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
      rec_ready <= ext_pick;
      job_ready <= job_pick;
    end
    if (issue) begin
      s1_kind_q <= issue_kind;
      s1_slab_q <= issue_slab;
      s1_value_q <= issue_value;
      s1_class_q <= issue_class;
      s1_occ_q <= issue_occ;
      s1_forward_q <= issued_q[1] & (s1_slab_q == issue_slab);
    end
    s2_kind_q <= s1_kind_q;
    s2_slab_q <= s1_slab_q;
    s2_value_q <= s1_value_q;
    s2_class_q <= s1_class_q;
    s2_occ_q <= s1_occ_q;
    s2_forward_q <= s1_forward_q;
    m_kind_q <= s2_kind_q;
    m_slab_q <= s2_slab_q;
    m_value_q <= s2_value_q;
    m_class_q <= s2_class_q;
    m_occ_q <= s2_occ_q;
    m_forward_q <= s2_forward_q;
  end

  // MODIFY STAGE
  logic        active_src_valid;
  logic [12:0] active_src;
  logic        active_dst_valid;
  logic [12:0] active_dst;

  logic [38:0] m_word;
  logic [38:0] m_new;
  logic        m_active;
  logic [10:0] m_count;
  logic [10:0] m_after;
  logic        m_counts;

  assign m_word = m_forward_q ? last_word_q : bank_q[m_slab_q[1:0]];
  assign m_active = (active_src_valid & (active_src == m_slab_q)) | (active_dst_valid & (active_dst == m_slab_q));
  assign m_count = (m_active & m_word[13]) ? 11'd0 : {1'b0, m_word[12:3]} + 11'd1;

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
      end
      UOP_CLOSE: begin
        m_after = m_occ_q;
        m_new = {26'd0, m_occ_q[9:0] - 10'd1, m_class_q};
      end
      UOP_TAKE_READ: begin
        m_new[13] = 1'b0;
      end
      UOP_SET_NEXT: begin
        m_new[38:26] = m_value_q;
      end
      UOP_SET_PREV: begin
        m_new[25:13] = m_value_q;
      end
      UOP_MARK: begin
        m_new[13] = 1'b1;
        m_new[12:3] = '0;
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
      if (issue)
        bank_ce_q[issue_slab[1:0]] <= 1'b1;
      if (m_valid_q) begin
        bank_ce_q[m_slab_q[1:0]] <= 1'b1;
        bank_we_q[m_slab_q[1:0]] <= 1'b1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (m_valid_q && m_slab_q[1:0] == 2'(b)) begin
        bank_addr_q[b] <= m_slab_q[12:2];
        bank_wdata_q[b] <= m_new;
      end else if (issue && issue_slab[1:0] == 2'(b)) begin
        bank_addr_q[b] <= issue_slab[12:2];
      end
    end
    if (m_valid_q) begin
      last_word_q <= m_new;
    end
  end

  // ACTIVE SLABS
  logic [12:0] read_prev_q;
  logic [12:0] read_next_q;
  logic        read_done_q;
  logic        take_role_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_src_valid <= 1'b0;
      active_dst_valid <= 1'b0;
      read_done_q <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      read_done_q <= m_valid_q & ((m_kind_q == UOP_READ) | (m_kind_q == UOP_TAKE_READ));
      count_valid <= m_valid_q & (m_kind_q == UOP_QUERY);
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
    read_prev_q <= m_word[25:13];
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
  logic [10:0] d_slots_q [5];
  logic [10:0] d_before_q [5];
  logic [10:0] d_after_q [5];
  logic [14:0] d_rem_before_q [5];
  logic [14:0] d_rem_after_q [5];
  logic [3:0]  d_group_before_q [5];
  logic [3:0]  d_group_after_q [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < 5; d++)
        d_valid_q[d] <= 1'b0;
    end else begin
      d_valid_q[0] <= m_valid_q & (m_counts | (m_kind_q == UOP_CLOSE) | (m_kind_q == UOP_PUTBACK) | (m_kind_q == UOP_DROP));
      for (int d = 1; d < 5; d++)
        d_valid_q[d] <= d_valid_q[d-1];
    end
    d_kind_q[0] <= m_kind_q;
    d_slab_q[0] <= m_slab_q;
    d_class_q[0] <= m_class_sel;
    d_active_q[0] <= m_active;
    d_slots_q[0] <= slots_table[m_class_sel];
    d_before_q[0] <= (m_kind_q == UOP_CLOSE) ? 11'd0 : m_count;
    d_after_q[0] <= m_after;
    d_rem_before_q[0] <= {m_count, 4'd0};
    d_rem_after_q[0] <= {m_after, 4'd0};
    d_group_before_q[0] <= '0;
    d_group_after_q[0] <= '0;
    for (int d = 1; d < 5; d++) begin
      logic [14:0] divisor;
      divisor = {4'd0, d_slots_q[d-1]} << (4 - d);
      d_kind_q[d] <= d_kind_q[d-1];
      d_slab_q[d] <= d_slab_q[d-1];
      d_class_q[d] <= d_class_q[d-1];
      d_active_q[d] <= d_active_q[d-1];
      d_slots_q[d] <= d_slots_q[d-1];
      d_before_q[d] <= d_before_q[d-1];
      d_after_q[d] <= d_after_q[d-1];
      d_group_before_q[d] <= d_group_before_q[d-1];
      d_group_after_q[d] <= d_group_after_q[d-1];
      d_rem_before_q[d] <= d_rem_before_q[d-1];
      d_rem_after_q[d] <= d_rem_after_q[d-1];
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
  logic [2:0]  list_head;
  logic [2:0]  list_tail;

  logic        l_valid;
  list_t       l_kind;
  logic [12:0] l_slab;
  logic        l_from_valid;
  logic [6:0]  l_from_row;
  logic        l_to_valid;
  logic [6:0]  l_to_row;

  assign list_from_valid = (d_before_q[4] != 11'd0) & (d_before_q[4] < d_slots_q[4]);
  assign list_to_valid = (d_after_q[4] != 11'd0) & (d_after_q[4] < d_slots_q[4]);
  assign list_from_row = {d_class_q[4], d_group_before_q[4]};

  // A put-back carries the zero count in place of a source group.
  assign list_from_flag = (list_push_kind == LIST_PUT) ? (d_after_q[4] == 11'd0) : list_from_valid;
  assign list_to_row = {d_class_q[4], d_group_after_q[4]};

  always_comb begin
    list_push = 1'b0;
    list_push_kind = LIST_MOVE;
    if (d_valid_q[4]) begin
      case (d_kind_q[4])
        UOP_PUTBACK: begin
          list_push = 1'b1;
          list_push_kind = LIST_PUT;
        end
        UOP_DROP: begin
          list_push = 1'b1;
          list_push_kind = LIST_DROP;
        end
        UOP_CLOSE: begin
          list_push = list_to_valid;
        end
        default: begin
          if (d_after_q[4] == 11'd0) begin
            list_push = 1'b1;
            list_push_kind = LIST_ZERO;
          end else if (!d_active_q[4]) begin
            list_push = (list_from_valid != list_to_valid) | (list_from_valid & (list_from_row != list_to_row));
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
      pending_lists <= pending_lists + {3'd0, (job_pick & ~job_query) | ext_pick} - {3'd0, d_valid_q[4]};
    end
    if (list_push)
      list_fifo[list_tail] <= {list_push_kind, d_slab_q[4], list_from_flag, list_from_row, list_to_valid, list_to_row};
  end

  // GROUP TABLE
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
      group_nonempty <= '0;
      group_multi <= '0;
    end else begin
      gt_ce_q <= gt_read | gt_write | ~init_done;
      gt_we_q <= gt_write | ~init_done;
      gt_capture_q <= gt_ce_q & ~gt_we_q;
      if (gt_write) begin
        group_nonempty[gt_row] <= (gt_word[39:26] != 14'd0);
        group_multi[gt_row] <= (gt_word[39:26] > 14'd1);
      end
    end
    gt_addr_q <= init_done ? gt_row : init_count[6:0];
    gt_wdata_q <= init_done ? {24'd0, gt_word} : 64'd0;
    if (gt_capture_q)
      gt_q <= gt_rdata[39:0];
  end

  // LIST ENGINE
  typedef enum logic [4:0] {
    ENG_IDLE,
    ENG_TAKE_WAIT,
    ENG_TAKE_HEAD,
    ENG_UNLINK,
    ENG_UNLINK_WAIT,
    ENG_UNLINK_APPLY,
    ENG_UNLINK_NEXT,
    ENG_UNLINK_PREV,
    ENG_LINK,
    ENG_LINK_WAIT,
    ENG_LINK_APPLY,
    ENG_LINK_NEXT,
    ENG_LINK_PREV,
    ENG_MARK,
    ENG_RELEASE,
    ENG_DONE
  } eng_t;

  eng_t        eng;
  logic [1:0]  eng_wait;
  logic [12:0] eng_target;
  logic [6:0]  eng_row;
  logic        eng_taking;
  logic        eng_link_after;
  logic        eng_release_after;
  logic        eng_read_sent;
  logic [12:0] eng_prev;
  logic [12:0] eng_next;
  logic [12:0] gt_head;
  logic [12:0] gt_tail;
  logic [13:0] gt_length;
  logic        target_active;
  logic        release_room;
  logic        release_push;

  assign gt_head = gt_q[12:0];
  assign gt_tail = gt_q[25:13];
  assign gt_length = gt_q[39:26];
  assign target_active = (active_src_valid & (active_src == l_slab)) | (active_dst_valid & (active_dst == l_slab));

  always_comb begin
    eng_req = 1'b0;
    eng_kind = UOP_READ;
    eng_slab = eng_target;
    eng_value = '0;
    gt_read = 1'b0;
    gt_write = 1'b0;
    gt_row = eng_row;
    gt_word = gt_q;
    list_pop = 1'b0;
    release_push = 1'b0;
    case (eng)
      ENG_IDLE: begin
        if (init_done && take_req && !take_done) begin
          gt_read = 1'b1;
          gt_row = take_row;
        end
      end
      ENG_UNLINK: begin
        gt_read = ~eng_read_sent;
        eng_req = 1'b1;
        eng_kind = eng_taking ? UOP_TAKE_READ : UOP_READ;
      end
      ENG_UNLINK_APPLY: begin
        gt_write = 1'b1;
        gt_word[39:26] = gt_length - 14'd1;
        if (gt_head == eng_target)
          gt_word[12:0] = eng_next;
        if (gt_tail == eng_target)
          gt_word[25:13] = eng_prev;
      end
      ENG_UNLINK_NEXT: begin
        eng_req = 1'b1;
        eng_kind = UOP_SET_NEXT;
        eng_slab = eng_prev;
        eng_value = eng_next;
      end
      ENG_UNLINK_PREV: begin
        eng_req = 1'b1;
        eng_kind = UOP_SET_PREV;
        eng_slab = eng_next;
        eng_value = eng_prev;
      end
      ENG_LINK: begin
        gt_read = 1'b1;
      end
      ENG_LINK_APPLY: begin
        gt_write = 1'b1;
        gt_word[39:26] = gt_length + 14'd1;
        gt_word[25:13] = eng_target;
        if (gt_length == 14'd0)
          gt_word[12:0] = eng_target;
      end
      ENG_LINK_NEXT: begin
        eng_req = 1'b1;
        eng_kind = UOP_SET_NEXT;
        eng_slab = eng_prev;
        eng_value = eng_target;
      end
      ENG_LINK_PREV: begin
        eng_req = 1'b1;
        eng_kind = UOP_SET_PREV;
        eng_value = eng_prev;
      end
      ENG_MARK: begin
        eng_req = 1'b1;
        eng_kind = UOP_MARK;
      end
      ENG_RELEASE: begin
        release_push = release_room;
      end
      ENG_DONE: begin
        list_pop = ~eng_taking & ~eng_link_after & ~eng_release_after;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eng <= ENG_IDLE;
      take_done <= 1'b0;
      emptied_valid <= 1'b0;
      eng_taking <= 1'b0;
      eng_read_sent <= 1'b0;
    end else begin
      take_done <= 1'b0;
      emptied_valid <= 1'b0;
      case (eng)
        ENG_IDLE: begin
          eng_link_after <= 1'b0;
          eng_release_after <= 1'b0;
          eng_read_sent <= 1'b0;
          eng_wait <= 2'd0;
          if (init_done && take_req && !take_done) begin
            eng_taking <= 1'b1;
            take_role_q <= take_dst;
            eng_row <= take_row;
            eng <= ENG_TAKE_WAIT;
          end else if (l_valid) begin
            eng_taking <= 1'b0;
            eng_target <= l_slab;
            case (l_kind)
              LIST_MOVE: begin
                eng_row <= l_from_valid ? l_from_row : l_to_row;
                eng_link_after <= l_from_valid & l_to_valid & ~target_active;
                if (target_active)
                  eng <= ENG_DONE;
                else if (l_from_valid)
                  eng <= ENG_UNLINK;
                else
                  eng <= ENG_LINK;
              end
              LIST_ZERO: begin
                eng_row <= l_from_row;
                eng_release_after <= 1'b1;
                if (target_active) begin
                  emptied_valid <= 1'b1;
                  emptied_slab <= l_slab;
                  eng <= ENG_MARK;
                end else if (l_from_valid) begin
                  eng <= ENG_UNLINK;
                end else begin
                  eng <= ENG_RELEASE;
                end
              end
              LIST_PUT: begin
                eng_row <= l_to_row;
                if (l_to_valid)
                  eng <= ENG_LINK;
                else if (l_from_valid)
                  eng <= ENG_RELEASE;
                else
                  eng <= ENG_DONE;
              end
              default: begin
                eng <= ENG_RELEASE;
              end
            endcase
          end
        end

        ENG_TAKE_WAIT: begin
          eng_wait <= eng_wait + 2'd1;
          if (eng_wait == 2'd2)
            eng <= ENG_TAKE_HEAD;
        end

        ENG_TAKE_HEAD: begin
          eng_target <= gt_head;
          if (gt_length == 14'd0) begin
            take_done <= 1'b1;
            take_found <= 1'b0;
            eng <= ENG_IDLE;
          end else begin
            eng <= ENG_UNLINK;
          end
        end

        ENG_UNLINK: begin
          eng_read_sent <= 1'b1;
          if (eng_grant)
            eng <= ENG_UNLINK_WAIT;
        end

        ENG_UNLINK_WAIT: begin
          if (read_done_q) begin
            eng_prev <= read_prev_q;
            eng_next <= read_next_q;
            eng <= ENG_UNLINK_APPLY;
          end
        end

        ENG_UNLINK_APPLY: begin
          if (gt_head != eng_target)
            eng <= ENG_UNLINK_NEXT;
          else if (gt_tail != eng_target)
            eng <= ENG_UNLINK_PREV;
          else
            eng <= ENG_DONE;
        end

        ENG_UNLINK_NEXT: begin
          if (eng_grant)
            eng <= (gt_tail != eng_target) ? ENG_UNLINK_PREV : ENG_DONE;
        end

        ENG_UNLINK_PREV: begin
          if (eng_grant)
            eng <= ENG_DONE;
        end

        ENG_LINK: begin
          eng_wait <= 2'd0;
          eng <= ENG_LINK_WAIT;
        end

        ENG_LINK_WAIT: begin
          eng_wait <= eng_wait + 2'd1;
          if (eng_wait == 2'd1)
            eng <= ENG_LINK_APPLY;
        end

        ENG_LINK_APPLY: begin
          eng_prev <= gt_tail;
          eng <= (gt_length == 14'd0) ? ENG_DONE : ENG_LINK_NEXT;
        end

        ENG_LINK_NEXT: begin
          if (eng_grant)
            eng <= ENG_LINK_PREV;
        end

        ENG_LINK_PREV: begin
          if (eng_grant)
            eng <= ENG_DONE;
        end

        ENG_MARK: begin
          if (eng_grant) begin
            eng_release_after <= 1'b0;
            eng <= ENG_DONE;
          end
        end

        ENG_RELEASE: begin
          if (release_room) begin
            eng_release_after <= 1'b0;
            eng <= ENG_DONE;
          end
        end

        ENG_DONE: begin
          if (eng_taking) begin
            take_done <= 1'b1;
            take_found <= 1'b1;
            take_slab <= eng_target;
            eng <= ENG_IDLE;
          end else if (eng_link_after) begin
            eng_link_after <= 1'b0;
            eng_row <= l_to_row;
            eng <= ENG_LINK;
          end else if (eng_release_after) begin
            eng <= ENG_RELEASE;
          end else begin
            eng <= ENG_IDLE;
          end
        end

        default: begin
          eng <= ENG_IDLE;
        end
      endcase
    end
  end

  // RELEASE GATE
  // A release waits until the window holds no line of the slab and every metadata write
  // counted up to the moment the slab reached the head of this queue has its response.
  logic [12:0] release_fifo [4];
  logic [2:0]  release_fill;
  logic [1:0]  release_head;
  logic [1:0]  release_tail;
  logic [7:0]  release_mark;
  logic [1:0]  release_age;
  logic        release_pop;
  logic [7:0]  meta_gap;

  assign release_room = (release_fill != 3'd4);
  assign check_slab = release_fifo[release_head];
  assign meta_gap = meta_done - release_mark;
  assign release_pop = release_valid & release_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_fill <= '0;
      release_head <= '0;
      release_tail <= '0;
      release_age <= '0;
      release_valid <= 1'b0;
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
      if (release_fill == 3'd0 || release_pop || release_valid)
        release_valid <= release_valid & ~release_pop;
      else
        release_valid <= (release_age == 2'd3) & ~check_resident & (meta_gap < 8'd128);
    end
    if (release_age == 2'd1)
      release_mark <= meta_issued;
    if (release_push)
      release_fifo[release_tail] <= eng_target;
    release_slab <= check_slab;
  end

endmodule
