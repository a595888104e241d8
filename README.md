# Lumpfish-SF snoop-filter slice

Lumpfish-SF is the snoop-filter slice of a 64-core server processor, built in ASAP7 for a 900 MHz mesh clock.
A slice tracks which cores hold each line in their private caches for the lines that hash to its buckets.
Requests arrive from the mesh stop on a credit link, are hashed and checked for ownership in the remap partition, and are looked up in one of four bank partitions, each an 8-way, 256-set filter in six 256 x 128 SRAMs.
Every request gets a response, and a request that must reach other cores also gets a snoop with a 64-bit target vector.
The slice is built in three levels: `sf_slice` over four `sf_bank` and one `sf_remap`, with 24 SRAMs in all.

<img src="runs/sf_slice_test_enable_eco.png" alt="sf_slice after its ECO stage: remap north-west, the notch empty in the north-east, the four banks below, the channel above them" width="360">

The tile after its ECO stage, M2 to M7, with the partitions' own layouts merged in (test enable record, the ECO stage of commit 6b2049d on a routed base rebuilt from an empty build folder): remap in the north-west, the mesh stop's notch empty in the north-east, the four banks below with the channel above them, and the M7 straps. The kit's SRAMs are abstract and show only their names. The partitions' own layouts are in runs/sf_bank_eco.png and runs/sf_remap_routed.png.

Revision B, the metal-only respin of the next stepping, changes the bank index to `line[1:0] ^ line[11:10]` and turns `SCRATCH` into a sticky misroute log (*Snoop-filter slice interface*, section Revision B). Its RTL, model and testbench changes are patches in `eco/`, which `make respin` applies to a copy. Its function checks pass at the top and in remap, with directed tests of both changes (respin function record). Remap's revision B reconnects 2 spare gates for the bank index and 29 for the misroute log on the base's routed layout, and the tile's revision B reconnects 2 XOR2 spares (`spare_14_xor2`, `spare_13_xor2`) in front of the return stage's line bits 1:0 on the base tile's ECO layout. Both gate counts and both base-layer XORs pass, remap's on the layouts of commit 2bb345d (`make respin-remap-checks`, credit loop record) and the tile's on the current tile layouts (`make respin-top-checks`, test enable record). Revision B's remap signs off on the new base (SIGNOFF PASS with `--record`, credit loop record). Revision B's tile, timed on revision B's remap views, keeps the base tile's two misses, port skew and signal slew, with every other check passing (test enable record). The banks are unchanged, so both revisions use the base banks' layouts.

The design is **not signed off**. Release 1.0 (git tag `v1.0`) was made from the best routed databases with their misses listed, as the requirements allow after three attempts at each, and its tiles fail `signoff run --release` on their routing, clocks and electrical checks (release record). Since the release the request queue grants a credit in the cycle of its hand-off, so that the request link runs at one flit a cycle for a flit presented up to six cycles after its credit (commit 2bb345d, credit loop record). On that RTL both partitions are built again and give SIGNOFF PASS with `--record`, with layouts and slack unchanged (credit loop record). The tile is laid out again on it, and its sign-off with `--record` gives SIGNOFF OPEN: routing, DRC, LVS, setup and hold and the function checks pass, and port skew and signal slew stay open on their pending rows (test enable record). Revision B is laid out again over the new base, its tile built and timed on revision B's remap views, and timed flat on its own netlists (commit 6ffed34). Its remap signs off and its tile gives SIGNOFF OPEN on the same two checks (tile sign-off record). The tile's ECO stage now repairs its inputs' hold with the margin by which flat timing of the slice reads it lower, and flat timing then passes in both modes for both revisions, where it had missed hold in shift by 1.1 ps in the base and 4.8 ps in revision B (input hold record). The stage also moves each clock gate's test enable to the scan enable net of its nearest register, since the long test enable branches of the gates' column copies had taken the tile's worst slew from 500.7 to 527.0 ps at SS, and it keeps 25 ps of setup margin for revision B's route; every level was rebuilt from an empty build folder with it, and the tile's worst slew is now 500.0 ps at SS (test enable record). The placed cells come to 146,552 against the requirement's 120,000, mostly from hold buffers on the banks' SRAM inputs (**miss**). The spare rule is missed in the bank (44 of 96 spare flops on leaves of their own) and met in the tile. The RTL was frozen at commit 3750ddb. Since then the top's return bus has been changed to merge each field towards its readers, with every output proved equal (*Snoop-filter slice plan*, RTL freeze), and the request queue's credit grant has been mended (commit 2bb345d).

