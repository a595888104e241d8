Tile rebuilt from an empty build folder, halo strips at the ends of pinned edges
================================================================================

The build folder of the tile halo record was gone, so every level was built again from an empty folder.
The partitions were built from unchanged scripts. The tile was built with the scripts of commit ef52d4b, which differ from the tile halo record's in two ways:

- On a layer that has pins on a partition edge, the halo strip now covers the two ends of that edge, up to 0.5 um short of the outer pins (``top_partition_halo.tcl``), aimed at the M5 short that the last ECO route left at ``u_bank2``'s north-west corner.
- The tile's flow runs on 12 threads instead of 8, because it runs after the partitions with only their sign-off beside it.

Commands::

  make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=14      # started at commit d6dee7a, empty build folder
  signoff run signoff/sf_bank.toml --record -j 3 --out DIR    # while the tile was built
  signoff run signoff/sf_remap.toml --record -j 3 --out DIR
  scripts/spare_rule sf_slice --odb .../base/6_final.odb
  scripts/flat_timing --results DIR --compare-views --threads 2 --work DIR/work   # routed base

Partitions
----------

Both partitions were rebuilt in 2 hours and signed off with ``--record`` while the tile was built::

  SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_remap: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure that the two runs wrote to ``runs/signoff.csv`` equals the committed one, so the partitions' layouts of the release record came back unchanged.

Tile base route
---------------

The global-route stage ended with 675 wires over capacity after its repairs (610 in the tile halo record), and the port registers spread from 614.0 to 982.6 ps at SS on its parasitics::

  [INFO FLW-0914] u_bank2: pins on M5 N 187.440-262.152 um, halo there only beyond them
  [INFO FLW-0915] 79 halo strips around the partitions
  Total          3958196        549620           13.89%            13 / 12 / 675
  [INFO FLW-0957] 725 port registers on 93 leaves, mean clock arrival 881.5 ps at SS, from 614.0 to 982.6 ps

The detailed route took 66 minutes for its 40 passes and ended with 6 markers, none at ``u_bank2``'s corner (the last base had its M5 short there).
All six are M2 wires of three nets against halo strips at remap's west and east edges, 0.44 to 0.59 um below its north edge::

  Short  obstruction net:net6904  (2.0140, 355.2660) - (2.0640, 355.2840) on Layer M2
  Short  obstruction net:net6901  (81.0640, 355.3560) - (81.1140, 355.3740) on Layer M2

The three nets run from repeaters in the channel between remap and the notch (``wire6909``, ``wire6912``, ``wire6915``, near x = 82.3 um) to repeaters at the tile's west edge below remap, and the router took them straight across remap along its north edge.
Remap's abstract obstructs M1 to M6 only up to y = 59.423 um of its 60 um, so a band of 0.577 um inside its outline was open to the top, and only the 50 nm strips outside its west and east edges stood in the way.
The banks' abstracts leave the same kind of band: 0.54 um on their west edges, 0.564 um on their east edges and 0.517 um on their south edges, on M1 to M5 (M6 as well on the west and east edges). The M5 short of the tile halo record, at x = 185.424 to 185.448 um, lay 0.1 um inside ``u_bank2``'s west edge (185.328 um), inside that band, where no strip reached.

``top_partition_halo.tcl`` now closes each band on M2 to M6 from the outer strip to the abstract's obstruction, and leaves a band wider than 1 um alone, since that is the banks' M6 lanes (commit 882ea4e)::

  [INFO FLW-0918] u_bank2: open bands closed on M2 E 0.564, M2 S 0.517, M2 W 0.540, ... M6 W 0.540 um
  [INFO FLW-0918] u_remap: open bands closed on M2 N 0.577, M3 N 0.577, M4 N 0.577, M5 N 0.577, M6 N 0.577 um

The script stops if a partition is placed in any orientation but R0 (FLW-0916) or if its abstract has no obstruction on one of the layers (FLW-0917). Both were seen to stop once, on a small layout of one block read from a hand-written abstract, placed MY and then with its M6 obstruction left out::

  [ERROR FLW-0916] u_bank2 is placed MY, and its abstract's bands are read for R0 only
  [ERROR FLW-0917] fakeblock has no obstruction on M6

On a copy of this run's ``5_1_grt.odb``, one global route with the run's strips gave 658 wires over capacity, and one with the strips removed and the bands closed gave 653, so the closed bands cost the global route nothing. That change was judged at global route only; this run's layouts were made without it.

