Run H to sign-off
=================

Run G after its ECO missed setup by 32.8 ps on the AXI write-address
registers, hold by 2.5 ps at FF, the slew limit on 72 pins, and the clock
insertion limit by 1.0 ps (*Sign-off of run G*). Run H is the whole flow again
from synthesis, with one RTL change and three flow changes, each aimed at one
of those misses:

* RTL (``2124ee5``): each staging slot now holds its next write burst's AWLEN,
  beat count, first staged beat and offset, so the AW registers take them
  through the writer's mux alone. Before, one cycle chose the writer, read its
  offset, split the burst at the 4 KB line and subtracted, 27 SLVT cells deep.
* Global route (``fdfd2a2``): ``repair_design`` works 20% inside the slew and
  load limits, since extracted slews came out up to 7% over the global-route
  estimate on run G.
* ECO repair (``fdfd2a2`` to ``8a04db3``): delay cells straight in front of the
  failing pins in place of ``repair_timing -hold``, a pass that sizes up or
  buffers the driver of every pin over its slew limit, and removal of clock pads
  from tap lines that come out later than 345 ps at SS on the extracted wires.

The flow ran synthesis to global route at eight threads, the detailed route and
the ECO route at twelve, with nothing else heavy on the machine. ``make
signoff SIGNOFF_FLAGS=--record`` then ran the sign-off command and the
project's own checks on commit ``8a04db3``, and the command alone ran again on
commit ``1a7853f`` once the pending list was emptied. The flow files did not
change between the two commits, only the pending list, the documents and the
testbench.

Flow
----

.. code-block:: text

   synth_cells 73095
   logic_cells 66887
   [INFO FLW-0033] tap padding pass 0: regions' latest flops 358.8 to 375.5 ps, target 374.8 ps, pad delay 21.3 ps
   [INFO RSZ-0034] Found 132 slew violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:18:15, elapsed time = 00:56:47, memory = 31176.55 (MB), peak = 36869.07 (MB)
   [INFO FLW-0041] routed: setup 21.2 ps, hold -11.4 ps
   [INFO FLW-0051] line 9 reaches 353.0 ps: pad clock_pad_9_0_0 of 32.0 ps taken out
   [INFO FLW-0050] slew pass 1: 0 drivers sized up or buffered, 0 pins over
   [INFO FLW-0047] func hold pass 2: 34 delay cells, hold 10.0 ps
   [INFO FLW-0047] shift hold pass 4: 2 delay cells, hold 7.2 ps
   [INFO DRT-0267] cpu time = 09:44:26, elapsed time = 00:53:48, memory = 30089.21 (MB), peak = 37628.22 (MB)

The RTL change costs 1,971 cells in synthesis (73,095 against 71,124), most of
them the per-slot burst set-up logic, and the core grows with it from 76,979 to
77,433 um2 at the same 53% utilization. Global route came out at +7.9 ps with
no overflow (run G: -50.1 ps), and the extracted route at +21.2 ps. The ECO
route converged to no violations in eight iterations and no antenna
violations.

Line 9 of the clock tree, which has one BUFx2 pad, reached 353.0 ps at SS on
the extracted route; the ECO took that pad out. Before this step was written,
the same route without it went through the ECO repair once, and that database
was discarded before its route.

Sign-off
--------

