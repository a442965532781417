Verification of slc
====================

The block is checked by a self-checking top-level testbench, written from the
interface specification alone, and by a Python transaction model that gives the
expected moves of the directed cases. The bench drives ``slc`` only through its
ports, never looks inside the design, and judges every message and every memory
access against what the front end and the channel controller know.

Transaction model
-----------------

``model/slc_model.py`` models the engine at the level of messages. It keeps the
slab records in 16 fullness groups per class, picks a job's source from the head
of the lowest occupied group and its destination from the head of the highest
occupied group after the source is removed, moves objects in ascending source
slot order to the lowest free destination slot, switches destination when one is
full and releases a slab when its count reaches zero. Its pending-move table
gives the outcome of a FREE in each entry state, keeps a cancelled entry's
destination slot reserved until its writes are answered, and retires a committed
entry only after the drain count and the decision of every FREE accepted before
the count ran out. Its self-test asserts these rules on small cases.

``scripts/gen_cases.py`` runs the model on two fixed scenarios and writes the
setup and the expected MOVE and RELEASE messages as hex words to
``tests/cases/``. The bench reads them with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - case
     - scenario
     - expected
   * - ``workload_job``
     - class 7 (4 KB), a source of 48 objects and a destination of 120
     - 48 MOVEs, RELEASE of the source
   * - ``one_group``
     - class 3 with 64 slots, three slabs of 36, 38 and 37 objects, all in group 9
     - 26 MOVEs into the second slab, 10 into the third, RELEASE of the first

``make model-check`` runs the self-test and then checks that the committed case
files are what the generator writes now.

Testbench
---------

The bench is ``tb/slc_tb.sv`` with its scenarios in ``tb/slc_tb_tests.svh``,
``tb/slc_tb_lists.svh`` and ``tb/slc_tb_ordering.svh``, a channel controller
model in ``tb/slc_tb_axi.sv``, a front end model in ``tb/slc_tb_front.sv`` and
the message formats in ``tb/slc_tb_pkg.sv``. It drives ``clk`` at the period
given by ``+period_ns`` and ``reg_clk`` at 10 ns with an unrelated phase.
``make bench`` builds it with Verilator and runs every entry of the bench's
plusargs in ``design.json``. That build takes the
clock-gating cell from ``tb/models/``, a behavioural stand-in, because the kit's
model is written with primitives that Verilator does not take. The sign-off
command supplies its own cell models.

The channel controller model is an AXI4 slave over a sparse memory of 256-bit
beats. It has a read and write latency, a ready or valid probability and a hold
on every channel, answers writes of different IDs out of order, interleaves read
beats of different IDs, and returns SLVERR or DECERR on chosen bursts. A write
reaches the memory only with its write response, so a read issued before that
response sees the old data.

The front end model owns the handles. It writes each object with random data and
its CRC-32, writes the map bytes and back-pointer words of a slab before CLOSE,
frees objects with the location it knows when the FREE enters the link, and
reuses a handle only after its FREE_ACK. The link holds at most
``DRAIN_CYCLES`` messages, and messages on it are held back only in one case
of the races run, with ``DRAIN_CYCLES`` at 20,000 and for a small part of that
window, so a stale FREE is always presented within the drain window.

New handles are a running count times an odd constant, plus an offset, in 22
bits. They never repeat, and every handle bit takes both values early in a run. Handles that the model cases place
are kept out of that sequence. A test can also make the front end hold each MOVE
at the head of the commit link until it lets it pass, which puts a FREE of the
handle on the link before the MOVE is accepted.

Checks
~~~~~~

Every run applies these checks throughout:

* Every FREE gets one FREE_ACK, in the order of acceptance. The FREE_ACK names
  the location of the FREE, or the destination with bit 48 when a MOVE of the
  handle was accepted after the FREE was sent. Bit 49 is allowed only without
  such a MOVE, and no MOVE of the handle may follow it.
* A MOVE names a slot of an owned slab of the same class that holds no live or
  freeing object, and the memory there holds exactly the handle's object. No
  MOVE follows a FREE_ACK of the same life, and a handle is not moved twice
  before its FREE is decided. A handle whose object fails its CRC is never
  moved.
* RELEASE names an owned slab with no live object, is offered only after the
  write responses of every write to that slab, and is sent once.
* Release monitor: an AXI access to a slab's data, map or back-pointers from
  its RELEASE until its next CLOSE fails with the cycles since that RELEASE, a
  second RELEASE of a slab fails as such, and a RELEASE offered while the slab
  holds an object whose FREE the engine has not taken, moved-in objects
  included, fails when it is first offered.
