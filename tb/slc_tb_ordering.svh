// Ordering scenarios of the slc testbench: job end, metadata write order and set-aside return.
  // PORT MONITORS
  bit order_watch = 0;
  bit order_move_guard = 0;
  int order_map_reads [int];
  int order_map_writes [int];
  bit ar_waiting = 0;

  // A map read is judged in the first cycle of arvalid, not at its handshake, so that a read issued in the
  // cycle in which the MOVE at the head is accepted counts too.
  always @(posedge clk) begin
    if (rst_n && order_watch) begin
      if (arvalid && arready && area_of(araddr) == AREA_MAP) begin
        order_map_reads[slab_of(araddr)] = order_map_reads.exists(slab_of(araddr)) ? order_map_reads[slab_of(araddr)] + 1 : 1;
      end
      if (awvalid && awready && area_of(awaddr) == AREA_MAP) begin
        order_map_writes[slab_of(awaddr)] = order_map_writes.exists(slab_of(awaddr)) ? order_map_writes[slab_of(awaddr)] + 1 : 1;
      end
      if (order_move_guard && arvalid && area_of(araddr) == AREA_MAP && commit_valid && commit_data[63:60] == OP_MOVE && !ar_waiting) begin
        fail($sformatf("map read of slab %h while MOVE of handle %h from slab %h waits on the commit link",
                       slab_of(araddr), commit_data[21:0], front.handle_slab[int'(commit_data[21:0])]));
      end
      ar_waiting = arvalid && !arready;
    end
  end

  function automatic int map_reads_of(int slab);
    return order_map_reads.exists(slab) ? order_map_reads[slab] : 0;
  endfunction

  function automatic int map_writes_of(int slab);
    return order_map_writes.exists(slab) ? order_map_writes[slab] : 0;
  endfunction

  // COMMIT LINK SPELLS
  // Low spells of 200 to 1,000 cycles with one to four ready cycles between them let a few MOVEs through at a time.
  bit commit_spells = 0;
  int commit_spell_left = 0;

  always @(posedge clk) begin
    if (commit_spells) begin
      if (commit_spell_left <= 1) begin
        front.commit_hold = !front.commit_hold;
        commit_spell_left = front.commit_hold ? $urandom_range(1000, 200) : $urandom_range(4, 1);
      end else begin
        commit_spell_left--;
      end
    end
  end

  // AW READY BURSTS
  bit aw_bursts = 0;
  int aw_high_most = 40;
  int aw_burst_left = 0;

  always @(posedge clk) begin
    if (aw_bursts) begin
      if (aw_burst_left <= 1) begin
        axi.hold_aw = !axi.hold_aw;
        aw_burst_left = axi.hold_aw ? $urandom_range(30, 1) : $urandom_range(aw_high_most, 1);
      end else begin
        aw_burst_left--;
      end
    end
  end

  // JOB END
  task automatic test_jobend();
    int source;
    int destination;
    int next;
    int sources [$];
    int moves_before;
    longint start;
    logic [31:0] status;
    int busy_misses;

    bring_up();
    set_axi(100, 8);
    set_class(2, 2, 16);
    reg_write(REG_SRC_MAX_GROUP, 15);

    // Three MOVEs held on the commit link for 3,000 cycles
    source = new_slab();
    destination = new_slab();
    next = new_slab();
    close_new(source, 2, 3, 1);
    close_new(destination, 2, 12, 1);
    close_new(next, 2, 4, 1);
    wait_quiet(3000);
    front.commit_hold = 1;
    order_map_reads.delete();
    order_map_writes.delete();
    order_watch = 1;
    moves_before = front.moves;
    enable(32'h04);
    wait_commit(OP_MOVE, 20000);
    start = axi.cycle;

    // The write to SRC_MAX_GROUP needs ENABLE clear, so that only the running job can make it ignored.
    busy_misses = 0;
    while (axi.cycle - start < 1500) begin
      reg_read(REG_STATUS, status);
      if (!status[0]) busy_misses++;
    end
    disable_jobs();
    reg_write(REG_SRC_MAX_GROUP, 3);
    reg_expect(REG_SRC_MAX_GROUP, 15);
    enable(32'h04);
    while (axi.cycle - start < 3000) begin
      reg_read(REG_STATUS, status);
      if (!status[0]) busy_misses++;
    end
    if (busy_misses > 0) fail($sformatf("job end: STATUS.BUSY read clear %0d times while the first MOVE waited", busy_misses));
    if (map_writes_of(source) + map_writes_of(destination) > 0) begin
      fail($sformatf("job end: %0d map writes of the source and %0d of the destination before the first MOVE was accepted",
                     map_writes_of(source), map_writes_of(destination)));
    end
    if (map_reads_of(next) > 0) fail($sformatf("job end: the map of slab %h was read before the first MOVE of the job was accepted", next));
    if (front.moves != moves_before) fail("job end: a MOVE passed the held commit link");
    for (int slot = 0; slot < 16; slot++) begin
      logic [255:0] beat;
      if (!front.slot_owner.exists(source * 1024 + slot)) continue;
      beat = axi.read_beat(longint'(map_address(source) >> 5));
      if (beat[8*slot +: 8] == 8'h00) fail($sformatf("job end: the map of slab %h in memory shows slot %0d free before its MOVE was accepted", source, slot));
    end

    // Release the link, and the job completes with no new one
    disable_jobs();
    front.commit_hold = 0;
    wait_released(source, 20000, "job end source");
    wait_idle(30000);
    if (front.moves != moves_before + 3) fail($sformatf("job end: %0d MOVEs, expected 3", front.moves - moves_before));
    if (front.slab_live[destination] != 15) fail($sformatf("job end: the destination holds %0d objects, expected 15", front.slab_live[destination]));
    if (map_reads_of(next) > 0) fail($sformatf("job end: the map of slab %h was read although no job could start", next));
    reg_write(REG_SRC_MAX_GROUP, 15);
    reg_expect(REG_SRC_MAX_GROUP, 15);
    check_counters();

    // Short spells: no job reads a map while a MOVE of the job before waits
    // Destinations have room for every object and no FREE is sent, so each map read starts a job.
    set_class(3, 2, 64);
    destination = new_slab();
    close_new(destination, 3, 40, 1);
    for (int index = 0; index < 8; index++) begin
      sources.push_back(new_slab());
      close_new(sources[index], 3, 3, 1);
    end
    wait_quiet(3000);
    moves_before = front.moves;
    order_move_guard = 1;
    commit_spells = 1;
    enable(32'h08);
    foreach (sources[index]) wait_released(sources[index], 30000, "job end spells source");
    commit_spells = 0;
    front.commit_hold = 0;
    disable_jobs();
    wait_idle(30000);
    order_move_guard = 0;
    order_watch = 0;
    if (front.moves != moves_before + 24) fail($sformatf("job end spells: %0d MOVEs, expected 24", front.moves - moves_before));
    if (front.slab_live[destination] != 64) fail($sformatf("job end spells: the destination holds %0d objects, expected 64", front.slab_live[destination]));
    check_counters();
  endtask

  // METADATA WRITE ORDER
  // A live object of the fullest owned slab that still has room, the likely destination of the next job
  function automatic int likely_next(int slabs [$]);
    int chosen;
    chosen = -1;
    foreach (slabs[index]) begin
      int slab;
      slab = slabs[index];
      if (!front.slab_state.exists(slab) || front.slab_live[slab] == 0 || front.slab_live[slab] >= front.class_slots[front.slab_class[slab]]) continue;
      if (chosen < 0 || front.slab_live[slab] > front.slab_live[chosen]) chosen = slab;
    end
    return chosen < 0 ? -1 : random_live('{chosen});
  endfunction

  task automatic test_writeorder();
    int slabs [$];
    int ballast [$];
    int outside [$];

    bring_up();
    set_axi(100, 8);
    set_class(1, 2, 64);
    reg_write(REG_SRC_MAX_GROUP, 15);
    for (int index = 0; index < 8; index++) begin
      slabs.push_back(new_slab());
      close_new(slabs[index], 1, $urandom_range(48, 4), 1);
    end
    for (int index = 0; index < 5; index++) begin
      ballast.push_back(new_slab());
      close_new(ballast[index], 5, 300, 0);
    end
    axi.byte_answers = 0;
    axi.near_releases = 0;
    axi.near_loads = 0;
    front.link_depth = 16;
    // High spells of at most 12 cycles, not 40, keep the byte queue full often enough that a FREE which
    // empties a slab lands behind it.
    aw_high_most = 12;
    aw_bursts = 1;
    enable(32'h02);

    // Bursts of FREEs outside the window at the link's full rate fill the mover's byte queue while AW stalls.
    // Each round also empties four small slabs of class 5 and frees objects of the slabs that jobs load.
    for (int round = 0; round < 90; round++) begin
      outside.delete();
      for (int index = 0; index < 4; index++) begin
        outside.push_back(new_slab());
        front.create_slab(outside[index], 5, $urandom_range(2, 1), 0);
        front.request_close(outside[index]);
      end
      for (int index = 0; index < 12; index++) begin
        int handle;
        if (index % 3 != 2) handle = random_live(ballast);
        else if (index == 5) handle = likely_next(slabs);
        else handle = random_live(slabs);
        if (handle >= 0) front.request_free(handle);
        if (index % 3 == 1) free_all(outside[index / 3]);
      end
      wait_sent(4000);
      cycles($urandom_range(200, 60));
      if (round % 2 == 0) begin
        slabs.push_back(new_slab());
        close_new(slabs[$], 1, $urandom_range(24, 3), 1);
      end
    end
    aw_bursts = 0;
    axi.hold_aw = 0;
    front.link_depth = 4;
    disable_jobs();
    wait_idle(40000);
    $display("write order: %0d MOVEs, %0d RELEASEs, %0d one-byte map writes answered, %0d RELEASEs and %0d map loads within 60 cycles of one to their slab",
             front.moves, front.releases, axi.byte_answers, axi.near_releases, axi.near_loads);
    check_counters();
  endtask

  // SET-ASIDE RETURN
  task automatic aside_round(int cls, bit map_error);
    int source;
    int destination;
    int other;
    int forgotten;
    int moves_before;
    int data_reads_before;
    int errors_before;
    string what;

    what = map_error ? "after a map error" : "after a map read error";
    set_class(cls, 4, 16);
    source = new_slab();
    destination = new_slab();
    other = new_slab();
    front.create_slab(source, cls, 3, 1);
    front.create_slab(destination, cls, 12, 1);
    front.create_slab(other, cls, 10, 1);

    // The bench forgets the object whose map byte it clears, so that its own map checks stay quiet.
    if (map_error) begin
      longint beat;
      logic [255:0] value;
      forgotten = front.slot_owner[source * 1024 + next_slot(source)];
      beat = longint'(map_address(source) >> 5);
      value = axi.memory[beat];
      value[8 * front.handle_slot[forgotten] +: 8] = 8'h00;
      axi.memory[beat] = value;
      front.slot_owner.delete(source * 1024 + front.handle_slot[forgotten]);
      front.handle_state.delete(forgotten);
      front.slab_live[source] = front.slab_live[source] - 1;
      front.request_close_as(source, 3);
    end else begin
      front.request_close(source);
    end
    front.request_close(destination);
    front.request_close(other);
    wait_quiet(3000);

    order_map_reads.delete();
    order_watch = 1;
    moves_before = front.moves;
    data_reads_before = axi.data_read_lasts;
    errors_before = axi.injected_meta_errors;
    if (!map_error) axi.meta_read_error_countdown = 0;
    enable(1 << cls);
    if (map_error) begin
      wait_error(5, 20000);
      expect_where(source, 0);
    end else begin
      for (int waited = 0; waited < 20000 && axi.injected_meta_errors == errors_before; waited++) @(posedge clk);
      if (axi.injected_meta_errors == errors_before) fail("set-aside: the map read error was not injected");
    end
    cycles(10000);
    if (map_reads_of(source) != 1) begin
      fail($sformatf("set-aside %s: the source map was read %0d times, expected once", what, map_reads_of(source)));
    end
    if (front.moves != moves_before || axi.data_read_lasts != data_reads_before) begin
      fail($sformatf("set-aside %s: %0d MOVEs and %0d object reads, expected none", what, front.moves - moves_before, axi.data_read_lasts - data_reads_before));
    end
    disable_jobs();
    wait_idle(30000);
    order_watch = 0;
    axi.meta_read_error_countdown = -1;
    reg_write(REG_ERR_CAUSE, 32'h3F);
  endtask

  task automatic test_aside();
    bring_up();
    set_axi(100, 8);
    reg_write(REG_SRC_MAX_GROUP, 5);
    aside_round(3, 1);
    aside_round(4, 0);
    check_counters();
  endtask

  // PARTS
  initial begin
    wait (part == PART_JOBEND);
    test_jobend();
    parts_done++;
  end

  initial begin
    wait (part == PART_WRITEORDER);
    test_writeorder();
    parts_done++;
  end

  initial begin
    wait (part == PART_ASIDE);
    test_aside();
    parts_done++;
  end
