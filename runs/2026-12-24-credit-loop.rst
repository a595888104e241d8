Request credit loop mended, every level built again
===================================================

The request queue granted a freed credit in the cycle after its hand-off, so ``req_credit`` rose two cycles after the hand-off and an entry was away for 3 + k cycles, where k is the mesh stop's delay from a credit to its flit.
At k = 6 the eight entries then carried 8 flits in 9 cycles, against the integration notes' rule of one flit a cycle for a flit within six cycles of its credit (*Snoop-filter slice integration notes*, Clocks and resets) and the plan's loop of 2 + k cycles (*Snoop-filter slice plan*, Queue depths).
Since commit 2bb345d the grant also takes the hand-off of its own cycle, and ``credit_q`` still drives the port from a register.
The new bench test ``credit_loop`` presents every flit exactly six cycles after its credit and requires 500 consecutive flits in 500 cycles::

  credit loop: 500 flits in 562 cycles, 500 of them 6 cycles after their credit     # request queue of commit 6fa9a2f
  [41109000] ERROR request link took 562 cycles for 500 flits sent 6 cycles after their credits, expected 500
  credit loop: 500 flits in 500 cycles, 500 of them 6 cycles after their credit     # commit 2bb345d

A copy of the bench with the delay read from a plusarg gave these counts for 500 flits:

.. list-table::
   :header-rows: 1

   * - delay k (cycles)
     - 1 to 5
     - 6
     - 7
   * - queue of commit 6fa9a2f
     - 500
     - 562
     - 624
   * - queue of commit 2bb345d
     - 500
     - 500
     - 562

The same build carries three other changes, so that every level is laid out once for all of them:

- Revision B's tile reads revision B's remap views, written by remap's respin hand-off from its routed database, in its ECO stage and in its sign-off configuration, and ``make flat-timing-respin`` times revision B flat from its own netlists and parasitics (commit 6ffed34).
- The static crossing entry names bits 31 to 9 of ``u_remap.cfg_rdata`` one by one, with status bit 2, instead of the whole bus (commit 2cd6fb4).
- The bench holds the ring master to six ``ring_clk`` cycles after a ring reset and sends the first packet exactly then (commit 2bb345d).

Commands::

  make -j2 bank-eco remap-eco && make handoff-sf_bank handoff-sf_remap     # commit 6fa9a2f scripts, empty build folder
  make signoff-layouts                                                       # commit 2bb345d, after the partitions
  signoff run signoff/sf_bank.toml --record -j 3                             # beside the tile's flow
  signoff run signoff/sf_remap.toml --record -j 3
  signoff run signoff/sf_slice.toml -j 2 --only lock,design,bench,coverage,mutants --out DIR

Function
--------

The tile's function checks on the mended RTL pass, with the credit loop after the one_bank run::

  PASS  bench        16 of 16 items passed, 184 s
  PASS  coverage     3 of 3 items passed, 195 s
  PASS  mutants      2 of 2 items passed, 858 s
  figures: bench_workload_start_ns=21031 bench_workload_end_ns=29998 bench_lookups_per_kcycle=1000 bench_bank_lookups_per_kcycle=500

The workload starts 20 ns later than before, because the first ring packet now waits two more ring cycles.

Partitions
----------

The build folder was empty again, and the partitions' RTL and scripts are those of the tile rebuild record.
Bank and remap took 3 hours 50 minutes to their ECO layouts (bank ECO route alone 65 minutes, with 3 markers through its stubborn-tile passes before it reached 0), against 2 hours in the tile rebuild record, with both flows and the bench work of this change on the machine at once.
Both sign off with ``--record``::

  SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_remap: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Only the bench's workload times and the power changed in ``runs/signoff.csv`` (bank 35.2081 to 35.2076 mW, remap 1.80242 to 1.80211 mW, from the bench's activity), so the partitions' layouts are those of the release record.

Placed cells by kind, counted on the ECO layouts (``6_final.odb``) with macros, taps and fillers left out and tie cells counted, as ``scripts/slvt_share`` counts them:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placed
     - hold buffers
     - repair buffers
     - clock tree
     - spares
     - ties
   * - bank
     - 20,518
     - 26,907
     - 4,577
     - 1,317
     - 694
     - 672
     - 99
   * - remap
     - 17,992
     - 20,441
     - 1,344
     - 817
     - 901
     - 441
     - 87

The bank's hold buffers are most of its growth, on the SRAMs' inputs, which need about 50 ps of hold at every corner.

Tile base route
---------------