* List monitor: a MOVE whose source and destination are the same slab fails.
* At the end of a run every slab that the engine still owns must hold a live
  object, so a slab emptied by FREEs and never released fails, as does one
  released with a live object.
* Runs that wait for a slab's RELEASE fail when it does not come within the
  wait, and a slab taken again after its RELEASE shows as a map read of that
  slab under the release monitor.
* Every AXI access falls in the data, map or back-pointer area of a slab that
  the engine owns, uses ID 0 to 7 for objects and ID 8 otherwise, keeps
  ``AxADDR`` aligned for reads, stays within 4 KB and within one slot, and keeps
  valid and payload steady until the transfer.
* A read never touches a beat whose write has no response yet, and a write never
  overlaps an unanswered write of another ID.
* RELEASE is accepted only when every write to the slab's data, map and
  back-pointers has its response and no write to the slab waits on AW.
* An object write never lands on a live object. Map bytes written are 0 or 1,
  back-pointer words have bits 31:22 clear and name the live handle of their
  slot.
* A map that the engine reads or writes never shows a live object's slot as
  free. A slot that it shows as live with no known object must receive a MOVE
  before the end of the run.
* ``reg_ack`` rises only after a request, within 13 ``reg_clk`` edges of
  ``reg_req``, and falls after it.
* Valid and ready outputs and ``commit_valid`` are low from the first clock edge
  into ``rst_n``, ``free_ready`` stays low for 130 cycles after it and is high
  200 cycles after it, and ``reg_ack`` stays low during either reset.
