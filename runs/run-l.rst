Run L: the arbiter's grant off the record registers, and padded clock leaves
============================================================================

Run K's global route ended at -68.2 ps at SS, and an STA session on its
database, with the global route run again, read -65.7 ps (TNS -4.5 ns) over
183 endpoints. Grouped by start and end, the misses were the record manager's
issue path and the mover's map row count, with the AXI W registers behind
them:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_records.f_valid``
     - ``s1_occ_q``, ``s1_class_q``, ``s1_value_q``, ``s1_slab_q``
     - 36
     - -65.7
   * - ``u_records.f_valid``
     - ``buf_slab``, ``buf_next``, ``buf_valid``
     - 57
     - -40.4
   * - ``job_slots``
     - ``u_mover.u_count.group_count_q``
     - 25
     - -55.3
   * - ``m_axi_wready``
     - ``m_axi_wstrb``, ``m_axi_wdata``
     - 31
     - -34.7

The record path ran 877 ps of logic from the engine's fetch flag through the
buffer test of the engine's slab and the grant into the enables of the s1
registers and the buffer tags, from a flop clocked at 422.6 ps into flops on
other lines. The leaves themselves spread: on run K's tree they came out 329.7 to 386.9 ps at SS (850 leaves),
because the clock stage padded each line to the latest flops of its region and
left the leaves inside a region as they were.

Changes
-------

* RTL (``9a6b958``): the s1 registers load every cycle, a miss takes its
  buffer entry in the cycle after issue from the s1 registers (the test at
  issue counts that entry as taken), and the map row count's limit is
  registered a cycle ahead. The ports behave the same cycle for cycle: a hash
  of the valid-qualified outputs in every cycle matched the RTL before in the
  twelve bench runs and in 18 more runs at other seeds. The sign-off command's
  function checks pass on it (lines 99.34%, branches 98.64%, mutants 28 of 30
  and 16 of 20, the same six survivors).
* Clock stage (``3bef748``): early leaves get BUFx2 pads in front of their
  input. A first version, rounding each leaf's pads with the line pads'
  20.2 ps, put 1,195 pads on run K's placement and brought the leaves to 354.8
  to 414.9 ps, and its correcting pass to 372.5 to 399.4 ps. A pad in front of a
  leaf takes more than in front of a repeater, so the committed version rounds
  down first and corrects with the delay that its first pass measured. On run
  K's placement the first version already took the clock stage from -97.1 to
  -76.0 ps (TNS -66.8 to -53.2 ns).
* Global-route stage (``3bef748``): after the hold repairs and the delay-cell
  step, a setup repair without new buffers, then delay cells in front of pins
  that still miss hold where setup has 50 ps to spare.

Flow
----

Run L lays ``9a6b958`` out from synthesis in an empty folder with the flow of
``3bef748``, eight threads a stage and twelve for the detailed route.

.. code-block:: text

   synth_cells 75512
   logic_cells 69073
   [INFO FLW-0033] tap padding pass 0: regions' latest flops 360.7 to 378.8 ps, target 378.8 ps, pad delay 21.4 ps
   [INFO FLW-0057] leaf padding: 320 pads, 12.9 ps each, leaves' latest flops 337.0 to 378.8 ps
   [INFO FLW-0057] leaf padding corrected on 708 leaves: leaves' latest flops 351.2 to 394.5 ps
   [INFO FLW-0054] 54 delay cells sized down
   [INFO RSZ-0094] Found 42 endpoints with setup violations.
   [INFO FLW-0056] hold pass 1 after the setup repair: 9 delay cells, setup 20.6 ps, hold 15.0 ps

The padded leaves still span 43 ps, but 741 of 791 leaves now lie between
360 and 390 ps (run K: 579 of 770 between 360 and 380, and 106 below 360).
The first pass's 12.9 ps is an average over chains of several pads, and a
single pad added by the second pass took more, so a few leaves overshoot to
394.5 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ns)
     - run K (ps)
   * - place
     - -4.0
     - -0.03
     - -5.7
   * - clock
     - -73.9
     - -34.24
     - -97.1
   * - global route, first pass
     - -112.3
     - -76.04
     - -203.5
   * - global route
     - +17.1
     - 0.00
     - -68.2

