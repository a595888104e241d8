# Lumpfish-SF snoop-filter slice

Lumpfish-SF is the snoop-filter slice of a 64-core server processor, built in ASAP7 for a 900 MHz mesh clock.
A slice tracks which cores hold each line in their private caches for the lines that hash to its buckets.
Requests arrive from the mesh stop on a credit link, are hashed and checked for ownership in the remap partition, and are looked up in one of four bank partitions, each an 8-way, 256-set filter in six 256 x 128 SRAMs.
Every request gets a response, and a request that must reach other cores also gets a snoop with a 64-bit target vector.
The slice is built in three levels: `sf_slice` over four `sf_bank` and one `sf_remap`, with 24 SRAMs in all.

<img src="runs/sf_slice_tile_floorplan.png" alt="sf_slice placed: remap north-west, the mesh stop's notch hatched, four banks in the south leg, the top's units coloured in the channel and the gaps beside u_bank1" width="360">

The tile as placed in this pass (runs, tile floorplan record): remap in the north-west, the mesh stop's notch hatched, the four banks below, and the top's own units in the channel and the gaps on either side of `u_bank1`. The routed partitions are in runs/sf_bank_routed.png and runs/sf_remap_routed.png.

The design is **not signed off**. The bank and remap partitions have routed databases and GDS, each with a whole sign-off run on record. The tile is placed on them and has its clock tree, but its global route after the tree still does not converge, so it has no routed database, GDS or whole sign-off run yet. The runs and their misses are in `runs/` and `signoff/pending`. The RTL is frozen at commit 3750ddb (*Snoop-filter slice plan*, RTL freeze).

## Targets and results