* At the end of a run the links are quiet, every owned slab holds a live object,
  every live object is intact in memory and the counters read what the bench
  counted.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - scenarios
     - review rows and model cases
   * - ``+test=workload``
     - FREE_ACK latency of isolated frees (at most 5 cycles), the ``workload_job``
       case with ``object_cycles``, a burst of 1,024 frees to slabs outside the
       window with ``record_cycles``, then classes 2 and 4 with random frees
       and 90% ready channels for 15,000 cycles
     - R6, R8, R9, R11
   * - ``+test=races``
     - FREE of the next source object swept over every cycle of a 48-cycle and
       a 12-cycle AR period, FREE after MOVE with ``DRAIN_CYCLES`` at 2, handle
       reuse inside the drain window, a stale FREE behind 300 frees with
       ``commit_ready`` low for 1,000 cycles, thirteen stale FREEs held on the
       link until a later job reads its first object, whose source (0x0C20)
       is one slab bit away from their destination (0x0C00), with all ten
       objects of that source moved; then the part

       * ``churn`` (seed 2): classes 1, 5 and 6 with 16, 24 and 20 slots,
         ``SRC_MAX_GROUP`` 15, 12,000 cycles of random FREEs (one in 12
         cycles) while jobs run, six slabs a class kept closed, each new slab
         one or two objects above a group boundary
     - R1, R2, R3, R4, model cases 8 and 9; group lists, zero counts
   * - ``+test=active``
     - every object of an active source freed, every object of an active
       destination freed with writes held 300 cycles, a destination switch with
       writes in flight, FREEs during map loads; then the parts

       * ``emptied``: class 6 with 16 slots, two slabs of one object each, the
         second's object, three or six objects of a class 1 slab and the
         first's object freed 2 to 14 cycles after the second CLOSE is
         accepted; each slab must be released within 2,000 cycles
       * ``reserve``: class 7 with 16 slots, a source of 2 objects and a
         destination of 3; two destination objects freed at its back-pointer
         read, six objects of a class 1 slab and the last destination object
         244 to 256 cycles after it
     - R5, R8, R13; zero counts (a slab emptied as it is taken, a destination
       emptied as a slot in it is reserved)
   * - ``+test=groups``
     - the ``one_group`` case, an all-crossing burst with
       ``record_cycles_crossing``, CLOSE of an empty slab, CLOSE over SLOTS, a
       reserved opcode, ``SRC_MAX_GROUP``, a slab with one unreadable object
       going to the tail of its group, the lone failed slab (below), a group
       head emptied by FREEs with another slab behind it, which the next job
       takes as source; then the parts

       * ``recordrate``: class 0 with 1,024 slots, four slabs of 1,000 objects,
         600 FREEs of random objects at the link's full rate in each of three
         fixed orders; the cycles from FREE_ACK 100 to FREE_ACK 500 must be
         800 (``record_cycles_natural``, the worst order); then the same on
         four slabs whose numbers are equal modulo 4, so that every record
         lies in one bank (``record_cycles_one_bank``), and, printed only, on
         eight such slabs
       * ``crossings``: class 5 with 16 slots, a source of 5 objects and a
         destination of 8, FREEs of one destination object, three objects of
         a slab of class 1 and two source objects, 0 to 12 cycles after the
         destination's CLOSE is accepted; then two slabs of 12 and 13 objects
         and 3,000 cycles of jobs, so that a slab left in a list after its
         RELEASE is taken again
     - R7, R9, review case 5 with its lone slab; record rate, group lists (a
       source crossing groups while taken)
   * - ``+test=errors``
     - CRC mismatch, SLVERR on an object read, DECERR on an object write, DECERR
       on a map read, a CLOSE whose occupancy disagrees with the map, DECERR on
       a map byte write, ``ERR_CAUSE`` clear, DECERR on the destination's map
       read, a destination whose occupancy disagrees with its map; then the
       part

       * ``aside``: class 3 with 4 beats and 16 slots, ``SRC_MAX_GROUP`` 5, a
         source closed with occupancy 3 over a map with one live byte
         cleared, slabs of 12 and 10: ``ERR_CAUSE.MAP``, the source map read
         once in 10,000 cycles, no MOVE and no object read; the same in
         class 4 with DECERR on the source's map read
     - error rules, set-aside return (*Interface of slc*, Errors)
   * - ``+test=backpressure``
     - AW and W held while four 4 KB objects are read, then the rate, then a hold
       of each channel in turn for 1,200 cycles under random traffic; then the
       parts

       * ``jobend``: class 2 with 2 beats and 16 slots, ``SRC_MAX_GROUP`` 15,
         a source of 3 objects, a destination of 12 and a third slab of 4,
         ``commit_ready`` held low for 3,000 cycles from the first MOVE:
         ``STATUS.BUSY`` stays set, neither map is written, the source map in
         memory keeps every unaccepted slot live, the third map is not read
         and a write to ``SRC_MAX_GROUP`` with ``ENABLE`` clear is ignored;
         then three MOVEs and RELEASE of the source. Eight sources of 3 into
         one slab of 40 with ``commit_ready`` low 200 to 1,000 cycles at a
         time: no map read while a MOVE waits on the link
       * ``writeorder``: class 1 jobs with ``m_axi_awready`` high 1 to 12
         cycles and low 1 to 30, 90 rounds of FREEs at the link's rate to
         slabs outside the window, four small slabs of class 5 emptied in each
         round
     - R6; job end on acceptance (*Interface of slc*, Moves and jobs), metadata
       write order (*Interface of slc*, Window and frees outside it)
   * - ``+test=resets``
     - random start state, both resets at 30 ns with an access at once, reset
       values and write rules of the registers, ``rst_n`` alone 40 beats into an
       object write, ``reg_rst_n`` alone during an access in traffic, both
       together in traffic, each reset in each of 20 ``reg_clk`` cycles of a
       register write followed by an access
     - R10, review case 6
   * - ``+test=review``
     - a FREE that empties a destination while its map loads, RELEASE after a
       held map byte write, FREEs during a write-back and a reload of that
       slab, a stale FREE of a handle whose new slab becomes the next source, a
       cancel while the object's write waits 400 cycles for its response
     - review cases 1 to 4, model cases 5, 6 and 7
   * - ``+test=models``
     - a stale FREE put behind a full free queue, the last MOVE of a job held
       3,000 cycles on the commit link, a job whose source has map write
       responses held; then the part

       * ``loads``: class 0 with 1,024 slots and ``SRC_MAX_GROUP`` 15, 48
         slabs of 20 to 60 objects, all in group 0, every object freed at the
         link's full rate with write responses 400 cycles after the last W
         beat, in three fixed orders; ``ENABLE`` set for class 0 once 600
         FREEs are answered, then cleared, and the engine idle within 20,000
         cycles
     - model cases 1 to 4; metadata write gates (*Interface of slc*, Window
       and frees outside it)
   * - ``+test=edges``
     - slabs 0x0000 and 0x1FFF outside the window (FREE_ACK within 5 cycles),
       as source and destination of a job and released; jobs on eight slabs
       of 16 slots right after a burst of 60 FREEs that each cross a group; a
       source with one object and a destination of 1,024 slots with one free
       slot, at slots 145 and 145, 1023 and 0, 0 and 1023, 401 and 658, with
       the MOVE into that slot
     - window search, group lists, address ends
   * - ``+test=select``
     - every class with 32 slots, one round for each destination group 1 to 15
       of each class, the MOVE into the round's destination; the destinations
       freed one at a time, then the same rounds with all eight freed in one
       burst
     - group selection, R9
   * - ``+test=drain``
     - drain timing (below), then ``DRAIN_CYCLES`` at 20,000, seven MOVEs left
       to drain so that the later ones take the high entries of the table, then
       for each later MOVE a stale FREE behind 40 others or more, presented at
       least 80 cycles after the MOVE and retargeted; then the part

       * ``releases``: the slabs of ``loads`` with ``ENABLE`` clear, every
         object but one of each slab freed with responses after 1,000
         cycles, which must bring the writes of ID 8 in flight to within 16 of
         256; then every object freed with responses after 400 cycles, in
         three fixed orders
     - R3, drain window; metadata write gates and the bound on writes in
       flight (*Interface of slc*, AXI IDs)

