# Navanax-SLC

Navanax-SLC is the size-class slab consolidator of a CXL memory expander. One
instance serves one DDR5-8000 channel and 8 GB of compressed space. In the
background it moves live objects from the emptiest 1 MB slabs of a size class
into the fullest, tells the front end where each moved object now lives, and
returns emptied slabs to the free pool. The block is `slc`, flat in ASAP7 at
1.0 GHz, with 17 SRAM macros, an AXI4 master to the channel controller, a
demand link for frees, a commit link for moves, and a register port on its own
clock.

<img src="doc/images/place.png" alt="slc placed, run L" width="49%"> <img src="doc/images/route.png" alt="slc after the ECO route, run L: macros named, power grid on M7 to M9, signal routing in grey" width="49%">

Placement of run L (left) and the routed block after the ECO of run L's
rebuild at `a36805f` (right, `build/slc/final.png`, drawn by
`flow/lib/layout_image.py` from the final GDS). The routed picture names the 17 SRAM macros and draws the M7 to M9
power grid over the signal routing on M2 to M7.

Release 1.0 is commit `20fad2d`, and it is **signed off**: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit with an empty build
folder rebuilt run H from synthesis to GDS and the hand-off views, and the
sign-off command ended in `SIGNOFF PASS slc: 31 passed; not applicable: frozen,
antenna, levels`, with its release bars, the planted faults and the goal on the
frozen die area (`runs/release-1.0.rst`, release notes in
`doc/release_notes.rst`). The project's own layout, four-state and scan checks
pass. The project's Liberty check fails and is listed open (below). Run H takes
the RTL frozen at `08cf085` with one change after the freeze (`2124ee5`, the
write-burst set-up in the mover, whose reason is run G's setup report), the
flow of `fdfd2a2` through synthesis, placement, the clock tree and global and
detailed routing, and the ECO stages of `8a04db3` on its routed database. Every
database of the release rebuild, from the floorplan to the ECO route, and the
final netlist are the same files byte for byte as in run H's first build
(`runs/signoff-h.rst`).

The RTL at the head of `main` is not release 1.0. Six defects were found at
release 1.0's ports and are mended in the RTL (the changes after the freeze in
the specification): a job ended, and cleared its source slots, when its MOVEs
were issued rather than accepted; list edits and zero counts of the record
manager acted on stale decisions, so that slabs were released twice or with a
live object and released slabs were taken again; a map load or RELEASE could
pass a byte write that had no response yet; a source set aside after a map
error was given back at once; the record rate fell to 2.01 cycles an update at
natural crossings; and a reset of one register-port domain changed the other
domain's synchronizer outputs between its clock edges. Each has a bench part
that fails on release 1.0 and passes now, or, for the reset crossings, the
reset path check (`make reset-paths`). Run J lays the mended RTL out from
synthesis with the flow of run H, an ECO whose clock and delay-cell steps were
reworked on its route, and a Vt swap stage on the ECO route (`runs/run-j.rst`).
The sign-off command on run J (commit `5a45467`, on the run's own build
folder) ended in `SIGNOFF FAIL slc (not signed off): 28 passed; failed:
electrical`. Setup is met by +13.0 ps and hold by +3.2 ps, and DRC, LVS, IR
drop, clocks, crossings, equivalence and the gate-level runs pass, but 9 pins
at TT and 21 at FF are over the 0.32 ns slew limit (worst 0.339 ns at FF), all
on one BUFx10 net of 89 loads that the flow's own extraction read under the
limit. Run J is therefore **not signed off**, and release 1.0, which has the
six defects, stays the last signed-off block.

