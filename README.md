# Navanax-SLC

Navanax-SLC is the size-class slab consolidator of a CXL memory expander. One
instance serves one DDR5-8000 channel and 8 GB of compressed space. In the
background it moves live objects from the emptiest 1 MB slabs of a size class
into the fullest, tells the front end where each moved object now lives, and
returns emptied slabs to the free pool. The block is `slc`, flat in ASAP7 at
1.0 GHz, with 17 SRAM macros, an AXI4 master to the channel controller, a
demand link for frees, a commit link for moves, and a register port on its own
clock.

<img src="doc/images/place.png" alt="slc placed, runs L and M" width="49%"> <img src="doc/images/route.png" alt="slc routed, run M: macros named, power grid on M7 to M9, signal routing in grey" width="49%">

Placement of runs L and M, which share it (left), and the final layout of run
M (right, `build/slc/final.png`, drawn by `flow/lib/layout_image.py` from the
final GDS). The routed picture names the 17 SRAM macros and draws the M7 to M9
power grid over the signal routing on M2 to M7.

Release 1.0 is commit `20fad2d`, and it is **signed off**: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit with an empty build
folder rebuilt run H from synthesis to GDS and the hand-off views, and the
sign-off command ended in `SIGNOFF PASS slc: 31 passed; not applicable: frozen,
antenna, levels`, with its release bars, the planted faults and the goal on the
frozen die area (`runs/release-1.0.rst`, release notes in
`doc/release_notes.rst`). The project's Liberty check fails on it and is listed
open (below). Run H takes the RTL frozen at `08cf085` with one change after the
freeze (`2124ee5`), the flow of `fdfd2a2` and the ECO stages of `8a04db3`
(`runs/signoff-h.rst`).

The RTL at the head of `main` (unchanged since `9a6b958`) is not release 1.0.
It mends eight defects found at the ports of release 1.0 and of run J, each
listed with its reason among the changes after the freeze in the
specification, and each with a bench part or check that fails on the RTL
before and passes now (*Verification of slc*, Parts of a run): jobs that ended
when their MOVEs were issued rather than accepted; record-manager list edits
and zero counts on stale decisions; map loads and RELEASEs that passed byte
writes without a response, also with many one-byte writes in flight; a failed
source given back at once; the record rate at natural crossings and with every
freed slab in one record bank; and a reset of one register-port domain that
reached the other domain's synchronizer outputs.

Run M (`runs/run-m.rst`) lays the head's RTL out with the flow of `c1ab7e1`
through the detailed route and of `9e3485c` for the Vt swaps, the final views
and sign-off: the non-leaf clock nets route on M6 and M7, the clock pads stop 15 ps inside
the insertion limit, and the final views come from the detailed route with Vt
swaps alone, with no ECO route. Its detailed route ended with no violations,
and its clock reads 328.0 ps of insertion and 56.1 ps of skew at SS. `make
signoff SIGNOFF_FLAGS=--record` on its build folder ended in `SIGNOFF OPEN slc
(not signed off): 28 passed; open: electrical`: setup is met by +14.0 ps at SS
and hold by +1.2 ps at FF in both modes, and DRC, LVS, IR drop, clocks,
equivalence and the gate-level runs pass, but the loads of two placement
buffers' nets (101 and 127 loads) are over the 0.32 ns slew limit, worst
0.3609 ns at SS and 0.3851 ns at FF. Run M is therefore **not signed off**,
and release 1.0, which has the six defects found at its ports, stays the last
signed-off block.
The slew round (`make eco-slew-repair eco-slew`, `FINAL_FROM=eco_slew`, at
`890c8d3`) splits those loads under buffers of their own and routes only the
nets that change; its repair ran on run M's route, and its route was stopped
in its first iteration at the end of the session, so it has no sign-off.

Earlier layouts of the RTL since the freeze are not signed off: run J (RTL
before `2b2589e`, slew; `runs/run-j.rst`) and run L (the head's RTL, whose ECO
route missed clock insertion, hold at FF and slew; `runs/run-l.rst`). The ECO
stages (`make eco-repair`, `eco`, `eco-swap`, `eco-trim-repair`, `eco-trim`)
stay in the tree for a layout that needs them. Run M does not run them: run L
ran the ECO repair, ECO route and Vt swaps of `a36805f`, and the trim round's
repair of `dcf0bf5`; the trim route, with the pin rule of `a7b178b`, has not
ended on any run. `make final FINAL_FROM=eco` takes the ECO route instead of
the detailed route.

## Targets

Figures name the run that made them (`runs/runs.csv` and the records in
`runs/`). The layout rows are those of run M at `9e3485c`, whose final views
are the detailed route with its Vt swaps: the sign-off figures come from the
sign-off command in `make signoff` on that build folder, on the SPEF that the
command extracted itself (`runs/run-m.rst`, with its figures in
`runs/signoff.csv`), and the project's own layout checks ran on the same
database with the flow's extraction. All SRAM timing rests on the typical-only
fakeram views, derated by 10%, so every slack is an estimate.

