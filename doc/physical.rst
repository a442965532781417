Physical design notes
=====================

``slc`` is placed flat in one core with its 17 SRAM macros. The flow is our own
Tcl on Yosys and OpenROAD, driven by ``mk/flow.mk``, and each stage starts from
the database of the one before it. The floorplan follows the data flow of
*Navanax-SLC specification*, section Floorplan: the staging banks and the AXI
pins share the south side, the record banks the north-east corner, and the
handle rewriter the north edge beside the demand and commit links. Every macro,
pin and blockage is found by query, and every gap is checked in script.

Most figures below come from the first complete placement of the RTL, named
*trial 1* here. That RTL did not yet elaborate as written, because
``slc_mover.sv`` used three signals before declaring them, so trial 1 was
synthesized with the front end's ``--allow-use-before-declare`` option outside
the flow, at 24 PMT entries. The first placement of committed RTL through the
flow itself is run *place-2* (commit ``24880c0``, 16 PMT entries): WNS -38.3 ps
and TNS -9.43 ns at SS after placement repair, 54.1% utilization (*runs*,
place-2). SRAM timing rests on the typical-only fakeram views, so all slack
figures are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
     - what it does
   * - synthesis
     - ``flow/synth.tcl``
     - ``synth.v``
     - maps at SS to LVT, RVT and SLVT, flops in LVT, keeps flop names
   * - floorplan
     - ``flow/slc/floorplan.tcl``
     - ``floorplan.odb``
     - scan flop swap, outline, macros, blockages, taps, pins
   * - power grid
     - ``flow/slc/pdn.tcl``
     - ``pdn.odb``
     - rails, straps, mesh and macro grids, grid check
   * - global placement
     - ``flow/slc/global_place.tcl``
     - ``global_place.odb``
     - port buffers, pin placement, timing-driven placement, scan stitching
   * - placement
     - ``flow/slc/place.tcl``
     - ``place.odb``
     - electrical repair, legal placement, setup repair
   * - clock tree
     - ``flow/slc/clock.tcl``
     - ``clock.odb``
     - scan-enable buffers, clock tree, SRAM clock hook-up, hold repair
   * - global route
     - ``flow/slc/global_route.tcl``
     - ``global_route.odb``
     - global route, repair on routed parasitics, antenna check, guides
   * - detailed route
     - ``flow/slc/route.tcl``
     - ``route.odb``
     - detailed route, antenna check, filler cells
   * - views
     - ``flow/slc/final.tcl``, ``flow/lib/stream.py``
     - ``final.odb``
     - DEF, netlists, extracted SPEF, GDS streamed with KLayout

Every stage reads the constraints again and stops on any warning while they are
read, which catches a name that matches nothing. The floorplan and global
placement stages also stop when ``check_setup`` is not clean or when an output
has no setup requirement. The floorplan stage stops on an illegal macro, and
the power-grid stage stops when ``check_power_grid`` finds an unconnected
shape. ``make check-flow-faults`` plants each of these four faults in a copy
under the build folder and expects the stage to stop.

Outline
-------

The outline was derived from the cell area after the scan flop swap, measured
on the LEF footprints, plus the macro area:

``core area = (cell area + 30,212 um2) / 0.53``, with height
``sqrt(core area / 1.5)`` rounded to the 0.27 um row and width rounded to the
0.054 um site. The die adds a margin of 2.16 um (eight rows) on every side.

