Tile clock tree by column and first routed tile
===============================================

Commands: ``make top-route`` (``top_CORES`` 8), with a global route of 10 extra iterations run by hand on the tree's database to judge each change, on 2026-12-21 before the machine was replaced; then, on the new machine, ``make top-eco`` on the partitions' tree views in a scratch checkout of commit 9bb1850, ``signoff run signoff/sf_slice.toml -j 6`` on that layout with the partitions' final views, and ``make signoff`` from commit 9bb1850 with an empty build folder.

The partitions are their closure layouts (``runs/2026-12-21-bank-closure.rst``, ``runs/2026-12-21-remap-closure.rst``), whose views keep every pin of the first pass.

Why the tree broke the global route
-----------------------------------

The tile floorplan record left the tile with 550 wires over capacity at placement and 18,001 after its clock tree.
Reading the tree's database, 33 clock nets spanned more than 60 um across a bank, all of them horizontally across ``u_bank1`` or ``u_bank2``::

  clknet_4_9__leaf_u_out_queue.u_snoop.slot\[9\].entry_clk   sinks 4  x 94.2-177.3 y 220.2-223.2
  clknet_leaf_47_clk_regs                                    sinks 10 x 179.8-264.8 y 246.9-252.6

The first kind are the snoop queue's entry clocks.
Each entry's 128 flops stand in both gaps beside ``u_bank1``, and the tree builder splits the sink region of each clock gate geometrically, so a branch point over the bank fed flops on both sides.
The second kind are spare flops in the gap east of ``u_bank2``, hung on the leaf of the nearest working flop by straight distance, which lay across the bank.
A gap can only be left through the channel, because the banks obstruct M1 to M6 and the top has no horizontal layer above them, so every such net must climb one gap and come down the other, and the global router instead ran them over the bank.

Hold was the other half.
The chains had been stitched by place before the tree, and neighbours in a chain sat on leaves up to 200 ps apart, so hold repair wanted about 5,600 buffers, most of them on shift paths.

What changed
------------

Each change was judged on the tree's database with a global route of 10 extra iterations:

- Every clock gate whose registers stand in more than one column gets a copy for each further column, placed among those registers (41 copies).
- Spare flops are hung on the nearest working leaf with the distance between columns taken through the channel.
- After the tree each chain is stitched again leaf by leaf, latest leaf first; hold endpoints after the tree fell from 2,480 to 1,100, repaired with 873 buffers, and the chains' wire fell from 94,309 to 52,233 um.
  The chains' first nets then reached spare flops far from the scan pins with a 2.6 ns slew (-395 ps at ``spare_38_flop/SI``), so long scan nets are now buffered after stitching (180 buffers on 75 nets).
- A net with pins low in two gaps gets a buffer in the channel above each gap but the driver's (53 buffers); without them, 54 nets still crossed a bank, 12 of them the enables of the snoop queue's gate copies.
- The tree's nets keep the default width and spacing. With the wider rule the global router dropped it net by net, each time with a full set of extra iterations, and had not finished after 40 minutes.

.. list-table:: Global route of the tree's database, 10 extra iterations
   :header-rows: 1

   * - Database
     - Wires over capacity
     - Of which over a bank
   * - tile floorplan record's tree
     - 18,001
     - not counted
   * - gate copies, spares by column, chains by arrival, hold repaired
     - 3,545
     - 2,709
   * - the same after a new placement with the column step
     - 7,063
     - 5,742
   * - with the channel buffers
     - 6,146
     - 4,335

Two ideas were tried and taken out again.
Cells in a gap whose pins lie mostly in another gap are moved there before legalisation (``top_columns.tcl``, kept): it cut the nets across a bank at placement from 51 to 38, and the global route above is with it.
A 25% density limit on the channel at the notch corner pushed the queues into the gaps, but the snoop port's registers left their pins: setup after the tree was -269 ps at ``snp_flit[84]``, and 209 nets crossed a bank. That blockage was removed before any route.

What is left
------------

The remaining overflow lies in the channel at the notch corner (x = 90 to 130 um), where the lookup bus, remap's target vector, the return bus and the queues' own wires meet, and on about 24 nets that the router takes straight over ``u_bank1`` because the channel above it is full.
More extra iterations made it worse: the flow's own stage left 28,219 wires over capacity after 20, and then stopped, since its incremental passes do not accept overflow.
The tile is therefore routed with its overflow, in a global-route stage of its own, and the detailed router's passes are capped at 8, so that this pass reaches GDS and sign-off.

