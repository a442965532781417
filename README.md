# Navanax-SLC

Navanax-SLC is the size-class slab consolidator of a CXL memory expander. One
instance serves one DDR5-8000 channel and 8 GB of compressed space. In the
background it moves live objects from the emptiest 1 MB slabs of a size class
into the fullest, tells the front end where each moved object now lives, and
returns emptied slabs to the free pool. The block is `slc`, flat in ASAP7 at
1.0 GHz, with 17 SRAM macros, an AXI4 master to the channel controller, a
demand link for frees, a commit link for moves, and a register port on its own
clock.

![slc after placement (run place-2)](doc/images/place.png)

The block is **not signed off**. It has been taken through placement. The
clock tree, routing, GDS and a full sign-off run are not done yet.

## Targets

Figures name the run that made them (see `runs/runs.csv`). Bench figures come
from `make bench` at the commit that this README was last changed in.

| target (specification) | limit | measured | run | state |
|---|---|---|---|---|
| core clock | 1.0 GHz, WNS >= 0 at SS with 5% OCV | WNS -38.3 ps, TNS -9.43 ns at placement, ideal clocks | place-2 | open |
| size | about 50,000 cells, at most 100,050 | 63,841 logic cells (69,433 in all) at `PMT_ENTRIES` 16 | place-2 | estimate above plan, see *Navanax-SLC specification*, Units |
| outline | rectangle 1.5:1, east-west, 53% | 341.0 x 227.3 um core, 53.0% at set-up, 54.1% placed | place-2 | met at placement |
| pin edges | AXI south, links north, register and scan west | placed so by the floorplan | place-2 | met, checked by `scripts/check_floorplan.tcl` |
| object throughput | 128 cycles per 4 KB object | 128.0 (also 128.0 after AW and W were held) | bench `workload`, `backpressure` | met |
| record throughput | 2 cycles per update | 2.1 | bench `workload` | open |
| all-crossing burst | about 4 cycles per update (specification) | 17.3 | bench `groups` | open |
| FREE_ACK latency | 6 cycles without contention | at most 5 | bench `workload` | met |
| mutants | 85% of 30, 70% of 20 | 63% (19 of 30), 65% (13 of 20) | `signoff --only mutants` at 23b6a2c | open |
| clock insertion | at most 350 ps | 463 ps on the first netlist, not yet on the present RTL | clock trial F | open |
| clock skew | at most 80 ps | 70 ps on the first netlist, not yet on the present RTL | clock trial F | open |
| hold buffers | under 10% of cell area | not measured | | open |
| SLVT cells | at most 28% | not measured | | open |
| signal layers | M1 to M7, M8 and M9 power | set in the flow, not routed | | open |
| static IR drop | at most 3% per rail | estimate 1.3%, not analysed | | open |
| scan | chains of at most 1,000 flops | 16 chains, at most 901 flops | trial 1 | met at placement |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`).
- The two protocol models (`make model`), which pass.
- The RTL at full size and the self-checking testbench. All nine bench runs
  pass.
- Constraints for both modes, and the flow through placement, with the CI
  checks of the floorplan and the constraints.

Open (listed in `signoff/pending` where the sign-off tool judges them):

- The record throughput (2.1 cycles against 2) and the all-crossing rate of the
  record manager (17.3 cycles against about 4).
- Mutants: the bench catches 19 of 30 drawn over all modules (85% needed) and
  13 of 20 in control logic (70% needed). The survivors need better tests.
- Coverage is not run yet (from RTL freeze on).
- Placed timing is 38 ps short of the period.
- Clock tree, routing, GDS, sign-off, hand-off views and the clock latency at
  the AXI ports. The clock stage and global routing run, but not yet to the
  targets: on the first netlist global route converged with no overflow at
  -174.3 ps (run global-route-E), and the tree reached 463 ps of insertion
  against 350 ps (*runs*, clock trials). The first detailed route of the
  present RTL converged to four M4 spacing markers, one at each stacked
  staging pair, which need a gap and a hard blockage between the two macros of
  a bank (*runs*, detailed route). No GDS has been written yet.
- Review case S5 (a source with an unreadable object is picked again by every
  job).

## Building

The project needs these installed tools: the sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module, and `rumur` for `make model` (installed from the distribution when
missing). It uses the ASAP7 platform of OpenROAD-flow-scripts in place
(`FLOW_HOME`), and copies none of its files.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | builds and runs every bench run |
| `make model` | the Murphi models (outside CI, about 7 minutes) |
| `make model-check` | the Python model's self-test and the generated cases |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | flow stages, each saving a database under `build/slc` |
| `make four-state`, `make scan-shift` | the project's own reset and scan checks |
| `make check-flow-faults`, `make check-floorplan-fault` | plant faults to show that the flow checks fail |

`build/` is a scratch folder. CI runs `.ci/run` on a clean checkout.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power.
- `doc/interface.rst`: ports, messages, registers and behaviour at the ports.
- `doc/microarchitecture.rst`: units and pipelines.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/models.rst`: the protocol models.
- `doc/verification.rst`, `doc/checks.rst`: the bench and the project's own checks.
- `doc/physical.rst`: floorplan, grid, clock and placement notes.
- `runs/`: the runs table and a record of each run that decided something.