Two more rules failed at the ports of run J's RTL, and the RTL mends both
(`2b2589e`, `ce6dc2c`): the metadata write gates wrapped with many one-byte
map writes in flight, so that with slow write responses a RELEASE or a map
load passed writes of its slab that had no response and a job could wait for
ever; and the record rate fell to 2.045 to 2.100 cycles an update when every
freed slab lay in one record bank. The counts are now 12 bits with at most 256
writes of ID 8 in flight, and a four-entry record buffer serves the records of
the slabs updated last without a bank read. The bench's `releases` and `loads`
parts and the one-bank case of `recordrate` fail on the RTL before and pass
now. Run K laid that RTL out and stopped at the global route at -68.2 ps
(`runs/run-k.rst`), on the record manager's issue path and the mover's map
row count. `9a6b958` takes the arbiter's grant off the s1 enables and the
buffer tags and registers the row count's limit, with the ports unchanged
cycle for cycle, and the sign-off command's function checks (bench, coverage,
mutants) pass on it. Run L lays `9a6b958` out with the flow of `3bef748`,
whose clock stage pads early leaves and whose global-route stage repairs setup
again after its hold repairs (`runs/run-l.rst`). Its global route reads
+17.1 ps at SS with no overflow, and its detailed route ended with no
violations. On the flow's extraction of that route, setup misses by 3.3 ps on
one endpoint, hold is met by 0.5 ps, and the clock misses both limits at SS
(insertion 374.7 ps against 350 ps, skew 80.1 ps against 80 ps), so the ECO
must take the clock in before the final views. The ECO of `0b7d6fd` took 216
leaf pads out and routed every net again (0 violations), but on that route's
extraction the clock came out at 368.0 ps of insertion at SS (skew 73.5 ps)
and hold at FF at -8.0 ps on 12 endpoints, while setup at SS alone is met by
10.5 ps. The ECO has a trim round (`dcf0bf5`) that repairs the ECO route on
its own extraction and routes only the nets that it changes, but its route has
not ended on any run, so `make final` takes the ECO route with its Vt swaps
(`FINAL_FROM=eco`). `make signoff SIGNOFF_FLAGS=--record` from an empty build
folder at `a36805f` rebuilt run L with its recorded figures at every stage
through the ECO repair; resumed from the ECO repair's database in a second
session, it ran the ECO route (0 violations), the Vt swaps, the final views,
the GDS and the hand-off views, and the sign-off command ended in `SIGNOFF FAIL
slc (not signed off): 27 passed; failed: slack; open: electrical`
(`runs/run-l.rst`, Rebuild from an empty build folder). Setup is met by +10.5
ps at SS, but hold at FF misses by 8.0 ps on 12 endpoints, 30 pins at FF are
over the 0.32 ns slew limit (worst 0.3305 ns) on one net, and the clock check
reads 368.0 ps of insertion at SS against 350 ps. Run L is therefore **not
signed off**. The layout figures below, the hand-off views in `handoff/` and
`runs/signoff.csv` are this rebuild's.

## Targets

Figures name the run that made them (`runs/runs.csv` and the records in
`runs/`). The layout rows are those of the rebuild of run L at `a36805f`,
whose final views are the ECO route with its Vt swaps: the sign-off figures
come from the sign-off command in `make signoff` on that build folder, on the
SPEF that the command extracted itself (`runs/run-l.rst`, with its figures in
`runs/signoff.csv`), and the project's own layout checks ran on the same
database with the flow's extraction. All SRAM timing rests on the typical-only
fakeram views, derated by 10%, so every slack is an estimate.

