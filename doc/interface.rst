Interface of slc
================

The block ``slc`` moves objects between the slabs of one size class, over an
AXI4 master port to the channel controller, and tells the front end of every
move, free and release on two 64-bit valid/ready links. Software sets it up and
watches it through a request/acknowledge register port on its own clock.

This note is the behaviour that can be seen at the ports. It is written so that
a testbench can check the block from it alone.

Ports
-----

Every port is synchronous to ``clk`` except the register port (``reg_clk``), the
two resets and ``scan_*``, which serve the scan shift clock on ``clk`` in shift
mode.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous assertion
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``m_axi_awid``
     - out
     - 4
     - write ID (see AXI IDs)
   * - ``m_axi_awaddr``
     - out
     - 40
     - byte address
   * - ``m_axi_awlen``
     - out
     - 8
     - beats minus one
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``m_axi_wdata``
     - out
     - 256
     - byte ``i`` in bits ``8i+7:8i``
   * - ``m_axi_wstrb``
     - out
     - 32
     - byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - last beat of a burst
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``m_axi_bid``
     - in
     - 4
     - write response ID
   * - ``m_axi_bresp``
     - in
     - 2
     - OKAY (0), EXOKAY (1), SLVERR (2), DECERR (3)
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``m_axi_arid``
     - out
     - 4
     - read ID
   * - ``m_axi_araddr``
     - out
     - 40
     - byte address, always 32-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - beats minus one
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 4, 256, 2, 1
     - read data beat
   * - ``free_valid``, ``free_ready``
     - in, out
     - 1, 1
     - demand link handshake
   * - ``free_data``
     - in
     - 64
     - demand link message
   * - ``commit_valid``, ``commit_ready``
     - out, in
     - 1, 1
     - commit link handshake
   * - ``commit_data``
     - out
     - 64
     - commit link message
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - register request and write select
   * - ``reg_addr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 0 in function, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

AxSIZE is always 32 bytes, AxBURST is always INCR and the other AXI4 attributes
take their default values, so none of them is a port. Integration ties them at
the controller.

Valid/ready rules
~~~~~~~~~~~~~~~~~

A transfer takes place at a rising edge of ``clk`` at which valid and ready are
both high. A sender never drops valid, nor changes data, before the transfer.
This holds for the block on every output channel, and the block relies on it for
``free_*`` and on every AXI input channel. A ready input may change in any cycle.

``free_ready`` falls for one cycle after every accepted message, which gives
the single-port free queue its read cycle. The demand link therefore carries at
most one message every two cycles, the rate of the record updates behind it.

Each ready input (``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready`` and
``commit_ready``) acts on the same cycle. With ready held high the block can
send one beat or message every cycle on each of those channels.

Data in memory
--------------

The block addresses three areas of the channel's memory. Each base is a register
that holds only the upper address bits, so every address is a concatenation.

