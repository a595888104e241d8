sf_bank closure: clock leaves, spares and hold margin
=====================================================

Command: ``make bank-eco`` from an empty build folder (ORFS at 8 threads), then ``signoff run signoff/sf_bank.toml -j 6``.
Both ran on 2026-12-21 from commit 7c35f39 with the edits this record describes, which this record's commit carries; the shared clock-tree hooks there also hold the tile's own steps, behind a setting (SPARE_FLOPS_OFF_TREE) that the partitions leave unset.
A first route of the same edits, with spare flops on gated leaves, was signed off as well and is the middle column below.

Long clock leaves
-----------------

The two ``store_clock`` leaves whose buffers stood 120 um from their flops are not a matter of clustering settings.
The tree builder clusters sinks only on clock nets of more than 200 of them, so ``store_clock`` (153 sinks), ``u_update_gate.gclk`` (194) and the PLRU row groups (112 each) are plain H-trees, whatever ``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` say.
Their leaf buffers stand at the H-tree's branch points, and the eight ``presence_update`` flops by the north edge hung on a branch point in the middle of the die::

  clknet_4_14__leaf_store_clock <- clkbuf_4_14__f_store_clock @39.6,157.4 : 7 sinks y 141.2..276.2
  clknet_4_15__leaf_store_clock <- clkbuf_4_15__f_store_clock @39.7,157.1 : 7 sinks y 275.9..278.1

In the first route's final database every leaf of up to 60 um had at most 44 ps of clock-pin slew at TT.
The bank's tree hook (``bank_post_cts.tcl``) therefore moves working flops that lie beyond ``CTS_LEAF_REACH`` (45 um) of their leaf buffer to a copy of that buffer, placed among them and fed from the same net::

  [INFO FLW-0951] clknet_4_14__leaf_store_clock: 2 sinks beyond 45 um moved to clkbuf_4_14__f_store_clock_far0
  [INFO FLW-0951] clknet_4_15__leaf_store_clock: 7 sinks beyond 45 um moved to clkbuf_4_15__f_store_clock_far0
  [INFO FLW-0952] 4 buffers added to long clock leaves

SRAM clocks and spare flops
---------------------------

The shared tree hooks at 7c35f39 took the spare flops off the clock before the tree and hung each on the nearest ungated working leaf after it.
Only 171 of the bank's flops are ungated, and none lies in the south half, so that did not hold up::

  [INFO FLW-0933] u_pres0/u_macro clock on clknet_4_1__leaf_clk_regs_far, 81.1 um away
  [INFO FLW-0935] 102 pins hung on leaves, 61 of them over 25 um from their nearest flop
  [INFO RSZ-0048] Inserted 217 buffers in 102 nets.
  [INFO RSZ-0032] Inserted 5022 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

``repair_clock_nets`` buffered every clock net over 25 um, the trunks too, and left spare flops behind buffers of their own.
With the spares off the tree, no ungated leaf was left near the SRAMs either, which had hung on the spares' leaves before.

The first route of this round moved each spare flop to the nearest working flop's leaf, gated or not.
Every spare then shared a leaf with a working flop, but sign-off's equivalence check could not decide the next state of the 43 spare flops behind clock gates::

  ERROR equiv  registers: 43 of 3620 registers' next states are undecided: spare_0_flop, spare_10_flop, ...

The hooks now work as follows:

- Spare flops stay on the tree, so that the builder gives them ungated leaves, also beside the SRAMs.
- Each SRAM gets a copy of the nearest ungated leaf's buffer, placed beside that buffer and fed from the same net (bank hook). An SRAM clock pin loads 25 fF, which slowed the flops of the leaf it joined by about 40 ps.
- A spare flop on a leaf without a working flop moves to the ungated leaf of the nearest working flop within ``SPARE_CLOCK_REACH`` (25 um), and never to a gated one.
- Tree buffers left without loads are removed.

::

  [INFO FLW-0954] u_pres0/u_macro clock on clkbuf_leaf_37_clk_regs_u_pres0_u_macro, a copy of the buffer of a leaf 11.1 um away
  [INFO FLW-0934] 24 spare flops moved to ungated leaves of working flops, 56 left on leaves of their own over 25 um from one
  [INFO FLW-0937] 4 tree buffers and dummy loads without loads removed

The 56 spare flops in the south half keep leaves of their own, so the spare check still fails on them.
A reach of 45 um would move 21 more, but it gave 65 ps of clock-pin slew at TT before routing.

Margins and spares
------------------

The first route lost up to 8 ps of hold from global to detailed routing, and flat timing reads a partition's hold 4 to 6 ps worse than the partition alone, so ``HOLD_SLACK_MARGIN`` went from 5 to 15 ps.
The tree step then found 3,184 endpoints under the margin and inserted 4,362 hold buffers, against 2,120 at 5 ps.
With ``SLEW_MARGIN`` at 10% the placement and global-route repairs fix slews above 288 ps, since the four pins of ``u_update`` at 0.3206 ns had read under 0.32 ns at global route.

Spares were sized at placement and the logic grew by a tenth after it, so ``SPARE_AREA_PCT`` went from 2 to 2.6.
The die must stay 78 x 284 um, because the top is routed to the bank's pins, so ``TARGET_UTILIZATION`` went from 53 to 53.1% to keep the height.
The cluster grid rounds up to 96 clusters at a 13.0 um pitch (3.05% of the logic at placement).

The netlist changed since the first route, and the first placement moved 73 of the 219 signal pins by up to 11 um.
``bank_pins.tcl`` now places every pin at the site it has in the current abstract, and the pin regions serve only a pin without a site.

Results
-------

Global routing had no overflow (M3 the fullest at 37.9%), and its repair added 296 hold buffers at +20.7 ps of setup slack.
The detailed router needed eight passes and 70 minutes (7,797, 1,387, 1,108, 38, 6, 2, 2 and 0 violations).
The repair on the routed database found nothing to swap, since the two misses lie on RVT cells and on the clock::

  worst slack max -4.43
  worst slack min -4.22
  [INFO FLW-0941] 0 cells swapped to a slower threshold

Both misses are skew between the ungated tree and the gated ones.
``spare_0_flop``, on a leaf of its own, clocks 59 ps before the write clock that captures its scan output at ``write_presence_word[15]``, and ``rs_tag[28]`` captures on an ungated leaf 45 ps before ``compare_clock`` launches ``compare_select[2]``.
Both paths met their margins at global route and lost about 20 ps in detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (2026-12-20)
     - Spares on gated leaves
     - This route
   * - setup slack at SS, TT, FF, func (ps)
     - +48.1, +109.7, +138.1
     - +15.3, +106.8, +137.4
     - -4.4, +101.4, +135.2
   * - hold slack at SS, TT, FF, func and shift (ps)
     - +0.7, -1.3, -2.3
     - +14.7, +9.1, +5.3
     - +10.9, +7.2, -4.2
   * - clock-pin slew at TT, worst (ps)
     - 131.5, 12 pins over 60
     - 51.2
     - 43.0
   * - clock latency and skew (ps)
     - 340 and 76
     - 342 and 79
     - 345 and 85
   * - slew at FF against 0.32 ns
     - 4 pins over
     - none over
     - none over
   * - equivalence
     - pass
     - 43 spare flops undecided
     - pass
   * - router markers, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - static drop (% of 0.63 V)
     - 0.16
     - 0.16
     - 0.16
   * - utilisation
     - 55.3%
     - 56.0%
     - 56.1%
   * - placed cells
     - 24,511
     - 26,705
     - 26,891
   * - spare cells, % of the other cells (spare check)
     - 1.82
     - 2.54
     - 2.53
   * - spare flops on a leaf without a working flop
     - 20 of 66
     - 0 of 96
     - 56 of 96

.. image:: sf_bank_closure.png

The picture shows the final placement without fill, with the SRAMs in blue and the spare clusters in red.

Sign-off
--------

``signoff run signoff/sf_bank.toml -j 6``, 21 minutes::

  SIGNOFF FAIL sf_bank (not signed off): 23 passed; failed: gatesim, clocks, electrical, record; open: slack

- gatesim, clocks and electrical fail only on their stale pending rows ("nothing fails under the pending row"). Gate-level simulation passed 24 items on both netlists, clock-pin slew at TT is 43.0 ps at worst, and no pin exceeds the slew limit at FF.
- slack is open: ``setup/func/SS`` -4.4 ps (``compare_select[2]`` to ``rs_tag[28]``, 2 endpoints), ``hold/func/FF`` and ``hold/shift/FF`` -4.2 ps (``spare_0_flop`` to ``write_presence_word[15]``). The pending row's text names the first route's path.
- record fails because cell area (3,694.9 against 3,508.2 um2), setup slack and wire length moved beyond 2% of ``runs/signoff.csv``. The run was not made with ``--record``.
- equiv, rtl, bench, coverage, mutants, routing, DRC (47 windows), LVS, IR and power pass.

The new abstract, written from the final database with ``write_abstract_lef -bloat_occupied_layers``, is identical to the one the top reads: all 219 signal pins and both supplies keep their layers and rectangles, and the die stays 78 x 284 um.

Open and unchecked
------------------

- Setup at SS misses by 4.4 ps on two endpoints and hold at FF by 4.2 ps on one, through skew between the ungated and the gated trees.
- 56 spare flops keep leaves of their own, so the spare check fails on them. No ungated working flop lies within 25 um of them, and the equivalence check rules out gated leaves.
- The pending rows for the bank's slack, clocks, electrical and gatesim checks and the project's ``spare_area`` row no longer match what fails, and ``record`` fails until the run is repeated with ``--record``.
- Flat timing with the top was not run.

``scripts/slvt_share`` on the final database: 3,142 of 26,891 cells are SLVT (11.7%, at most 32%).
