# Lumpfish-SF snoop-filter slice

Lumpfish-SF is the snoop-filter slice of a 64-core server processor, built in ASAP7 for a 900 MHz mesh clock.
A slice tracks which cores hold each line in their private caches for the lines that hash to its buckets.
Requests arrive from the mesh stop on a credit link, are hashed and checked for ownership in the remap partition, and are looked up in one of four bank partitions, each an 8-way, 256-set filter in six 256 x 128 SRAMs.
Every request gets a response, and a request that must reach other cores also gets a snoop with a 64-bit target vector.
The slice is built in three levels: `sf_slice` over four `sf_bank` and one `sf_remap`, with 24 SRAMs in all.

<img src="runs/sf_slice_lane_routed.png" alt="sf_slice routed on the banks' lane abstract: remap north-west, the notch empty in the north-east, the four banks below, the channel above them" width="360">

The tile routed on the partitions' final views, M2 to M7 (tile closure record, runs/2026-12-22-tile-closure.rst): remap in the north-west, the mesh stop's notch empty in the north-east, the four banks below with the channel above them, and the M7 straps. The kit's SRAMs are abstract and show only their names. The partitions' own layouts are in runs/sf_bank_eco.png and runs/sf_remap_routed.png.

Revision B, the metal-only respin of the next stepping, changes the bank index to `line[1:0] ^ line[11:10]` and turns `SCRATCH` into a sticky misroute log (*Snoop-filter slice interface*, section Revision B). Its RTL, model and testbench changes are patches in `eco/`, which `make respin` applies to a copy. Its function checks pass at the top and in remap, with directed tests of both changes (runs/2026-12-21-respin-function.rst). Remap's revision B layout reconnects 2 spare gates for the bank index and 29 for the misroute log on the base's routed layout. Rebuilt on the remap base of the bank ECO record, its gate count and base-layer XOR pass, and its whole sign-off run with `--record` (commit 9a58f32) is SIGNOFF OPEN: 27 checks pass, equivalence, timing, DRC and LVS among them, and its routing check keeps 4 M4 end-of-line markers between a held clock net and one rerouted net (runs/2026-12-22-tile-closure.rst, section Revision B's remap). The top's part of the bank index is scripted and not run, since the tile's base is not signed off.

The design is **not signed off**. `sf_bank` and `sf_remap` sign off (SIGNOFF PASS with `--record`, bank ECO record, runs/2026-12-22-bank-eco.rst). The tile is routed with 0 router violations and LVS clean, but misses setup by 16.7 ps on 1 endpoint, hold by up to 51.8 ps on about 270 endpoints (the request link's inputs into the request queue's words), port skew and clock-pin slew at spare flops, and slew on 96 pins (tile closure record). The RTL was frozen at commit 3750ddb, and since then only the top's return bus has changed, to merge each field towards its readers, with every output proved equal (*Snoop-filter slice plan*, RTL freeze).

## Targets and results

Figures without a commit come from this session's layouts: the bank and remap of the bank ECO record (runs/2026-12-22-bank-eco.rst) and the tile of the tile closure record (runs/2026-12-22-tile-closure.rst), built at commit b15d698 and judged at 9a58f32 with `signoff run ... --record` and the project's own scripts. Figures marked 9bb1850 come from the earlier layout built by `make signoff` (partition rebuild and tile route records) and were not measured again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock (SS, 0.63 V, 100 C), worst setup slack, func | 1.111 ns | bank +2.8 ps, remap +30.5 ps, tile -16.7 ps on 1 endpoint (**miss**) | sign-off runs of each level with `--record` |
| Hold at SS, TT and FF | 0 ps | bank +18.6, +14.6 and +8.2 ps, remap +27.5, +15.6 and +8.4 ps, tile -47.2, -49.3 and -51.8 ps on about 270 endpoints (**miss**) | sign-off runs of each level with `--record` |
| Flat timing across the hierarchy | setup and hold met in both modes at SS and FF | func setup -61.7 ps at SS (+285.6 at FF), hold -105.3 ps at SS and -75.2 ps at FF; shift setup +796.8 ps at SS, hold -120.0 ps at SS and -80.3 ps at FF, no endpoint unconstrained (**miss**) | scripts/flat_timing on the final netlists and parasitics of the tile closure record |
| One-cycle stage and return path margin | 60 ps | routed, flat at SS: into remap's lookup register bank index (`lk_bank`) +712.3 ps, +620.2 ps on remap alone; into `u_return`'s line registers +658.2 ps | scripts/flat_timing on the final netlists and parasitics of the tile closure record |
| Lookups per kcycle, rotating banks | at least 1000 | 1000 | bench run test=workload, in every sign-off run |
| Lookups per kcycle, one bank | at least 500 | 500 | bench run test=one_bank, in every sign-off run |
| Mutants caught, all and control | 85% and 70% | pass at every level (bank 93.3% and 95.0%, remap 100%) | sign-off runs |
| Coverage, lines and branches | 90% | pass at every level (bank and remap 100%) | sign-off runs, and in CI |
| Latency, request port to snoop-target register | at most 10 cycles | 8 edges by design, 7 cycles after the port register in a directed RTL simulation | doc/plan.rst, Lookup pipeline |
| Cells | bank 44,000, remap 40,000, top 24,000 (settings) | synthesis: bank 20,518, remap 17,992, top 13,647 | sign-off size check |
| Utilisation | bank 53%, remap 50% | 9bb1850: routed bank 56.1%, remap 56.1%; tile 76.9% of its core with the partitions | sign-off placement figures |
| Channels at the top | at most 12 um | 11.82 um under remap, 11.86 um under the mesh stop to its own edge, 11.99 um between them, 11.66 um between banks | scripts/utilisation |
| SLVT share | at most 32% of cells | bank 11.6% of 26,908, remap 18.5% of 20,441, tile 4.6% of 17,585 | scripts/slvt_share on the final databases |
| Spare cells | 2% of cell area, each type within 25 um | bank 2.52%, 15.2 um; remap 2.40%, 11.6 um; tile 2.14%, 24.5 um; spare flops on clock nets with no working flop: bank 44 of 96 (**miss**), remap 0, tile 0; tile spares spare_0_flop and spare_49_flop resized to SDFHx2 (**miss**) | scripts/spare_rule on the final databases |
| Static IR drop | 3% (top 2%, partition 1%) | bank 0.16%, remap 0.11%, tile 0.55%; 0.71% for the tile and a bank together | sign-off ir check, scripts/ir_split |
| Scan chains | at most 1,000 flops, one domain | bank 4 x 916, remap 4 x 476/477, tile 7 x 635 to 637 on `clk` and 1 x 169 on `ring_clk`; shifted through every chain of each partition and through all 28 of the tile's chains end to end | scripts/scan_shift_sim on the final netlists |
| DRC and LVS | no class beyond a stock block's | bank, remap and tile: 0 router violations, sign-off's routing, DRC and LVS pass (the tile's deck on 260 of 1,296 windows) | sign-off drc, routing and lvs |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It took about 41 minutes on this machine from a clean checkout when its parts ran one after another (the function checks with mutants about 20, the flows and early checks about 20), over the 20 minutes we aim at. The levels' function checks now run side by side, and beside the flows and the own checks' bad inputs: `.ci/run` with an empty `HOME` took 17 minutes 52 seconds from a fresh clone of commit ce2311e with `THREADS=2` and two or three cores for each flow (16 minutes 21 seconds at 0f55a7a with the defaults), coverage and mutants included, on this machine while other runs shared it. It runs the sign-off command's function checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`) for each level, the four-state reset simulation, the bank and remap flows through global placement with their flow and floorplan checks, `signoff run --early` on every level, and the project's own checks on their bad inputs.
Other targets:

| Command | What it does |
|---|---|
| `make model` | the two Murphi protocol models (outside CI, about 2.5 minutes) |
| `make bank-place`, `make remap-place`, `make top-place` | one level through detailed placement (also `-cts`, `-grt`, `-route`, `-gds`) |
| `make bank-eco`, `make remap-eco`, `make top-eco` | one level to its final layout: routing, GDS and the timing repair on the routed database |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of every level, in `build/handoff/LEVEL` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level (the partitions side by side, then the tile) and the project's own checks, flat timing included; from an empty build folder the two partitions' layouts took about 2 hours side by side and the rest 3 hours 10 minutes (tile route record) |
| `make checks` | the project's own checks on the built levels |
| `make top-review` | the tile's timing, a global route with the wire budget of each channel cut, and a picture of its cells by unit, at global placement or at the stage given by `CHECK_ODB` |
| `make respin`, `make respin-bench`, `make respin-function`, `make respin-faults`, `make respin-remap-eco`, `make respin-remap-checks` | revision B: the frozen RTL, model and testbench with the patches in `eco/` applied to a copy in `build/respin`, the function checks on it, remap's metal-only ECO on its routed base, and the gate count and base-layer XOR of that layout |

`build/` is a scratch folder and may be a link to a cache folder.
Each flow stage depends on a stamp of its inputs' content (the RTL, the stage's scripts and its section of the level's `config.mk`), so a fresh checkout over a kept build folder reruns only what changed.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every level (`signoff help`);
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform;
- Yosys with its built-in SystemVerilog reader, Verilator, Icarus Verilog and KLayout;
- rumur (Debian package) for `make model`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and derived sizes.
- `doc/interface.rst`: ports, flits, registers and ordering, enough to verify from.
- `doc/integration.rst`: notes for the die integrator.
- `doc/design_review.rst`: the faults found in the plan and their fixes.
- `doc/models.rst`, `doc/verification.rst`: the protocol models and the testbench.
- `doc/budgets.rst`, `doc/floorplan.rst`: port budgets and floorplans.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Every miss of the last whole sign-off run of each level stands in `signoff/pending` with its figure and cause. In short:

- The tile (`sf_slice`) routes on the banks' M6 lanes: its detailed route ended with 0 violations in 25 passes, its ECO route with 0, and sign-off's routing, DRC and LVS checks pass (tile closure record). Its global route still keeps 282 wires over capacity after repair, at the gaps' mouths and on M2 at the channel cuts, so the rule of no overflow before detailed routing is not met.
- The tile misses setup by 16.7 ps on 1 endpoint and hold by up to 51.8 ps on about 270 endpoints, mostly the request link's inputs into the request queue's words, whose gated leaves arrive after the registers' mean clock arrival from which the input delay counts. The global-route stage's hold repair also stops at about -50 ps on scan hops from spare flops on ungated leaves into gated words, for a cause not yet found. Port skew is 98 ps against 56, clock-pin slew at spare flops on leaves of their own reaches 245 ps at TT, and slew reaches 753 ps on the clock gate copies' test enables and channel buffer inputs.
- The tile's first judgement refused the two clock pin buffers' nets, which the flow had named the wrong way round (`clk` with two drivers, sign-off's structure check). The flow now names them correctly; the judged database had the same two nets renamed by a one-off script before its final report, after which the structure check passes. The flow as committed has not rebuilt the tile.
- Flat timing on this session's layouts misses setup by 61.7 ps at SS and hold by 105.3 ps at SS in func and 120.0 ps in shift; the differences from the tile's own timing were not yet compared by partition pin group.
- Revision B's remap passes its gate count and base-layer XOR but keeps 4 M4 end-of-line markers between a held clock net and one rerouted net; routing the whole layout with every wire in place, which fixed the bank's ECO, stopped in pin access on the respin's cut-back cell pins (DRT-1231). The top's part of change 1 is scripted and not run, and the banks are unchanged.
- 44 of the bank's 96 spare flops keep clock leaves of their own, since no ungated working flop lies within 25 um of them in its south half. In the tile all 69 spare flops share working leaves, but two of them (spare_0_flop, spare_49_flop) were resized to SDFHx2 by a repair in the tree stage, against the cluster's SDFHx1.
- The memory rule between a back-invalidation and a later read of the victim line (integration notes, Ordering) is the system's to provide; the slice has no snoop-completion input.
- Survivors of the mutant draw that no port can show, and why, are listed in `doc/verification.rst`. The bank's survivor 100 (`rs_core` not cleared in reset) could be caught by a bank-level bench, which the project does not have yet, so it has no better test.
- A ring node takes two ring cycles to pass a packet. Decoding straight from the port was tried, and Verilator 5.046 did not re-evaluate that decode when the bench's class drove the port, so the registered input stays.
- `make signoff` was run once from an empty build folder on this machine, after `make bank-eco remap-eco` from the same commit had built the partitions, which it found up to date (partition rebuild and tile route records).