First routed tile
-----------------

The machine was replaced while the first detailed route ran, so the tile was routed again on the new one.
To see the detailed router's result before the partitions were finished, the tile was first built in a scratch checkout on views written from the partitions' tree databases (``4_cts``), whose LEF equals the final one.
Its global route left 4,844 wires over capacity (M4 3,295, M2 1,160, M6 300), and the detailed router ended its 8 passes in 65 minutes at::

  [INFO DRT-0199]   Number of violations = 2108.
  [INFO DRT-0199]   Number of violations = 1604.
  [INFO DRT-0199]   Number of violations = 1400.
  [INFO DRT-0199]   Number of violations = 1288.
  [INFO DRT-0199]   Number of violations = 1273.
  [INFO DRT-0199]   Number of violations = 1044.

Of the 1,044, 667 are shorts and 538 lie on M6.
Two thirds lie between x = 80 and 180 um above y = 220 um, that is over ``u_bank1`` and at the mouths of the gaps beside it, and 267 touch ``u_bank1``'s obstruction.
The router's picture shows them as horizontal wires straight across ``u_bank1``, which the global router could not fit through the channel above it (read in the next section).

The ECO stage swapped 406 cells to a faster threshold and 132 to a slower one, which took the flow's setup from -280.0 to -78.8 ps and hold from -57.8 to -28.6 ps, on those tree views.

Sign-off of the first routed tile
---------------------------------

``signoff run signoff/sf_slice.toml -j 6`` judged that layout with the partitions' final views and layouts.
Equivalence, gate-level simulation, placement, grid, macros, power, IR drop (static, ideal supplies on the M7 pins), corners and parasitics pass, so their pending rows were removed.
The structure and crossings checks failed only on the reserved flit bits and on remap's constant outputs, which now stand in the configuration with their reasons.
What fails is the routing and the tree::

  fail setup/func/SS: -0.11088 ns (at least 0), u_scheduler.queue[1].u_queue.read_pointer_q[1]$_SDFFE_PN0P_/QN to u_bank2/lk_tag[11]; 67 of 9730 endpoints miss
  fail hold/func/SS: -0.091725 ns (at least 0), u_bank1/rs_txn[0] to u_return.first_txn_q[0]$_DFF_P_/D; 254 of 9726 endpoints miss
  fail hold/func/FF: -0.075281 ns (at least 0), u_bank1/rs_txn[0] to u_return.first_txn_q[0]$_DFF_P_/D; 586 of 9726 endpoints miss
  fail port_skew/func/SS/clk: 0.23348 ns (at most 0.05555), spare_38_flop/CLK at 1.006, mean 0.773; 29 of 736 port registers over
  fail slew/func/TT: 79.637 ps (at most 60), u_out_queue.u_snoop.slot[6].word_q[45]$_DFF_P_/CLK; 79 of 4625 pins over
  fail slew/func/SS: 164 pins over; worst _18429_/A 0.6541 ns (at most 0.32), scan_mode 0.6505 ns (at most 0.32)
  fail shorts: 31 shorts: VDD to VSS to _00353_ to _00721_, ...

The setup miss is the lookup bus into ``u_bank2``: its last wire, from a buffer in the channel to the bank's pin, takes 262 ps with a 787 ps slew, because it detours round the full channel and nothing buffers it after routing.
The hold misses are the banks' result bus into ``u_return``.
``u_bank1``'s clock pin is reached at 0.27 ns, while the capturing leaf of ``u_return`` is reached at 0.88 ns, behind four repeaters (``wire4627`` to ``wire4677``) on the trunk to its leaf.
The tree hook calls ``repair_clock_nets`` for the spare flops it hangs far from their leaf, and that command buffers every long clock net, so 78 repeaters stand on the tree: 13 on leaves with spare flops, 42 on leaves of working flops only and 23 on trunks::

  [INFO FLW-0943] spare flops hung on leaves in their own column, 35 of them over 60 um from their flop
  [INFO RSZ-0048] Inserted 80 buffers in 60 nets.

