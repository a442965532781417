Netlist checks
==============

Besides the sign-off, the gate-level netlists of ``slc`` get two short
simulations, written for this block. One is a four-state power-up, in which no
control output may be unknown after both resets. The other shifts a pattern
through all 16 scan chains. Both run in Icarus Verilog on the ASAP7 cell models
and on our SRAM models (``rtl/models``), and each has a fault case that must
fail. Neither is part of ``make ci``.

Models
------

- The kit ships RVT models only. ``scripts/cell_models.sh`` writes one file
  into the work folder with the RVT models and renamed copies for LVT and SLVT,
  which share their function.
- In that copy the flop and latch outputs have a delay of 10 ps. Icarus ignores
  the specify delays, so the clock tree and the clock gates have zero delay, and
  a flop on a later clock branch could otherwise take its neighbour's new value
  in the same time step.
- Icarus warns that it cannot use ``ifnone`` with an edge in the kit's specify
  blocks. Timing is not simulated, so the scripts drop those lines from what
  they show.
- The SRAM arrays and output registers start at X.

Four-state check
----------------

``make four-state`` runs ``tb/four_state_tb.sv`` on ``build/slc/synth.v`` and,
once the flow has written it, on ``build/slc/final.v``. All flops and memories
start at X. Both resets are held low for 30 ns, the minimum from *Interface of
slc*, section Resets, while ``clk`` runs with a 1 ns period and ``reg_clk`` with
a 10 ns period. After the release the block sees 300 cycles of ``clk`` with idle
inputs: valid inputs low, ready inputs high, ``scan_mode`` and ``scan_en`` low
and data at 0.

The bench samples the outputs once per cycle, at the falling edge of ``clk``,
and checks them as follows.

.. list-table::
   :header-rows: 1

   * - outputs
     - must be known
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
       ``m_axi_bready``, ``m_axi_rready``, ``free_ready``, ``commit_valid``,
       ``reg_ack``
     - always
   * - ``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_awlen``
     - while ``m_axi_awvalid`` is high
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - while ``m_axi_wvalid`` is high
   * - ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen``
     - while ``m_axi_arvalid`` is high
   * - ``commit_data``
     - while ``commit_valid`` is high
   * - ``reg_rdata``
     - while ``reg_ack`` is high
   * - ``scan_out``
     - never

The data registers load only with a transfer and have no reset, so they may be
X while their valid is low. ``scan_out`` comes from the last flop of a chain,
which has no reset either and carries data only in shift mode.

Two more conditions guard against a run that proves nothing. Some control
output must still be X before the first clock edge, which shows that the models
start from X. ``free_ready`` must be high at the end, which shows that the
netlist left reset and cleared its group table.

The check does not cover one reset alone, a random start state, traffic or a
reset in mid-traffic. Those are runs of the testbench on the RTL. Gate models
can also be more pessimistic about X than the RTL, so an X found here is
confirmed in the RTL before the design is changed.

Scan shift check
----------------

``make scan-shift`` takes the latest database of the flow, from
``global_place.odb`` (where the chains are stitched) up to ``final.odb``, and
writes its netlist with ``write_verilog``. ``scripts/scan_chains.tcl`` then
walks each chain in the database from ``scan_in[i]`` through the SI and QN pins
of the scan flops, and through any buffer or inverter, to ``scan_out[i]``. The
walk fails on a fork, a dead end, a chain that ends anywhere else, a chain of
more than 1,000 flops, a synchronizer stage in a chain, or a scan flop in no
chain. It writes each chain's length and its parity (the number of inversions,
modulo 2) for the testbench.