The global route has no overflow. The worst setup paths now run from
``free_data`` into ``u_rewriter.in_data_q`` through two HB4xp67 that hold at
FF needs (+17.1 ps). Hold at FF on the routed estimate is +1.5 ps, on
``bptr_high_hold`` to ``dst_bp_wdata_q`` in the mover. Hold buffers take
6.62% of the cell area (8,340 cells, against the limit of 10%), read by
``scripts/cell_shares.tcl`` on the global-route database.

Detailed route
--------------

The detailed route took 2 h 19 min at twelve threads and ended with no
violations after seven iterations (31,040, 4,142, 2,829, 60, 6, 6 and 0), and
``check_antennas`` found none. The flow's extraction of it reads:

.. code-block:: text

   stage route
   worst_slack_ps -3.3
   total_negative_slack_ps -3.3

   Startpoint: u_records.buf_slab[0][5]$_DFFE_PP_
   Endpoint: u_records.take_state[1]$_SDFFE_PP0P_
                                -3.3   slack (VIOLATED)
   Startpoint: u_mover.stage_wdata_q[8]$_DFF_P_
   Endpoint: u_mover.u_stage0_lo.u_ram
             0.5   slack (MET)

   FAIL: insertion 374.7 ps at u_mover.wfifo[1][236]$_DFFE_PP_/CLK, over 350.0 ps
   FAIL: skew 80.1 ps at SS, over 80.0 ps
   clock SS: insertion 374.7 ps, skew 80.1 ps over 14006 sinks

Setup misses by 3.3 ps on one endpoint, the record manager's buffer test into
the TAKE state, and hold at FF is met by 0.5 ps. The clock misses both of its
limits at SS (``scripts/clock_report.tcl`` on the route with its SPEF): the
leaf padding brought the leaves up to a target of 378.8 ps on estimated wires,
but on the extracted wires at SS (an STA session with the route's SPEF) the
746 padded leaves spread from 308.5 to 374.7 ps and the 45 unpadded ones from
314.6 to 351.8 ps. Most leaves read less than their estimate, as run J's did,
and a few padded ones read as much or more, so the padding that narrowed the
estimated spread did not narrow the extracted one. The final views therefore
cannot come from the route, and the ECO must take the clock in. Its leaf step takes the pads out of leaves
that overshoot the latest unpadded leaf, and its line step sizes up or takes
out the pads of the latest lines (``d428abd``). The ECO repair was started on
this route at the end of the session, and its result is not recorded here.

ECO repair
----------

The first ECO repair (``d428abd``) took 87 leaf pads out of leaves later than
356.8 ps (the latest unpadded leaf, 351.8 ps, and the 5 ps tolerance) and
sized up five line pads, but line 12, whose padded leaves stayed within the
tolerance, reached 356.1 ps and has no line pad, and lines 6, 16 and 17 ended
at 345 to 347 ps without pads. After its repairs it read +19.0 ps of setup and
+10.0 ps of hold on the ECO's estimate, with the clock still over 350 ps, so
it was not routed.

The second (``5b3a679``) also takes a pad out of every
padded leaf later than the insertion trim level of 345 ps. It took out 175 and
then 41 pads, sized up the pads of lines 1 and 9, and ended the clock step with
every line at or under 345 ps and a spread of 50.4 ps on the estimate. Its
hold step then stopped:

.. code-block:: text

   [INFO FLW-0058] leaf pad pass 1: 175 pads taken out of leaves later than 345.0 ps
   [INFO FLW-0058] leaf pad pass 2: 41 pads taken out of leaves later than 345.0 ps
   [INFO FLW-0051] line 9 reaches 345.9 ps: pad clock_pad_9_0_0 sized up to BUFx6f_ASAP7_75t_SL, line now 332.5 ps, spread 50.4 ps
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING EST-0165] Exception during parasitic update: GRT-0232.
   [ERROR EST-0104] inconsistent parasitics state

The incremental global route, which estimates the nets that the ECO changed,
found the congestion too high while the first delay cells went in, after 216
leaf inputs and their clock nets had changed.

The third (``0b7d6fd``) passes ``-allow_congestion`` to both calls of the
incremental global route; the flag is read at each call, and with it on the
start alone the stage stopped again with GRT-0232 at the route's end. A probe
on the routed database (a scratch session, not in the tree) showed that the
incremental route of a fresh session starts from an empty grid: after one
moved cell its congestion report read a demand of 94 against 7.4 million
tracks. Its overflow therefore lies among the changed nets themselves, the
216 clock nets among them, whose router layers begin at M4. The route writes
no congestion report in incremental mode, so the edges that overflowed were
not found; the detailed router of the ECO routes every net afresh within the
guides. The stage made the same clock changes as the second, put 84 delay
cells in for hold in the functional mode and 6 on shift paths, and ended:

