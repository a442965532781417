Microarchitecture of slc
========================

The block is one clock domain of seven units and the register-port crossing.
Everything that decides the fate of a handle happens in one stage of the handle
rewriter. Everything that changes a slab's occupancy bits passes through the
bitmap window in the order of those decisions, and every change of a slab's
count then passes through the record pipeline in the same order. These notes
describe how the units do that. What is seen at the ports is specified in the
interface note and is not repeated here.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - memories
     - job
   * - ``u_reg_port``
     - ``slc_reg_port``
     -
     - register handshake from ``reg_clk`` into the core
   * - ``u_seq``
     - ``slc_seq``
     -
     - registers, counters, error status, job control per class
   * - ``u_select``
     - ``slc_select``
     -
     - eligible classes, lowest and highest occupied group of each
   * - ``u_records``
     - ``slc_records``
     - ``u_bank0`` to ``u_bank3``, ``u_groups``
     - slab records, fullness-group lists, releases
   * - ``u_bitmap``
     - ``slc_bitmap``
     - ``u_window``
     - occupancy bits of the active slabs, scan and reservation searches
   * - ``u_mover``
     - ``slc_mover``
     - ``u_stage0_lo`` to ``u_stage3_hi``, ``u_bptr_src``, ``u_bptr_dst``
     - AXI masters, staging, CRC, back-pointers, job data path
   * - ``u_rewriter``
     - ``slc_rewriter``
     - ``u_queue``
     - demand and commit links, free queue, pending-move table

Every macro input is driven from a flop and every macro output is captured in
the cycle after the read, with at most a 2:1 select in front of the capture
flop. A read therefore costs two cycles from the decision to usable data, and
the units are built around that.

Internal interfaces
-------------------

Requests between units are levels that the requester holds until a registered
one-cycle grant or done pulse comes back. A unit that grants with a registered
pulse masks the same request in the grant cycle, so nothing is taken twice.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - request
   * - rewriter
     - bitmap
     - operation stream (four-entry FIFO): CLEAR (slab, slot), SCAN (line,
       first slot), CLOSE (slab, class, occupancy)
   * - bitmap
     - records
     - count stream: INC, DEC, CLOSE, one output register
   * - bitmap
     - mover
     - one-byte map writes of slabs outside the window
   * - mover
     - bitmap
     - RESERVE, line allocation, row reads and writes, line state changes
   * - mover
     - rewriter
     - SCAN, candidate insert, MOVE issue, return of a destination slot
   * - mover
     - records
     - PUTBACK, DROP and count QUERY of its own slabs
   * - sequencer
     - records
     - TAKE of a group head as source or destination
   * - records
     - rewriter
     - RELEASE of an empty slab

Demand path and the serialization stage
---------------------------------------

A message is registered at the port (cycle 1) and goes to the head register
(cycle 2), directly when the queue is empty and through the 256x64 queue
otherwise. The handle is then copied into one register per eight table entries,
and the comparison against every entry is registered as the match vector
(cycle 3). The decision is made in cycle 4, and the FREE_ACK register is loaded
at the end of it, so ``commit_valid`` rises in cycle 5.

The queue is single-ported. Writes of arriving messages have priority, and
``free_ready`` drops for one cycle after every acceptance so that a read fits
between two writes. A read is issued only while the two places after the macro
(landing register and head) can hold every read in flight. A head that moves on
in the same cycle does not count.

Cycle 4 is the serialization point. In each cycle it performs exactly one of the
following, in this priority:

#. the decision of the message in the decide stage,
#. a MOVE issue requested by the mover,
#. the return of a destination slot of a cancelled or failed move,
#. a RELEASE,
#. a candidate insert,
#. a SCAN,
#. the CLEAR of the source slot of a MOVE that has been accepted, except in the
   cycle after a MOVE grant, which leaves the first turn to the SCAN of the
   staging slot that the grant frees,
#. the retirement of a drained entry.

While the decide stage holds a message that cannot go on (a full commit or
operation FIFO), nothing else is done, so the table does not change under a
waiting decision. The match vector taken in cycle 3 misses the operation of
cycle 3, so the decide stage clears the bits of entries inserted, freed or
retired at the last edge and sets the bit of an entry inserted at that edge
whose handle equals the message's handle (R2). Entry fields are compared with
the message's slab and slot in the same cycle as the handles, which keeps the
retarget test to one AND-OR in cycle 4.

Pending-move table
------------------

