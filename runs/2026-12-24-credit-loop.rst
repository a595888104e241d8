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

Not done
--------

This record was written while the ECO stage's second route was running, and the rest of the build had not started: the tile's finish and hand-off views, revision B's remap and its views, revision B's tile on them, and every sign-off run, flat timing and own check of the tile's ECO layout and of revision B.
None of those was judged here, so ``signoff/pending`` and the README keep release 1.0's figures for the tile and revision B.
The tile's LVS and DRC of this layout, its port skew, clock-pin slew and signal slew in sign-off, and the flat hold after the ECO stage's repair are unknown.
The placed cell count of the tile's new ECO layout was not taken.
