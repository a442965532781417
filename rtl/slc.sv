// Size-class slab consolidator of one memory channel.
module slc #(
  parameter int PMT_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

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

  input  logic         free_valid,
  output logic         free_ready,
  input  logic [63:0]  free_data,
  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [63:0]  commit_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  // Scan holds the core reset released, so the synchronizer is kept out of reset as well.
  logic core_released;
  logic core_rst;
  logic [16:0] unused_scan;

  slc_sync #(
    .RESET_VALUE (1'b0),
    .STAGES      (2)
  ) u_rst_sync (
    .clk    (clk),
    .arst_n (rst_n | scan_mode),
    .d      (1'b1),
    .q      (core_released)
  );

  assign core_rst = ~core_released & ~scan_mode;
  assign scan_out = '0;
  assign unused_scan = {scan_en, scan_in};

  // REGISTER PORT
  logic        core_req;
  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  slc_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst   (core_rst),
    .scan_mode  (scan_mode),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  // CONFIGURATION
  logic        init_done;
  logic [15:0] drain_cycles;
  logic [87:0] class_slots;
  logic [6:0]  slab_base;
  logic [16:0] map_base;
  logic [14:0] bptr_base;
  logic [7:0]  job_size;
  logic [10:0] job_slots;
  logic [3:0]  src_max_group;

  // SELECTION AND JOBS
  logic [7:0]  eligible;
  logic [31:0] low_group;
  logic [31:0] high_group;
  logic        take_req;
  logic [6:0]  take_row;
  logic        take_dst;
  logic        take_done;
  logic        take_found;
  logic [12:0] take_slab;
  logic        job_start;
  logic [12:0] start_src;
  logic [12:0] start_dst;
  logic        start_dst_valid;
  logic        dest_req;
  logic        dest_ack;
  logic        dest_found;
  logic [12:0] dest_slab;
  logic        job_done;

  // EVENTS
  logic        ev_move;
  logic        ev_free_ack;
  logic        ev_cancel;
  logic        ev_retarget;
  logic        ev_release;
  logic        ev_reserved;
  logic        ev_close;
  logic        ev_object_error;
  logic        err_valid;
  logic [5:0]  err_cause;
  logic        err_where;
  logic [12:0] err_slab;
  logic [9:0]  err_slot;

  // REWRITER TO MOVER
  logic        src_valid;
  logic [12:0] src_slab;
  logic        scan_req;
  logic [3:0]  scan_line;
  logic [9:0]  scan_from;
  logic        scan_grant;
  logic        cand_valid;
  logic [21:0] cand_handle;
  logic [9:0]  cand_src_slot;
  logic [12:0] cand_dst_slab;
  logic [9:0]  cand_dst_slot;
  logic [2:0]  cand_stage;
  logic        ins_done;
  logic        ins_ok;
  logic        move_valid;
  logic [2:0]  move_stage;
  logic        move_grant;
  logic        ret_valid;
  logic [2:0]  ret_stage;
  logic [12:0] ret_slab;
  logic [9:0]  ret_slot;
  logic        ret_grant;
  logic        abort_valid;
  logic [2:0]  abort_stage;
  logic        moves_open;
  logic        source_free;
  logic [9:0]  source_free_slot;

  // OPERATION STREAM
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [12:0] op_slab;
  logic [9:0]  op_slot;
  logic [2:0]  op_class;
  logic [10:0] op_occ;
  logic        op_ready;

  // WINDOW
  logic        scan_done;
  logic        scan_found;
  logic [9:0]  scan_slot;
  logic        reserve_req;
  logic [3:0]  reserve_line;
  logic        reserve_done;
  logic        reserve_found;
  logic [9:0]  reserve_slot;
  logic        alloc_req;
  logic [12:0] alloc_slab;
  logic        alloc_done;
  logic [3:0]  alloc_line;
  logic        row_write_req;
  logic [3:0]  row_write_line;
  logic [1:0]  row_write_row;
  logic [255:0] row_write_data;
  logic        row_write_grant;
  logic        row_read_req;
  logic [3:0]  row_read_line;
  logic [1:0]  row_read_row;
  logic        row_read_grant;
  logic        row_read_valid;
  logic [255:0] row_read_data;
  logic        line_loaded;
  logic        line_writeback;
  logic        line_release;
  logic [3:0]  line_select;
  logic [12:0] check_slab;
  logic [12:0] query_match_slab;
  logic [12:0] query_decide_slab;
  logic        query_match_held;
  logic        query_decide_held;
  logic        alloc_block;
  logic        check_resident;
  logic        byte_valid;
  logic [12:0] byte_slab;
  logic [9:0]  byte_slot;
  logic        byte_ready;

  // RECORDS
  logic        rec_valid;
  logic [1:0]  rec_kind;
  logic [12:0] rec_slab;
  logic [2:0]  rec_class;
  logic [10:0] rec_occ;
  logic        rec_ready;
  logic        job_valid;
  logic        job_drop;
  logic        job_query;
  logic        count_valid;
  logic [10:0] count_value;
  logic [12:0] job_slab;
  logic        job_ready;
  logic        emptied_valid;
  logic [12:0] emptied_slab;
  logic [127:0] group_nonempty;
  logic [127:0] group_multi;
  logic        release_valid;
  logic [12:0] release_slab;
  logic        release_grant;
  logic [11:0] meta_issued;
  logic [11:0] meta_done;

  slc_seq u_seq (
    .clk             (clk),
    .rst             (core_rst),
    .core_req        (core_req),
    .core_we         (core_we),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .init_done       (init_done),
    .drain_cycles    (drain_cycles),
    .class_slots     (class_slots),
    .slab_base       (slab_base),
    .map_base        (map_base),
    .bptr_base       (bptr_base),
    .job_size        (job_size),
    .job_slots       (job_slots),
    .src_max_group   (src_max_group),
    .eligible        (eligible),
    .low_group       (low_group),
    .high_group      (high_group),
    .take_req        (take_req),
    .take_row        (take_row),
    .take_dst        (take_dst),
    .take_done       (take_done),
    .take_found      (take_found),
    .take_slab       (take_slab),
    .job_start       (job_start),
    .start_src       (start_src),
    .start_dst       (start_dst),
    .start_dst_valid (start_dst_valid),
    .dest_req        (dest_req),
    .dest_ack        (dest_ack),
    .dest_found      (dest_found),
    .dest_slab       (dest_slab),
    .job_done        (job_done),
    .ev_move         (ev_move),
    .ev_free_ack     (ev_free_ack),
    .ev_cancel       (ev_cancel),
    .ev_retarget     (ev_retarget),
    .ev_release      (ev_release),
    .ev_reserved     (ev_reserved),
    .ev_close        (ev_close),
    .ev_object_error (ev_object_error),
    .err_valid       (err_valid),
    .err_cause       (err_cause),
    .err_where       (err_where),
    .err_slab        (err_slab),
    .err_slot        (err_slot)
  );

  slc_select u_select (
    .clk            (clk),
    .rst            (core_rst),
    .group_nonempty (group_nonempty),
    .group_multi    (group_multi),
    .src_max_group  (src_max_group),
    .eligible       (eligible),
    .low_group      (low_group),
    .high_group     (high_group)
  );

  slc_records u_records (
    .clk            (clk),
    .rst            (core_rst),
    .class_slots    (class_slots),
    .init_done      (init_done),
    .rec_valid      (rec_valid),
    .rec_kind       (rec_kind),
    .rec_slab       (rec_slab),
    .rec_class      (rec_class),
    .rec_occ        (rec_occ),
    .rec_ready      (rec_ready),
    .job_valid      (job_valid),
    .job_drop       (job_drop),
    .job_query      (job_query),
    .job_slab       (job_slab),
    .job_ready      (job_ready),
    .count_valid    (count_valid),
    .count_value    (count_value),
    .take_req       (take_req),
    .take_row       (take_row),
    .take_dst       (take_dst),
    .take_done      (take_done),
    .take_found     (take_found),
    .take_slab      (take_slab),
    .emptied_valid  (emptied_valid),
    .emptied_slab   (emptied_slab),
    .group_nonempty (group_nonempty),
    .group_multi    (group_multi),
    .release_valid  (release_valid),
    .release_slab   (release_slab),
    .release_grant  (release_grant),
    .check_slab     (check_slab),
    .check_resident (check_resident),
    .meta_issued    (meta_issued),
    .meta_done      (meta_done)
  );

  slc_bitmap u_bitmap (
    .clk             (clk),
    .rst             (core_rst),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_slab         (op_slab),
    .op_slot         (op_slot),
    .op_class        (op_class),
    .op_occ          (op_occ),
    .op_ready        (op_ready),
    .job_slots       (job_slots),
    .scan_done       (scan_done),
    .scan_found      (scan_found),
    .scan_slot       (scan_slot),
    .reserve_req     (reserve_req),
    .reserve_line    (reserve_line),
    .reserve_done    (reserve_done),
    .reserve_found   (reserve_found),
    .reserve_slot    (reserve_slot),
    .alloc_req       (alloc_req),
    .alloc_slab      (alloc_slab),
    .alloc_done      (alloc_done),
    .alloc_line      (alloc_line),
    .row_write_req   (row_write_req),
    .row_write_line  (row_write_line),
    .row_write_row   (row_write_row),
    .row_write_data  (row_write_data),
    .row_write_grant (row_write_grant),
    .row_read_req    (row_read_req),
    .row_read_line   (row_read_line),
    .row_read_row    (row_read_row),
    .row_read_grant  (row_read_grant),
    .row_read_valid  (row_read_valid),
    .row_read_data   (row_read_data),
    .line_loaded     (line_loaded),
    .line_writeback  (line_writeback),
    .line_release    (line_release),
    .line_select     (line_select),
    .query_match_slab  (query_match_slab),
    .query_decide_slab (query_decide_slab),
    .query_match_held  (query_match_held),
    .query_decide_held (query_decide_held),
    .alloc_block     (alloc_block),
    .check_slab      (check_slab),
    .check_resident  (check_resident),
    .byte_valid      (byte_valid),
    .byte_slab       (byte_slab),
    .byte_slot       (byte_slot),
    .byte_ready      (byte_ready),
    .rec_valid       (rec_valid),
    .rec_kind        (rec_kind),
    .rec_slab        (rec_slab),
    .rec_class       (rec_class),
    .rec_occ         (rec_occ),
    .rec_ready       (rec_ready)
  );

  slc_mover u_mover (
    .clk             (clk),
    .rst             (core_rst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .slab_base       (slab_base),
    .map_base        (map_base),
    .bptr_base       (bptr_base),
    .job_size        (job_size),
    .job_slots       (job_slots),
    .job_start       (job_start),
    .start_src       (start_src),
    .start_dst       (start_dst),
    .start_dst_valid (start_dst_valid),
    .dest_req        (dest_req),
    .dest_ack        (dest_ack),
    .dest_found      (dest_found),
    .dest_slab       (dest_slab),
    .job_done        (job_done),
    .src_valid       (src_valid),
    .src_slab        (src_slab),
    .scan_req        (scan_req),
    .scan_line       (scan_line),
    .scan_from       (scan_from),
    .scan_grant      (scan_grant),
    .scan_done       (scan_done),
    .scan_found      (scan_found),
    .scan_slot       (scan_slot),
    .reserve_req     (reserve_req),
    .reserve_line    (reserve_line),
    .reserve_done    (reserve_done),
    .reserve_found   (reserve_found),
    .reserve_slot    (reserve_slot),
    .cand_valid      (cand_valid),
    .cand_handle     (cand_handle),
    .cand_src_slot   (cand_src_slot),
    .cand_dst_slab   (cand_dst_slab),
    .cand_dst_slot   (cand_dst_slot),
    .cand_stage      (cand_stage),
    .ins_done        (ins_done),
    .ins_ok          (ins_ok),
    .move_valid      (move_valid),
    .move_stage      (move_stage),
    .move_grant      (move_grant),
    .ret_valid       (ret_valid),
    .ret_stage       (ret_stage),
    .ret_slab        (ret_slab),
    .ret_slot        (ret_slot),
    .ret_grant       (ret_grant),
    .source_free     (source_free),
    .source_free_slot (source_free_slot),
    .abort_valid     (abort_valid),
    .abort_stage     (abort_stage),
    .moves_open      (moves_open),
    .alloc_req       (alloc_req),
    .alloc_slab      (alloc_slab),
    .alloc_block     (alloc_block),
    .alloc_done      (alloc_done),
    .alloc_line      (alloc_line),
    .row_write_req   (row_write_req),
    .row_write_line  (row_write_line),
    .row_write_row   (row_write_row),
    .row_write_data  (row_write_data),
    .row_write_grant (row_write_grant),
    .row_read_req    (row_read_req),
    .row_read_line   (row_read_line),
    .row_read_row    (row_read_row),
    .row_read_grant  (row_read_grant),
    .row_read_valid  (row_read_valid),
    .row_read_data   (row_read_data),
    .line_loaded     (line_loaded),
    .line_writeback  (line_writeback),
    .line_release    (line_release),
    .line_select     (line_select),
    .byte_valid      (byte_valid),
    .byte_slab       (byte_slab),
    .byte_slot       (byte_slot),
    .byte_ready      (byte_ready),
    .job_valid       (job_valid),
    .job_drop        (job_drop),
    .job_query       (job_query),
    .job_slab        (job_slab),
    .job_ready       (job_ready),
    .count_valid     (count_valid),
    .count_value     (count_value),
    .emptied_valid   (emptied_valid),
    .emptied_slab    (emptied_slab),
    .meta_issued     (meta_issued),
    .meta_done       (meta_done),
    .err_valid       (err_valid),
    .err_cause       (err_cause),
    .err_where       (err_where),
    .err_slab        (err_slab),
    .err_slot        (err_slot),
    .ev_object_error (ev_object_error)
  );

  slc_rewriter #(
    .PMT_ENTRIES (PMT_ENTRIES)
  ) u_rewriter (
    .clk            (clk),
    .rst            (core_rst),
    .scan_mode      (scan_mode),
    .free_valid     (free_valid),
    .free_data      (free_data),
    .free_ready     (free_ready),
    .commit_valid   (commit_valid),
    .commit_data    (commit_data),
    .commit_ready   (commit_ready),
    .init_done      (init_done),
    .drain_cycles   (drain_cycles),
    .class_slots    (class_slots),
    .src_valid      (src_valid),
    .src_slab       (src_slab),
    .scan_req       (scan_req),
    .scan_line      (scan_line),
    .scan_from      (scan_from),
    .scan_grant     (scan_grant),
    .cand_valid     (cand_valid),
    .cand_handle    (cand_handle),
    .cand_src_slot  (cand_src_slot),
    .cand_dst_slab  (cand_dst_slab),
    .cand_dst_slot  (cand_dst_slot),
    .cand_stage     (cand_stage),
    .ins_done       (ins_done),
    .ins_ok         (ins_ok),
    .move_valid     (move_valid),
    .move_stage     (move_stage),
    .move_grant     (move_grant),
    .ret_valid      (ret_valid),
    .ret_stage      (ret_stage),
    .ret_slab       (ret_slab),
    .ret_slot       (ret_slot),
    .ret_grant      (ret_grant),
    .source_free    (source_free),
    .source_free_slot (source_free_slot),
    .abort_valid    (abort_valid),
    .abort_stage    (abort_stage),
    .moves_open     (moves_open),
    .release_valid  (release_valid),
    .release_slab   (release_slab),
    .release_grant  (release_grant),
    .query_match_slab  (query_match_slab),
    .query_decide_slab (query_decide_slab),
    .query_match_held  (query_match_held),
    .query_decide_held (query_decide_held),
    .alloc_slab     (alloc_slab),
    .alloc_block    (alloc_block),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_slab        (op_slab),
    .op_slot        (op_slot),
    .op_class       (op_class),
    .op_occ         (op_occ),
    .op_ready       (op_ready),
    .ev_move        (ev_move),
    .ev_free_ack    (ev_free_ack),
    .ev_cancel      (ev_cancel),
    .ev_retarget    (ev_retarget),
    .ev_release     (ev_release),
    .ev_reserved    (ev_reserved),
    .ev_close       (ev_close)
  );

endmodule