Each of the ``PMT_ENTRIES`` entries holds handle, source slab and slot,
destination slab and slot and the staging slot of its move. These fields change
only at insertion, so each entry runs on its own clock gate. The gate is open
while the entry is free and a candidate waits, so a free entry always holds the
waiting candidate and the insert needs no load enable. Nothing reads the fields
of a free entry. Enabled by the insert itself, the gate's enable came through the
whole serial arbitration and missed the gate's early clock by about 200 ps.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - matched by a FREE
   * - FREE
     - unused
     - no
   * - MOVING
     - inserted, MOVE not yet issued
     - yes, cancels
   * - SENT
     - MOVE issued, not yet accepted on the commit link
     - yes, retargets or retires
   * - DRAINING
     - MOVE accepted, drain count running
     - yes, retargets or retires
   * - ZOMBIE
     - retired by a FREE before its MOVE was accepted or before its source
       CLEAR was queued
     - no

The acceptance of a MOVE marks its entry with a pending source CLEAR, which the
serialization point queues on the operation stream. Until then the front end
still points at the source slot, so the slot stays live in the window and in the
count. An entry with a pending CLEAR keeps its fields: a FREE that retires it
turns it into a ZOMBIE, and the drain retirement passes it by. A ZOMBIE entry is
freed once its MOVE has been accepted and its CLEAR queued, so the acceptance
can never start the drain count of a refilled entry. A DRAINING entry records a
deadline on a counter that advances in cycles with ``free_ready`` high (R3).
When the counter reaches the deadline the entry latches the number of messages
accepted so far, and it retires once the decided count has reached that number.
A cancel frees the entry at once, sends the abort to the mover and leaves the
destination slot to the mover (R5).

An insert first compares the candidate handle with every matching entry (a second
set of comparators fed by their own handle copies). While one holds the handle
the insert waits, and so does the scan.
A move is inserted only if its source slot is not in the source free log (R1).
The log is cleared by the SCAN operation that found the candidate and collects the
source slots of every FREE decided after it, four deep. An overflow, or a hit,
kills the candidate. The kill returns the reserved destination slot and the mover
scans again from the same slot. Because SCAN travels in the operation stream, the
bitmap reads the source row after every earlier CLEAR has been applied, so the
log only needs the decisions after the SCAN.

Bitmap window
-------------

The window holds 16 lines of four 256-bit rows. A line has a tag (slab) and a
state.

.. list-table::
   :header-rows: 1

   * - state
     - set by
     - CLEARs of the slab
   * - EMPTY
     - reset, release of the line
     - one-byte DRAM write
   * - LOADING
     - allocation
     - held
   * - RESIDENT
     - end of load
     - bit cleared in the row
   * - WRITEBACK
     - start of write-back
     - held

A line is freed only after the last write response of its write-back, so a FREE
to the slab waits until then and a reload of the slab cannot allocate a second
line for it. The FREE waits at the decide stage, from the cycle the mover asks
for the write-back, so its FREE_ACK never precedes a written map that still
shows the slot live. The mover asks for a write-back only while no FREE of the
slab sits in the match or decide stage or in the operation FIFO, the same test
as for a line allocation, so every FREE decided earlier is in the rows written.

A load must read a map that already holds every FREE decided before it. A line
is therefore allocated only while no FREE of that slab sits in the match or
decide stage or in the operation FIFO, and no byte write of it waits in the
byte-write register. From the allocation until the end of the load, the decide
stage holds a FREE of that slab (a registered lookup of the LOADING tags), and
the load waits until every metadata write counted at its allocation has its
response.

The sequencer of the window serves one operation at a time. A CLEAR of a slab
outside the window takes one cycle, loads the byte-write and count registers and
pops the operation, so a stream of such frees runs at one per two cycles. A CLEAR
of a resident slab reads, clears and writes the row. SCAN and RESERVE read a row,
mask it below SLOTS (and below the first slot for SCAN), run the two-stage
find-first and go to the next row when nothing is found. RESERVE sets the bit it
found and sends INC. Because INC and DEC of one slab leave through the same
register in the order of the window's operations, a slab's count always equals
its live and reserved slots.

Record pipeline
---------------

Every count change and every list edit is a micro-operation that reads a record,
modifies it and writes it back. One micro-operation can be issued in every
cycle. An operation reads its bank in the cycle after issue and writes it four
cycles after issue, so no operation that reads its bank is issued three cycles
after another of the same bank, where its read would meet that write. An
operation issued one or two cycles after another of the same slab reads the
record before that write lands, and the modify stage takes the earlier
operation's result instead of the macro data (forwarding from two registered
results). Operations farther apart read the written value.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - arbiter, bank address flops loaded
   * - read
     - bank macro reads
   * - capture
     - data captured at the bank
   * - modify
     - forwarding, new count, zero and set-aside markers, write flops loaded
   * - group 1 to 4
     - four restoring division steps for ``floor(16 n / SLOTS)`` of the old and
       the new count, off the forwarding loop