``tb/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` high and runs both
clocks in phase with a 10 ns period, with the resets driven released. Each
chain gets a 31-bit LFSR pattern of its own for the length of the longest chain
plus 128 edges, so the longest chain passes 128 pattern bits and the shorter
ones more. Each bit must appear at ``scan_out`` as many edges later as the chain
has flops, inverted when the parity is odd. Because the flops start at X, a
chain that is longer than the walk says shows X where a pattern bit is due.

The check does not cover capture, at-speed test or fault coverage. Shift timing
belongs to the sign-off's analysis of the shift mode.

Results
-------

The figures come from the synthesized netlist and the global-placement and
placement databases of trial 1 (see *Physical design notes*). The current RTL
did not synthesize when these checks were written, so ``build/slc`` had no
netlist, and no final netlist exists yet. Times are wall-clock times of the make
targets, including model generation and compilation.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``four-state`` on the trial 1 netlist
     - pass, 300 samples, no unknown output
     - 27 s
   * - ``four-state`` on the trial 1 global-placement netlist, standing in for
       ``final.v``
     - pass
     - 19 s
   * - ``four-state-fault``
     - the check fails as it must
     - 29 s
   * - ``scan-shift`` on the trial 1 global-placement database
     - fail, each ``scan_out`` is X when it should show a 1
     - 236 s
   * - ``scan-shift`` on a copy of that database without the 16 stale
       ``scan_out`` buffers
     - pass, no wrong bit in any chain
     - 230 s
   * - ``scan-shift`` on the trial 1 placement database
     - fail, as on the global-placement database
     - 198 s
   * - ``scan-shift`` on a copy of that database without the stale buffers
     - pass, no wrong bit in any chain
     - 192 s
   * - ``scan-shift-fault`` on the global-placement copy
     - the walk and the shift fail as they must
     - 228 s
   * - ``scan-shift-fault`` on the trial 1 global-placement database
     - target fails, because the 15 unbroken chains fail as well
     - 231 s

The runs shared the machine with each other, so the times are upper figures.
Almost all of the scan shift time is the Icarus run of about 1,030 shift edges.

The scan shift failure is a fault of the flow. ``buffer_ports`` puts a buffer
on each ``scan_out`` while the port is still tied low. Stitching then moves the
port to the end of its chain and leaves that buffer driving a net that is still
named ``scan_out[i]``. ``write_verilog`` writes that net as the port bit, so in
the netlist each ``scan_out`` has two drivers, the chain and the tie. The
stitching must drive the port through its buffer or remove the buffer.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - parity
   * - 0
     - ``reg_clk``
     - 74
     - even
   * - 1 to 14
     - ``clk``
     - 901 each
     - odd
   * - 15
     - ``clk``
     - 890
     - even

All 13,578 scan flops are in a chain. The 10 synchronizer flops have an
asynchronous reset and no scan twin, so they are in no chain, and no chain ends
on one of them.

The fault cases in ``tests/cases`` plant one fault in a copy of a netlist:

- ``four_state_fault.sh`` ties the reset pins of both stages of ``u_rst_sync``
  high. Six control outputs (``m_axi_awvalid``, ``m_axi_wvalid``,
  ``m_axi_arvalid``, ``m_axi_rready``, ``free_ready``, ``commit_valid``) are X
  from the first sample after the release, and ``free_ready`` is still X after
  300 cycles.
- ``scan_shift_fault.sh`` with ``break_scan_link.tcl`` makes the last flop of
  chain 3 take its scan input from two flops back, in a copy of the database
  and in a netlist written from it. The chain walk on the copy finds two scan
  inputs on one net. The shift runs the broken netlist against the chains of
  the unchanged database, and chain 3 gives 65 wrong bits out of 128 while the
  other 15 chains stay clean.

Layout checks
-------------

``make layout-checks`` runs the targets that the sign-off command does not
measure, each on the final database with the flow's own extraction:

- ``clock-report`` gives insertion and skew over every flop and SRAM clock pin
  at SS, TT and FF, against 350 ps and 80 ps.
- ``cell-shares`` counts standard cells without fill and taps. A hold buffer is
  every cell that a hold repair inserted at any stage. ``repair_timing -hold``
  at the clock and global-route stages names its buffers ``hold<N>``, the
  global-route stage's delay cells after its setup repair are
  ``route_hold_<N>``, and the ECO names its delay cells ``eco_hold_<N>`` and,
  in its trim round, ``eco_trim_hold_<N>``. All four prefixes are counted
  against the 10% of cell area. A delay cell (``HB*``) under any other name fails the
  check, because the rule would miss it.
- ``port-latency`` writes the clock latency at every register behind an AXI
  port, at each corner. The table goes into the hand-off views.
- ``clock-edge-hold`` times the functional mode at FF with the ``clk`` edge at
  10 ps and at 60 ps, the fastest and slowest transition that the integration
  notes allow the chip to give, and fails on negative hold. The port budgets are
  anchored to a register at the mean clock arrival of the block's registers, so
  they move with the edge.

``make reset-paths`` times, with the clear and preset arcs of the flops
enabled, every path from each reset port into the other clock's registers and
output ports, and fails on any that does not end at the first stage of a reset
synchronizer. Such a path would let a reset of one domain change that domain's
synchronizer outputs between the other clock's edges. It runs in ``make ci`` on
the global-placement database and in ``make layout-checks`` on the final one.
``tests/cases/reset_paths_fault.sh`` (``make reset-paths-fault``) clears the
register side's acknowledge synchronizer by ``rst_n`` again in a copy of the
database, and the check fails.

``make check-floorplan`` holds the placed database to the frozen outline (core
341.01 x 227.07 um, die 345.33 x 231.39 um) and to the macro, channel, keep-out
and pin rules.

``tests/cases/layout_check_faults.sh`` plants one fault in a copy of the final
database for each check and expects the check to fail. A flop clocked four
delay cells late fails ``clock-report`` on skew and ``clock-edge-hold`` on hold
(-135.6 ps at FF). A third of the cells moved to SLVT and 11% of the cell area in
unconnected delay cells named ``eco_hold_planted_*`` fail ``cell-shares``
(38.00% SLVT, 17.20% hold). A register behind ``m_axi_rvalid`` without a clock
fails ``port-latency``. ``tests/cases/floorplan_faults.sh`` plants a macro in its
pin channel and a die grown by one row. The same plants, together with the
unreset reset synchronizer of the four-state check, are listed as faults in the
sign-off configuration, so that a release run of the sign-off command plants
each in a copy of the project and sees the check fail.

On the final database of run M (``9e3485c``, the detailed route with its Vt
swaps), the layout checks ran in ``make signoff``, after the sign-off command,
with these results (*Run M*):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report``
     - pass: insertion 328.0 ps at SS (350 ps allowed), 268.9 ps at TT and
       244.0 ps at FF, skew 56.1, 43.9 and 40.5 ps, over 14,006 sinks
   * - ``cell-shares``
     - pass: hold buffers 6.31% of cell area, SLVT 7.96% of 87,750 cells,
       utilization 55.97%
   * - ``port-latency``
     - 1,648 AXI port registers, none missing: 259.5 to 289.6 ps at SS (mean
       273.3 ps), mean 223.9 ps at TT and 200.2 ps at FF
   * - ``clock-edge-hold``
     - pass: hold +1.2 ps with a 10 ps and +1.1 ps with a 60 ps ``clk`` edge at
       FF in function
   * - ``liberty-check``
     - fail, listed in ``signoff/pending``: 1,005 of 1,766 figures over 5 ps at
       SS and TT, 1,004 at FF
   * - ``four-state``
     - pass on ``synth.v`` and ``final.v``
   * - ``scan-shift``
     - pass on all 16 chains of the final netlist, at most 933 flops a chain,
       14,056 scan flops and 12 synchronizer flops in no chain
   * - ``reset-paths``
     - pass on ``final.odb``: each reset reaches only the first stage of the
       other domain's reset synchronizer