| target (specification) | limit | measured | run | state |
|---|---|---|---|---|
| core clock | 1.0 GHz, setup WNS >= 0 at SS, 5% OCV, 30 ps uncertainty | +10.5 ps | sign-off, run L | met |
| hold | >= 0 at SS, TT and FF, 10 ps uncertainty | -8.0 ps at FF in both modes, 12 endpoints (11 scan inputs, one functional at -2.8 ps), 0.051 ns in all; +7.1 ps at TT, +24.8 ps at SS; -8.0 ps at FF in function with a 10 ps and a 60 ps `clk` edge | sign-off and `make clock-edge-hold`, run L | **missed** |
| size | about 67,000 logic cells planned (first planned 50,000), at most 100,050 | 69,073 logic cells (75,512 in all) at `PMT_ENTRIES` 16 (run J's RTL: 67,198, by unit in the specification) | synthesis, run L | met |
| outline | rectangle 1.5:1, east-west, 53%, frozen at RTL freeze: die at most 79,906 um2 | die 345.33 x 231.39 um (79,906 um2), core 341.01 x 227.07 um, 53.0% at set-up, 56.0% after the ECO (cells and macros) | sign-off `goals` and `make cell-shares`, run L | met |
| pin edges | AXI south, links north, register and scan west | placed so, each channel's pins grouped | run L | met, checked in CI |
| clock insertion | at most 350 ps to every flop and SRAM pin, SS | 368.0 ps SS, 312.9 ps TT, 289.4 ps FF over 14,006 sinks (flow extraction) | `make layout-checks`, run L | **missed** |
| clock skew | at most 80 ps | 73.5 ps SS, 65.8 ps TT, 65.2 ps FF | `make layout-checks`, run L | met |
| hold buffers | under 10% of cell area | 6.66% | `make cell-shares`, run L | met |
| SLVT cells | at most 28% | 7.93% of 88,298 cells | `make cell-shares`, run L | met |
| clock slew | 60 ps (sign-off) | 16 of 16 clock items pass | sign-off `clocks`, run L | met |
| slew | Liberty and constraint limits | 0 pins over at SS and TT; 30 pins over at FF in both modes, worst 0.3305 ns against 0.32 ns, all on net `net16415` (BUFx16f, 101 loads) | sign-off, run L | **missed** |
| netlist against RTL | final netlist's registers follow the RTL | passes | sign-off `rtl` and `equiv`, run L | met |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, drc and lvs pass | sign-off, run L | met |
| hand-off views | committed views equal the rebuilt ones | 8 of 8 (LEF, three Liberty models, two constraint files, scan chains, latency table), with the views copied from the build folder before the sign-off command ran | sign-off `rebuilt`, run L | met |
| Liberty views against flat timing | within 5 ps at every port (project check) | 1,005 of 1,766 figures over at SS against nominal flat timing, largest +293.2 ps (scan setup), +62.0 ps (clock-to-output min) | `make liberty-check`, run L | open |
| static IR drop | at most 3% per rail | 2.40% VDD, 2.28% VSS | sign-off `ir`, run L | met |
| scan | chains of at most 1,000 flops | 16 chains, at most 933 flops, shift simulation of the final netlist passes on every chain | `make layout-checks`, run L | met |
| AXI port clock latency | measured for the controller owner | 280.2 to 318.2 ps at SS (mean 298.8), 226.6 ps mean at FF, over 1,648 registers | `make layout-checks`, run L | delivered |
| object throughput | 128 cycles per 4 KB object | 128.0 | bench `workload`, sign-off on run L | met |
| record throughput | 2 cycles per update | 2.0 in a sustained burst, 2.000 at natural crossings over 600 random FREEs, 2.000 with the four freed slabs in one record bank | bench `workload` and `groups`, function checks on `9a6b958` | met where the specification's Records says it holds (natural crossings, `SLOTS` 128 or more, slabs spread over the banks or at most four of one bank alone in their lists); up to about 2.15 at `SLOTS` 1,024 and 2.45 at 256 on more slabs of one bank, about 2.3 to 2.75 at `SLOTS` 64 (120 to 400 random bursts a case at the ports of the RTL of `9a6b958`, outside the bench) |
| register-port resets | a reset reaches the other clock domain only through a synchronizer | each reset reaches one reset synchronizer input of the other domain and nothing else | `make reset-paths`, run L's final database | met |
| coverage | 90% of lines and branches | 99.34% of lines, 98.64% of branches on the head's RTL (run J's RTL: 99.07% and 98.45%) | sign-off function checks on `9a6b958` | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20, the same six survivors as on run J's RTL | sign-off function checks on `9a6b958` | met |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the two protocol models (`make model`).
- The RTL at full size and the self-checking testbench: all twelve runs pass
  on the RTL of the head, and passed on run J's RTL and netlists with line and
  branch coverage and mutants above the bars. Five runs carry parts that fail
  on release 1.0, one for each RTL defect mended since (*Verification of slc*,
  Parts of a run), and two more carry the parts `releases` and `loads`, which
  fail on run J's RTL (Late write responses). Each run has a watchdog at
  about two and a half times its length.