## Targets and results

Figures that name no other run come from one `make signoff SIGNOFF_ARGS=--record` from an empty build folder at commit b546d5c (release record): every level's sign-off run, recorded in runs/signoff.csv, the project's own scripts and flat timing, all on the ECO layouts. Every one of them equals the figure of the run at commit 85ba14a (tile ECO record).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock (SS, 0.63 V, 100 C), worst setup slack, func | 1.111 ns | bank +2.5 ps, remap +30.5 ps (credit loop record), tile +28.1 ps; revision B: remap +28.6 ps (credit loop record), tile +11.7 ps (test enable record) | sign-off runs of each level, recorded in runs/signoff.csv |
| Hold at SS, TT and FF | 0 ps | bank +6.9 ps at worst, remap +8.4 ps (credit loop record), tile +5.1 ps (+6.0, +6.7 and +5.1 ps at SS, TT and FF); revision B: remap +8.4 ps (credit loop record), tile +5.1 ps (+6.1, +8.0 and +5.1 ps) (test enable record) | sign-off runs of each level, in both modes |
| Flat timing across the hierarchy | setup and hold met in both modes at SS and FF | func setup +2.5 ps at SS (+298.3 at FF), hold +6.1 ps at SS and +5.1 ps at FF; shift setup +793.0 ps at SS, hold +6.1 ps at SS and +4.2 ps at FF; revision B the same but for func setup +298.5 ps at FF and shift hold +5.1 ps at FF; no endpoint unconstrained | scripts/flat_timing on the ECO layouts' netlists and parasitics, `make flat-timing` and `make flat-timing-respin` (test enable record) |
| One-cycle stage and return path margin | 60 ps | routed, flat at SS: into remap's lookup register bank index (`lk_bank`) +688.6 ps, +620.2 ps on remap alone; into `u_return`'s line registers +727.2 ps | scripts/flat_timing, `make flat-timing` (test enable record) |
| Lookups per kcycle, rotating banks | at least 1000 | 1000 | bench run test=workload, in every sign-off run |
| Lookups per kcycle, one bank | at least 500 | 500 | bench run test=one_bank, in every sign-off run |
| Mutants caught, all and control | 85% and 70% | pass at every level (bank 93.3% and 95.0% with the slice bench alone at commit 85ba14a, 93.3% and 100% with the bank bench as well; remap and tile 100%) | sign-off runs |
| Coverage, lines and branches | 90% | pass at every level (bank and remap 100%) | sign-off runs, and in CI |
| Latency, request port to snoop-target register | at most 10 cycles | 8 edges by design, 7 cycles after the port register in a directed RTL simulation | *Snoop-filter slice plan*, Lookup pipeline |
| Cells at synthesis | bank 44,000, remap 40,000, top 24,000 (settings) | bank 20,518, remap 17,992 (credit loop record), top 13,827 (test enable record) | sign-off size check |
| Placed cells | about 120,000 | 146,552: 4 x 26,907 in the banks (20,518 at synthesis, with 4,577 hold buffers, 1,317 repair buffers, 694 clock tree cells and 672 spares), 20,441 in remap (17,992, with 1,344, 817, 901 and 441), 18,483 in the tile (with 1,503, 2,376, 1,083 and 553), 22% over (**miss**) | ECO layouts of the test enable record |
| Request link with a flit 6 cycles after each credit | one flit a cycle | 500 flits in 500 cycles | bench run test=one_bank then credit_loop, commit 2bb345d (credit loop record) |
| Utilisation | bank 53%, remap 50% | routed bank 56.1%, remap 56.1%; tile 77.2% of its core with the partitions | sign-off placement figures (release record; the placement check passes in the tile sign-off record) |
| Channels at the top | at most 12 um | 11.82 um under remap, 11.86 um under the mesh stop to its own edge, 11.99 um between them, 11.66 um between banks | scripts/utilisation in `make checks` (tile sign-off record) |
| SLVT share | at most 32% of cells | bank 11.6% of 26,907, remap 18.5% of 20,441, tile 5.4% of 18,483 | scripts/slvt_share on the ECO layouts of the test enable record |
| Spare cells | 2% of cell area, each type within 25 um | bank 2.52%, 15.2 um; remap 2.40%, 11.6 um (release record); tile 2.38%, 13.9 um; spare flops on clock nets with no working flop: bank 44 of 96 (**miss**), remap 0, tile 0 | scripts/spare_rule on the ECO layouts, all three unchanged in `make checks` of the test enable record |
| Static IR drop | 3% (top 2%, partition 1%) | bank 0.16%, remap 0.11%, tile 0.55%; 0.71% for the tile and a bank together | sign-off ir check, scripts/ir_split in `make checks` (test enable record) |
| Scan chains | at most 1,000 flops, one domain | bank 4 x 916, remap 4 x 476/477, tile 7 x 637 to 639 on `clk` and 1 x 169 on `ring_clk`; shifted through every chain of each partition and through all 28 of the tile's chains end to end | scripts/scan_shift_sim on the final netlists, `make checks` on the layouts of the test enable record |
| Port skew and clock-pin slew | 56 ps, 60 ps | bank 27.5 ps and 57.2 ps, remap 18.1 and 36.7 ps (release record); tile and revision B's tile 142.5 ps at SS (**miss**), clock-pin slew met (test enable record) | sign-off clocks |
| Signal slew and capacitance | 320 ps | met in the partitions; tile and revision B's tile 500.0 ps at SS on 12 pins, 429.6 ps at TT and 399.9 ps at FF on 4 (**miss**, test enable record); capacitance met | sign-off electrical |
| DRC and LVS | no class beyond a stock block's | bank and remap: 0 router violations, sign-off's routing, DRC and LVS pass (release record); tile and revision B's tile: 0 router violations, sign-off's routing, DRC and LVS pass (test enable record) | sign-off drc, routing and lvs |
| Revision B | at most 30 gates a change, empty base-layer XOR | remap 2 and 29 gates, tile 2 and 0; XOR through M1 empty at both levels | scripts/eco_gate_count and scripts/base_layer_xor, `make respin-remap-checks` on the layouts of commit 2bb345d (credit loop record), `make respin-top-checks` on the current tile layouts (test enable record) |

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

