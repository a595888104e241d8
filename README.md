# Lumpfish-SF snoop-filter slice

Lumpfish-SF is the snoop-filter slice of a 64-core server processor, built in ASAP7 for a 900 MHz mesh clock.
A slice tracks which cores hold each line in their private caches for the lines that hash to its buckets.
Requests arrive from the mesh stop on a credit link, are hashed and checked for ownership in the remap partition, and are looked up in one of four bank partitions, each an 8-way, 256-set filter in six 256 x 128 SRAMs.
Every request gets a response, and a request that must reach other cores also gets a snoop with a 64-bit target vector.
The slice is built in three levels: `sf_slice` over four `sf_bank` and one `sf_remap`, with 24 SRAMs in all.

<img src="runs/sf_slice_placed.png" alt="sf_slice after detailed placement: remap north-west, the mesh stop's notch hatched, four banks in the south leg, the top's cells in the channels" width="360">

The top after detailed placement (runs, top placement record): remap in the north-west, the mesh stop's notch hatched, the four banks below, and the top's own cells in the channels.

The design is **not signed off**. This is the trial netlist: the RTL, the testbench, the protocol models and every level through detailed placement. Clock trees, routing, GDS and the full sign-off runs come next. What is open is listed in `signoff/pending` and below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock (SS, 0.63 V, 100 C) | 1.111 ns | placed worst setup slack: bank +55.0 ps, remap +55.6 ps, top +192.9 ps, all with ideal clocks | runs/2026-12-20-*-placement.rst, commits 7a04e89, c4a2818, 6fd444c |
| One-cycle stage and return path margin | 60 ps | remap one-cycle stage +65.0 ps, return in +207.4 ps | runs/2026-12-20-remap-placement.rst |
| Lookups per kcycle, rotating banks | at least 1000 | 1000 | bench run test=workload, commit 89071e0 |
| Lookups per kcycle, one bank | at least 500 | 500 | bench run test=one_bank, commit 89071e0 |
| Mutants caught, all and control | 85% and 70% | bank 93% and 90%, remap 100% and 100% (commit 29f46c1), top 97% and 95% (commit 89071e0) | doc/verification.rst |
| Coverage, lines and branches | 90% | top 755 of 755 and 275 of 276 | doc/verification.rst, commit 89071e0 |
| Latency, request port to snoop-target register | at most 10 cycles | 8 edges by design, 7 cycles after the port register in a directed RTL simulation | doc/plan.rst, Lookup pipeline |
| Cells at synthesis | bank 44,000, remap 40,000, top 24,000 (settings) | bank 20,515, remap 17,992, top 13,444 | runs/2026-12-20-*-placement.rst |
| Utilisation | bank 53%, remap 50% | bank 54%, remap 51% (placed, SRAMs and taps counted) | runs/2026-12-20-*-placement.rst |
| Channels at the top | at most 12 um | 12 um above the banks, 12.05 um beside remap, **21.1 um under the mesh stop (miss)** | runs/2026-12-20-top-placement.rst |
| SLVT share | at most 32% of cells | bank 14.8%, remap 20.8% (placed) | runs/2026-12-20-*-placement.rst |
| Spare cells | 2% of cell area, each type within 25 um | bank 2.10% and 15.3 um, remap 2.05% and 11.9 um | runs/2026-12-20-*-placement.rst |
| Static IR drop | 3% (top 2%, partition 1%) | bank 1.14% flow estimate, not signed off | runs/2026-12-20-bank-placement.rst |
| Scan chains | at most 1,000 flops, one domain | bank 4 x 908/909, remap 473/473/473/474 | runs/2026-12-20-*-placement.rst |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It takes about 41 minutes on this machine from a clean checkout (the function checks with mutants about 20, the flows and early checks about 20), over the 20 minutes we aim at; the mutant draws are the part to shorten. It runs the sign-off command's function checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`) for each level, the four-state reset simulation, the bank and remap flows through global placement with their flow and floorplan checks, `signoff run --early` on every level, and the project's own checks on their bad inputs.
Other targets:

| Command | What it does |
|---|---|
| `make model` | the two Murphi protocol models (outside CI, about 2.5 minutes) |
| `make bank-place`, `make remap-place`, `make top-place` | one level through detailed placement (also `-cts`, `-grt`, `-route`, `-gds`) |
| `make bank-eco`, `make remap-eco`, `make top-eco` | one level to its final layout: routing, GDS and the timing repair on the routed database |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of every level, in `build/handoff/LEVEL` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks, flat timing included |
| `make checks` | the project's own checks on the built levels |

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

Every item that a whole sign-off run cannot pass yet stands in `signoff/pending` with its figure. In short:

- No level has a clock tree, routing, GDS or final netlist yet, so gate-level simulation, equivalence, structure, crossings, routing, drop, DRC, LVS and extracted timing have not run. All slack figures above are with ideal clocks and placement parasitics.
- The channel under the mesh stop is 21.1 um against 12 um, and 369 partition nets cross the notch corner against 268 planned, because remap came out 69 x 69 um. Remap must take the notch's 60 um height and the corner must be recounted.
- The bank's own drop estimate in the flow is 1.14% of the supply against its 1% share (an estimate on the fakeram's typical-only model).
- The memory rule between a back-invalidation and a later read of the victim line (integration notes, Ordering) is the system's to provide; the slice has no snoop-completion input.
- Survivors of the mutant draw that no port can show, and why, are listed in `doc/verification.rst`.
- A ring node takes two ring cycles to pass a packet. Decoding straight from the port was tried, and Verilator 5.046 did not re-evaluate that decode when the bench's class drove the port, so the registered input stays.
