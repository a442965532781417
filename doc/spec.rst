Navanax-SLC specification
=========================

Navanax-SLC is the slab consolidator of one memory channel of the CXL memory
expander. The expander stores compressed 4 KB pages as objects in 1 MB slabs,
each slab in one of eight size classes from 1 KB to 4 KB. Frees leave slabs
partly empty. The engine runs in the background, moves the live objects of the
emptiest slab of a class into the fullest, tells the front end where each moved
object now lives, and returns emptied slabs to the free pool. The chip has four
instances, one per DDR5-8000 channel, each managing 8 GB (8,192 slabs).

The block is ``slc``, implemented flat in ASAP7 at 1.0 GHz with about 67,000
logic cells and 17 SRAM macros. Everything seen at its ports (ports, messages,
registers, memory layout, outcomes and resets) is specified in *Interface of
slc*, and this note does not repeat it. The units, their pipelines and internal
interfaces are described in *Microarchitecture of slc*.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - loads
   * - core
     - ``clk``
     - 1.0 ns in function, 10.0 ns in scan shift
     - every flop and macro but the register-port front
   * - register
     - ``reg_clk``
     - 10.0 ns
     - register-port handshake, asynchronous to ``clk``

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``), asserted
asynchronously and released through a synchronizer in its own domain. Core flops
take the synchronized reset as a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. Only synchronizer flops keep an asynchronous reset,
and they stay out of the scan chains.

There are two modes. In ``func`` the inputs ``scan_mode`` and ``scan_en`` are
0. In ``shift`` both are 1, both clocks run at 100 MHz, clock gates are forced
open and both synchronized resets are held released. We plan 16 chains of at
most 1,000 flops, which never mix clocks and never end on the first stage of a
synchronizer. The ``reg_clk`` flops form a chain of their own.

The register port crosses into the core by a toggle handshake. Its address,
write data and read data are held while the toggle crosses, and each side reads
them only after its own synchronizer has seen the toggle. Either reset clears
the handshake on both sides, but a reset clears only its own domain's flops
asynchronously and reaches the other domain through a synchronizer, so every
handshake flop changes only at its own clock's edges. The core side is held
until the register side has been through its reset, and the toggle
synchronizers have three stages against two for the reset synchronizers, so a
reset always arrives before the toggle change that it causes.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memories
   * - register front
     - ``slc_reg_port``
     -
   * - sequencer
     - ``slc_seq``
     -
   * - slab-record manager
     - ``slc_records``
     - 4 x 2048x39 (slab ``s`` in bank ``s[1:0]``), 1 x 128x64 group table
   * - candidate selector
     - ``slc_select``
     -
   * - bitmap window
     - ``slc_bitmap``
     - 1 x 64x256, 16 slabs of four rows
   * - object mover
     - ``slc_mover``
     - 8 x 256x128 staging (four 8 KB banks of two), 2 x 256x128 back-pointers
   * - handle rewriter
     - ``slc_rewriter``
     - 1 x 256x64 free queue

Every SRAM sits behind a wrapper (``slc_sram_*``), as do the clock gate
(``slc_clock_gate``, ICGx1) and the synchronizer (``slc_sync``). The two
macros whose installed models are empty stubs (128x64 and 64x256) have models
of our own.

A slab record is 39 bits: next and prev (13 bits each), occupancy minus one (10
bits) and class (3 bits). A slab whose count reaches zero is released, so zero
never needs to be stored. The group table holds head, tail and length for 16
fullness groups of each of the eight classes.

The pending-move table holds ``PMT_ENTRIES`` entries, 24 planned and 16 to 32
allowed. It was the sizing parameter, set after the first synthesis to bring the
cell count nearest the first plan of 50,000 cells. The trial syntheses counted
the cells as sign-off does (logic cells, buffers and ties aside):

.. list-table::
   :header-rows: 1

   * - ``PMT_ENTRIES``
     - logic cells
     - all cells
   * - 16
     - 63,022
     - 68,477
   * - 24
     - 67,691
     - 73,962
   * - 32
     - 72,298
     - 78,794

Every setting lay above 50,000, so ``PMT_ENTRIES`` is 16. The trial counts are
those of the RTL as it stood on the day of these runs (``make synth`` with
``-G PMT_ENTRIES=N``), and they are kept as history.