| target (specification) | limit | measured | run | state |
|---|---|---|---|---|
| core clock | 1.0 GHz, setup WNS >= 0 at SS, 5% OCV, 30 ps uncertainty | +14.0 ps (`free_valid` into the rewriter); +88.2 ps at TT, +119.3 ps at FF | sign-off, run M | met |
| hold | >= 0 at SS, TT and FF, 10 ps uncertainty | +1.2 ps at FF in both modes (a scan input), +16.0 ps at TT and +33.4 ps at SS in function, +9.7 ps at TT in shift; +1.2 and +1.1 ps at FF in function with a 10 ps and a 60 ps `clk` edge | sign-off and `make clock-edge-hold`, run M | met, by 1.2 ps |
| size | about 67,000 logic cells planned (first planned 50,000), at most 100,050 | 69,073 logic cells (75,512 in all) at `PMT_ENTRIES` 16 (run J's RTL: 67,198, by unit in the specification) | synthesis, runs L and M | met |
| outline | rectangle 1.5:1, east-west, 53%, frozen at RTL freeze: die at most 79,906 um2 | die 345.33 x 231.39 um (79,906 um2), core 341.01 x 227.07 um, 53.0% at set-up, 55.97% after the route (cells and macros) | sign-off `goals` and `make cell-shares`, run M | met |
| pin edges | AXI south, links north, register and scan west | placed so, each channel's pins grouped | runs L and M | met, checked in CI |
| clock insertion | at most 350 ps to every flop and SRAM pin, SS | 328.0 ps SS, 268.9 ps TT, 244.0 ps FF over 14,006 sinks (flow extraction) | `make layout-checks`, run M | met |
| clock skew | at most 80 ps | 56.1 ps SS, 43.9 ps TT, 40.5 ps FF | `make layout-checks`, run M | met |
| hold buffers | under 10% of cell area | 6.31% | `make cell-shares`, run M | met |
| SLVT cells | at most 28% | 7.96% of 87,750 cells | `make cell-shares`, run M | met |
| clock slew | 60 ps (sign-off) | 38.0 ps at TT; 16 of 16 clock items pass | sign-off `clocks`, run M | met |
| slew | Liberty and constraint limits | 66 pins over at SS, 77 at TT, 132 at FF in both modes, worst 0.3609 ns at SS and 0.3851 ns at FF against 0.32 ns, all loads of `net16415` (101 loads) and `net13712` (127 loads, FF only), two placement buffers' nets | sign-off, run M | **missed** (listed in `signoff/pending`) |
| netlist against RTL | final netlist's registers follow the RTL | passes | sign-off `rtl` and `equiv`, run M | met |
| DRC, LVS | no class of error beyond a stock block's | 0 router violations, drc and lvs pass | sign-off, run M | met |
| hand-off views | committed views equal the rebuilt ones | 8 of 8 (LEF, three Liberty models, two constraint files, scan chains, latency table), with the views copied from the build folder before the sign-off command ran | sign-off `rebuilt`, run M | met |
| Liberty views against flat timing | within 5 ps at every port (project check) | 1,005 of 1,766 figures over at SS against nominal flat timing, largest +273.2 ps (scan setup), +56.1 ps (functional clock-to-output min) | `make liberty-check`, run M | open |
| static IR drop | at most 3% per rail | 2.40% VDD, 2.28% VSS | sign-off `ir`, run M | met |
| scan | chains of at most 1,000 flops | 16 chains, at most 933 flops, shift simulation of the final netlist passes on every chain | `make layout-checks`, run M | met |
| AXI port clock latency | measured for the controller owner | 259.5 to 289.6 ps at SS (mean 273.3), 200.2 ps mean at FF, over 1,648 registers | `make handoff`, run M | delivered |
| object throughput | 128 cycles per 4 KB object | 128.0 | bench `workload`, sign-off on run M | met |
| record throughput | 2 cycles per update | 2.0 in a sustained burst, 2.000 at natural crossings over 600 random FREEs, 2.000 with the four freed slabs in one record bank | bench `workload` and `groups`, function checks on `9a6b958` | met where the specification's Records says it holds (natural crossings, `SLOTS` 128 or more, slabs spread over the banks or at most four of one bank alone in their lists); up to about 2.15 at `SLOTS` 1,024 and 2.45 at 256 on more slabs of one bank, about 2.3 to 2.75 at `SLOTS` 64 (120 to 400 random bursts a case at the ports of the RTL of `9a6b958`, outside the bench) |
| register-port resets | a reset reaches the other clock domain only through a synchronizer | each reset reaches one reset synchronizer input of the other domain and nothing else | `make reset-paths`, run M's final database | met |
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
- Constraints for both modes, the flow from synthesis to GDS with the Vt
  swap stage, the ECO stages and the hand-off views, and the CI checks of
  floorplan, constraints and placement.
- RTL freeze at `08cf085`, with the changes after it listed with their
  reasons in the specification (`2124ee5` for run H's timing, and the
  commits that mend the defects found at the ports of release 1.0 and run J). The die (79,906
  um2) and core (77,433 um2) are frozen in the block's setup; coverage and
  mutants run in CI and meet their bars.
- The register-port reset crossings: each reset clears only its own domain's
  handshake at once and reaches the other domain through a synchronizer, held
  by the reset path check in CI and in the layout checks.
- Release 1.0 (`20fad2d`): SIGNOFF PASS with the release bars on a clean
  rebuild, and every project check but the Liberty check passes. It has the
  six defects found at its ports.

Open and thin:

- Run M, the layout of the head's RTL (`runs/run-m.rst`), is not signed off:
  `SIGNOFF OPEN slc (not signed off): 28 passed; open: electrical`. The loads
  of `net16415` (`place16415`, 101 loads over 80 um of M2 and M3) and
  `net13712` (`place13712`, 127 loads) are over the 0.32 ns slew limit: 66
  pins at SS, 77 at TT and 132 at FF, worst 0.3609 ns at SS and 0.3851 ns at
  FF, with the far loads' wire resistance rather than the driver setting the
  slew. Both are placement buffers that the global-route stage's repair, 20%
  inside the limit on the routed estimate, passed. The slew round of
  `890c8d3` splits each net under four BUFx6f and buffers one delay cell (43
  nets to route); its repair ran on run M's route at four threads beside the
  sign-off command, and its route was stopped in its first iteration, so it
  has no Vt swaps, final views or sign-off.
- Hold at FF is met by 1.2 ps only (a scan input, in both modes). Flat timing
  at the chip level can read hold inside a block a few ps worse than the block
  alone, so the chip should time this block flat rather than rely on its
  Liberty views (*Integration notes*).
- The flow's own sessions load both corners, and the port budgets' reference
  register then takes a latency that mixes them: on run M's route they read
  -23.5 ps of setup and -7.4 ps of hold on port paths, where one corner a
  session reads -24.3 ps at SS and +1.2 ps at FF. The Vt swap stage chooses
  its swaps with both corners loaded; sign-off, one corner at a time, reads
  +14.0 ps and +1.2 ps after them.
- The clock stage's correcting pass of the leaf padding overshoots its target
  by up to 14 ps on the estimate (leaves up to 349.2 ps against 335 ps on run
  M); on the route's extraction the latest sink is at 328.0 ps.
- Run J (RTL before `2b2589e`) and run L (the head's RTL) are earlier layouts
  that are not signed off: run J on slew (9 pins at TT and 21 at FF, worst
  0.339 ns), run L on hold at FF (-8.0 ps on 12 endpoints), clock insertion
  (368.0 ps) and slew, after an ECO route of every net that moved its clock
  (`runs/run-j.rst`, `runs/run-l.rst`).
- The hand-off Liberty models miss flat timing by more than the Liberty check's
  5 ps bound (`liberty_check` in `signoff/pending`). `write_timing_model`
  writes them nominal, without the sign-off derates, and with one
  clock-to-output arc an output, so the earliest output change is up to 56 ps
  late (optimistic for hold at the chip) and the reset and scan bounds turn
  into loose setup arcs. Against nominal flat timing, setup and hold at the
  data inputs agree within 5 ps except at `m_axi_arready` (+5.5 ps hold at
  SS) (`runs/liberty-check.rst` for the check, run M's figures in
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
| AXI port clock latency | measured for the controller owner | 259.5 to 289.6 ps at SS (mean 273.3), 200.2 ps mean at FF, over 1,648 registers | `make handoff`, run M | delivered |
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
| `make synth` ... `make route`, `make route-swap`, `make final`, `make gds` | flow stages, each saving a database under `build/slc` (`make route-swap` extracts the route and writes its Vt swaps, and `make final` applies them to the route) |
| `make eco-repair`, `make eco`, `make eco-swap`, `make eco-trim-repair`, `make eco-trim`, `make eco-slew-repair`, `make eco-slew`, `make eco-slew-swap` | the ECO stages, for a layout whose route needs them: the full ECO repairs the route on its extraction and routes every net again, the trim round repairs that ECO route and routes only the nets that it changed, and the slew round splits the loads of nets over the slew limit on the route and routes only those; `FINAL_FROM=eco`, `eco_trim` or `eco_slew` takes their result |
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
the planted faults and the new hand-off checks. Run M took 18 min from
synthesis to placement, 11 min for the clock stage, 31 min for the global
route stage, 1 h 16 min for the detailed route, 2 min for its extraction,
8 min for the Vt swaps, 4 min for the final views, 12 min for the GDS and the
hand-off views and 55 min for the sign-off command, with other work beside
some stages: about three and a half hours before the layout checks. `make
signoff` runs the layout checks through a `make` of their own, which does not
inherit `-o`, so it passes them `-o` on the synthesis netlist, the final
database, the GDS and the LEF that it has just built. `make final` takes the
detailed route with its Vt swaps (`FINAL_FROM=route`); `FINAL_FROM=eco`,
`eco_trim` and `eco_slew` take the ECO stages instead. Every stage depends on
`design.json`, the RTL and the flow files, so a check target started while the
flow runs in the same folder can rebuild the early stages under it. Run such a
check with `make -o` on the database that it reads, as the planted faults of
the sign-off configuration do.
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
