Protocol models
===============

The handle rewriter keeps a pending-move table (PMT) of the moves in flight and
matches every demand FREE against it, so a free and a move of one handle can
meet on the links, in the PMT and in the free pipeline. We check that protocol
with two Murphi models under ``models/``, run by ``make model`` with Rumur.

* ``link.m`` is the protocol as messages: the front end, both links, the PMT,
  the window and the DRAM writes of the engine. Every step is atomic.
* ``pipeline.m`` is ``slc_rewriter`` cycle by cycle: demand port, free queue
  with its bypass flop, handle, match and commit registers, the PMT, the two scan
  registers of the mover and the drain count.

Both models check the same properties:

* ownership: no slot is held by two live handles, a live handle holds its slot,
  a slot is never freed twice or by another handle, and a MOVE never points a
  live handle at a slot it does not hold,
* data: a live handle finds its own object (handle and life) at the place the
  front end has for it, also after a MOVE,
* order: a MOVE never reaches the front end after the FREE_ACK of the same life,
  and every FREE_ACK names the slot the front end last had for the handle,
* the engine's map (window, write-back in flight or DRAM with its byte writes)
  agrees with the slots that are held,
* deadlock: no state is stuck, and from every state the links, queues and PMT
  can drain with no handle left waiting for its FREE_ACK.

A message that its receiver does not expect in its state is an assertion
failure. Idle fields are undefined (Murphi ``undefine``), and handles, slabs,
slots and PMT entries are scalarsets where the model treats them alike. Cover
statements name the collisions that each model must reach (a cancel waiting for
its write response, a stale FREE at a committed entry, a drain count waiting for
a stale FREE, a free held by a write-back, a handle reused while its old entry
waits, an insert refused for a handle in the table, and in the pipeline a scan
dropped for a freed slot, a hit on a moving entry, a decision waiting behind a
full commit register and a slab release). A cover that is never reached fails
the run.

Link model
----------

The front end opens a slab from its pool, allocates handles in it, closes it
with CLOSE and then frees each handle with a FREE that carries the place it
last knows. It reuses a handle only after its FREE_ACK. The demand link is an
in-order queue in front of the free queue, and the free queue holds
``free_ready`` low while it is full. The commit link is the single commit
register, which the front end accepts at any time.

The engine loads maps into a window of two slabs, writes them back, frees slots
in the window or by a one-byte map write, starts and ends jobs, inserts moves,
copies the object with a write that lands at its write response, issues MOVE and
releases slabs. The drain count of a committed entry advances only in cycles with
``free_ready`` high. The front end promise is built in: the last count is taken
only when no FREE sent before the MOVE's acceptance is still on the link.

``rst_n`` clears the engine, both links and the controller port together. The
front end then owns every slab it had closed, frees its waiting handles itself
and rebuilds the maps and back-pointers from its handle table. Progress is
judged only on paths without a later reset.

Pipeline model
--------------

One rule is one cycle. The FREE accepted in cycle 0 is in the port register in
cycle 1, at the queue head in cycle 2, compared in cycle 3, decided in cycle 4,
and its FREE_ACK drives ``commit_valid`` in cycle 5. The queue has a bypass flop
and one row of the single-port macro, whose write has priority over its read.
``free_ready`` is a flop set only when the queue can take a message that is
accepted in the next cycle.

Cycle 4 is the serialization point. In one cycle it can decide a free, issue a
MOVE or take the commit register for a RELEASE, insert a move, count or retire
drained entries, and apply one event of the mover or of the AXI write response
channel (a scan, an AW issue, a CRC error, a write response, an error response,
a map byte write response or the end of the write-back). The match vector is
corrected in every cycle in which it is taken or held, for every entry that
changed in that cycle. The scan register pair carries a flag that is set by any
free of its slot decided in or after the cycle of the read, and a flagged
candidate is dropped.

The source slab (two slots) holds two handles at the start and the destination
(two slots) is empty. A third slab stands for slabs outside the window. A slot
there may be taken by a reused handle once it is free, its FREE_ACK has been
accepted and its map byte write has its response, because that is the earliest
it can come back through RELEASE, reopening and CLOSE. After the job ends the
source and destination maps are written back, frees to them are held until the
write-back response, and each is released once it is empty with no write
outstanding.

Results
-------

