Integration notes for slc
=========================

The chip has four instances of ``slc``, one per DDR5-8000 channel. Each is a
hard block of 345.33 x 231.39 um with its 17 SRAM macros inside. The AXI4
master to the channel controller is on the south edge, the demand and commit
links to the front end are on the north edge, and the register, scan, reset
and clock pins are on the west edge. Every measured figure here is from run
H, the signed-off build, on its final database and extracted parasitics (*Run
H to sign-off*). All SRAM timing rests on typical-only views, so every slack
given here is an estimate.

Hand-off views
--------------

``make handoff`` writes the views from the final database of the block. The
text views are kept with the sources in ``handoff/``, and the large ones are
build products in ``build/slc/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - kept in
     - content
   * - ``slc.lef``
     - ``handoff/``
     - abstract with outline, signal and supply pins, and obstructions
   * - ``slc_SS.lib``, ``slc_TT.lib``, ``slc_FF.lib``
     - ``handoff/``
     - timing model of the functional mode without input drivers, one
       corner each (0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C)
   * - ``slc_func.sdc``, ``slc_shift.sdc``
     - ``handoff/``
     - the block's constraints of both modes
   * - ``slc_scan_chains.txt``
     - ``handoff/``
     - for each chain its ``scan_in`` and ``scan_out`` ports, clock, length,
       inversion parity and flop order
   * - ``slc_clock_latency.txt``
     - ``handoff/``
     - clock latency at the AXI port registers at SS, TT and FF
   * - ``slc.gds``
     - ``build/slc/handoff/``
     - layout, with the SRAMs as empty cells
   * - ``slc.v``, ``slc_power.v``
     - ``build/slc/handoff/``
     - final netlist, and the same with supply pins for chip LVS
   * - ``slc.spef``
     - ``build/slc/handoff/``
     - parasitics extracted from the final database

Outline and orientation
-----------------------

The outline was fixed at RTL freeze, and the block's set-up holds these
numbers, so later changes must fit inside it.

.. list-table::
   :header-rows: 1

   * - figure
     - run M
   * - die
     - 345.33 x 231.39 um (79,906 um2), origin at its south-west corner
   * - core
     - 341.01 x 227.07 um (77,433 um2), from (2.16, 2.16) um
   * - placement grid
     - 0.054 x 0.27 um sites, 6,395 sites wide and 857 rows high over the die
   * - utilization after the route
     - 55.97% of the core (cells and macros)

We allow R0 and MY. Both keep the AXI pins on the south edge, facing the
channel controller, and ``clk`` at the south end of its edge, beside the
controller's clock source (*Navanax-SLC specification*, section Floorplan).
MY moves the clock, register, scan and reset pins to the east edge, so two
instances can stand side by side with these pins on their outer edges. MX and
R180 turn the AXI pins to the north and move the clock entry to a north
corner, far from the controller. The four orientations with a quarter turn are
excluded, because they would stand the rows, the gates and the preferred
direction of every routing layer at right angles to the chip's.

Mirroring keeps the placement grid, because the die is a whole number of
sites wide and of rows high. It does change the phase of the pins and of the
supply straps. The die width is not a whole number of M5 pitches, so the
mirrored M5 pins sit 0.006 um off the phase that they have in R0, and an MY
instance is placed on a grid of its own:

===========  =====================================  ==========================
orientation  x of the block's origin                y of the block's origin
===========  =====================================  ==========================
R0           a multiple of 0.432 um                 a multiple of 2.16 um
MY           0.054 um plus a multiple of 0.432 um   a multiple of 2.16 um
===========  =====================================  ==========================

With the chip's tracks made by the platform's track script (M4 and M5 at
0.048 um pitch, offset 0.012 um), these positions put the M4 and M5 pins on
the chip's tracks. They also keep the block's rows on a 0.054 x 0.27 um grid
counted from the chip's origin. The abstract carries no ``SYMMETRY``
statement, so a placer that reads one must be told that MY is allowed.