- Constraints for both modes, the flow from synthesis to GDS with the ECO
  stages, the Vt swap stage and the hand-off views, and the CI checks of
  floorplan, constraints and placement.
- RTL freeze at `08cf085`, with the changes after it listed with their
  reasons in the specification (`2124ee5` for run H's timing, and the four
  commits that mend the defects found at release 1.0's ports). The die (79,906
  um2) and core (77,433 um2) are frozen in the block's setup; coverage and
  mutants run in CI and meet their bars.
- The register-port reset crossings: each reset clears only its own domain's
  handshake at once and reaches the other domain through a synchronizer, held
  by the reset path check in CI and in the layout checks.
- Release 1.0 (`20fad2d`): SIGNOFF PASS with the release bars on a clean
  rebuild, and every project check but the Liberty check passes. It has the
  six defects above.

Open and thin:

- Run L, the layout of the head's RTL (`runs/run-l.rst`), is not signed off:
  `make signoff` on its rebuild at `a36805f` ended in `SIGNOFF FAIL slc (not
  signed off): 27 passed; failed: slack; open: electrical`. Its detailed route
  read 374.7 ps of clock insertion and 80.1 ps of skew at SS on the flow's
  extraction, because the clock stage's leaf padding was judged on estimated
  wires. The ECO repair took 216 leaf pads out and routed every net again
  (0 violations), which brought insertion to 368.0 ps, still 18 ps over the
  limit, and left hold at FF 8.0 ps short on 12 endpoints. The trim round of
  `dcf0bf5`, which repairs the ECO route on its own extraction (50 leaf pads
  and 2 line pads out, 295 delay cells, 975 nets to route), stopped in its
  route with DRT-1231 at two scan pins whose nets had kept their wires; the
  stage now frees those nets before another attempt, and has not been run
  again. The flow's own sessions, with both corners loaded, read setup at
  -24.2 ps on port inputs, where sign-off, one corner at a time, reads +10.5
  ps: the port budgets' reference register then takes a latency that mixes the
  corners.
- Hold at FF misses by 8.0 ps on 12 endpoints at sign-off, in both modes (11
  scan inputs of flops, one functional input at -2.8 ps), and by 8.0 ps with
  the `clk` edge at 10 ps and at 60 ps. Flat timing at the chip level can read
  hold inside a block a few ps worse than the block alone, so the chip should
  time this block flat rather than rely on its Liberty views (*Integration
  notes*).
- Clock insertion at SS is 368.0 ps against 350 ps on the flow's extraction
  (`make layout-checks`); the latest sinks are `u_mover.snap_issued[5]` and
  `[6]` and the `rec_*` registers, at 367.9 to 368.0 ps.
- Slew: sign-off finds 30 pins at FF over the 0.32 ns limit in both modes
  (worst 0.3305 ns), all loads of `place16415` (BUFx16f_ASAP7_75t_SL, 101
  loads), and none at SS or TT; listed in `signoff/pending`. The ECO repair's
  slew pass, 10% inside the limit, ran on run L's route and left one pin over,
  a port that it leaves as it is; the net was rerouted by the ECO route, whose
  extraction by sign-off reads its loads over the limit at FF.
- Run J, the layout of the RTL before `2b2589e`, fails sign-off on slew alone
  (9 pins at TT and 21 at FF, worst 0.339 ns), so the signed-off block is still release 1.0 with its six
  defects. Run J is routed with no violations after its ECO route, and passes
  28 of the 29 sign-off groups and every project check but the Liberty check
  (`runs/run-j.rst`).