Measured with ``make model`` (Rumur v2025.02.02, 8 verifier threads, C compiled
with ``cc -O2 -mcx16 -pthread``). The whole target took 7 min 14 s, including
generation and compilation. The times below are Rumur's own, and include the
liveness check where the run has one.

.. list-table::
   :header-rows: 1

   * - run
     - sizes
     - states
     - rules fired
     - time
   * - ``link``
     - 2 handles, 3 slabs of 2 slots, 2 PMT entries, link depth 2, free queue 1,
       window 2, ``DRAIN_CYCLES`` 2, with reset
     - 3,373,804
     - 19,605,102
     - 107 s
   * - ``link_three_handles``
     - as ``link`` with 3 handles, link depth 1, ``DRAIN_CYCLES`` 1, no reset,
       no liveness property
     - 21,374,188
     - 108,900,248
     - 161 s
   * - ``pipeline``
     - 3 handles, 2 PMT entries, 3 slabs of 2 slots, front-end queue 2, free
       queue 2, ``DRAIN_CYCLES`` 2, with reset
     - 2,622,064
     - 19,049,704
     - 139 s

Each run found no error and reached every cover. The three-handle run is the
smallest in which a job can take the last job's source as its destination while
the front end still holds an object there. It does not finish within five
minutes with reset, the liveness property and a link depth of 2, so those are
left out of it and stay covered by ``link``.

Counterexamples
---------------

Each of these was reported by a model while it was being built, against the
rule as first written. The fix is now a rule of the model.

.. list-table::
   :header-rows: 1

   * - model
     - counterexample
     - rule that fixed it
   * - ``link``
     - FREE(h, S, k) is sent before MOVE(h) is accepted. The job empties S, S is
       released, and then the FREE reaches the head of the queue. Checking the
       named slab before the match rejects a FREE that should be retargeted.
     - The PMT match comes first. A retargeted FREE may name a slab that has
       been released, and only the slot actually freed must be managed.
   * - ``link``, back-pointers written to DRAM after MOVE
     - The next job takes the last destination as its source while a
       back-pointer write to it is still waiting for its response, and the scan
       reads a back-pointer that has not been written.
     - Destination back-pointers are written into the resident array and leave
       only with the write-back. A slab becomes a source or destination only
       when no engine write to it is outstanding.
   * - ``link`` (ownership), ``link_three_handles`` (data)
     - The source slot is cleared when MOVE(h) is issued, and ``commit_ready``
       stays low. The job ends, the next job takes the old source as its
       destination, reserves the cleared slot and writes another object into
       it. The front end still maps h to that slot.
     - The source slot is cleared, and the source's occupancy lowered, when the
       MOVE is accepted. The slot of a MOVE waiting in the commit register is
       not scanned.
   * - ``link_three_handles``
     - With the clear at acceptance, the job ends while its last MOVE waits for
       ``commit_ready`` and the source map is written back, so the clear has no
       resident map to go to.
     - A job ends only after every MOVE it issued has been accepted.

Decisions for the specification
-------------------------------

Writing the models needed these rules. Each one is what the models check, and
the specification must state it.

* A FREE is matched against the PMT before its named slab is checked.
* A cancelled entry, still waiting for a write response, is not matched by a
  FREE, but it blocks the insert of its handle.
* A FREE that hits an entry whose MOVE has not been issued must carry the
  entry's source place. Any other place is a protocol error.
* The source slot is cleared when its MOVE is accepted. The slot of a MOVE that
  waits in the commit register is not scanned again.
* A job ends only after every MOVE it issued has been accepted.
* A slab becomes a job's source or destination only when no engine write to it
  is outstanding.
* The drain count starts at the MOVE's acceptance. A FREE that hits between
  issue and acceptance retires the entry, and the acceptance starts the count of
  an entry only if that entry still waits for it, never of a refilled entry.
* When the count expires, the entry waits until every FREE accepted by then
  (port, queue, handle and match registers) has been decided.
* A cancel in the cycle of the move's AW issue counts the write as issued, so
  the destination slot waits for the write response.
* A CRC error or an error response of an entry that a free has matched waits
  for the free's decision.
* The match vector is corrected in every cycle that it waits, not only in the
  cycle in which it is taken, and a drained entry with its match bit set is not
  retired.