The same repeaters give the port skew, with ``spare_38_flop`` the latest port register.
The slew misses are long nets and ``scan_mode``, which the tile's ECO stage cannot mend, since it only swaps thresholds.

Tile built by make signoff
--------------------------

``make signoff SIGNOFF_THREADS=12`` was started at 15:34, once both partitions had their final layouts in the same build folder (partition rebuild record), so that it found them up to date.
It wrote the partitions' views and hand-off files and built the tile from synthesis on the final views, at 8 threads.
The tree and its hooks gave what the trials above had given on the closure views::

  [INFO FLW-0944] 44 cells moved to the gap of the column that holds most of their pins
  [INFO FLW-0939] 41 clock gate copies for registers in other columns
  [INFO FLW-0964] 8 chains, 4621 scan flops stitched again by clock arrival, 39 idle buffers removed, chain wire 94309 um before and 52233 um after
  [INFO FLW-0947] 53 channel buffers on 53 nets with pins in more than one gap
  [INFO RSZ-0032] Inserted 873 hold buffers.

Global routing left 6,459 wires over capacity (M4 3,364, M2 2,120, M6 783), with -75.9 ps of setup and -44.3 ps of hold on its parasitics.
The detailed router took 67 minutes for its initial route and 8 optimization passes::

  21,253  6,877  5,042  3,048  2,399  2,103  1,896  1,792  1,564

Of the 1,564, 972 are shorts and 747 lie on M6, and 1,503 lie over ``u_bank1`` (x = 80 to 180 um, above y = 220 um); 366 touch the bank's obstruction.
Reading the pins of the 27 signal nets in those markers:

- 19 run from a cell in one gap beside ``u_bank1`` to a channel buffer in the channel's lowest row above the other gap, for instance ``net3939`` from ``place3940`` at (178, 226) to ``bridge_19`` at (90, 284);
- 2 are clock nets between the two gaps (``clknet_3_5_0_clk_regs``, ``clknet_leaf_14_clk``);
- 5 run from the west gap to ``u_return`` and its buffers in the channel above ``u_bank1``, at x = 131 to 142 um.

Only 5 signal nets have cells in both gaps, so the channel buffers did their part, but the channel above ``u_bank1`` has no room left for the wires that reach them.
The router then takes the short way, straight across the bank, which has no track for it.

.. image:: sf_slice_routed.png

The ECO stage swapped 269 cells to a faster threshold and 66 to a slower one::

  worst slack max -213.26
  worst slack min -37.79
  worst slack max -28.64
  worst slack min -18.31

Flat timing on the final netlists and parasitics of all three levels (``scripts/flat_timing``) read, for func at SS::

  FAIL setup/func/slow: worst -117.8 ps, total -2559.2 ps
  FAIL hold/func/slow: worst -38.1 ps, total -5615.1 ps

Flat timing's worst setup path is the lookup bus from the scheduler into ``u_bank3`` (``lookup_txn[2]``): the wire from the last channel buffer to the bank's first input buffer takes 330 ps, and the bank's own hold buffers follow it, which the bank's timing view does not show at the top.
In shift mode flat timing leaves 22,080 registers unconstrained, the partitions' gated registers (PLRU rows, remap's registers and the banks' gated flops), since sta passes no clock edge through an ICG whose test enable is held at 1; their shift paths are timed only in each partition's own run.

Sign-off of the tile built by make signoff
------------------------------------------

``make signoff`` judged both partitions (SIGNOFF PASS each, partition rebuild record) and then the tile at 12 threads.
With the partitions' final views the tile's slack is far better than on the first routed tile, since its tree was balanced to the same views that sign-off reads::

  fail setup/func/SS: -0.028635 ns (at least 0), u_return.result_snoop$_DFF_P_/QN to u_out_queue.u_snoop.slot[0].u_gate.u_icg/ENA; 2 of 9730 endpoints miss
  fail hold/func/SS: -0.016451 ns (at least 0), u_return.result_line[19]$_DFF_P_/QN to u_out_queue.u_snoop.slot[5].word_q[83]$_DFF_P_/D; 82 of 9726 endpoints miss
  fail hold/func/FF: -0.018306 ns (at least 0), u_return.result_line[26]$_DFF_P_/QN to u_out_queue.u_snoop.slot[0].word_q[90]$_DFF_P_/D; 175 of 9726 endpoints miss
  fail port_skew/func/SS/clk: 0.25741 ns (at most 0.05555), spare_38_flop/CLK at 0.9571, mean 0.6997; 27 of 737 port registers over
  fail slew/func/TT: 84.93 ps (at most 60), u_out_queue.u_snoop.slot[0].word_q[59]$_DFF_P_/CLK; 126 of 4625 pins over
  fail slew/func/SS: 195 pins over; worst _18429_/A 0.7842 ns (at most 0.32), scan_mode 0.7416 ns (at most 0.32)