Pins
----

The abstract has 921 signal pins and the two supply pins. Every signal pin is
0.024 um wide and reaches 0.084 um into the outline. Within a group the pitch
is 0.096 um (two tracks). Positions count from the block's south-west corner
in R0, and the east edge has no pins.

=============  =================================================  ============  ======================  ===========
edge, layer    group                                              pins (in,     span along the edge     length (um)
                                                                  out)          (um)
=============  =================================================  ============  ======================  ===========
south, M5      W channel, ``m_axi_w*``                            291 (1, 290)  x 158.652 to 186.492    27.84
south, M5      R channel, ``m_axi_r*``                            265 (264, 1)  x 186.588 to 211.932    25.34
south, M5      AW channel, ``m_axi_aw*``                          54 (1, 53)    x 212.028 to 217.116    5.09
south, M5      AR channel, ``m_axi_ar*``                          54 (1, 53)    x 217.212 to 222.300    5.09
south, M5      B channel, ``m_axi_b*``                            8 (7, 1)      x 227.580 to 228.252    0.67
north, M5      demand link, ``free_*``                            66 (65, 1)    x 153.852 to 160.092    6.24
north, M5      commit link, ``commit_*``                          66 (1, 65)    x 205.116 to 211.356    6.24
west, M4       ``clk``                                            1 (1, 0)      y 6.156
west, M4       ``scan_out[15:0]``                                 16 (0, 16)    y 18.300 to 20.988      2.69
west, M4       register port, with ``reg_clk``, ``rst_n``,        76 (43, 33)   y 168.636 to 184.860    16.22
               ``reg_rst_n`` and ``scan_mode`` among its pins
west, M4       ``scan_in[15:0]``, ``scan_en``                     17 (17, 0)    y 223.164 to 224.700    1.54
west, M4       ``reg_addr[1:0]``, ``reg_wdata[31:27]``, which     7 (7, 0)      y 224.796 to 225.372    0.58
               the block does not read
=============  =================================================  ============  ======================  ===========

The south edge carries 672 pins over 69.60 um, the north edge 132 and the
west edge 117. Inside the block the output registers of each AXI channel and
link sit near their group, because the ready inputs must reach their enables
within the cycle. The chip's drivers and loads for a group should therefore
stay near the group's span as well.

Supply pins
-----------

``VDD`` and ``VSS`` are pins on M9 only, each made of 11 vertical straps of
1.6 um at a pitch of 32.4 um, running from y 2.151 to 229.239 um. In R0 the VSS straps
are centred at x = 6.16 um plus multiples of 32.4 um and the VDD straps 3.2 um
east of them (9.36 um onward), which leaves 1.6 um between the two straps of a
pair. In MY the pair turns round, with VDD centred at 11.97 um and VSS at
15.17 um from the instance's west edge and again every 32.4 um.

Below the pins, the block's own M8 straps (not pins) run horizontally at the
same width and pitch, VSS centred at y = 6.16 um and VDD at 9.36 um plus
multiples of 32.4 um, seven of each. Signals and the clock's leaf nets are
routed on M2 to M7 and the other clock nets on M6 and M7, and M8 and M9 carry
the supply mesh alone.

The chip's grid meets the block on M9. The chip either lays its M9 straps
exactly on the block's straps (same x and width) or drops V9 vias onto them
from the layer above. Every one of the 22 straps must be fed. Over the block
the chip must not route on M1 to M7, and on M8 and M9 it may lay only this
grid aligned to the block's straps.