.. code-block:: text

   [INFO FLW-0058] leaf pad pass 1: 175 pads taken out of leaves later than 345.0 ps
   [INFO FLW-0058] leaf pad pass 2: 41 pads taken out of leaves later than 345.0 ps
   [INFO FLW-0052] 2 clock pads sized up, 0 taken out
   [INFO FLW-0055] after the clock changes: setup -3.3 ps, hold -6.9 ps
   [INFO FLW-0047] func hold pass 2: 1 delay cells, hold 9.8 ps
   [INFO FLW-0047] shift hold pass 4: 1 delay cells, hold 9.8 ps
   [INFO FLW-0040] rerouting 405 nets: 96 cells new, moved or resized, 84 beside them
   worst_slack_ps 13.4

Setup reads +13.4 ps and hold +9.8 ps on the ECO's estimate (the route's SPEF
for unchanged nets, the incremental route for changed ones).

ECO route and its extraction
----------------------------

The ECO stage routed every signal net again within the guides of the third
repair (12 threads, 2 h 10 min; violations by iteration 30,745, 4,277, 2,701,
60, 2, 2, 0; no antenna violation). On its extraction the Vt swap stage read
-24.2 ps of setup and -10.9 ps of hold, made 285 swaps in its first pass, and
left the worst setup path as it was, since every cell on it was SLVT already:

.. code-block:: text

   [INFO FLW-0060] ECO route: setup -24.2 ps, hold -10.9 ps
   [INFO FLW-0061] Vt swap pass 1: 285 cells, setup -24.2 ps, hold -10.9 ps
   [INFO FLW-0062] 287 Vt swaps written

The final stage applied the swaps. The clock report on its extraction
(``make clock-report CHECK_CORNERS=SS``) read:

.. code-block:: text

   FAIL: insertion 368.0 ps at u_mover.snap_issued[5]$_SDFFE_PP0P_/CLK, over 350.0 ps
   clock SS: insertion 368.0 ps, skew 73.5 ps over 14006 sinks

The full reroute changed the clock nets too, so the leaves that the repair had
brought under 345 ps on its estimate came out later again. The latest sink
hangs on ``clock_region_12_leaf_631``, whose skew pad ``clock_skew_pad_955_0``
(BUFx2) takes 46.9 ps.

Scratch STA sessions on the final database (not in the tree) split the setup
figure. With both corners loaded, as every flow stage times, the 113 setup
misses under 0 ps were nearly all port inputs (``m_axi_wready`` into the W
registers, ``m_axi_awready`` into the mover's slot registers, ``free_data``
into the rewriter), launched at 365.5 ps, the latency that the port budgets'
reference register takes in that session. With SS alone, as the sign-off
command times, the same reference register is at 330.7 ps, the worst setup
slack of the block is +10.5 ps, and no endpoint misses. Hold at FF alone is
-8.0 ps on 12 endpoints, 11 of them scan inputs of the mover and the
rewriter and one functional (``u_seq.source[7]`` to ``start_src[7]``, -2.8
ps).

The sign-off command was started on this final database (with its hand-off
views) and passed lock, rebuilt, size, structure, design, equiv, bench,
coverage, crossings, placement, lvs, grid, gatesim and power in its first 26
minutes. It was then stopped, with its timing, drc, ir, clocks and electrical
groups still running, to give its memory to the trim round's route below, so
it has no verdict and no row in ``runs/signoff.csv``.

Trim round
----------

A second full ECO route would move the clock again, so the trim round
(``dcf0bf5``) repairs the ECO route on its own extraction, with the Vt swaps
applied, and routes only the nets that it changes. It leaves delay cells and
setup alone, because two loaded corners read the port inputs about 35 ps
worse than SS alone. On run L it took 50 leaf pads out (38, 10 and 2 in its
three passes) and the pads of two lines, put 295 delay cells in front of the
endpoints with less than 10 ps of hold, and left 975 nets to route:

.. code-block:: text

   [INFO FLW-0041] routed: setup -24.2 ps, hold -10.9 ps
   [INFO FLW-0058] leaf pad pass 1: 38 pads taken out of leaves later than 345.0 ps
   [INFO FLW-0052] 0 clock pads sized up, 2 taken out
   [INFO FLW-0055] after the clock changes: setup -5.9 ps, hold -10.9 ps
   [INFO FLW-0047] func hold pass 1: 288 delay cells, hold 1.5 ps
   [INFO FLW-0047] func hold pass 2: 7 delay cells, hold 1.5 ps
   [INFO FLW-0040] rerouting 975 nets: 298 cells new, moved or resized, 323 beside them

Its route from the kept wires (``flow/slc/eco_trim.tcl``, 12 threads) found
3,315 violations in its first iteration (33 min), against 30,745 in the full
ECO route's, and did not stop with DRT-1231 there.
Its second iteration ended with 1,035 violations (34 min). In the third, 1 h 40
min in, the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_seq.class_size\[3\]\[0\]$_SDFFCE_PN0P_/SI does not have access point
   [ERROR DRT-1231] Pin u_mover.wfifo\[3\]\[70\]$_DFFE_PP_/SE does not have access point
   [ERROR FLW-0065] ECO trim route, attempt 1: no pin named in: DRT-1231