.ci/run with an empty `HOME` took 7 minutes 52 seconds from a fresh clone of commit 0dd1fcd with the defaults, on this machine with nothing else running. It runs the sign-off command's function checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants,faults`) for each level, the four-state reset simulation, the bank and remap flows through global placement with their flow and floorplan checks, `signoff run --early` on every level, and the project's own checks on their bad inputs.
Other targets:

| Command | What it does |
|---|---|
| `make model` | the two Murphi protocol models (outside CI, about 2.5 minutes) |
| `make bank-place`, `make remap-place`, `make top-place` | one level through detailed placement (also `-cts`, `-grt`, `-route`, `-gds`) |
| `make bank-eco`, `make remap-eco`, `make top-eco` | one level to its final layout: routing, GDS and the timing repair on the routed database |
| `make handoff`, `make respin-handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of every level, in `build/handoff/LEVEL`, and of revision B's remap and tile in `build/handoff/respin/LEVEL` (the banks are the base's) |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then `signoff run` on each level (the partitions side by side, then the tile, then revision B's remap and tile; `SIGNOFF_ARGS=--record` records each verdict), the project's own checks, flat timing of both revisions, and revision B's gate counts and base-layer XOR. From an empty build folder at commit b546d5c it took 3 hours 27 minutes with `SIGNOFF_THREADS=14` (release record), of which the layouts took 2 hours 23 minutes; on a build folder whose layouts are current it took 55 minutes 47 seconds at commit 85ba14a |
| `make checks` | the project's own checks on the built levels |
| `make top-review` | the tile's timing, a global route with the wire budget of each channel cut, and a picture of its cells by unit, at global placement or at the stage given by `CHECK_ODB` |
| `make respin`, `make respin-bench`, `make respin-function`, `make respin-faults`, `make respin-remap-eco`, `make respin-remap-checks`, `make respin-top-synth`, `make respin-top-eco`, `make respin-top-checks`, `make flat-timing-respin` | revision B: the frozen RTL, model and testbench with the patches in `eco/` applied to a copy in `build/respin`, the function checks on it, remap's and the tile's metal-only ECO on their routed bases (the tile on revision B's remap views, which `make respin-handoff-sf_remap` writes first), the gate count and base-layer XOR of those layouts, and flat timing of revision B |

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

Every miss of the last sign-off run of each level stands in `signoff/pending` with its figure and cause. In short:

- The tile's current ECO layout has no router violation and passes sign-off's routing, DRC and LVS checks, as does revision B's (test enable record). The release's layout had 4 router violations, which release 1.0 carries.
- Port skew is 142.5 ps against 56 at SS (test enable record). The snoop queue's words behind their gated subtrees arrive late and the credit registers on ungated leaves early. Balancing the port registers' clock leaves was tried in the ECO stage, in the global-route stage and in the tree repair, and global routes of the same tree differed by 50 to 90 ps at the same registers, so no balancing step is kept (tile reference record).
- Signal slew reaches 500.0 ps at SS on 12 pins of the tile, and 429.6 and 399.9 ps at TT and FF on 4 (test enable record). The worst are the port nets of five scan inputs on the south edge, which run 315 to 360 um from their pins up the gaps (`wire1766/A` on `scan_in[15]`), then `scan_mode`'s buffered net of 493 um and five of `u_bank1`'s inputs over their 100 ps limit. The clock gates' test enables, which had reached 527.0 ps at SS on the gate copies' long branches (input hold record), now take the scan enable of their nearest register and read at most 71.7 ps. A third repair pass and repeaters on the long nets were tried and not kept (release record).
- Flat timing passes in both modes since the tile's ECO stage gives its inputs the hold margin by which flat timing reads them lower than the tile's own timing: 40 ps on the scan inputs and 8 ps on the link inputs (input hold record). The difference comes from the inputs' reference register, which flat timing takes among every register, the partitions' included, and at remap's pins from remap's clock entry, whose 61 um of wire after the tile's last delay buffer remap's views do not see (tile sign-off record). Ending the delay chains at the partitions' pins was tried and not kept (clock entry trial record).
- The tile's global route keeps 289 wires over capacity after repair (credit loop record), mostly on M2 at the channel cuts, so the rule of no overflow before detailed routing is not met. The detailed route still ends clean.
- 44 of the bank's 96 spare flops keep clock leaves of their own (`scripts/spare_rule` in `make checks`, tile sign-off record), since no ungated working flop lies within 25 um of them in its south half. Remap and the tile meet the spare rule.
- Release 1.0 carries the misses of its own build: `signoff run --release` fails on both tiles' routing, clocks and electrical checks and passes on the partitions and revision B's remap (release record).
- The memory rule between a back-invalidation and a later read of the victim line (integration notes, Ordering) is the system's to provide; the slice has no snoop-completion input.
- Survivors of the mutant draw that no port can show, and why, are listed in `doc/verification.rst`. The bank's former survivor 100 (the result register not cleared in reset) is caught by the bank bench `tb/sf_bank_tb.sv`, an extra bench of the bank's sign-off configuration; the sign-off command does not count an extra bench at a release, and its gate-level check runs only the slice bench, so the bank bench's netlist runs were made by hand.
- A ring node takes two ring cycles to pass a packet. Decoding straight from the port was tried, and Verilator 5.046 did not re-evaluate that decode when the bench's class drove the port, so the registered input stays.