We checked that the checks can fail. With one expected MOVE of ``one_group``
changed, ``+test=groups`` printed BENCH FAIL and ``gen_cases.py --check``
reported the file out of date. With the retarget outcome of the model changed,
its self-test failed. The three newer runs were seen to fail on design faults
in the mutant check of ``build/signoff-v-mut5``: ``edges`` on the window search
at bit 145, on the RELEASE hold for a resident slab and on two faults of the
group lists, ``drain`` on 22 mutants that it met first, and ``select`` on the
highest-group select of class 3. ``select`` also failed on the RTL before commit
``3a58bf9`` (see Results). The cases added for the survivors of the mutant
run on ``2a11b23`` were run against the mutated netlist of that run, rebuilt
with the new bench and started with the plusargs of each mutant's ``.cmd``
file. Each failed with its mutant on and passed with none. The drain timing
case was judged by the mutant run on ``7b535f5`` itself (see Mutants).

Parts of a run
~~~~~~~~~~~~~~

Seven runs go on with further parts, each a scenario written to show one
defect of release 1.0, or of the RTL after it, at the ports. Between two parts the bench runs the
end-of-run checks of the front end on the part just done, pulses both resets,
empties the front end and the channel controller model (handles, slabs,
memory, logs and counters) and puts every setting back to its value at time 0:
holds, ready probabilities, latencies, error injections, link depth and class
sizes. The next part then starts on a multiple of 10 ns, where ``clk`` at 1 ns
and ``reg_clk`` stand in the same phase as at time 0, and reseeds the random
generator with its own value, 2 for ``churn`` and 1 for the others, whatever
the run's ``+seed``. A part so runs as it does alone, and ``+test=`` with a
part's name runs it alone; those names are not in ``design.json``. The log
names the core cycle at which each part starts.

On the RTL of release 1.0, ``races``, ``active``, ``groups``, ``errors`` and
``backpressure`` fail, each only after its first part, and every part fails
with the check it was written for:

* ``churn``: a second RELEASE of a slab 13 cycles after the first, and at the
  end of the part a slab with no live object that was not released.
* ``emptied``: a slab not released within 2,000 cycles after its lone object
  was freed at a TAKE, at offset 5.
* ``reserve``: a second RELEASE of a slab 6 cycles after the first, then map
  and back-pointer reads of that slab after its RELEASE and of slabs that the
  engine never owned.
* ``recordrate``: 2.010, 2.007 and 2.013 cycles a FREE_ACK in the three
  orders, where 800 cycles for 400 FREE_ACKs are required.
* ``crossings``: an AR that touches the map of a slab 10,937 cycles after its
  RELEASE, and map bytes read as live where no object went.
* ``jobend``: with the MOVEs held, ``STATUS.BUSY`` read clear, two map writes
  of the destination and a read of the third slab's map, whose write-back then
  showed a live slot free, and four MOVEs in the end; the source's map in
  memory kept its live bytes. With the short spells, three map reads behind a
  waiting MOVE.
* ``writeorder``: a RELEASE accepted while a map byte write of its slab waited
  on AW. Run alone with ``+seed`` at 1 to 4, before it had a seed of its own,
  it failed three times in four, each time on one RELEASE.
* ``aside``: 27 loads of the failed source's map, and two loads and three
  MOVEs after the read error.

``writeorder`` prints how many RELEASEs and map loads came within 60 cycles of
a one-byte write response to their slab. No run on release 1.0 showed a map
load with a byte write of the slab outstanding, so that case of the write
order is not shown to be reached.

Late write responses
~~~~~~~~~~~~~~~~~~~~

``releases`` and ``loads`` keep about 200 one-byte map writes in flight. A port
monitor holds every write from its AW to its B and fails on a RELEASE of a slab
while a write to that slab has no response or waits on AW, on a map read of a
slab while a map write of it has no response, and on more than 256 writes of ID
8 without a response. Each order also fails when no FREE_ACK comes for 5,000
cycles while FREEs wait. Each order starts from a core reset. The two parts go
in different runs, ``models`` and ``drain``, which pass on the earlier RTL, so
that the first 40 failures that a log keeps are the part's own.