On the routed base ``scripts/spare_rule sf_slice`` passes: 74.9 um2 of spares, 2.34% of 3,205.8 um2, and no logic cell beyond 25 um of any spare type (farthest ``wire6904`` at 23.4 um); every spare flop is on a clock net with working flops.

``scripts/flat_timing --compare-views`` on the routed base, with the partitions' ECO layouts, before the tile's ECO stage:

.. list-table::
   :header-rows: 1

   * - Routed base of the tile
     - tile halo record
     - this run
   * - global route, wires over capacity after repair
     - 610
     - 675
   * - detailed route, passes and markers left
     - 40, 1 (M5 short at ``u_bank2``)
     - 40, 6 (M2 wires against strips at remap's north corners)
   * - setup and hold at SS on the views (func)
     - -40.3, -74.9 ps
     - +1.4, -45.1 ps
   * - flat setup at SS (func), worst and total
     - -36.5, -56.7 ps
     - +2.5, 0.0 ps
   * - flat hold at SS and FF (func), worst
     - -74.9, -50.5 ps
     - -45.1, -26.1 ps
   * - flat hold at SS and FF (shift), worst
     - -74.9, -50.5 ps
     - -45.1, -26.1 ps
   * - one-cycle and return-path reserves (flat)
     - 694.7, 826.5 ps
     - 687.1, 815.9 ps
   * - spare rule (``scripts/spare_rule``)
     - pass, 2.33%, farthest 24.5 um
     - pass, 2.34%, farthest 23.4 um

The hold misses on the base are for the ECO stage, whose first repair found 175 hold endpoints and inserted 123 hold buffers, with 96 slew buffers on 104 nets. The base's worst paths were not read in this run.

ECO stage
---------

The ECO stage's first repair, on the routed base's parasitics, inserted 96 slew buffers on 104 nets and 123 hold buffers. Its route (a new global route of the tile and 40 passes) moved 1,329 nets, 915 of them neighbours, and ended with the base's 6 markers and no other::

  [WARNING FLW-0973] the detailed router left 6 violations, at most 10 accepted, in eco/eco_route_drc.rpt
  Short  obstruction net:net6898  (81.0640, 355.3920) - (81.1140, 355.4100) on Layer M2

The second repair, on the parasitics of that route, read -76.7 ps of setup on the views (into ``u_bank3/lk_set[0]``) and 590.9 ps of slew at ``wire1721/A``, inserted 11 slew buffers on 35 nets, 3 setup buffers and 15 hold buffers, and ended at +6.9 ps of setup and +5.1 ps of hold on the views before its route::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -76.673 |   -40214.8 |     -165.6 |      6 | u_bank3/lk_set[0]
    final |       0 |       3 |        3 |      0 |     0 |    +0.0% |    6.940 |   -39981.3 |        0.0 |      0 | u_out_queue.u_snoop.credits_q\[3\]$_SDFF_PN0_/D

.. image:: sf_slice_rebuild_base.png
   :width: 480

The routed base of this run (``base/6_final.gds``, drawn by ``flow/scripts/gds_image.py``).

Not run or not judged
---------------------

- The ECO stage's second route had 8 markers after its 40th pass, from 1,193 after its first (read from its log, not from its report, which was not yet written), and its layout's finish and GDS, and the rest of ``make signoff``, were still running when this record was written: the tile's hand-off views, revision B's remap and tile, the sign-off runs of the tile and of both revision B levels, the project's own scripts and flat timing of the ECO layout, and revision B's gate counts and base-layer XOR. None of these was judged in this record, and ``signoff/pending`` keeps the last judged figures for them.
- The closed bands were judged on one global route of a copy of this run's database, not in a detailed route, LVS or sign-off.
- The six markers are wires of the top against the tile's own halo strips, where no two nets touch. Whether the three nets' M2 wires inside remap's north band meet any of remap's own shapes in the merged GDS was not read; LVS and DRC of this layout were not run.
- The time of a whole ``make signoff`` from an empty folder was not measured, since the run did not end in this record.
- No mutant run was made beyond the partitions' sign-off. Its two bank survivors (24, ``rst_n`` stuck at 1 for ``update_valid``, and 27, ``opcode[2]`` stuck at 0 in the upgrade compare) are the ones that *Snoop-filter slice verification*, section Surviving mutants, explains as changing nothing at the ports; no test was added for them in this run.
- Port skew, clock-pin slew and signal slew at the tile were not worked on; the global-route stage's spread of port register clock arrivals (614.0 to 982.6 ps at SS) says that port skew is still missed.
