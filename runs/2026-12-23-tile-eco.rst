Tile: ECO layout past the remap-edge shorts, revision B's names, views against flat timing
==========================================================================================

The tile reference record left the tile without an ECO layout, because its ECO route stopped on 4 router violations, two of them M6 shorts at remap's east edge that the base route had left as well.
This run finds where those shorts come from, tries two blockages against them, and then lets the tile's ECO stage go on with the violations that the router has not cleared, so that the repaired layout reaches sign-off.
It also fixes the name mapping of revision B's layouts, makes the tile depend on the content of the partitions' views, and compares the tile's timing on the views with flat timing by partition pin group.

The tile's base up to its routed database is the one of the tile reference record (scripts of commit 501fd57).
The ECO stage, sign-off and the checks below ran at commit f61169e.

Commands::

  make bank-eco bank_CORES=8            # twice, for the ECO stamps; netlist and DEF identical to the previous build
  make top-views                        # views identical, so the tile was not rebuilt
  make respin-remap-eco remap_CORES=6
  make respin-remap-checks respin-remap-timing respin-handoff-sf_remap remap_CORES=4
  signoff run signoff/sf_remap_respin.toml -j 4 --record --out build/signoff/sf_remap_respin
  make top-eco top_CORES=8
  scripts/flat_timing --remap-alone --compare-views --threads 4 --results build/checks/flat_base
  make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=14
  make flat-timing-compare
  make respin-handoff remap_CORES=4 top_CORES=4
  make bank-eco-unroute-fails bank_CORES=2
  make top-eco-route-fails top_CORES=8

Shorts at remap's east edge
---------------------------

The base route's two shorts lie on the routes of ``mr_status[1]`` and ``mr_valid``, two of remap's outputs on its east edge (remap spans x = 2.064 to 81.064 um).
Each net leaves its M4 pin eastwards, climbs to M7 and runs south to the channel under remap.
The M7 tracks at x = 81.040 and 81.104 um lie over remap's edge or within a via enclosure of it, and the router jogged between M7 tracks on M6 there::

  mr_status[1]  M7 x=81.040  y 295.056 .. 299.984
                M6 y=299.984 x 81.040 .. 81.168     <- VIA67 enclosure at 81.013 lies in remap's M6 obstruction
                M7 x=81.168  y 299.984 .. 309.520