- Run J has not been rebuilt from a clean checkout, and no release run
  (`SIGNOFF_FLAGS=--release`, with the planted faults) has been made of it.
  Its synthesis, floorplan, power grid and global placement databases in the
  build folder were rebuilt by a check target while its detailed route ran;
  the stages from placement on come from the first build (`runs/run-j.rst`).
- The hand-off Liberty models miss flat timing by more than the Liberty check's
  5 ps bound (`liberty_check` in `signoff/pending`). `write_timing_model`
  writes them nominal, without the sign-off derates, and with one
  clock-to-output arc an output, so the earliest output change is up to 62 ps
  late (optimistic for hold at the chip) and the reset and scan bounds turn
  into loose setup arcs. Against nominal flat timing, setup and hold at the
  data inputs agree within 5 ps except at `m_axi_rdata[177]` (-5.0 ps hold at
  SS) (`runs/liberty-check.rst` for the check, run L's figures in
  `signoff/pending`).
- One record update per two cycles holds only where the specification's
  Records says: natural crossings, `SLOTS` 128 or more, and slabs spread over
  the record banks or at most four of one bank with no other slab of that bank
  in their lists. Bursts on more slabs of one bank, or beside other slabs of
  it, run at up to about 2.15 cycles an update at `SLOTS` 1,024 and 2.45 at
  256, and natural crossings at `SLOTS` 64 at about 2.3 to 2.75 (120 to 400
  random bursts a case at the ports of the RTL of `9a6b958`, outside the
  bench).
- Static IR drop inside the block is 2.40% (VDD) and 2.28% (VSS) against the
  3% limit, so the chip's grid has 0.60% and 0.72% left to the block's M9
  straps, less than the 1.5% that the specification planned for it.
- The SRAM macros have typical-only timing views (derated by 10%), so
  every slack and the clock latency at the SRAM pins are estimates.

Known limitations:

- A class that is left with a slab whose move failed (a CRC mismatch or an
  error response on the object) and one other slab in a higher group retries
  the failed slab in every job. The failed slab is set aside and given back at
  once, because the class has no other slab in groups. Each job reloads both
  maps, reads the bad object again and writes the maps back, about 1,400 cycles
  a retry in the bench's `groups` run. `ERR_CAUSE.CRC` is set again and
  `ERRORS` counts each retry until a FREE empties the failed slab or software
  clears the class's bit in `CTRL.CLASS_EN`.

## Hand-off views

`make handoff` writes the views that the chip needs to place and time four
instances, from the final database. The small ones are committed in
`handoff/`, and the sign-off command checks each against the one just built:

| view | file | made by |
|---|---|---|
| abstract | `handoff/slc.lef` | `write_abstract_lef` at SS |
| timing models | `handoff/slc_SS.lib`, `slc_TT.lib`, `slc_FF.lib` | `write_timing_model`, one corner a session, without input drivers |
| constraints | `handoff/slc_func.sdc`, `slc_shift.sdc` | `write_sdc` after reading each mode's constraints with the SPEF at SS |
| scan chains | `handoff/slc_scan_chains.txt` | `scripts/scan_chains.tcl`: ports, clock, length, parity and flop order of each chain |
| AXI port clock latency | `handoff/slc_clock_latency.txt` | `scripts/port_latency.tcl` at SS, TT and FF |
| layout | `build/slc/handoff/slc.gds` | the final GDS |
| netlists | `build/slc/handoff/slc.v`, `slc_power.v` (with supply pins, for chip LVS) | `write_verilog` |
| parasitics | `build/slc/handoff/slc.spef` | the flow's extraction of the final database |

The GDS, netlists and SPEF are build products and are not committed. How the
chip places, powers, clocks and times the block is in *Integration notes*.

## Building

