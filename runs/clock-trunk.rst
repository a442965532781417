Clock tap lines
===============

The ``clk`` tree is now built by ``flow/slc/clock.tcl`` from placed cells, and the stock tree builder is left
with ``reg_clk`` only. The bounding box of the flops is halved across its longer side four times, which gives 16
regions of about 84 x 56 um. Each region gets a line of its own from the pin buffer at the south-west corner to
the region's centre: a BUFx12f driver beside the pin buffer and six INVx11 repeaters, all SLVT. The last repeater
sits at the region's centre and drives a short H-tree to four BUFx24, one in each 42 x 28 um box, and each BUFx24
drives up to 16 BUFx12f leaves. A leaf takes a cluster of at most 24 flops, or more where a box would need over
16 leaves (44 at most on this placement). The 16 clock gates of the pending-move table form two groups of eight
with a line each, whose last repeater drives the gates directly. Every gate is upsized to ICGx4 and drives four
leaf buffers over its 68 flops. Each SRAM clock pin gets a BUFx12f beside it, hung on the nearest region BUFx24
net.

Every line is planned as long as the longest, about 470 um of Manhattan path: a line to a nearer region runs past
its tap, away from the pin, and turns back. All lines therefore have the same wire and the same repeaters, and
their delays scale alike between corners. Repeaters that land on a macro are moved to the nearest free spot, so
the built lines measure 395 to 468 um from repeater to repeater. After the build the stage times the regions and
puts BUFx2 pad buffers in front of the last repeater of each early line, until the latest flop of every region
is within one pad's delay of the latest region. The lines, and the nets out of the regions' BUFx24, carry a
non-default rule of twice the width and spacing.

Every figure below is on estimated parasitics, with clock wires at the M5 values, measured by
``scripts/clock_report.tcl`` one corner a session as the ``clock-report`` target runs it. Insertion is the latest
late arrival at any flop or SRAM clock pin, and skew is the spread of late arrivals. The trials stopped the stage
before hold repair and wrote the database there. Their setup and hold WNS were read at that point with both
corners loaded, so they come before any repair. T1 to T4 ran on the placement of the first sign-off run (69,731
synthesized cells), all others on the current floorplan's placement (69,502 synthesized cells, core 338.3 x
225.7 um).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - insertion / skew SS (ps)
     - insertion / skew FF (ps)
     - WNS / hold WNS (ps)
     - clock cells, area (um2)
   * - T1
     - BUFx24 trunk to the flops' centroid, tree by median halving with a buffer every third halving, ICGx1 gates
       on a level-3 net
     - 541.0 / 261.2
     - 350.4 / 149.9
     - -216.0 / -168.3
     - 669, 180.5
   * - T2
     - INVx11 trunk to the centre of the flops' box, H-tree by halving the box (inverters at depths 0 to 2,
       BUFx16f at 4, BUFx24 at 6), ICGx4 on depth-4 nets
     - 426.7 / 77.8
     - 319.1 / 53.5
     - -137.9 / -70.7
     - 714, 197.4
   * - T3
     - as T2, an inverter at every depth from 0 to 6
     - 453.0 / 117.0
     - 344.0 / 87.7
     - -184.4 / -96.7
     - 752, 186.5
   * - T4
     - as T3, depths 0 to 7 and at most 8 leaves a net
     - 434.4 / 89.5
     - 322.3 / 60.0
     - -157.7 / -84.7
     - 757, 175.4
   * - T2b
     - T2 on the current placement
     - 430.2 / 80.3
     - 321.2 / 57.2
     - -89.1 / -71.0
     - 719, 199.3
   * - T5
     - a line from the pin buffer to each of 16 regions, BUFx24 taps, H-tree below, pads in front of the taps
     - 387.1 / 46.3
     - 290.6 / 68.4
     - -121.3 / -69.1
     - 834, 215.5
   * - T6
     - as T5 with a BUFx12f driver a line and no tap cell, the gates on a line of their own
     - 362.7 / 48.1
     - 274.1 / 80.7
     - -122.7 / -67.7
     - 836, 213.9
   * - T7
     - as T6 with lines of equal length
     - 365.6 / 51.8
     - 278.6 / 54.2
     - -132.4 / -70.4
     - 820, 215.5
   * - T8
     - as T7, padding to a fixed target with removal of pads
     - 365.6 / 51.8
     - 278.6 / 54.2
     - -132.4 / -70.4
     - 820, 215.5
   * - T9
     - as T8, at most 8 leaves a net
     - 370.8 / 45.9
     - 278.6 / 58.4
     - -124.0 / -72.9
     - 638, 167.4
   * - T10
     - as T8, the gate line driving the gates without a tap cell
     - 365.6 / 51.8
     - 278.6 / 54.2
     - -135.0 / -70.4
     - 819, 215.1
   * - T11
     - as T10 with INVx13 at depth 6, INVx8 leaves and INVx8 SRAM drivers
     - 400.3 / 99.4
     - 307.6 / 83.3
     - -161.1 / -89.5
     - 825, 136.4
   * - T12
     - as T10 with eight gates a line and BUFx2 SLVT pads
     - 363.3 / 47.5
     - 281.7 / 52.9
     - -130.6 / -70.3
     - 832, 216.9
   * - T13
     - as T12 with repeaters at most 80 um apart (still six on every line)
     - 361.7 / 45.9
     - 281.7 / 52.9
     - -130.6 / -70.3
     - 837, 218.0
   * - T14
     - as T12 with the rule of twice the width on the lines, the six latest lines driven from the ``clk`` port
       ahead of the pin buffer, and the pad delay measured in each pass
     - 329.8 / 43.4
     - 227.3 / 36.7
     - -134.2 / -58.0
     - 822, 216.2
   * - T15
     - as T14, every line turning away from the pin
     - 336.4 / 41.9
     - 237.3 / 39.3
     - -120.4 / -70.0
     - 827, 218.0
   * - T16
     - as T15 with nine lines on the port
     - 349.1 / 52.4
     - 242.9 / 47.2
     - -144.4 / -69.7
     - 827, 218.0
   * - T17
     - as T15 with four lines on the port
     - 327.0 / 42.9
     - 232.8 / 40.3
     - -123.9 / -54.7
     - 825, 217.8
   * - T18
     - as T15 with two lines on the port
     - 333.8 / 57.1
     - 230.9 / 38.7
     - -117.2 / -54.1
     - 826, 217.9
   * - T19
     - as T15 with no line on the port
     - 322.8 / 58.8
     - 226.2 / 36.5
     - -125.4 / -55.1
     - 826, 217.9
   * - T20
     - as T19 with the rule on the regions' BUFx24 nets too
     - 321.9 / 58.2
     - 228.5 / 38.9
     - -124.7 / -54.7
     - 828, 218.0