The tile was built with ``make signoff-layouts`` on commit 2bb345d, from synthesis, since the request queue changed, with the partition halo script of commit 882ea4e, whose band closure was judged at global route only in the tile rebuild record.
The tile reached global route 23 minutes after the partitions' views, and its global route keeps 289 wires over capacity after the stage's repairs, against 675 in the tile rebuild record::

  [INFO FLW-0918] u_remap: open bands closed on M2 N 0.577, M3 N 0.577, M4 N 0.577, M5 N 0.577, M6 N 0.577 um
  [INFO FLW-0915] 99 halo strips around the partitions
  Total          3882039        500562           12.89%             8 /  7 / 289
  [INFO FLW-0957] 725 port registers on 90 leaves, mean clock arrival 740.1 ps at SS, from 650.6 to 757.4 ps

The channel cuts carry 51 to 78% of their usable tracks, with M2 over its usable count at ``gap1_channel`` (138 of 114) and ``gap3_channel`` (129 of 120).
Which change took the overflow down was not isolated: the synthesis of the mended queue gives every later stage a different start, and the closed bands had cost nothing at global route on the tile rebuild record's placement (653 against 658).
The port registers now spread over 107 ps at SS on the global route's parasitics, against 369 ps in the tile rebuild record, which is still over the port skew limit of 56 ps.

For the first time the tile's base detailed route ended clean, with 0 markers at its 16th pass after 38 minutes, where the tile rebuild record's ended with 6 markers at its 40th pass after 66 minutes::

  Number of violations: 11493, 2244, 1983, 424, 218, 188, 149, 91, 84, 73, 30, 21, 21, ..., 1, 1, 0

On the routed base, before the ECO stage's repair:

- The flow's final report reads setup +36.3 ps and hold -34.1 ps.
- ``scripts/spare_rule sf_slice`` passes with 79 clusters, 74.9 um2 of spares (2.41% of 3,106.2 um2) and no logic cell beyond 13.9 um of any spare type, and every spare flop on a clock net with working flops.
- Flat timing of the base with the partitions' ECO layouts (``scripts/flat_timing --results DIR --remap-alone --threads 2``) reads func setup +2.5 ps at SS and +296.7 ps at FF, and hold -30.1 ps at SS and -13.6 ps at FF, with the reserves at 689.1 ps (bank index) and 726.6 ps (return line). The hold misses are what the ECO stage's hold repair is for.

.. image:: sf_slice_credit_loop_base.png
   :width: 360

The routed base, M2 to M7, with the partitions' layouts merged in.

The ECO stage's first repair inserted 105 slew buffers and 77 hold buffers, and found no setup violation::

  [INFO RSZ-0034] Found 105 slew violations.
  [INFO RSZ-0038] Inserted 105 buffers in 105 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 173 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 77 hold buffers.

