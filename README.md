# Lumpfish-SF snoop-filter slice

Lumpfish-SF is the snoop-filter slice of a 64-core server processor, built in ASAP7 for a 900 MHz mesh clock.
A slice tracks which cores hold each line in their private caches for the lines that hash to its buckets.
Requests arrive from the mesh stop on a credit link, are hashed and checked for ownership in the remap partition, and are looked up in one of four bank partitions, each an 8-way, 256-set filter in six 256 x 128 SRAMs.
Every request gets a response, and a request that must reach other cores also gets a snoop with a 64-bit target vector.
The slice is built in three levels: `sf_slice` over four `sf_bank` and one `sf_remap`, with 24 SRAMs in all.

<img src="runs/sf_slice_routed.png" alt="sf_slice routed: remap north-west, the four banks in the south leg, the channel above them, and the detailed router's markers over u_bank1" width="360">

The tile as routed by `make signoff` (runs, tile route record): remap in the north-west, the mesh stop's notch empty in the north-east, the four banks below, and the router's remaining violations (white) over `u_bank1`. The partitions' own layouts are in runs/sf_bank_routed.png and runs/sf_remap_routed.png.

Revision B, the metal-only respin of the next stepping, changes the bank index to `line[1:0] ^ line[11:10]` and turns `SCRATCH` into a sticky misroute log (*Snoop-filter slice interface*, section Revision B). Its RTL, model and testbench changes are patches in `eco/`, which `make respin` applies to a copy. Its function checks pass at the top and in remap, with directed tests of both changes (runs/2026-12-21-respin-function.rst). Remap's revision B layout reconnects 2 spare gates for the bank index and 29 for the misroute log on the base's routed layout. Rebuilt on the base of the tile M7 record (commit 76807b2), its gate count and base-layer XOR pass, and its whole sign-off run passes equivalence, timing (setup +28.7 ps at SS, hold +8.4 ps at FF), LVS and the function checks, but leaves 4 M4 end-of-line markers between a held clock net and one rerouted net (SIGNOFF FAIL, because that run still carried two pending rows that no longer fail and were then removed; runs/2026-12-22-tile-m7.rst). The top's part of the bank index is scripted and not run, since the tile's base is not signed off.

The design is **not signed off**. `sf_remap` signs off. `sf_bank`, rebuilt with M6 lanes that its abstract leaves open for the top, misses hold by 3.2 ps at FF on one scan hop from a spare flop and slew by 4.9 ps on 13 pins (SIGNOFF FAIL, runs/2026-12-22-tile-m7.rst). The tile is routed to GDS, but its detailed route keeps 1,564 violations on nets that run across `u_bank1`, and it misses setup, hold, clock skew and slew. Its whole sign-off run in `make signoff` is SIGNOFF OPEN: every failure is on the pending list (`signoff/pending`). The RTL was frozen at commit 3750ddb, and since then only the top's return bus has changed, to merge each field towards its readers, with every output proved equal (*Snoop-filter slice plan*, RTL freeze).

## Targets and results