The project needs these installed tools: the sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module, and `rumur` for `make model` (installed from the distribution when
missing). It uses the ASAP7 platform of OpenROAD-flow-scripts in place
(`FLOW_HOME`), and copies none of its files.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants, the model self-test, the flow through global placement with its checks, the reset path check and its planted fault, and `signoff run --early` on the placed database |
| `make bench` | builds and runs every bench run |
| `make model` | the Murphi models (outside CI, about 7 minutes) |
| `make synth` ... `make route`, `make eco-repair`, `make eco`, `make eco-swap`, `make eco-trim-repair`, `make eco-trim`, `make final`, `make gds` | flow stages, each saving a database under `build/slc` (`make eco-repair` extracts the route first, `make eco-swap` extracts the ECO route and writes its Vt swaps, and the trim round applies them, repairs that route on its extraction and routes only the nets that it changed; `make final` takes the ECO route with its Vt swaps, and `FINAL_FROM=eco_trim` the trim round) |
| `make handoff` | the hand-off views under `build/slc/handoff` (see above) |
| `make signoff` | rebuilds to GDS and the hand-off views, runs `signoff run signoff/slc.toml` in full and the project's own layout, four-state and scan checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make four-state`, `make scan-shift`, `make layout-checks` | the project's own checks (`layout-checks` holds clock, cell shares, port latency, hold at the allowed `clk` edges, the Liberty models against flat timing and the reset paths) |
| `make reset-paths` | each reset reaches the other clock domain only at a reset synchronizer (global placement database, or the final one once it exists) |
| `make unit-sizes` | flops and logic cells of each unit, from a synthesis with the hierarchy kept |
| `make liberty-check`, `make clock-edge-hold` | the Liberty models against flat timing at SS, TT and FF, and hold at FF at the allowed `clk` edges |
| `make check-flow-faults`, `make check-floorplan-fault`, `make check-layout-faults`, `make four-state-fault`, `make scan-shift-fault`, `make check-liberty-fault`, `make unit-sizes-fault`, `make reset-paths-fault` | plant faults to show that each own check fails (the sign-off command plants nine of them itself with `--release`) |

Stages run at eight threads and both detailed routes at twelve (about 37 GB
at peak), so that a run repeats exactly. `make signoff` from an empty build
folder took 4 h 03 min for run H, and 4 h 17 min for the release run with
the planted faults and the new hand-off checks. The rebuild of run L at
`a36805f` took 5 h 18 min from synthesis to the start of the ECO route (its
detailed route 2 h 41 min), then, resumed in a second session, 1 h 52 min for
the ECO route, 8 min for the Vt swaps and the final views, 13 min for the GDS
and the hand-off views, and 55 min for the sign-off command: about eight and a
half hours before the layout checks, more than one eight-hour session. `make
signoff` runs the layout checks through a `make` of their own, which does not
inherit `-o`: a `make signoff -o ...` resumed in a new checkout, whose files
are newer than the build folder's, must stop before them and run `make -k
layout-checks` with the same `-o` on the final views, or they rebuild the flow
from synthesis. `make signoff
FINAL_FROM=route` takes the final views from the detailed route and leaves the
ECO stage out. Every stage depends on `design.json`, the RTL and the flow
files, so a check target started while the flow runs in the same folder can
rebuild the early stages under it. Run such a check with `make -o` on the
database that it reads, as the planted faults of the sign-off configuration
do.
`build/` is a scratch folder. CI runs `.ci/run` on a clean checkout.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power.
- `doc/interface.rst`: ports, messages, registers and behaviour at the ports.
- `doc/microarchitecture.rst`: units and pipelines.
- `doc/design_review.rst`: review findings and what covers each.
- `doc/models.rst`: the protocol models.
- `doc/verification.rst`, `doc/checks.rst`: the bench and the project's own checks.
- `doc/physical.rst`: floorplan, grid, clock, routing and hand-off notes.
- `doc/integration.rst`: integration notes for the chip.
- `doc/release_notes.rst`: release notes.
- `runs/`: the runs table, the sign-off figures and a record of each run that decided something.