The first sign-off run, on ``8a04db3``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 929 s
           fail pending/*: nothing fails under the pending row slc:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 932 s
           fail pending/*: nothing fails under the pending row slc:slack: remove the row
   SIGNOFF FAIL slc (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed, and the only failed items were the stale pending
rows. The project's own checks, run by the same target:

.. code-block:: text

   clock SS: insertion 341.3 ps, skew 63.7 ps over 13575 sinks
   clock TT: insertion 288.9 ps, skew 57.5 ps over 13575 sinks
   clock FF: insertion 267.2 ps, skew 56.2 ps over 13575 sinks
   cells 85045: hold buffers 6.82% of cell area, SLVT 6.99% of cells, utilization 55.42%
   AXI port registers at SS: 1633, 0 ports without a register
   FOUR-STATE PASS
   SCAN-CHAINS PASS 16 chains
   SCAN-SHIFT PASS

With the pending list emptied, the second run, on ``1a7853f`` (``signoff run
signoff/slc.toml -D build=build/slc --record`` on the same build, 40 minutes),
passed every group, the bench, coverage, mutants and gate simulations of the
new bench included:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  electrical   13 of 13 items passed, 959 s
   PASS  slack        42 of 42 items passed, 961 s
   PASS  clocks       16 of 16 items passed, 1590 s
   PASS  routing      6 of 6 items passed, 2430 s
   SIGNOFF PASS slc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs wrote the same figures (``runs/signoff.csv``):

.. code-block:: text

   setup/func/SS | 0.018751 ns (at least 0), u_records.m_far_pick_q$_DFF_P_/QN to u_records.bank_wdata_q[0][33]$_DFFE_PP_/D
   hold/func/FF | 0.001511 ns (at least 0), u_mover.dst_bp_q[10]$_DFFE_PP_/QN to u_mover.bptr_low_q[10]$_DFFE_PP_/D
   hold/shift/FF | 0.001511 ns (at least 0), u_mover.dst_bp_q[10]$_DFFE_PP_/QN to u_mover.bptr_low_q[10]$_DFFE_PP_/D
   slew/func/SS | 0 pins over; worst _117762_/A2 0.3148 ns (at most 0.32)
   slew/func/TT | 56.143 ps (at most 60), u_rewriter.entry_src_slab[191]$_DFF_P_/CLK; 0 of 13636 pins over
   port_skew/func/SS/clk | 0.024307 ns (at most 0.05), u_mover.slot_write_start[5][4]$_SDFFCE_PN0P_/CLK at 0.26, mean 0.2843; 0 of 1428 port registers over
   drop/VDD | 2.2189 % (at most 3), 15.5 mV at clock_region_2_6_7 (154.71, 45.09)
   drop/VSS | 2.3001 % (at most 3), 16.1 mV at clock_region_2_6_7 (154.71, 44.82)
   total | 130.6 mW on the run test=workload, mode func, corner TT

Rebuilt from a clean checkout
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran on a fresh clone of
``bcc9c22`` with an empty build folder. That commit pins the thread counts in
make (eight for every stage, twelve for both detailed routes), as run H had
been run by hand; its flow files are otherwise those of ``8a04db3``. Each
saved database of the rebuild, from ``place.odb`` through ``route.odb``,
``eco_repair.odb`` and ``eco.odb``, and the final netlist, have the same MD5
sum as in run H's first build, so run H's flow figures stand for the rebuild.
The route's SPEF differs only in its date line and the GDS only in its time
stamps (KLayout's layout comparison of the two GDS files finds no difference).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 960 s
   PASS  clocks       16 of 16 items passed, 1656 s
   PASS  routing      6 of 6 items passed, 2430 s
   SIGNOFF PASS slc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group had no locked copy of the limits to compare against beside the
fresh clone, so the command marked it not applicable there. It passed in CI on the same commit, where that copy
is present. The command wrote the same ``runs/signoff.csv`` as the passing run
above, and the project's own checks wrote the same reports (clock, cell
shares, port latency) and passed again. The whole target took 4 h 03 min on
this machine: synthesis to the global route 45 min, the detailed route
68 min, the ECO stages 71 min, the final views and hand-off 7 min, the
sign-off command 41 min and the project's checks 11 min.

Against run G
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run G after the ECO
     - run H after the ECO
   * - setup WNS at SS
     - -32.8 ps, 5 endpoints
     - +18.8 ps
   * - hold WNS at FF, both modes
     - -2.5 ps
     - +1.5 ps
   * - slew at SS
     - 72 pins over, worst 0.4155 ns
     - 0 pins over, worst 0.3148 ns
   * - clock insertion at SS (project check)
     - 351.0 ps
     - 341.3 ps
   * - clock skew at SS (project check)
     - 65.3 ps
     - 63.7 ps
   * - hold buffers, SLVT (project check)
     - 7.34%, 7.14%
     - 6.82%, 6.99%
   * - cells in synthesis
     - 71,124
     - 73,095
   * - cell area (sign-off)
     - 12,116 um2
     - 12,346 um2
   * - die
     - 79,445 um2
     - 79,906 um2
   * - power at TT
     - 130.1 mW
     - 130.6 mW

What is thin or unchecked
-------------------------

* Hold at FF is met by 1.5 ps only. The ECO aimed at 10 ps, and the reroute of
  the changed nets took most of that back. Flat timing at the chip level reads
  hold inside a block a few ps worse than the block alone, so the integrator
  should time this block flat before relying on it.
* The worst slew at SS is 0.3148 ns against 0.32 ns.
* All SRAM timing rests on typical-only fakeram views, derated by 10%, so every
  slack is an estimate.
* The bench with its per-run watchdogs (``888ebac``) is newer than the first
  sign-off run, whose gate simulations ran the bench of ``8a04db3``. The second
  run, on ``1a7853f``, ran the new bench on both netlists.