A record buffer of four entries holds the slab number and the latest word of
the last four slabs whose records missed it. Every modify stage writes its
result through to the buffer entry of its slab as well as to the bank. An
operation whose slab is in the buffer reads no bank. It takes the word from the
forwarding registers when an operation of the same slab is one or two cycles
ahead, and from the buffer otherwise, so it is never held by the same-bank
rule. A miss takes the next entry in turn in the cycle after issue, from the
first stage's registers, so that no tag write waits for the arbiter. The test at
issue counts that entry as taken already, so the hits and misses are those of a
tag written at issue. The word of a new entry is written at its modify stage, at
least three cycles before any later operation of the entry reads it, and an
operation issued in between takes the forwarded word.

The buffer serves the count updates of up to four slabs that share a bank, and
the list operations of their crossings, whose neighbours are mostly the same
slabs. Each then takes one bank cycle, its write, so the updates of such a bank
at one per two cycles leave every other cycle free for list work. Without the
buffer, each operation takes its bank twice, and a run of updates to one bank
blocks the bank for the list engine until its queue fills.

The arbiter serves count updates first, then the mover's requests, then the list
engine. Count updates arrive at most every second cycle, so the list engine has
the cycles between them. A list operation issued in such a cycle can still block
the update after next for the same-bank rule, and that update's bank is not
known when the operation issues. Count updates therefore pass a two-entry queue
in the record manager, whose head register feeds the arbiter: a blocked update
waits there while the bitmap's next update is taken, and it issues in the cycle
that the engine would have used. The queue adds one cycle to every count update.
A request of the mover waits while an update of its bank is queued or offered,
so a query, put-back or drop never overtakes a count change of its own slab.

The record holds the count minus one, so zero cannot be stored. A slab that
reaches zero while it is not active is unlinked and released at once. An active
slab sits in no list, so its prev field is free, and its bit 0 marks a count of
zero. The DEC that empties an active slab writes the marker and tells the mover
in the next cycle; a reservation after it clears the marker again, and nothing
else rewrites the count.

A change of group, a zero of a slab that is not active, a CLOSE, a put-back and a
drop become work items of the list engine (eight-entry queue and one next-item
register). A put-back or drop releases the slab if its count is zero at the
put-back and links it into the group of that count otherwise.

The group and zero items of a slab follow its lists only until a TAKE unlinks it.
The TAKE therefore kills every such item of its head that is still in the group
stages, the queue or the next-item register, in the cycle after the TAKE_READ's
modify stage; items made later see the slab active and are not queued. A killed
item edits no row and releases nothing, even when it enters after the slab's
put-back, and the put-back links the slab by the count it finds. A head whose
zero item is killed this way reaches the TAKE_READ with a count of zero that the
listed record could not show, so the TAKE_READ writes the zero marker. A source
taken so has nothing to move and its put-back releases it; a destination taken
so is filled like any other.

An item passes two slots. The fetch slot reads the group rows that the item
changes and, for an unlink, the slab's pointers with a READ micro-operation.
These reads start in the cycle the item enters, and the pointers are taken from
the modify stage of the READ, so all of them are in hand four cycles later. The
fetch slot then computes the new rows and the pointer writes and hands them to
the write slot, which issues them: the two row writes on the group table, and
up to four pointer writes in the record pipeline. The next item enters the fetch
slot in the same cycle.

The next item's reads therefore run while the last item's writes go out, and
they can miss them. When the fetch slot computes, it takes every row and
pointer that the last item wrote from the write slot's registers instead of the
value it read. An item enters only when the item before the last has issued
all its writes, so the last item is the only one whose writes can be missing.
Group-table reads go before the write slot's row writes.

Only a slab between two others has neighbours to rewrite. The prev field of a
head and the next field of a tail are never read, so an unlink at either end of
a list writes no record, and a link into an empty row writes none either. A
crossing in the all-crossing burst (head of one row to the tail of the next)
thus needs four micro-operations: the count update, the pointer read and the
two link writes.

A TAKE waits until both slots are empty and holds back the work queue. It reads
the requested row, issues a TAKE_READ of the head (which marks it active and
returns its next field), and writes the row with the new head. The source is
taken first, so the destination taken from the highest row afterwards can never
be the same slab (R7). The selector starts no job unless the class has at least
two slabs in groups. The group table keeps a nonempty and a more-than-one flag
per row in flops for the selector. They are loaded from the table's input flops
in the cycle after each row write, which keeps the write decision off their 128
enables.

