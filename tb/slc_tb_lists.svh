// Group lists, zero counts and the record rate, included in the body of slc_tb.

  // HELPERS
  task automatic wait_close_taken(int closes_before, int limit);
    int waited;
    waited = 0;
    while (front.closes_taken <= closes_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (front.closes_taken <= closes_before) fail($sformatf("CLOSE not taken after %0d cycles", limit));
  endtask

  task automatic wait_area_read(int slab, int area, int limit);
    int waited;
    int seen;
    waited = 0;
    seen = axi.ar_count;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (axi.ar_count != seen) begin
        seen = axi.ar_count;
        if (area_of(axi.last_ar_address) == area && slab_of(axi.last_ar_address) == slab) return;
      end
    end
    fail($sformatf("no read of area %0d of slab %h within %0d cycles", area, slab, limit));
  endtask

  task automatic close_counted(int slab);
    int closes_before;
    closes_before = front.closes_taken;
    front.request_close(slab);
    wait_close_taken(closes_before, 4000);
  endtask

  // Jobs are stopped and every object of the given slabs freed, so that each trial starts on empty lists.
  task automatic clear_slabs(int slabs [$]);
    disable_jobs();
    wait_idle(20000);
    foreach (slabs[index]) free_all(slabs[index]);
    foreach (slabs[index]) wait_released(slabs[index], 8000, "slab with all its objects freed");
    wait_quiet(8000);
  endtask

  // Class 1 is never enabled, so a slab of it stays in its group. Every FREE of it on SLOTS 16 crosses a
  // group, and its list work queues ahead of the FREEs that follow.
  task automatic close_filler(output int slab);
    slab = new_slab();
    front.create_slab(slab, 1, 15, 1);
    close_counted(slab);
  endtask

  task automatic free_some(int slab, int count);
    for (int index = 0; index < count; index++) front.request_free(next_live(slab, -1));
  endtask

  // CHURN ON GROUP BOUNDARIES
  // Each new slab holds just enough objects to sit at the bottom of a group, so that its next FREE crosses
  // to the group below while jobs of its class run back to back.
  function automatic int boundary_count(int cls);
    int count;
    count = ($urandom_range(15, 1) * front.class_slots[cls] + 15) / 16 + $urandom_range(1, 0);
    return count < front.class_slots[cls] ? count : front.class_slots[cls] - 1;
  endfunction

  task automatic churn_traffic(int classes [$], int slabs_wanted, int duration, int free_every);
    int pool [$];

    for (int step = 0; step < duration; step++) begin
      @(posedge clk);

      if ($urandom_range(free_every - 1, 0) == 0 && pool.size() > 0) begin
        int handle;
        handle = random_live(pool);
        if (handle >= 0) front.request_free(handle);
      end

      // top up the pool
      if (step % 16 == 0) begin
        for (int index = pool.size() - 1; index >= 0; index--) begin
          if (!front.slab_state.exists(pool[index]) || front.slab_live[pool[index]] == 0) pool.delete(index);
        end
        if (pool.size() < slabs_wanted * classes.size()) begin
          int slab;
          int cls;
          slab = new_slab();
          cls = classes[$urandom_range(classes.size() - 1, 0)];
          front.create_slab(slab, cls, boundary_count(cls), 1);
          front.request_close(slab);
          pool.push_back(slab);
        end
      end
    end
  endtask

  task automatic test_churn();
    bring_up();
    set_axi(100, 4);
    reg_write(REG_SRC_MAX_GROUP, 15);
    set_class(1, 1, 16);
    set_class(5, 1, 24);
    set_class(6, 1, 20);
    enable(32'h62);
    churn_traffic('{1, 5, 6}, 6, 12000, 12);

    disable_jobs();
    wait_idle(20000);
    $display("churn: %0d MOVEs, %0d RELEASEs, %0d CLOSEs", front.moves, front.releases, front.closes_taken);
    check_counters();
  endtask

  // TAKES UNDER FREES
  // Offsets count from the acceptance of the CLOSE that makes the class eligible, or for the reservation
  // case from the back-pointer read of the destination. FREEs of a slab whose map is loading wait for the
  // load, so offsets 240 to 262 of the reservation case all give the same timing.

  // A source that crosses two groups while it is taken, with the destination's group emptied under its TAKE
  task automatic take_crossing(int offset, int others);
    int other;
    int source;
    int destination;
    int first;

    close_filler(other);
    source = new_slab();
    front.create_slab(source, 5, 5, 1);
    destination = new_slab();
    front.create_slab(destination, 5, 8, 1);
    close_counted(source);
    enable(32'h20);
    close_counted(destination);
    cycles(offset);

    front.request_free(next_live(destination, -1));
    free_some(other, others);
    first = next_live(source, -1);
    front.request_free(first);
    front.request_free(next_live(source, front.handle_slot[first]));

    cycles(100);
    clear_slabs('{source, destination, other});
  endtask

  // Two lone objects, freed as the first of their slabs is taken as a source
  task automatic take_emptied(int offset, int others);
    int other;
    int first;
    int second;

    close_filler(other);
    first = new_slab();
    front.create_slab(first, 6, 1, 1);
    second = new_slab();
    front.create_slab(second, 6, 1, 1);
    close_counted(first);
    enable(32'h40);
    close_counted(second);
    cycles(offset);

    front.request_free(next_live(second, -1));
    free_some(other, others);
    front.request_free(next_live(first, -1));

    wait_released(first, 2000, $sformatf("lone object freed at a TAKE, offset %0d", offset));
    wait_released(second, 2000, $sformatf("lone object freed at a TAKE, offset %0d", offset));
    clear_slabs('{first, second, other});
  endtask

  // The destination emptied just before the mover reserves its first slot, with list work queued ahead
  task automatic take_reserve(int offset, int others);
    int other;
    int source;
    int destination;

    close_filler(other);
    source = new_slab();
    front.create_slab(source, 7, 2, 1);
    destination = new_slab();
    front.create_slab(destination, 7, 3, 1);
    close_counted(source);
    close_counted(destination);
    enable(32'h80);
    wait_area_read(destination, AREA_BPTR, 4000);
    free_some(destination, 2);
    cycles(offset);

    free_some(other, others);
    front.request_free(next_live(destination, -1));

    cycles(200);
    clear_slabs('{source, destination, other});
  endtask

  // A slab left in a list of class 5 after its RELEASE is taken again by the next job there. Two full
  // slabs in high groups give that job a destination, so it reads the slab's map.
  task automatic lists_reused();
    int high [2];
    foreach (high[index]) begin
      high[index] = new_slab();
      front.create_slab(high[index], 5, 12 + index, 1);
      close_counted(high[index]);
    end
    enable(32'h20);
    cycles(3000);
    clear_slabs('{high[0], high[1]});
  endtask

  task automatic takes_setup();
    bring_up();
    set_axi(100, 4);
    reg_write(REG_SRC_MAX_GROUP, 15);
    set_class(1, 1, 16);
    set_class(5, 1, 16);
    set_class(6, 1, 16);
    set_class(7, 1, 16);
  endtask

  task automatic takes_finish(string name);
    wait_idle(20000);
    $display("%s: %0d MOVEs, %0d RELEASEs, %0d CLOSEs", name, front.moves, front.releases, front.closes_taken);
    check_counters();
  endtask

  task automatic test_crossings();
    takes_setup();
    for (int offset = 0; offset <= 12; offset++) take_crossing(offset, 3);
    lists_reused();
    takes_finish("crossings");
  endtask

  task automatic test_emptied();
    takes_setup();
    for (int offset = 2; offset <= 8; offset++) take_emptied(offset, 3);
    for (int offset = 8; offset <= 14; offset++) take_emptied(offset, 6);
    takes_finish("emptied");
  endtask

  task automatic test_reserve();
    takes_setup();
    for (int offset = 244; offset <= 256; offset += 4) take_reserve(offset, 6);
    takes_finish("reserve");
  endtask

  // RECORD RATE AT NATURAL CROSSINGS
  // The order of the FREEs comes from a generator of its own, so that each seed names one order.
  task automatic rate_order(int seed, int count, ref int chosen [$]);
    int slabs [$];
    for (int index = 0; index < 4; index++) slabs.push_back(new_slab());
    rate_order_on(seed, count, slabs, chosen);
  endtask

  task automatic rate_order_on(int seed, int count, int slabs [$], ref int chosen [$]);
    int handles [$];
    logic [31:0] state;

    foreach (slabs[index]) close_new(slabs[index], 0, 1000, 0);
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

  // Slabs whose records share one bank (slab mod 4), drawn from those that the bench has never placed
  function automatic void bank_slabs(int bank, int count, int seed, ref int slabs [$]);
    logic [31:0] state;
    state = 32'(seed) * 32'h85EBCA6B + 32'h1;
    slabs.delete();
    while (slabs.size() < count) begin
      int slab;
      int found [$];
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      slab = int'(state % 32'd2048) * 4 + bank;
      found = slabs.find_first_index(taken) with (taken == slab);
      if (!front.slab_class.exists(slab) && found.size() == 0) slabs.push_back(slab);
    end
  endfunction

  // Cycles from FREE_ACK 100 to FREE_ACK 500 of a burst of 600 FREEs at the link's full rate, -1 if short
  task automatic rate_span(string what, int seed, int chosen [$], output longint span);
    longint ack_cycles [$];
    int acks_before;
    int seen;

    wait_quiet(5000);
    front.link_depth = 16;
    acks_before = front.acks;
    seen = acks_before;
    foreach (chosen[index]) front.request_free(chosen[index]);

    for (int waited = 0; waited < 6000 && front.acks < acks_before + 600; waited++) begin
      @(posedge clk);
      while (seen < front.acks) begin
        ack_cycles.push_back(front.cycle);
        seen++;
      end
    end
    front.link_depth = 4;

    span = -1;
    if (ack_cycles.size() < 600) begin
      fail($sformatf("%s, order %0d: %0d of 600 FREEs answered", what, seed, ack_cycles.size()));
      return;
    end
    // FREE_ACKs 100 to 500, counted from 1
    span = ack_cycles[499] - ack_cycles[99];
    $display("%s, order %0d: %0d cycles for FREE_ACKs 100 to 500, %0.3f a FREE_ACK", what, seed, span, real'(span) / 400.0);
    wait_quiet(5000);
  endtask

  task automatic test_recordrate();
    int seeds [$];
    int slabs [$];
    int chosen [$];
    longint span;
    real worst;

    bring_up();
    set_axi(100, 8);
    set_class(0, 1, 1024);
    seeds = '{11, 23, 37};

    worst = 0.0;
    foreach (seeds[run]) begin
      rate_order(seeds[run], 600, chosen);
      rate_span("record rate", seeds[run], chosen, span);
      if (span < 0) continue;
      if (real'(span) / 400.0 > worst) worst = real'(span) / 400.0;
      if (span != 800) fail($sformatf("record rate, order %0d: %0.3f cycles between FREE_ACKs 100 to 500, expected 2.0", seeds[run], real'(span) / 400.0));
    end
    $display("FIGURE record_cycles_natural %0.3f", worst);

    // Four slabs in one record bank
    worst = 0.0;
    foreach (seeds[run]) begin
      bank_slabs(3, 4, seeds[run], slabs);
      rate_order_on(seeds[run], 600, slabs, chosen);
      rate_span("record rate in one bank", seeds[run], chosen, span);
      if (span < 0) continue;
      if (real'(span) / 400.0 > worst) worst = real'(span) / 400.0;
      if (span != 800) fail($sformatf("record rate in one bank, order %0d: %0.3f cycles between FREE_ACKs 100 to 500, expected 2.0", seeds[run], real'(span) / 400.0));
    end
    $display("FIGURE record_cycles_one_bank %0.3f", worst);

    // Eight slabs in one bank, shown but not judged
    worst = 0.0;
    foreach (seeds[run]) begin
      bank_slabs(3, 8, seeds[run] + 1000, slabs);
      rate_order_on(seeds[run], 600, slabs, chosen);
      rate_span("record rate of eight slabs in one bank", seeds[run], chosen, span);
      if (span >= 0 && real'(span) / 400.0 > worst) worst = real'(span) / 400.0;
    end
    $display("record rate of eight slabs in one bank: %0.3f cycles a FREE_ACK in the worst order", worst);
    check_counters();
  endtask

  // PARTS
  initial begin
    wait (part == PART_CHURN);
    test_churn();
    parts_done++;
  end

  initial begin
    wait (part == PART_CROSSINGS);
    test_crossings();
    parts_done++;
  end

  initial begin
    wait (part == PART_EMPTIED);
    test_emptied();
    parts_done++;
  end

  initial begin
    wait (part == PART_RESERVE);
    test_reserve();
    parts_done++;
  end

  initial begin
    wait (part == PART_RECORDRATE);
    test_recordrate();
    parts_done++;
  end
