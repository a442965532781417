# Navanax-SLC

Navanax-SLC is the size-class slab consolidator of a CXL memory expander. One
instance serves one DDR5-8000 channel and 8 GB of compressed space. In the
background it moves live objects from the emptiest 1 MB slabs of a size class
into the fullest, tells the front end where each moved object now lives, and
returns emptied slabs to the free pool. The block is `slc`, flat in ASAP7 at
1.0 GHz, with 17 SRAM macros, an AXI4 master to the channel controller, a
demand link for frees, a commit link for moves, and a register port on its own
clock.

![slc after detailed routing, run A](doc/images/route.png)

The block is **not signed off**. Run A took an earlier netlist (RTL of commit
`36e6fd5`) through detailed routing, GDS and a full run of the sign-off
command, which gave SIGNOFF FAIL. Run D, with the present flow and the RTL of
`3a58bf9`, reached global routing on propagated clocks, and its detailed route
had not converged when these figures were written. Setup timing is the main
open item.

## Targets

Figures name the run that made them (`runs/runs.csv` and the records in
`runs/`). Run A's sign-off ran `signoff run signoff/slc.toml` in full at SS, TT
and FF, on SPEF that the tool extracted itself. Run D's figures come from the
flow's own reports at global route. Bench figures come from `make bench` on
the commit that this README was last changed in. All SRAM timing rests on the
typical-only fakeram views, derated by 10%, so every slack is an estimate.

| target (specification) | limit | measured | run | state |
|---|---|---|---|---|
| core clock | 1.0 GHz, setup WNS >= 0 at SS, 5% OCV, 30 ps uncertainty | -211.4 ps (3,597 endpoints) | sign-off, run A | open |
| | | -125.3 ps, TNS -104.6 ns, propagated clocks | global route, run D | open |
| hold | >= 0 at SS, TT and FF, 10 ps uncertainty | -0.3 ps at FF (func), -62.9 ps at FF (shift, scan inputs) | sign-off, run A | open, scan inputs repaired in the flow since |
| size | about 50,000 cells, at most 100,050 logic cells | 62,079 logic cells (67,692 in all) at `PMT_ENTRIES` 16; about 2,500 more since the record-manager change | synthesis, run D | above the plan, reported as measured |
| outline | rectangle 1.5:1, east-west, 53% | 338.0 x 225.2 um core, 53.0% at set-up, 55.4% after global route | run D | met |
| pin edges | AXI south, links north, register and scan west | placed so, each channel's pins grouped | run D | met, checked in CI |
| clock insertion | at most 350 ps to every flop and SRAM pin, SS | 311.1 ps over 12,794 sinks (estimated parasitics) | global route, run D | met on estimates, not yet on extracted wires |
| clock skew | at most 80 ps | 37.2 ps SS, 28.8 ps FF (estimated) | global route, run D | met on estimates |
| hold buffers | under 10% of cell area | 6.11% | global route, run D | met |
| SLVT cells | at most 28% | 8.24% | global route, run D | met |
| signal layers | M1 to M7, M8 and M9 power | routed so, sign-off routing check passes | sign-off, run A | met |
| static IR drop | at most 3% per rail | 2.34% (16.4 mV), ideal supplies on the M9 pins | sign-off, run A | met |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, drc and lvs pass | sign-off, run A | met on run A |
| scan | chains of at most 1,000 flops | 16 chains, at most 852 flops, `reg_clk` on chain 0 | run D | met |
| object throughput | 128 cycles per 4 KB object | 128.0, also 128.0 after AW and W were held | bench `workload`, `backpressure` | met |
| record throughput | 2 cycles per update | 2.0 as printed (2.010 to three decimals) | bench `workload` | met as the goal reads it, 0.5% over at three decimals |
| all-crossing burst | about one update per five cycles (specification) | 4.8 | bench `groups` | met; the plan's estimate was about four |
| FREE_ACK latency | 6 cycles without contention | at most 5 | bench `workload` | met |
| coverage | 90% of lines and branches | 99.4% of lines, 98.3% of branches | `signoff --only coverage` | met |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 15 of 20 | `signoff --only mutants` | open (all modules) |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the two protocol models (`make model`).
- The RTL at full size and the self-checking testbench: all twelve runs pass,
  with line and branch coverage above the bars.
