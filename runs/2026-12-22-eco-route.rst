ECO route of the bank's hold repair
===================================

The ECO stage repairs slew, capacitance, setup and hold on a routed layout by inserting and sizing buffers, and must then route the nets whose pins changed.
On the bank's routed layout of the clean rebuild, with a hold margin of 8 ps, the detailed router worked over the whole bank instead (tile channel record, section ECO repair tried on the bank).
This run finds why, routes only what changed, and signs off the result.

Commands, on a copy of the bank's build folder in a scratch checkout, with ORFS at 2 threads::

  make bank-eco bank_ECO_REPAIR=1 bank_CORES=2 ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
    -o $PWD/build/flow/sf_bank/results/asap7/sf_bank/base/6_final.gds
  signoff run signoff/sf_bank.toml -j 2 --out build/signoff/sf_bank_eco_route
  make bank-eco-check-fails bank_ECO_REPAIR=1 bank_CORES=2 ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
    -o $PWD/build/flow/sf_bank/results/asap7/sf_bank/base/6_final.gds

``-o`` keeps make from rebuilding the base, whose placement databases in the copied folder are newer than its route.
The bank's configuration has no slew or capacitance margin for the ECO, so the tile's 10% are given on the command line.

Why the router worked over the whole bank
-----------------------------------------

The repair is the same as in the first try::

  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
  [INFO RSZ-0032] Inserted 12 hold buffers.

We ran that try's detailed route again on the patched database, stopped after its first pass (``-droute_end_iter 0``) so that it writes its markers.
It took 61 minutes at 2 threads, 11 of them in pin access, and gave the same figures as before::

  [INFO DRT-0199]   Number of violations = 235.
  Viol/Layer          M1     M2     M3     V3     M4
  Metal Spacing       75    125      3      0      1

The candidates named beforehand do not explain it:

