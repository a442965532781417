// Channel controller model for the slc testbench: an AXI4 slave over a sparse memory.
module slc_tb_axi
  import slc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // SETTINGS
  int read_latency = 8;
  int write_latency = 8;
  int aw_percent = 100;
  int w_percent = 100;
  int ar_percent = 100;
  int r_percent = 100;
  int b_percent = 100;
  bit hold_aw = 0;
  bit hold_w = 0;
  bit hold_ar = 0;
  bit hold_r = 0;
  bit hold_b = 0;
  int ar_pulse = 0;                  // arready high one cycle in this many, 0 for off
  bit shuffle = 1;                   // reorder responses and interleave read beats across IDs

  // ERROR INJECTION, ONE SHOT EACH
  logic [39:0] read_error_address = '1;
  int data_write_error_countdown = -1;
  int meta_read_error_countdown = -1;
  int meta_write_error_countdown = -1;
  int injected_read_errors = 0;
  int injected_write_errors = 0;
  int injected_meta_errors = 0;
  logic [39:0] write_error_source = '0;  // object read under the ID of the failed write

  // MEMORY
  logic [255:0] memory [longint];    // by beat address (byte address / 32)
  int pending_write [longint];       // write beats with no write response yet
  logic [3:0] pending_id [longint];  // ID of the last of them
  int slab_writes [int];             // writes to a slab with no write response yet

  // OBSERVATION
  longint cycle = 0;
  int ar_count = 0;
  logic [39:0] last_ar_address = '0;
  int data_read_lasts = 0;
  int data_w_beats = 0;
  int data_aw_count = 0;
  int meta_aw_count = 0;
  logic [39:0] last_aw_address = '0;
  longint last_wlast_cycle = 0;
  logic [3:0] last_wlast_id = '0;
  bit log_reads = 0;
  longint read_log_cycle [$];
  logic [39:0] read_log_address [$];
  logic [39:0] id_read_address [16];
  logic [39:0] watch_address = '1;   // AR bursts that start here are counted
  int watch_reads = 0;
  longint byte_answer_cycle [int];   // last response to a one-byte map write, by slab
  int byte_answers = 0;
  int near_releases = 0;             // RELEASEs and map loads within 60 cycles of such a response
  int near_loads = 0;

  typedef struct {
    int tag;
    logic [3:0] id;
    logic [39:0] address;
    int length;
    int beat;
    longint ready_at;
    int error_beat;
    logic [1:0] response;
  } read_burst_t;

  typedef struct {
    int tag;
    logic [3:0] id;
    logic [39:0] address;
    int length;
    int beat;
    logic [1:0] response;
    longint ready_at;
  } write_burst_t;

  typedef struct {
    int tag;
    longint beat_address;
    logic [255:0] data;
    logic [31:0] strobe;
  } staged_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobe;
    logic last;
  } early_t;

  read_burst_t reads [$];
  write_burst_t writes [$];           // address accepted, data still arriving
  write_burst_t responses [$];        // data complete, waiting for its write response
  staged_t staged [$];
  early_t early [$];
  int next_tag = 0;
  int r_tag = -1;
  int b_tag = -1;

  // previous cycle, for the stability checks
  logic aw_pending = 0;
  logic [51:0] aw_held;
  logic w_pending = 0;
  logic [288:0] w_held;
  logic ar_pending = 0;
  logic [51:0] ar_held;

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && responses.size() == 0 && early.size() == 0;
  endfunction

  function automatic logic [255:0] read_beat(longint beat_address);
    if (memory.exists(beat_address)) return memory[beat_address];
    return '0;
  endfunction

  function automatic bit roll(int percent);
    return percent >= 100 || int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic longint beat_of(logic [39:0] address, int beat);
    return longint'(address >> 5) + longint'(beat);
  endfunction

  task automatic clear();
    reads.delete();
    writes.delete();
    responses.delete();
    staged.delete();
    early.delete();
    pending_write.delete();
    pending_id.delete();
    slab_writes.delete();
    byte_answer_cycle.delete();
    r_tag = -1;
    b_tag = -1;
    aw_pending = 0;
    w_pending = 0;
    ar_pending = 0;
  endtask

  // NEW PART
  task automatic restore_defaults();
    read_latency = 8;
    write_latency = 8;
    aw_percent = 100;
    w_percent = 100;
    ar_percent = 100;
    r_percent = 100;
    b_percent = 100;
    hold_aw = 0;
    hold_w = 0;
    hold_ar = 0;
    hold_r = 0;
    hold_b = 0;
    ar_pulse = 0;
    shuffle = 1;
    read_error_address = '1;
    data_write_error_countdown = -1;
    meta_read_error_countdown = -1;
    meta_write_error_countdown = -1;
    injected_read_errors = 0;
    injected_write_errors = 0;
    injected_meta_errors = 0;
    write_error_source = '0;
    memory.delete();
    ar_count = 0;
    last_ar_address = '0;
    data_read_lasts = 0;
    data_w_beats = 0;
    data_aw_count = 0;
    meta_aw_count = 0;
    last_aw_address = '0;
    last_wlast_cycle = 0;
    last_wlast_id = '0;
    foreach (id_read_address[id]) id_read_address[id] = '0;
    log_reads = 0;
    read_log_cycle.delete();
    read_log_address.delete();
    watch_address = '1;
    watch_reads = 0;
    byte_answers = 0;
    near_releases = 0;
    near_loads = 0;
    next_tag = 0;
    clear();
  endtask

  // ADDRESS CHANNELS
  task automatic accept_ar();
    read_burst_t burst;
    int area;
    area = area_of(araddr);
    slc_tb.front.check_access(0, arid, araddr, int'(arlen));
    if (araddr[4:0] != 0) slc_tb.fail($sformatf("AR address %h is not 32-byte aligned", araddr));
    if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096) slc_tb.fail($sformatf("AR burst at %h of %0d beats crosses 4 KB", araddr, int'(arlen) + 1));
    for (int beat = 0; beat <= int'(arlen); beat++) begin
      if (pending_write.exists(beat_of(araddr, beat))) begin
        slc_tb.fail($sformatf("AR at %h reads a beat whose write has no response yet", araddr));
        break;
      end
    end

    burst.tag = next_tag++;
    burst.id = arid;
    burst.address = araddr;
    burst.length = int'(arlen) + 1;
    burst.beat = 0;
    burst.ready_at = cycle + longint'(read_latency);
    burst.error_beat = -1;
    burst.response = OKAY;
    if (araddr == read_error_address) begin
      burst.error_beat = burst.length > 3 ? 3 : burst.length - 1;
      burst.response = SLVERR;
      read_error_address = '1;
      injected_read_errors++;
    end else if (area != AREA_DATA && meta_read_error_countdown >= 0) begin
      if (meta_read_error_countdown == 0) begin
        burst.error_beat = 0;
        burst.response = DECERR;
        injected_meta_errors++;
      end
      meta_read_error_countdown--;
    end
    reads.push_back(burst);

    ar_count++;
    last_ar_address = araddr;
    if (log_reads) begin
      read_log_cycle.push_back(cycle);
      read_log_address.push_back(araddr);
    end
    if (araddr == watch_address) watch_reads++;
    if (area == AREA_MAP && byte_answer_cycle.exists(slab_of(araddr)) && cycle - byte_answer_cycle[slab_of(araddr)] <= 60) near_loads++;
    if (area == AREA_DATA) id_read_address[arid] = araddr;
  endtask

  task automatic accept_aw();
    write_burst_t burst;
    int area;
    int slab;
    area = area_of(awaddr);
    slab = slab_of(awaddr);
    slc_tb.front.check_access(1, awid, awaddr, int'(awlen));
    if (int'(awaddr[11:5]) * 32 + 32 * (int'(awlen) + 1) > 4096) slc_tb.fail($sformatf("AW burst at %h of %0d beats crosses 4 KB", awaddr, int'(awlen) + 1));
    for (int beat = 0; beat <= int'(awlen); beat++) begin
      longint key;
      key = beat_of(awaddr, beat);
      // Writes of one ID complete in order, so only an overlap across IDs is a hazard.
      if (pending_write.exists(key)) begin
        if (pending_id[key] != awid) slc_tb.fail($sformatf("AW at %h with ID %0d overlaps a write of ID %0d whose response is outstanding", awaddr, awid, pending_id[key]));
        pending_write[key] = pending_write[key] + 1;
      end else begin
        pending_write[key] = 1;
      end
      pending_id[key] = awid;
    end
    slab_writes[slab] = slab_writes.exists(slab) ? slab_writes[slab] + 1 : 1;

    burst.tag = next_tag++;
    burst.id = awid;
    burst.address = awaddr;
    burst.length = int'(awlen) + 1;
    burst.beat = 0;
    burst.response = OKAY;
    burst.ready_at = 0;
    if (area == AREA_DATA) begin
      data_aw_count++;
      if (data_write_error_countdown >= 0) begin
        if (data_write_error_countdown == 0) begin
          burst.response = DECERR;
          injected_write_errors++;
          write_error_source = id_read_address[awid];
        end
        data_write_error_countdown--;
      end
    end else begin
      meta_aw_count++;
      if (meta_write_error_countdown >= 0) begin
        if (meta_write_error_countdown == 0) begin
          burst.response = DECERR;
          injected_meta_errors++;
        end
        meta_write_error_countdown--;
      end
    end
    writes.push_back(burst);
    last_aw_address = awaddr;
    take_early_beats();
  endtask

  // WRITE DATA
  task automatic store_beat(logic [255:0] data, logic [31:0] strobe, logic last);
    staged_t beat;
    logic [39:0] address;
    address = writes[0].address;
    beat.tag = writes[0].tag;
    beat.beat_address = beat_of(address, writes[0].beat);
    beat.data = data;
    beat.strobe = strobe;
    if (writes[0].beat == 0 && address[4:0] != 0 && (strobe & ((32'd1 << address[4:0]) - 1)) != 0) begin
      slc_tb.fail($sformatf("W strobes %h below the unaligned address %h", strobe, address));
    end
    if (last != (writes[0].beat == writes[0].length - 1)) begin
      slc_tb.fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", last, writes[0].beat, writes[0].length, address));
    end
    slc_tb.front.check_write_beat(40'(beat.beat_address << 5), data, strobe);
    if (area_of(address) == AREA_DATA) data_w_beats++;
    staged.push_back(beat);
    writes[0].beat++;
    if (writes[0].beat == writes[0].length) begin
      writes[0].ready_at = cycle + longint'(write_latency);
      if (last) begin
        last_wlast_cycle = cycle;
        last_wlast_id = writes[0].id;
      end
      responses.push_back(writes[0]);
      void'(writes.pop_front());
    end
  endtask

  task automatic take_early_beats();
    while (early.size() > 0 && writes.size() > 0) begin
      store_beat(early[0].data, early[0].strobe, early[0].last);
      void'(early.pop_front());
    end
  endtask

  task automatic accept_w();
    early_t beat;
    beat.data = wdata;
    beat.strobe = wstrb;
    beat.last = wlast;
    early.push_back(beat);
    take_early_beats();
  endtask

  // RESPONSES
  task automatic finish_b();
    int index;
    int slab;
    index = -1;
    foreach (responses[position]) if (responses[position].tag == b_tag) index = position;
    if (index < 0) return;
    for (int position = 0; position < staged.size(); ) begin
      if (staged[position].tag == b_tag) begin
        longint key;
        logic [255:0] value;
        key = staged[position].beat_address;
        if (responses[index].response == OKAY) begin
          value = read_beat(key);
          for (int lane = 0; lane < 32; lane++) begin
            if (staged[position].strobe[lane]) value[8*lane +: 8] = staged[position].data[8*lane +: 8];
          end
          memory[key] = value;
        end
        staged.delete(position);
      end else begin
        position++;
      end
    end
    for (int beat = 0; beat < responses[index].length; beat++) begin
      longint key;
      key = beat_of(responses[index].address, beat);
      if (pending_write.exists(key)) begin
        if (pending_write[key] <= 1) pending_write.delete(key);
        else pending_write[key] = pending_write[key] - 1;
      end
    end
    slab = slab_of(responses[index].address);
    if (area_of(responses[index].address) == AREA_MAP && responses[index].length == 1) begin
      byte_answer_cycle[slab] = cycle;
      byte_answers++;
    end
    if (slab_writes.exists(slab)) begin
      if (slab_writes[slab] <= 1) slab_writes.delete(slab);
      else slab_writes[slab] = slab_writes[slab] - 1;
    end
    responses.delete(index);
    b_tag = -1;
  endtask

  task automatic choose_b();
    int candidates [$];
    bit seen [int];
    foreach (responses[position]) begin
      if (seen.exists(int'(responses[position].id))) continue;
      seen[int'(responses[position].id)] = 1;
      if (responses[position].ready_at <= cycle) candidates.push_back(position);
      if (!shuffle) break;
    end
    if (candidates.size() == 0 || hold_b || !roll(b_percent)) begin
      bvalid <= 1'b0;
      return;
    end
    begin
      int position;
      position = candidates[shuffle ? $urandom_range(candidates.size() - 1, 0) : 0];
      b_tag = responses[position].tag;
      bvalid <= 1'b1;
      bid <= responses[position].id;
      bresp <= responses[position].response;
    end
  endtask

  task automatic finish_r();
    int index;
    index = -1;
    foreach (reads[position]) if (reads[position].tag == r_tag) index = position;
    if (index < 0) return;
    if (area_of(reads[index].address) == AREA_MAP) begin
      slc_tb.front.check_map_read(40'(beat_of(reads[index].address, reads[index].beat) << 5), rdata);
    end
    reads[index].beat++;
    if (reads[index].beat == reads[index].length) begin
      if (area_of(reads[index].address) == AREA_DATA) data_read_lasts++;
      reads.delete(index);
    end
    r_tag = -1;
  endtask

  task automatic choose_r();
    int candidates [$];
    bit seen [int];
    foreach (reads[position]) begin
      if (seen.exists(int'(reads[position].id))) continue;
      seen[int'(reads[position].id)] = 1;
      if (reads[position].ready_at <= cycle) candidates.push_back(position);
      if (!shuffle) break;
    end
    if (candidates.size() == 0 || hold_r || !roll(r_percent)) begin
      rvalid <= 1'b0;
      return;
    end
    begin
      int position;
      read_burst_t burst;
      position = candidates[shuffle ? $urandom_range(candidates.size() - 1, 0) : 0];
      burst = reads[position];
      r_tag = burst.tag;
      rvalid <= 1'b1;
      rid <= burst.id;
      rdata <= read_beat(beat_of(burst.address, burst.beat));
      rresp <= (burst.beat == burst.error_beat) ? burst.response : OKAY;
      rlast <= (burst.beat == burst.length - 1);
    end
  endtask

  // RELEASE ORDER
  // Judged at the acceptance of RELEASE, before this edge's write response is taken, so that a response in the
  // same cycle does not excuse it.
  task automatic check_release();
    int slab;
    if (!(slc_tb.commit_valid && slc_tb.commit_ready && slc_tb.commit_data[63:60] == OP_RELEASE)) return;
    slab = int'(slc_tb.commit_data[44:32]);
    if (slab_writes.exists(slab)) begin
      slc_tb.fail($sformatf("RELEASE of slab %h accepted with %0d of its writes unanswered", slab, slab_writes[slab]));
    end else if (awvalid && area_of(awaddr) != AREA_NONE && slab_of(awaddr) == slab) begin
      slc_tb.fail($sformatf("RELEASE of slab %h accepted while a write at %h waits on AW", slab, awaddr));
    end
    if (byte_answer_cycle.exists(slab) && cycle - byte_answer_cycle[slab] <= 60) near_releases++;
  endtask

  // CHANNEL PROCESS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      clear();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
    end else begin
      if (aw_pending && (!awvalid || {awid, awaddr, awlen} != aw_held)) slc_tb.fail("AW valid dropped or payload changed before the transfer");
      if (w_pending && (!wvalid || {wdata, wstrb, wlast} != w_held)) slc_tb.fail("W valid dropped or payload changed before the transfer");
      if (ar_pending && (!arvalid || {arid, araddr, arlen} != ar_held)) slc_tb.fail("AR valid dropped or payload changed before the transfer");
      aw_pending = awvalid && !awready;
      aw_held = {awid, awaddr, awlen};
      w_pending = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
      ar_pending = arvalid && !arready;
      ar_held = {arid, araddr, arlen};

      check_release();
      if (awvalid && awready) accept_aw();
      if (wvalid && wready) accept_w();
      if (arvalid && arready) accept_ar();
      if (bvalid && bready) finish_b();
      if (rvalid && rready) finish_r();

      awready <= !hold_aw && roll(aw_percent);
      wready <= !hold_w && roll(w_percent);
      if (ar_pulse > 0) arready <= !hold_ar && (cycle % longint'(ar_pulse) == 0);
      else arready <= !hold_ar && roll(ar_percent);
      if (!bvalid || bready) choose_b();
      if (!rvalid || rready) choose_r();
    end
  end

endmodule