- Constraints for both modes, the flow from synthesis to GDS with the hand-off
  views, and the CI checks of floorplan, constraints and placement.
- The clock tree: 16 placed lines to tap regions with H-trees below them, which
  meets insertion and skew on estimated parasitics (`runs/clock-trunk.rst`).
- Run A's sign-off passed equivalence, gate simulation on both netlists, LVS,
  DRC, routing, grid, IR drop, power and the constraint checks.

Open (in `signoff/pending` where the sign-off tool judges them):

- Setup timing: -125.3 ps at global route in run D. The worst paths run from the
  mover's candidate state through about 28 gates of the rewriter's serial
  arbitration into the pending-move entry states and the commit FIFO
  (`runs/runs-bcd.rst`). That stage decides FREE, MOVE, return, release,
  insert, scan and retire in one cycle as the plan's single serialization point,
  and pipelining it is the next RTL change.
- Run D's detailed route was still converging (925 router violations after
  13 iterations, against 0 for run A). Its pin groups and double-width clock
  wires are the changes against run A, and the router's markers have not been
  read yet. The ECO stage has run only without its detailed route, on run A's
  database.
- Run A's sign-off failures that the flow now addresses, not yet confirmed by a
  sign-off run: ideal clocks in the stages after the tree, slew on the
  scan-enable trees, hold on the scan inputs, unbuffered scan inputs, the
  `reg_clk` chain's ports constrained on `clk`, and the commit link's reserved
  bits not listed (`runs/signoff-a.rst`).
- Mutants: 23 of 30 over all modules. Six survivors change nothing visible at
  the ports by a reading of the RTL, which is no proof.
- Review case S5: the set-aside rule is in place, and the bench has no case with
  a lone failed slab yet.
- The record manager's change (`fee54e9`) came after run D, so no layout run
  has it beyond a placement at -18.7 ps on ideal clocks.
- RTL freeze is not declared, and coverage is not yet part of CI.

## Building

The project needs these installed tools: the sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module, and `rumur` for `make model` (installed from the distribution when
missing). It uses the ASAP7 platform of OpenROAD-flow-scripts in place
(`FLOW_HOME`), and copies none of its files.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench and mutants, the model self-test, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | builds and runs every bench run |
| `make model` | the Murphi models (outside CI, about 7 minutes) |
| `make synth` ... `make route`, `make eco`, `make final`, `make gds` | flow stages, each saving a database under `build/slc` |
| `make handoff` | LEF, netlist, SPEF, constraints, GDS and one Liberty view per corner under `build/slc/handoff` |
| `make signoff` | rebuilds to GDS and the hand-off views, runs `signoff run signoff/slc.toml` in full and the project's own layout, four-state and scan checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make four-state`, `make scan-shift`, `make layout-checks` | the project's own checks |
| `make check-flow-faults`, `make check-floorplan-fault`, `make check-layout-faults`, `make four-state-fault`, `make scan-shift-fault` | plant faults to show that each own check fails |

`make signoff FINAL_FROM=route` takes the final views from the detailed route
and leaves the ECO stage out. `build/` is a scratch folder. CI runs `.ci/run`
on a clean checkout.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power.
- `doc/interface.rst`: ports, messages, registers and behaviour at the ports.
- `doc/microarchitecture.rst`: units and pipelines.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/models.rst`: the protocol models.
- `doc/verification.rst`, `doc/checks.rst`: the bench and the project's own checks.
- `doc/physical.rst`: floorplan, grid, clock, routing and hand-off notes.
- `runs/`: the runs table, the sign-off figures and a record of each run that decided something.