- No pin lacks an access point (``#stdCellPinNoAp = 0``, no DRT-1231).
- ``detailed_placement`` moved only the 12 new buffers, by up to 3.1 um, since every other cell was locked.
- The fillers were absent as well when the base was routed, since they are placed after detailed routing.
- All 250,016 guides were read and assigned to tracks, which adds to the time but leaves no marker.

Of the 235 markers, 200 lie between nets that the repair did not touch, and they match the 75 M1 and 125 M2 spacing markers that remained after the first optimization pass.
198 of them are on clock-tree nets, which carry the tree's non-default rule of double spacing, and 163 of those against the M1 and M2 supply rails.
The other 35 touch the changed nets.

The cause lies in how the router treats a database that is already routed.
Once any net arrives with wires, its first three passes still put a worker on every gcell tile of the die and check every wire there, but rip up no net that arrived routed.
Each pass therefore costs about as much as a first route of the bank (18.5 minutes at 6 threads, against 14.3 for the base's first pass), and the markers among the held clock nets could only be mended in the later passes, by routing parts of the clock tree again.
The router's check of read-back wiring is not sign-off's: ``drt::check_drc`` over the whole unchanged base, fillers removed, reports 366 markers (333 of them on a single net) in 8.4 minutes and 30 GB, while sign-off's routing and DRC checks pass it.

The fix
-------

The stage now routes only the changed nets, in three sessions (``eco_repair.tcl``, ``eco_route.tcl``, ``eco_splice.tcl``):

- The repair destroys the wires of every net whose pins joined, left or moved, closes the incremental global route, and writes the patched database, its DEF, its guides and the list of nets to route.
- A scratch session reads the DEF and the guides.
  Every other net becomes special, with its wire copied as special wiring where it reaches 10 um of a routed net's guides and dropped elsewhere, and the cells beyond that reach are removed, so that pin access and the router's passes see only the neighbourhood of the routed nets.
- The wiring of the routed nets is written as a DEF of their own, read into the patched database with ``read_def -floorplan_initialize``, and each routed net is checked with ``drt::check_drc`` against the whole layout in a box round its guides and pins.

The scratch layout is read from the DEF because the router's access-point writer crashes on held nets in a database read from ``.odb`` (respin remap record).

Two faults of the first version were found on the way:

- The setup repair swapped ``u_resolve/_2439_`` from ``OAI21x1_ASAP7_75t_R`` to ``_SL``, and its four nets came out of the repair without wires while their pins stayed where they were.
  Sign-off's LVS of that layout found them open (``u_resolve/_0187_``, ``_0803_``, ``_0804_``, ``_0805_``).
  The repair now routes every signal net left without a wire as well, and the splice stops if any net of two or more pins has none::

    [INFO FLW-0947] 28 nets to route again, 4 of them left without a wire by the repair

- The router checks no corner spacing against special wiring, as in remap's respin.
  With every net held, it reported 0 violations, and the splice's check found two M3 corner-spacing markers beside held nets::

    violation type: Corner Spacing
        srcs: net:u_resolve/_0187_ net:u_resolve/_0191_
    violation type: Corner Spacing
        srcs: net:u_resolve/_0223_ net:u_resolve/_0805_

  A held signal net named beside a violation, by the splice's check or by the router after its 10 passes, is now released and routed again with the others in another round, up to four.
  Releasing every signal net whose guide covers the marker as well released 30 nets for 2 markers, and the router then left 5 violations among 58 nets after five passes, so that variant was dropped.

``make bank-eco-check-fails`` moves the routed wiring one M2 track north, splices it into the same patched database, and must see the splice fail.

Results
-------

The stage converged in its fourth round, each violation having moved to the next neighbour in the congested ``u_resolve`` area at x = 32 to 35 um::

  round 1  [INFO FLW-0976] 2 routing violations on the 28 routed nets, 13 between other nets in their boxes
  round 2  [ERROR FLW-0978] 1 held nets beside 4 router violations released for another round
  round 3  [INFO FLW-0976] 1 routing violations on the 31 routed nets, 17 between other nets in their boxes
  round 4  [INFO FLW-0976] 0 routing violations on the 32 routed nets, 17 between other nets in their boxes

The markers between other nets are the router check's own, on unchanged wiring, and sign-off's routing check passes them.
The released nets are ``u_resolve/_0191_``, ``_0223_``, ``_0489_`` and ``_0879_``.
Each round took 9 to 11 minutes at 2 threads on a machine that other runs kept at a load of 11 to 12, 5 to 9 of them in the scratch session and 3 to 4 in the splice and its check.
The repair before them took 1.5 minutes, and the extraction, threshold swaps and GDS after them 8.

The layout compared is the bank's signed-off layout from the same routed base, whose ECO stage only swapped thresholds.
Sign-off passed every check of the layout, routing, DRC and LVS included, and failed the record, since setup fell further than the recorded figure allows::

  FAIL  record       17 of 18 items passed, 0 s
          fail setup_slack_ns: 0.014494, recorded as 0.040099 (within 0.0222)
  SIGNOFF FAIL sf_bank (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Whole-bank route (first try)
     - Threshold swaps only (signed off)
     - This stage
   * - ECO routing
     - first pass 28 minutes at 6 threads, stopped
     - none
     - 32 nets in 4 rounds, 39 minutes at 2 threads
   * - Router violations
     - 235 after the first pass, 200 after the second
     - none
     - 0, and 0 in the splice's check
   * - Cells added or swapped
     - 12 hold buffers, 1 threshold swap
     - 13 threshold swaps
     - 12 hold buffers, 1 threshold swap
   * - Setup at SS (ps)
     - not reached
     - +40.1
     - +14.5
   * - Hold at FF (ps)
     - not reached
     - +1.3
     - +3.2
   * - Hold at SS (ps)
     - not reached
     - +10.9
     - +11.0
   * - Sign-off
     - not reached
     - PASS
     - FAIL (record: setup)

Setup fell because the repair in this stage, not the threshold swaps, now mends the one setup miss that the flow sees (``rs_tag[28]``, -4.4 ps in its own timing).
It swaps a single cell to SLVT and reaches +14.6 ps, so the swaps that follow find nothing within their 2 ps margin, while in the layout compared they swapped 12 cells to a faster threshold and reached +38.3 ps.
The routing kept that slack: +14.6 ps in the repair's estimate, +14.5 ps after routing, extraction and sign-off.

Hold did not keep the repair's figure.
The repair reported +8.2 ps, and the routed layout gives +3.2 ps at FF, on the scan input of ``write_presence_word[15]``, whose new buffer ``hold9263`` follows ``spare_0_flop``.
The repair ran with the base's extracted parasitics, which no new net has, and warned that it used wire load models (EST-0027).
The net that the buffer split keeps its old parasitics there, 29 um up to the old hold buffer ``hold9122``, while it now ends at the new buffer halfway along.
Timed with the base's parasitics, the routed netlist gives +5.3 ps at that pin (``spare_0_flop/QN`` 41.1 ps), and with its own +3.2 ps (37.2 ps)::

  [WARNING STA-1651] .../base/6_final.spef line 480359, hold9122 not connected to net spare_0_flop_scan.

What failed or went unchecked
-----------------------------

- The bank still lacks the 6 ps of hold at FF that flat timing needs inside the partition: the stage at a margin of 8 ps gives +3.2 ps. A second repair on the routed layout's own parasitics, or a larger margin, has not been tried.
- Sign-off fails the record: setup at SS is 25.6 ps lower than in the signed-off layout (see above), and the record allows 22.2 ps. The stage is not ready for the bank until its setup repair keeps the slack that the threshold swaps used to give.
- The threshold swaps that follow the repair (``eco_timing.tcl``) swapped nothing at a hold of +3.2 ps against their 8 ps margin, nor, run again on the result with ``ECO_SETUP_MARGIN=20``, at a setup of +14.5 ps. Their margins are scaled by 1e-12 as if the time unit were seconds, while the flow's is the picosecond, so they act only on negative slack. This was left as it is, because the remap's and the bank's signed-off layouts were built with it.
- The rounds cost most of the stage's time, because the router checks no corner spacing against held wires and a released net can run into the next one. The stage took 39 minutes here. The first try of the new stage, which left the four nets of the swapped cell unrouted and so needed no release, took 8.
- The scratch layout keeps the cells within 10 um of a routed net's guides. A route that strays further than that from its guide would meet cells that the router did not see; the splice's check against the whole layout covers that case, but it was not seen here.
- Sign-off ran in a scratch checkout without the lock, so its lock check was not applicable.
- Flat timing, the hand-off views and the tile were not run on this layout, and ``mk/flow.mk`` still leaves ``bank_ECO_REPAIR`` unset, so ``make bank-eco`` keeps the threshold-swap ECO until the bank's configuration takes this stage.
- The run before this fix was not repeated with the fix at 6 threads, so the times before and after are at different thread counts.
