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
