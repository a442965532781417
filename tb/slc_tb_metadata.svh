  // METADATA WRITE MONITOR
  // Each write is kept from its AW until its B. Responses of one ID come in the order of their AWs, so a B
  // retires the oldest write of its ID.
  typedef struct {
    logic [3:0] id;
    int slab;
    int area;
    longint sent;
  } tracked_write_t;

  localparam int METADATA_BOUND = 256;       // writes of ID 8 without a response
  bit metadata_watch = 0;
  tracked_write_t tracked_writes [$];
  int metadata_in_flight = 0;
  int metadata_peak = 0;
  int metadata_loads = 0;
  int metadata_releases = 0;
  longint last_transfer = 0;

  // A write waiting on AW counts as unanswered, as does one whose B comes at the edge being judged.
  function automatic int unanswered(int slab, int area, output longint oldest);
    int count;
    count = 0;
    oldest = -1;
    foreach (tracked_writes[index]) begin
      if (tracked_writes[index].slab != slab || tracked_writes[index].area != area) continue;
      if (count == 0) oldest = tracked_writes[index].sent;
      count++;
    end
    if (awvalid && slab_of(awaddr) == slab && area_of(awaddr) == area) begin
      if (count == 0) oldest = axi.cycle;
      count++;
    end
    return count;
  endfunction

  task automatic judge_release(int slab);
    int map_writes;
    int bptr_writes;
    int data_writes;
    longint map_oldest;
    longint bptr_oldest;
    longint data_oldest;
    longint oldest;
    metadata_releases++;
    map_writes = unanswered(slab, AREA_MAP, map_oldest);
    bptr_writes = unanswered(slab, AREA_BPTR, bptr_oldest);
    data_writes = unanswered(slab, AREA_DATA, data_oldest);
    if (map_writes + bptr_writes + data_writes == 0) return;
    oldest = map_oldest;
    if (bptr_oldest >= 0 && (oldest < 0 || bptr_oldest < oldest)) oldest = bptr_oldest;
    if (data_oldest >= 0 && (oldest < 0 || data_oldest < oldest)) oldest = data_oldest;
    fail($sformatf("RELEASE of slab %h while %0d map, %0d back-pointer and %0d object writes to it have no response, the oldest sent in cycle %0d",
                   slab, map_writes, bptr_writes, data_writes, oldest));
  endtask

  task automatic judge_load(logic [39:0] address);
    int map_writes;
    longint oldest;
    metadata_loads++;
    map_writes = unanswered(slab_of(address), AREA_MAP, oldest);
    if (map_writes > 0) begin
      fail($sformatf("map read at %h of slab %h while %0d map writes to the slab have no response, the oldest sent in cycle %0d",
                     address, slab_of(address), map_writes, oldest));
    end
  endtask

  // RELEASEs and map reads are judged before the B of the same edge is taken.
  always @(posedge clk) begin
    if (!rst_n) begin
      tracked_writes.delete();
      metadata_in_flight = 0;
    end else begin
      if ((awvalid && awready) || (wvalid && wready) || (bvalid && bready) || (arvalid && arready) || (rvalid && rready)
          || (commit_valid && commit_ready)) begin
        last_transfer = axi.cycle;
      end

      if (metadata_watch) begin
        if (commit_valid && commit_ready && commit_data[63:60] == OP_RELEASE) judge_release(int'(commit_data[44:32]));
        if (arvalid && arready && area_of(araddr) == AREA_MAP) judge_load(araddr);
      end

      if (bvalid && bready) begin
        int found [$];
        found = tracked_writes.find_first_index(write) with (write.id == bid);
        if (found.size() > 0) begin
          if (tracked_writes[found[0]].area != AREA_DATA) metadata_in_flight--;
          tracked_writes.delete(found[0]);
        end
      end

      if (awvalid && awready) begin
        tracked_write_t write;
        write.id = awid;
        write.slab = slab_of(awaddr);
        write.area = area_of(awaddr);
        write.sent = axi.cycle;
        tracked_writes.push_back(write);
        if (write.area != AREA_DATA) begin
          metadata_in_flight++;
          if (metadata_in_flight > metadata_peak) metadata_peak = metadata_in_flight;
          if (metadata_watch && metadata_in_flight == METADATA_BOUND + 1) begin
            fail($sformatf("%0d writes of ID 8 without a response, more than %0d", metadata_in_flight, METADATA_BOUND));
          end
        end
      end
    end
  end

  // WRITE GATES UNDER LATE RESPONSES
  // Write responses come 400 cycles after the last W beat. A burst of FREEs outside the window then keeps
  // about 200 one-byte map writes in flight, spread over 48 slabs of class 0 that all sit in group 0.
  localparam int LATE_RESPONSE = 400;
  localparam int SLOW_RESPONSE = 1000;
  localparam int GATE_SLABS = 48;
  localparam int ACK_STALL = 5000;

  task automatic gate_setup(int seed, bit with_data, int latency, ref int slabs [$], ref int handles [$]);
    bring_up();
    set_axi(100, 8);
    set_class(0, 1, 1024);
    reg_write(REG_SRC_MAX_GROUP, 15);
    void'($urandom(seed));
    slabs.delete();
    for (int index = 0; index < GATE_SLABS; index++) begin
      slabs.push_back(new_slab());
      front.create_slab(slabs[index], 0, $urandom_range(60, 20), with_data);
      front.request_close(slabs[index]);
    end
    wait_sent(4000);
    wait_quiet(4000);

    handles.delete();
    foreach (slabs[index]) begin
      for (int slot = 0; slot < 1024; slot++) begin
        if (front.slot_owner.exists(slabs[index] * 1024 + slot)) handles.push_back(front.slot_owner[slabs[index] * 1024 + slot]);
      end
    end
    shuffle_order(seed, handles);

    axi.write_latency = latency;
    front.link_depth = 16;
    metadata_peak = 0;
    metadata_loads = 0;
    metadata_releases = 0;
    metadata_watch = 1;
  endtask

  // The order comes from a generator of its own, so that it does not follow the AXI model's draws.
  task automatic shuffle_order(int seed, ref int handles [$]);
    logic [31:0] state;
    state = 32'(seed) * 32'h9E3779B9 + 32'h1;
    for (int index = 0; index < handles.size() - 1; index++) begin
      int pick;
      int kept;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pick = index + int'(state % 32'(handles.size() - index));
      kept = handles[pick];
      handles[pick] = handles[index];
      handles[index] = kept;
    end
  endtask

  // FREE_ACKs must keep coming: no FREE_ACK for ACK_STALL cycles with FREEs unanswered is a stall.
  task automatic wait_acks_flowing(string what, int target, int limit, output bit stalled);
    int seen;
    longint start;
    longint since;
    seen = front.acks;
    start = axi.cycle;
    since = axi.cycle;
    stalled = 0;
    while (front.acks < target) begin
      @(posedge clk);
      if (front.acks != seen) begin
        seen = front.acks;
        since = axi.cycle;
      end
      if (axi.cycle - since >= longint'(ACK_STALL) || axi.cycle - start >= longint'(limit)) begin
        fail($sformatf("%s: %0d FREEs unanswered, no FREE_ACK for %0d cycles, %0d cycles after the burst began, last transfer on AXI or the commit link in cycle %0d",
                       what, target - front.acks, axi.cycle - since, axi.cycle - start, last_transfer));
        stalled = 1;
        return;
      end
    end
  endtask

  // RELEASE AFTER BYTE WRITES
  // ENABLE stays clear, so every FREE writes a map byte and the last FREE of each slab releases it.
  task automatic release_gate_order(int seed);
    int slabs [$];
    int handles [$];
    int acks_before;
    bit stalled;
    string what;

    what = $sformatf("release gate, order %0d", seed);
    gate_setup(seed, 0, LATE_RESPONSE, slabs, handles);
    acks_before = front.acks;
    foreach (handles[index]) front.request_free(handles[index]);
    wait_acks_flowing(what, acks_before + handles.size(), 20000, stalled);
    if (stalled) return;

    foreach (slabs[index]) wait_released(slabs[index], 2000, what);
    wait_quiet(2000);
    metadata_watch = 0;
    $display("%s: %0d FREEs, %0d RELEASEs, at most %0d metadata writes in flight", what, handles.size(), metadata_releases, metadata_peak);
    check_counters();
  endtask

  // MAP LOADS AFTER BYTE WRITES
  // ENABLE is set once 600 FREEs are answered, so that the first loads of the jobs meet about 200 byte
  // writes in flight. The burst then frees every object, sources and destinations included.
  localparam int LOAD_ENABLE_ACKS = 600;

  task automatic load_gate_order(int seed);
    int slabs [$];
    int handles [$];
    int acks_before;
    int moves_before;
    bit stalled;
    string what;

    what = $sformatf("load gate, order %0d", seed);
    gate_setup(seed, 1, LATE_RESPONSE, slabs, handles);
    acks_before = front.acks;
    moves_before = front.moves;
    foreach (handles[index]) front.request_free(handles[index]);
    wait_acks_flowing(what, acks_before + LOAD_ENABLE_ACKS, 20000, stalled);
    if (stalled) return;
    enable(32'h01);
    wait_acks_flowing(what, acks_before + handles.size(), 30000, stalled);
    if (stalled) return;

    disable_jobs();
    wait_idle(20000);
    metadata_watch = 0;
    $display("%s: %0d FREEs, %0d MOVEs, %0d RELEASEs, %0d map reads, at most %0d metadata writes in flight",
             what, handles.size(), front.moves - moves_before, metadata_releases, metadata_loads, metadata_peak);
    check_counters();
  endtask

  // Every order starts from a core reset, so that it runs the same in any place and after a stall.
  // BOUND ON WRITES IN FLIGHT
  // Responses after 1,000 cycles would leave about 500 byte writes in flight. Each slab keeps one object, so
  // that no RELEASE waits behind the slow responses and the burst runs into the bound alone.
  task automatic bound_order(int seed);
    int slabs [$];
    int handles [$];
    int kept [int];
    int acks_before;
    int sent;
    bit stalled;
    string what;

    what = $sformatf("writes in flight, order %0d, responses after %0d cycles", seed, SLOW_RESPONSE);
    gate_setup(seed, 0, SLOW_RESPONSE, slabs, handles);
    acks_before = front.acks;
    sent = 0;
    foreach (handles[index]) begin
      int slab;
      slab = front.handle_slab[handles[index]];
      if (!kept.exists(slab)) begin
        kept[slab] = handles[index];
        continue;
      end
      front.request_free(handles[index]);
      sent++;
    end
    wait_acks_flowing(what, acks_before + sent, 20000, stalled);
    if (stalled) return;

    wait_quiet(4000);
    metadata_watch = 0;
    if (metadata_peak < METADATA_BOUND - 16) begin
      fail($sformatf("%s: at most %0d metadata writes in flight, so the bound of %0d was not approached", what, metadata_peak, METADATA_BOUND));
    end
    $display("%s: %0d FREEs, at most %0d metadata writes in flight", what, sent, metadata_peak);
    check_counters();
  endtask

  // The bound goes first, so that its failure is among the first that the log keeps.
  task automatic test_release_gate();
    int seeds [$];
    seeds = '{5, 23, 17};
    restart();
    bound_order(5);
    foreach (seeds[run]) begin
      restart();
      release_gate_order(seeds[run]);
    end
  endtask

  task automatic test_load_gate();
    int seeds [$];
    seeds = '{1, 5, 10};
    foreach (seeds[run]) begin
      restart();
      load_gate_order(seeds[run]);
    end
  endtask

  // PARTS
  initial begin
    wait (part == PART_RELEASES);
    test_release_gate();
    parts_done++;
  end

  initial begin
    wait (part == PART_LOADS);
    test_load_gate();
    parts_done++;
  end
