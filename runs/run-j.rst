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

ECO
---

The session that resumed run J found the routed database and its SPEF in the
build folder and went on from them. The extracted route read -13.7 ps of setup
and -11.3 ps of hold, and the clock check (``scripts/clock_report.tcl`` on the
route and its SPEF) read 369.4 ps of insertion and 83.1 ps of skew at SS,
against the 350 ps and 80 ps limits. The first ECO repair
on it took no clock pad out and ended at -6.2 ps on its estimates, and it was
stopped in its route.

.. code-block:: text

   [INFO FLW-0051] line 1 keeps its pad: without it the spread would be 83.0 ps
   [INFO FLW-0052] 0 clock pads taken out

Three padded lines were late. Line 1 carries two BUFx2 pads and the clock pin
of ``u_mover.u_stage0_lo``, whose clock buffer hangs on a tree net 54 um away,
and reached 369.4 ps; line 3, with one pad, reached 369.3 ps;
line 6 reached 353.4 ps. The earliest sinks, 286.3 ps, sit on line 7, which
has no pad. A pad in front of a line's last repeater measured 30 to 46 ps on
the extracted wires, against the 20.4 ps that the clock stage estimated, most
of it in driving the INVx11 repeater. The pads were set before the SRAM clock
pins were hung on the tree, and the regions' flops alone decided them.

The step that takes pads out stopped at line 1. Without line 1's pad the spread
stayed at 83 ps, because line 3 held the late end of it, and the step ended
there instead of going on to line 3. Three changes followed, each read on the
extracted route before the next ECO:

* The step goes on to the next late line when one must keep its pad, and a
  change stands if the spread stays within 70 ps or does not grow.
* A pad is first sized up to BUFx6f (about 17 ps against 30 ps), and taken
  out only once it is one. A BUFx4 was tried first and saved nothing on lines
  6, 8 and 13 (+0.1 to +0.5 ps), since its larger input slows the line's stage
  before it. Taking both of line 1's pads out, as the second ECO did, moved
  its registers 65 ps earlier against port budgets that are tied to the mean
  clock arrival, and the AXI write data paths fell to -37.9 ps.
* Hold delay cells from the global-route stage that now sit on paths with less
  than 20 ps of setup slack are sized down, one step a pass, while every hold
  path through them keeps the ECO's 10 ps hold margin. An HB4xp67 of 106 ps at
  the D pin of ``m_axi_wdata[117]``, on the path from ``m_axi_wready``, had
  57.8 ps of hold slack at its output.

Incremental timing after ``replace_cell`` on the tree read -1198.5 ps of setup
in two of these ECOs, and ``repair_timing`` then reported no violation; a full
report in between gave +2.6 ps on the same database. The ECO now has delays and
arrivals computed afresh (``sta::delays_invalid``) after the tree's changes and
after each delay cell change.

.. code-block:: text

   [INFO FLW-0051] line 1 reaches 369.4 ps: pad clock_pad_1_0_1 sized up to BUFx6f_ASAP7_75t_SL, line now 357.5 ps, spread 83.0 ps
   [INFO FLW-0051] line 3 reaches 369.3 ps: pad clock_pad_3_0_0 sized up to BUFx6f_ASAP7_75t_SL, line now 355.8 ps, spread 71.3 ps
   [INFO FLW-0051] line 1 reaches 357.5 ps: pad clock_pad_1_0_1 of 19.1 ps taken out, spread 69.5 ps
   [INFO FLW-0051] line 3 reaches 355.8 ps: pad clock_pad_3_0_0 of 23.8 ps taken out, spread 67.1 ps
   [INFO FLW-0051] line 6 reaches 353.4 ps: pad clock_pad_6_0_0 sized up to BUFx6f_ASAP7_75t_SL, line now 340.5 ps, spread 65.2 ps
   [INFO FLW-0051] line 1 reaches 351.5 ps: pad clock_pad_1_0_0 sized up to BUFx6f_ASAP7_75t_SL, line now 339.1 ps, spread 61.4 ps
   [INFO FLW-0051] line 8 reaches 347.7 ps: pad clock_pad_8_0_0 sized up to BUFx6f_ASAP7_75t_SL, line now 334.5 ps, spread 61.4 ps
   [INFO FLW-0051] line 13 reaches 347.7 ps: pad clock_pad_13_0_1 sized up to BUFx6f_ASAP7_75t_SL, line now 334.9 ps, spread 57.2 ps
   [INFO FLW-0052] 6 clock pads sized up, 2 taken out
   [INFO FLW-0055] after the clock changes: setup -10.0 ps, hold -17.1 ps
   [INFO FLW-0053] delay cells on setup paths, pass 1: 14 changed, setup 16.9 ps, hold -17.1 ps
   [INFO FLW-0053] delay cells on setup paths, pass 2: 1 changed, setup 19.9 ps, hold -17.1 ps
   [INFO FLW-0054] 15 delay cells sized down, 0 taken out
   [INFO FLW-0047] func hold pass 4: 1 delay cells, hold 7.4 ps
   [INFO FLW-0047] shift hold pass 4: 2 delay cells, hold 7.4 ps
   [INFO FLW-0040] rerouting 1519 nets: 403 cells new, moved or resized, 391 beside them