The stop's message carries the code alone, so the stage found no pin to free
and ended after its first attempt. Both pins are scan pins of flops whose nets
kept their wires, a scan-chain net and the leaf net ``scan_en_leaf_net_143``,
as in run G. The stage now keeps the router's lines with ``tee`` and reads the
pins from them; a scratch session found both pins by those names in the trim
repair's database, and a test of ``tee`` on a thrown DRT-1231 kept the line.
The flop of the SI pin lies 5.2 um from the nearest new cell of the trim
round, but the flop of the SE pin lies 80.4 um from any (a scratch session on
the trim repair's database), so a wider rule for the neighbours whose nets
lose their wires would not have freed that net: the router ripped up the kept
scan-enable net far from any change. The route has not been run again: an
attempt takes about 1 h 40 min to reach that point, and each retry starts the
route from the beginning. Run L has
therefore no trim-round route, final views or sign-off yet.

Rebuild from an empty build folder
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``a36805f``,
with an empty build folder, rebuilt run L from synthesis. Until ``a36805f``
the ECO route read ``eco.guide``, a name that the ECO repair no longer wrote
after ``dcf0bf5``, so that from an empty folder the target stopped in the ECO
route with GRT-0233; ``a36805f`` reads ``eco_repair.guide`` and takes the
final views from the ECO route with its Vt swaps (``FINAL_FROM=eco``).

Each stage gave run L's figures: placement -4.0 ps, clock -73.9 ps, global
route +17.1 ps with no overflow, a detailed route with no violations, -3.3 ps
of setup and +0.5 ps of hold on its extraction, and an ECO repair that took
216 leaf pads out, put in 90 delay cells and left 405 nets to route, with
+13.4 ps of setup and +9.8 ps of hold on its estimate. The ECO route then
read ``eco_repair.guide``, computed pin access and began to process the
guides:

.. code-block:: text

   [INFO FLW-0040] rerouting 405 nets: 96 cells new, moved or resized, 84 beside them
   [INFO FLW-0045] guides of 0 unchanged nets restored after the incremental global route
   [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.
   [INFO DRT-0149] Reading tech and libs.
   ...
   [INFO DRT-0165] Start pin access.
   [INFO DRT-0166] Complete pin access.
   ...
   [INFO DRT-0169] Post process guides.

Stage times at eight threads and twelve for the detailed route: synthesis 4
min, floorplan and grid 6 min, global placement 34 min, placement 10 min,
clock 35 min, global route 54 min, detailed route 2 h 41 min (violations by
iteration 31,040, 4,142, 2,829, 60, 6, 6, 0; run L's took 2 h 19 min), route
extraction 5 min and ECO repair 9 min: 5 h 18 min to the ECO route. The first
session ended there, before the ECO route's first iteration.

In a second session, with the same build folder in a new checkout of
``f417771`` (the flow files as at ``a36805f``), ``make signoff
SIGNOFF_FLAGS=--record -o build/slc/eco_repair.odb`` resumed at the ECO route.
That ``make`` was stopped once the ECO route was under way and its route left
to end, so that the hand-off views could be copied into ``handoff/`` before
the sign-off command compared them: ``make handoff`` and then ``make signoff
SIGNOFF_FLAGS=--record``, both with the same ``-o``, built the rest. The ECO
route took 1 h 52 min at twelve threads and ended with 0 violations
(30,745, 4,277, 2,701, 60, 2, 2, 0 by iteration) and no antenna violation. The
Vt swap stage read setup -24.2 ps and hold -10.9 ps with both corners loaded,
as in run L, and wrote the same 287 swaps; the final views took 4 min, the
GDS and the hand-off views 13 min, and the sign-off command 55 min:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1188 s
           fail slew/func/FF: 30 pins over; worst _093701_/B 0.3305 ns (at most 0.32), _093702_/A1 0.3304 ns (at most 0.32)
           fail slew/shift/FF: 30 pins over; worst _093701_/B 0.3305 ns (at most 0.32), _093702_/A1 0.3304 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 1192 s
           fail hold/func/FF: -0.008012 ns (at least 0), u_mover.slot_burst_end[1][4]$_DFFE_PP_/QN to cand_stage[0]$_SDFFCE_PP0P_/SI; 12 of 30094 endpoints miss, by 0.051 ns in all
           fail hold/shift/FF: -0.008012 ns (at least 0), u_mover.slot_burst_end[1][4]$_DFFE_PP_/QN to cand_stage[0]$_SDFFCE_PP0P_/SI; 12 of 30109 endpoints miss, by 0.051 ns in all
   PASS  clocks       16 of 16 items passed, 1936 s
   PASS  drc          3 of 3 items passed, 1136 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  ir           2 of 2 items passed, 2651 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   figures: ... synth_cells=75512 cell_area_um2=12817 wire_length_um=7.7531e+05 power_mw=131.26 setup_slack_ns=0.01054 hold_slack_ns=-0.008012 ...
   SIGNOFF FAIL slc (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, levels, faults, record

The electrical group is marked open because ``signoff/pending`` lists slew
(that row then gave run J's figures, and now gives these). Setup at SS is met
by +10.5 ps, as the one-corner STA sessions of the first build of run L read,
and hold at FF misses by 8.0 ps on the same 12 endpoints: 11 scan inputs of
flops, six of them fed from the mover's ``slot_burst_end`` and
``slot_second_len`` registers, and ``start_src[7]`` at -2.8 ps. Hold is +7.1 ps at TT and +24.8 ps at SS. The
30 slew pins are all loads of ``net16415``, driven by ``place16415``
(BUFx16f_ASAP7_75t_SL, 101 loads); none is over at SS or TT.

The ``make -k layout-checks`` inside ``make signoff`` does not inherit ``-o``,
and in the new checkout every source file was newer than the build folder, so
it began to rebuild the flow: it wrote ``synth.v``, ``floorplan.odb`` and
``pdn.odb`` again (the same sizes as before; synthesis had given the same
netlist in every rebuild) and was stopped in global placement, after the
sign-off command had ended. ``make -k layout-checks`` then ran on its own with
``-o`` on the final database, SPEF, netlists and GDS:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report``
     - fail: insertion 368.0 ps at SS (``u_mover.snap_issued[5]``), 312.9 ps
       at TT and 289.4 ps at FF; skew 73.5, 65.8 and 65.2 ps over 14,006 sinks
   * - ``cell-shares``
     - pass: hold buffers 6.66% of cell area, SLVT 7.93% of 88,298 cells,
       utilization 56.02%
   * - ``port-latency``
     - 1,648 AXI port registers, none missing: 280.2 to 318.2 ps at SS (mean
       298.8 ps), mean 249.4 ps at TT and 226.6 ps at FF
   * - ``clock-edge-hold``
     - fail: hold -8.0 ps with a 10 ps and with a 60 ps ``clk`` edge at FF in
       function (setup 175.9 and 175.4 ps)
   * - ``liberty-check``
     - fail, listed in ``signoff/pending``: 1,005 of 1,766 figures over 5 ps at
       SS, 1,004 at TT and at FF
   * - ``four-state``
     - pass on ``synth.v`` and ``final.v``
   * - ``scan-shift``
     - pass on all 16 chains of the final netlist, at most 933 flops a chain,
       14,056 scan flops and 12 synchronizer flops in no chain
   * - ``reset-paths``
     - pass on ``final.odb``: each reset reaches only the first stage of the
       other domain's reset synchronizer

The hand-off views in ``handoff/`` are this build's, and ``runs/signoff.csv``
holds the figures that ``--record`` wrote. From an empty build folder, ``make
signoff`` took about 8 h 26 min to the end of the sign-off command on this
machine, in two sessions.