Remap's abstract obstructs M6 over the whole block up to its edge, so an M6 jog of the top must keep its spacing from that edge.
The channel between remap and the notch is the tile's most crowded place (M4 and M6 over capacity in the global route), and the router found no other way past it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations left
   * - base route, 64 passes
     - 2 (the two M6 shorts)
   * - ECO route with a new global route, 20 passes
     - 4 (the two shorts, two spacing markers at ``u_bank2``'s north-east corner)
   * - V6 blocked 70 nm either side of each partition's east and west edges, 30 passes
     - 8: ``mr_status[1]`` moved its via to x = 81.104 and cut into the blockage, with M6 spacing to remap; four spacing markers at ``u_bank2``'s corner
   * - M7 tracks nearest each partition's east and west edges blocked, stopped after 24 passes
     - 39, and rising again

Neither blockage was kept.
The tile's ECO stage now accepts up to 10 router violations (``ECO_ROUTE_VIOLATIONS``) and reports them with FLW-0973 as a warning, so that its repaired layout is judged; sign-off's routing and DRC checks report each one, and the partitions still accept none.

Second ECO pass
---------------

The tile's ECO stage repairs twice, the second time on the parasitics extracted after the first.
Its second pass stopped before its buffer repair::

  [ERROR EST-0104] inconsistent parasitics state
  Error: eco_repair.tcl, 73 EST-0104

Removing the fillers and locking the placed cells leaves nets marked for new parasitics, which the buffer repair refuses.
The tile now estimates the placement parasitics again and reads the extracted ones over them just before its repair (``top_eco_parasitics.tcl``, through the ECO stage's hook), and the second pass then ran.

The first pass read setup -99.6 ps on the parasitics extracted after its route, at ``u_bank3/lk_txn[7]``: the buffer ``wire6959`` (BUFx16f) that the first repair put on the lookup bus drives 45.9 fF and the next stage took 217.7 ps, so its new net was routed far longer than the repair had estimated.
The second pass's setup repair resized 5 cells and read +3.5 ps, but it reads the resized cells' nets on placement estimates, so only the extraction after its route counts (below).

Views written only when they change
-----------------------------------

The bank's ECO stamp had changed since its last build, because the stamp lists ``eco_unroute.tcl``, and a rebuilt partition writes its views again, which used to restart the tile from synthesis.
The tile now depends on a stamp of the views' content (``top_views``).
The bank's ECO stage ran twice in this run and wrote the same netlist and DEF both times (only the date line of its SPEF differs), its views came out byte for byte the same, and the tile kept its layout.

Revision B's names
------------------

The views of revision B's remap read its SPEF with more than 1,000 warnings of each kind::

  [WARNING STA-1648] .../respin/6_final.spef line 64457, instance u_registers/wire832:A not found.

Revision B's layouts are read from DEF, so their instance and net names keep the hierarchy divider unescaped (``u_registers/wire832``), while a database linked from the netlist holds ``u_registers\/wire832``.
OpenSTA reads the SPEF's name as a path through an instance ``u_registers``, which the flat database lacks, and dropped the parasitics of every net inside the hierarchy (15,668 drivers without parasitics, against 600 unused outputs and dummy loads on the base).
``respin_finish.tcl`` now escapes the divider before it writes the layout (31,941 names), and the hand-off fails on any warning on a SPEF line (``scripts/spef_read_check``, seen to fail with ``make spef-read-fails``).
Revision B's remap was built again, and its own timing of the changed paths now reads:

.. list-table::
   :header-rows: 1

   * - Path (revision B's remap, SS)
     - Before (parasitics dropped)
     - After
   * - ``SCRATCH`` setup
     - +115.7 ps
     - +56.0 ps
   * - ``SCRATCH`` hold
     - +36.2 ps
     - +46.3 ps
   * - ``lk_bank`` setup
     - +586.2 ps
     - +567.4 ps
   * - ``lk_bank`` hold
     - +54.5 ps
     - +66.1 ps

Sign-off extracts its own parasitics and was not affected: revision B's remap gives SIGNOFF PASS again with ``--record`` (setup +28.6 ps, hold +8.4 ps), its gate counts are 2 and 29, and its base-layer XOR is empty.

Views against flat timing
-------------------------

``scripts/flat_timing --compare-views`` times the tile a second time on the partitions' Liberty views, as its sign-off does, and sets the worst slack through each group of partition pins (``lk_*``, ``rs_*``, ``scan_*`` and so on, by direction) beside the flat run's.
On the routed base tile, 158 group checks differ by more than 10 ps; the views run reproduces the tile's sign-off figures (setup -9.5 ps, hold -25.4 ps at SS). On the ECO layouts (``make flat-timing-compare`` after ``make signoff``) 160 differ, 45, 41, 42 and 32 in func and shift at SS and FF. The table gives the base tile's figures.

.. list-table::
   :header-rows: 1

   * - Group (func, SS)
     - Views (ps)
     - Flat (ps)
     - Main cause
   * - ``u_bank3`` ``lk_*`` in, setup
     - -9.5
     - -66.0
     - input slew at the bank's first hold buffer (+58.9 ps) and the missing derate (+23.5 ps)
   * - ``u_bank1`` ``lk_*`` in, setup
     - +159.9
     - +64.1
     - 467.8 ps slew at ``hold5424/A``
   * - ``u_remap`` ``ret_*`` in, setup
     - +313.4
     - +237.6
     - 439.6 ps slew at remap's ``hold3769`` (+80.3 ps), derate (+13.4 ps)
   * - ``u_bank1`` ``scan_*`` in, hold
     - +355.1
     - +255.0
     - the port budgets' reference register (81.8 ps later on the views)
   * - ``u_bank1`` ``rst_*`` in, setup (shift)
     - +9497.8
     - +9125.0
     - the views' reset check already subtracts the bank's clock insertion

Two faults of the views explain most of the gaps into the partitions:

- ``partition_views.tcl`` writes each view with no driving cell on the inputs, so the check arcs are single values, and a slow edge at a partition pin (up to 467.8 ps here) costs nothing on the views.
- The views' check values are computed without the 5% derates, while their output arcs agree with flat timing within 1.4 ps.

The port budgets' reference register differs because the views hide 16,582 of the flat netlist's 21,212 clock pins, so the mean clock arrival is 746.7 ps on the views and 662.8 ps flat; this moves every port budget by 81.8 ps and gives the flat run's worst hold (``scan_in[21]`` into the request queue, +9.1 ps on the views, -72.7 ps flat).
A trial view of the bank written with the ports' driving cell kept (a copy of ``partition_views.tcl`` outside the flow, on the bank's ECO layout) moved its check values by about 10 ps (one ``lk_*`` setup value from 285.6 to 296.7 ps) and still gave one value for each arc, so a driving cell does not make the views follow the input slew.
The derates are in the partitions' constraints when the views are written, and ``write_timing_model`` leaves them out of the check values.
The gap can instead be closed by a margin at the partition pins in the tile's own constraints, for example a tighter maximum transition on those pins, so that the tile's repair keeps the edges there fast; that changes the tile's constraints and restarts it from synthesis, so it was not done in this run.

Results
-------

.. image:: sf_slice_eco_routed.png
   :width: 360

The tile's ECO layout, M2 to M7, with the partitions' own layouts merged in.

The ECO stage's first pass inserted 62 buffers for slew and 181 hold buffers (467 nets routed again, 4 violations left), and its second pass 3 buffers and 5 hold buffers and resized 5 cells (16 nets, 4 violations left).
Its threshold swaps then moved 39 cells to a faster threshold and 1 to a slower one::

  worst slack max -88.15    (on the parasitics extracted after the second pass)
  [INFO FLW-0945] 39 cells swapped to a faster threshold
  [INFO FLW-0941] 1 cells swapped to a slower threshold
  worst slack max 2.72
  worst slack min 5.21

Sign-off on the ECO layout (``signoff run signoff/sf_slice.toml``, before the recorded run of ``make signoff``) reads the same: setup +2.7 ps at SS, hold +6.6, +7.7 and +5.2 ps at SS, TT and FF, LVS clean, and the DRC rules clean on the 260 windows drawn.

.. list-table::
   :header-rows: 1

   * - Tile, sign-off
     - Routed base (tile reference record)
     - ECO layout (this run)
   * - Setup at SS
     - -9.5 ps on 2 endpoints
     - +2.7 ps
   * - Hold at SS, TT, FF
     - -25.4, -20.0, -23.3 ps
     - +6.6, +7.7, +5.2 ps
   * - Signal slew at SS
     - 493 ps on 74 pins
     - 478 ps on 22 pins
   * - Port skew at SS, TT, FF
     - 150, 105, 81 ps
     - 150, 104, 81 ps
   * - Clock-pin slew at TT
     - 90.5 ps on 11 pins
     - 90.7 ps on 11 pins
   * - Router violations
     - 2
     - 4
   * - LVS
     - not judged
     - pass
   * - IR drop
     - 0.48%
     - 0.48%
   * - Cell area
     - 3,218 um2
     - 3,246 um2

The slew that is left sits on long nets that the first pass buffered next to their drivers.
Bit 43 of five snoop queue words (``net7188``) is driven by ``wire7199`` (BUFx16f) at x = 89.7 um, in the channel east of remap, through 45.4 fF of wire to loads 57 to 115 um away, and reaches them at 478 ps; the kit's M4 is too resistive for one repeater over that length.
The lookup bus to ``u_bank2`` and ``u_bank3`` (``place2970/A``, 440 ps) and the buffered branches of ``scan_mode`` (351 ps) are the others.

Sign-off of every level
-----------------------

One ``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=14`` at commit 85ba14a found every layout current and rebuilt only the hand-off views, then judged each level and ran the project's own checks, flat timing and revision B's checks, in 55 minutes 47 seconds::

  SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_remap: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN sf_slice (not signed off): 27 passed; open: routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS sf_remap_respin: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN sf_slice_respin (not signed off): 28 passed; open: routing, clocks, electrical; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Routing, DRC, LVS
     - Utilisation
     - IR drop
   * - sf_bank
     - +2.5
     - +18.5 / +6.9
     - 0 violations, pass, pass
     - 56.1%
     - 0.16%
   * - sf_remap
     - +30.5
     - +27.5 / +8.4
     - 0 violations, pass, pass
     - 56.1%
     - 0.11%
   * - sf_slice
     - +2.7
     - +6.6 / +5.2
     - 4 violations (open), pass, pass
     - 77.2%
     - 0.55%
   * - sf_remap, revision B
     - +28.6
     - +27.1 / +8.4
     - 0 violations, pass, pass
     - 56.1%
     - 0.11%
   * - sf_slice, revision B
     - +2.6
     - +6.7 / +5.2
     - 4 violations (open), pass, pass
     - 77.2%
     - 0.55%

Shift mode reads at least +801.5 ps setup at SS on every level, with the same hold as func.
The project's own scripts on the ECO layouts: the scan shift through every chain, the four-state simulation, the SLVT share (bank 11.6%, remap 18.5%, tile 4.3%), the channels and ``ir_split`` (0.55% and 0.16%, 0.71% stacked) pass; the spare rule fails in the bank (44 of 96 spare flops on leaves of their own) and in the tile (1 to 3 cells per type 25.0 to 26.3 um from a spare); flat timing fails (func setup -67.0 ps and hold -47.6 ps at SS, shift hold -65.3 ps at SS).
Revision B's gate counts are 2 and 29 in remap and 2 in the tile, and the base-layer XOR through M1 is empty at both levels.

.. image:: sf_slice_respin_eco.png
   :width: 360

Revision B's tile, built by ``make respin-top-eco`` on the ECO layout above at commit 85ba14a; it differs from the base only above M1.

``make respin-handoff`` wrote revision B's views of remap and the tile with no warning on a SPEF line in any of their ten runs.
Four checks of this run were seen to fail on bad input: ``make spef-read-fails`` (lines of STA-1648 and STA-1650 written for the test in ``tests/cases/spef_unread_messages.txt``), ``make flat-timing-compare-fails`` (no views in the folder given) and ``make bank-eco-unroute-fails``, in which the ECO route's restart stops on a pin that the layout lacks (FLW-0992) and on a line that names no pin (FLW-0991), and ``make top-eco-route-fails``, in which the tile's last patched layout routed with 3 violations accepted stops on its 4 (``[ERROR FLW-0973] the detailed router left 4 violations``).

Not checked
-----------

- The base tile was not rebuilt: its stages up to the routed database are those of the tile reference record, and ``make signoff`` ran on a build folder whose layouts were current, not from an empty one.
- The V6 and M7 blockage trials ran as flow variants of their own (``ecoexp``, ``ecoexp2``) on the patched layout of the previous ECO stage; the second was stopped after 24 passes.
- The views were not rebuilt with driving cells and derates, so the gap between the tile's timing on its views and flat timing stays.
- The remaining slew was not repaired; a third ECO pass repairs on parasitics that its own resizing invalidates, so it was not tried.
- FLW-0987 of revision B's remap and FLW-0997 of ``respin_finish.tcl`` (an instance that cannot be renamed) have not been seen to fail on a bad input.
