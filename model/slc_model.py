import sys
from dataclasses import dataclass, field

# LINK FORMAT
OP_FREE = 1
OP_CLOSE = 2
OP_MOVE = 1
OP_FREE_ACK = 2
OP_RELEASE = 3
RETARGET_BIT = 48
CANCEL_BIT = 49

GROUPS = 16
CLASS_SIZES = [32, 40, 48, 64, 80, 96, 112, 128]
CLASS_SLOTS = [1024, 819, 682, 512, 409, 341, 292, 256]

# PMT entry states
MOVING = "moving"
CANCELLED = "cancelled"
COMMITTED = "committed"


def message(opcode, handle=0, slab=0, slot=0, cls=0, occupancy=0, flags=0):
    word = opcode << 60
    word |= (occupancy & 0x7FF) << 48
    word |= (cls & 0x7) << 45
    word |= (slab & 0x1FFF) << 32
    word |= (slot & 0x3FF) << 22
    word |= handle & 0x3FFFFF
    return word | flags


def fields(word):
    return {
        "opcode": word >> 60,
        "occupancy": (word >> 48) & 0x7FF,
        "cls": (word >> 45) & 0x7,
        "slab": (word >> 32) & 0x1FFF,
        "slot": (word >> 22) & 0x3FF,
        "handle": word & 0x3FFFFF,
        "retarget": (word >> RETARGET_BIT) & 1,
        "cancel": (word >> CANCEL_BIT) & 1,
    }


def group_of(occupancy, slots):
    if occupancy >= slots:
        return None
    return GROUPS * occupancy // slots


@dataclass
class Slab:
    number: int
    cls: int
    live: dict = field(default_factory=dict)    # slot -> handle
    reserved: set = field(default_factory=set)  # destination slots of moves in flight

    @property
    def occupancy(self):
        return len(self.live) + len(self.reserved)


@dataclass
class Entry:
    handle: int
    source: tuple
    destination: tuple
    state: str = MOVING
    writes_outstanding: bool = False
    drain_left: int = 0
    drain_fence: int = None  # last FREE accepted when the drain count ran out