The worst path of the ECO repair's own report, on the global-route estimates
of the 1,519 rerouted nets, is ``m_axi_wready`` to ``m_axi_wstrb[5]`` at +2.8
ps. Six ECO repairs ran on the route in this session. The first five were
stopped in their ECO route once their reports had been read, and only the sixth
went on. Its script differs from ``1fcac3b`` only in comments.

.. list-table::
   :header-rows: 1

   * - ECO repair
     - clock step
     - setup at the end (estimate)
     - state
   * - 1
     - no pad changed
     - -6.2 ps
     - stopped in its route: insertion 369.4 ps
   * - 2
     - 6 pads taken out, line 1 both
     - -37.9 ps
     - stopped in its route
   * - 3
     - BUFx4 then BUFx6f, lines 1 and 3 left
     - -17.1 ps
     - stopped in its route; timing read -1198 ps
   * - 4
     - BUFx6f, 6 sized up, 2 taken out
     - -14.7 ps
     - stopped in its route; timing read -1198 ps
   * - 5
     - as 4, timing computed afresh
     - -14.5 ps
     - stopped: delay cells looked at only below 0 ps
   * - 6
     - as 4, delay cells below 20 ps
     - +2.8 ps
     - routed


Vt swaps on the ECO route
-------------------------

The final stage extracted the ECO route at -11.9 ps of setup at SS, with hold
at +5.9 ps (TNS -43.0 ps). The three worst:

.. code-block:: text

   free_data[31]  -> u_rewriter.in_data_q[31]   -11.9 ps   HB4xp67 114.4 ps, HB4xp67 106.0 ps, HB1xp67 35.9 ps on the path
   commit_ready   -> commit_data[23]             -7.3 ps   HB4xp67 127.7 ps
   m_axi_wready   -> m_axi_wdata[52]             -5.7 ps   HB4xp67 108.8 ps

Each is an input port path that carries the hold delay cells that its
zero minimum budget needs, against a register whose clock the pad changes
moved. A second ECO round would cost another 2 h 25 min of routing, so the
last misses are mended by Vt swaps, which keep every footprint and wire. A new
stage, ``make eco-swap`` (``flow/slc/eco_swap.tcl``), extracts the ECO route,
moves each cell on a path with less than 5 ps of setup slack one Vt faster (R
to L to SL), delay cells included, while every hold path through its outputs
keeps the 10 ps hold margin, and writes the list of swaps. The final stage
applies the list to the ECO's database.

.. code-block:: text

   [INFO FLW-0060] ECO route: setup -11.9 ps, hold 5.9 ps
   [INFO FLW-0061] Vt swap pass 1: 118 cells, setup 5.4 ps, hold 5.9 ps
   [INFO FLW-0061] Vt swap pass 2: 0 cells, setup 5.4 ps, hold 5.9 ps
   [INFO FLW-0062] 118 Vt swaps written