Its first route ended with 0 markers after 7 passes and 18 minutes.
On the first route's parasitics the second repair read setup -98.5 ps at 2 endpoints and mended them with 1 buffer and 3 threshold swaps, with 4 slew buffers on 31 nets and 5 hold buffers, leaving 20 nets to route again::

  worst slack max -98.48
  worst slack min 3.22
  [INFO RSZ-0094] Found 2 endpoints with setup violations.
  [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
  [INFO FLW-0947] 20 nets to route again, 0 of them left without a wire by the repair

Flat timing of the routed base in shift reads setup +793.1 ps at SS and +959.3 ps at FF, and the same hold misses as in func (-30.1 ps at SS, -13.6 ps at FF, -923.9 ps in total at FF).

Tile ECO layout and sign-off
----------------------------

The second route ended with 0 markers after 6 passes and 9 minutes, and the threshold swaps on its parasitics took setup on the views from -81.0 ps to +2.55 ps, with hold at +5.05 ps::

  worst slack max -80.99
  [INFO FLW-0945] 35 cells swapped to a faster threshold
  worst slack max 2.55
  worst slack min 5.05

For the first time the tile's sign-off finds no router violation and no LVS fault, so its pending rows for routing and LVS are removed (``signoff run signoff/sf_slice.toml --record -j 4``)::

  FAIL  routing      5 of 6 items passed, 715 s
        fail pending/*: nothing fails under the pending row sf_slice:routing: remove the row
  FAIL  lvs          7 of 8 items passed, 1172 s
        fail pending/*: nothing fails under the pending row sf_slice:lvs: remove the row

Its setup, hold, crossings (with the static entry naming bits 31 to 9 of ``cfg_rdata``), equivalence and function checks pass.
Two checks stay open on their pending rows, both better than on the last judged layout::

  fail port_skew/func/SS/clk: 0.14382 ns (at most 0.05555), u_out_queue.u_snoop.slot[10].word_q[0]$_DFF_P_/CLK at 0.8305, mean 0.6867; 69 of 738 port registers over
  fail slew/func/SS: 16 pins over; worst wire1766/A 0.5007 ns (at most 0.32), wire1775/A 0.4364 ns (at most 0.32)

Clock-pin slew passes, where 7 snoop queue pins missed it before.

Flat timing of every level's ECO layout (``make flat-timing FLAT_TIMING_THREADS=2``) passes in func and misses hold in shift by 0.5 ps at SS and 1.1 ps at FF, on ``scan_in`` bits into the snoop queue and remap and on ``req_flit`` bits into request queue store slot 4 (paths in the tile sign-off record)::

  PASS setup/func/slow: worst 2.5 ps, total 0.0 ps
  PASS hold/func/slow: worst 6.4 ps, total 0.0 ps
  PASS hold/func/fast: worst 5.0 ps, total 0.0 ps
  FAIL hold/shift/slow: worst -0.5 ps, total -0.5 ps
  FAIL hold/shift/fast: worst -1.1 ps, total -1.6 ps

The reserves are 691.3 ps (bank index), 620.2 ps on remap alone, and 725.3 ps (return line).

The tile's ECO layout holds 18,412 placed cells (counted as in the partitions): 1,426 hold buffers, 2,382 repair buffers, 1,083 clock tree cells, 553 spares and 107 ties besides its logic and 4,556 flops.
The slice then holds 4 x 26,907 + 20,441 + 18,412 = 146,481 placed cells.

Revision B
----------

``make signoff-layouts`` went on to revision B: remap's metal-only ECO, its hand-off views, and the tile's ECO on those views, synthesised and finished on them.
The tile's final report on revision B's remap views reads setup +23.2 ps and hold +3.9 ps.
Both gate counts and both base-layer XORs pass (``make respin-remap-checks respin-top-checks``), with 2 XOR2 spares at the tile and the misroute log's gates in remap.

Revision B's remap signs off on the new base::

  SIGNOFF PASS sf_remap_respin: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Revision B timed flat on its own netlists and parasitics (``make flat-timing-respin``) passes in func and misses hold in shift on the same inputs, by 0.6 ps at SS and 4.8 ps at FF::

  PASS setup/func/slow: worst 2.1 ps, total 0.0 ps
  PASS hold/func/fast: worst 2.5 ps, total 0.0 ps
  FAIL hold/shift/fast: worst -4.8 ps, total -4.9 ps
  note: reserve/remap_bank_index/func/slow: worst setup 657.8 ps over 2 endpoints, not judged on revision B
  note: reserve/return_line/func/slow: worst setup 684.6 ps over 39 endpoints, not judged on revision B

The layout after the ECO stage, as the README shows it:

.. image:: sf_slice_credit_loop_eco.png
   :width: 360

Two new guards were seen to stop on a bad input: revision B's tile refuses to build without revision B's remap views, and ``make flat-timing-respin`` fails without revision B's tile netlist::

  /tmp/no_views/sf_remap_slow.lib is missing: make respin-handoff-sf_remap first
  FAIL input: no final netlist of sf_slice at /tmp/flat_respin_bad/results/sf_slice/6_final.v

The tile's mutant draw in its sign-off has no survivor: 49 caught, 1 proved equivalent, 1 hung (the new grant term held at 1, in the streams run), 1 set aside by rule.

Not done
--------

- Revision B's tile sign-off (``signoff run signoff/sf_slice_respin.toml --record -j 6``) had not ended when this record was written. Its checks that had ended read routing and LVS clean (its routing pending row removed), slack passing on revision B's remap views, port skew 143.8 ps at SS and slew 500.7 ps on 17 pins at SS, both open; its DRC and verdict are unknown.
- The tile's own sign-off run had not ended its DRC check when this record was written, and its figures were not yet in ``runs/signoff.csv``.
- Of the project's own checks of ``make checks``, only the spare rule (tile ECO layout: 2.39%, farthest cell 13.9 um, pass) and the SLVT share (bank 11.6%, remap 18.5%, tile 5.5% of 18,412, pass) were run on the ECO layouts. The four-state simulation on the netlists, scan shift, IR split and utilisation were not run.
- The shift-mode hold misses in flat timing are not repaired.
