// Scenarios of the slc testbench, included in the body of slc_tb.
  // SLAB NUMBERS
  int next_slab = 32'h0100;

  function automatic int new_slab();
    next_slab = next_slab + 5;
    return next_slab;
  endfunction

  function automatic int next_slot(int slab);
    for (int slot = 0; slot < 1024; slot++) if (front.slot_owner.exists(slab * 1024 + slot)) return slot;
    return -1;
  endfunction

  function automatic logic [63:0] last_move();
    return front.move_log[front.move_log.size() - 1];
  endfunction

  task automatic wait_released(int slab, int limit, string what);
    int waited;
    waited = 0;
    while (front.slab_state.exists(slab) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (front.slab_state.exists(slab)) fail($sformatf("%s: slab %h not released after %0d cycles", what, slab, limit));
  endtask

  task automatic wait_acked(int handle, int limit);
    int waited;
    waited = 0;
    while (front.handle_state.exists(handle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (front.handle_state.exists(handle)) fail($sformatf("handle %h has no FREE_ACK after %0d cycles", handle, limit));
  endtask

  task automatic wait_commit(logic [3:0] opcode, int limit);
    int waited;
    waited = 0;
    while (!(commit_valid && commit_data[63:60] == opcode) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(commit_valid && commit_data[63:60] == opcode)) fail($sformatf("no commit message of opcode %0d after %0d cycles (commit_valid %0d, head %h)", opcode, limit, commit_valid, commit_data));
  endtask

  task automatic wait_error(int cause, int limit);
    logic [31:0] value;
    longint start;
    start = axi.cycle;
    do begin
      reg_read(REG_ERR_CAUSE, value);
    end while (!value[cause] && axi.cycle - start < longint'(limit));
    if (!value[cause]) fail($sformatf("ERR_CAUSE bit %0d not set after %0d cycles", cause, limit));
  endtask

  task automatic expect_where(int slab, int slot);
    reg_expect(REG_ERR_WHERE, 32'((slot << 16) | slab), 32'h03FF1FFF);
  endtask

  // ERRORS and the error status count the retries of a skipped slot, whose number the timing decides.
  task automatic resync_errors(int least);
    logic [31:0] value;
    reg_read(REG_ERRORS, value);
    if (int'(value) < expected_errors + least) fail($sformatf("ERRORS reads %0d, expected at least %0d", value, expected_errors + least));
    expected_errors = int'(value);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int probe;
    int burst [$];
    int mixed [$];
    int sizes [$];

    bring_up();
    set_axi(100, 16);

    probe = new_slab();
    close_new(probe, 0, 40, 0);
    for (int index = 0; index < 8; index++) begin
      int handle;
      cycles(40);
      handle = random_live('{probe});
      front.request_free(handle);
      wait_acked(handle, 200);
      if (front.last_ack_latency > 5) fail($sformatf("FREE_ACK %0d cycles after its FREE with nothing contending", front.last_ack_latency));
    end

    run_case("workload_job", 30000);
    if (case_move_cycles.size() >= 41) begin
      print_figure("object_cycles", real'(case_move_cycles[40] - case_move_cycles[8]) / 32.0);
    end else begin
      fail("workload_job gave fewer than 41 MOVEs");
    end

    for (int index = 0; index < 4; index++) begin
      burst.push_back(new_slab());
      close_new(burst[index], 0, 700, 0);
    end
    front.link_depth = 16;
    free_burst(burst, 1024, "record_cycles");
    front.link_depth = 4;
    wait_quiet(5000);

    set_class(2, 48, 128);
    set_class(4, 80, 64);
    sizes = '{10, 30, 60, 90, 110, 120};
    foreach (sizes[index]) begin
      mixed.push_back(new_slab());
      close_new(mixed[index], 2, sizes[index], 1);
    end
    sizes = '{5, 20, 40, 60};
    foreach (sizes[index]) begin
      mixed.push_back(new_slab());
      close_new(mixed[$], 4, sizes[index], 1);
    end
    set_axi(90, 24);
    front.commit_percent = 95;
    enable(32'h14);
    random_traffic(mixed, 15000, 40);
    disable_jobs();
    wait_idle(60000);
    check_counters();
  endtask

  // FREE RACES
  task automatic test_races();
    int source;
    int destination;
    int trial;
    int seen;
    int ballast [$];
    int handle;
    int waited;
    int retargets_before;
    int moves_before;
    int later_source;
    int later_destination;
    int slots [$];

    bring_up();
    set_axi(100, 12);
    set_class(0, 32, 256);

    // R1: a FREE of the object being scanned, swept over the AR period
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 120, 1);
    close_new(destination, 0, 130, 1);
    axi.ar_pulse = 48;
    enable(1);
    trial = 0;
    seen = axi.ar_count;
    waited = 0;
    while (front.slab_state.exists(source) && waited < 40000) begin
      @(posedge clk);
      waited++;
      if (axi.ar_count == seen) continue;
      seen = axi.ar_count;
      if (area_of(axi.last_ar_address) != AREA_DATA || slab_of(axi.last_ar_address) != source) continue;
      if (trial == 60) axi.ar_pulse = 12;
      handle = next_live(source, offset_of(axi.last_ar_address) / 1024);
      if (handle >= 0) begin
        cycles(trial < 60 ? trial % 48 : trial % 12);
        if (front.handle_state.exists(handle) && !front.handle_doomed[handle] && front.handle_state[handle] == 1) front.request_free(handle);
      end
      trial++;
    end
    axi.ar_pulse = 0;
    wait_released(source, 2000, "R1 source");
    disable_jobs();
    wait_idle(20000);

    // R2: retire, insert and match in one cycle, with a short drain
    reg_write(REG_DRAIN_CYCLES, 2);
    front.link_depth = 1;
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 100, 1);
    close_new(destination, 0, 110, 1);
    enable(1);
    seen = front.moves;
    waited = 0;
    while (front.slab_state.exists(source) && waited < 40000) begin
      logic [63:0] word;
      @(posedge clk);
      waited++;
      if (front.moves == seen) continue;
      seen = front.moves;
      word = last_move();
      cycles(seen % 9);
      handle = int'(word[21:0]);
      if (front.handle_state.exists(handle) && front.handle_state[handle] == 1 && !front.handle_doomed[handle]) front.request_free(handle);
      if (seen % 3 == 0) begin
        handle = next_live(source, $urandom_range(40, 0));
        if (handle >= 0) front.request_free(handle);
      end
    end
    wait_released(source, 2000, "R2 source");
    disable_jobs();
    wait_idle(20000);
    reg_write(REG_DRAIN_CYCLES, 64);
    front.link_depth = 4;

    // R4: a handle reused inside the drain window of its old entry
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 30, 1);
    close_new(destination, 0, 120, 1);
    enable(1);
    for (int round = 0; round < 8; round++) begin
      int reuse;
      logic [63:0] word;
      seen = front.moves;
      waited = 0;
      while (front.moves == seen && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (front.moves == seen) begin
        fail("R4: no MOVE to reuse");
        break;
      end
      word = last_move();
      handle = int'(word[21:0]);
      if (!front.handle_state.exists(handle) || front.handle_state[handle] != 1 || front.handle_doomed[handle]) continue;
      front.request_free(handle);
      wait_acked(handle, 500);
      reuse = new_slab();
      claim_handle(handle);
      front.add_object(reuse, 0, 3, handle, 1'b1);
      front.add_object(reuse, 0, 9, front.allocate_handle(), 1'b1);
      front.write_metadata(reuse);
      front.request_close(reuse);
      front.request_free(handle);
      wait_acked(handle, 500);
    end
    disable_jobs();
    wait_idle(30000);

    // R3: a stale FREE behind a full queue under long commit back-pressure
    for (int index = 0; index < 2; index++) begin
      ballast.push_back(new_slab());
      close_new(ballast[index], 5, 300, 0);
    end
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 20, 1);
    close_new(destination, 0, 100, 1);
    front.link_depth = 60;
    front.commit_hold = 1;
    enable(1);
    wait_commit(OP_MOVE, 20000);
    handle = int'(commit_data[21:0]);
    for (int index = 0; index < 300; index++) begin
      int other;
      if (index == 40) front.request_free(handle);
      other = random_live(ballast);
      if (other >= 0) front.request_free(other);
    end
    cycles(4);
    retargets_before = front.retargets;
    front.commit_hold = 0;
    cycles(10);
    front.commit_hold = 1;
    cycles(1000);
    front.commit_hold = 0;
    wait_acked(handle, 20000);
    if (front.retargets == retargets_before) fail("R3: the stale FREE of the moved handle was not retargeted");
    disable_jobs();
    wait_idle(30000);
    front.link_depth = 4;
    check_counters();

    // Stale FREEs held on the link until a later job runs, whose source is one slab bit away from their destination
    reg_write(REG_DRAIN_CYCLES, 32'd20000);
    set_class(2, 48, 256);
    set_class(3, 64, 64);
    source = new_slab();
    destination = 32'h0C00;
    later_source = destination + 32'h20;
    close_new(source, 2, 13, 1);
    slots.delete();
    for (int slot = 0; slot < 200; slot++) slots.push_back(slot);
    close_slots(destination, 2, slots, 0);
    close_new(later_source, 3, 10, 1);
    later_destination = new_slab();
    close_new(later_destination, 3, 30, 1);
    wait_quiet(3000);
    front.link_depth = 16;
    front.free_hold = 1;
    front.hold_moves = 1;
    moves_before = front.moves;
    retargets_before = front.retargets;
    enable(32'h04);
    for (int index = 0; index < 13; index++) begin
      wait_commit(OP_MOVE, 20000);
      if (!(commit_valid && commit_data[63:60] == OP_MOVE)) break;
      front.request_free(int'(commit_data[21:0]));
      while (front.backlog.size() > 0) @(posedge clk);
      seen = front.moves;
      front.move_go = 1;
      while (front.moves == seen) @(posedge clk);
      cycles(1);
    end
    front.hold_moves = 0;
    disable_jobs();
    reg_write(REG_DRAIN_CYCLES, 32'd64);
    wait_released(source, 20000, "source of the held stale FREEs");

    // Let the FREEs go once the later job reads its first object, when its count of objects is set
    enable(32'h08);
    seen = axi.ar_count;
    waited = 0;
    while (waited < 20000) begin
      @(posedge clk);
      waited++;
      if (axi.ar_count != seen && area_of(axi.last_ar_address) == AREA_DATA && slab_of(axi.last_ar_address) == later_source) break;
      seen = axi.ar_count;
    end
    front.free_hold = 0;
    disable_jobs();
    wait_released(later_source, 20000, "source of the job that saw the stale FREEs retargeted");
    wait_idle(30000);
    if (front.retargets - retargets_before != 13) fail($sformatf("%0d of 13 held stale FREEs were retargeted", front.retargets - retargets_before));
    if (front.moves - moves_before != 23) fail($sformatf("%0d MOVEs around the held stale FREEs, expected 23", front.moves - moves_before));
    front.link_depth = 4;
    check_counters();
  endtask

  // ACTIVE SLABS
  task automatic test_active();
    int source;
    int destination;
    int second;
    int seen;
    int waited;
    int handle;
    int moves_before;

    bring_up();
    set_axi(100, 12);
    set_class(0, 32, 256);

    // R5: every object of an active source
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 20, 1);
    close_new(destination, 0, 150, 1);
    axi.read_latency = 200;
    enable(1);
    seen = axi.data_aw_count;
    waited = 0;
    while (axi.data_aw_count == seen && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    free_all(source);
    wait_released(source, 20000, "R5 source");
    disable_jobs();
    wait_idle(20000);

    // R5: every object of an active destination, with its moves in flight
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 5, 1);
    close_new(destination, 0, 8, 1);
    axi.read_latency = 12;
    axi.write_latency = 300;
    enable(1);
    seen = axi.data_aw_count;
    waited = 0;
    while (axi.data_aw_count < seen + 2 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    free_all(destination);
    seen = front.moves;
    waited = 0;
    while (front.slab_state.exists(destination) && waited < 30000) begin
      logic [63:0] word;
      @(posedge clk);
      waited++;
      if (front.moves == seen) continue;
      seen = front.moves;
      word = last_move();
      handle = int'(word[21:0]);
      if (int'(word[44:32]) == destination && front.handle_state.exists(handle) && !front.handle_doomed[handle]) front.request_free(handle);
    end
    wait_released(destination, 1000, "R5 destination");
    axi.write_latency = 12;
    disable_jobs();
    wait_idle(20000);

    // R13: the destination fills and switches with moves in flight
    reg_write(REG_SRC_MAX_GROUP, 15);
    set_class(1, 40, 32);
    source = new_slab();
    destination = new_slab();
    second = new_slab();
    close_new(source, 1, 20, 1);
    close_new(destination, 1, 28, 1);
    close_new(second, 1, 25, 1);
    axi.write_latency = 100;
    moves_before = front.moves;
    enable(2);
    wait_moves(moves_before + 11, 20000);
    disable_jobs();
    wait_idle(20000);
    if (front.moves != moves_before + 11) fail($sformatf("R13: %0d MOVEs, expected 11", front.moves - moves_before));
    if (front.slab_live[destination] != 32 || front.slab_live[second] != 32) fail("R13: destinations not full after the job");
    axi.write_latency = 12;
    reg_write(REG_SRC_MAX_GROUP, 7);

    // R8: FREEs into slabs while their maps are loaded
    set_class(3, 64, 64);
    for (int round = 0; round < 2; round++) begin
      source = new_slab();
      destination = new_slab();
      close_new(source, 3, 10, 1);
      close_new(destination, 3, 30, 1);
      axi.read_latency = 60;
      enable(8);
      seen = axi.ar_count;
      waited = 0;
      while (waited < 20000) begin
        @(posedge clk);
        waited++;
        if (axi.ar_count != seen && area_of(axi.last_ar_address) == AREA_MAP) break;
      end
      cycles(round * 20);
      for (int index = 0; index < 2; index++) begin
        handle = random_live('{source});
        if (handle >= 0) front.request_free(handle);
        handle = random_live('{destination});
        if (handle >= 0) front.request_free(handle);
      end
      wait_released(source, 30000, "R8 source");
      disable_jobs();
      wait_idle(20000);
    end
    axi.read_latency = 12;
    check_counters();
  endtask

  // GROUPS AND CLOSE
  task automatic test_groups();
    int slabs [$];
    int first;
    int second;
    int target;
    int crc_handle;
    int moves_before;
    int third;
    int reads_before;

    bring_up();
    set_axi(100, 12);

    // R7: every slab of the class in one group
    run_case("one_group", 40000);
    set_class(3, 64, 512);
    reg_write(REG_SRC_MAX_GROUP, 7);

    // R9: every FREE crosses a group boundary
    set_class(5, 96, 16);
    for (int index = 0; index < 16; index++) begin
      slabs.push_back(new_slab());
      close_new(slabs[index], 5, 15, 0);
    end
    free_burst(slabs, 200, "record_cycles_crossing");
    wait_quiet(5000);

    // CLOSE of an empty slab, CLOSE over SLOTS and a reserved opcode
    first = new_slab();
    front.create_slab(first, 2, 0, 0);
    front.request_close(first);
    wait_released(first, 2000, "CLOSE of an empty slab");
    second = new_slab();
    front.request_dropped(close_message(second, 2, 700));
    front.request_dropped(message(4'h7, 5, second, 1));
    dropped_closes++;
    expected_errors += 2;
    wait_quiet(2000);
    reg_expect(REG_ERR_CAUSE, 32'h10, 32'h10);
    reg_write(REG_ERR_CAUSE, 32'h3F);
    reg_expect(REG_ERR_CAUSE, 32'h0);

    // SRC_MAX_GROUP holds a class whose emptiest group is too full
    set_class(6, 112, 64);
    first = new_slab();
    second = new_slab();
    close_new(first, 6, 40, 1);
    close_new(second, 6, 50, 1);
    moves_before = front.moves;
    enable(32'h40);
    cycles(3000);
    if (front.moves != moves_before) fail("a job started with the lowest group above SRC_MAX_GROUP");
    reg_write(REG_SRC_MAX_GROUP, 3);
    reg_expect(REG_SRC_MAX_GROUP, 7);
    disable_jobs();
    reg_write(REG_SRC_MAX_GROUP, 10);
    reg_expect(REG_SRC_MAX_GROUP, 10);
    enable(32'h40);
    wait_moves(moves_before + 1, 20000);
    disable_jobs();
    wait_idle(30000);
    reg_write(REG_SRC_MAX_GROUP, 7);

    // Review 5: a slab with an unreadable object goes to the tail of its group
    set_class(4, 80, 64);
    first = new_slab();
    second = new_slab();
    target = new_slab();
    front.create_slab(first, 4, 1, 1);
    front.create_slab(second, 4, 1, 1);
    front.create_slab(target, 4, 40, 1);
    crc_handle = front.slot_owner[first * 1024 + next_slot(first)];
    front.corrupt_object(crc_handle);
    front.request_close(first);
    front.request_close(second);
    front.request_close(target);
    wait_quiet(3000);
    enable(32'h10);
    wait_error(CAUSE_CRC, 20000);
    expect_where(first, front.handle_slot[crc_handle]);
    wait_released(second, 20000, "review 5: the next job after the CRC error");
    front.request_free(crc_handle);
    wait_released(first, 5000, "review 5 source");
    disable_jobs();
    wait_idle(30000);
    resync_errors(1);
    reg_write(REG_ERR_CAUSE, 32'h3F);

    // Review 5, lone slab: the failed source and one other are all that the class has, so every job retries it
    set_class(1, 40, 64);
    first = new_slab();
    target = new_slab();
    front.create_slab(first, 1, 3, 1);
    front.create_slab(target, 1, 40, 1);
    crc_handle = front.slot_owner[first * 1024 + next_slot(first)];
    front.corrupt_object(crc_handle);
    front.request_close(first);
    front.request_close(target);
    wait_quiet(3000);
    axi.watch_address = data_address(first) + 40'(40 * 32 * front.handle_slot[crc_handle]);
    axi.watch_reads = 0;
    moves_before = front.moves;
    enable(32'h02);
    wait_error(CAUSE_CRC, 20000);
    expect_where(first, front.handle_slot[crc_handle]);
    for (int waited = 0; waited < 40000 && axi.watch_reads < 4; waited++) @(posedge clk);
    if (axi.watch_reads < 4) fail($sformatf("review 5, lone slab: the failed object was read %0d times in 40000 cycles, expected a retry in every job", axi.watch_reads));
    disable_jobs();
    wait_idle(30000);
    resync_errors(axi.watch_reads);
    if (front.moves != moves_before + 2) fail($sformatf("review 5, lone slab: %0d MOVEs, expected the 2 readable objects", front.moves - moves_before));
    if (front.slab_live[target] != 42) fail($sformatf("review 5, lone slab: the other slab holds %0d objects, expected 42", front.slab_live[target]));

    // Two more slabs above SRC_MAX_GROUP: the failed slab is tried once more and then stays aside
    second = new_slab();
    third = new_slab();
    close_new(second, 1, 45, 0);
    close_new(third, 1, 50, 0);
    reads_before = axi.watch_reads;
    reg_write(REG_ERR_CAUSE, 32'h3F);
    enable(32'h02);
    wait_error(CAUSE_CRC, 20000);
    cycles(10000);
    if (axi.watch_reads != reads_before + 1) begin
      fail($sformatf("review 5, set aside beside three slabs in groups: the failed object was read %0d times, expected once", axi.watch_reads - reads_before));
    end
    front.request_free(crc_handle);
    wait_released(first, 5000, "review 5, set-aside slab emptied by a FREE");
    disable_jobs();
    wait_idle(30000);
    axi.watch_address = '1;
    resync_errors(1);
    reg_write(REG_ERR_CAUSE, 32'h3F);

    // A group head emptied by FREEs with another slab behind it, which the next job must take as source
    set_class(2, 48, 64);
    first = new_slab();
    second = new_slab();
    target = new_slab();
    close_new(first, 2, 2, 1);
    close_new(second, 2, 3, 1);
    close_new(target, 2, 30, 1);
    free_all(first);
    wait_released(first, 5000, "group head emptied by FREEs");
    moves_before = front.moves;
    enable(32'h04);
    wait_released(second, 20000, "slab behind an emptied group head");
    disable_jobs();
    wait_idle(30000);
    if (front.moves != moves_before + 3) fail($sformatf("slab behind an emptied group head: %0d MOVEs, expected 3", front.moves - moves_before));
    if (front.slab_live[target] != 33) fail($sformatf("slab behind an emptied group head: the destination holds %0d objects, expected 33", front.slab_live[target]));
    check_counters();
  endtask

  // ERRORS
  task automatic test_errors();
    int source;
    int destination;
    int victim;
    int slots [$];
    int ballast;
    int handle;
    int bytes;
    int where_slab;
    int where_slot;

    bring_up();
    set_axi(100, 12);
    set_class(2, 48, 128);
    bytes = 48 * 32;
    destination = new_slab();
    front.create_slab(destination, 2, 40, 1);
    front.request_close(destination);

    // CRC mismatch
    source = new_slab();
    close_new(source, 2, 6, 1);
    victim = random_live('{source});
    front.corrupt_object(victim);
    enable(4);
    wait_error(CAUSE_CRC, 20000);
    expect_where(source, front.handle_slot[victim]);
    front.request_free(victim);
    wait_released(source, 20000, "CRC source");
    disable_jobs();
    wait_idle(20000);
    resync_errors(1);

    // SLVERR on an object read
    source = new_slab();
    close_new(source, 2, 6, 1);
    victim = random_live('{source});
    axi.read_error_address = data_address(source) + 40'(bytes * front.handle_slot[victim]);
    enable(4);
    wait_error(CAUSE_READ, 20000);
    expect_where(source, front.handle_slot[victim]);
    wait_released(source, 30000, "SLVERR source");
    disable_jobs();
    wait_idle(20000);
    if (axi.injected_read_errors != 1) fail("the read error was not injected");
    expected_errors += 1;
    check_counters();

    // DECERR on an object write
    source = new_slab();
    close_new(source, 2, 6, 1);
    axi.data_write_error_countdown = 2;
    enable(4);
    wait_error(CAUSE_WRITE, 20000);
    where_slab = slab_of(axi.write_error_source);
    where_slot = offset_of(axi.write_error_source) / bytes;
    expect_where(where_slab, where_slot);
    wait_released(source, 30000, "DECERR source");
    disable_jobs();
    wait_idle(20000);
    if (axi.injected_write_errors != 1) fail("the write error was not injected");
    expected_errors += 1;
    check_counters();

    // DECERR on a map read ends the job, and the next one completes it
    source = new_slab();
    close_new(source, 2, 4, 1);
    axi.meta_read_error_countdown = 0;
    enable(4);
    wait_released(source, 40000, "map read error source");
    disable_jobs();
    wait_idle(20000);
    if (axi.injected_meta_errors != 1) fail("the map read error was not injected");

    // a CLOSE occupancy that disagrees with the map stops the job before any move
    set_class(3, 64, 64);
    source = new_slab();
    destination = new_slab();
    front.create_slab(source, 3, 4, 1);
    front.create_slab(destination, 3, 30, 1);
    front.request_close_as(source, 5);
    front.request_close(destination);
    wait_quiet(3000);
    begin
      int moves_before;
      moves_before = front.moves;
      enable(8);
      wait_error(5, 20000);
      expect_where(source, 0);
      disable_jobs();
      wait_idle(20000);
      if (front.moves != moves_before) fail("a job moved objects out of a slab whose map count disagrees with its occupancy");
    end
    resync_errors(0);

    // DECERR on the map write of a FREE outside the window
    ballast = new_slab();
    close_new(ballast, 5, 50, 0);
    axi.meta_write_error_countdown = 0;
    handle = random_live('{ballast});
    front.request_free(handle);
    wait_acked(handle, 2000);
    wait_error(CAUSE_METADATA, 5000);
    if (axi.injected_meta_errors != 2) fail("the map write error was not injected");
    wait_quiet(2000);
    resync_errors(0);
    reg_write(REG_ERR_CAUSE, 32'h3F);
    reg_expect(REG_ERR_CAUSE, 32'h0);
    check_counters();

    // DECERR on the destination's map read ends the job, and the next one completes it
    set_class(1, 40, 64);
    source = new_slab();
    destination = new_slab();
    close_new(source, 1, 3, 1);
    close_new(destination, 1, 20, 1);
    axi.meta_read_error_countdown = 2;
    enable(2);
    wait_released(source, 40000, "destination map read error source");
    disable_jobs();
    wait_idle(20000);
    if (axi.injected_meta_errors != 3) fail("the destination map read error was not injected");
    if (front.slab_live[destination] != 23) fail($sformatf("destination holds %0d objects after the map read error, expected 23", front.slab_live[destination]));

    // a destination whose occupancy disagrees with its map stops the job before any move
    set_class(6, 112, 64);
    source = new_slab();
    destination = new_slab();
    front.create_slab(source, 6, 4, 1);
    front.create_slab(destination, 6, 30, 1);
    front.request_close(source);
    front.request_close_as(destination, 31);
    wait_quiet(3000);
    begin
      int moves_before;
      moves_before = front.moves;
      enable(32'h40);
      wait_error(5, 20000);
      expect_where(destination, 0);
      disable_jobs();
      wait_idle(20000);
      if (front.moves != moves_before) fail("a job moved objects into a destination whose map count disagrees with its occupancy");
    end
    resync_errors(0);
    reg_write(REG_ERR_CAUSE, 32'h3F);
    reg_expect(REG_ERR_CAUSE, 32'h0);
    check_counters();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int source;
    int destination;
    int slabs [$];
    int sizes [$];
    int base;
    int reads_before;
    int waited;

    bring_up();
    set_axi(100, 16);

    // R6: AW and W held off while four objects are read, then the rate
    source = new_slab();
    destination = new_slab();
    close_new(source, 7, 44, 1);
    close_new(destination, 7, 120, 1);
    axi.hold_aw = 1;
    axi.hold_w = 1;
    base = front.move_cycles.size();
    reads_before = axi.data_read_lasts;
    enable(32'h80);
    waited = 0;
    while (axi.data_read_lasts < reads_before + 4 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (axi.data_read_lasts < reads_before + 4) fail("R6: four objects were not read with AW and W held");
    axi.hold_aw = 0;
    axi.hold_w = 0;
    wait_moves(front.moves + 44 - (front.move_cycles.size() - base), 30000);
    if (front.move_cycles.size() >= base + 41) begin
      real rate;
      rate = real'(front.move_cycles[base + 40] - front.move_cycles[base + 8]) / 32.0;
      print_figure("object_cycles_after_hold", rate);
      if (rate > 128.0) fail($sformatf("R6: %0.1f cycles per object after AW and W were held, above 128", rate));
    end
    disable_jobs();
    wait_idle(20000);

    // long stalls on every channel in turn
    set_class(1, 40, 128);
    sizes = '{8, 20, 50, 100, 110};
    foreach (sizes[index]) begin
      slabs.push_back(new_slab());
      close_new(slabs[index], 1, sizes[index], 1);
    end
    set_axi(70, 20);
    front.commit_percent = 70;
    front.free_gap_percent = 30;
    enable(2);
    for (int phase = 0; phase < 7; phase++) begin
      case (phase)
        0: axi.hold_aw = 1;
        1: axi.hold_w = 1;
        2: axi.hold_ar = 1;
        3: axi.hold_r = 1;
        4: axi.hold_b = 1;
        5: front.commit_hold = 1;
        default: begin
          axi.hold_aw = 1;
          axi.hold_b = 1;
          front.commit_hold = 1;
        end
      endcase
      random_traffic(slabs, 1200, 25);
      axi.hold_aw = 0;
      axi.hold_w = 0;
      axi.hold_ar = 0;
      axi.hold_r = 0;
      axi.hold_b = 0;
      front.commit_hold = 0;
      random_traffic(slabs, 1500, 25);
    end
    disable_jobs();
    wait_idle(60000);
    front.commit_percent = 100;
    front.free_gap_percent = 0;
    check_counters();
  endtask

  // RESETS
  task automatic reset_during_access(bit core, bit register, int offset, logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    fork
      reg_access(1'b1, address, data, value);
      begin
        repeat (offset) @(posedge reg_clk);
        #(1.3 + 0.7 * (offset % 5));
        reset_pulse(core, register, 30.0);
      end
    join
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int source;
    int destination;
    int seen;
    int waited;
    int slabs [$];

    // random start, both resets at the minimum length, access in the first cycle after
    fork
      reset_pulse(1'b1, 1'b1, 30.0);
      begin
        @(posedge reg_clk);
        #0.1;
        wait (rst_n && reg_rst_n);
      end
    join
    reg_expect(REG_ID, ID_VALUE);
    wait_ready();

    // reset values
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h2, 32'h73);
    reg_expect(REG_DRAIN_CYCLES, 32'd64);
    reg_expect(REG_SRC_MAX_GROUP, 32'd7);
    for (int cls = 0; cls < 8; cls++) reg_expect(REG_CLASS_CFG + 12'(4 * cls), 32'((DEFAULT_SLOTS[cls] << 16) | DEFAULT_SIZE[cls]));
    reg_expect(REG_SLAB_BASE, 32'h0);
    reg_expect(REG_MAP_BASE, 32'h0);
    reg_expect(REG_BPTR_BASE, 32'h0);
    reg_expect(REG_ERR_CAUSE, 32'h0);
    reg_expect(REG_ERR_WHERE, 32'h0);
    for (logic [11:0] address = REG_MOVES; address <= REG_CLOSES; address += 4) reg_expect(address, 32'h0);
    reg_expect(12'h018, 32'h0);
    reg_expect(12'hFFC, 32'h0);
    reg_write(12'h018, 32'hFFFFFFFF);
    reg_expect(12'h018, 32'h0);

    // register writes, and writes held off by ENABLE
    configure();
    reg_expect(REG_SLAB_BASE, 32'(SLAB_BASE));
    reg_expect(REG_MAP_BASE, 32'(MAP_BASE));
    reg_expect(REG_BPTR_BASE, 32'(BPTR_BASE));
    reg_write(REG_DRAIN_CYCLES, 32'h0000_0100);
    reg_expect(REG_DRAIN_CYCLES, 32'h100, 32'hFFFF);
    reg_write(REG_DRAIN_CYCLES, 32'd64);
    enable(32'h00);
    reg_write(REG_CLASS_CFG, 32'h0010_0010);
    reg_expect(REG_CLASS_CFG, 32'((1024 << 16) | 32));
    reg_write(REG_SLAB_BASE, 32'h3);
    reg_expect(REG_SLAB_BASE, 32'(SLAB_BASE));
    reg_expect(REG_CTRL, 32'h1, 32'hFF01);
    disable_jobs();

    // rst_n alone in the middle of an object write, with a register read under way
    source = new_slab();
    destination = new_slab();
    close_new(source, 7, 10, 1);
    close_new(destination, 7, 100, 1);
    front.request_free(random_live('{destination}));
    enable(32'h80);
    seen = axi.data_w_beats;
    waited = 0;
    while (axi.data_w_beats < seen + 40 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    fork
      reg_expect(REG_ID, ID_VALUE);
      begin
        cycles(3);
        reset_pulse(1'b1, 1'b0, 30.0);
        reset_counts();
        rebuild_all();
      end
    join
    reg_expect(REG_MOVES, 32'h0);
    reg_expect(REG_CTRL, 32'h0);
    wait_ready();
    configure();
    wait_quiet(4000);
    enable(32'h80);
    wait_released(source, 30000, "job after rst_n");
    disable_jobs();
    wait_idle(20000);
    check_counters();

    // reg_rst_n alone in mid-traffic, engine state kept
    set_class(1, 40, 64);
    for (int index = 0; index < 3; index++) slabs.push_back(new_slab());
    close_new(slabs[0], 1, 6, 1);
    close_new(slabs[1], 1, 30, 1);
    close_new(slabs[2], 1, 50, 1);
    reg_write(REG_SRC_MAX_GROUP, 15);
    enable(2);
    cycles(300);
    fork
      reset_during_access(1'b0, 1'b1, 2, REG_DRAIN_CYCLES, 32'd64);
      random_traffic(slabs, 600, 30);
    join
    reg_expect(REG_CTRL, 32'h201);
    reg_expect(REG_SRC_MAX_GROUP, 32'd15);
    random_traffic(slabs, 2000, 30);

    // both resets together in mid-traffic
    fork
      reset_pulse(1'b1, 1'b1, 30.0);
      reg_expect(REG_ID, ID_VALUE);
    join
    reset_counts();
    reg_expect(REG_SRC_MAX_GROUP, 32'd7);
    wait_ready();
    configure();
    set_class(1, 40, 64);
    reg_write(REG_SRC_MAX_GROUP, 15);
    rebuild_all();
    wait_quiet(4000);
    enable(2);
    random_traffic(slabs, 3000, 30);
    disable_jobs();
    wait_idle(40000);
    check_counters();

    // each reset in each reg_clk cycle of a register write, then an access at once
    for (int offset = 0; offset < 20; offset++) begin
      for (int which = 0; which < 3; which++) begin
        logic [31:0] written;
        logic [31:0] old_value;
        bit core;
        bit register;
        core = which != 1;
        register = which != 0;
        reg_read(REG_SRC_MAX_GROUP, old_value);
        written = 32'((offset + which) % 8 + 8);
        reset_during_access(core, register, offset, REG_SRC_MAX_GROUP, written);
        reg_read(REG_SRC_MAX_GROUP, value);
        if (core && !register && value != written && value != 32'd7) begin
          fail($sformatf("SRC_MAX_GROUP reads %0d after rst_n in reg_clk cycle %0d of a write of %0d", value, offset, written));
        end else if (!core && register && value != written && value != old_value) begin
          fail($sformatf("SRC_MAX_GROUP reads %0d after reg_rst_n in reg_clk cycle %0d of a write of %0d over %0d", value, offset, written, old_value));
        end else if (core && register && value != written && value != 32'd7) begin
          fail($sformatf("SRC_MAX_GROUP reads %0d after both resets in reg_clk cycle %0d of a write of %0d", value, offset, written));
        end
      end
    end
    reset_counts();
    wait_ready();
    configure();
    check_counters();
  endtask

  // REVIEW CASES
  task automatic test_review();
    int source;
    int destination;
    int full;
    int lone;
    int seen;
    int waited;
    int handle;
    int retargets_before;

    bring_up();
    set_axi(100, 12);
    set_class(4, 80, 64);

    // 1: a FREE empties the destination while its map loads, and RELEASE waits for the map write
    for (int round = 0; round < 4; round++) begin
      source = new_slab();
      destination = new_slab();
      close_new(source, 4, 3, 1);
      close_new(destination, 4, 1, 1);
      axi.read_latency = 40;
      enable(32'h10);
      seen = axi.ar_count;
      waited = 0;
      while (waited < 20000) begin
        @(posedge clk);
        waited++;
        if (axi.ar_count != seen && area_of(axi.last_ar_address) == AREA_MAP && slab_of(axi.last_ar_address) == destination) break;
        seen = axi.ar_count;
      end
      cycles(round * 6);
      front.request_free(random_live('{destination}));
      seen = front.moves;
      waited = 0;
      while (front.slab_state.exists(destination) && waited < 20000) begin
        logic [63:0] word;
        @(posedge clk);
        waited++;
        if (front.moves == seen) continue;
        seen = front.moves;
        word = last_move();
        handle = int'(word[21:0]);
        if (int'(word[44:32]) == destination && front.handle_state.exists(handle) && !front.handle_doomed[handle]) front.request_free(handle);
      end
      wait_released(destination, 1000, "review 1 destination");
      disable_jobs();
      wait_idle(20000);
      free_all(source);
      wait_released(source, 20000, "review 1 source");
    end
    axi.read_latency = 12;
    axi.write_latency = 400;
    lone = new_slab();
    close_new(lone, 5, 1, 0);
    free_all(lone);
    wait_released(lone, 5000, "review 1 slab outside the window");
    axi.write_latency = 12;

    // 2: FREEs while the map of a full destination is written back, then a reload of it
    set_class(1, 40, 32);
    reg_write(REG_SRC_MAX_GROUP, 15);
    source = new_slab();
    destination = new_slab();
    full = new_slab();
    close_new(source, 1, 5, 1);
    close_new(destination, 1, 29, 1);
    close_new(full, 1, 20, 1);
    axi.write_latency = 80;
    seen = axi.meta_aw_count;
    enable(2);
    waited = 0;
    while (waited < 20000) begin
      @(posedge clk);
      waited++;
      if (axi.meta_aw_count != seen && area_of(axi.last_aw_address) == AREA_MAP && slab_of(axi.last_aw_address) == destination) break;
    end
    for (int index = 0; index < 4; index++) begin
      handle = random_live('{destination});
      if (handle >= 0) front.request_free(handle);
      cycles(index * 7);
    end
    wait_released(source, 20000, "review 2 first source");
    disable_jobs();
    wait_idle(20000);
    axi.write_latency = 12;
    source = new_slab();
    close_new(source, 1, 3, 1);
    enable(2);
    wait_released(source, 20000, "review 2 second source");
    disable_jobs();
    wait_idle(20000);
    reg_write(REG_SRC_MAX_GROUP, 7);

    // 3: a stale FREE of a handle whose new slab becomes the next source
    set_class(0, 32, 32);
    for (int round = 0; round < 3; round++) begin
      int ballast;
      source = new_slab();
      destination = new_slab();
      full = new_slab();
      front.create_slab(source, 0, 1, 1);
      front.create_slab(destination, 0, 2, 1);
      front.create_slab(full, 0, 32, 1);
      front.request_close(source);
      front.request_close(destination);
      front.request_close(full);
      wait_quiet(3000);
      front.link_depth = 60;
      front.commit_hold = 1;
      enable(1);
      wait_commit(OP_MOVE, 20000);
      handle = int'(commit_data[21:0]);
      for (int index = 0; index < 10 * round + 5; index++) begin
        ballast = random_live('{full});
        if (ballast >= 0) front.request_free(ballast);
      end
      front.request_free(handle);
      cycles(4);
      retargets_before = front.retargets;
      front.commit_hold = 0;
      cycles(10);
      front.commit_hold = 1;
      cycles(2000);
      front.commit_hold = 0;
      wait_acked(handle, 20000);
      if (front.retargets == retargets_before) fail("review 3: the stale FREE was not retargeted");

      // The source's RELEASE follows the response of its last map write, so it can trail the FREE_ACK. The next
      // round holds the commit link and must not find this RELEASE at its head.
      wait_released(source, 20000, "review 3 source");
      cycles(3000);
      disable_jobs();
      wait_idle(30000);
      front.link_depth = 4;
      foreach (front.slab_state[slab]) begin
        if (front.slab_class[slab] == 0) free_all(slab);
      end
      wait_quiet(20000);

      // A RELEASE may trail the last FREE_ACK while group changes drain, and the next round holds the commit link.
      wait_released(destination, 20000, "review 3 destination");
      wait_released(full, 20000, "review 3 full");
    end

    // 4: a cancel while the write of the object waits for its response
    set_class(0, 32, 256);
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 12, 1);
    close_new(destination, 0, 100, 1);
    axi.write_latency = 400;
    enable(1);
    for (int round = 0; round < 6; round++) begin
      longint previous;
      previous = axi.last_wlast_cycle;
      waited = 0;
      while (axi.last_wlast_cycle == previous && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      begin
        logic [39:0] read_address;
        int index;
        read_address = axi.id_read_address[axi.last_wlast_id];
        index = slab_of(read_address) * 1024 + offset_of(read_address) / 1024;
        if (slab_of(read_address) == source && front.slot_owner.exists(index)) begin
          handle = front.slot_owner[index];
          if (front.handle_state[handle] == 1 && !front.handle_doomed[handle]) front.request_free(handle);
        end
      end
    end
    wait_released(source, 40000, "review 4 source");
    axi.write_latency = 12;
    disable_jobs();
    wait_idle(30000);
    check_counters();
  endtask

  // PROTOCOL MODEL CASES
  task automatic test_models();
    int source;
    int destination;
    int other;
    int handle;
    int ballast [$];
    int releases_before;
    int retargets_before;

    bring_up();
    set_axi(100, 12);
    set_class(0, 32, 32);

    // 1: a stale FREE accepted after RELEASE of its source
    for (int index = 0; index < 2; index++) begin
      ballast.push_back(new_slab());
      close_new(ballast[index], 5, 300, 0);
    end
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 1, 1);
    close_new(destination, 0, 20, 1);
    front.link_depth = 60;
    front.commit_hold = 1;
    enable(1);
    wait_commit(OP_MOVE, 20000);
    handle = int'(commit_data[21:0]);
    for (int index = 0; index < 330; index++) begin
      int victim;
      victim = random_live(ballast);
      if (victim >= 0) front.request_free(victim);
    end
    for (int waited = 0; waited < 2000 && free_ready; waited++) @(posedge clk);
    cycles(20);
    front.link_depth = 61;
    front.request_free_first(handle);
    cycles(2);
    retargets_before = front.retargets;
    front.commit_hold = 0;
    wait_acked(handle, 20000);
    if (front.retargets == retargets_before) fail("model case 1: the stale FREE was not retargeted");
    disable_jobs();
    wait_idle(30000);
    front.link_depth = 4;

    // 2 and 3: the last MOVE of a job held on the commit link
    source = new_slab();
    destination = new_slab();
    other = new_slab();
    close_new(source, 0, 2, 1);
    close_new(destination, 0, 24, 1);
    close_new(other, 0, 12, 1);
    enable(1);
    wait_moves(front.moves + 1, 20000);
    front.commit_hold = 1;
    cycles(3000);
    front.commit_hold = 0;
    wait_released(source, 20000, "model case 3 source");
    disable_jobs();
    wait_idle(30000);

    // 4: the next job's source has map write responses outstanding
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 1, 1);
    close_new(destination, 0, 3, 1);
    releases_before = front.releases;
    enable(1);
    while (front.releases == releases_before) @(posedge clk);
    axi.hold_b = 1;
    other = new_slab();
    close_new(other, 0, 30, 1);
    cycles(800);
    axi.hold_b = 0;
    wait_released(destination, 30000, "model case 4 source");
    disable_jobs();
    wait_idle(30000);
    check_counters();
  endtask

  // WINDOW EDGES
  // A slab whose live slots are exactly the given ones, closed with its map and back-pointers
  task automatic close_slots(int slab, int cls, int slots [$], bit with_data);
    foreach (slots[index]) front.add_object(slab, cls, slots[index], front.allocate_handle(), with_data);
    front.write_metadata(slab);
    front.request_close(slab);
    wait_sent(4000);
  endtask

  task automatic test_edges();
    int source;
    int destination;
    int handle;
    int moves_before;
    int slots [$];
    int lone [4][2];
    int ends [2];
    int crossing [$];
    logic [63:0] word;

    bring_up();
    set_axi(100, 12);

    // the first and last slab numbers, as source and destination and outside the window
    set_class(2, 48, 128);
    ends = '{32'h1FFF, 32'h0000};
    close_new(ends[0], 2, 20, 1);
    close_new(ends[1], 2, 30, 1);
    foreach (ends[index]) begin
      cycles(40);
      handle = random_live('{ends[index]});
      front.request_free(handle);
      wait_acked(handle, 200);
      if (front.last_ack_latency > 5) fail($sformatf("FREE_ACK %0d cycles after a FREE of slab %h", front.last_ack_latency, ends[index]));
    end
    enable(4);
    wait_released(ends[0], 30000, "last slab number as source");
    disable_jobs();
    wait_idle(20000);
    if (front.slab_live[ends[1]] != 48) fail($sformatf("slab %h holds %0d objects after the job, expected 48", ends[1], front.slab_live[ends[1]]));
    free_all(ends[1]);
    wait_released(ends[1], 5000, "first slab number");

    // jobs take their slabs from lists that a burst of group crossings has just rebuilt
    set_class(4, 80, 16);
    crossing.delete();
    for (int index = 0; index < 8; index++) begin
      crossing.push_back(new_slab());
      close_new(crossing[index], 4, 12, 1);
    end
    front.link_depth = 16;
    for (int index = 0; index < 60; index++) begin
      handle = random_live(crossing);
      if (handle >= 0) front.request_free(handle);
    end
    front.link_depth = 4;
    wait_quiet(5000);
    moves_before = front.moves;
    enable(32'h10);
    for (int waited = 0; waited < 40000; waited += 3000) begin
      int seen;
      seen = front.moves;
      cycles(3000);
      if (front.moves == seen && front.moves != moves_before) break;
    end
    disable_jobs();
    wait_idle(60000);
    if (front.moves == moves_before) fail("no job ran on the slabs of the crossing burst");
    foreach (crossing[index]) if (front.slab_state.exists(crossing[index])) free_all(crossing[index]);
    foreach (crossing[index]) wait_released(crossing[index], 20000, "crossing burst slab");

    // one object to move and one free slot to take, at row ends and inside rows
    lone = '{'{145, 145}, '{1023, 0}, '{0, 1023}, '{401, 658}};
    set_class(0, 32, 1024);
    for (int round = 0; round < 4; round++) begin
      source = new_slab();
      destination = new_slab();
      close_slots(source, 0, '{lone[round][0]}, 1);
      slots.delete();
      for (int slot = 0; slot < 1024; slot++) if (slot != lone[round][1]) slots.push_back(slot);
      close_slots(destination, 0, slots, 0);
      handle = front.slot_owner[source * 1024 + lone[round][0]];
      moves_before = front.moves;
      enable(1);
      wait_released(source, 20000, "lone object source");
      disable_jobs();
      wait_idle(20000);
      if (front.moves != moves_before + 1) begin
        fail($sformatf("lone slots %0d and %0d: %0d MOVEs, expected 1", lone[round][0], lone[round][1], front.moves - moves_before));
      end else begin
        word = last_move();
        if (int'(word[21:0]) != handle || int'(word[44:32]) != destination || int'(word[31:22]) != lone[round][1]) begin
          fail($sformatf("MOVE %h, expected handle %h to slab %h slot %0d", word, handle, destination, lone[round][1]));
        end
      end
    end
    check_counters();
  endtask

  // GROUP SELECTION
  // One source of a single object and one destination in the given group for every class, then the
  // destinations are freed one after another, or all in one burst.
  task automatic group_round(int round, bit burst);
    int moves_before;
    int failures_before;
    int sources [8];
    int destinations [8];
    failures_before = failures;
    moves_before = front.move_log.size();
    for (int cls = 0; cls < 8; cls++) begin
      sources[cls] = new_slab();
      destinations[cls] = new_slab();
      close_new(sources[cls], cls, 1, 1);
      close_new(destinations[cls], cls, 2 * ((round + cls - 1) % 15 + 1), 0);
    end
    enable(32'hFF);
    for (int cls = 0; cls < 8; cls++) wait_released(sources[cls], 20000, $sformatf("source of class %0d with its destination in group %0d", cls, (round + cls - 1) % 15 + 1));
    disable_jobs();
    wait_idle(20000);
    for (int index = moves_before; index < front.move_log.size(); index++) begin
      int cls;
      cls = front.slab_class[int'(front.move_log[index][44:32])];
      if (int'(front.move_log[index][44:32]) != destinations[cls]) begin
        fail($sformatf("class %0d with its destination in group %0d: MOVE into slab %h", cls, (round + cls - 1) % 15 + 1, front.move_log[index][44:32]));
      end
    end
    if (burst) begin
      for (int cls = 0; cls < 8; cls++) free_all(destinations[cls]);
      for (int cls = 0; cls < 8 && failures == failures_before; cls++) wait_released(destinations[cls], 20000, $sformatf("destination of class %0d freed in a burst", cls));
    end else begin
      for (int cls = 0; cls < 8 && failures == failures_before; cls++) begin
        free_all(destinations[cls]);
        wait_released(destinations[cls], 20000, $sformatf("destination of class %0d", cls));
      end
    end
  endtask

  task automatic test_select();
    bring_up();
    set_axi(100, 12);
    for (int cls = 0; cls < 8; cls++) set_class(cls, DEFAULT_SIZE[cls], 32);

    // the destination comes from the highest occupied group, for every group of every class
    for (int round = 1; round < 16; round++) begin
      int failures_before;
      failures_before = failures;
      group_round(round, 1'b0);
      if (failures != failures_before) break;
    end
    check_counters();

    // the same rounds with the destinations of all classes freed in one burst
    for (int round = 1; round < 16; round++) begin
      int failures_before;
      failures_before = failures;
      group_round(round, 1'b1);
      if (failures != failures_before) break;
    end
    check_counters();
  endtask

  // DRAIN WINDOW
  // Entries drain for 20,000 cycles, so the first moves keep their entries and the later ones take the high entries.
  // DRAIN TIMING
  localparam int DRAIN_EARLY = 2;
  localparam int DRAIN_LATE = 1000;

  // Sixteen MOVEs fill the pending-move table, the first eight at one DRAIN_CYCLES value and the rest at
  // another, then the destination becomes the next source. Its scan meets each moved handle while the entry
  // still drains, so every object is read again only when its own drain count runs out.
  task automatic drain_timing(int first_drain, int second_drain, int low_cycles);
    int source;
    int middle;
    int destination;
    int ballast [$];
    int slots [$];
    int handles [$];
    int moved_slot [$];
    int drain [$];
    longint accepted [$];
    longint settled;
    int low;
    int waited;
    int earliest;
    int latest;

    set_class(4, 8, 128);
    source = 32'h0900;
    middle = 32'h0901;
    destination = 32'h0902;
    for (int index = 0; index < 2; index++) begin
      ballast.push_back(32'h0910 + index);
      close_new(ballast[index], 5, 300, 0);
    end
    for (int slot = 0; slot < 16; slot++) slots.push_back(slot);
    close_slots(source, 4, slots, 1);
    slots.delete();
    for (int slot = 16; slot < 40; slot++) slots.push_back(slot);
    close_slots(middle, 4, slots, 1);
    wait_quiet(3000);

    reg_write(REG_DRAIN_CYCLES, 32'(first_drain));
    front.ready_log.delete();
    axi.read_log_cycle.delete();
    axi.read_log_address.delete();
    front.log_ready = 1;
    axi.log_reads = 1;
    front.hold_moves = 1;
    enable(32'h10);

    // MOVEs into the middle slab, spaced out, with the new value written while the ninth waits
    for (int index = 0; index < 16; index++) begin
      int seen;
      logic [63:0] word;
      wait_commit(OP_MOVE, 20000);
      if (!(commit_valid && commit_data[63:60] == OP_MOVE)) break;
      if (index == 8) reg_write(REG_DRAIN_CYCLES, 32'(second_drain));
      seen = front.moves;
      front.move_go = 1;
      while (front.moves == seen) @(posedge clk);
      word = last_move();
      handles.push_back(int'(word[21:0]));
      moved_slot.push_back(int'(word[31:22]));
      accepted.push_back(front.move_cycles[front.move_cycles.size() - 1]);
      drain.push_back(index < 8 ? first_drain : second_drain);
      cycles(30);
    end
    front.hold_moves = 0;
    if (handles.size() != 16) fail($sformatf("drain timing: %0d of 16 MOVEs seen", handles.size()));

    // Entries already in the table keep their values.
    reg_write(REG_DRAIN_CYCLES, 32'd64);
    wait_released(source, 4000, "drain timing source");
    close_new(destination, 4, 80, 1);

    // free_ready held low by a full free queue while the commit link is held
    front.link_depth = 64;
    front.commit_hold = 1;
    low = 0;
    waited = 0;
    while (low < low_cycles && waited < 4000) begin
      @(posedge clk);
      waited++;
      if (!free_ready) low++;
      if (front.backlog.size() < 16) begin
        for (int index = 0; index < 8; index++) begin
          int other;
          other = random_live(ballast);
          if (other >= 0) front.request_free(other);
        end
      end
    end
    if (low < low_cycles) fail($sformatf("drain timing: free_ready low for %0d cycles, expected %0d", low, low_cycles));
    front.commit_hold = 0;
    while (front.backlog.size() > 0 || front.link_queue.size() > 0 || front.pending.size() > 0) @(posedge clk);
    settled = front.cycle;
    front.link_depth = 4;

    wait_released(middle, 40000, "drain timing middle slab");
    disable_jobs();
    wait_idle(20000);
    front.log_ready = 0;
    axi.log_reads = 0;

    // Each object must be read again in the cycle its drain count runs out, or a few cycles later.
    earliest = 1 << 30;
    latest = -(1 << 30);
    foreach (handles[index]) begin
      longint due;
      longint read_at;
      int count;
      due = -1;
      count = 0;
      foreach (front.ready_log[position]) begin
        if (front.ready_log[position] <= accepted[index]) continue;
        count++;
        if (count == drain[index]) begin
          due = front.ready_log[position];
          break;
        end
      end
      read_at = -1;
      foreach (axi.read_log_cycle[position]) begin
        logic [39:0] address;
        address = axi.read_log_address[position];
        if (area_of(address) == AREA_DATA && slab_of(address) == middle && offset_of(address) / 256 == moved_slot[index]) begin
          read_at = axi.read_log_cycle[position];
          break;
        end
      end
      if (due < 0 || read_at < 0) begin
        fail($sformatf("drain timing: handle %h has no end of drain (%0d) or no second read (%0d)", handles[index], due, read_at));
        continue;
      end
      if (settled >= due) fail($sformatf("drain timing: FREEs still undecided in cycle %0d, when handle %h finishes draining", settled, handles[index]));
      if (int'(read_at - due) < earliest) earliest = int'(read_at - due);
      if (int'(read_at - due) > latest) latest = int'(read_at - due);
      if (read_at < due - DRAIN_EARLY || read_at > due + DRAIN_LATE) begin
        fail($sformatf("drain timing: handle %h (MOVE in cycle %0d, DRAIN_CYCLES %0d) read again in cycle %0d, its drain count ends in cycle %0d",
                       handles[index], accepted[index], drain[index], read_at, due));
      end
    end
    $display("drain timing at %0d and %0d: reads %0d to %0d cycles after the end of drain", first_drain, second_drain, earliest, latest);
    front.ready_log.delete();
    axi.read_log_cycle.delete();
    axi.read_log_address.delete();
    check_counters();
  endtask

  task automatic test_drain();
    int source;
    int destination;
    int rounds;
    int moves_before;
    int retargets_before;
    int ballast [$];

    bring_up();
    set_axi(100, 12);
    drain_timing(2500, 4000, 400);
    set_class(0, 32, 256);
    for (int index = 0; index < 2; index++) begin
      ballast.push_back(new_slab());
      close_new(ballast[index], 5, 300, 0);
    end
    reg_write(REG_DRAIN_CYCLES, 32'd20000);
    reg_expect(REG_DRAIN_CYCLES, 32'd20000);
    source = new_slab();
    destination = new_slab();
    close_new(source, 0, 16, 1);
    close_new(destination, 0, 100, 1);
    front.link_depth = 100;
    moves_before = front.moves;
    enable(1);
    wait_moves(moves_before + 7, 20000);

    // A stale FREE behind 40 others or more reaches the engine at least 80 cycles after its MOVE, past the default window.
    front.hold_moves = 1;
    cycles(2);
    rounds = 0;
    retargets_before = front.retargets;
    while (front.moves < moves_before + 16 && rounds < 16) begin
      int seen;
      wait_commit(OP_MOVE, 20000);
      if (!(commit_valid && commit_data[63:60] == OP_MOVE)) break;
      while (front.backlog.size() > 0 || front.link_queue.size() > front.link_depth - 41) @(posedge clk);
      for (int index = 0; index < 40; index++) begin
        int other;
        other = random_live(ballast);
        if (other >= 0) front.request_free(other);
      end
      front.request_free(int'(commit_data[21:0]));
      seen = front.moves;
      front.move_go = 1;
      while (front.moves == seen) @(posedge clk);
      cycles(1);
      rounds++;
    end
    front.hold_moves = 0;
    wait_quiet(20000);
    if (front.retargets - retargets_before != rounds) begin
      fail($sformatf("%0d of %0d stale FREEs late in their drain window were retargeted", front.retargets - retargets_before, rounds));
    end
    if (rounds < 8) fail($sformatf("%0d stale FREEs placed, expected at least 8", rounds));
    wait_released(source, 20000, "drain source");
    disable_jobs();
    wait_idle(30000);
    reg_write(REG_DRAIN_CYCLES, 32'd64);
    front.link_depth = 4;
    check_counters();
  endtask

  // Each test runs in its own process, so that Verilator builds it as a separate function.
  initial begin
    wait (test_chosen);
    if (test == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "races") begin
      test_races();
      next_part("churn");
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "active") begin
      test_active();
      next_part("emptied");
      next_part("reserve");
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "groups") begin
      test_groups();
      next_part("recordrate");
      next_part("crossings");
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "errors") begin
      test_errors();
      next_part("aside");
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "backpressure") begin
      test_backpressure();
      next_part("jobend");
      next_part("writeorder");
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "review") begin
      test_review();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "models") begin
      test_models();
      next_part("loads");
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "edges") begin
      test_edges();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "select") begin
      test_select();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "drain") begin
      test_drain();
      next_part("releases");
      finish_run();
    end
  end

  // The folded scenarios also run alone under their own names.
  initial begin
    wait (test_chosen);
    if (part_number(test) != 0) begin
      run_part(test);
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (!(test inside {"workload", "races", "active", "groups", "errors", "backpressure", "resets", "review", "models", "edges", "select", "drain",
                    "churn", "crossings", "emptied", "reserve", "recordrate", "jobend", "writeorder", "aside", "releases", "loads"})) begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
  end