The planned size is that of the RTL at ``PMT_ENTRIES`` 16, which synthesizes
flat to 67,198 logic cells and 73,383 in all (run J's synthesis, ``make
synth``). About a fifth of the cells are flops, most of them in the
256-bit beat registers of the mover and the window, the eight CRC states and the
PMT. The ceiling of 100,050 logic cells is kept.

The size of each unit is given by ``make unit-sizes``, which synthesizes the
same RTL with the same library and mapping but keeps the hierarchy at the
instances of the top. The table is from its run on run J's RTL, whose flat
synthesis in the same run gave run J's counts exactly:

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - flops
     - logic cells
   * - reset synchronizer
     - ``u_rst_sync``
     - 2
     - 4
   * - register front
     - ``u_reg_port``
     - 172
     - 673
   * - sequencer
     - ``u_seq``
     - 606
     - 2,850
   * - candidate selector
     - ``u_select``
     - 72
     - 843
   * - slab-record manager
     - ``u_records``
     - 2,321
     - 10,842
   * - bitmap window
     - ``u_bitmap``
     - 1,224
     - 8,247
   * - object mover
     - ``u_mover``
     - 6,616
     - 32,048
   * - handle rewriter
     - ``u_rewriter``
     - 2,764
     - 14,151
   * - top level
     - ``slc``
     - 0
     - 2
   * - total
     -
     - 13,777
     - 69,660

The total is 2,462 logic cells (3.7%) above the flat synthesis, and 14 flops
above its 13,763. The difference is the optimization lost at the unit
boundaries, where constants and unread outputs stay at the ports and ABC cannot
merge logic across them. The flat netlist's logic
cannot be split by unit exactly, because ABC's cells keep no source location.

Data flow
---------

Moves
~~~~~