Structure and crossings now pass with the allowances for the reserved flit bits and remap's constant outputs, and equivalence, gate-level simulation, mutants, power, IR drop, placement, grid, macros, corners and parasitics pass as before.

The layout itself fails as the first routed tile did, on the router's leftovers::

  OPEN  routing      3 of 33 items passed, 415 s
  OPEN  lvs          6 of 7 items passed, 1043 s
          fail shorts: 63 shorts: VDD to VSS to _00707_ to _00711_, _01057_ to rsp_flit[47] to rsp_flit[48], net3211 to scan_mode, ...
  OPEN  drc          3 of 14 items passed, 2312 s
          note: the deck ran on 260 of the die's 1296 windows; --seed draws others

The deck judged 246 markers in 11 rules (M4 to M7 spacing and bends, V4 to V6 spacing), 180 of them at x = 90 to 180 um above y = 250 um, that is over the top of ``u_bank1``, in the gaps beside it and in the channel above it, and sign-off counted 1,903 router violations.
IR drop is 0.55% against the top's 2% share, and the partitions' whole runs (levels) and the planted fault both pass.
Since runs/signoff.csv has no row for the tile, the record check could not compare, and the next whole run of the tile must be made with ``--record``.
The verdict, with every failure on the pending list::

  SIGNOFF OPEN sf_slice (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt

.. list-table:: The tile before and after this record
   :header-rows: 1

   * - Item
     - Tile floorplan record
     - First routed tile (tree views)
     - make signoff tile
   * - global route, wires over capacity
     - 18,001
     - 4,844
     - 6,459
   * - detailed router's violations at the end
     - not routed
     - 1,044
     - 1,564
   * - setup at SS, sign-off
     - +17.4 ps after the tree, estimated
     - -110.9 ps
     - -28.6 ps
   * - hold at FF, sign-off
     - -150.7 ps after the tree, estimated
     - -75.3 ps
     - -18.3 ps
   * - port skew at SS
     - not measured
     - 233 ps
     - 257 ps
   * - DRC markers judged, LVS shorts
     - not run
     - 149, 31
     - 246, 63
   * - sign-off verdict
     - not run
     - FAIL (stale pending rows)
     - OPEN

After the tile, ``make signoff`` ran the project's own checks and flat timing, which had also been run on the same layouts beside it, with the same results.
Four-state simulation (RTL and the three netlists), SLVT share, scan shift through every chain of every level, IR split and the channel check pass, and the spare rule fails on the bank and the tile for their spare flops on clock nets of their own::

  spare_rule FAIL
  make[1]: *** [mk/checks.mk:39: spare-rule-sf_bank] Error 1
  spare_rule FAIL
  make[1]: *** [mk/checks.mk:39: spare-rule-sf_slice] Error 1
  flat_timing FAIL
  make: *** [Makefile:66: signoff] Error 1

``make signoff`` ran from 15:34 to 18:44, 3 hours 10 minutes after the partitions' 2 hours, and ended with exit status 1: both partitions SIGNOFF PASS, the tile SIGNOFF OPEN, and the spare rule and flat timing failing as listed in the pending list.

Next
----

- Take load off the channel above ``u_bank1``: split the snoop queue by bit between the two gaps, so that each bit's write data, storage and read mux stand in one gap and need no channel buffer, and keep ``u_return`` out of that stretch of channel.
- Keep clock trunks within one column, as the gate copies keep the leaves.
- Hang a far spare flop on a copy of its leaf buffer placed beside it, as the bank does for its far leaves, and buffer only those copies' nets, so that no working flop waits behind repeaters.
- Repair slew and hold after global routing, or in an ECO stage that inserts buffers and routes incrementally, once the global route converges.
