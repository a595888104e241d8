Tile return merge and lookup queues
===================================

Commands: ``make top-place top_CORES=6``, ``make top-review CHECK_ODB=3_place.odb``, ``make top-grt top_CORES=6`` (stopped in its repair) and ``make top-review CHECK_ODB=4_cts.odb`` (``top_CORES`` 8), from commit f8d827a with the RTL and flow changes named below, on the partitions' views of the clean rebuild.
No detailed route was made, because no layout reached the global route after the tree without overflow.

What was tried
--------------

The tile channel record left the channel at 85 to 92% of its usable tracks at placement and 91 to 95% after the tree.
Two of its excess loads came from the RTL's structure rather than from placement:

- the return fields bound for the queues ran west along the single merge chain to ``u_bank0`` and back east, up to 201 return nets over ``u_bank2``,
- the scheduler drove one lookup bus from wherever its four queues stood, so the bus to ``u_bank2`` and ``u_bank3`` left from cells near remap, up to 221 lookup nets at remap's east edge and 144 at the notch corner.

We changed both in the RTL, as R21 and R22 in *Snoop-filter slice design review* describe, and judged each at global route.

- Return merge (kept). The expander's fields, the error flags and the set merge from ``u_bank3`` towards remap, and the queues' fields merge ``u_bank0`` with ``u_bank1`` and ``u_bank3`` with ``u_bank2``, with their last OR at the first-stage register. Yosys proves every output of the new ``sf_return`` equal to the old one (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``: 475 of 475 points), and the bench passes.
- A lookup bus for each bank, driven beside its queue (withdrawn). Each bank reads its bus only while its valid is set, and a SAT miter of the old and new scheduler proves each bank's word equal whenever its valid is set. The saving depends on each queue standing over its own bank, and the placer did not put it there.

Runs
----

Per-bank buses, unguided placement::

  remap_east   507 nets, 493 usable tracks (103%) | lookup 149 return 132 snoop 84 other 59
  bank2_middle 500 nets, 493 usable tracks (101%) | lookup 146 return 155 misroute 44
  Total          2861773        539121           18.84%            13 / 14 / 6778

The queues of ``u_bank2`` and ``u_bank3`` stood over ``u_bank1`` and in the gap beside it, so their buses ran east over ``u_bank2`` next to the new lookup.
Four ways of holding the queues over their banks all failed:

- a placement region over each bank's lookup pins: global placement stopped at once (``[ERROR GPL-0304] RePlAce diverged at initial iteration``),
- the entry registers placed in bands under their pins and held (``FIRM``) during global placement, in 3 bands, in 6 bands with a density of 0.50, and in 6 bands with the timing-driven mode off: each diverged as soon as overflow fell to about 0.22 (HPWL from 2.0e5 to 3.6e6 um within 40 iterations, overflow back to 0.88),
- the entry registers and the four mux levels in front of each pin moved under the pins after global placement: the registers' input buffers stayed where the placer had put them, and the global route had 226,567 wires over capacity.

The per-bank buses were therefore taken out again, and R22 is withdrawn.

Return merge alone, at placement and after the tree::

  placement
  remap_east     375 nets,  493 usable tracks ( 76%) | lookup 169 return 131
  notch_corner   420 nets,  486 usable tracks ( 86%) | lookup 131 return 119 target 64 misroute 43
  bank1_middle   473 nets,  493 usable tracks ( 96%) | lookup 103 return 147 target 64 misroute 43
  bank2_middle   434 nets,  493 usable tracks ( 88%) | lookup 75 return 161 misroute 44 snoop 44
  Total          2861790        491485           17.17%             8 /  9 / 510

  after the tree
  remap_east     448 nets,  493 usable tracks ( 91%) | clock 42 scan 40 lookup 203 return 130
  bank1_middle   481 nets,  493 usable tracks ( 98%) | lookup 106 return 130 target 80 misroute 34
  bank2_middle   465 nets,  493 usable tracks ( 94%) | lookup 74 return 164 misroute 44 snoop 68
  Total          2861477        530965           18.56%            17 / 16 / 14065

The tree step took 214 hold buffers (584 at 264ee21) and ended at -10.9 ps of hold in the flow.
The return nets over ``u_bank2`` fell from 201 to 164 after the tree, as the recount predicts (145 to 149 at each cut is the least).
The overflow did not fall, because the scheduler and the snoop queue landed differently: the scheduler across remap's east edge and the corner (203 and 147 lookup nets), and the snoop queue's target slices in the gap east of ``u_bank1`` (80 target nets over ``u_bank1``).

.. image:: sf_slice_return_tree.png

The same tree database routed once more with the channel's layers left at their full capacity (adjustments of 0.25 on M2 and 0 on M4 and M6, against 0.35, 0.1 and 0.1) left 1,303 wires over capacity, with 536 nets over ``u_bank1`` against 555 tracks (97%).
That global route says only that the demand after the tree is about 97% of every track in the channel, which no detailed router can be expected to take, so the adjustments stay.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 264ee21 (tile channel record)
     - Per-bank buses, unguided
     - Return merge alone
   * - global-route overflow at placement
     - 310
     - 6,778
     - 510
   * - global-route overflow after the tree
     - 9,146
     - not run
     - 14,065
   * - nets over ``u_bank1``, after the tree
     - 458 (93%)
     - not run
     - 481 (98%)
   * - nets over ``u_bank2``, after the tree
     - 470 (95%)
     - not run
     - 465 (94%)
   * - return nets over ``u_bank2``, after the tree
     - 201
     - not run
     - 164
   * - hold buffers at the tree
     - 584
     - not run
     - 214

Diagnosis and what is left
--------------------------

This is the third arrangement of the tile's logic that leaves the channel over 90% full after the tree (the links at the corner at 9bb1850, the links spread at 264ee21, and the return merge here), and each global route after the tree overflowed by thousands of wires.
The top's own logic (about 2,800 um2 at placement) fills the channel's rows at the placement density and spills into the gaps' mouths, so every large unit straddles at least one cut, and the tree's clock and scan nets take the last tenth of the tracks.
The channel's height is fixed at 12 um and the outline by the area goal, so what feeds the channel must change, not how the cells are spread in it:

- feedthroughs in the banks' north band, which would give each long bus a second east-west route inside the partitions,
- or the queues' storage moved out of the channel, for example the snoop queue's target slices into remap, next to the target register that feeds them.

Either is an architecture change for the review table and a rebuild of the partitions, and neither was started in this run.
The tile stays unrouted, and its pending rows keep the figures of the layout that ``make signoff`` last judged.
