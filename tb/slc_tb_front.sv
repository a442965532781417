// Front end model for the slc testbench: owns the handles, drives the demand link and checks the commit link.
module slc_tb_front
  import slc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        free_valid,
  output logic [63:0] free_data,
  input  logic        free_ready,
  input  logic        commit_valid,
  input  logic [63:0] commit_data,
  output logic        commit_ready
);

  localparam int LIVE = 1;
  localparam int FREEING = 2;
  localparam int MANAGED = 1;
  localparam int RELEASING = 2;

  localparam int KIND_FREE = 0;
  localparam int KIND_CLOSE = 1;
  localparam int KIND_DROPPED = 2;  // reserved opcode or CLOSE over SLOTS, which the engine drops

  // SETTINGS
  int link_depth = 4;               // messages on the link at once, at most DRAIN_CYCLES
  int commit_percent = 100;
  bit commit_hold = 0;
  bit hold_moves = 0;               // each MOVE waits at the head of the commit link for move_go
  bit move_go = 0;
  int free_gap_percent = 0;         // chance of not starting a message while the link is empty
  bit free_hold = 0;                // messages enter the link but none is presented
  int class_size [8];
  int class_slots [8];

  // HANDLES
  int handle_state [int];           // LIVE or FREEING, absent when idle
  int handle_slab [int];
  int handle_slot [int];
  logic [63:0] handle_seed [int];
  int handle_beats [int];
  logic [31:0] handle_crc [int];
  bit handle_doomed [int];          // FREE requested and not yet on the link
  bit handle_corrupt [int];
  bit handle_data [int];
  int idle_handles [$];
  int handle_count = 0;
  bit reserved_handle [int];        // handles of the model's cases, which run_case places

  // SLABS
  int slot_owner [int];             // slab * 1024 + slot, LIVE or FREEING handle
  int slab_state [int];             // MANAGED or RELEASING, absent when the front end owns it
  int slab_class [int];
  int slab_live [int];
  int claim_live [int];             // map said live where no object is known, until a MOVE lands there
  longint released_at [int];        // cycle of the last RELEASE, until the slab is closed again
  longint claim_cycle [int];
  bit claim_read [int];
  bit map_reading = 0;

  // LINK STATE
  typedef struct {
    int handle;
    int slab;
    int slot;
    bit moved;
    int moved_slab;
    int moved_slot;
    bit accepted;
    longint accepted_at;
  } pending_t;

  typedef struct {
    int kind;
    int handle;
    logic [63:0] word;
  } request_t;

  pending_t pending [$];
  request_t backlog [$];
  request_t link_queue [$];

  // RESULTS
  longint cycle = 0;
  int moves = 0;
  int acks = 0;
  int cancels = 0;
  int retargets = 0;
  int releases = 0;
  int closes_taken = 0;
  int last_ack_latency = 0;
  logic [63:0] move_log [$];
  longint move_cycles [$];
  int release_log [$];
  bit log_ready = 0;
  longint ready_log [$];            // cycles with free_ready high

  logic commit_waiting = 0;
  logic [63:0] commit_held = '0;

  function automatic int key(int slab, int slot);
    return slab * 1024 + slot;
  endfunction

  // OBJECTS
  // New handles are a count times an odd constant, so they never repeat and every handle bit takes both values.
  function automatic int allocate_handle();
    int handle;
    if (idle_handles.size() > 0 && $urandom_range(1, 0) == 1) begin
      handle = idle_handles.pop_front();
    end else begin
      do begin
        handle = int'((32'(handle_count) * 32'h001B5A3D + 32'h0002C6E1) & 32'h003FFFFF);
        handle_count++;
      end while (handle_state.exists(handle) || reserved_handle.exists(handle));
    end
    return handle;
  endfunction

  task automatic add_object(int slab, int cls, int slot, int handle, bit with_data);
    int beats;
    beats = class_size[cls];
    if (handle_state.exists(handle)) slc_tb.fail($sformatf("bench placed handle %h twice", handle));
    handle_state[handle] = LIVE;
    handle_slab[handle] = slab;
    handle_slot[handle] = slot;
    handle_seed[handle] = {32'($urandom), 32'($urandom)};
    handle_beats[handle] = beats;
    handle_doomed[handle] = 0;
    handle_corrupt[handle] = 0;
    handle_data[handle] = with_data;
    handle_crc[handle] = with_data ? object_crc(handle_seed[handle], beats) : 32'h0;
    slot_owner[key(slab, slot)] = handle;
    slab_class[slab] = cls;
    slab_live[slab] = slab_live.exists(slab) ? slab_live[slab] + 1 : 1;
    if (with_data) begin
      longint base;
      base = longint'(data_address(slab) >> 5) + longint'(beats * slot);
      for (int beat = 0; beat < beats; beat++) begin
        slc_tb.axi.memory[base + beat] = object_beat(handle_seed[handle], beats, handle_crc[handle], beat);
      end
    end
  endtask

  // Map bytes and back-pointer words from the objects the front end knows in the slab
  task automatic write_metadata(int slab);
    logic [255:0] map_beats [32];
    logic [255:0] bptr_beats [128];
    for (int beat = 0; beat < 32; beat++) map_beats[beat] = '0;
    for (int beat = 0; beat < 128; beat++) bptr_beats[beat] = '0;
    for (int slot = 0; slot < 1024; slot++) begin
      if (slot_owner.exists(key(slab, slot)) && handle_state[slot_owner[key(slab, slot)]] == LIVE) begin
        map_beats[slot / 32][8 * (slot % 32) +: 8] = 8'h01;
        bptr_beats[slot / 8][32 * (slot % 8) +: 32] = 32'(slot_owner[key(slab, slot)]);
      end
    end
    for (int beat = 0; beat < 32; beat++) slc_tb.axi.memory[longint'(map_address(slab) >> 5) + beat] = map_beats[beat];
    for (int beat = 0; beat < 128; beat++) slc_tb.axi.memory[longint'(bptr_address(slab) >> 5) + beat] = bptr_beats[beat];
  endtask

  task automatic create_slab(int slab, int cls, int count, bit with_data);
    int slots [$];
    for (int slot = 0; slot < class_slots[cls]; slot++) slots.push_back(slot);
    slots.shuffle();
    for (int index = 0; index < count; index++) add_object(slab, cls, slots[index], allocate_handle(), with_data);
    if (count == 0) begin
      slab_class[slab] = cls;
      slab_live[slab] = 0;
    end
    write_metadata(slab);
  endtask

  function automatic bit object_matches(int handle, int slab, int slot);
    longint base;
    int beats;
    beats = handle_beats[handle];
    base = longint'(data_address(slab) >> 5) + longint'(beats * slot);
    for (int beat = 0; beat < beats; beat++) begin
      if (slc_tb.axi.read_beat(base + beat) != object_beat(handle_seed[handle], beats, handle_crc[handle], beat)) return 0;
    end
    return 1;
  endfunction

  task automatic corrupt_object(int handle);
    longint address;
    address = longint'(data_address(handle_slab[handle]) >> 5) + longint'(handle_beats[handle] * handle_slot[handle]) + 1;
    slc_tb.axi.memory[address] = slc_tb.axi.memory[address] ^ 256'h1;
    handle_corrupt[handle] = 1;
  endtask

  // REQUESTS
  task automatic request_free(int handle);
    request_t request;
    if (!handle_state.exists(handle) || handle_state[handle] != LIVE || handle_doomed[handle]) begin
      slc_tb.fail($sformatf("bench asked to free handle %h, which is not live", handle));
      return;
    end
    handle_doomed[handle] = 1;
    request.kind = KIND_FREE;
    request.handle = handle;
    request.word = '0;
    backlog.push_back(request);
  endtask

  // A FREE put ahead of every waiting request, for a stale FREE behind a full queue
  task automatic request_free_first(int handle);
    request_t request;
    handle_doomed[handle] = 1;
    request.kind = KIND_FREE;
    request.handle = handle;
    request.word = '0;
    backlog.push_front(request);
  endtask

  task automatic request_close(int slab);
    request_t request;
    request.kind = KIND_CLOSE;
    request.handle = slab;
    request.word = close_message(slab, slab_class[slab], slab_live[slab]);
    backlog.push_back(request);
  endtask

  // A CLOSE whose occupancy disagrees with the map, which the engine takes and later refuses to move
  task automatic request_close_as(int slab, int occupancy);
    request_t request;
    request.kind = KIND_CLOSE;
    request.handle = slab;
    request.word = close_message(slab, slab_class[slab], occupancy);
    backlog.push_back(request);
  endtask

  task automatic request_dropped(logic [63:0] word);
    request_t request;
    request.kind = KIND_DROPPED;
    request.handle = -1;
    request.word = word;
    backlog.push_back(request);
  endtask

  function automatic bit quiet();
    return backlog.size() == 0 && link_queue.size() == 0 && pending.size() == 0 && !commit_valid;
  endfunction

  // The location of a FREE is fixed when it enters the link, which is when the front end sends it.
  task automatic fill_wire();
    while (backlog.size() > 0 && link_queue.size() < link_depth) begin
      request_t request;
      request = backlog.pop_front();
      if (request.kind == KIND_FREE) begin
        pending_t record;
        int handle;
        handle = request.handle;
        record.handle = handle;
        record.slab = handle_slab[handle];
        record.slot = handle_slot[handle];
        record.moved = 0;
        record.moved_slab = 0;
        record.moved_slot = 0;
        record.accepted = 0;
        record.accepted_at = 0;
        pending.push_back(record);
        handle_state[handle] = FREEING;
        handle_doomed[handle] = 0;
        slab_live[record.slab] = slab_live[record.slab] - 1;
        request.word = message(OP_FREE, handle, record.slab, record.slot);
      end
      link_queue.push_back(request);
    end
  endtask

  task automatic take_free();
    request_t request;
    request = link_queue.pop_front();
    if (request.kind == KIND_FREE) begin
      foreach (pending[index]) begin
        if (!pending[index].accepted) begin
          if (pending[index].handle != request.handle) slc_tb.fail("bench lost the order of its FREEs");
          pending[index].accepted = 1;
          pending[index].accepted_at = cycle;
          break;
        end
      end
    end else if (request.kind == KIND_CLOSE) begin
      slab_state[request.handle] = MANAGED;
      released_at.delete(request.handle);
      closes_taken++;
    end
  endtask

  // CLAIMS ON THE DRAM MAP
  task automatic map_claim(int slab, int slot, bit live);
    int owner;
    if (slot >= class_slots[slab_class[slab]]) begin
      if (live) slc_tb.fail($sformatf("map of slab %h marks slot %0d beyond SLOTS live", slab, slot));
      return;
    end
    if (!slot_owner.exists(key(slab, slot))) begin
      if (live && !claim_live.exists(key(slab, slot))) begin
        claim_live[key(slab, slot)] = 1;
        claim_cycle[key(slab, slot)] = cycle;
        claim_read[key(slab, slot)] = map_reading;
      end
      return;
    end
    owner = slot_owner[key(slab, slot)];
    // The source slot is cleared only when its MOVE is accepted, so a free byte under a live object is wrong at once.
    if (handle_state[owner] == LIVE && !live) begin
      slc_tb.fail($sformatf("the map %s for slab %h marks slot %0d free under live handle %h", map_reading ? "read" : "written", slab, slot, owner));
    end
  endtask

  // AXI CHECKS
  task automatic check_access(bit is_write, logic [3:0] id, logic [39:0] address, int length);
    int area;
    int slab;
    area = area_of(address);
    slab = slab_of(address);
    if (area == AREA_NONE) begin
      slc_tb.fail($sformatf("%s at %h is outside the slab, map and back-pointer areas", is_write ? "AW" : "AR", address));
      return;
    end
    if (!slab_state.exists(slab) || slab_state[slab] != MANAGED) begin
      release_access(is_write, address, slab);
      return;
    end
    if (area == AREA_DATA) begin
      int bytes;
      int offset;
      bytes = 32 * class_size[slab_class[slab]];
      offset = offset_of(address);
      if (id > 7) slc_tb.fail($sformatf("object burst at %h uses ID %0d", address, id));
      if (offset / bytes >= class_slots[slab_class[slab]]) slc_tb.fail($sformatf("object burst at %h is beyond SLOTS", address));
      if (offset / bytes != (offset + 32 * (length + 1) - 1) / bytes) slc_tb.fail($sformatf("object burst at %h runs over its slot", address));
    end else if (id != 8) begin
      slc_tb.fail($sformatf("map or back-pointer burst at %h uses ID %0d", address, id));
    end
  endtask

  task automatic check_write_beat(logic [39:0] beat_address, logic [255:0] data, logic [31:0] strobe);
    int area;
    int slab;
    int offset;
    area = area_of(beat_address);
    slab = slab_of(beat_address);
    offset = offset_of(beat_address);
    if (!slab_class.exists(slab)) return;
    case (area)
      AREA_DATA: begin
        int slot;
        slot = offset / (32 * class_size[slab_class[slab]]);
        if (slot_owner.exists(key(slab, slot)) && handle_state[slot_owner[key(slab, slot)]] == LIVE) begin
          slc_tb.fail($sformatf("object write into slab %h slot %0d, which holds live handle %h", slab, slot, slot_owner[key(slab, slot)]));
        end
      end
      AREA_MAP: begin
        for (int lane = 0; lane < 32; lane++) begin
          if (!strobe[lane]) continue;
          if (data[8*lane +: 8] > 8'd1) slc_tb.fail($sformatf("map byte %h written for slab %h", data[8*lane +: 8], slab));
          map_claim(slab, offset + lane, data[8*lane +: 8] != 0);
        end
      end
      AREA_BPTR: begin
        for (int word = 0; word < 8; word++) begin
          int slot;
          logic [31:0] value;
          if (strobe[4*word +: 4] == 4'h0) continue;
          slot = offset / 4 + word;
          value = data[32*word +: 32];
          if (strobe[4*word +: 4] != 4'hF) slc_tb.fail($sformatf("partial back-pointer word for slab %h slot %0d", slab, slot));
          if (value[31:22] != 0) slc_tb.fail($sformatf("back-pointer word %h for slab %h slot %0d has bits 31:22 set", value, slab, slot));
          if (slot_owner.exists(key(slab, slot)) && handle_state[slot_owner[key(slab, slot)]] == LIVE && int'(value[21:0]) != slot_owner[key(slab, slot)]) begin
            slc_tb.fail($sformatf("back-pointer of slab %h slot %0d written as %h, the slot holds %h", slab, slot, value[21:0], slot_owner[key(slab, slot)]));
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic check_map_read(logic [39:0] beat_address, logic [255:0] data);
    int slab;
    int offset;
    slab = slab_of(beat_address);
    offset = offset_of(beat_address);
    if (!slab_class.exists(slab)) return;
    map_reading = 1;
    for (int lane = 0; lane < 32; lane++) map_claim(slab, offset + lane, data[8*lane +: 8] != 0);
    map_reading = 0;
  endtask

  // RELEASE MONITORS
  task automatic release_access(bit is_write, logic [39:0] address, int slab);
    string what;
    what = area_of(address) == AREA_DATA ? "data" : area_of(address) == AREA_MAP ? "map" : "back-pointers";
    if (slab_state.exists(slab)) begin
      slc_tb.fail($sformatf("%s at %h touches the %s of slab %h while its RELEASE is on the commit link", is_write ? "AW" : "AR", address, what, slab));
    end else if (released_at.exists(slab)) begin
      slc_tb.fail($sformatf("%s at %h touches the %s of slab %h, %0d cycles after its RELEASE", is_write ? "AW" : "AR", address, what, slab, cycle - released_at[slab]));
    end else begin
      slc_tb.fail($sformatf("%s at %h touches the %s of slab %h, which the engine does not own", is_write ? "AW" : "AR", address, what, slab));
    end
  endtask

  // An object counts until the engine has taken its FREE. A FREE accepted but not yet answered may already
  // have emptied the slab, so such objects do not count.
  function automatic int held_objects(int slab, output int first_handle, output int first_slot);
    int count;
    count = 0;
    first_handle = -1;
    first_slot = -1;
    for (int slot = 0; slot < 1024; slot++) begin
      int handle;
      bit held;
      if (!slot_owner.exists(key(slab, slot))) continue;
      handle = slot_owner[key(slab, slot)];
      held = handle_state[handle] == LIVE;
      if (handle_state[handle] == FREEING) begin
        held = 1;
        foreach (pending[index]) if (pending[index].handle == handle && pending[index].accepted) held = 0;
      end
      if (held) begin
        if (count == 0) begin
          first_handle = handle;
          first_slot = slot;
        end
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_release_offer(int slab);
    int count;
    int handle;
    int slot;
    count = held_objects(slab, handle, slot);
    if (count > 0) begin
      slc_tb.fail($sformatf("RELEASE of slab %h offered while it holds %0d objects, handle %h in slot %0d%s", slab, count, handle, slot,
                            handle_moved(handle, slab) ? ", moved in" : ""));
    end
  endtask

  function automatic bit handle_moved(int handle, int slab);
    foreach (move_log[index]) if (int'(move_log[index][21:0]) == handle && int'(move_log[index][44:32]) == slab) return 1;
    return 0;
  endfunction

  // COMMIT LINK
  task automatic take_move(int handle, int slab, int slot);
    int old_slab;
    int old_slot;
    moves++;
    move_log.push_back(message(OP_MOVE, handle, slab, slot));
    move_cycles.push_back(cycle);
    if (!handle_state.exists(handle)) begin
      slc_tb.fail($sformatf("MOVE of handle %h, which has no object (freed, cancelled or never placed)", handle));
      return;
    end
    if (!slab_state.exists(slab) || slab_state[slab] != MANAGED) begin
      slc_tb.fail($sformatf("MOVE of handle %h into slab %h, which the engine does not own", handle, slab));
      return;
    end
    old_slab = handle_slab[handle];
    old_slot = handle_slot[handle];
    if (old_slab == slab) slc_tb.fail($sformatf("MOVE of handle %h from slab %h slot %0d to slot %0d of the same slab", handle, slab, old_slot, slot));
    if (!slab_state.exists(old_slab)) slc_tb.fail($sformatf("MOVE of handle %h out of slab %h, which the engine does not own", handle, old_slab));
    if (slab_class[slab] != slab_class[old_slab]) slc_tb.fail($sformatf("MOVE of handle %h across classes", handle));
    if (slot >= class_slots[slab_class[slab]]) slc_tb.fail($sformatf("MOVE of handle %h to slot %0d beyond SLOTS", handle, slot));
    if (slot_owner.exists(key(slab, slot))) begin
      slc_tb.fail($sformatf("MOVE of handle %h onto slab %h slot %0d, which holds handle %h", handle, slab, slot, slot_owner[key(slab, slot)]));
      return;
    end
    if (handle_corrupt[handle]) slc_tb.fail($sformatf("MOVE of handle %h, whose object fails its CRC", handle));
    else if (!object_matches(handle, slab, slot)) begin
      slc_tb.fail($sformatf("MOVE of handle %h to slab %h slot %0d, where memory does not hold its object", handle, slab, slot));
    end

    if (handle_state[handle] == FREEING) begin
      foreach (pending[index]) begin
        if (pending[index].handle == handle) begin
          if (pending[index].moved) slc_tb.fail($sformatf("second MOVE of handle %h before its FREE was decided", handle));
          pending[index].moved = 1;
          pending[index].moved_slab = slab;
          pending[index].moved_slot = slot;
        end
      end
    end else begin
      slab_live[old_slab] = slab_live[old_slab] - 1;
      slab_live[slab] = slab_live[slab] + 1;
    end
    slot_owner.delete(key(old_slab, old_slot));
    slot_owner[key(slab, slot)] = handle;
    handle_slab[handle] = slab;
    handle_slot[handle] = slot;
    if (claim_live.exists(key(slab, slot))) claim_live.delete(key(slab, slot));
  endtask

  task automatic take_ack(int handle, int slab, int slot, bit retarget, bit cancel);
    pending_t record;
    int target_slab;
    int target_slot;
    acks++;
    if (retarget) retargets++;
    if (cancel) cancels++;
    if (pending.size() == 0 || !pending[0].accepted) begin
      slc_tb.fail($sformatf("FREE_ACK of handle %h with no FREE outstanding", handle));
      return;
    end
    record = pending.pop_front();
    last_ack_latency = int'(cycle - record.accepted_at);
    if (record.handle != handle) begin
      slc_tb.fail($sformatf("FREE_ACK of handle %h where the oldest FREE is of handle %h", handle, record.handle));
      return;
    end
    if (record.moved) begin
      target_slab = record.moved_slab;
      target_slot = record.moved_slot;
      if (!retarget || cancel) slc_tb.fail($sformatf("FREE of handle %h sent before its MOVE was not retargeted (flags %0d%0d)", handle, cancel, retarget));
    end else begin
      target_slab = record.slab;
      target_slot = record.slot;
      if (retarget) slc_tb.fail($sformatf("FREE_ACK of handle %h retargeted with no MOVE after its FREE", handle));
    end
    if (slab != target_slab || slot != target_slot) begin
      slc_tb.fail($sformatf("FREE_ACK of handle %h names slab %h slot %0d, expected slab %h slot %0d", handle, slab, slot, target_slab, target_slot));
    end
    slot_owner.delete(key(target_slab, target_slot));
    handle_state.delete(handle);
    idle_handles.push_back(handle);
  endtask

  function automatic int release_count(int slab);
    int count;
    count = 0;
    foreach (release_log[index]) if (release_log[index] == slab) count++;
    return count;
  endfunction

  task automatic take_release(int slab);
    releases++;
    release_log.push_back(slab);
    if (!slab_state.exists(slab)) begin
      if (released_at.exists(slab)) begin
        slc_tb.fail($sformatf("second RELEASE of slab %h, %0d cycles after the first", slab, cycle - released_at[slab]));
      end else begin
        slc_tb.fail($sformatf("RELEASE of slab %h, which the engine does not own (released %0d times before)", slab, release_count(slab) - 1));
      end
      return;
    end
    if (slab_live[slab] != 0) slc_tb.fail($sformatf("RELEASE of slab %h, which holds %0d live objects", slab, slab_live[slab]));
    slab_state.delete(slab);
    released_at[slab] = cycle;
  endtask

  task automatic take_commit(logic [63:0] word);
    int handle;
    int slab;
    int slot;
    handle = int'(word[21:0]);
    slab = int'(word[44:32]);
    slot = int'(word[31:22]);
    case (word[63:60])
      OP_MOVE: begin
        if (word[59:45] != 0) slc_tb.fail($sformatf("MOVE %h has unused bits set", word));
        take_move(handle, slab, slot);
      end
      OP_FREE_ACK: begin
        if (word[59:50] != 0 || word[47:45] != 0) slc_tb.fail($sformatf("FREE_ACK %h has unused bits set", word));
        take_ack(handle, slab, slot, word[RETARGET_BIT], word[CANCEL_BIT]);
      end
      OP_RELEASE: begin
        if (word[59:45] != 0 || word[31:0] != 0) slc_tb.fail($sformatf("RELEASE %h has unused bits set", word));
        take_release(slab);
      end
      default: slc_tb.fail($sformatf("commit message %h has an unknown opcode", word));
    endcase
  endtask

  // CORE RESET
  // rst_n also resets the front end's links, and the front end takes every slab back.
  task automatic core_reset();
    foreach (pending[index]) begin
      int handle;
      handle = pending[index].handle;
      slot_owner.delete(key(handle_slab[handle], handle_slot[handle]));
      handle_state.delete(handle);
      idle_handles.push_back(handle);
    end
    foreach (backlog[index]) if (backlog[index].kind == KIND_FREE) handle_doomed[backlog[index].handle] = 0;
    pending.delete();
    backlog.delete();
    link_queue.delete();
    slab_state.delete();
    released_at.delete();
    claim_live.delete();
    commit_waiting = 0;
  endtask

  // NEW PART
  // Between the parts of a run the front end drops every handle and slab and takes its default settings,
  // so that the next part allocates the same handles as it would at time 0.
  task automatic forget_all();
    link_depth = 4;
    commit_percent = 100;
    commit_hold = 0;
    hold_moves = 0;
    move_go = 0;
    free_gap_percent = 0;
    free_hold = 0;
    handle_state.delete();
    handle_slab.delete();
    handle_slot.delete();
    handle_seed.delete();
    handle_beats.delete();
    handle_crc.delete();
    handle_doomed.delete();
    handle_corrupt.delete();
    handle_data.delete();
    idle_handles.delete();
    handle_count = 0;
    slot_owner.delete();
    slab_state.delete();
    slab_class.delete();
    slab_live.delete();
    claim_live.delete();
    released_at.delete();
    claim_cycle.delete();
    claim_read.delete();
    last_ack_latency = 0;
    move_log.delete();
    move_cycles.delete();
    release_log.delete();
    log_ready = 0;
    ready_log.delete();
  endtask

  // END OF TEST
  task automatic final_checks();
    if (!quiet()) slc_tb.fail($sformatf("link not quiet at the end: %0d requests, %0d on the link, %0d FREEs unanswered", backlog.size(), link_queue.size(), pending.size()));
    foreach (claim_live[index]) begin
      slc_tb.fail($sformatf("the map %s in cycle %0d marks slab %h slot %0d live, and no object went there",
                            claim_read[index] ? "read" : "written", claim_cycle[index], index / 1024, index % 1024));
    end
    foreach (slab_state[slab]) begin
      if (slab_live[slab] == 0) slc_tb.fail($sformatf("slab %h has no live object and was not released", slab));
    end
    foreach (handle_state[handle]) begin
      if (handle_state[handle] != LIVE) continue;
      if (handle_data[handle] && !handle_corrupt[handle] && !object_matches(handle, handle_slab[handle], handle_slot[handle])) begin
        slc_tb.fail($sformatf("handle %h lost its object at slab %h slot %0d", handle, handle_slab[handle], handle_slot[handle]));
      end
    end
  endtask

  // LINK PROCESS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_data <= '0;
      commit_ready <= 1'b0;
      commit_waiting = 0;
    end else begin
      if (commit_valid && commit_data[63:60] == OP_RELEASE && slab_state.exists(int'(commit_data[44:32]))) begin
        if (slab_state[int'(commit_data[44:32])] == MANAGED && slc_tb.axi.slab_writes.exists(int'(commit_data[44:32]))) begin
          slc_tb.fail($sformatf("RELEASE of slab %h offered before the responses of its writes", commit_data[44:32]));
        end
        if (slab_state[int'(commit_data[44:32])] == MANAGED) check_release_offer(int'(commit_data[44:32]));
        slab_state[int'(commit_data[44:32])] = RELEASING;
      end
      if (commit_waiting && (!commit_valid || commit_data != commit_held)) slc_tb.fail("commit_valid dropped or commit_data changed before the transfer");
      commit_waiting = commit_valid && !commit_ready;
      commit_held = commit_data;
      if (commit_valid && commit_ready) take_commit(commit_data);

      if (log_ready && free_ready) ready_log.push_back(cycle);
      if (free_valid && free_ready) take_free();
      if (link_queue.size() == 0 && free_gap_percent > 0 && int'($urandom_range(99, 0)) < free_gap_percent) begin
        free_valid <= 1'b0;
      end else begin
        fill_wire();
        free_valid <= link_queue.size() > 0 && (!free_hold || (free_valid && !free_ready));
        free_data <= link_queue.size() > 0 ? link_queue[0].word : 64'h0;
      end
      // Holding MOVEs keeps ready low on an empty link and for a cycle after every transfer, so that each
      // new head is seen before it can pass.
      if (commit_valid && commit_ready && commit_data[63:60] == OP_MOVE) move_go = 0;
      commit_ready <= !commit_hold && (commit_percent >= 100 || int'($urandom_range(99, 0)) < commit_percent)
                      && !(hold_moves && (!commit_valid || commit_ready || (commit_data[63:60] == OP_MOVE && !move_go)));
    end
  end

endmodule