The sequencer starts a job for a class. The selector unlinks the head of the
lowest occupied group as the source, and then the head of the highest occupied
group as the destination, so the two are never the same slab and neither is
moved between groups while it is active. The mover loads both maps into the
window and both back-pointer arrays into the two back-pointer macros. For each
live source slot it allocates a PMT entry, reserves the lowest free destination
slot (setting its bit and counting it in the destination's occupancy), checks
every bound, and only then issues the AR bursts. Nothing after the AR can fail
in a way that needs a MOVE undone.

R beats pass the CRC check and go into staging. Each object's beats are striped
over the four banks, beat ``b`` in bank ``(b + start) mod 4``, so a fill and a
drain that meet in one bank step apart after a single wait, and a gap in R costs
at most one cycle of W. When only one object is being read, the fill gives way:
the beat waits one cycle in the two-entry R buffer and ``m_axi_rready`` drops for
that cycle, which keeps W at one beat per cycle. With two or more objects being
read, the drain gives way instead, because interleaved R bursts would otherwise
meet the drain again and again. When the CRC matches,
the object is written out on AW and W. After its last write response the MOVE is
sent and the destination back-pointer is written. The source slot is cleared
only when the MOVE is accepted, and a job ends only after all its MOVEs have been
accepted, because a source slot cleared earlier can be taken by the next job as
a destination slot while the front end still points there (*Protocol models*).
Every move into a destination completes before that destination's map and
back-pointer array are written back and the next destination is loaded.

Frees
~~~~~

A FREE is registered at the port and written to the free queue, with a flop
bypass when the queue is empty. The queue macro is single-ported, so a sustained
stream of frees runs at one per two cycles, which matches one record update per
two cycles. At the queue head the 22-bit handle is registered and compared with
every PMT entry in one cycle. The pipeline, counted from acceptance, is:

#. cycle 0: ``free_valid`` and ``free_ready`` high
#. cycle 1: message registered
#. cycle 2: handle registered at the queue head
#. cycle 3: match vector registered
#. cycle 4: decision, PMT update and record update issued
#. cycle 5: ``commit_valid`` high with the FREE_ACK

A freed slot of a slab in the window is cleared there. A freed slot of any other
slab is cleared by a one-byte write to its map in memory, so a free outside the
window needs no read.

One serialization point
~~~~~~~~~~~~~~~~~~~~~~~

The free decision, the MOVE issue and the PMT insert of every entry happen in
cycle 4 of the rewriter, so a free and a commit of one handle never pass each
other. The match vector taken in cycle 3 is corrected for every insert, retire
and abort of cycle 4, and an entry that a free has matched is neither retired nor
refilled until the free's decision. A move is inserted only if its source slot is
not among the slots freed since the source scan read its bit, and only if no
entry holds its handle.

Records
~~~~~~~

Each FREE, reservation, commit, cancel and CLOSE becomes an occupancy update.
An update that moves a slab across a group boundary unlinks it and links it at
the tail of its new group. The banks are interleaved by the low two slab bits,
and back-to-back updates to one record are forwarded, not stalled. A crossing
needs two reads and two writes of the single-port group table and updates of up
to three neighbour records, so its group-table work overlaps the plain updates
that follow it. One update per two cycles holds when crossings come at their
natural rate (about one update in ``SLOTS / 16``), ``SLOTS`` is 128 or more,
and the updated slabs spread over the record banks or are at most four slabs of
one bank with no other slab of that bank in their lists. A record buffer holds
the latest records of four slabs, and an update of one of them reads no bank.
An operation on a record outside the buffer reads its bank one cycle after issue
and writes it four cycles after, so while count updates go to that bank every
second cycle, each such list operation costs the updates a cycle. Bursts on more
slabs of one bank, or beside other slabs of it, read the bank again and run at
up to about 2.15 cycles an update at ``SLOTS`` 1,024 (worst 2.127, 32 slabs of
one bank) and 2.45 at ``SLOTS`` 256 (worst 2.397, 16 slabs of one bank). At
``SLOTS`` 64 a crossing every four updates brings more micro-operations than
one issue per cycle carries, and natural crossings over 48 slabs spread over
the banks run at about 2.3 to 2.75 (measured 2.353 to 2.680). The rate of such
a burst varies with the order of its FREEs. These figures were measured at the
ports of the RTL of ``9a6b958`` over 120 to 400 random bursts of each case
(class 0 with ``SIZE`` 1, 600 FREEs of random objects at the link's full rate,
cycles from FREE_ACK 100 to FREE_ACK 500 over 400), outside the bench; the
bench's ``recordrate`` checks the four-slab cases at 2.000 and prints the
eight-slab one. The rate of a burst in which every update crosses is given in
*Interface of slc*, Throughput.

Throughput
~~~~~~~~~~

At one 256-bit beat per cycle each way, a 4 KB object (128 beats) takes 128
cycles. A staging slot is held from the object's AR through its read, the CRC
check, its write and its write response, so the eight slots keep 128 cycles per
object up to a read latency of about 700 cycles (134 at 750 and 152.75 at 900,
with every channel ready and write responses after 4 cycles). The bench measures both figures of the specification:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``object_cycles``
     - cycles per 4 KB object over at least 32 consecutive objects, with both
       maps and back-pointers resident
     - 128
   * - ``record_cycles``
     - cycles per record update in a sustained burst of frees
     - 2

Timing budgets
--------------

The sign-off corner is SS at 0.63 V and 100 C with 5% OCV, and hold is also
checked at FF. Setup uncertainty is 30 ps and hold uncertainty 10 ps. The
fakeram views have a typical corner only, so sign-off derates them by 10%: a
macro read then takes 240 ps from its clock pin and its setup is 50 ps.

Port paths, with the port delays of the specification counted from the mean
clock arrival at the block's registers (the register nearest that mean is the
reference):

.. list-table::
   :header-rows: 1

   * - path
     - port delay
     - left for wire and cells
   * - AXI input to boundary flop
     - 400 ps
     - 1000 - 400 - 30 - 25 (setup) = 545 ps
   * - AXI ready input to the channel's output-register enables
     - 400 ps
     - about 540 ps, for a buffer tree of three to four levels
   * - boundary flop to AXI output
     - 400 ps
     - 1000 - 400 - 30 - 50 (clock to output) = 520 ps
   * - ``free_data`` to boundary flop
     - 550 ps
     - about 395 ps
   * - ``commit_ready`` to the commit output-register enable
     - 500 ps
     - about 440 ps
   * - register port (``reg_clk``)
     - 4 ns
     - about 5.9 ns

