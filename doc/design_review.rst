Design review
=============

The plan was reviewed twice before and during the RTL work, by reading the
requirements and the plan and working concrete cases through them. Each row
below is a failing case that held for the plan as first written, its severity,
the fix now in the specification, and the bench run, model or flow check that
covers it. Bench runs are named by their ``+test`` argument (see *Verification
of slc*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The source scan reads a live slot, a FREE of that object misses the PMT
       before the move is inserted, and the move is then inserted for a dead
       and possibly reused handle.
     - high
     - A move is inserted only if its source slot is not among the slots freed
       since the scan read its bit.
     - pipeline model; bench ``races``
   * - R2
     - A free's match vector is taken, and in the next cycle the matched entry
       retires and is refilled for another handle, which the free then cancels.
     - high
     - The match vector is corrected for every insert, retire and abort of the
       deciding cycle, and a matched entry is held until the free's decision.
     - pipeline model; bench ``races``
   * - R3
     - Long commit back-pressure fills the free queue, and a stale FREE arrives
       after its entry has retired and frees the old slot a second time.
     - high
     - The drain count advances only in cycles with ``free_ready`` high, and the
       contract says so.
     - link model; bench ``races``
   * - R4
     - After MOVE the handle is freed and reused, and a FREE of the new life is
       retargeted to the old destination slot.
     - high
     - A hit after MOVE retires the entry, and only a FREE that carries the
       entry's source location is retargeted.
     - link model; bench ``races``
   * - R5
     - Moves in flight into a destination whose objects are all freed wrap the
       stored occupancy, and a later bound error loses an object.
     - high
     - Reserved slots are counted at reservation and returned on cancel or
       error, a slab is released when its count reaches zero, and every bound
       is checked before the AR.
     - bench ``active``
   * - R6
     - With AW held off, object ``k+4`` fills the bank that object ``k`` drains,
       so the single-port bank is needed twice a cycle.
     - high
     - Each object is striped over the four banks, and when a fill and a drain
       meet in one bank one of them waits a cycle (the fill while one object is
       read, the drain otherwise).
     - bench ``backpressure`` (``FIGURE object_cycles_after_hold``); ``FIGURE object_cycles`` of ``workload``
   * - R7
     - Both group heads are one slab, which becomes source and destination.
     - high
     - The source is unlinked before the destination is taken, and no job
       starts with fewer than two slabs in groups.
     - bench ``groups`` (case ``one_group``); Python model
   * - R8
     - Frees to slabs outside the window each cost a write-back and a load.
     - medium
     - The map in memory holds one byte a slot, so such a free is one write beat
       with one strobe bit. Loads wait for those writes.
     - bench ``active``; ``FIGURE record_cycles`` of ``workload``
   * - R9
     - Every update of a burst crosses a group boundary, at four table accesses
       each.
     - medium
     - Crossing work overlaps later plain updates, and the all-crossing rate is
       stated and measured.
     - bench ``groups`` (``FIGURE record_cycles_crossing``)
   * - R10
     - ``reg_rst_n`` alone clears the request toggle, and the core runs a
       phantom request.
     - medium
     - Either reset clears both sides of the handshake, each through its own
       synchronizer, and ``reg_ack`` stays low until both resets are released.
     - bench ``resets``, and ``make reset-paths`` (each reset reaches the other
       domain only through a reset synchronizer)
   * - R11
     - A ready input that only reaches a boundary flop sends beats twice or
       halves the rate.
     - high
     - Each ready input drives its channel's output-register enables in the same
       cycle, with those registers near the pins.
     - placed timing of the ready paths; ``FIGURE object_cycles``
   * - R12
     - A staging row and a record bank overlap in y and leave a 4.9 um slot with
       no tap cells.
     - medium
     - Staging macros stand in columns, channels with cells are at least 14 um,
       and narrower gaps are zero or hard blockages.
     - floorplan check in CI; ``signoff run --early`` taps
   * - R13
     - The destination switches with moves into the old one in flight, whose
       back-pointer writes have nowhere to go.
     - medium
     - Every move into a destination completes before its write-back and the
       next load.
     - bench ``active``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A FREE empties the active destination, which is released and reopened by
       the front end while the mover still reserves its slots. A late one-byte
       map write or a dirty window line also lands after RELEASE.
     - high
     - At count zero the slab stops being source or destination, its window
       line is dropped, and RELEASE waits for every engine write to the slab.
     - bench ``review`` (case 1); link model
   * - S2
     - A FREE clears a window bit after that part of the map has been written
       back, and the line is then dropped, so memory still shows the dead
       object live. A reload can also overtake the write-back.
     - high
     - From the first beat of a write-back to its last write response, frees to
       that slab and reloads of it wait.
     - bench ``review`` (case 2); link model
   * - S3
     - A handle moved twice has two PMT entries, and one stale FREE matches
       both and frees one slot twice.
     - high
     - The handle is compared with every entry at insertion, and the scan waits
       while an entry holds it.
     - link model; bench ``review`` (case 3, failing, listed open)
   * - S4
     - A cancel returns the destination slot while the cancelled object's write
       is still outstanding, and the next object's write to that slot can land
       first.
     - high
     - A cancelled move keeps its destination slot until every write issued for
       it has its response.
     - bench ``review`` (case 4)
   * - S5
     - A source with one unreadable object stays at its group head, so every
       later job picks it again and the class never consolidates.
     - medium
     - A job that ends with objects left in its source sets the source aside
       in no group, until a FREE changes its occupancy or its class has fewer
       than two other slabs in groups (*Interface of slc*, Errors). A class
       left with the failed slab and one other slab in a higher group still
       takes the failed slab as source in every job (*Microarchitecture of
       slc*, Known weaknesses).
     - bench ``groups`` and ``errors``. In ``groups`` the other one-object
       slab of the failed source's group must be released within 20,000
       cycles of the CRC error, and a FREE of the bad object then releases
       the failed slab. With one other slab in the class the bad object must
       be read at least four times within 40,000 cycles while only the two
       good objects move, and after two more slabs are closed above
       ``SRC_MAX_GROUP`` it must be read exactly once more before a FREE
       releases the slab (*Verification of slc*, Lone failed slab). In
       ``errors`` a source whose own or whose destination's map read fails
       is emptied by a later job of its two-slab class.
   * - S6
     - A core reset in mid-burst leaves the controller waiting for the rest of a
       write burst and the front end holding stale state.
     - medium
     - The contract states that ``rst_n`` also resets the controller port and
       the front end's links, and that the front end rebuilds each slab's map
       and back-pointers before a new CLOSE.
     - bench ``resets``
