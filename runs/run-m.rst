Run M: the clock tree on M6 and M7
==================================

Run L's clock missed the insertion limit at SS on every routed database: 374.7 ps on its detailed route and
368.0 ps on its ECO route, against 350 ps. Its tree read 378.8 ps at SS on the placement estimate before any
padding, and the clock stage padded the lines and leaves up to that figure, so that no leaf could come out
inside the limit. The ECO then routed every net again to take pads out, which moved the clock and hold once
more (hold at FF -8.0 ps on 12 endpoints at sign-off) and rerouted the net whose loads sign-off read over the
slew limit at FF.

Run M lays out the same RTL (``9a6b958``) with a faster tree, padded to a ceiling inside the limit, so that
the detailed route itself can give the final views with Vt swaps alone and no ECO route.

Cause
-----

Most of the tree's delay lies in its lines: each of the 18 lines runs about 470 um from the pin buffer
through six INVx11 repeaters, and each repeater drives about 80 um of wire whose resistance takes most of the
stage's delay (*Clock tap lines*). The global router placed those nets on M4 to M7, mostly M4 and M5
(20.3 and 19.3 ohm/um in the platform's layer table). M6 and M7 have 11.9 and 12.5 ohm/um, and M7 carried 0.15%
of its capacity in the probe's global route with clock nets on M5 to M7. The router's layer range for clock nets applies to non-leaf clock nets only (those
that drive no register clock pin), so leaf nets stay on the signal layers.

A probe on run L's placement (``build/slc/place.odb`` at ``f7b924c``; a scratch session that built the tree
of ``flow/slc/clock.tcl`` up to its padding, ran the global route with the clock layers given, and timed at
SS; not in the tree) read the latest flop clock arrival:

.. list-table::
   :header-rows: 1

   * - non-leaf clock nets on
     - global-route estimate (ps)
     - global route
   * - M4 to M7 (run L)
     - 416.0
     - no extra iterations
   * - M5 to M7
     - 392.6
     - 54 s, no overflow
   * - M6 and M7
     - 357.1
     - 18 min 27 s in rounds of 30 extra iterations; the router took the double-spacing rule off 7 of 989
       clock nets (GRT-0273) and ended with no overflow

The placement estimate of the same tree reads 378.8 ps with clock wires on M5 and 334.2 ps on M6.

Changes (``c1ab7e1``)
---------------------

* Non-leaf clock nets route on M6 and M7 (``clock_min_layer``), and clock wires are estimated on M6
  (``clock_estimate_layer``).
* The tap and leaf padding stop at a ceiling of 335 ps at SS on the estimate, 15 ps inside the limit
  (``clock_pad_ceiling``), where run L padded to its latest region.
* The global route's rounds of extra iterations go from 100 to 30.
* The Vt swap stage runs on the detailed route as well (``make route-swap``, ``FINAL_FROM=route``), and it
  slows cells on hold paths one Vt, launching registers included, where setup keeps 20 ps at their outputs.
* ``make signoff`` keeps the views it has built when it runs the layout checks in a make of their own.

Flow
----

Synthesis, floorplan, power grid and placement were built in an empty build folder at ``f7b924c`` (the flow
of run L), eight threads a stage, and gave run L's figures (75,512 synthesized cells, placement -4.0 ps,
TNS -0.03 ns). The settings above are read from the clock stage on: before the tree is built no non-leaf
clock net exists and the clock is ideal, so the stages before it are run L's. The clock stage and the
stages after it ran at ``c1ab7e1``.

.. code-block:: text

   [INFO FLW-0034] tap padding: regions' latest flops 272.7 to 337.1 ps before padding, target 335.0 ps
   [INFO FLW-0033] tap padding pass 0: regions' latest flops 316.8 to 338.3 ps, target 335.0 ps, pad delay 24.1 ps
   [INFO FLW-0057] leaf padding: 141 pads, 14.3 ps each, leaves' latest flops 306.0 to 338.3 ps
   [INFO FLW-0057] leaf padding corrected on 592 leaves: leaves' latest flops 315.5 to 349.2 ps

The correcting pass still overshoots the target by up to 14 ps on the estimate, as on run L (a single pad
in front of a leaf takes more than the average of the first pass).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ns)
     - run L (ps)
   * - place
     - -4.0
     - -0.03
     - -4.0
   * - clock
     - -68.4
     - -26.11
     - -73.9
   * - global route, first pass
     - -344.3
     - -77.72
     - -112.3
   * - global route
     - +3.5
     - 0.00
     - +17.1