Set-aside sources
~~~~~~~~~~~~~~~~~

A put-back of the active source with a nonzero count sets the slab aside, unless
a destination TAKE of the job found nothing or the class already has a slab set
aside. The put-back then writes the slab's own number into its next field and
queues no link. A listed slab never has its own number there, because CLOSE
writes the complement and every list edit writes the number of another slab. A
count update that reads the marker writes the complement back and treats the
slab as being in no group, so its work item links it into the group of the new
count, or releases it at zero.

Each class keeps the number of its slab set aside in a register. While no list
work, TAKE or job is under way and a class with a slab set aside has fewer than
two slabs in groups, the engine issues a RETURN micro-operation for it, which
clears the marker and queues a put-back link. A RETURN that finds the marker
already cleared by a count update does nothing. List work includes a row write
still in the group table's input flops, since the row flags take it only at the
next edge, and an item waiting in the next-item register.

Releases wait in a four-entry queue until the head slab holds no window line and
every metadata write counted when it reached the head has its response.

Mover
-----

A job loads the source, then the destination: line allocation, map read (32
beats, packed eight beats a row), back-pointer read (128 beats, two macro rows a
beat) and a count query. The population count of each row, masked below SLOTS,
is summed and compared with the record. A mismatch ends the job with
``ERR_CAUSE.MAP``. The source count is the number of objects to move, lowered by
every insert and by every FREE of a source slot that the scan has not passed.

The candidate path then repeats: SCAN, read the handle from ``u_bptr_src``,
RESERVE a destination slot, multiply SIZE by both slots (eight shift-add steps),
write the handle into ``u_bptr_dst`` and insert. Only then is the AR issued
(R5). Eight staging slots hold eight objects in flight.

Beat ``b`` of staging slot ``j`` lives in bank ``(b + j) mod 4`` at row
``{j, b[6:2]}`` (R6). When a fill write and a drain read meet in one bank, one of
them waits one cycle, after which both streams step one bank per cycle. While at
most one slot is reading, the fill waits in the R buffer: W paces the moves, and
R then has idle cycles between objects. With two or more slots reading the drain
waits, since R bursts of several objects may interleave and a waiting fill would
meet the drain again and again. Drain reads are captured at the banks (two capture
registers, each with a 2:1 bank select) and go to a four-entry W FIFO. Every
beat that arrives on R is written to the R buffer's tail entry, and every pushed
W beat to the W FIFO's tail entry, whether or not it is taken in the same cycle.
The tail entry is always free then (``rready`` and the producers' room checks
see to it), and the tail pointer moves only for a beat that stays. The wide
write enables therefore depend on neither ``m_axi_wready`` nor the fill
arbitration. The W
order queue lists AW bursts in issue order, and the W producer moves to the next
burst in the same cycle as the last drain read of the current one, so a steady
stream of objects leaves no gap on W.

The mover keeps its slots in insertion order. Object AWs start in that order, and
MOVE and return requests leave in that order, so MOVE messages follow the source
scan even when write responses return out of order.

A slot goes IDLE, READ, CHECK, WRITE, MOVE and back to IDLE. A CRC mismatch or a
response error sends it to RETURN. A cancel marks it aborted: no further AW is
issued, responses of issued bursts are awaited, and then the destination slot is
returned through the rewriter. All R beats of a slot are received before the slot
is reused.

The list engine reports a count of zero on an active slab as an emptied event.
The mover accepts it for the destination only when it holds no reservation there
and is not in the middle of one, because a reservation in flight makes the count
nonzero again. Once it has accepted the event it takes no further reservation in
that slab, drops the line and sends DROP.

A full destination (no free slot under SLOTS) or an empty one stops the
candidate path. The job waits until every slot is idle, which includes every
cancelled move's responses, and until the rewriter reports no MOVE that is
unaccepted or whose source CLEAR is still to be queued (``moves_open``). A slot
is idle again as soon as its MOVE is issued, so the second condition is the one
that keeps the write-backs, the put-backs and the end of the job behind the
commit link. It then writes the destination's map and back-pointers back, puts
it back and asks for the next destination (R13). At the end the source map is
written back unless the source was emptied.

Metadata write counts
~~~~~~~~~~~~~~~~~~~~~