Sign-off held each rail at its ideal value along the whole length of its 11 M9
straps and drew the workload's power at TT (130.6 mW at 0.7 V, about 187 mA).
The static drop inside the block was then 15.5 mV on VDD (2.22%) and 16.1 mV
on VSS (2.30%), both at the clock buffer ``clock_region_2_6_7`` near (154.7,
45.1) um. The limit of 3% per rail (21 mV) in the specification is for the
whole path from the supply to the cells. In a hierarchy the drops of the
levels add, so the limit is shared out between them. The chip's grid has
5.5 mV (0.78%) on VDD and 4.9 mV (0.70%) on VSS left, counted to the M9
straps of each instance. Note that this is less than the 1.5% that the
specification planned to leave to the grid (*Navanax-SLC specification*,
section Power).

Keep-outs
---------

The abstract obstructs every routing layer from M1 to M9 and the six threshold
implant layers, each with one rectangle from (0, 0) to (343.17, 231.39) um.
The obstruction stops at the core's east edge, so the 2.16 um margin along the
east edge is open in the abstract. It is empty in the layout as well.

We propose a placement halo of 14 um on every edge. This is the narrowest
channel that the block keeps beside its own macros, for the same reason: a
channel in which cells are placed is at least 14 um wide, because shorter row
segments beside a hard block get no tap cells. The pins are short stubs at
two-track pitch, so the chip's router must leave each pin in the pin's own
layer direction before it can turn, and the 672 AXI pins need a strip free of
cells in front of the south edge to fan out. The chip may route in the halo.
Two instances may abut on their pinless edges (the east edge of an R0
instance against the west edge of an MY instance), as the block's own macros
stand backs together.

Clock
-----

