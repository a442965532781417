# Navanax-SLC

Navanax-SLC is the size-class slab consolidator of a CXL memory expander. One
instance serves one DDR5-8000 channel and 8 GB of compressed space. In the
background it moves live objects from the emptiest 1 MB slabs of a size class
into the fullest, tells the front end where each moved object now lives, and
returns emptied slabs to the free pool. The block is `slc`, flat in ASAP7 at
1.0 GHz, with 17 SRAM macros, an AXI4 master to the channel controller, a
demand link for frees, a commit link for moves, and a register port on its own
clock.

![slc after detailed routing, run F](doc/images/route.png)

The block is **not signed off**. Run F took the RTL of commit `fa2e8ae` with
the flow of `f0f3709` from a clean work tree through synthesis, placement, the
clock tree, global and detailed routing, GDS and the hand-off views, and ran
`make signoff` on it (sign-off command in full at SS, TT and FF, both modes,
and the project's own checks). Its figures below are still the sign-off
figures of the block.

The RTL is frozen at commit `08cf085` (specification, RTL freeze), after a
round of timing changes that run F's setup report called for. Run G takes the
frozen RTL with the flow of `ecbb14d`: it reached -50.1 ps and -0.40 ns of TNS
at global route, against run F's -67.5 ps and -34.8 ns, with eight endpoints
left (`runs/global-route-g.rst`). Its detailed route converged to no
violations, and on the flow's extraction it reads -32.3 ps of setup on four
AXI write endpoints and -22.4 ps of hold at FF (`runs/route-g.rst`). Run G's
ECO, GDS and sign-off have not been run.

## Targets

Figures name the run that made them (`runs/runs.csv` and the records in
`runs/`). Sign-off figures come from `make signoff FINAL_FROM=route
SIGNOFF_FLAGS=--record` on run F (`runs/signoff-f.rst`, with its figures in
`runs/signoff.csv`), on the SPEF that the sign-off command extracted itself. Flow figures come from
the flow's own reports of run F. All SRAM timing rests on the typical-only
fakeram views, derated by 10%, so every slack is an estimate.

| target (specification) | limit | measured | run | state |
|---|---|---|---|---|
| core clock | 1.0 GHz, setup WNS >= 0 at SS, 5% OCV, 30 ps uncertainty | -100.7 ps, 1,118 endpoints, TNS -18.4 ns | sign-off, run F | open |
| hold | >= 0 at SS, TT and FF, 10 ps uncertainty | -1.4 ps at FF (func, 1 endpoint), -9.1 ps at FF (shift, 4 scan-input endpoints) | sign-off, run F | open |
| size | about 50,000 cells, at most 100,050 logic cells | 64,885 logic cells (70,844 in all) at `PMT_ENTRIES` 16 | synthesis, run F | above the plan, reported as measured |
| outline | rectangle 1.5:1, east-west, 53% | 339.6 x 226.5 um core, 53.0% at set-up, 55.46% after routing | run F | met |
| pin edges | AXI south, links north, register and scan west | placed so, each channel's pins grouped | run F | met, checked in CI |
| clock insertion | at most 350 ps to every flop and SRAM pin, SS | 339.3 ps SS, 285.7 ps TT, 262.5 ps FF over 13,286 sinks (flow extraction) | `make layout-checks`, run F | met |
| clock skew | at most 80 ps | 61.3 ps SS, 51.4 ps TT, 47.5 ps FF | `make layout-checks`, run F | met |
| hold buffers | under 10% of cell area | 6.62% | `make layout-checks`, run F | met |
| SLVT cells | at most 28% | 6.35% | `make layout-checks`, run F | met |
| clock slew | 60 ps (sign-off) | 67.2 ps at TT on 18 W FIFO clock pins | sign-off `clocks`, run F | open |
| slew | Liberty and constraint limits | 36 scan-enable pins at 0.3279 ns against 0.32 ns | sign-off, run F | open |
| netlist against RTL | final netlist's registers follow the RTL | run G's netlist at global route: all registers and outputs proved equal but three points on 20,000 random cycles (run F's failed on 5,233 registers, from array words packed under other words' names and recoded state machines in synthesis) | `signoff run --only rtl,equiv` on run G's global-route database | met on run G before detailed routing |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, drc and lvs pass | sign-off, run F | met |
| power grid | grid, power and IR checks of the sign-off command | grid, power and ir pass | sign-off, run F | met |
| scan | chains of at most 1,000 flops | 16 chains, at most 885 flops, `reg_clk` on chain 0, shift simulation of the final netlist passes | `make layout-checks`, run F | met |
| object throughput | 128 cycles per 4 KB object | 128.0 | bench `workload`, sign-off run F | met |
| record throughput | 2 cycles per update | 2.0 | bench `workload`, sign-off run F | met |
| coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches | mutant check of `7b535f5` | met |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | mutant check of `7b535f5` | met |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the two protocol models (`make model`).
- The RTL at full size and the self-checking testbench: all runs pass on the
  RTL and on both netlists, with line and branch coverage above the bars.
- Constraints for both modes, the flow from synthesis to GDS with the hand-off
  views, and the CI checks of floorplan, constraints and placement.
- Detailed routing: run F converged to no router and no antenna violations
  with the clock lines at double spacing only (`runs/route-f.rst`).
- RTL freeze at `08cf085`, with the die (79,445 um2) and core (76,979 um2)
  of its synthesis in the specification and `runs/runs.csv`; coverage and
  mutants run in CI and meet their bars.

Open (in `signoff/pending`):

- Setup timing: -100.7 ps at SS on run F's route, with 1,118 failing
  endpoints. The ECO stage's Vt swaps and sizing took run F's extracted design
  to +0.08 ps before its incremental detailed route broke 10,598 nets and
  stopped (`runs/eco-f.rst`); the stage now routes every signal net again from
  the updated guides, which has not been run. Run G reads -32.3 ps on four
  endpoints after detailed routing, on the flow's extraction (`runs/route-g.rst`).
- Hold: one functional endpoint at FF by 1.4 ps and four scan-input
  endpoints in shift mode by up to 9.1 ps on run F.
- Slew: 36 scan-enable pins in the mover, 8 ps over the limit, and 18 clock
  pins of the W FIFO at 67.2 ps against 60 ps at TT, on run F. Run G's tree
  allows 32 leaves under one net, so that no leaf drives 51 flops again, and the
  ECO halves any leaf of over 44 flops.
- The sign-off `rtl` comparison failed on run F. The cause was in synthesis
  (array words packed under other words' names, recoded state machines), and
  run G's netlist at global route passes it and `equiv`. The routed run G has
  not been through the full sign-off yet.
- The clock insertion met the limit on run F's extraction only after the
  tree's estimate read 375.7 ps (`runs/clock-f.rst`), so the margin is 11 ps.
  Run G's tree estimate reads 374.6 ps.
- The bench runs take 42 s together in sign-off, over the 40 s the sign-off
  command advises, and 13 mutants are caught only by the run time limit of the
  mutant runs (*Verification of slc*).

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