Of the 118 swaps, 102 go to L and 16 to SL, and 56 are delay cells. The worst
path after them is ``free_data[55]`` to ``u_rewriter.in_data_q[55]`` at +5.4
ps. A first form of the stage computed delays afresh after every swap and had
not finished its first pass after 20 minutes. It was stopped, and the stage now
computes them afresh once a pass.

Sign-off
--------

The final stage read +5.4 ps of setup on the flow's extraction. The hand-off
views were built and copied into ``handoff/``, and the sign-off command ran
on the build folder (``signoff run signoff/slc.toml -D build=build/slc
--record -j 9``, 50 minutes) beside ``make -k layout-checks``, by hand rather
than through ``make signoff``. A first sign-off run had been started before the
hand-off views existed and stopped, and one before the Vt swaps was stopped
once its slack group had failed.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1732 s
           fail slew/func/TT: 9 pins over; worst _104607_/A2 0.3218 ns (at most 0.32), _104604_/A2 0.3217 ns (at most 0.32)
           fail slew/func/FF: 21 pins over; worst _104607_/A2 0.339 ns (at most 0.32), _104604_/A2 0.339 ns (at most 0.32)
           fail slew/shift/TT: 9 pins over; worst _104607_/A2 0.3218 ns (at most 0.32), _104604_/A2 0.3217 ns (at most 0.32)
           fail slew/shift/FF: 21 pins over; worst _104607_/A2 0.339 ns (at most 0.32), _104604_/A2 0.339 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1743 s
   PASS  clocks       16 of 16 items passed, 2770 s
   PASS  drc          3 of 3 items passed, 2136 s
   PASS  lvs          7 of 7 items passed, 964 s
   PASS  ir           2 of 2 items passed, 2895 s
   figures: ... synth_cells=73383 cell_area_um2=12535 wire_length_um=7.6051e+05 power_mw=130.89 setup_slack_ns=0.013028 hold_slack_ns=0.003174 ...
   SIGNOFF FAIL slc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Every failing pin is a load of ``place11814``, a BUFx10_ASAP7_75t_L that drives
89 AO21 inputs. The flow's final report finds no slew violation on its own
extraction, and the ECO's slew pass works at the limit with no margin, while
the global-route stage repairs 20% inside it. The miss is listed in
``signoff/pending``. A Vt swap of the driver (same footprint) or a split of its
loads, and a slew margin in the ECO, are the next work; neither was run in
this session. The project's layout checks all passed but the Liberty check
(*Netlist checks*, section Results), with insertion at 347.8 ps and skew at
60.9 ps at SS. IR drop is 2.49% on VDD and 2.30% on VSS, and power 130.9 mW at
TT on the workload.

.. list-table::
   :header-rows: 1

   * - figure
     - run H (release 1.0)
     - run J
   * - setup WNS at SS (sign-off)
     - +18.8 ps
     - +13.0 ps
   * - hold WNS at FF, both modes (sign-off)
     - +1.5 ps
     - +3.2 ps
   * - slew (sign-off)
     - 0 pins over, worst 0.3148 ns at SS
     - 9 pins over at TT, 21 at FF, worst 0.339 ns
   * - clock insertion and skew at SS (project check)
     - 341.3 ps, 63.7 ps
     - 347.8 ps, 60.9 ps
   * - hold buffers, SLVT (project check)
     - 6.97%, 6.99%
     - 7.63%, 6.53%
   * - cells in synthesis
     - 73,095
     - 73,383
   * - cell area (sign-off)
     - 12,346 um2
     - 12,535 um2
   * - IR drop VDD, VSS
     - 2.22%, 2.30%
     - 2.49%, 2.30%
   * - power at TT
     - 130.6 mW
     - 130.9 mW

What is thin or unchecked
-------------------------

* Run J is not signed off (slew above). It was not rebuilt from a clean
  checkout, and its synthesis to global placement databases in the build
  folder were rebuilt by a check target during its detailed route, so the
  sign-off's ``synth`` netlist is that rebuild, not compared with the first.
  The equivalence and RTL groups passed against it.
* Clock insertion is 2.2 ps inside its limit and hold at FF 3.2 ps.
* The Vt swap stage and the ECO steps changed in this run have run on run J
  only.