Clock cells are every cell that the stage adds to ``clk`` (pin buffer, lines, pads, tree, leaf and SRAM
buffers), not the ``reg_clk`` tree and not the upsizing of the gates. T20 is the structure in the flow.

Causes and fixes
----------------

T1 was a trunk into the middle of the core with the tree below it. Its gated flops came out last, behind the
synthesized ICGx1:

.. code-block:: text

    20   72.8   63.1   69.2  266.7 ^ clock_tree_3_3/Y (BUFx16f_ASAP7_75t_SL)
     4   23.7  362.0  222.2  489.0 ^ u_rewriter.g_entry[6].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    17   20.3   38.5   49.1  538.1 ^ clock_gated_3_2_2/Y (BUFx12f_ASAP7_75t_SL)

Every later trial upsizes the gates to ICGx4. The free flops of T1 spread from 280 to 412 ps. Halving at the
median puts each branch at the centroid of its flops, and the level-3 buffer of the south-west staging area (at
39, 34 um) was clocked 100 ps after the one nearest the centre. The BUFx24 trunk took 43 to 47 ps for every 95 um,
against 25 to 31 ps for INVx11 in T2.

T2 halved the box itself, so that every branch of one depth has the same length, and the tree balanced to within
7 ps after depth 2 (246 to 253 ps). Skew met the limit at both corners, but insertion stayed 77 ps over: the
branching levels on the path to the farthest flops cost 41 to 48 ps each, and the three buffer levels below
depth 2 added 100 to 165 ps. Inverters at every depth (T3, T4) were faster a stage, but the spread of arrivals
grew at every level (in T4 from 29 ps after depth 3 to 77 ps after depth 7).

T5 gave each region a line of its own, so that the path to the farthest flops is a repeated wire with only the
region's own branching below it. The pin buffer then drove 16 INVx11 (102 fF, 47 ps, 76 ps slew), which T6
replaced by a BUFx12f driver a line. In T6 the padded regions near the pin were made of cells and the far ones
mostly of wire, and at FF skew rose to 80.7 ps between a padded region beside the pin and the farthest record
bank. Lines of equal length (T7) brought FF skew back to 54 ps.

