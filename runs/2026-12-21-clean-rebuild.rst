Partitions rebuilt from an empty build folder
=============================================

Commands: ``make bank-eco remap-eco`` (bank at 8 threads, remap at 6, side by side) from commit 9bb1850 on a new machine with an empty build folder, then ``signoff run signoff/sf_bank.toml -j 5 --record`` and the same for ``sf_remap``, side by side.
All ran on 2026-12-21.
``make signoff`` was started once both partitions had their final layouts, and found them up to date; its outcome is in the tile route record.

Reproduction
------------

Both partitions came out as their closure records left them.
The detailed router took the same passes to the same counts, and the flow's timing before the ECO stage is the same to the picosecond:

.. list-table::
   :header-rows: 1

   * - Level
     - Router violations by pass
     - Detailed routing
     - Flow's setup / hold before ECO (ps)
   * - sf_bank
     - 7,797, 1,387, 1,108, 38, 6, 2, 2, 0
     - 80 min (70 in the closure run)
     - -4.43 / -4.22
   * - sf_remap
     - 6,940, 1,198, 1,066, 16, 0
     - 109 min (95 in the closure run)
     - +31.03 / +7.68

The routers ran longer because the tile's early route (tile route record) shared the machine with them.
From an empty folder to a final layout the bank took 1 h 38 min and remap 2 h 4 min, of which detailed routing is most.

ECO stage
---------

The ECO stage now also swaps cells on setup paths within ``ECO_SETUP_MARGIN`` (2 ps) to a faster threshold, and swaps a leaf buffer that clocks only spare flops to a slower one.
On the bank's routed database::

  worst slack max -4.43
  worst slack min -4.22
  [INFO FLW-0945] 12 cells swapped to a faster threshold
  [INFO FLW-0941] 0 cells swapped to a slower threshold
  [INFO FLW-0946] 1 spare flop leaf buffers swapped to a slower threshold
  worst slack max 38.29
  worst slack min 1.27

The 12 setup swaps lie on the two ``compare_select[2]`` to ``rs_tag[28]`` paths of the closure record, and the leaf swap is the leaf of ``spare_0_flop``, whose shift path into ``write_presence_word[15]`` missed hold by 4.2 ps at FF.
Remap needed no swap.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS (ps)
     - Hold SS / TT / FF (ps)
     - DRC
     - IR drop
     - Utilisation
   * - sf_bank
     - FAIL on two stale pending rows only
     - +40.1
     - +10.9 / +9.4 / +1.3
     - 0
     - 0.16%
     - 56.1%
   * - sf_remap
     - PASS
     - +30.5
     - +27.5 / +15.6 / +8.4
     - 0
     - 0.11%
     - 56.1%

Every check of the bank passed.
Its run failed only because the pending list still held its slack and record rows, which now have nothing to judge::

  FAIL  slack        36 of 37 items passed, 175 s
          fail pending/*: nothing fails under the pending row sf_bank:slack: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row sf_bank:record: remove the row

Both rows were removed, and the bank's figures in runs/signoff.csv are this run's.
Shift mode has the same hold as func at every corner, and over 5.1 ns of setup.
The bank's hold margin at FF is 1.3 ps, below the 4 to 6 ps by which flat timing has read a partition's hold worse than the partition alone, so flat timing may still show a miss there.
The 56 bank spare flops on leaves of their own remain (``spare_flop_clocks`` in the pending list).

``make signoff`` then judged both partitions again, side by side at 6 threads each, with those rows gone and these figures recorded::

  SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS sf_remap: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