Figures from the first full pass (runs/2026-12-20-bank-route.rst, runs/2026-12-20-remap-route.rst, runs/2026-12-21-top-route.rst), from the commit that adds the top route record, the partitions' closure runs (runs/2026-12-21-bank-closure.rst, runs/2026-12-21-remap-closure.rst) and the tile floorplan record (runs/2026-12-21-tile-floorplan.rst) where named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock (SS, 0.63 V, 100 C), worst setup slack, func | 1.111 ns | bank -4.4 ps on 2 endpoints (**miss**), remap +30.5 ps, top not routed, +17.4 ps after its tree and setup repair with placement parasitics (**miss**) | sign-off runs of each level, tile floorplan record |
| Hold at FF and TT | 0 ps | bank -4.2 and +7.2 ps (one scan path at FF, **miss**), remap +8.4 and +15.6 ps, top not routed and its hold not repaired, 2,480 endpoints miss after its tree, worst -150.7 ps (**miss**) | sign-off runs, tile floorplan record |
| Flat timing across the hierarchy | setup and hold met in both modes at SS and FF | not run: the tile has no final netlist (**miss**) | scripts/flat_timing, top route record |
| One-cycle stage and return path margin | 60 ps | remap one-cycle stage +65.0 ps, return +207.4 ps at placement; not measured after routing | runs/2026-12-20-remap-placement.rst |
| Lookups per kcycle, rotating banks | at least 1000 | 1000 | bench run test=workload, in every sign-off run |
| Lookups per kcycle, one bank | at least 500 | 500 | bench run test=one_bank, in every sign-off run |
| Mutants caught, all and control | 85% and 70% | pass at every level | sign-off runs |
| Coverage, lines and branches | 90% | pass at every level | sign-off runs, and in CI |
| Latency, request port to snoop-target register | at most 10 cycles | 8 edges by design, 7 cycles after the port register in a directed RTL simulation | doc/plan.rst, Lookup pipeline |
| Cells | bank 44,000, remap 40,000, top 24,000 (settings) | synthesis: bank 20,515, remap 17,992, top 13,444; sign-off's logic cells: bank 18,909, remap 16,237, top 12,228 | sign-off size check |
| Utilisation | bank 53%, remap 50% | routed: bank 56.1% (closure run; 55.3% in the first pass), remap 54.5% (first pass; the closure run's figure was not read) | sign-off placement figures |
| Channels at the top | at most 12 um | 11.97 um under remap, 11.94 um under the mesh stop, 11.99 um between them, 11.66 um between banks | scripts/utilisation, top route record |
| SLVT share | at most 32% of cells | bank 11.7% of 26,891, remap 18.5% of 20,441 (closure layouts); top 6.6% (first pass, after its tree, not routed) | scripts/slvt_share on the final databases |
| Spare cells | 2% of cell area, each type within 25 um | routed: bank 2.53%, remap 2.40% (closure runs); top 2.54% and 19.0 um (placed, first pass); 56 of the bank's 96 spare flops sit on clock leaves of their own (**miss**) | scripts/spare_rule on the final databases |
| Static IR drop | 3% (top 2%, partition 1%) | bank 0.16%, remap 0.11%, top not run | sign-off ir check |
| Scan chains | at most 1,000 flops, one domain | bank 4 x 908/909, remap 4 x 473, top 7 x 635 to 637 on `clk` and 1 x 169 on `ring_clk`; shifted through every chain of the partitions' final netlists, and through all 28 of the tile's chains end to end at its placement, with the partitions' final netlists | scripts/scan_shift_sim |
| DRC and LVS | no class beyond a stock block's | bank and remap 0 DRC violations, LVS traced clean; top not run | sign-off drc and lvs |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It took about 41 minutes on this machine from a clean checkout before coverage joined it (the function checks with mutants about 20, the flows and early checks about 20), over the 20 minutes we aim at; the mutant draws are the part to shorten. The time with coverage has not been measured yet. It runs the sign-off command's function checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`) for each level, the four-state reset simulation, the bank and remap flows through global placement with their flow and floorplan checks, `signoff run --early` on every level, and the project's own checks on their bad inputs.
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

Every miss of the last whole sign-off run of each level stands in `signoff/pending` with its figure and cause. In short:

- The tile (`sf_slice`) has not reached detailed routing or GDS yet. With its queues at the notch corner and in the gaps beside `u_bank1`, and the return bus merged in order, its placement routes globally with 550 wires over capacity after 10 extra iterations, but after its clock tree global routing left 18,001 and did not converge, because the tree joins the snoop queue's flops in both gaps into leaves that cross the bank (tile floorplan record). Its tree's leaves spread over about 200 ps, so hold repair needs about 5,600 buffers, which this pass leaves out. Its whole sign-off run and the flat timing across the levels have therefore not run.
- `sf_bank` (closure run): setup misses by 4.4 ps at SS on two endpoints and hold by 4.2 ps at FF on one scan path, both skew between its ungated and gated leaves that detailed routing widened by about 20 ps. Clock-pin slew (43.0 ps at TT), slew at FF, gate-level simulation and equivalence now pass (bank closure record).
- `sf_remap` (closure run): setup +30.5 ps and hold +8.4 ps, but its whole sign-off run was stopped after 11 minutes, so gate-level simulation, DRC and mutants have no result on the new layout, and the structure check reports a constant output, an unread input and two stale allowances (remap closure record).
- 56 of the bank's 96 spare flops keep clock leaves of their own, since no ungated working flop lies within 25 um of them in its south half. Spare area is 2.53% (bank) and 2.40% (remap) of the routed logic.
- The tile was built on the partitions' first-pass views; the closure layouts keep every pin, so only its timing views change.
- `make signoff` from a clean checkout has not been run; at the times of this pass (remap 95 minutes of detailed routing at 6 threads in its closure run, and 21 to 75 minutes for a bank sign-off run) it takes most of a working day on this machine.
- The RTL is frozen at commit 3750ddb; the first full pass called for two changes before that, both listed in *Snoop-filter slice plan*, RTL freeze.
- The memory rule between a back-invalidation and a later read of the victim line (integration notes, Ordering) is the system's to provide; the slice has no snoop-completion input.
- Survivors of the mutant draw that no port can show, and why, are listed in `doc/verification.rst`.
- A ring node takes two ring cycles to pass a packet. Decoding straight from the port was tried, and Verilator 5.046 did not re-evaluate that decode when the bench's class drove the port, so the registered input stays.