.. list-table::
   :header-rows: 1

   * - area
     - address of slab ``s``
     - layout
   * - slab data
     - ``{SLAB_BASE[6:0], s[12:0], 20'h0}``
     - slot ``k`` of a class of ``B`` beats starts at byte ``32 * B * k``
   * - occupancy map
     - ``{MAP_BASE[16:0], s[12:0], 10'h0}``
     - one byte a slot, byte ``k`` for slot ``k``, 0 free and nonzero live
   * - back-pointer array
     - ``{BPTR_BASE[14:0], s[12:0], 12'h0}``
     - one 32-bit word a slot, word ``k`` for slot ``k``, handle in bits 21:0

An object of class ``c`` is ``32 * SIZE[c]`` bytes. Its last four bytes hold the
CRC-32 of the bytes before them (IEEE 802.3, reflected, initial value and final
XOR ``0xFFFFFFFF``, as zlib's ``crc32``), least significant byte first. A slab
holds ``SLOTS[c]`` slots, which software sets to at most
``floor(32768 / SIZE[c])`` and at most 1,024.

The block writes the map with the values 0 and 1 only. When it reads a map it
takes any nonzero byte as live. It writes the back-pointer word of each object
that it moves in with bits 31:22 at zero, and writes every other word back as
it read it, so the front end's own bits 31:22 are kept.

Demand link
-----------

Every message is 64 bits. Fields sit at the same place in every message, and
bits that a message does not use are ignored on ``free_data`` and zero on
``commit_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode
   * - 58:48
     - occupancy (CLOSE)
   * - 47:45
     - class (CLOSE)
   * - 44:32
     - slab
   * - 31:22
     - slot
   * - 21:0
     - handle

.. list-table:: Demand link opcodes
   :header-rows: 1

   * - opcode
     - message
     - meaning
   * - 1
     - FREE (handle, slab, slot)
     - the object with this handle, last known at this slot, is dead
   * - 2
     - CLOSE (slab, class, occupancy)
     - the engine takes over this slab with this many live objects
   * - other
     - reserved
     - accepted and dropped, sets ``ERR_CAUSE.RESERVED`` and counts in ``ERRORS``

A CLOSE whose occupancy is zero is answered by RELEASE of that slab. A CLOSE
whose occupancy exceeds ``SLOTS`` of its class is dropped as reserved. The front
end must write the slab's map and back-pointer array, and have their writes
completed by the controller, before it sends CLOSE. It must not send CLOSE for a
slab that the engine already manages.

Commit link
-----------

.. list-table:: Commit link opcodes
   :header-rows: 1

   * - opcode
     - message
     - meaning
   * - 1
     - MOVE (handle, slab, slot)
     - the object now lives at this slot, and its old slot is dead
   * - 2
     - FREE_ACK (handle, slab, slot)
     - the FREE of this handle is done, and this slot was freed
   * - 3
     - RELEASE (slab)
     - the slab is empty and returns to the front end

FREE_ACK also sets bit 48 when the FREE was retargeted to the moved copy and bit
49 when it cancelled a move in flight.

Contract with the front end
---------------------------

The front end allocates objects only in slabs that it holds open. From CLOSE on,
the engine owns the slab's record, map and back-pointer array. From RELEASE on,
the front end owns them again, and the engine never reads or writes the slab's
data, map or back-pointers after it sends RELEASE.

* Every FREE gets exactly one FREE_ACK. FREE_ACKs leave in the order in which
  their FREEs were accepted.
* A handle is freed once per life. The front end reuses a handle only after its
  FREE_ACK.
* A MOVE of handle ``h`` is the rewrite of ``h``'s handle-table entry. A FREE of
  ``h`` that the front end sends after it accepts MOVE(``h``) carries the new
  location.
* A FREE of ``h`` that was sent before MOVE(``h``) was accepted must be
  presented on ``free_data`` within ``DRAIN_CYCLES`` cycles with ``free_ready``
  high, counted from the cycle after the acceptance of that MOVE. The FREE may
  be accepted in the last of them.
* ``rst_n`` also resets the controller's AXI port and the front end's two
  links. After a core reset the front end owns every slab again. It rebuilds each
  slab's map and back-pointer array before it sends CLOSE again.

Outcome of a FREE
-----------------

The engine keeps a pending-move table (PMT) with an entry for each move in
flight. A FREE is compared with the table by handle, and the outcome depends on
the state of the matching entry.

.. list-table::
   :header-rows: 1

   * - state of the entry for ``h``
     - FREE(``h``, ``s``, ``k``)
     - FREE_ACK carries
   * - none
     - slot ``k`` of ``s`` is freed
     - ``s``, ``k``
   * - moving, MOVE not yet sent
     - the move is cancelled and the source slot is freed, no MOVE(``h``) is
       ever sent, bit 49 set
     - source slab and slot
   * - MOVE sent, ``s``, ``k`` is the entry's source
     - retargeted: the destination slot is freed, the entry retires, bit 48 set
     - destination slab and slot
   * - MOVE sent, any other location
     - slot ``k`` of ``s`` is freed and the entry retires
     - ``s``, ``k``

When a FREE and a MOVE of one handle meet in one cycle, the order is the one
above: a FREE decided before the MOVE is sent cancels it, and a MOVE sent before
the FREE's decision is retargeted. The two never pass each other on the commit
link. A cancelled move keeps its destination slot reserved until every write
that was already issued for it has its write response, and only then returns the
slot.

A committed entry stays in the table until ``DRAIN_CYCLES`` cycles with
``free_ready`` high have passed since its MOVE was accepted and every FREE
accepted up to the last of those cycles has been decided.

A handle never has two entries. If the source scan finds a live object whose
handle is still in the table, the scan waits at that slot until the entry
retires.

A FREE acknowledges within six cycles of its acceptance when nothing contends.
With acceptance in cycle 0, ``commit_valid`` is high with its FREE_ACK in
cycle 5. It takes longer when the commit link is held off, when older frees are
queued, when the slab's map is being loaded into or written back from the
window, or when the record of the slab is being updated.

Moves and jobs
--------------

Each managed slab has a record with its class and occupancy. Occupancy counts
live objects and destination slots reserved by moves in flight. The records of a
class are kept in 16 fullness groups. A slab with occupancy ``n`` out of
``SLOTS`` sits in group ``floor(16 * n / SLOTS)``, and a full slab sits in no
group. Each group is a list, and a slab that enters a group joins its tail.

With ``CTRL.ENABLE`` set, the sequencer visits the classes enabled in
``CTRL.CLASS_EN`` in turn and starts a job in a class when

* the class has at least two slabs in groups, and
* the lowest occupied group is at most ``SRC_MAX_GROUP``.

Which enabled class is visited first after ENABLE is not defined.

A job takes the head of the lowest occupied group as its source and removes it
from its list. It then takes the head of the highest occupied group as its
destination and removes it too, so the source and the destination are never the
same slab. The job moves every live object of the source, in ascending slot
order, to the lowest free slot of the destination. When the destination is full
it is written back and the next destination is taken the same way. A full
destination is replaced only when the scan finds another object to move. The
job ends when the source is empty or when no destination is left. At the end,
each of its slabs that is neither empty nor full goes back to the tail of its
group, in either order, except a source that is set aside (see Errors).

For each object the engine reserves the destination slot, reads the object
(AR), checks its CRC, writes it (AW and W), waits for the write response and
sends MOVE. The source slot is cleared, and the source's occupancy lowered, only
when the MOVE is accepted on the commit link, because until then the front end
still points at the old slot. A job ends only after every MOVE that it issued
has been accepted. A source slab whose occupancy reaches zero is released.

A FREE is matched with the PMT before the slab that it names is looked at, so a
stale FREE of a moved object finds its entry even when the old source has been
released.

Errors
~~~~~~

A CRC mismatch or a response error on an object stops that move only. A
response error is any response other than OKAY (EXOKAY too, since no access is
exclusive), or a read burst whose ``m_axi_rlast`` is not set on exactly its
last beat. The reserved destination slot is returned, the source
object stays where it was, no MOVE is sent, and the job skips the slot. The
error is recorded in ``ERR_CAUSE`` and ``ERR_WHERE``. A response error on a map
or back-pointer read sets ``ERR_CAUSE.READ``, ends the job and leaves both
slabs as they were. A response error on a map or back-pointer write sets
``ERR_CAUSE.METADATA`` and nothing is undone. An object error is recorded and
counted also when a FREE has cancelled the move.

Each map that the engine loads is counted. A source or destination map whose
count of live slots differs from the slab's occupancy ends the job before any
move, sets ``ERR_CAUSE.MAP``, puts the slab in ``ERR_WHERE`` with slot 0, and
leaves both slabs as they were. The count of the source map is also the number
of objects that the job has to move.

A job that ends with objects left in its source sets the source aside, unless
the job ran out of destinations. This follows an object error, a map error on
either slab, or a response error on a map or back-pointer read. A slab that is
set aside sits in no group, so no job takes it as source or destination, and it
does not count toward the two slabs that a job needs. It goes back to the tail
of the group of its occupancy when that occupancy next changes (a FREE of one of
its objects), and it is released if the change leaves it empty. It also goes
back once no job is running and its class has fewer than two slabs in groups, so
a class that is left with the failed slab and one other retries it. Each class
has at most one slab set aside, and a source given back while another slab of
its class is set aside goes back to the tail of its group.

Window and frees outside it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine holds the maps of up to 16 slabs in its window. A FREE of a slab in
the window clears the bit there. A FREE of any other slab writes one zero byte
to the slab's map (a single beat with one strobe bit, address of the byte
itself). A slab leaves the window by write-back of its whole map (32 beats).

The following requests meet on one slab and are ordered so:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a FREE of a slab whose map is being loaded
     - the FREE waits until the load ends, then clears the bit in the window
   * - a load of a slab with map writes of frees still outstanding
     - the load waits for their write responses
   * - a FREE of a slab that is being written back
     - the FREE waits until the last write response of the write-back
   * - a FREE retargeted to the moved copy in a slab whose map is being loaded
     - acknowledged at once. The load may read the slot live, and the clear
       reaches the window when the load ends
   * - a FREE retargeted to the moved copy in a slab whose write-back has started
     - acknowledged at once. The write-back still shows the slot live, and the
       clear follows it as a one-byte write
   * - a reload of a slab that is being written back
     - the reload waits until the last write response of the write-back
   * - two updates of one slab record
     - applied in the order of their decisions, each on the result of the last
   * - a FREE that empties the active source or destination
     - the slab stops being the source or destination, its window line is
       dropped without write-back, and RELEASE follows the write responses of
       every engine write to the slab

Throughput
~~~~~~~~~~

With the source and destination maps and back-pointers resident and every
channel ready, the engine moves one 4 KB object per 128 cycles (one beat per
cycle each way). A burst of FREEs runs at one record update per two cycles
under the conditions that *Navanax-SLC specification*, Records, states. When
every update crosses a group boundary, a burst runs at about one update per five cycles if each crossing
moves the head of its group (four record operations), and about one per seven
if it unlinks a slab from the middle of its list (six operations, with the two
neighbour writes). A mix of both, as random FREEs give, runs at about one per
six and a quarter.

AXI IDs
~~~~~~~

An object read and its write use the ID of the staging slot that holds it (0 to
7). Map and back-pointer reads and writes, and the one-byte map writes of frees,
use ID 8. Read beats of different IDs may interleave, and write responses of
different IDs may come in any order. An object burst never crosses a 4 KB
boundary, so an object takes one or two bursts. At most 256 writes of ID 8 are
without a response at any time. While 256 are, FREEs of slabs outside the window
wait once the byte queue is full.

Registers
---------

All registers are 32 bits, in the ``clk`` domain, and reset by ``rst_n``.
A read of an address that is not listed returns zero, and a write to it does
nothing. Bits outside a register's fields read as zero, and writes to them are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x534C4301
     -
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 ENABLE, 15:8 CLASS_EN
   * - 0x008
     - STATUS
     - RO
     - 0
     - 0 BUSY (job running), 1 READY (initialisation done), 6:4 class of the job
   * - 0x00C
     - DRAIN_CYCLES
     - RW
     - 64
     - 15:0
   * - 0x010
     - SRC_MAX_GROUP
     - RW
     - 7
     - 3:0
   * - 0x020 + 4c
     - CLASS_CFG[c]
     - RW
     - see below
     - 7:0 SIZE in beats, 26:16 SLOTS
   * - 0x040
     - SLAB_BASE
     - RW
     - 0
     - 6:0, address bits 39:33
   * - 0x044
     - MAP_BASE
     - RW
     - 0
     - 16:0, address bits 39:23
   * - 0x048
     - BPTR_BASE
     - RW
     - 0
     - 14:0, address bits 39:25
   * - 0x050
     - ERR_CAUSE
     - RW1C
     - 0
     - 0 CRC, 1 READ, 2 WRITE, 3 METADATA, 4 RESERVED, 5 MAP
   * - 0x054
     - ERR_WHERE
     - RO
     - 0
     - 12:0 slab, 25:16 slot of the last object error (the object's source place)
   * - 0x060
     - MOVES
     - RO
     - 0
     - MOVE messages sent
   * - 0x064
     - FREES
     - RO
     - 0
     - FREE_ACK messages sent
   * - 0x068
     - CANCELS
     - RO
     - 0
     - moves cancelled by a FREE
   * - 0x06C
     - RETARGETS
     - RO
     - 0
     - FREEs retargeted to a moved copy
   * - 0x070
     - RELEASES
     - RO
     - 0
     - RELEASE messages sent
   * - 0x074
     - ERRORS
     - RO
     - 0
     - object errors and reserved messages
   * - 0x078
     - CLOSES
     - RO
     - 0
     - CLOSE messages taken

The classes reset to sizes of 32, 40, 48, 64, 80, 96, 112 and 128 beats (1 KB to
4 KB) with 1,024, 819, 682, 512, 409, 341, 292 and 256 slots. Counters wrap.
MOVES, FREES and RELEASES count a message when it is decided and queued for the
commit link, so they can run ahead of the link while ``commit_ready`` is low.

SIZE is 1 to 128. CLASS_CFG[c] must not change while the engine manages a slab
of class ``c``.

A write to CLASS_CFG, SLAB_BASE, MAP_BASE, BPTR_BASE or SRC_MAX_GROUP while
``CTRL.ENABLE`` is set or a job is running is ignored, and the register keeps its
value. Clearing ENABLE during a job lets the job finish and starts no new one. A
write to DRAIN_CYCLES applies to entries whose MOVE is accepted after the write.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The port is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady, and holds
them until ``reg_ack`` rises. The block raises ``reg_ack`` once the access is
done, with read data on ``reg_rdata``, and holds it until ``reg_req`` falls. The
next request may start once ``reg_ack`` is low. With both clocks running, an
access takes at most 12 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``.

Resets
------

Both resets are asserted asynchronously and released synchronously to their own
clock inside the block. Each must be held low for at least 30 ns (3 cycles of
``reg_clk``, 30 of ``clk``), with both clocks running, which clears every
synchronizer and handshake in both domains.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - clears all engine state, registers and counters. ``free_ready``, every AXI
       valid and ready output, and ``commit_valid`` are low from the first
       rising edge of ``clk`` after ``rst_n`` falls. The
       register handshake is cleared on both sides. ``reg_ack`` falls with the
       second rising edge of ``reg_clk`` after ``rst_n`` falls (the third if
       ``rst_n`` falls within the synchronizer's setup time) and stays low.
   * - ``reg_rst_n``
     - clears the register handshake on both sides and holds ``reg_ack`` low.
       Engine state and registers are kept.
   * - both
     - as ``rst_n``

After ``rst_n`` rises the engine clears its group table. STATUS.READY and
``free_ready`` rise with the 131st rising edge of ``clk`` after ``rst_n``
rises. Until then it accepts no FREE or CLOSE. The requester shares
``reg_rst_n``, so ``reg_req`` is low while ``reg_rst_n`` is low. A request held
across a core reset is served once both resets have been released, within 12
``reg_clk`` cycles of the later release. A write that was in flight when
``reg_rst_n`` fell takes effect once or not at all. ``reg_ack`` never rises
without a request.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high, both clocks run at 100 MHz,
clock gates are open and both resets are held released inside the block. The
flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``, of at most 1,000
flops each, with the ``reg_clk`` flops on their own chain. ASAP7's scan flops
have only an inverted output, so a chain may invert. The chain order is in the
hand-off files.