Figures from the partitions' rebuild (runs/2026-12-21-clean-rebuild.rst) and the tile route record (runs/2026-12-21-tile-route.rst), both from commit 9bb1850 with the sign-off configuration of this commit, and from earlier records where named. The tile's figures come from its layout built by `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock (SS, 0.63 V, 100 C), worst setup slack, func | 1.111 ns | bank +7.7 ps (tile M7 record), remap +30.5 ps, tile -28.6 ps on 2 endpoints (**miss**) | sign-off runs of each level in `make signoff` |
| Hold at SS, TT and FF | 0 ps | bank +13.8, +5.4 and -3.2 ps on 1 endpoint (**miss**, tile M7 record), remap +27.5, +15.6 and +8.4 ps, tile -16.5, -14.5 and -18.3 ps on up to 175 endpoints (**miss**) | sign-off runs of each level in `make signoff` |
| Flat timing across the hierarchy | setup and hold met in both modes at SS and FF | func: setup -117.8 ps at SS (+165.3 at FF), hold -38.1 ps at SS and -34.9 ps at FF; shift, with the 22,080 endpoints that the clock gates had left unconstrained now timed: setup +793.1 ps at SS and +957.1 ps at FF, hold -40.8 ps at SS and -30.2 ps at FF (**miss**) | scripts/flat_timing on the final netlists and parasitics of `make signoff` |
| One-cycle stage and return path margin | 60 ps | routed, flat at SS: into remap's lookup register bank index (`lk_bank`) +732.9 ps, +620.2 ps on remap alone; into `u_return`'s line registers +664.7 ps. At placement the whole remap one-cycle stage had +65.0 ps and the return path +207.4 ps | scripts/flat_timing on the final netlists and parasitics of `make signoff`; runs/2026-12-20-remap-placement.rst |
| Lookups per kcycle, rotating banks | at least 1000 | 1000 | bench run test=workload, in every sign-off run |
| Lookups per kcycle, one bank | at least 500 | 500 | bench run test=one_bank, in every sign-off run |
| Mutants caught, all and control | 85% and 70% | pass at every level (bank 93.3% and 95.0%, remap 100%) | sign-off runs |
| Coverage, lines and branches | 90% | pass at every level (bank and remap 100%) | sign-off runs, and in CI |
| Latency, request port to snoop-target register | at most 10 cycles | 8 edges by design, 7 cycles after the port register in a directed RTL simulation | doc/plan.rst, Lookup pipeline |
| Cells | bank 44,000, remap 40,000, top 24,000 (settings) | synthesis: bank 20,518, remap 17,992, top 13,838; sign-off's logic cells: bank 18,912, remap 16,237, top 12,655, 104,540 over all levels | sign-off size check |
| Utilisation | bank 53%, remap 50% | routed: bank 56.1%, remap 56.1%; tile 76.9% of its core with the partitions | sign-off placement figures |
| Channels at the top | at most 12 um | 11.97 um under remap, 12.94 um under the mesh stop with its 1 um clear band (**miss**), 11.99 um between them, 11.66 um between banks | scripts/utilisation on the final database of `make signoff` |
| SLVT share | at most 32% of cells | bank 11.7% of 26,891, remap 18.5% of 20,441, tile 7.4% of 17,911 | scripts/slvt_share on the final databases of `make signoff` |
| Spare cells | 2% of cell area, each type within 25 um | bank 2.53%, 15.2 um; remap 2.40%, 11.6 um; tile 2.40%, 19.2 um; spare flops on clock nets with no working flop: bank 56 of 96, tile 35 of 78 (**miss**) | scripts/spare_rule on the final databases of `make signoff` |
| Static IR drop | 3% (top 2%, partition 1%) | bank 0.16%, remap 0.11%, tile 0.55%; 0.71% for the tile and a bank together | sign-off ir check, scripts/ir_split |
| Scan chains | at most 1,000 flops, one domain | bank 4 x 916, remap 4 x 476/477, tile 7 x 635 to 637 on `clk` and 1 x 169 on `ring_clk`; shifted through every chain of each partition and through all 28 of the tile's chains end to end, on the final netlists of `make signoff` | scripts/scan_shift_sim |
| DRC and LVS | no class beyond a stock block's | bank and remap 0 DRC violations, LVS traced clean; tile 246 markers in 11 judged rules on the 260 of 1,296 windows the deck ran, and 63 shorts (**miss**) | sign-off drc and lvs |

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

- The tile (`sf_slice`) is routed to GDS with its detailed routing capped at 8 optimization passes, and keeps 1,564 router violations, almost all over `u_bank1`, whose channel was full (tile route record). Its floorplan has since been redrawn (tile channel record, runs/2026-12-21-tile-channels.rst): the channel is measured to the mesh stop's own edge (11.86 um), both links are spread along the notch edge, the deep gaps are held empty, and a wire budget counts the nets across each channel cut. That layout routes globally with 310 wires over capacity at placement but 9,146 after the clock tree, with the cuts at the notch corner and over `u_bank1` and `u_bank2` at 91 to 95% of their usable tracks, so it was not detailed-routed. The return bus now merges each field towards its readers, which cut the return nets over `u_bank2`, but the tile still overflows by 14,065 wires after the tree with 98% of the tracks over `u_bank1` in use, and a lookup bus for each bank was withdrawn when global placement could not hold the queues over their banks (tile return record, runs/2026-12-22-tile-return.rst). A 12 um channel cannot carry the tile's east-west traffic with the queues in it, so each bank now leaves the top 15 lanes on M6 between its supply straps, where its own routing used under 4% of the tracks (*Snoop-filter slice floorplans*, Lanes for the top). On the same tree database the lanes took the global route from 14,065 wires over capacity to 1,533, most of them now on M7 where the nets come down to the lanes (tile lanes record, runs/2026-12-22-tile-lanes.rst); the bank rebuilt with its lanes and the tile routed on it are the next run.
- The tile built by `make signoff` misses setup by 28.6 ps on 2 endpoints and hold by up to 18.3 ps on 175, and clock-pin slew and port skew (257 ps, at `spare_38_flop`), because far spare flops were hung on the tree through repeaters that `repair_clock_nets` also put on trunks and working leaves. Slew on long detoured nets and on `scan_mode` reaches 784 ps. The flow now hangs no spare flop through repeaters, repairs on global-route parasitics, and has an ECO stage that inserts buffers and routes the changed nets; none of this has been through `make signoff` yet.
- Flat timing misses setup by 117.8 ps on the lookup bus into `u_bank3`, whose detoured wire the bank's timing view does not show at the top, and hold by 38.1 ps; in shift mode it now times the registers behind clock gates, and misses hold by 40.8 ps at SS from `req_flit` into the request queue's words.
- Revision B is not signed off at any level: remap's layout keeps 43 routing markers and 2 M4 spacing markers in sign-off, and its M1 differs from the base's in 11 new via pads (respin remap route record); the top's part is not run, and the banks are unchanged.
- The bank's hold slack at FF is +1.3 ps in its own sign-off, below the 4 to 6 ps by which flat timing reads a partition worse. The ECO stage's threshold swaps had read their margins 1e12 times too small, so they only mended negative slack; they now keep 8 ps in both partitions, not yet through `make signoff`. The ECO stage can also insert hold buffers and route only the nets they change (runs/2026-12-22-eco-route.rst): on the bank that reached +3.2 ps at FF with 0 router violations, but its setup repair cost 25.6 ps of setup, which sign-off's record check refuses, so the partitions keep the threshold swaps alone.
- The tile's runs/signoff.csv row is missing, since its whole runs were made without `--record`.
- 56 of the bank's 96 spare flops keep clock leaves of their own, since no ungated working flop lies within 25 um of them in its south half. In the tile's new flow all 55 spare flops share working leaves at the tree, but the clusters fell to 1.73% of the logic after it and are now sized for 2.5%.
- The memory rule between a back-invalidation and a later read of the victim line (integration notes, Ordering) is the system's to provide; the slice has no snoop-completion input.
- Survivors of the mutant draw that no port can show, and why, are listed in `doc/verification.rst`. The bank's survivor 100 (`rs_core` not cleared in reset) could be caught by a bank-level bench, which the project does not have yet, so it has no better test.
- A ring node takes two ring cycles to pass a packet. Decoding straight from the port was tried, and Verilator 5.046 did not re-evaluate that decode when the bench's class drove the port, so the registered input stays.
- `make signoff` was run once from an empty build folder on this machine, after `make bank-eco remap-eco` from the same commit had built the partitions, which it found up to date (partition rebuild and tile route records).