class Engine:
    def __init__(self, drain_cycles=64, src_max_group=7):
        self.sizes = list(CLASS_SIZES)
        self.slots = list(CLASS_SLOTS)
        self.drain_cycles = drain_cycles
        self.src_max_group = src_max_group
        self.slabs = {}
        self.groups = [[[] for _ in range(GROUPS)] for _ in CLASS_SIZES]
        self.pmt = {}
        self.commit = []
        self.errors = 0
        self.accepted = 0  # FREEs accepted
        self.decided = 0   # FREEs decided
        self.job = None

    # SLAB RECORDS
    def group(self, slab):
        return group_of(slab.occupancy, self.slots[slab.cls])

    def link(self, slab):
        index = self.group(slab)
        if index is not None:
            self.groups[slab.cls][index].append(slab.number)

    def unlink(self, slab):
        for members in self.groups[slab.cls]:
            if slab.number in members:
                members.remove(slab.number)

    def active(self, slab):
        return self.job is not None and slab.number in (self.job["source"], self.job["destination"])

    def update(self, slab, old_group):
        if slab.occupancy == 0:
            self.release(slab)
            return
        if self.active(slab):
            return
        if self.group(slab) != old_group:
            self.unlink(slab)
            self.link(slab)

    def release(self, slab):
        self.unlink(slab)
        if self.job is not None:
            if self.job["source"] == slab.number:
                self.job["source"] = None
            if self.job["destination"] == slab.number:
                self.job["destination"] = None
        del self.slabs[slab.number]
        self.commit.append(message(OP_RELEASE, slab=slab.number))

    # DEMAND LINK
    def close(self, number, cls, live):
        if len(live) > self.slots[cls]:
            self.errors += 1
            return
        if not live:
            self.commit.append(message(OP_RELEASE, slab=number))
            return
        slab = Slab(number, cls, dict(live))
        self.slabs[number] = slab
        self.link(slab)

    def free(self, handle, number, slot):
        self.accepted += 1
        entry = self.pmt.get(handle)
        flags = 0
        target = (number, slot)
        if entry is not None and entry.state == MOVING:
            entry.state = CANCELLED
            flags = 1 << CANCEL_BIT
            target = entry.source
            if not entry.writes_outstanding:
                self.return_slot(entry)
        elif entry is not None and entry.state == COMMITTED:
            if target == entry.source:
                flags = 1 << RETARGET_BIT
                target = entry.destination
            del self.pmt[handle]
        self.decided += 1
        self.commit.append(message(OP_FREE_ACK, handle=handle, slab=target[0], slot=target[1], flags=flags))
        self.clear_slot(target)

    def clear_slot(self, location):
        slab = self.slabs.get(location[0])
        if slab is None:
            return
        old_group = self.group(slab)
        slab.live.pop(location[1], None)
        self.update(slab, old_group)

    def return_slot(self, entry):
        slab = self.slabs.get(entry.destination[0])
        del self.pmt[entry.handle]
        if slab is None:
            return
        old_group = self.group(slab)
        slab.reserved.discard(entry.destination[1])
        self.update(slab, old_group)

    # JOB SELECTION
    def class_ready(self, cls):
        occupied = [index for index in range(GROUPS) if self.groups[cls][index]]
        count = sum(len(self.groups[cls][index]) for index in occupied)
        return count >= 2 and occupied[0] <= self.src_max_group

    def take(self, cls, lowest):
        order = range(GROUPS) if lowest else reversed(range(GROUPS))
        for index in order:
            if self.groups[cls][index]:
                return self.groups[cls][index].pop(0)
        return None

    def start_job(self, cls):
        if self.job is not None or not self.class_ready(cls):
            return False
        source = self.take(cls, lowest=True)
        destination = self.take(cls, lowest=False)
        self.job = {"cls": cls, "source": source, "destination": destination, "slabs": [source, destination]}
        return True

    def next_move(self):
        """Reserve the next object of the job, or return None when the job has nothing left to start."""
        job = self.job
        if job["source"] is None:
            return None
        source = self.slabs[job["source"]]
        for slot in sorted(source.live):
            handle = source.live[slot]
            if any(entry.source == (source.number, slot) for entry in self.pmt.values()):
                continue
            if handle in self.pmt:
                return "wait"
            destination = self.destination()
            if destination is None:
                return None
            free_slot = min(set(range(self.slots[job["cls"]])) - set(destination.live) - destination.reserved)
            destination.reserved.add(free_slot)
            entry = Entry(handle, (source.number, slot), (destination.number, free_slot))
            self.pmt[handle] = entry
            return entry
        return None

    def destination(self):
        job = self.job
        while True:
            if job["destination"] is not None:
                slab = self.slabs[job["destination"]]
                if slab.occupancy < self.slots[job["cls"]]:
                    return slab
            number = self.take(job["cls"], lowest=False)
            if number is None:
                job["destination"] = None
                return None
            job["destination"] = number
            job["slabs"].append(number)

    def send_move(self, entry):
        """Last write response seen: send MOVE, write the back-pointer and clear the source slot."""
        if entry.state != MOVING:
            if entry.state == CANCELLED:
                self.return_slot(entry)
            return
        destination = self.slabs[entry.destination[0]]
        destination.reserved.discard(entry.destination[1])
        destination.live[entry.destination[1]] = entry.handle
        self.commit.append(message(OP_MOVE, handle=entry.handle, slab=entry.destination[0], slot=entry.destination[1]))
        entry.state = COMMITTED
        entry.drain_left = self.drain_cycles
        self.clear_slot(entry.source)

    def end_job(self):
        for number in self.job["slabs"]:
            slab = self.slabs.get(number)
            if slab is not None and self.group(slab) is not None:
                self.unlink(slab)
        job = self.job
        self.job = None
        for number in job["slabs"]:
            slab = self.slabs.get(number)
            if slab is not None:
                self.link(slab)

    def run_job(self, cls):
        """Run one job with every channel ready and no FREE in between."""
        if not self.start_job(cls):
            return False
        while True:
            entry = self.next_move()
            if entry is None:
                break
            if entry == "wait":
                self.tick(free_ready=True)
                continue
            self.send_move(entry)
        self.end_job()
        return True

    # DRAIN
    def tick(self, free_ready):
        for handle, entry in list(self.pmt.items()):
            if entry.state != COMMITTED:
                continue
            if free_ready and entry.drain_left > 0:
                entry.drain_left -= 1
                if entry.drain_left == 0:
                    entry.drain_fence = self.accepted
            if entry.drain_left == 0 and self.decided >= entry.drain_fence:
                del self.pmt[handle]


# SELF-TEST
def check_groups():
    assert group_of(1, 256) == 0
    assert group_of(15, 256) == 0
    assert group_of(16, 256) == 1
    assert group_of(255, 256) == 15
    assert group_of(256, 256) is None
    assert group_of(1, 16) == 1


def check_job_order():
    engine = Engine()
    engine.close(10, 7, {slot: 100 + slot for slot in (3, 9, 40)})
    engine.close(11, 7, {slot: 200 + slot for slot in range(0, 120, 2)})
    assert engine.run_job(7)
    moves = [fields(word) for word in engine.commit if fields(word)["opcode"] == OP_MOVE]
    assert [move["handle"] for move in moves] == [103, 109, 140]
    assert [move["slot"] for move in moves] == [1, 3, 5]
    assert fields(engine.commit[-1]) == fields(message(OP_RELEASE, slab=10))
    assert engine.groups[7][group_of(63, 256)] == [11]