* The insert compares its handle with the table as it stands before the
  cycle's updates, and an entry freed in a cycle is not refilled in that cycle.
* MOVE issue and FREE_ACK share the commit register, and either may go first.
  The models allow either order in every cycle.
* The host does not write a live object of a managed slab, because a move copies
  the object without locking it.
* After ``rst_n`` the front end keeps the old place of a handle whose MOVE was
  lost. That place still holds the object, because the source is cleared only
  at acceptance.

What the models leave out
-------------------------

``link`` leaves out CRC and AXI errors, records, fullness groups and the
selector, and more than one size class. The front end has one slab open at a
time and frees objects only in slabs it has closed. Time is abstract, so the
drain count moves in steps that stand for cycles with ``free_ready`` high.

``link_three_handles`` also leaves out reset and the liveness property, and it
uses a link depth and drain count of 1.

``pipeline`` runs one job with a fixed source and destination and leaves out
CLOSE, window loads and evictions, and the slab records. The front end presents
its queued FREEs without gaps, so a drain count of 2 covers its queue of 2. At
most one mover or AXI event happens in a cycle, and the destination slot is the
lowest free one at insertion. After a reset no further traffic is modelled. The
model allows more in one cycle at the serialization point than the one
operation per cycle of *Microarchitecture of slc*, and it does not model the
ZOMBIE entry state, the four-deep source free log or the candidate kill. Both
models have two PMT entries, against 16 to 32 in the design.

Fault runs
----------

``make model-faults`` copies a model to ``build/model/faults/`` with one rule
removed by ``sed`` and expects Rumur to report an error. It fails if the sed
script changes nothing or if the verifier finds no error. The last run reported:

.. list-table::
   :header-rows: 1

   * - fault
     - rule removed
     - first report
   * - ``link_duplicate_handle``
     - insert compares the handle with every entry
     - assertion: FREE of a moving handle names another slot
   * - ``link_early_release``
     - release waits for the engine's writes to the slab
     - invariant: front-end map matches owners
   * - ``link_free_in_writeback``
     - frees of a slab are held during its map write-back
     - invariant: engine map matches owners
   * - ``pipeline_freed_since_scan``
     - insert is dropped for a slot freed since the scan read it
     - assertion: move inserted for a slot that the handle no longer holds
   * - ``pipeline_uncorrected_match``
     - match vector corrected for the changes of its own cycle
     - assertion: MOVE for a freed or reused handle

Bench cases
-----------

Each counterexample and fault run above becomes a testbench scenario.

#. Stale FREE after release: move the last object h of S to D, slot j, send
   FREE(h, S, k) before the MOVE is accepted, hold ``free_ready`` so that the
   FREE arrives after RELEASE(S). Expect FREE_ACK(h, D, j) and no error.
#. Source reused under back-pressure: with a MOVE from S held in the commit
   register by ``commit_ready`` low, end the job and start one that has S as its
   destination. Expect no reservation or write of the moved slot until the MOVE
   is accepted, and the old object readable there until then.
#. Job end waits for acceptance: hold ``commit_ready`` low on the last MOVE of a
   job. Expect no write-back of the source map before the acceptance, and the
   slot clear in the DRAM map after it.
#. Outstanding write at job start: end a job with the destination's map
   write-back responses held, and offer that slab as the next source. Expect the
   job to start only after the last write response.
#. Second move of a handle in its drain window: move h from S to D, slot j, keep
   a FREE(h, S, k) sent before the acceptance on the link, and start a job with
   D as its source. Expect the scan to wait at slot j until the first entry
   retires, and the FREE retargeted to D, j.
#. Release after the map byte write: free the last object of a slab outside the
   window and hold the byte write's response. Expect RELEASE only after that
   response.
#. Free during write-back: send a FREE of a slab whose map write-back is in
   flight and return the write-back responses late. Expect the FREE_ACK after
   the last write-back response and the slot clear in the DRAM map.
#. Free inside the scan window: free the object at the source slot being scanned
   in each cycle from the scan's read to the insert. Expect FREE_ACK of the
   source place, no MOVE of the handle, and the destination slot free again.
#. Insert in the match cycle: let a FREE(h) reach cycle 3 in the cycle in which
   h's move is inserted. Expect the move cancelled, FREE_ACK of the source
   place, and no MOVE(h).