``clk`` enters on the west edge at its south end, on M4, with its pin at x 0
to 0.084 um and y 6.144 to 6.168 um (4.0 um above the core's south edge). A
port buffer (``clk_port_buffer17106``, BUFx24_ASAP7_75t_SL) stands about 3 um
from the pin and drives the 16 tap lines of the tree (*Physical design
notes*, section Clock). ``reg_clk`` enters at y 177.744 um on the same edge
and drives a BUFx16f_ASAP7_75t_SL at (12.6, 167.9) um, the root of a tree from
the stock builder.

The clock check (``make layout-checks``) measured ``clk`` over 14,006 sinks
(13,989 flops and 17 SRAM clock pins), one corner a session, on the final
database and SPEF of run M. Latest and earliest are late arrivals, and skew is
their spread. The mean is the mean arrival (midway between early and late)
over the clock's registers that the port budgets count from, as the sign-off
command's clock group gave it. The latest and earliest ``reg_clk`` arrivals
were not measured on run M.

==================  ============  =============  =========  ==========
clock and corner    latest (ps)   earliest (ps)  skew (ps)  mean (ps)
==================  ============  =============  =========  ==========
``clk`` SS          328.0         271.9          56.1       275.0
``clk`` TT          268.9         225.0          43.9       225.6
``clk`` FF          244.0         203.6          40.5       202.3
``reg_clk`` SS      \-            \-             \-         60.5
``reg_clk`` TT      \-            \-             \-         46.1
``reg_clk`` FF      \-            \-             \-         39.0
==================  ============  =============  =========  ==========

The latest ``clk`` sinks are flops of the rewriter's entry table at SS and of
the record manager's update stage at TT and FF. The earliest are SRAM clock
pins, which see 271.9 to 313.5 ps at SS, 225.0 to 258.1 ps at TT and 203.6 to
233.5 ps at FF, all estimates.

The chip must drive ``clk`` with a transition between 10 ps and 60 ps at the
pin. Sign-off drove it from the constraints' BUFx4, which gives 9.7 ps at FF.
``make clock-edge-hold`` (``scripts/clock_edge_hold.tcl``) times run M at FF
in the functional mode with the clock edge set in place of the driver. The
port budgets still count from the mean arrival, so they move with the edge as
the chip's own flops would. The results are:

===========  ============  ====================  =====================
mode at FF   ``clk`` edge  hold (ps, estimate)   setup (ps, estimate)
===========  ============  ====================  =====================
function     10 ps         +1.2                  121.0
function     60 ps         +1.1                  120.4
===========  ============  ====================  =====================

Clock latency at the AXI ports
------------------------------

``scripts/port_latency.tcl`` finds the registers behind every AXI port and
takes the mean of early and late clock arrival at each. There are 1,648
entries, and a register that serves several ports counts once for each.
``slc_clock_latency.txt`` lists them port by port, and the summary is:

======  ========  =========  ========
corner  min (ps)  mean (ps)  max (ps)
======  ========  =========  ========
SS      259.5     273.3      289.6
TT      212.1     223.9      237.8
FF      189.3     200.2      215.8
======  ========  =========  ========

The chip should balance its clock to the block's mean AXI-port-register
arrival. The controller's flops on the AXI channels should then see ``clk`` at
the block's pin plus the mean latency of the corner, 273.3 ps at SS. The
spread around that mean lies inside the block and was timed at sign-off.
Note that the port budgets count from the mean over all the block's ``clk``
registers (275.0 ps at SS, 225.6 ps at TT, 202.3 ps at FF on run M), 1.7 to
2.1 ps later than the AXI registers' mean. The chip's own timing of the
controller side must use the arrival that it balances to.

Port budgets
------------

The block was signed off against these port delays of the specification,
each counted from the mean clock arrival at the block's registers of its
clock. The block's constraints source a helper that anchors them to the
register nearest that mean at every corner. The hand-off constraints are
written from that session, so each port delay appears with that register's
clock pin as its ``-reference_pin``, chosen at SS (``u_mover.dst_bp_wdata_q[31]``
in run M).

====================================================  ===========  =========  ======  ===
ports                                                 clock        direction  max     min
====================================================  ===========  =========  ======  ===
``m_axi_*`` inputs                                    ``clk``      in         400 ps  0
``m_axi_*`` outputs                                   ``clk``      out        400 ps  0
``free_valid``, ``free_data``                         ``clk``      in         550 ps  0
``free_ready``                                        ``clk``      out        550 ps  0
``commit_ready``                                      ``clk``      in         500 ps  0
``commit_valid``, ``commit_data``                     ``clk``      out        500 ps  0
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  ``reg_clk``  in         4 ns    0
``reg_ack``, ``reg_rdata``                            ``reg_clk``  out        4 ns    0
====================================================  ===========  =========  ======  ===

The port delay is the chip's share of each path. An AXI input must arrive at
the pin within 400 ps of the reference edge, and an AXI output leaves the chip
400 ps for its wire, setup and uncertainty. The minimum delays of 0 ask that
the chip's data at an input change no earlier than the reference edge, and
that the chip's capture of an output need no hold time after it. The budgets
assume of the chip:

- a BUFx4_ASAP7_75t_R driving every input and 10 fF on every output
- 30 ps of setup and 10 ps of hold uncertainty on both clocks
- 5% on-chip variation (derates of 0.95 early and 1.05 late)
- ``clk`` and ``reg_clk`` asynchronous to each other, with the crossings inside
  the block bounded at 1 ns and no hold check
- ``scan_mode`` and ``scan_en`` held at 0 in function

On run M the sign-off command met setup by +14.0 ps at SS and hold by +1.2 ps
at FF in both modes (estimates). Its electrical group found the loads of two
nets over the slew limit at every corner (worst 0.3851 ns at FF), so run M is
not signed off (*Run M*).

Resets
------

The reset contract is that of *Interface of slc*, section Resets. Both resets
are active low, asserted asynchronously and released synchronously inside the
block, each through a two-flop synchronizer in its own clock domain. Each must
be held low for at least 30 ns (3 cycles of ``reg_clk``, 30 of ``clk``) with
both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - effect
   * - ``rst_n``
     - ``clk``
     - clears all engine state, registers and counters. ``free_ready``, every
       AXI valid and ready output and ``commit_valid`` are low from the first
       rising edge of ``clk`` after ``rst_n`` falls, and the register
       handshake is cleared with ``reg_ack`` low.
   * - ``reg_rst_n``
     - ``reg_clk``
     - clears the register handshake on both sides and holds ``reg_ack`` low.
       Engine state and registers are kept.
   * - both
     -
     - as ``rst_n``

After ``rst_n`` rises, the block clears its group table for 131 cycles and
then sets STATUS.READY and raises ``free_ready``. The chip's reset of the core
must also reset the controller's AXI port and the front end's two links
(*Interface of slc*, section Contract with the front end), and the register
requester must share ``reg_rst_n``. The constraints give each reset pin an
input delay of 0 to its own clock, bound the wire from the pin to the first
synchronizer stage at 1 ns and check no hold there.

Scan
----

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds
the registers of ``reg_clk`` and shifts on that clock, and chains 1 to 15 hold
those of ``clk``. The 14,056 scan flops are all in a chain, and the 12
synchronizer flops, which have asynchronous resets, are in none. Every flop
inverts, because SDFH has only a QN output, so a chain of odd length inverts
from ``scan_in`` to ``scan_out``. Chains 1 to 14 are the only ones.

=======  ===========  ==========  ======
chains   clock        flops each  parity
=======  ===========  ==========  ======
0        ``reg_clk``  74          even
1 to 14  ``clk``      933         odd
15       ``clk``      920         even
=======  ===========  ==========  ======

In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. Clock gates are then open and both synchronized resets are held
released inside the block. The shift constraints give ``scan_in``,
``scan_out``, ``scan_en`` and ``scan_mode`` budgets of 4 ns in and out, to
``clk`` for chains 1 to 15 and to ``reg_clk`` for chain 0, with the other
port budgets as in function. Sign-off of the shift mode met setup by
+626.0 ps at SS and hold by +1.2 ps at FF on run M (estimates), at the same
endpoint as in function. The shift simulation
of the final netlist passes on all 16 chains (*Netlist checks*, section
Results). Capture, at-speed test and fault coverage have not been analysed.

Limits of the SRAM timing views
-------------------------------

The fakeram macros have Liberty views at the typical corner only. The
constraints derate their cell delays by 0.90 early and 1.10 late, twice the
margin of the other cells, so a macro read takes 240 ps from its clock pin and
its setup is 50 ps. Every slack of the block, the clock
latency at the SRAM clock pins and every arc of the Liberty models that runs
through an SRAM are therefore estimates. The kit has no layout for the SRAMs,
so ``slc.gds`` holds them as empty cells, and the chip's DRC and LVS must
treat the 17 macros as black boxes, as the block's own sign-off did.

What the chip must time flat
----------------------------

Hold at FF is met by 1.2 ps only in the block's own context. Flat timing at
the chip level can read hold inside a block a few ps worse than the block timed
alone. The Liberty models also
leave out every path inside the block, and their setup and hold arcs at the
ports are single values that do not follow the ``clk`` edge. The chip should therefore time
every instance flat with ``slc.v`` and ``slc.spef``, at FF at least for hold
and at SS for setup. One SPEF serves all four instances, since R0 and MY
leave the wires unchanged. The Liberty models are for floorplanning and
budgets.

The project's Liberty check times each model against flat timing of run M in
the same constraints. ``write_timing_model`` writes the models nominal, without
the 5% OCV and the SRAM derates of sign-off, so the check compares them with
flat timing without derates. Setup and hold at the data inputs then agree
within 5 ps, except at ``m_axi_arready`` (5.5 ps of hold at SS). Each output
has one clock-to-output arc, the late one, so the model's earliest output
change is up to 56 ps later than flat timing gives on the functional outputs,
which is optimistic for hold on the chip's side, and its latest is up to 23 ps
later, which is pessimistic. The
chip must add its own OCV margin to any timing that uses the models. The
largest differences by interface and corner are in the run record of the
Liberty check.