The outline was frozen with the RTL. The derivation on the frozen RTL's
synthesis (run H) gave a core of 341.01 x 227.07 um and a die of 345.33 x
231.39 um (79,906 um2). These numbers are now set in the block's setup, and the
floorplan stage no longer derives them, so a later RTL or synthesis change
cannot move the die, the pins or the LEF. Such a change must fit inside the
frozen outline. The floorplan check holds the database to the frozen core and
die and fails on any other outline. It also checks that the frozen RTL's
10,827 um2 of cells and the macros fill 53% of that core, and that the placed
cells, with taps, buffers and scan, fill no more of the placement rows than
the placement density of 60%. The check reports the utilization of the current
synthesis at set-up beside these (53.51% for the RTL of ``ce6dc2c``, whose
cells are 11,222 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1
     - frozen (run H)
   * - synthesized cells (all, and without buffers and ties)
     - 73,677 and 67,720
     - 73,095 and 66,887
   * - flops swapped to scan flops
     - 13,578
     - 13,626
   * - cell area at set-up
     - 10,869 um2
     - 10,827 um2
   * - macro area
     - 30,212 um2
     - 30,212 um2
   * - core
     - 341.0 x 227.3 um
     - 341.01 x 227.07 um
   * - utilization at set-up
     - 53.0%
     - 53.0%

The plan's first estimate of 6,000 um2 of cells gave 320 x 213 um. The cell
count is well above the 50,000 first planned, so the core grew by about 7% each
way.

Macro placement
---------------

Coordinates count from the core's south-west corner. R0 puts the M4 pins of a
macro on its west edge and MY on its east edge. The bottom edge of each macro is
rounded to the 0.048 um M4 pitch so that its pins sit on tracks: up for macros
on the south side and in the middle, down for macros under the north edge.

.. list-table::
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
     - orientation
     - reason
   * - staging ``stage0`` to ``stage3``, lo under hi
     - 24.0, 54.7, 85.4, 116.2
     - 0 and 84
     - R0
     - fill from R and drain to W right above the AXI pins, each bank with its
       own pin channel to the west
   * - back-pointer pair (src, dst)
     - 132.9 and 163.6
     - 0
     - MY, R0
     - written after each B response, read per source slot, beside the staging
       banks
   * - bitmap window
     - 132.9
     - 98.0
     - MY
     - pins east, toward the selector and the rewriter
   * - free queue
     - 132.9
     - 185.3
     - MY
     - under the demand-link pins, pins east toward the rewriter
   * - record banks ``rec0`` to ``rec3``
     - 227.6, 264.0, 284.3, 320.6
     - 60.7
     - MY, R0, MY, R0
     - two facing pairs under the north edge, flush east
   * - group table
     - 324.2
     - 0
     - R0
     - south-east pocket under the banks, beside the selector

The west strip (10 um) and the strip north of the staging columns hold the
register front, the sequencer, the mover's control and the CRC. The handle
rewriter is placed between the free queue and ``rec0``.

Channels and keep-outs
----------------------

* Every pin edge faces a channel of at least 14 um. The staging and back-pointer
  channels are 14 um and the two record channels 16 um.
* Backs are together (gap 0) where macros meet without pins between them: each
  staging column against the next channel, ``stage3`` against the back-pointer
  pair and the window, and ``rec1`` against ``rec2``.
* Rows are cut 2 um around every macro, so a 14 um channel keeps 10 um of rows.
  Trial 1 passed the tap rule of ``signoff run --early``, channels included.
* A soft placement blockage 6 um deep covers both ends of every pin channel, so
  that global placement keeps the channel mouths open for routing.
* Rounding to the M4 pitch leaves slivers of at most 0.048 um under the north
  edge and between the back-pointer pair and the window. Each is closed by a
  hard placement blockage, because the rule allows only gaps of zero, gaps of
  14 um and more, or hard blockages.

``scripts/check_floorplan.tcl`` holds a placed database to these rules, to the
outline, to the pin edges, to the routing layers and to the scan chains.
``make check-floorplan-fault`` plants three faults in copies of the database
and expects the check to fail on each: ``stage1_lo`` moved 6 um into its own
channel, the die grown by one row to the north, and four of every five
placement rows taken out.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - south
     - ``m_axi_*``
     - M5
   * - north
     - ``free_*``, ``commit_*``
     - M5
   * - west
     - ``reg_*``, ``scan_*``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - M4
   * - west, 4 um above the core's south edge
     - ``clk``
     - M4

Pins are placed once at the floorplan, then again after a first global
placement that ignores them, so that each pin sits near its cells within its
edge. The pins of each AXI channel and each link form a group that stays
together, so that the output registers that a ready input enables sit near
that input. In run D the W channel's 291 pins span 28 um and the R channel's
265 pins 25 um of the south edge.

Path budgets
------------

Port budgets are set in the SDC against the mean clock arrival, through
``at_mean_arrival`` of the sign-off library, so the same files serve before and
after the clock tree. After the 30 ps setup uncertainty, the AXI ports leave
570 ps inside the block, the demand link 420 ps and the commit link 470 ps. The
ready inputs (``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``,
``commit_ready``) must reach their channel's output-register enables within
that, so those registers have to be placed near their pins.

A fakeram read takes 240 ps from its clock pin with the 10% derate, so a read
registered at the pins leaves about 700 ps for a 2:1 mux and the wire. The
flops that drive the macro inputs sit in the pin channels.

At placement the flow repairs setup only, at the slow corner with the 5% derate
and the 30 ps uncertainty, with clocks ideal.

Clock
-----

The targets are at most 350 ps of insertion delay to every flop and SRAM clock
pin at the slow corner and at most 80 ps of skew. The farthest SRAM clock pin
(``rec3``) lies about 540 um of Manhattan distance from the ``clk`` pin, so
wire and repeaters alone take about 200 ps at SS, and every branching level on
top of that must be cheap. The stock tree builder branches two ways at every
level, and its best setting reached 481 ps and 88 ps on run A's placement
(*Clock tree trials on trial 1*, *Clock tap lines*).

``flow/slc/clock.tcl`` therefore builds the ``clk`` tree itself from placed
cells, with the procedures in ``flow/lib/clock_tree.tcl``:

* The SRAM clock pins come off the net for the build.
* A BUFx24 stands 3 um from the ``clk`` pin. The flops' bounding box is halved
  across its longer side four times, which gives 16 tap regions of about
  84 x 56 um.
* Each region gets a line of its own from the pin buffer: a BUFx12f driver and
  six INVx11 repeaters (SLVT, about 95 um apart), an even count so that the
  clock is not inverted. Every line is planned as long as the longest, about
  470 um, so a line to a nearer region runs past its tap and turns back. All
  lines then scale alike between corners.
* The last repeater of a line sits at its region's centre and drives an H-tree
  to four BUFx24, each of which drives up to 16 BUFx12f leaves of at most 24
  flops.
* The 16 clock gates of the pending-move table hang on two lines of their own.
  Each gate is upsized to ICGx4 and drives four leaf buffers, because an ICGx1
  gave 222 ps and a 362 ps slew into its flops.
* The stage times the regions and puts BUFx2 pads in front of the last
  repeater of each early line, measuring what each pad adds. The target is the
  latest region, or the pad ceiling of 335 ps at SS on the estimate (15 ps
  inside the limit) where that is earlier.
* The leaves inside a region still spread, by up to 40 ps on run K (329.7 to
  386.9 ps at SS over 850 leaves), so every leaf whose flops are earlier than
  the same target by more than half a pad gets BUFx2 pads in front of its
  input. A second pass adds or takes out one pad where a leaf still misses the
  target by more than half a pad; a single pad takes more than the first
  pass's average, so this pass overshoots the target by up to 14 ps on the
  estimate (run M).
* The lines and the nets out of the regions' BUFx24 carry a non-default rule of
  twice the spacing. Twice the width as well left rect-only markers on M4 and
  M5 that the detailed router never cleared.
* Non-leaf clock nets (lines, H-trees, pads and the SRAM buffers' inputs) route
  on M6 and M7, whose wires have about 40% less resistance than M4 and M5, and
  clock wires are estimated on M6. Leaf nets take the signal layers. On run L's
  placement the tree before padding read 416.0 ps at SS on the global-route
  estimate with these nets on M4 to M7 and 357.1 ps on M6 and M7 (*Run M*).
* Each SRAM clock pin gets a BUFx12f beside it, hung on the nearest region's
  BUFx24 net. ``reg_clk`` keeps the stock builder.

The ``scan_en`` and ``scan_mode`` buffer trees are built in the same stage
(BUFx4 over 12 um bins, then BUFx12f over 48 and 192 um bins), and the
constraints are then read again with ``clock_tree_built`` set, so that the
clocks propagate and the port budgets count from the built tree. Every later
stage reads them the same way. Hold is repaired at both corners with the HB
delay cells, capped at 10% of the instances.

.. list-table::
   :header-rows: 1

   * - figure, estimated parasitics, run A's placement
     - stock builder
     - tap lines
   * - insertion at SS (latest sink)
     - 481.2 ps
     - 321.9 ps (``u_rewriter.u_queue.u_ram``)
   * - skew at SS and FF
     - 88.2 and 99.9 ps
     - 58.2 and 38.9 ps
   * - SRAM clock pins at SS
     - 393.2 to 452.0 ps
     - 277.8 to 321.9 ps
   * - hold buffers, share of cell area
     - 7,126, 6.20%
     - 6,155, 5.39%

The pads are set on estimated wires, before the SRAM clock pins are hung on
the tree, and on extracted wires they come out longer than planned. A BUFx2 pad
in front of a line's last repeater measured 30 to 46 ps on run J's route
against the 20.4 ps that the clock stage estimated, most of it in driving the
INVx11 repeater, and a BUFx6f there about 17 ps. The ECO repair therefore
trims the latest padded lines while the latest sink is above 345 ps at SS: the
pad in front of the last repeater of the latest line is sized up to BUFx6f, or
taken out if it is one already. A change stands while the spread of late
arrivals over all sinks stays within 70 ps or does not grow, and a line that
must keep its pad does not end the step, because two lines can hold the two
ends of the spread. On run H's route the step took one pad out of line 9; on
run J's it sized up six pads and took two out, and the latest sink went from
369.4 ps on the route to 347.8 ps on the final extraction (*Run J*).

Each pad taken out moves the line's registers earlier against the port
budgets, which are tied to the mean clock arrival. Hold delay cells that the
global-route stage put on paths that now have less than 20 ps of setup slack
are then sized down, one step a pass, while every hold path through them keeps
the ECO's 10 ps hold margin.

The figures on routed and extracted wires are those of the sign-off run in
``runs/``.

Routing and views
-----------------

Signals and leaf clock nets use M2 to M7 and the other clock nets M6 and M7,
with M8 and M9 left to the supply mesh. Where the clock nets' double spacing
overflows, the global router's rounds of 30 extra iterations end by taking the
rule off the nets that still overflow (two region nets on run M). The global route keeps the platform's 25% derating on every layer but
M6, which is derated by 5%. Over the staging columns the macros block M1 to
M4, so M6 is the only horizontal layer for the east-west traffic between the
AXI pins, the staging banks and the mover's control. At 25% it overflowed by
one or two tracks in 2,530 cells, all over the staging columns (*Global route
on trial 1*). After the global route the flow repairs slew and load 20% inside
their limits, setup (sizing and pin swaps only, bounded) and hold on the routed
parasitics, routes the changes incrementally and writes the guides that the
detailed router reads. The 20% covers the step from the global-route estimate
to extracted wires: at no margin, run G's extracted route had an INVx1 net of
100 um and scan-enable leaves up to 7% over the slew limit.

The technology LEF has no antenna rules, so ``check_antennas`` runs after both
routes and has nothing to repair. The routed database is written as
``route_unfilled.odb`` before anything else, because a failure in filler
placement once cost a 77 minute route (*Detailed route of the first sign-off
run*). Filler cells (FILLER and FILLERxp5 of all three Vts, since each Vt has
its own implant) go in after detailed routing, and taps are placed at the
floorplan.

The two macros of each staging bank stand 1.08 um apart under a hard
blockage. Abutted, they left four M4 spacing markers that the router could not
clear, where ``rd_out[0]`` of the upper macro sits on its bottom edge. With the
gap the detailed route of run A converged to none (*First route to GDS and
sign-off, run A*).

A layout whose detailed route meets the clock limits, as run M's does, needs
no ECO route: its final views come from the route with Vt swaps (below). The
ECO, for a layout that needs it, runs in three sessions on the routed
database. ``flow/slc/extract.tcl``
extracts the routed wires into ``route.spef`` in a session that saves no
database, because extraction drops the router's patches from the database in
memory. ``flow/slc/eco_repair.tcl`` reads that SPEF for both corners, halves
any clock leaf of over 44 flops, trims the pads of the latest tap lines and
sizes down hold delay cells on tight setup paths (above). It then repairs setup with Vt swaps first, then sizing and pin
swaps, sizes up the driver of every pin over its slew limit (or buffers it where
the driver is already the largest of its kind), and puts delay cells in front of
the pins that miss hold, once under the functional constraints and once with
the scan paths open. ``repair_timing -hold`` is not used there: on run G's
extracted wires it resized 53 cells and made the worst endpoint 8.6 ps worse
(RSZ-0064). Before the repair it records
every net's pins, every cell's place and footprint and every net's guides.
Cells that kept their place and footprint (a Vt swap keeps the layout) are
locked while the new and resized cells are legalized. A net loses its wires
when its pins changed or one of its cells is new, moved or resized, and so do
the nets of the cells beside such a cell in its row, whose pin access may
change. The incremental global route gives those nets guides, and every other
net keeps the guides that the detailed router left with its wires.
A pin gets a delay cell only with 50 ps of setup slack to spare, so the
free-link data flops, whose input budget leaves them 17 to 48 ps, keep their
small hold misses in the ECO's estimate. ``flow/slc/eco.tcl`` then routes
every signal net again within those guides, checks antennas and fills. Routed
from the kept wires, run G's ECO stopped with DRT-1231 on an untouched pin in
the router's third iteration. ``repair_design`` and buffering moves are not part of the ECO, because in an
incremental global route they stop on nets changed earlier in the session
(RSZ-0074). The global-route stage makes the slew and scan-path repair before
detailed routing and buffers each scan input that the chain stitching left
driving a flop directly.

``flow/slc/eco_swap.tcl`` runs on the detailed route with its extraction
(``make route-swap``, ``SWAP_FROM=route``) or on the ECO route, which it
extracts (``make eco-swap``). It moves each cell on a path with less than 5 ps
of setup slack at SS one Vt faster, R to L to SL, while every hold path through
its outputs keeps the 10 ps hold margin; then each cell on a hold path with
less than 5 ps, launching register included, one Vt slower, SL to L to R,
where every setup path through its outputs keeps 20 ps and the endpoint gains;
then the drivers of pins within 5% of the slew limit one Vt faster. It writes
the list of swaps with the database's cell names, and the final stage applies
it to the routed database. A swap keeps the footprint, so no wire changes. On
run J's ECO route it swapped 118 cells and took setup from -11.9 to +5.4 ps; on
run M's detailed route, 100 for setup, 29 for hold and 1 for slew, which took
setup at SS from -24.3 to +14.0 ps, one corner a session (*Run M*).

A route of every net moves the clock nets too, so the ECO ends with a trim
round on the ECO route. ``flow/slc/eco_repair.tcl`` with ``ECO_FROM=eco``
(``make eco-trim-repair``) applies the Vt swaps, reads the ECO route's
extraction, and makes the clock, slew and hold steps again, under the names
``eco_trim_slew_<N>`` and ``eco_trim_hold_<N>``. It leaves delay cells and
setup alone: with both corners loaded, the port budgets' reference register
takes a latency that mixes them, and on run L the port inputs read about 35
ps worse there than with SS alone. ``flow/slc/eco_trim.tcl`` (``make
eco-trim``) routes from the kept wires, so that only the changed nets and
their neighbours are routed again. A stop with DRT-1231 takes the wires off
the net of the pin that it names, and the route starts again, up to four
times. The slew round (``make eco-slew-repair``, ``make eco-slew``) runs the ECO
repair's slew step alone on the detailed route with its Vt swaps. A net of more
than 32 loads over the slew limit has its loads split by place under BUFx6f
buffers at their centres, because on run M's route the far loads of two
placement buffers' nets (101 and 127 loads over 80 um or more of M2 and M3)
stayed over the limit with a faster driver; other drivers are sized up or
buffered as before. Its route keeps the wires of unchanged nets, as the trim
round's does, and its extraction gets Vt swaps of its own
(``make eco-slew-swap``, ``FINAL_FROM=eco_slew``). Its route has not ended on
any run (run M's was stopped in its first iteration).

The final stage takes the detailed route with its swaps (``FINAL_FROM=route``,
run M); ``FINAL_FROM=eco`` takes the ECO route with its own swaps (run L), and
``FINAL_FROM=eco_trim`` the trim round's database, whose route has not yet
ended on any run (run L's stopped with DRT-1231).

``flow/slc/final.tcl`` writes ``final.odb``, the DEF and the netlists before
extraction, because extraction drops the router's patches, then extracts with
the platform's rules and writes ``final.spef``. ``flow/lib/stream.py`` streams
the DEF with KLayout, using the platform's layer map and absolute LEF paths,
and merges the cell layouts of all three Vt libraries. The SRAMs have no layout
in the kit and stay empty cells, which sign-off treats as black boxes.

``make handoff`` writes the views for chip integration into
``build/slc/handoff``: the abstract LEF, the netlist, the SPEF, both constraint
files, the GDS and one Liberty timing model for each of SS, TT and FF. Each
model is written in an openroad session of its own with one corner loaded,
because with several corners loaded a view takes the slow corner's
clock-to-output at every corner. The models come from a copy of the
constraints without ``set_driving_cell``, since ``write_timing_model`` would
count the clock port's driver into every arc. The clock latency at the AXI
port registers is ``build/slc/port_latency.txt`` from ``scripts/port_latency.tcl``.

Layout checks
-------------

``make signoff`` runs the sign-off command and three checks of our own on
``final.odb`` and ``final.spef``. The clock and port checks time one corner a
session (SS, TT and FF), so that no arrival mixes two corners.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - fails when
   * - ``scripts/clock_report.tcl``
     - latest clock arrival at every flop and SRAM clock pin of ``clk``, and
       the spread of late arrivals over them
     - insertion over 350 ps at SS, spread over 80 ps at any corner, a sink
       without a clock, or not 17 SRAM pins
   * - ``scripts/cell_shares.tcl``
     - hold-buffer area over cell area, SLVT cells over all cells, and
       utilization of the core
     - hold buffers at 10% or more, SLVT over 28%
   * - ``scripts/port_latency.tcl``
     - clock latency (mean of early and late arrival) at the registers behind
       each AXI port, as a table for the channel controller
     - a port with a register behind it that no clock reaches, or an AXI port
       that reaches no register and is neither unread nor tied

The spread of late arrivals bounds the skew of every launch and capture pair,
so it can fail where sign-off's pairwise skew passes. Hold buffers are the cells
that ``repair_timing -hold`` names ``hold*``. ``make check-layout-faults``
plants one fault for each script in a copy of ``final.odb``
(``tests/cases/plant_layout_fault.tcl``) and expects that script to fail: four
delay cells in front of one flop's clock pin, a third of the cells swapped to
SLVT, and the register behind ``m_axi_rvalid`` cut from its clock.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps, and over every macro to pick up its M4 supply stripes
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 21.6
   * - M8, M9
     - mesh, supply pins on M9
     - 1.6
     - 32.4

The M6 to M7 and M8 to M9 vias use a cut pitch of 0.078 and 0.114 um, because
pdngen's default arrays break the deck's via spacing there. ``check_power_grid``
passes on both nets in trial 1.

Static drop, estimated by hand for a block at about 100 mW (46.5 mW of macros
from the specification and about 50 mW of logic), or 140 mA at 0.7 V over
77,500 um2 of core (1.8 uA/um2):

.. list-table::
   :header-rows: 1

   * - part
     - drop (mV)
   * - M8 between M9 straps (1.9 mA over 8 ohm)
     - 1.9
   * - M7 between M8 straps (1.3 mA over 24 ohm)
     - 3.8
   * - M6 between M7 straps
     - 0.7
   * - via stacks M5 to M9
     - about 2
   * - M5, rails
     - under 0.2
   * - total per rail
     - about 9, or 1.3% of 0.7 V

This stays under the 1.5% that the specification keeps for the block's own
share of the 3% limit. It assumes 0.4 ohm a square on M8, the platform's
per-length resistances scaled to strap width on M6 and M7, and uniform current,
and it is not a run. No drop analysis has been run yet, because the logic power
needs the workload's activity.

Scan
----

Every plain flop (DFFHQN, DFFLQN) becomes its scan twin (SDFH, SDFL) of the
same drive and Vt at the floorplan, before the outline is sized. Flops with an
asynchronous reset have no twin, and these are exactly the synchronizer flops,
so they stay out of the chains and no chain can end on a synchronizer's first
stage. After global placement, ``reg_clk`` registers get one chain and the
``clk`` registers share the other 15. Each chain is a horizontal band of the
core, walked east along its southern half and back west along its northern
half, so that both of its ends lie near the scan pins on the west edge. The
chains invert at every flop, because SDFH has only a QN output.

In trial 1 the chains held 74 flops on ``reg_clk`` and 890 or 901 on ``clk``,
against the limit of 1,000. Trial 1 still walked each chain as a vertical stripe
from south to north, which left the end of the north-east chain about 300 um
from its ``scan_out`` pin and 75.6 ps over the functional-mode bound at global
placement. The band order replaced it and has not yet run on the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run A (RTL of ``36e6fd5``)
     - run D (RTL of ``3a58bf9``)
     - run F (RTL of ``fa2e8ae``)
   * - setup WNS at placement, ideal clocks
     - -62.7 ps
     - -59.3 ps
     - -32.2 ps (-3.3 ps with the buffer chain removed)
   * - setup WNS / TNS after global route, propagated clocks
     - not run (-62.0 ps on ideal clocks)
     - -125.3 ps / -104.6 ns
     - -67.5 ps / -34.8 ns
   * - setup WNS / TNS after detailed route, flow extraction
     - not recorded
     - not reached
     - -100.7 ps / -18.4 ns
   * - clock insertion and skew at SS, estimated
     - 481.2 and 88.2 ps (stock builder)
     - 311.1 and 37.2 ps (tap lines)
     - 375.7 and 46.1 ps (tap lines, double spacing only)
   * - hold buffers, SLVT share
     - 6.20%, 6.51%
     - 6.11%, 8.24%
     - see *Sign-off of run F*
   * - detailed route
     - 0 violations in 76 min, 34.7 GB peak
     - 925 violations after 13 iterations, not finished
     - 0 violations in 2 h 33 min, 35.3 GB peak
   * - sign-off
     - SIGNOFF FAIL (*First route to GDS and sign-off, run A*)
     - not run
     - *Sign-off of run F*

Run A's setup miss of -211 ps sits at the pending-move clock gates, which the
RTL of run D no longer has on its critical path. Run D's worst paths pass
through the rewriter's serial arbitration (*Pending-move paths, wide enables
and pin groups, runs B to D*).