The global route took 11 min 22 s, took the double-spacing rule off two region nets
(``clock_region_3_6_10_net``, ``clock_region_6_6_18_net``) and ended with no overflow. Its first pass read
-344.3 ps on one weak driver, an AO21x1 with a 733 ps slew into five loads in the mover's W FIFO
(``_098340_``), which the stage's electrical repair mends before its setup repair. The worst path at the
stage's end is ``m_axi_awready`` into ``u_mover.meta_flight[8]`` (+3.5 ps), launched at 334.8 ps, the
latency that the port budgets' reference register takes with both corners loaded; the worst path between
registers has +19.8 ps. Hold at FF is +15.0 ps on the routed estimate (run L: +1.5 ps), and hold buffers
take 6.31% of the cell area (``scripts/cell_shares.tcl`` on the global-route database; run L: 6.62%).

Detailed route
--------------

The detailed route took 1 h 16 min at twelve threads and ended with no violations after seven iterations
(30,579, 4,302, 2,832, 63, 14, 14 and 0), and ``check_antennas`` found none. The flow's extraction of it
(``route.spef``), read one corner a session as the sign-off command reads its own, gives:

.. list-table::
   :header-rows: 1

   * - figure
     - run M route
     - run L route
   * - clock insertion at SS, TT, FF (ps)
     - 328.0, 268.9, 244.0
     - 374.7 at SS
   * - clock skew at SS, TT, FF (ps)
     - 56.1, 43.9, 40.5
     - 80.1 at SS
   * - setup at SS, functional mode (ps)
     - -24.3 (46 endpoints)
     - -3.3
   * - hold at FF, functional mode (ps)
     - +1.2
     - +0.5

Clock figures are ``scripts/clock_report.tcl`` on ``route.odb`` with ``route.spef``, one corner a session,
over 14,006 sinks. The setup misses at SS are 45 paths from ``free_valid`` into the rewriter's input
registers and one from ``u_mover.bptr_high_valid_q`` into ``m_axi_wdata[16]`` (-0.8 ps). The worst runs from
the port through the HB3xp67 that its zero minimum budget needs and a BUFx24 of 127 loads, whose far load
takes 177.3 ps, into ``u_rewriter.in_valid_q``, clocked at 241.4 ps against the reference register's
302.0 ps. With both corners loaded, as the flow's stages time, the same route reads -23.5 ps of setup and
-7.4 ps of hold, on port paths.

The route has one net over the slew limit at both corners: ``net16415``, driven by ``place16415``
(BUFx10_ASAP7_75t_L, a placement buffer) into 101 loads, 59.2 fF at SS and 87.2 fF at FF (pin capacitance
45.2 and 73.2 fF, wire 13.9 fF over 80 um of M2 and M3). Its loads read up to 370.9 ps at SS and 388.2 ps at
FF against 320 ps, the same loads (``_093701_`` to ``_093805_``) that sign-off read over the limit at FF on
run L. The global-route stage's report had it inside the limit on its estimate.

Vt swaps and final views
------------------------

The swap stage (``make route-swap``, ``9e3485c``) read the route's extraction with both corners loaded, as the
flow's stages do, and wrote 130 swaps:

.. code-block:: text

   [INFO FLW-0060] route: setup -23.5 ps, hold -7.4 ps
   [INFO FLW-0061] Vt swap pass 1: 100 cells, setup 14.8 ps, hold -7.4 ps
   [INFO FLW-0067] func hold swap pass 1: 29 cells, setup 14.8 ps, hold 1.7 ps
   [INFO FLW-0067] shift hold swap pass 1: 0 cells, setup 14.8 ps, hold 1.7 ps
   [INFO FLW-0064] slew swap pass 1: 1 drivers, 107 pins within 5% of the limit
   [INFO FLW-0062] 130 Vt swaps written

Its first attempt stopped in the hold swaps with a vector range error in ``getProperty``, because it read path
objects after a swap had left them stale; the stage now reads the paths first. The final stage then stopped
with FLW-0063 on ``u_rewriter.entry_barrier[0][6]``, because the list named registers by the timer's name and was
read as a Tcl list, which dropped the escapes of the database's name; both are mended in ``9e3485c``, and the
swaps above are that version's. The slew swap took ``place16415`` from LVT to SLVT, which moved its worst load
from 370.9 to 360.9 ps at SS.