In T8 to T13 (T11 aside) the latest region sat at 356 to 359 ps before padding, and a single pad could overshoot,
since a BUFx2 in front of an INVx11 adds 25 to 35 ps:

.. code-block:: text

     1   15.0   19.7   14.3  213.8 v clock_line_6_5/Y (INVx11_ASAP7_75t_SL)
     1    6.4   33.8   55.7  269.5 v clock_pad_6_0_0/Y (BUFx2_ASAP7_75t_L)
     3   19.3   31.7   17.9  287.4 ^ clock_line_6_6/Y (INVx11_ASAP7_75t_SL)

The latest unpadded region of T10 was reached through the port (6.5 ps), the pin buffer into 17 drivers
(32.6 ps), the driver (25 ps), six repeaters of 25 to 47 ps, the region's BUFx24 (41 ps) and the leaf (34 ps).
Each repeater drove about 80 um of M5, whose resistance took most of the stage's delay. T14 put a rule of twice the
width and spacing on the line nets. The parasitic estimate takes the rule's width into account: the same
tree read 377.2 ps at SS with the rule taken off the nets (T19's database) against 322.8 ps with it.

T14 also moved the drivers of the latest lines onto the port, and T15 made every line turn away from the pin
(lines to the eastern regions had turned back towards it and stayed up to 250 um short). With lines of equal
length, the number of lines on the port only traded the port's own delay against the pin buffer's (T15 to T19):
the port's driver, a BUFx4 in the constraints, took 34 ps with seven loads against 6.5 ps with one. T19, with no
line on the port, had the least insertion, and T20 kept it and took the rule to the regions' BUFx24 nets as
well. The pad delay is now measured in each pass, and one pass settles:

.. code-block:: text

   [INFO FLW-0033] tap padding pass 0: regions' latest flops 294.4 to 319.7 ps, target 313.2 ps, pad delay 25.9 ps

The latest sinks of T20 are SRAM clock pins (``u_rewriter.u_queue.u_ram`` at 321.9 ps, then ``rec3`` and
``rec2``), 16 to 32 um from their BUFx24. The earliest are the staging address and enable flops beside the
``stage0`` channel (263.8 ps), which share a region with flops 50 ps later.

Stage run
---------

Both runs below are the whole clock stage, hold repair included, on the current placement at 4 threads. The left
column is the stage as it stood before, with the stock tree builder and the settings of trial F in *Clock tree
trials on trial 1*, and the right column is T20's structure.

.. list-table::
   :header-rows: 1

   * - figure (estimated parasitics)
     - stock builder
     - tap lines
   * - insertion at SS, latest sink
     - 481.2 ps (``u_mover.rin_data_q[189]``)
     - 321.9 ps (``u_rewriter.u_queue.u_ram``)
   * - skew at SS and FF
     - 88.2 and 99.9 ps
     - 58.2 and 38.9 ps
   * - insertion at FF and TT
     - 373.2 ps, TT not measured
     - 228.5 and 260.0 ps (skew 45.6 ps at TT)
   * - SRAM clock pins at SS
     - 393.2 to 452.0 ps
     - 277.8 to 321.9 ps
   * - ``scripts/clock_report.tcl``
     - fails at SS and FF
     - passes at SS, TT and FF
   * - worst setup slack at the end of the stage
     - -221.8 ps
     - -124.6 ps
   * - hold WNS after repair (both corners)
     - +12.1 ps
     - +15.0 ps
   * - hold buffers, share of cell area
     - 7,126, 6.20%
     - 6,155, 5.39%
   * - SLVT share of cells
     - 6.51%
     - 6.87%
   * - clock buffers and inverters of both clocks, area
     - 547, 174.5 um2
     - 837, 220.9 um2
   * - run time, peak memory
     - 6 min 48 s, 2.2 GB
     - 9 min 6 s, 2.2 GB

Before hold repair the same structure had a setup WNS of -124.7 ps and a hold WNS of -54.7 ps (T20). The worst
setup path ends at the enable of a pending-move clock gate (``u_rewriter.g_entry[6].u_gate.u_icg``), and
``report_clock_skew`` gives the gates' clock pins 177.5 ps against 318.5 ps at the flops that launch into their
enables.

Not run
-------

* No global or detailed route with the new tree, so neither the rule on the lines nor the parasitic estimate has
  been checked against routed wires or extracted parasitics.
* No sign-off run.
* The upsizing of the clock gates to ICGx4 has not been through the equivalence check.
* The old netlist (T1 to T4) was not run with the final structure.