def check_one_group():
    engine = Engine(src_max_group=15)
    engine.slots[3] = 64
    for number, count in ((1, 36), (2, 38), (3, 37)):
        engine.close(number, 3, {slot: number * 1000 + slot for slot in range(count)})
    assert engine.groups[3][9] == [1, 2, 3]
    assert engine.start_job(3)
    assert engine.job["source"] == 1 and engine.job["destination"] == 2
    engine.job = None
    engine.groups[3][9] = [1, 2, 3]
    engine.run_job(3)
    moves = [fields(word) for word in engine.commit if fields(word)["opcode"] == OP_MOVE]
    assert all(move["slab"] != 1 for move in moves)
    assert sum(move["slab"] == 2 for move in moves) == 26
    assert sum(move["slab"] == 3 for move in moves) == 10
    assert engine.groups[3][11] == [3]
    assert not engine.class_ready(3)


def check_outcomes():
    engine = Engine()
    engine.close(20, 0, {0: 7, 1: 8, 2: 9})
    engine.close(21, 0, {slot: 500 + slot for slot in range(600)})
    engine.start_job(0)

    engine.free(9, 20, 2)
    assert fields(engine.commit[-1])["slot"] == 2 and not fields(engine.commit[-1])["cancel"]

    first = engine.next_move()
    assert first.handle == 7 and first.destination == (21, 600)
    engine.free(7, 20, 0)
    ack = fields(engine.commit[-1])
    assert ack["cancel"] and (ack["slab"], ack["slot"]) == (20, 0)
    assert 7 not in engine.pmt

    second = engine.next_move()
    assert second.handle == 8 and second.destination == (21, 600)
    second.writes_outstanding = True
    engine.free(8, 20, 1)
    assert engine.pmt[8].state == CANCELLED
    assert 600 in engine.slabs[21].reserved
    engine.send_move(second)
    assert 8 not in engine.pmt
    assert fields(engine.commit[-1])["opcode"] == OP_RELEASE
    assert all(fields(word)["opcode"] != OP_MOVE for word in engine.commit)


def check_retarget_and_drain():
    engine = Engine(drain_cycles=4)
    engine.close(30, 0, {5: 70, 6: 71})
    engine.close(31, 0, {slot: 900 + slot for slot in range(600)})
    engine.start_job(0)
    entry = engine.next_move()
    engine.send_move(entry)
    assert fields(engine.commit[-1]) == fields(message(OP_MOVE, handle=70, slab=31, slot=600))

    engine.free(70, 30, 5)
    ack = fields(engine.commit[-1])
    assert ack["retarget"] and (ack["slab"], ack["slot"]) == (31, 600)
    assert 70 not in engine.pmt

    entry = engine.next_move()
    engine.send_move(entry)
    for _ in range(3):
        engine.tick(free_ready=True)
    engine.tick(free_ready=False)
    assert 71 in engine.pmt
    engine.accepted += 1
    engine.tick(free_ready=True)
    assert 71 in engine.pmt
    engine.decided += 1
    engine.tick(free_ready=True)
    assert 71 not in engine.pmt

    engine.pmt[71] = Entry(71, (30, 6), (31, 601), state=COMMITTED, drain_left=4)
    engine.free(71, 31, 601)
    ack = fields(engine.commit[-1])
    assert not ack["retarget"] and (ack["slab"], ack["slot"]) == (31, 601)
    assert 71 not in engine.pmt


def check_duplicate_handle():
    engine = Engine()
    engine.close(40, 0, {2: 55})
    engine.close(41, 0, {slot: 1000 + slot for slot in range(500)})
    engine.pmt[55] = Entry(55, (39, 1), (40, 2), state=COMMITTED, drain_left=64)
    engine.start_job(0)
    assert engine.next_move() == "wait"


def check_close_and_release():
    engine = Engine()
    engine.close(50, 1, {})
    assert fields(engine.commit[-1]) == fields(message(OP_RELEASE, slab=50))
    engine.close(51, 1, {slot: slot for slot in range(820)})
    assert engine.errors == 1 and 51 not in engine.slabs
    engine.close(52, 1, {4: 1234})
    engine.free(1234, 52, 4)
    assert [fields(word)["opcode"] for word in engine.commit[-2:]] == [OP_FREE_ACK, OP_RELEASE]


def check_job_conditions():
    engine = Engine()
    engine.close(60, 2, {slot: slot for slot in range(400)})
    assert not engine.class_ready(2)
    engine.close(61, 2, {slot: slot for slot in range(500)})
    assert not engine.class_ready(2)
    engine.src_max_group = 9
    assert engine.class_ready(2)


def check_ack_order():
    engine = Engine()
    engine.close(70, 4, {slot: 3000 + slot for slot in range(100)})
    for slot in (9, 3, 50):
        engine.free(3000 + slot, 70, slot)
    assert [fields(word)["handle"] for word in engine.commit] == [3009, 3003, 3050]


def self_test():
    check_groups()
    check_job_order()
    check_one_group()
    check_outcomes()
    check_retarget_and_drain()
    check_duplicate_handle()
    check_close_and_release()
    check_job_conditions()
    check_ack_order()
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
    sys.exit(0)
