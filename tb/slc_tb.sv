// Self-checking top-level testbench of slc, written from the interface specification.
module slc_tb;
  import slc_tb_pkg::*;

  // CLOCKS AND RESETS
  real clk_period = 1.0;
  real reg_period = 10.0;
  real reg_phase = 3.3;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // DUT PORTS
  logic         awvalid;
  logic         awready;
  logic [3:0]   awid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic         wvalid;
  logic         wready;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         bvalid;
  logic         bready;
  logic [3:0]   bid;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [3:0]   arid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic         rvalid;
  logic         rready;
  logic [3:0]   rid;
  logic [255:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         free_valid;
  logic         free_ready;
  logic [63:0]  free_data;
  logic         commit_valid;
  logic         commit_ready;
  logic [63:0]  commit_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  slc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (awready),
    .m_axi_awid    (awid),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (wready),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready),
    .m_axi_bid     (bid),
    .m_axi_bresp   (bresp),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_arid    (arid),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .m_axi_rid     (rid),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_data     (free_data),
    .commit_valid  (commit_valid),
    .commit_ready  (commit_ready),
    .commit_data   (commit_data),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  slc_tb_axi axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (awvalid),
    .awready (awready),
    .awid    (awid),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .wvalid  (wvalid),
    .wready  (wready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .bvalid  (bvalid),
    .bready  (bready),
    .bid     (bid),
    .bresp   (bresp),
    .arvalid (arvalid),
    .arready (arready),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .rvalid  (rvalid),
    .rready  (rready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast)
  );

  slc_tb_front front (
    .clk          (clk),
    .rst_n        (rst_n),
    .free_valid   (free_valid),
    .free_data    (free_data),
    .free_ready   (free_ready),
    .commit_valid (commit_valid),
    .commit_data  (commit_data),
    .commit_ready (commit_ready)
  );

  // FAILURES
  int failures = 0;
  string test = "workload";

  task automatic fail(string text);
    failures++;
    if (failures <= 40) $display("check failed in core cycle %0d: %s", axi.cycle, text);
  endtask

  task automatic finish_run();
    front.final_checks();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test);
    end
    $finish;
  endtask

  // RESET MONITORS
  int core_reset_edges = 0;
  int core_release_edges = 1000;
  int reg_reset_edges = 0;
  int resets_seen = 0;
  int ready_limit = 200;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
      // The edge at which rst_n falls may not see it yet, so outputs are judged from the edge after.
      if (core_reset_edges >= 2 && (free_ready || awvalid || wvalid || arvalid || bready || rready || commit_valid)) begin
        fail($sformatf("an output is high %0d cycles into rst_n (free_ready %0d awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d commit_valid %0d)",
                       core_reset_edges, free_ready, awvalid, wvalid, arvalid, bready, rready, commit_valid));
      end
    end else begin
      core_reset_edges <= 0;
      if (core_release_edges < 1000) core_release_edges <= core_release_edges + 1;
      if (core_release_edges < 130 && free_ready) fail($sformatf("free_ready high %0d cycles after rst_n, before the group table is cleared", core_release_edges));
      if (core_release_edges == ready_limit && !free_ready) fail($sformatf("free_ready still low %0d cycles after rst_n", ready_limit));
      if (core_release_edges == 2 && $isunknown({awvalid, wvalid, arvalid, bready, rready, free_ready, commit_valid, reg_ack})) begin
        fail("a control output is unknown after reset");
      end
    end
  end

  // The requester drives from an initial block, where Verilator makes a non-blocking assignment
  // blocking, so a phantom needs reg_req low at the edge before as well.
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;
  bit   reg_reset_acted = 1'b0;  // no output is judged before the first reset has acted
  int   core_reset_reg_edges = 0;  // reg_clk edges since rst_n fell
  int   release_reg_edges = 0;     // reg_clk edges since the later of the two releases
  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_reset_edges >= 2) reg_reset_acted <= 1'b1;
    reg_ack_before <= reg_ack;
    reg_req_before <= reg_req;
    if (!reg_rst_n) begin
      reg_reset_edges <= reg_reset_edges + 1;
    end else begin
      reg_reset_edges <= 0;
    end
    if (!rst_n) begin
      core_reset_reg_edges <= core_reset_reg_edges + 1;
    end else begin
      core_reset_reg_edges <= 0;
    end
    if (!rst_n || !reg_rst_n) begin
      release_reg_edges <= 0;
    end else if (release_reg_edges < 1000) begin
      release_reg_edges <= release_reg_edges + 1;
    end
    if (reg_reset_acted && reg_ack && !reg_ack_before && !reg_req && !reg_req_before) fail("reg_ack rose with no request");
    if (reg_ack && ((!reg_rst_n && reg_reset_edges >= 2) || (!rst_n && core_reset_reg_edges >= 2))) begin
      fail($sformatf("reg_ack high at reg_clk edge %0d of a reset", 1 + (!rst_n ? core_reset_reg_edges : reg_reset_edges)));
    end
  end

  task automatic reset_pulse(bit core, bit register, real length);
    resets_seen++;
    if (core) begin
      rst_n = 1'b0;
      front.core_reset();
    end
    if (register) begin
      reg_resets++;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
    end
    #(length);
    if (core) rst_n = 1'b1;
    if (register) reg_rst_n = 1'b1;
  endtask

  // REGISTER PORT
  // The requester shares reg_rst_n, so a reset of that domain abandons the access (aborted set).
  bit aborted = 0;
  int reg_resets = 0;

  // Accesses are served by one process, which keeps Verilator from inlining the handshake at every call.
  int reg_sequence = 0;
  int reg_served = 0;
  bit reg_command_write;
  logic [11:0] reg_command_address;
  logic [31:0] reg_command_data;
  logic [31:0] reg_result;

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
    int ticket;
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_sequence++;
    ticket = reg_sequence;
    // Each call of this task is inlined, and a wait on the local ticket gave every call a trigger of its own,
    // all of them evaluated in every time step. An event control on reg_served is one trigger for all calls.
    while (reg_served != ticket) @(reg_served);
    value = reg_result;
  endtask

  initial begin
    forever begin
      int waited;
      int resets_before;
      int reg_resets_before;
      bit held_across;  // a core reset came while the request waited
      wait (reg_sequence != reg_served);
      aborted = 0;
      @(posedge reg_clk);
      while (!reg_rst_n) @(posedge reg_clk);
      resets_before = resets_seen;
      reg_resets_before = reg_resets;
      reg_req = 1'b1;
      reg_we = reg_command_write;
      reg_addr = reg_command_address;
      reg_wdata = reg_command_data;
      waited = 0;
      held_across = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (!rst_n && !reg_ack) held_across = 1;
      end while (!reg_ack && waited < 3000 && reg_resets == reg_resets_before);
      reg_result = reg_rdata;
      if (reg_resets != reg_resets_before) begin
        aborted = 1;
        reg_result = 32'h0;
      end else begin
        if (!reg_ack) fail($sformatf("no reg_ack for %s of %h", reg_command_write ? "write" : "read", reg_command_address));
        else if (waited > 13 && resets_seen == resets_before) fail($sformatf("reg_ack after %0d reg_clk cycles for %h", waited, reg_command_address));
        else if (held_across && release_reg_edges > 12) begin
          fail($sformatf("reg_ack %0d reg_clk cycles after the later reset release for %h", release_reg_edges, reg_command_address));
        end
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack && waited < 3000 && reg_resets == reg_resets_before);
        if (reg_ack) fail("reg_ack stays high after reg_req fell");
      end
      while (!reg_rst_n) @(posedge reg_clk);
      reg_served = reg_sequence;
    end
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    reg_read(address, value);
    if (aborted) return;
    if ((value & mask) != (expected & mask)) fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // SETUP
  task automatic set_class(int cls, int size, int slots);
    reg_write(REG_CLASS_CFG + 12'(4 * cls), 32'((slots << 16) | size));
    front.class_size[cls] = size;
    front.class_slots[cls] = slots;
  endtask

  task automatic configure();
    for (int cls = 0; cls < 8; cls++) begin
      front.class_size[cls] = DEFAULT_SIZE[cls];
      front.class_slots[cls] = DEFAULT_SLOTS[cls];
    end
    reg_write(REG_SLAB_BASE, 32'(SLAB_BASE));
    reg_write(REG_MAP_BASE, 32'(MAP_BASE));
    reg_write(REG_BPTR_BASE, 32'(BPTR_BASE));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[1] && polls < 50);
    if (!status[1]) fail("STATUS.READY never set");
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(30.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready();
    configure();
  endtask

  task automatic enable(int classes);
    reg_write(REG_CTRL, 32'((classes << 8) | 1));
  endtask

  task automatic disable_jobs();
    reg_write(REG_CTRL, 32'h0);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // WAITS
  task automatic wait_moves(int count, int limit);
    int waited;
    waited = 0;
    while (front.moves < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (front.moves < count) fail($sformatf("%0d MOVEs after %0d cycles, expected %0d", front.moves, limit, count));
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!(front.quiet() && axi.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(front.quiet() && axi.idle())) fail($sformatf("links and AXI not quiet after %0d cycles", limit));
  endtask

  // The engine is idle once STATUS.BUSY stays clear and nothing is in flight on any port.
  task automatic wait_idle(int limit);
    logic [31:0] status;
    longint start;
    start = axi.cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0] && front.quiet() && axi.idle()) begin
        cycles(300);
        reg_read(REG_STATUS, status);
        if (!status[0] && front.quiet() && axi.idle()) break;
      end
      if (axi.cycle - start > longint'(limit)) begin
        fail($sformatf("engine not idle after %0d cycles (BUSY %0d, front quiet %0d, AXI idle %0d)", limit, status[0], front.quiet(), axi.idle()));
        break;
      end
    end
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((front.backlog.size() > 0 || front.link_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (front.backlog.size() > 0 || front.link_queue.size() > 0) fail($sformatf("demand link messages not taken after %0d cycles", limit));
  endtask

  // COUNTERS
  int expected_errors = 0;
  int dropped_closes = 0;

  task automatic check_counters();
    logic [31:0] value;
    reg_expect(REG_MOVES, 32'(front.moves));
    reg_expect(REG_FREES, 32'(front.acks));
    reg_expect(REG_CANCELS, 32'(front.cancels));
    reg_expect(REG_RETARGETS, 32'(front.retargets));
    reg_expect(REG_RELEASES, 32'(front.releases));
    reg_expect(REG_ERRORS, 32'(expected_errors));
    reg_read(REG_CLOSES, value);
    if (value != 32'(front.closes_taken) && value != 32'(front.closes_taken + dropped_closes)) begin
      fail($sformatf("CLOSES reads %0d, expected %0d", value, front.closes_taken));
    end
  endtask

  task automatic reset_counts();
    front.moves = 0;
    front.acks = 0;
    front.cancels = 0;
    front.retargets = 0;
    front.releases = 0;
    front.closes_taken = 0;
    expected_errors = 0;
    dropped_closes = 0;
  endtask

  // HELPERS
  function automatic int next_live(int slab, int after);
    for (int slot = after + 1; slot < 1024; slot++) begin
      int index;
      index = slab * 1024 + slot;
      if (front.slot_owner.exists(index) && front.handle_state[front.slot_owner[index]] == 1 && !front.handle_doomed[front.slot_owner[index]]) begin
        return front.slot_owner[index];
      end
    end
    return -1;
  endfunction

  function automatic int random_live(int slabs [$]);
    for (int attempt = 0; attempt < 64; attempt++) begin
      int slab;
      int slot;
      slab = slabs[$urandom_range(slabs.size() - 1, 0)];
      slot = $urandom_range(front.class_slots[front.slab_class[slab]] - 1, 0);
      if (front.slot_owner.exists(slab * 1024 + slot)) begin
        int handle;
        handle = front.slot_owner[slab * 1024 + slot];
        if (front.handle_state[handle] == 1 && !front.handle_doomed[handle] && front.slab_state.exists(slab)) return handle;
      end
    end
    foreach (slabs[index]) begin
      int handle;
      handle = front.slab_state.exists(slabs[index]) ? next_live(slabs[index], -1) : -1;
      if (handle >= 0) return handle;
    end
    return -1;
  endfunction

  task automatic free_all(int slab);
    for (int slot = 0; slot < 1024; slot++) begin
      int index;
      index = slab * 1024 + slot;
      if (front.slot_owner.exists(index) && front.handle_state[front.slot_owner[index]] == 1 && !front.handle_doomed[front.slot_owner[index]]) begin
        front.request_free(front.slot_owner[index]);
      end
    end
  endtask

  task automatic claim_handle(int handle);
    foreach (front.idle_handles[index]) begin
      if (front.idle_handles[index] == handle) begin
        front.idle_handles.delete(index);
        break;
      end
    end
  endtask

  task automatic close_new(int slab, int cls, int count, bit with_data);
    front.create_slab(slab, cls, count, with_data);
    front.request_close(slab);
    wait_sent(4000);
  endtask

  task automatic rebuild_all();
    int slabs [$];
    foreach (front.slab_class[slab]) if (front.slab_live[slab] > 0) slabs.push_back(slab);
    foreach (slabs[index]) begin
      front.write_metadata(slabs[index]);
      front.request_close(slabs[index]);
    end
  endtask

  task automatic set_axi(int percent, int latency);
    axi.aw_percent = percent;
    axi.w_percent = percent;
    axi.ar_percent = percent;
    axi.r_percent = percent;
    axi.b_percent = percent;
    axi.read_latency = latency;
    axi.write_latency = latency;
  endtask

  task automatic random_traffic(int slabs [$], int duration, int free_every);
    for (int step = 0; step < duration; step++) begin
      @(posedge clk);
      if (free_every > 0 && $urandom_range(free_every - 1, 0) == 0) begin
        int handle;
        handle = random_live(slabs);
        if (handle >= 0) front.request_free(handle);
      end
    end
  endtask

  // DIRECTED CASE FROM THE MODEL
  logic [63:0] case_words [4096];
  longint case_move_cycles [$];

  // The cases name their own handles, which the bench must not hand out before it places them.
  task automatic reserve_case_handles(string name);
    for (int index = 0; index < 4096; index++) case_words[index] = {4'hF, 60'h0};
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    for (int index = 0; index < 4096 && case_words[index][63:60] != 4'hF; index++) begin
      if (case_words[index][63:60] == 4'hA) front.reserved_handle[int'(case_words[index][21:0])] = 1'b1;
    end
  endtask

  task automatic run_case(string name, int limit);
    int closes [$];
    int move_base;
    int release_base;
    logic [63:0] expected_moves [$];
    int expected_releases [$];
    logic [31:0] ctrl_value;
    int slab_cls [int];

    for (int index = 0; index < 4096; index++) case_words[index] = {4'hF, 60'h0};
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    ctrl_value = 0;

    for (int index = 0; index < 4096 && case_words[index][63:60] != 4'hF; index++) begin
      if (case_words[index][63:60] == OP_CLOSE) slab_cls[int'(case_words[index][44:32])] = int'(case_words[index][47:45]);
    end

    for (int index = 0; index < 4096 && case_words[index][63:60] != 4'hF; index++) begin
      logic [63:0] word;
      word = case_words[index];
      case (word[63:60])
        4'hB: begin
          if (word[43:32] == REG_CTRL) begin
            ctrl_value = word[31:0];
          end else begin
            reg_write(word[43:32], word[31:0]);
            if (word[43:32] >= REG_CLASS_CFG && word[43:32] < REG_CLASS_CFG + 32) begin
              front.class_size[(word[43:32] - REG_CLASS_CFG) / 4] = int'(word[7:0]);
              front.class_slots[(word[43:32] - REG_CLASS_CFG) / 4] = int'(word[26:16]);
            end
          end
        end
        4'hA: begin
          claim_handle(int'(word[21:0]));
          front.add_object(int'(word[44:32]), slab_cls[int'(word[44:32])], int'(word[31:22]), int'(word[21:0]), 1'b1);
        end
        OP_CLOSE: closes.push_back(int'(word[44:32]));
        4'hC: expected_moves.push_back({OP_MOVE, word[59:0]});
        4'hD: expected_releases.push_back(int'(word[44:32]));
        default: fail($sformatf("case %s has an unknown word %h", name, word));
      endcase
    end

    foreach (closes[index]) begin
      front.write_metadata(closes[index]);
      front.request_close(closes[index]);
    end
    wait_sent(4000);

    move_base = front.move_log.size();
    release_base = front.release_log.size();
    reg_write(REG_CTRL, ctrl_value);
    wait_moves(front.moves + expected_moves.size(), limit);
    for (int waited = 0; waited < limit && front.release_log.size() < release_base + expected_releases.size(); waited++) begin
      @(posedge clk);
    end
    disable_jobs();
    wait_idle(limit);

    if (front.move_log.size() - move_base != expected_moves.size()) begin
      fail($sformatf("case %s: %0d MOVEs, the model gives %0d", name, front.move_log.size() - move_base, expected_moves.size()));
    end
    // Write responses may come in any order, so MOVEs are matched as a set of (handle, slab, slot).
    for (int index = move_base; index < front.move_log.size(); index++) begin
      int found [$];
      found = expected_moves.find_first_index(word) with (word == front.move_log[index]);
      if (found.size() == 0) fail($sformatf("case %s: MOVE %h is not among the model's", name, front.move_log[index]));
      else expected_moves.delete(found[0]);
    end
    foreach (expected_moves[index]) fail($sformatf("case %s: the model's MOVE %h was not sent", name, expected_moves[index]));
    if (front.release_log.size() - release_base != expected_releases.size()) begin
      fail($sformatf("case %s: %0d RELEASEs, the model gives %0d", name, front.release_log.size() - release_base, expected_releases.size()));
    end
    foreach (expected_releases[index]) begin
      if (release_base + index < front.release_log.size() && front.release_log[release_base + index] != expected_releases[index]) begin
        fail($sformatf("case %s: RELEASE %0d of slab %h, the model gives %h", name, index, front.release_log[release_base + index], expected_releases[index]));
      end
    end
    case_move_cycles.delete();
    for (int index = move_base; index < front.move_cycles.size(); index++) case_move_cycles.push_back(front.move_cycles[index]);
  endtask

  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.1f", name, value);
  endtask

  // FREE BURST
  task automatic free_burst(int slabs [$], int count, string figure);
    int acks_before;
    longint first;
    longint last;
    int sent;
    int round;
    acks_before = front.acks;
    sent = 0;
    round = 0;
    while (sent < count) begin
      int handle;
      handle = random_live('{slabs[round % slabs.size()]});
      round++;
      if (handle < 0) begin
        if (round > 4 * count) break;
        continue;
      end
      front.request_free(handle);
      sent++;
    end
    while (front.acks < acks_before + 1) @(posedge clk);
    first = front.cycle;
    while (front.acks < acks_before + sent && front.cycle - first < 64 * sent) @(posedge clk);
    last = front.cycle;
    if (front.acks < acks_before + sent) fail($sformatf("%s: %0d of %0d FREEs answered", figure, front.acks - acks_before, sent));
    print_figure(figure, real'(last - first) / real'(sent - 1));
  endtask

  // PARTS OF A RUN
  // A run may go on with further scenarios, each in a process of its own that waits for its number in part.
  // The numbers stand in for names because Verilator 5.046 cannot build a wait on a string compare.
  localparam int PART_CHURN = 1;
  localparam int PART_CROSSINGS = 2;
  localparam int PART_EMPTIED = 3;
  localparam int PART_RESERVE = 4;
  localparam int PART_RECORDRATE = 5;
  localparam int PART_JOBEND = 6;
  localparam int PART_WRITEORDER = 7;
  localparam int PART_ASIDE = 8;
  localparam int PART_RELEASES = 9;
  localparam int PART_LOADS = 10;
  int part = 0;
  int parts_done = 0;

  function automatic int part_number(string name);
    case (name)
      "churn":      return PART_CHURN;
      "crossings":  return PART_CROSSINGS;
      "emptied":    return PART_EMPTIED;
      "reserve":    return PART_RESERVE;
      "recordrate": return PART_RECORDRATE;
      "jobend":     return PART_JOBEND;
      "writeorder": return PART_WRITEORDER;
      "aside":      return PART_ASIDE;
      "releases":   return PART_RELEASES;
      "loads":      return PART_LOADS;
      default:      return 0;
    endcase
  endfunction

  // Each part reseeds with a fixed value, so that it does not follow the seed of the run it sits in. Churn
  // meets its races with seed 2, the others were written against the default seed 1.
  function automatic int part_seed(string name);
    return name == "churn" ? 2 : 1;
  endfunction

  // TESTS
  `include "slc_tb_tests.svh"
  `include "slc_tb_lists.svh"
  `include "slc_tb_ordering.svh"
  `include "slc_tb_metadata.svh"

  // RESTART BETWEEN PARTS
  // Both clocks repeat after the least common multiple of their periods. A part that starts on a multiple
  // sees them in the same phase as a run that starts at time 0, and its directed offsets keep their meaning.
  task automatic align_clocks();
    longint clk_ps;
    longint reg_ps;
    longint divisor;
    longint rest;
    longint step;
    longint now;
    clk_ps = longint'(clk_period * 1000.0);
    reg_ps = longint'(reg_period * 1000.0);
    divisor = clk_ps;
    rest = reg_ps;
    while (rest != 0) begin
      longint carry;
      carry = divisor % rest;
      divisor = rest;
      rest = carry;
    end
    step = clk_ps / divisor * reg_ps;
    now = longint'($realtime * 1000.0);
    if (now % step != 0) #(real'(step - now % step) / 1000.0);
  endtask

  // The part just done is judged as at the end of a run. Then a core reset of both domains, and every model
  // and bench setting back to its value at time 0, so that the next part starts as a run of its own.
  task automatic restart();
    front.final_checks();
    reset_pulse(1'b1, 1'b1, 30.0);
    reset_counts();
    front.forget_all();
    axi.restore_defaults();
    order_watch = 0;
    order_move_guard = 0;
    order_map_reads.delete();
    order_map_writes.delete();
    ar_waiting = 0;
    commit_spells = 0;
    commit_spell_left = 0;
    aw_bursts = 0;
    aw_high_most = 40;
    aw_burst_left = 0;
    case_move_cycles.delete();
    next_slab = 32'h0100;
    align_clocks();
  endtask

  task automatic run_part(string name);
    int done;
    $display("part %s from core cycle %0d", name, axi.cycle);
    void'($urandom(part_seed(name)));
    done = parts_done;
    part = part_number(name);
    wait (parts_done != done);
  endtask

  task automatic next_part(string name);
    restart();
    run_part(name);
  endtask

  // WATCHDOG
  // Each test stops at two to three times its simulated length on the RTL, so that a stalled design ends in
  // BENCH FAIL well inside the processor limit of a mutant run. +watchdog_us overrides the limit.
  int watchdog_us = 400;
  bit test_chosen = 0;

  function automatic int watchdog_limit(string name);
    case (name)
      "models":       return 140;  // 55 us on the RTL
      "drain":        return 150;  // 60 us
      "edges":        return 90;   // 29 us
      "workload":     return 90;   // 29 to 31 us
      "active":       return 110;  // 42 us
      "resets":       return 110;  // 37 to 38 us
      "review":       return 110;  // 38 us
      "errors":       return 120;  // 47 us
      "races":        return 120;  // 47 us
      "backpressure": return 180;  // 71 us
      "groups":       return 200;  // 87 us
      "select":       return 800;  // 387 us
      default:        return 400;
    endcase
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    watchdog_us = watchdog_limit(test);
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($urandom(seed));
    reserve_case_handles("workload_job");
    reserve_case_handles("one_group");
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
        finish_run();
      end
    join_none
    test_chosen = 1;
  end

endmodule