On the RTL before commit ``2b2589e`` both parts fail, and ``groups`` fails in
``recordrate``:

* ``releases``: 257 writes of ID 8 without a response in the first order,
  RELEASEs of slabs whose map writes had no response yet in orders 5 and 17
  (the first with 8 unanswered), and in order 23 no FREE_ACK after cycle
  15,544 with 47 FREEs waiting.
* ``loads``: map reads of slabs with 8 map writes unanswered in every order,
  and a job that never leaves its load wait (1,129 FREEs unanswered in
  order 1).
* ``recordrate``: 2.045, 2.080 and 2.100 cycles a FREE_ACK with all four
  slabs in one bank, and 2.095 to 2.115 on eight.

With ``ENABLE`` set before the burst, the jobs loaded their maps before any
byte write was sent, and no order of ``loads`` failed on that RTL, so
``ENABLE`` is set once 600 FREEs are answered. ``loads`` exercises the first
loads of one job in each order. Write-back reloads and moves under late
responses are not covered, and map reads are judged against map writes only,
as the interface asks.

Drain timing
~~~~~~~~~~~~

A committed entry stays in the pending-move table for ``DRAIN_CYCLES`` cycles
with ``free_ready`` high, and the source scan waits at a live object whose handle
is still in the table (*Interface of slc*, Outcome of a FREE). The drain run
uses this to see the end of each entry's window at the ports.

* Class 4 is set to 8 beats and 128 slots. The source holds 16 objects in slots
  0 to 15, and the middle slab holds 24 objects in slots 16 to 39, so the job
  moves all 16 into slots 0 to 15 of the middle slab.
* Each MOVE is held at the head of the commit link and let pass 30 cycles after
  the one before. The first eight are accepted with ``DRAIN_CYCLES`` at 2,500.
  The register is written to 4,000 while the ninth waits, and to 64 after the
  sixteenth. Sixteen MOVEs with no retirement between them take every entry of
  the table, whatever order the engine allocates them in.
* After the source is released, a third slab of 80 objects is closed, so the
  middle slab becomes the next source. The commit link is then held and FREEs
  of two other slabs fill the free queue until ``free_ready`` has been low for
  400 cycles. Every one of those FREEs is decided before the first window ends.
* The bench counts the cycles with ``free_ready`` high after each MOVE and
  takes the cycle in which the count reaches the entry's value as the end of
  its window. The next job's AR for that object must come no earlier than two
  cycles before that end and at most 1,000 cycles after it.

On the RTL the reads came 8 to 43 cycles after the end of each window. The case
adds 8 us of simulated time to the run.

Lone failed slab
~~~~~~~~~~~~~~~~

Review case S5 leaves one case to the specification alone: a class left with
the failed slab and exactly one other slab in groups retries the failed slab
in every job (*Interface of slc*, Errors). The groups run checks it in class 1
(40 beats, 64 slots) in two parts.

* The failed slab holds three objects, one with a bad CRC, and the other slab
  holds 40. The first job moves the two good objects and raises
  ``ERR_CAUSE.CRC`` with ``ERR_WHERE`` on the bad slot. The bench counts the AR
  bursts that start at the bad object and requires four within 40,000 cycles,
  that is the first attempt and a retry in each of at least three later jobs.
  ``ERRORS`` must have grown by at least the number of reads.
* Two slabs of 45 and 50 objects are then closed, so that three slabs of the
  class sit in groups 10 to 12, above ``SRC_MAX_GROUP`` (7). The next job takes
  the failed slab once more and sets it aside, and no job can start after it.
  The bad object must be read exactly once in the following 10,000 cycles.
  A FREE of that object then empties the slab, which must be released.

Both parts pass on the current RTL. The second part also reaches the FREE of a
slab that is set aside, which no run reached before.

Watchdog
~~~~~~~~

