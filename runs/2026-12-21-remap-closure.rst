sf_remap closure: spares and hold margin
========================================

Command: ``make remap-eco`` from an empty build folder (ORFS at 6 threads), then ``signoff run signoff/sf_remap.toml -j 6``.
Both ran on 2026-12-21 from commit 7c35f39 with the edits this record and the bank closure record describe, which this record's commit carries.

Remap keeps its 79 x 60 um outline, its placement density and its routing layers, and every pin is where the first route had it.

Spare flops
-----------

The shared tree hooks at 7c35f39 took the spare flops off the clock before the tree and hung each on the nearest ungated working leaf after it.
Remap's ungated flops lie in a band at y = 30 um, while its upper half holds only gated registers, so nine spare flops were over 25 um from an ungated flop and 28 gathered on three leaves.
``repair_clock_nets`` then split those leaves, and 28 of the 63 spare flops ended on nets that clock no working flop::

  [INFO FLW-0935] 63 pins hung on leaves, 9 of them over 25 um from their nearest flop
  [INFO RSZ-0048] Inserted 33 buffers in 11 nets.
  FAIL flop clocks: 35 of 63 spare flops on 16 nets that also clock other flops, 28 not

The hooks now leave the spare flops on the tree and, after it, move each spare flop whose leaf clocks no working flop to the ungated leaf of the nearest working flop, never to a gated one, since sign-off's equivalence check cannot decide the next state of a spare flop behind a clock gate.
Every spare flop is within 37 um of an ungated working flop, and with ``SPARE_CLOCK_REACH`` at 40 um all of them join one.
Tree buffers left without loads are removed::

  [INFO FLW-0934] 32 spare flops moved to ungated leaves of working flops, 0 left on leaves of their own over 40 um from one
  [INFO FLW-0937] 16 tree buffers and dummy loads without loads removed

At the tree the highest clock-pin slew at TT was 37 ps, with placement parasitics.

Margins and spares
------------------

The first route left +2.3 ps of hold at FF from a 5 ps margin, and flat timing reads a partition's hold 4 to 6 ps worse than the partition alone, so ``HOLD_SLACK_MARGIN`` went from 5 to 10 ps.
The tree step then inserted 1,283 hold buffers, against 511 before.

``SPARE_AREA_PCT`` went from 2 to 2.5, since hold repair grows the logic by about a tenth after the spares are placed.
The outline does not change, and the cluster grid rounds up to 63 clusters at a 9.5 um pitch (2.82% of the logic at placement).

Results
-------

Global routing had no overflow (M2 the fullest at 69.5% of its reduced capacity), and its repair added 61 hold buffers at +20.8 ps of setup slack.
The detailed router needed five passes and 95 minutes at 6 threads, beside the bank's route (6,940, 1,198, 1,066, 16 and 0 violations).
The repair on the routed database found no hold path to mend::

  worst slack max 31.03
  worst slack min 7.68
  [INFO FLW-0941] 0 cells swapped to a slower threshold

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (2026-12-20)
     - This route
   * - setup slack at SS, TT, FF, func (ps)
     - +29.3, +93.3, +116.8
     - +30.5, +88.9, +116.0
   * - hold slack at SS, TT, FF, func and shift (ps)
     - +13.0, +5.9, +2.3
     - +27.5, +15.6, +8.4
   * - clock-pin slew at TT, worst (ps)
     - 17.9
     - 36.7 (``spare_20_flop``)
   * - router markers, LVS, slew and capacitance
     - 0, pass, clean
     - 0, pass, clean
   * - spare cells, % of the other cells (spare check)
     - 1.87
     - 2.40
   * - spare flops on a leaf without a working flop
     - 27 of 48
     - 0 of 63

.. image:: sf_remap_closure.png

The picture shows the final placement without fill, with the spare clusters in red.

Sign-off
--------

``signoff run signoff/sf_remap.toml -j 6`` started at 08:57, when the layout was ready, and was stopped after 11 minutes, before it ended, so it gave no verdict.
By then slack, clocks, electrical, equiv, rtl, routing, LVS, IR, power, bench, coverage, corners, parasitics, placement, grid, design, crossings, sdc, constrained, exceptions and size had passed.
structure failed on the RTL and the configuration, not on the layout::

  fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": mr_status[2]
  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
  fail listed: 2 [[allow]] names that match no finding: constant_output cfg_rdata[8], unread_input cfg_wdata[8]

The new abstract, written from the final database with ``write_abstract_lef -bloat_occupied_layers``, is identical to the one the top reads, and the die stays 79 x 60 um.

``scripts/slvt_share`` on the final database: 3,777 of 20,441 cells are SLVT (18.5%, at most 32%).

Open and unchecked
------------------

- The sign-off run did not end: gatesim, DRC and mutants have no result on this layout. The figures above come from the run's timing reports.
- The structure failure above is the RTL's and the configuration's.
- Flat timing with the top was not run.