The ready-to-enable paths are the tightest port paths, so the output registers
of each channel are placed within about 100 um of their pins. Inside the core,
each macro read is registered right at the macro pins with at most a 2:1 mux in
front of that flop, which leaves about 700 ps for the mux and the wire from the
pin. Each macro input is driven from a flop in the macro's pin channel. The CRC
is split into a data term over two pipeline stages and a one-cycle state update.
The 256-bit population count and find-first-free take two stages each. The PMT
handle match is one stage, with the handle register duplicated so that no copy
drives more than eight comparators.

Floorplan
---------

The outline is a rectangle of aspect 1.5:1, long east-west, sized from the first
synthesis so that cells and macros fill 53% of the core. The macros cover
30,212 um2:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - fakeram7_2048x39
     - 4
     - 20.33 x 166.6
     - 13,548
   * - fakeram_256x128
     - 10
     - 16.72 x 84.0
     - 14,045
   * - fakeram7_64x256
     - 1
     - 33.25 x 46.8
     - 1,556
   * - fakeram_256x64
     - 1
     - 16.72 x 42.0
     - 702
   * - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 361

With the cell area ``A`` of the first synthesis, the core is
``sqrt((30212 + A) / 0.53 / 1.5)`` um high and 1.5 times as wide. For an
estimated 6,000 um2 this is about 320 x 213 um. The core is then only about
46 um taller than a record bank, so the banks and a staging row along the south
edge cannot share an x range, and the staging macros stand in columns.

.. list-table::
   :header-rows: 1

   * - macros
     - place
   * - staging ``stage0`` to ``stage3``
     - four columns flush with the south edge, the two macros of a bank stacked
       (168 um), pins west into a channel of at least 14 um
   * - back-pointer pair
     - one facing pair (MY, R0) around a 14 um channel, east of the staging
       columns
   * - bitmap window
     - north of the back-pointer pair
   * - free queue
     - flush with the north edge, beside the demand-link pins
   * - record banks ``rec0`` to ``rec3``
     - flush with the north and east edges, as two facing pairs (MY, R0) around
       channels of 14 to 20 um
   * - group table
     - in the south-east pocket below the record banks, beside the selector

Every macro keeps R0 or MY, so its M4 pins stay on a side edge. A channel in
which cells are placed is at least 14 um wide, because shorter row segments
beside a macro get no tap cells. Any narrower gap is zero (backs together) or a
hard blockage, and halos and soft blockages keep the placer from packing channel
mouths. The mover's control and the CRC sit north of the staging columns and
along the south edge beside the AXI pins. The handle rewriter sits under the
north edge between the free queue and the record banks. The register front and
the sequencer use the west strip. Pins: AXI on the south edge, free and commit
links on the north edge, register, scan, reset and clock pins on the west edge
with ``clk`` at its south end.

The floorplan script places every macro by master name and instance pattern and
checks each gap and overlap. The figures of each run are in *Physical design
notes*.

The frozen RTL synthesized to 10,588 um2 of cells (run G, commit ``ecbb14d``),
which gives a core of 339.8 x 226.5 um (76,979 um2) and, with the 2.16 um
margin on each side, a die of 344.1 x 230.9 um (79,445 um2). With the change
of ``2124ee5`` after the freeze, the RTL synthesizes to 10,827 um2 of cells
(run H), which gives a core of 341.0 x 227.1 um (77,433 um2) and a die of
345.3 x 231.4 um (79,906 um2).

Clock
-----

``clk`` enters on the west edge at its south end, beside the controller's clock
source, while most flops and macros lie toward the north and east. The flops'
bounding box is cut into 16 tap regions, and each region gets a line of its
own: a driver beside the pin buffer and placed repeaters on double-width M4 to
M7 wires, every line padded to the delay of the longest. Below each tap an
H-tree of BUFx24 feeds leaf buffers of at most 24 flops, and early leaves are
padded to the same delay. The clock gates of the
pending-move table hang on two lines of their own. SRAM clock pins are left off
the tree while it is built and joined to the nearest region's net afterwards,
because a separate macro tree clocks the SRAMs far earlier than the flops beside
them.