The mover counts a byte write in the cycle that its FREE loads the byte-write
register, which is the cycle that the FREE's count update leaves, and a map or
back-pointer write-back when it is sent. Writes therefore leave on AW in another
order than they are counted: a write-back can pass bytes that wait in the
register or in the three-entry byte queue. The count ``meta_issued`` and the
watermark ``meta_done`` hide this from the release queue and the job, which
both wait until ``meta_done`` reaches the value of ``meta_issued`` at their mark.

``meta_done`` moves in snapshots. A snapshot records ``meta_issued``, the
number of counted bytes not yet sent and the number of ID 8 writes sent. It
follows the sent count until those bytes have been sent, as the byte queue is
first in, first out, and then holds it. Metadata writes all use ID 8, whose
responses return in the order of AW, so once the count of ID 8 responses equals
the held sent count, every write counted before the snapshot has its response;
``meta_done`` takes the snapshot's ``meta_issued`` and the next snapshot
starts. With no metadata write in flight ``meta_done`` trails ``meta_issued``
by two cycles, and a wait ends a cycle or two later than a plain count of
responses would end it.

The counts are 12 bits wide, and a gate tests the sign of ``meta_done`` minus
its mark. That test is exact only while ``meta_done`` is less than 2,048 behind
the mark and never steps 2,048 or more past it, so the AW arbiter sends no
metadata write while 256 are without a response (object writes still go). A
snapshot then spans at most 256 writes in flight and the few counted bytes not
yet sent, and ``meta_done`` lags ``meta_issued``, and steps, by fewer than 600.
The job tests its gate in every cycle of the wait and leaves at the first pass.
The release queue keeps the pass once seen, because its head can wait far longer
for a window line than ``meta_done`` takes to run 2,048 past the mark.

The ready inputs of AW, W and AR load their output registers in the same cycle
(R11). ``m_axi_rready`` comes from a flop with a two-entry buffer behind the
boundary register, and drops only while a metadata load waits for the window, a
back-pointer beat is being written as two rows, or an object beat waits for a
drain read in its bank. ``m_axi_bready`` stays high.

Reset and initialisation
------------------------

``rst_n`` goes through a two-stage synchronizer to ``core_rst``, the synchronous
reset of every other core flop, and scan mode holds both released. Only control
state is reset. The group table is cleared by 128 writes after reset, and
``init_done`` then raises STATUS.READY and lets ``free_ready`` rise.

Review rows
-----------

.. list-table::
   :header-rows: 1

   * - row
     - mechanism
   * - R1
     - SCAN in the operation stream and the source free log checked at insert
   * - R2
     - match vector corrected for the operation of the match cycle, one
       operation per cycle at the serialization point
   * - R3
     - drain deadline on a counter that advances only with ``free_ready`` high
   * - R4
     - any hit after the MOVE retires the entry, retarget only on the source
       location
   * - R5
     - reservation counted at RESERVE, every bound checked before the AR,
       returns through the operation stream
   * - R6
     - staging striping with a one-cycle wait for a bank conflict, by the fill
       while one slot reads and by the drain otherwise
   * - R7
     - source taken before the destination, two-slab eligibility
   * - R8
     - one-byte map writes outside the window, loads wait for them
   * - R9
     - count updates first in a pipeline that issues every cycle, list engine
       with overlapping fetch and write slots
   * - R10
     - register-port crossing with both handshake sides reset
   * - R11
     - ready inputs load the output registers in the same cycle
   * - R13
     - destination switch only after every slot is idle
   * - S5
     - source set aside after a failed job, returned on a count change or when
       its class runs short

Known weaknesses
----------------

These follow from reasoning and were not all exercised in simulation.

* The RTL does not check the rules on CLASS_CFG (SIZE 1 to 128, no change while
  slabs of the class are managed). A SIZE above 128 beats does not fit a staging
  slot, and a class rewritten while its slabs are in lists would unlink them
  from rows computed with the old SLOTS.
* A burst in which every update crosses runs at the rates given in *Interface
  of slc*, Throughput. The bench run ``groups`` measures 4.7
  (``FIGURE record_cycles_crossing``) from the first to the last FREE_ACK of
  200 FREEs in turn over 16 slabs of 16 slots, so that every crossing moves the
  head of its group.
* A class that is left with a failed source and one other slab retries the
  failed object in every job. A map error on the destination sets the
  source aside, since the record manager cannot tell which map was rejected.
* A FREE of a slab whose line loads or is written back holds the decide stage,
  and every FREE behind it, until the load ends or the last write response of
  the write-back returns. With W or B held off by the controller this stalls
  the demand link for as long.
* While two or more slots read, a bank conflict still costs W one cycle, so
  the rate of 128 cycles per object needs R to run ahead of W.
