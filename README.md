# Navanax-SLC

Navanax-SLC is the size-class slab consolidator of a CXL memory expander. One
instance serves one DDR5-8000 channel and 8 GB of compressed space. In the
background it moves live objects from the emptiest 1 MB slabs of a size class
into the fullest, tells the front end where each moved object now lives, and
returns emptied slabs to the free pool. The block is `slc`, flat in ASAP7 at
1.0 GHz, with 17 SRAM macros, an AXI4 master to the channel controller, a
demand link for frees, a commit link for moves, and a register port on its own
clock.

![slc after the ECO route, run G](doc/images/route.png)

The block is **not signed off**. Run G takes the RTL frozen at commit
`08cf085` (specification, RTL freeze) with the flow of `ecbb14d` through
synthesis, placement, the clock tree and global and detailed routing, and the
ECO stages of commit `b1c866a` on its routed database: extraction, repair of
setup and hold on the extracted wires, and a detailed route of the result. The
final views, GDS and hand-off views come from the ECO's database, and `make
signoff SIGNOFF_FLAGS=--record` ran the sign-off command in full on it at SS,
TT and FF in both modes (`runs/signoff-g.rst`). Setup misses by 32.8 ps on
five AXI write-address endpoints, hold by 2.5 ps on one W-data endpoint at FF,
and 72 pins break the slew limit. Everything else that the sign-off command
judges passes, the netlist-to-RTL comparison included.

## Targets

Figures name the run that made them (`runs/runs.csv` and the records in
`runs/`). Sign-off figures come from the sign-off command on run G after its
ECO (`runs/signoff-g.rst`, with its figures in `runs/signoff.csv`), on the SPEF
that the command extracted itself. The project's own layout checks ran on run G
after the ECO as well. All SRAM timing rests on the typical-only fakeram
views, derated by 10%, so every slack is an estimate.

| target (specification) | limit | measured | run | state |
|---|---|---|---|---|
| core clock | 1.0 GHz, setup WNS >= 0 at SS, 5% OCV, 30 ps uncertainty | -32.8 ps, 5 endpoints (`m_axi_awlen`), TNS -73 ps | sign-off, run G after the ECO | open |
| hold | >= 0 at SS, TT and FF, 10 ps uncertainty | -2.5 ps at FF in both modes, 1 endpoint (`m_axi_wdata[95]`) | sign-off, run G after the ECO | open |
| size | about 50,000 cells, at most 100,050 logic cells | 65,111 logic cells (71,124 in all) at `PMT_ENTRIES` 16 | synthesis, run G | above the plan, reported as measured |
| outline | rectangle 1.5:1, east-west, 53% | 339.8 x 226.5 um core, 53.0% at set-up, 55.4% after the ECO (cells and macros) | run G | met |
| pin edges | AXI south, links north, register and scan west | placed so, each channel's pins grouped | run G | met, checked in CI |
| clock insertion | at most 350 ps to every flop and SRAM pin, SS | 351.0 ps SS (`u_stage0_lo` SRAM clock pin), 297.8 ps TT, 280.4 ps FF over 13,391 sinks (flow extraction) | `make layout-checks`, run G after the ECO | open, 1.0 ps over |
| clock skew | at most 80 ps | 65.3 ps SS, 57.9 ps TT, 61.0 ps FF | `make layout-checks`, run G after the ECO | met |
| hold buffers | under 10% of cell area | 7.34% | `make layout-checks`, run G after the ECO | met |
| SLVT cells | at most 28% | 7.14% of 83,305 cells | `make layout-checks`, run G after the ECO | met |
| clock slew | 60 ps (sign-off) | within the limit | sign-off `clocks`, run G after the ECO | met |
| slew | Liberty and constraint limits | 72 pins at SS, worst 0.4155 ns against 0.32 ns (one net behind an RVT INVx1, and scan-enable pins at up to 0.343 ns) | sign-off, run G after the ECO | open |
| netlist against RTL | final netlist's registers follow the RTL | passes | sign-off `rtl` and `equiv`, run G after the ECO | met |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, drc and lvs pass | sign-off, run G after the ECO | met |
| power grid | grid, power and IR checks of the sign-off command | grid, power and ir pass | sign-off, run G after the ECO | met |
| scan | chains of at most 1,000 flops | 16 chains, at most 892 flops, `reg_clk` on chain 0, shift simulation of the final netlist passes on every chain | `make layout-checks`, run G after the ECO | met |
| object throughput | 128 cycles per 4 KB object | 128.0 | bench `workload`, sign-off run G | met |
| record throughput | 2 cycles per update | 2.0 | bench `workload`, sign-off run G | met |
| coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches | mutant check of `888ebac` | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | mutant check of `888ebac` | met |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the two protocol models (`make model`).
- The RTL at full size and the self-checking testbench: all runs pass on the
  RTL and on both netlists, with line and branch coverage above the bars.
  The runs take 7.2 s of processor time together in sign-off, under the 40 s
  that the sign-off command advises, and each has a watchdog at two to three
  times its length, so no mutant is left hung (*Verification of slc*,
  Watchdog and Results). The gate simulations have not been run on the bench
  with these watchdogs.
- Constraints for both modes, the flow from synthesis to GDS with the ECO
  stages and the hand-off views, and the CI checks of floorplan, constraints
  and placement.
- RTL freeze at `08cf085`, with the die (79,445 um2) and core (76,979 um2)
  of its synthesis in the specification and `runs/runs.csv`; coverage and
  mutants run in CI and meet their bars.
- Detailed routing and the ECO route: run G converged to no router and no
  antenna violations both times (`runs/route-g.rst`, `runs/eco-g.rst`).
- Sign-off on run G after the ECO: netlist against RTL, equivalence, gate
  simulation, clocks (slew included), DRC, LVS, grid, power and IR pass.

Open (in `signoff/pending`):

- Setup: -32.8 ps at SS on `m_axi_awlen[5]` to `[7]` and two more endpoints
  from `u_mover.write_cursor[0]`, 27 cells of burst-length logic, all SLVT,
  with 40 ps of clock skew against it. The ECO's estimate reached -8.0 ps, and
  the rerouted wires took that back. The fix is a register stage in the
  burst-length logic of `slc_mover`, an RTL change after the freeze with this
  report as its reason, or useful skew on the three registers.
- Hold: one W-data endpoint, -2.5 ps at FF in both modes. The ECO took hold
  from -22.4 ps to this with 28 delay cells in front of the failing pins.
- Slew: 72 pins at SS. The worst net sits behind an INVx1 in RVT, which looks
  like a resize by the ECO's `repair_timing -hold` (it also made the worst hold
  endpoint 8.6 ps worse), and scan-enable pins in the mover reach 0.343 ns.
  The ECO stage has no slew repair, because `repair_design` stops there
  (RSZ-0074).
- Clock insertion: 351.0 ps at SS to the clock pin of the SRAM
  `u_mover.u_stage0_lo.u_ram`, 1.0 ps over the limit, on the flow's
  extraction. Run F read 339.3 ps after the tree's estimate of 375.7 ps; run G's
  estimate was 374.6 ps. The route of run G before the ECO was not measured,
  so where the 11.7 ps over run F came from has not been traced.

## Building

The project needs these installed tools: the sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module, and `rumur` for `make model` (installed from the distribution when
missing). It uses the ASAP7 platform of OpenROAD-flow-scripts in place
(`FLOW_HOME`), and copies none of its files.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants, the model self-test, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | builds and runs every bench run |
| `make model` | the Murphi models (outside CI, about 7 minutes) |
| `make synth` ... `make route`, `make eco-repair`, `make eco`, `make final`, `make gds` | flow stages, each saving a database under `build/slc` (`make eco-repair` extracts the route first) |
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