Budget: the farthest sink, the north-east corner of the record banks, lies about
530 um of Manhattan distance from the root. A line of about 470 um takes the
pin buffer (about 33 ps), its driver (25 ps) and six repeaters of about 30 ps,
and the H-tree node and the leaf add about 80 ps, some 320 ps in all against the
350 ps insertion limit. The 80 ps skew limit is met because every line has the
same length and repeaters, so that the lines scale alike between corners.
Hold is repaired with delay cells, kept under 10% of the cell area. The fakeram
inputs need about 50 ps of hold at every corner, so each pin channel keeps room
for about five buffers an input. Flops use the first Vt named (LVT), clock
buffers SLVT, and SLVT stays under 28% of the cells.

Power
-----

Standard-cell rails are on M1 and M2. M5 and M6 straps join the rails and the
macros' M4 supply pins, and a mesh on M8 and M9 carries the block's supply pins.
Signals use M1 to M7 only.

The macro power of the specification is 4 x 4.0 + 10 x 2.5 + 2.5 + 1.5 + 1.5 =
46.5 mW. With about 50 mW of logic at 1 GHz the block draws about 100 mW, or
about 140 mA at 0.7 V. The static drop limit is 3% per rail. The chip's grid above
the block's pins takes part of that, so we aim for 1.5% inside the block and
leave the rest to the grid above it.

RTL freeze
----------

The RTL is frozen at commit ``08cf085``, the last of the timing changes that
run F's setup report called for. From then on an RTL change needs a reason
from a report, a review or a failing test, and its commit names that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``2124ee5``
     - each staging slot holds its next write burst's AWLEN, beat count, first
       staged beat and offset, set when the check passes and again as the
       first burst of a split leaves
     - sign-off of run G after its ECO: setup -32.8 ps at SS from
       ``u_mover.write_cursor[0]`` to ``m_axi_awlen[5]`` to ``[7]``, through
       27 cells that were all SLVT. The AXI traffic is the same cycle for
       cycle.
   * - ``19e575f``
     - each reset clears only its own domain's handshake flops at once and
       reaches the other domain through a synchronizer, and the toggle
       synchronizers have three stages
     - a reset of one domain changed the other domain's synchronizer outputs
       between its clock edges, so ``core_req`` could take a stale address and
       ``reg_ack`` could fall at any phase of ``reg_clk``
   * - ``3db1cbd``
     - a source slot is cleared when its MOVE is accepted, and a job ends only
       when every MOVE that it issued has been accepted
     - with ``commit_ready`` low a job ended, wrote back a map with the slot of
       an unsent MOVE free and started the next job (bench ``jobend``)
   * - ``10cbb45``
     - a FREE's byte write counts from its decision, and a map load or RELEASE
       waits until every write counted before it has its response, whatever
       order AW sends them in
     - a RELEASE went out with a byte write of its slab unanswered (bench
       ``writeorder``)
   * - ``fbb4896``
     - a TAKE cancels the group and zero items of its slab that are still
       queued, the zero marker is written only by the DEC that empties a slab,
       count updates refused by the bank rule wait in a two-entry queue, and
       the set-aside return reads settled group flags
     - group lists corrupted and slabs released twice or with a live object
       (bench ``churn``, ``crossings``, ``emptied``, ``reserve``), 2.01 cycles
       per update at natural crossings (``recordrate``), a set-aside source
       given back at once (``aside``)
   * - ``2b2589e``, ``ce6dc2c``
     - metadata write counts of 12 bits with at most 256 writes of ID 8 in
       flight, a release gate that keeps its pass, and a four-entry record
       buffer whose slabs read no bank
     - with write responses after 400 cycles, a RELEASE or a map read passed
       byte writes of its slab that had no response, and a job waited for ever
       for its load (bench ``releases``, ``loads``); 2.045 to 2.100 cycles per
       update with every freed slab in one bank (``recordrate``)
   * - ``9a6b958``
     - the record manager's s1 registers load every cycle, a record buffer
       miss takes its entry in the cycle after issue, and the map row count's
       limit is registered a cycle ahead
     - run K's global route: -65.7 ps at SS from ``u_records.f_valid`` through
       the grant into the s1 enables and buffer tags, and -55.3 ps from
       ``job_slots`` into the row count. The ports are the same cycle for
       cycle.

Verification
------------

The self-checking testbench is written from *Interface of slc* by an engineer
who did not write the RTL. Its runs and what each covers are listed in
*Verification of slc*. Two Murphi models check the link protocol and the
rewriter pipeline (*Protocol models*), and a Python transaction model gives the
expected outcome of the directed scenarios.
