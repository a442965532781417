Run K: the RTL of the metadata and record-rate mends
=====================================================

Run J carried the six mends of release 1.0 and failed sign-off on slew alone.
Two more rules failed at the ports of that RTL: the metadata write gates of the
mover and the record manager wrapped with many writes in flight, and the record
rate fell to 2.015 to 2.100 cycles an update when every freed slab lay in one
record bank. Commits ``2b2589e`` and ``ce6dc2c`` mend both, and the bench runs
``releases`` and ``loads`` and the one-bank case of ``recordrate`` fail on the
RTL before them (*Verification of slc*, Late write responses). Run K lays this
RTL out from synthesis in an empty build folder, eight threads a stage and
twelve for the detailed routes, with the ECO slew margins of ``9e67c8d``.

Flow
----

.. code-block:: text

   synth_cells 75620
   logic_cells 69239
   [INFO FLW-0033] tap padding pass 0: regions' latest flops 366.2 to 386.3 ps, target 383.8 ps, pad delay 20.2 ps

The RTL synthesizes to 2,041 logic cells more than run J's (69,239 against
67,198), for the record buffer and the wider metadata counts. The first
placement of ``2b2589e`` read -3.1 ps at SS on ``u_records.s1_entry_q``, whose
entry compare waited for the arbiter's slab select, and ``ce6dc2c`` moved that
compare a stage later. The placed database then read -5.7 ps (run J: -22.0).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - run J (ps)
   * - place
     - -5.7
     - -22.0
   * - clock
     - -97.1
     - -93.5
   * - global route, first pass
     - -203.5
     - -126.1
   * - global route, after repair (first try)
     - -98.3
     - -18.4
   * - global route, delay cells sized before the hold repair
     - -107.4
     -
   * - global route, delay cells sized after the hold repairs
     - -68.2
     - -18.4

The first global route ended at -98.3 ps, on the paths from ``commit_ready`` to
``commit_data``. Each went through an HB4xp67 of 181 ps at SS that the
global-route stage's hold repair had put in. The ``commit_data`` flops sit on
clock line 7, whose delay is nearly the same at both corners, as long wires
would make it (its inverters take 30 to 38 ps at FF, those of line 14 16 to
25 ps): they are clocked at 316.9 ps at SS and 300.9 ps at FF, against the
reference register's 390.6 and 216.1. The input's budgets are counted from the
reference, so the flops are early for setup at SS and late for hold at FF. An
STA session on the global-route database read 67.7 ps of hold slack at FF
through the delay cell, so it was far larger than hold needed. The detailed
route had started behind the stage and was stopped.

A step that sized such delay cells down right after the setup repair changed
6 cells and left the stage at -107.4 ps, now on the paths from
``m_axi_wready`` to ``m_axi_wdata`` through two HB4xp67 of 168 and 166 ps,
because the cells are put in by the hold repairs that come after it. The step
(``size_down_delay_cells``, shared with the ECO) now runs after both hold
repairs, in the functional mode and before legalization: each delay cell on a
path inside the setup margin goes one size down a pass where hold keeps its
margin.

With the step after the hold repairs (``bb89dc7``), 189 delay cells went one
to four sizes down, and the stage ended at -68.2 ps (TNS -4.3 ns against
-11.7 ns before), hold +11.1 ps, with no overflow:

.. code-block:: text

   [INFO FLW-0053] delay cells on setup paths, pass 4: 70 changed, setup -64.5 ps, hold 8.6 ps
   [INFO FLW-0054] 189 delay cells sized down

   Startpoint: m_axi_wready (input port clocked by clk)
   Endpoint: m_axi_wstrb[13]$_DFFE_PP_
        5   10.2   33.7   37.4  919.0 ^ place14354/Y (BUFx5_ASAP7_75t_L)
       27   30.9  243.8  130.7 1049.7 ^ hold25865/Y (BUFx2_ASAP7_75t_R)
       42   39.5   96.5   67.4 1117.0 ^ place14350/Y (BUFx6f_ASAP7_75t_L)
       37   32.5  142.2  138.0 1255.0 ^ place14349/Y (BUFx3_ASAP7_75t_L)
                             -68.2   slack (VIOLATED)

The worst paths now run from ``m_axi_wready`` to the W registers through a
BUFx2 that the hold repair put on a net of 27 loads (130.7 ps at SS, slew
244 ps) and a BUFx3 of 37 loads. The delay-cell step does not touch them,
since they are buffers, and no setup repair runs after the hold repairs. The
same inversion of the clock across corners is behind them: the W registers
need delay at FF and have none to spare at SS.

A detailed route was started on this database and stopped after a minute,
because it could not end before the machine's runs were to stop. An STA
session on the database then tried the next step here: a fresh global route
read -65.7 ps (TNS -4.5 ns) and hold -18.0 ps, and ``repair_timing -setup``
with sizing, pin swaps and Vt swaps (2,000 moves, the stage's 30 ps margin)
after the hold repairs took it to -43.7 ps (TNS -0.59 ns). The port paths were then met, and
the worst path was ``job_slots[10]`` to ``u_mover.u_count.group_count_q[34]``,
about 25 cells of SLVT logic in the mover's group count, captured at
299.5 ps, about 90 ps before the reference register's clock. A hold repair
after it found 410 endpoints under the 15 ps margin, put in 2 buffers and
stopped (RSZ-0064), leaving setup at -41.8 ps (TNS -0.79 ns), still on the
group count, and hold at -9.0 ps. So the setup repair gives the port paths
back their setup, but hold at FF then needs delay that the repair will not
add against their setup.

Next for run K: the port registers that are early at SS and late at FF want
a clock that scales with the corner as the reference register's does, so the
clock stage is where to look first; then a setup repair after the
global-route hold repairs, and the group count path (useful skew, or a
register stage with its reason) before the detailed route.

The second try at the global-route stage was started with ``make
global-route``, and make rebuilt synthesis, the floorplan and the power grid
first, because a bench edit of ``design.json`` (its run list) had made the
netlist look out of date. That rebuild was stopped in global placement, and
the placement and clock databases of the first build were kept by touching
them. The netlist came out the same: a third synthesis of the same RTL in
another folder gave a ``synth.v`` equal byte for byte to the one in run K's
folder. The floorplan and power-grid databases in the folder are therefore
the rebuilt ones, and the stages from global placement on come from the first
build. ``design.json`` holds the bench's settings as well as the RTL file
list, so any bench edit restarts the layout from synthesis in make's view.

The detailed route was started a second time on this database, with the flow
of ``bb89dc7``, and stopped after 57 minutes at the end of its first iteration
(30,748 violations). A global route run again in an STA session read -65.7 ps
over 183 endpoints, most of them on the record manager's issue path and the
mover's map row count (*Run L*), which sizing alone had not closed in the
trial above. Run K was therefore left at the global route, and run L lays out
the RTL with those two paths shortened and the clock leaves padded.