``make final gds handoff FINAL_FROM=route`` applied the swaps to the route and wrote the final views (4 min) and
the GDS and hand-off views (13 min); the committed hand-off views were copied from the build folder before the
sign-off command.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record FINAL_FROM=route``, with ``-o`` on the stages built before, ran the
sign-off command on the final views (55 min) and then the layout checks, whose own make kept the views:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1349 s
           fail slew/func/SS: 66 pins over; worst _093703_/B 0.3609 ns (at most 0.32), _093702_/A1 0.3608 ns (at most 0.32)
           fail slew/func/TT: 77 pins over; worst _093703_/B 0.365 ns (at most 0.32), _093702_/A1 0.3649 ns (at most 0.32)
           fail slew/func/FF: 132 pins over; worst _093703_/B 0.3851 ns (at most 0.32), _093702_/A1 0.3849 ns (at most 0.32)
           (the same in the shift mode)
   PASS  slack        42 of 42 items passed, 1353 s
   PASS  clocks       16 of 16 items passed, 2268 s
   PASS  ir           2 of 2 items passed, 2616 s
   PASS  drc, lvs, rebuilt (8 of 8), equiv, rtl, gatesim, bench, coverage, mutants and the rest
   figures: ... cell_area_um2=12773 wire_length_um=7.7937e+05 power_mw=131 period_ns=1 setup_slack_ns=0.014046 hold_slack_ns=0.00117 ...
   SIGNOFF OPEN slc (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +14.0 (``free_valid`` into ``u_rewriter.in_valid_q``)
     - +33.4
   * - func
     - TT
     - +88.2
     - +16.0
   * - func
     - FF
     - +119.3
     - +1.2 (``u_mover.rbuf[1][15]`` into the SI pin of ``u_records.gt_wdata_q[10]``)
   * - shift
     - SS, TT, FF
     - +626.0, +704.5, +743.4
     - +15.6, +9.7, +1.2

Setup and hold are met in both modes at every corner, and the clock group passes (clock-pin slew 38.0 ps at TT
against 60 ps, port register skew at most 17.6 ps). IR drop is 2.40% on VDD and 2.28% on VSS. The slew misses
are the loads of the two placement buffers' nets, ``net16415`` (``place16415``, 101 loads) and ``net13712``
(``place13712``, BUFx24_ASAP7_75t_SL, 127 loads, at FF only): the sign-off command's figures equal the flow
extraction's read one corner a session (360.9 ps at SS, 385.1 ps at FF). ``signoff/pending`` lists slew, so the
electrical group is open and the verdict is SIGNOFF OPEN, which is not signed off.

The project's layout checks on the same final database (``make signoff`` ran them after the sign-off command,
and its own make kept the views): ``clock-report`` passes (328.0, 268.9 and 244.0 ps of insertion at SS, TT
and FF, skew 56.1, 43.9 and 40.5 ps), ``cell-shares`` passes (hold buffers 6.31% of the cell area, SLVT 7.96%
of 87,750 cells), ``clock-edge-hold`` passes (+1.2 ps with a 10 ps and +1.1 ps with a 60 ps ``clk`` edge at
FF), ``four-state``, ``scan-shift`` (16 chains, at most 933 flops) and ``reset-paths`` pass, and
``liberty-check`` fails on 1,005 of 1,766 figures at SS, as listed in ``signoff/pending``. The AXI port
registers see 259.5 to 289.6 ps at SS (mean 273.3 ps). The stages' own times add up to about three and a half
hours from synthesis to the end of the sign-off command (synthesis to placement 18 min, clock 11 min, global
route 31 min, detailed route 1 h 16 min, extraction 2 min, Vt swaps 8 min, final views 4 min, GDS and hand-off
views 12 min, sign-off command 55 min), and the layout checks took 15 min after it.

Slew round
----------

The two nets over the limit are placement buffers' nets whose far loads lie 80 um or more from the driver on
M2 and M3, where a larger or faster driver does not bring the far loads' slew under the limit. The ECO's slew
step now splits the loads of such a net by place under buffers of their own (``890c8d3``), and runs alone as
the slew round on the route with its Vt swaps. Its repair ran on run M's route, at four threads beside the
sign-off command rather than the flow's eight:

.. code-block:: text

   [INFO FLW-0041] routed: setup 14.8 ps, hold 1.7 ps
   [INFO FLW-0049] place16415 (BUFx10_ASAP7_75t_SL): 101 loads of net16415 split under 4 buffers
   [INFO FLW-0049] place13712 (BUFx24_ASAP7_75t_SL): 127 loads of net13712 split under 4 buffers
   [INFO FLW-0049] hold17754 (HB4xp67_ASAP7_75t_R) has no larger size and drives eco_slew_slew_9
   [INFO FLW-0050] slew pass 1: 4 drivers sized up or buffered, 4 pins over
   [INFO FLW-0040] rerouting 43 nets: 10 cells new, moved or resized, 10 beside them

The four pins left over the repair's design limit (288 ps, 10% inside) are two output ports and their
drivers, which the step leaves as they are. Its estimate with both corners loaded reads +15.5 ps of setup. Its
route from the kept wires (``make eco-slew``) was started after the sign-off command, beside the layout checks
and a CI run, and stopped at the end of the session in its first iteration (30% of it done after about 20
minutes, with 420 violations so far), so the round has no route, extraction, Vt swaps, final views or sign-off
yet.

Not run
-------

* The slew round's route (stopped in its first iteration), and everything after it.
* A rebuild of run M from an empty build folder in one ``make signoff``: the stages ran one by one with ``make``
  and ``-o`` on the stages before, and the swap stage and the final stage were run again after the two faults
  above were mended.
* A mend of the cause before the route: the global-route stage's repair passed both nets on its estimate, and a
  split of nets of many loads there has not been tried.
