Run J: the mended RTL from synthesis
====================================

Release 1.0 (run H) failed rules of *Interface of slc* at its ports in six
places: a job ended and cleared its source slots when its MOVEs were issued
rather than accepted, list edits and zero counts of the record manager acted on
stale decisions, map loads and RELEASEs could pass byte writes that had no
response yet, a source set aside after a map error was given back at once, the
record rate fell to 2.01 to 2.04 cycles an update at natural crossings, and a
reset of one register-port domain changed the other domain's synchronizer
outputs between its clock edges. Each is mended in the RTL (the changes after
the freeze in the specification), and each has a bench part or a check that
fails on release 1.0 and passes now (*Verification of slc*, Parts of a run, and
``make reset-paths``).

Run J lays the mended RTL out once, from synthesis, with the flow and the ECO
stages unchanged since run H: ``make gds`` on commit ``4d4fd34`` in an empty
build folder, eight threads and twelve for the detailed route. Its RTL and
flow are those of ``0ec024e`` too; the commits between changed the bench and
the documents. The die, core, pins and macro places are the frozen outline of
the block's setup.

Flow
----

.. code-block:: text

   synth_cells 73383
   logic_cells 67198
   [INFO FLW-0033] tap padding pass 0: regions' latest flops 370.3 to 390.9 ps, target 389.4 ps, pad delay 20.4 ps
   [INFO FLW-0050] buffer chains: 20 buffers in runs of 4 or more

The RTL synthesizes to 311 logic cells more than run H's (67,198 against
66,887), 66 of the new flops in the record manager. Setup repair at placement
strung 20 BUFx2 one after another on a path from ``u_records.m_kind_q[3]`` to
the record bank write data, about 440 ps, and the placed report read -22.0 ps
there. The global-route stage takes such runs out by name before its own
repair, as it has since run F, and it took out these 20.

The tap lines came out 15 ps later at the clock stage than in run H (latest
region 390.9 ps against 375.5 ps on estimated wires). On the global route's
estimated wires the clock check reads 395.0 ps at SS, at
``u_records.bank_q[0][29]``, with 58.7 ps of skew. Run H met the 350 ps limit
by 8.7 ps on extracted wires after its ECO, so run J may miss it by a few ps.

Global route overflowed in its first pass and was clear after 10 of its 100
extra iterations. Its setup repair reached -18.4 ps at SS, all on the
``commit_ready`` input into ``u_rewriter.out_entry_q`` and ``commit_data``: a
hold delay cell (HB4xp67, 169 ps) that the hold repair of the same stage put on
a shared net lies on that path.

.. list-table::
   :header-rows: 1

   * - stage
     - run H
     - run J
   * - place (estimated wires)
     - -3.6 ps
     - -22.0 ps
   * - clock
     - -85.0 ps
     - -93.5 ps
   * - global route
     - +7.9 ps
     - -18.4 ps

Stage times
-----------

The stages up to the global route shared the machine with bench builds and
sign-off function runs, so their times are upper figures.

.. code-block:: text

   stage                                           time
   synthesis to the global route                   110 min
   detailed route                                  140 min (12 threads)

The detailed route converged to no violations in eight iterations and found no
antenna violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29918.
   [INFO DRT-0199]   Number of violations = 4169.
   [INFO DRT-0199]   Number of violations = 2880.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:59:29, elapsed time = 02:20:18, memory = 32067.59 (MB), peak = 38131.52 (MB)
   [INFO ANT-0002] Found 0 net violations.

It took 2 h 20 min against run H's 57 min, with the first iteration alone at
48 min. For half an hour of it the machine also ran the rebuild of the early
stages described below, at two threads, and some short checks.

While the detailed route ran, a ``make reset-paths`` in the same build folder
found ``design.json`` newer than the synthesis (the bench's runs had changed in
it) and rebuilt synthesis, floorplan, power grid and global placement, the last
at two threads. The stages from placement on, and everything after them, come
from the first build. The flow's inputs are unchanged, so synthesis should have
given the same netlist again, but the two were not compared, and the global
placement database in the folder is no longer the one that run J's placement
was made from.

Status
------

Run J is routed. The ECO repair read the route's extracted wires as:

.. code-block:: text

   [INFO FLW-0041] routed: setup -13.7 ps, hold -11.3 ps

Run H read +21.2 ps and -11.4 ps at the same point, so run J starts its ECO
35 ps worse in setup, and its worst paths were not read before this record was
written. The ECO repair was stopped unfinished, before it saved a database.
The ECO, final views, hand-off views and sign-off remain to run, from the
routed database if the build folder survives, or with ``make signoff`` from a
clean checkout.
