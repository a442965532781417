// Group lists, zero counts and the record rate, included in the body of slc_tb.

  // HELPERS
  function automatic int objects_of(int slab);
    int count;
    count = 0;
    for (int slot = 0; slot < 1024; slot++) begin
      int index;
      index = slab * 1024 + slot;
      if (front.slot_owner.exists(index) && front.handle_state[front.slot_owner[index]] == 1 && !front.handle_doomed[front.slot_owner[index]]) count++;
    end
    return count;
  endfunction

  task automatic wait_close_taken(int closes_before, int limit);
    int waited;
    waited = 0;
    while (front.closes_taken <= closes_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (front.closes_taken <= closes_before) fail($sformatf("CLOSE not taken after %0d cycles", limit));
  endtask

  task automatic wait_map_read(int slab, int limit);
    int waited;
    int seen;
    waited = 0;
    seen = axi.ar_count;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (axi.ar_count != seen) begin
        seen = axi.ar_count;
        if (area_of(axi.last_ar_address) == AREA_MAP && slab_of(axi.last_ar_address) == slab) return;
      end
    end
    fail($sformatf("no map read of slab %h within %0d cycles", slab, limit));
  endtask

  // Jobs are stopped and every object of the given slabs freed, so that each trial starts on empty lists.
  task automatic clear_slabs(int slabs [$]);
    disable_jobs();
    wait_idle(20000);
    foreach (slabs[index]) free_all(slabs[index]);
    foreach (slabs[index]) wait_released(slabs[index], 8000, "slab with all its objects freed");
    wait_quiet(8000);
  endtask

  // RANDOM TRAFFIC ON SMALL SLABS
  task automatic list_traffic(int classes [$], int duration, int target_live, int free_every);
    int slabs [$];
    int live;

    foreach (classes[index]) begin
      for (int count = 0; count < 3; count++) begin
        int slab;
        slab = new_slab();
        front.create_slab(slab, classes[index], $urandom_range(front.class_slots[classes[index]] - 1, 1), 1);
        front.request_close(slab);
        slabs.push_back(slab);
      end
    end
    wait_sent(4000);

    for (int step = 0; step < duration; step++) begin
      @(posedge clk);

      if ($urandom_range(free_every - 1, 0) == 0) begin
        int handle;
        handle = random_live(slabs);
        if (handle >= 0) front.request_free(handle);
      end

      if (step % 64 == 0) begin
        live = 0;
        foreach (slabs[index]) live += front.slab_live[slabs[index]];
        if (live < target_live) begin
          int slab;
          int cls;
          slab = new_slab();
          cls = classes[$urandom_range(classes.size() - 1, 0)];
          front.create_slab(slab, cls, $urandom_range(front.class_slots[cls] - 1, 1), 1);
          front.request_close(slab);
          slabs.push_back(slab);
        end
      end

      // released slabs leave the pool
      if (step % 512 == 0) begin
        for (int index = slabs.size() - 1; index >= 0; index--) begin
          if (!front.slab_state.exists(slabs[index]) && objects_of(slabs[index]) == 0 && front.slab_live[slabs[index]] == 0) slabs.delete(index);
        end
      end
    end
  endtask

  task automatic test_lists();
    int duration;
    int free_every;
    duration = 30000;
    free_every = 3;
    void'($value$plusargs("list_cycles=%d", duration));
    void'($value$plusargs("list_free_every=%d", free_every));

    bring_up();
    set_axi(90, 8);
    reg_write(REG_SRC_MAX_GROUP, 15);
    front.link_depth = 8;

    // one class
    set_class(5, 1, 16);
    enable(32'h20);
    list_traffic('{5}, duration, 120, free_every);
    disable_jobs();
    wait_idle(30000);
    $display("lists, one class: %0d MOVEs, %0d RELEASEs, %0d CLOSEs", front.moves, front.releases, front.closes_taken);

    // several classes
    set_class(1, 1, 24);
    set_class(3, 2, 48);
    set_class(6, 3, 80);
    enable(32'h6A);
    list_traffic('{1, 3, 5, 6}, duration, 300, free_every);
    disable_jobs();
    wait_idle(30000);
    front.link_depth = 4;
    $display("lists, four classes: %0d MOVEs, %0d RELEASEs, %0d CLOSEs in all", front.moves, front.releases, front.closes_taken);
    check_counters();
  endtask

  // DIRECTED LIST RACES
  // A: FREEs that cross the source down two groups and the chosen destination down one, around the TAKEs
  task automatic race_crossing(int offset, bit destination_first);
    int source;
    int destination;
    int closes_before;
    int handles [$];

    source = new_slab();
    close_new(source, 5, 11, 1);
    destination = new_slab();
    front.create_slab(destination, 5, 12, 1);
    enable(32'h20);
    closes_before = front.closes_taken;
    front.request_close(destination);
    wait_close_taken(closes_before, 4000);
    cycles(offset);

    if (destination_first) handles.push_back(random_live('{destination}));
    handles.push_back(next_live(source, -1));
    handles.push_back(next_live(source, handles[handles.size() - 1] >= 0 ? front.handle_slot[handles[handles.size() - 1]] : -1));
    if (!destination_first) handles.push_back(random_live('{destination}));
    foreach (handles[index]) if (handles[index] >= 0) front.request_free(handles[index]);

    cycles(300);
    clear_slabs('{source, destination});
  endtask

  // B: a FREE that empties a slab about to be taken as a source
  task automatic race_zero_take(int offset);
    int lone;
    int destination;
    int closes_before;
    int handle;

    destination = new_slab();
    close_new(destination, 6, 10, 1);
    lone = new_slab();
    front.create_slab(lone, 6, 1, 1);
    handle = next_live(lone, -1);
    enable(32'h40);
    closes_before = front.closes_taken;
    front.request_close(lone);
    wait_close_taken(closes_before, 4000);
    cycles(offset);
    front.request_free(handle);

    wait_released(lone, 3000, $sformatf("zero closes_before TAKE, offset %0d", offset));
    clear_slabs('{lone, destination});
  endtask

  // C: FREEs that empty the destination around the mover's first reservation in it
  task automatic race_zero_reserve(int offset);
    int source;
    int destination;
    int closes_before;

    source = new_slab();
    close_new(source, 7, 2, 1);
    destination = new_slab();
    front.create_slab(destination, 7, 3, 1);
    closes_before = front.closes_taken;
    front.request_close(destination);
    wait_close_taken(closes_before, 4000);
    enable(32'h80);
    wait_map_read(destination, 4000);
    cycles(offset);
    free_all(destination);

    cycles(300);
    clear_slabs('{source, destination});
  endtask

  task automatic test_zeros();
    bring_up();
    set_axi(100, 8);
    reg_write(REG_SRC_MAX_GROUP, 15);
    set_class(5, 1, 24);
    set_class(6, 1, 16);
    set_class(7, 1, 16);

    for (int offset = 0; offset < 16; offset++) race_crossing(offset, 1);
    for (int offset = 0; offset < 16; offset++) race_crossing(offset, 0);
    for (int offset = 0; offset < 24; offset++) race_zero_take(offset);
    for (int offset = 0; offset < 40; offset++) race_zero_reserve(offset);

    wait_idle(20000);
    check_counters();
  endtask

  // RECORD RATE AT NATURAL CROSSINGS
  // The order of the FREEs comes from a generator of its own, so that each seed names one order.
  task automatic rate_order(int seed, int count, ref int chosen [$]);
    int slabs [4];
    int handles [$];
    logic [31:0] state;

    foreach (slabs[index]) begin
      slabs[index] = new_slab();
      close_new(slabs[index], 0, 1000, 0);
    end
    foreach (slabs[index]) begin
      for (int slot = 0; slot < 1024; slot++) begin
        if (front.slot_owner.exists(slabs[index] * 1024 + slot)) handles.push_back(front.slot_owner[slabs[index] * 1024 + slot]);
      end
    end

    state = 32'(seed) * 32'h9E3779B9 + 32'h1;
    chosen.delete();
    for (int index = 0; index < count; index++) begin
      int pick;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pick = index + int'(state % 32'(handles.size() - index));
      chosen.push_back(handles[pick]);
      handles[pick] = handles[index];
    end
  endtask

  task automatic test_recordrate();
    int seeds [$];
    int chosen [$];
    longint ack_cycles [$];
    real worst;

    bring_up();
    set_axi(100, 8);
    set_class(0, 1, 1024);
    seeds = '{11, 23, 37};
    worst = 0.0;

    foreach (seeds[run]) begin
      int acks_before;
      int seen;
      longint span;
      real mean;

      rate_order(seeds[run], 600, chosen);
      wait_quiet(5000);
      front.link_depth = 16;
      acks_before = front.acks;
      seen = acks_before;
      ack_cycles.delete();
      foreach (chosen[index]) front.request_free(chosen[index]);

      for (int waited = 0; waited < 6000 && front.acks < acks_before + 600; waited++) begin
        @(posedge clk);
        while (seen < front.acks) begin
          ack_cycles.push_back(front.cycle);
          seen++;
        end
      end
      front.link_depth = 4;

      if (ack_cycles.size() < 600) begin
        fail($sformatf("record rate, order %0d: %0d of 600 FREEs answered", seeds[run], ack_cycles.size()));
        continue;
      end
      // FREE_ACKs 100 to 500, counted from 1
      span = ack_cycles[499] - ack_cycles[99];
      mean = real'(span) / 400.0;
      if (mean > worst) worst = mean;
      $display("record rate, order %0d: %0d cycles for FREE_ACKs 100 to 500, %0.3f a FREE_ACK", seeds[run], span, mean);
      if (span != 800) fail($sformatf("record rate, order %0d: %0.3f cycles between FREE_ACKs 100 to 500, expected 2.0", seeds[run], mean));
      wait_quiet(5000);
    end

    $display("FIGURE record_cycles_natural %0.3f", worst);
    check_counters();
  endtask

  // RUNS
  initial begin
    wait (test_chosen);
    if (test == "lists") begin
      test_lists();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "zeros") begin
      test_zeros();
      finish_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test == "recordrate") begin
      test_recordrate();
      finish_run();
    end
  end
