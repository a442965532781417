Clock tree trials on trial 1
============================

The first run of ``flow/slc/clock.tcl`` on trial 1's placement used the stock
tree builder with a BUFx12 root, LVT buffers and clusters of 20 flops. It was
stopped during setup repair, because the tree itself was far from the
specification's 350 ps insertion limit:

.. code-block:: text

   165.2  165.2 ^ clk (in)
    69.7  235.0 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
    ...
    49.7  578.9 ^ clkbuf_leaf_291_clk_regs/Y (BUFx12_ASAP7_75t_L)
   903.36 network latency u_records.u_bank3.u_ram/clk

Two causes were read from the paths. The builder places its root at the middle
of the sinks, so the port's own BUFx4 driver carried the clock about 285 um
from the south-west pin (165 ps). Below the root the tree had eight levels of
about 40 ps each. The SRAM latency of 903 ps came from the first hook-up, which
hung all four record banks on one buffer up to 152 um away.

We then built the tree eight ways from the same placement, each without timing
repair, and measured every flop with ``scripts/clock_report.tcl`` on estimated
parasitics. Insertion is the latest late arrival at SS with the 5% derate, and
skew is the spread of late arrivals over all 13,510 flops (SRAM clock pins were
off the tree in these trials).

.. list-table::
   :header-rows: 1

   * - trial
     - change from the first run
     - insertion SS (ps)
     - skew SS / FF (ps)
     - WNS / hold WNS (ps)
   * - D
     - none, with ``repair_clock_nets`` buffering the pin wire
     - 549
     - 103 / 87
     - -201 / -77
   * - A
     - BUFx24 at the pin, BUFx16f and BUFx12f tree, clusters of 30
     - 539
     - 105 (FF not measured)
     - -222 / -96
   * - B
     - as A, SLVT buffers
     - 483
     - 96 / 103
     - -186 / -93
   * - C
     - as A, clusters of 40 within 90 um
     - 555
     - 134 (FF not measured)
     - -219 / -105
   * - E
     - as B, clusters of 60 within 80 um
     - 464
     - 88 / 90
     - -186 / -90
   * - F
     - as B, clusters of 40 within 60 um, two clustering levels
     - 463
     - 70 / 75
     - -181 / -75
   * - G
     - as B, clusters of 80 within 100 um
     - 493
     - 108 / 105
     - -241 / -80
   * - H
     - as B, two static layers
     - 520
     - 128 (FF not measured)
     - -197 / -114

The root buffer at the pin and SLVT buffers gave most of the gain (549 to
483 ps). F was taken into the flow because it was the only trial within the
80 ps skew limit at both corners. Its insertion still misses 350 ps by about
110 ps. The path to the latest flop in F is the pin buffer (33 ps), two wire
repeaters to the middle of the core (103 ps), the tree's root and seven
branching levels of 25 to 35 ps each, and the leaf (38 ps). The stock builder
branches two ways at every level, so its depth follows the number of clusters
and not the distance. A placed trunk with a shallow local tree under each tap,
as the plan describes, is the next attempt.

The worst setup path in every trial ends at the enable of a pending-move entry's
clock gate (``u_rewriter.g_entry[10].u_gate.u_icg/ENA``). Its logic from
``u_mover.slot_state`` takes about 920 ps, and the gate is clocked about 200 ps
before the flops that launch into it, as every gate in a balanced tree is.