Each test has a limit on its simulated time, and a run still going at that
time ends with BENCH FAIL (``watchdog: test NAME still running after N us``).
``+watchdog_us`` overrides the limit. A design that stalls in one of the
bench's waits thus fails by the bench's own check within a few times the run's
normal processor time, well inside the limit of the mutant runs (10 s plus five
times the run's processor time on the RTL). Before, every run but ``select``
stopped at 400 us, so a stall in the 13 us ``models`` run reached that
processor limit first.

The lengths below are the simulated times of the runs on the RTL with
``+seed`` and ``+verilator+seed`` at 1, 2 and 3 (four seeds for ``select``),
as Verilator prints them in whole microseconds. No run varied by more than
2 us. Every limit is at least twice the longest length seen.

.. list-table::
   :header-rows: 1

   * - run
     - length (us)
     - limit (us)
     - ratio
   * - ``edges``
     - 28 to 29
     - 90
     - 3.1
   * - ``workload``
     - 29 to 31
     - 90
     - 2.9
   * - ``resets``
     - 37 to 38
     - 110
     - 2.9
   * - ``review``
     - 38
     - 110
     - 2.9
   * - ``active``
     - 42
     - 110
     - 2.6
   * - ``errors``
     - 47
     - 120
     - 2.6
   * - ``races``
     - 47
     - 120
     - 2.6
   * - ``backpressure``
     - 71
     - 180
     - 2.5
   * - ``models``
     - 55
     - 140
     - 2.5
   * - ``drain``
     - 60
     - 150
     - 2.5
   * - ``groups``
     - 87
     - 200
     - 2.3
   * - ``select``
     - 387
     - 800
     - 2.1

The lengths of the seven runs with parts were taken with seed 1 only, on the
RTL of this tree. On release 1.0 the same runs end at 46 to 78 us, inside their
limits. A part run alone under its own name has the default limit of 400 us.
``select`` keeps the 800 us that its plusargs gave it before. The limits hold
for the RTL at the first clock's period of 1 ns. The gate simulations of the
sign-off command run the same plusargs on the netlists, from random and
all-ones starts, and were not run with these limits.

Results
-------

The figures below come from ``signoff run signoff/slc.toml --only
lock,design,bench,coverage,mutants`` on commit ``9a6b958``, which holds the
RTL of run L and the twelve runs with their parts. All twelve runs pass, in
24.2 s of simulation (``rtl_simulation_s``) with run L's synthesis and
placement running beside them at eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - measured
     - target
   * - ``object_cycles``
     - ``+test=workload``
     - 128.0
     - at most 128
   * - ``record_cycles``
     - ``+test=workload``
     - 2.0
     - at most 2
   * - ``record_cycles_crossing``
     - ``+test=groups``
     - 4.7
     - about 4 (not a bar of the run)
   * - ``object_cycles_after_hold``
     - ``+test=backpressure``
     - 128.0
     - at most 128 (checked in the run)
   * - ``record_cycles_natural``
     - ``+test=groups`` (part ``recordrate``)
     - 2.000
     - 2.0 (checked in the run)
   * - ``record_cycles_one_bank``
     - ``+test=groups`` (part ``recordrate``)
     - 2.000
     - 2.0 (checked in the run)

Four runs failed on earlier RTL and were mended as follows:

* ``select``: in its second pass, round 6, the FREE_ACKs stopped for good. A
  FREE decision that waited for room in the operation queue held up the
  RELEASE that drains the record manager's release queue, while the record
  manager held the operation queue until that queue drained. A RELEASE may now
  pass a waiting decision (commit ``3a58bf9``).

* ``errors``: the metadata cause was lost when a MAP error ended the job in the
  same cycle, and causes are now combined.
* ``resets``: the monitor judged the outputs at the edge at which ``rst_n``
  fell, which need not see it. It now judges them from the next edge, as the
  specification states.
* ``review``: case 3 held the commit link while a late RELEASE of the previous
  round was still due, and now waits for it. The RTL linked a slab that had
  become active into a group, and let a FREE be acknowledged during the
  write-back of its map. Both were fixed in the RTL.

The runs must stay under 40 seconds together. The sign-off run on ``7b535f5``
reported 42 s (``note: the runs took 42 s in all``), and the run on ``ecbb14d``
reported 46 s, with ``select`` the largest part. Most of that time went to the
simulator's scheduling, not to the design. The register access task is inlined
at each of its calls, and each call waited on its own ticket, which gave the
model 507 triggers that were all evaluated in every time step (``perf`` put
about 40% of the processor time of ``select`` in the trigger scheduler and 17%
more in the evaluation of triggers). The task now waits on an event control of
``reg_served``, one trigger for all calls (commit ``7519e81``).

The simulation is the same cycle for cycle. A copy of ``select`` that printed
the cycle of every step of every round, and every AXI address and commit
message of one round, printed the same lines before and after the change, and
every run printed the same lines and ended at the same time. On the same
machine, the sign-off bench check gave 20.2 s before the change and 7.3 s
after it (``select`` 10.1 s and 3.3 s). The run of lock, design, bench,
coverage and mutants on commit ``888ebac`` reported ``rtl_simulation_s`` 7.24,
with ``select`` at 3.2 s of processor time for 387 us of simulated time. No
run was shortened, and ``select`` keeps both passes of 15 rounds.

With the eight parts folded into five runs, the sign-off run on ``0ec024e``
reported ``rtl_simulation_s`` 34.1, while the layout flow ran beside it at
eight threads. ``make bench`` on the same machine, also under load, took 31.2 s
of processor time, ``select`` 12.7 s of it, and the eight parts run alone took
5.1 s together.

Coverage
~~~~~~~~

Line and branch coverage over all twelve runs, from the run on ``9a6b958``:

.. list-table::
   :header-rows: 1

   * - measure
     - measured
     - bar
   * - lines
     - 99.337 % (2,398 of 2,414)
     - 90 %
   * - branches
     - 98.645 % (1,092 of 1,107)
     - 90 %

One exclusion in ``signoff/slc.toml`` covers code that no input reaches: the
``default`` item of the sequencer's job control state, a reset register that
only takes its eight named codes, each with its own case item. It leaves out 1
point. The same text would also match live branches in ``slc_mover`` (the
back-pointer write-back of the W producer, and the address decode of AR and
AW), so the mover has no exclusion, and the ``default`` items of its job,
candidate and staging-slot state registers count as uncovered.

The remaining 16 lines and 15 branches lie at the 15 places that
``coverage/uncovered.txt`` of the run lists (22 lines and 17 branches on
``0ec024e``). Besides those three items and the
``default`` item of the record manager's TAKE state, they sit in the mover's
metadata steps when AR is not granted at once, in a staging slot aborted while
its MOVE waits, in the drain and close steps of a job whose destination or
source is no longer active, in the list engine and return of ``slc_records``,
in the rewriter's insert compare, and in one carry arm of the sequencer. The
bitmap's scan task and the metadata steps when AW is not granted at once are
now covered. We have not shown which of the rest can be reached, so none is
excluded, and no run aims at them yet.

Mutants
~~~~~~~

The run on ``9a6b958`` caught 28 of 30 mutants of the whole design (1 set
aside, 1 proved equivalent) and 16 of 20 of the control logic, against bars
of 26 and 14, as the run on ``0ec024e`` did. The survivors of both are 11, 13,
93, 95, 96 and 99, the same changes as in the draws below and listed at the
end of this section. Mutant 14 of the earlier draws,
the register-side reset synchronizer's first stage stuck at 1, is now caught
by ``resets``: that synchronizer now takes ``rst_n`` as its data, so with the
stage stuck a core reset no longer reaches the register side, and ``reg_ack``
stays high past the second ``reg_clk`` edge of the reset.

The two earlier runs below drew the same mutants, since the RTL did not change
between them, so their numbers compare directly.

.. list-table::
   :header-rows: 1

   * - draw
     - before (``ecbb14d``)
     - after (``7b535f5``)
     - bar
   * - all modules
     - 27 of 30 (1 set aside)
     - 27 of 30 (1 set aside)
     - 26 of 30
   * - control logic
     - 14 of 20
     - 16 of 20
     - 14 of 20

Both bars are met. The drain timing case answers the two new survivors, which
sit in the drain deadline of the pending-move table:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 104 (control)
     - ``slc_rewriter``: the deadline of a draining entry loaded inverted
     - ``drain``, drain timing: two of the sixteen moved objects (handles
       0x1D352F and 0x388F6C) were not read again within 40,000 cycles, so the middle
       slab was never released
   * - 108 (control)
     - ``slc_rewriter``: the deadline of entry 13 never loaded
     - ``drain``, drain timing: three of the sixteen moved objects (0x01DAF2
       and the two above) were not read again within 40,000 cycles, because
       the scan waits at the first of them for an entry that never retires

Each was run with the plusargs of its ``.cmd`` file in the run on ``7b535f5``
and failed in ``drain`` with BENCH FAIL. All twelve runs pass with no mutant.

With the longer ``drain`` run, 13 mutants that failed in ``drain`` before
(5, 6, 7, 9, 18, 24, 26, 29, 30, 96, 97, 100 and 103) reached the CPU limit of
the mutant runs (12 s) and were marked hung. Mutant 5, run again with no limit,
ended in BENCH FAIL after 128 us of simulated time. The check counts a hang as
caught, so the figures did not change. A later mutant check on the RTL of
commit ``2124ee5`` marked 15 hung, all in
``models`` (5, 6, 7, 9, 15, 18, 19, 24, 26, 29, 30, 97, 98, 101 and 104).

With a watchdog for each run (see Watchdog), the mutant check of commit
``888ebac`` drew the same mutants and marks none hung. Each of the 15 ends
in ``models`` with BENCH FAIL at 40 us, after 0.39 to 0.87 s of processor
time. Mutant 5, started with the plusargs of its ``.cmd`` file,
printed ``watchdog: test models still running after 40 us`` and ``BENCH FAIL:
4 checks failed in test models``. The scores stay at 27 of 30 (1 set aside)
and 16 of 20, and the seven survivors (11, 13, 14, 93, 95, 96 and 99 of this
draw) are the same. Lines stay at 99.222% (2,296 of 2,314) and branches at
98.41% (1,052 of 1,069), with the same uncovered points as in that check.

The survivors are listed below with their numbers in the draws of ``888ebac``
and ``0ec024e``, where the control survivors are 93, 95, 96 and 99 (92, 94, 95
and 98 in the draw of ``7b535f5``, before the RTL change of ``2124ee5`` shifted
the numbering). Each reason is a reading of the RTL, not a proof. The tool left
each of them undecided.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run sees it
   * - 11 (all)
     - clock inverted at the gate of pending-move entry 11
     - the fields load at the falling edge before the insert with the same
       data and enable, which all come from rising-edge flops. They show one
       cycle early, while the entry is still free, and every use of an entry's
       fields is qualified by its state
   * - 13 (all)
     - clock inverted at the window RAM
     - every access moves half a cycle earlier with the same inputs, and the
       step sequencer never accesses the RAM in the cycle after a read, so
       every captured row is the same
   * - 93 (control)
     - the core copy of the write data loaded in every cycle but the start
     - the held data changes only when a request is accepted, and the toggle
       synchronizer puts at least two ``clk`` edges between that and the start,
       so the copy loaded one edge early is the same
   * - 95 (control)
     - RETURN state match of staging slot 5 stuck at 1 in its return-grant
       transition
     - a return grant names the oldest slot only after a request made from
       that slot's RETURN state, and the slot leaves RETURN only on that grant,
       so slot 5 is in RETURN whenever the forced term acts
   * - 96 (control)
     - lost reset of the source back-pointer RAM enable
     - at most an extra read of that RAM while reset is asserted, and the
       capture flag, which keeps its reset, never takes that data
   * - 99 (control)
     - IDLE state match of staging slot 6 stuck at 1 in the load of its source
       slot
     - a candidate takes an idle staging slot, which stays idle until the
       candidate's insert, so the load happens in the same cycles

Not checked
-----------

* The parts ``churn``, ``crossings``, ``emptied`` and ``reserve`` fail on
  release 1.0, and with them the runs ``races``, ``active`` and ``groups``,
  which are kept as misses of that RTL. A slab taken again after its RELEASE
  is seen only when a job with a destination reads its map; a job that finds no destination ends without any access, so such a TAKE
  passes unseen until a later job reads the slab.
* The offsets of ``crossings``, ``emptied`` and ``reserve`` were chosen on
  release 1.0, where each part shows its race at one offset or more. They
  depend on the cycle counts of the record pipeline and the sequencer, so an
  RTL change can move the races out of the swept range without any check
  failing.
* The monitors cannot see a reservation made after a FREE emptied the
  destination, as long as the slab is not released with the object in it:
  the order of a FREE's decision and a reservation is not visible at the ports.

* Verilator is a two-state simulator, so the check for unknown outputs after
  reset cannot fail here. The random start state of the ``resets`` run stands in
  for it in part.
* The scan-to-insert window and the match cycle are not visible at the ports.
  The races run sweeps the FREE over whole AR periods, but it cannot show that a
  given cycle of the window was hit.
* Model case 1 needs the stale FREE accepted after RELEASE of its source. The
  bench puts the FREE behind a full free queue, but it does not check that the
  order was reached.
* ``ERRORS`` and ``ERR_WHERE`` are checked exactly only where one error can
  happen. A slot that fails its CRC is tried again by later jobs, so after a CRC
  error the bench checks ``ERRORS`` as a lower bound.
* The cause bit of a map read error is not checked, because the specification
  does not name one. ``CLOSES`` is accepted with or without the CLOSE that was
  dropped for its occupancy, which the specification leaves open.
* The all-crossing rate has no bar in the run, because the specification gives
  it only as about one update per four cycles.
* A write that ``reg_rst_n`` cut off is accepted as done or not done. The bench
  cannot tell the two apart at the port.
* A mutant drawn on ``5e3261f`` froze the class register of a return at its
  start value, and the lone-slab case runs in class 1. The case catches such a
  fault only when that start value is another class. Set-aside and return are
  checked in class 1 and class 4 only.
* The drain timing case bounds the next read of a moved object at 1,000 cycles
  after the end of its window, because the specification gives no time from
  the retirement of an entry to the scan's next AR. The reads came 8 to 43
  cycles after it, so a retirement up to about 950 cycles late would pass. A
  read more than two cycles before the end fails, which catches a retirement
  more than about 10 cycles early.
