Release 1.0: every level rebuilt from an empty build folder, release runs, repeaters on the tile's long nets
============================================================================================================

We rebuilt every level of both revisions from an empty build folder with one ``make signoff``, to show that the committed files alone give the layouts and figures of the tile ECO record, and then ran ``signoff run --release`` on each level.
Beside it, a bank bench was added for the slice bench's last surviving mutant, and repeaters were tried against the tile's slew misses on copies of its ECO layout.

Commands, on a fresh clone of commit da26068 whose build folder was empty, with the lock copied beside it::

  make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=14
  signoff run signoff/LEVEL.toml --release -j 3 --out build/signoff/LEVEL.release    # each level

The clone was brought to commit b546d5c while the layouts were built, before any sign-off run.
The commits in between change only the bank's sign-off configuration (its extra bench), the bank bench itself and documents, none of which a flow stage reads.

Rebuild from an empty build folder
----------------------------------

``make signoff`` ran from 06:31 to 09:58, 3 hours 27 minutes, and ended with exit status 2, because the tile's sign-off is open and the project's spare rule and flat timing fail, all as listed in the pending list.
The layouts took 2 hours 23 minutes of it, the sign-off runs 38 minutes and the project's own checks, flat timing and revision B's checks 26 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - bank and remap routed (side by side, 8 and 6 threads)
     - 07:03 and 07:04
   * - bank's ECO stage
     - 07:23
   * - tile routed (8 threads, 442 wires over capacity after global route)
     - 08:10
   * - tile's ECO stage, two passes
     - 08:36
   * - revision B's remap and tile
     - 08:42 and 08:54
   * - sign-off runs, bank and remap side by side, then the tile and revision B
     - 09:00 (remap 08:58), 09:16, 09:18 and 09:32
   * - own checks, flat timing, gate counts and base-layer XORs
     - 09:58

Every figure came out as before.
The five sign-off runs gave the figures of the tile ECO record to the last digit (setup +2.539, +30.499 and +2.724 ps, hold +6.871, +8.357 and +5.210 ps at FF for bank, remap and tile), ``--record`` left runs/signoff.csv unchanged, and the tile's global route left the same 442 wires over capacity.
The picture below is drawn from the rebuilt tile's GDS (``flow/scripts/gds_image.py`` at 900 pixels, reduced to 480), and it is identical, pixel for pixel, to the tile ECO record's ``sf_slice_eco_routed.png``:

.. image:: sf_slice_release.png
   :width: 480

The only new figure is the bank's control mutants, 20 of 20, from the bank bench below.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in ``make signoff``
     - Open
   * - ``sf_bank``
     - SIGNOFF PASS
     - none
   * - ``sf_remap``
     - SIGNOFF PASS
     - none
   * - ``sf_slice``
     - SIGNOFF OPEN
     - routing (4 router violations), clocks (port skew 150 ps, clock-pin slew 90.7 ps), electrical (slew 478 ps)
   * - ``sf_remap_respin``
     - SIGNOFF PASS
     - none
   * - ``sf_slice_respin``
     - SIGNOFF OPEN
     - the same three as the base tile

The project's own checks gave the same verdicts as before: the spare rule fails in the bank (44 of 96 spare flops on clock nets of their own) and the tile (1 to 3 cells per spare type at 25.0 to 26.3 um), flat timing fails (func setup -67.0 ps, hold -47.6 ps at SS, shift hold -65.3 ps), and the scan shift simulations, the IR split, the utilisation and channel check, the reserves (728.0, 620.2 and 778.2 ps), the gate counts (2 and 29 in remap, 2 and 0 in the tile) and both base-layer XORs pass.

Release runs
------------

Each level was then run with ``--release`` on the rebuilt layouts, at commit f650a4f, whose changes since b546d5c are documents and the pending list's wording.
The five release runs shared the machine side by side (2 to 5 threads each) and took 20 to 49 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - ``--release``
     - Failed checks
   * - ``sf_bank``
     - SIGNOFF PASS
     - none
   * - ``sf_remap``
     - SIGNOFF PASS
     - none
   * - ``sf_remap_respin``
     - SIGNOFF PASS
     - none
   * - ``sf_slice``
     - SIGNOFF FAIL
     - routing (4 of 7 items), clocks (11 of 16), electrical (7 of 13)
   * - ``sf_slice_respin``
     - SIGNOFF FAIL
     - routing, clocks, electrical, as the base tile

At a release the pending list no longer turns a failure into OPEN, so both tiles fail on the items that stand there.
The bank passes the command's release bars, but the project's spare rule still fails for it (44 of 96 spare flops on clock nets of their own), so it is not signed off by the project's own definition either.
Release 1.0 is made from these layouts with the misses listed, and tagged ``v1.0``.

Bank bench
----------

The slice bench left one bank mutant (100, the result register's reset term stuck inactive) that no port of the slice can show.
``tb/sf_bank_tb.sv`` drives one bank at its partition ports with a reference model of its sets, and is an extra bench in the bank's sign-off configuration (*Snoop-filter slice verification*, Bank bench).
With both benches the bank's control mutants are 20 of 20 (95% before), and mutant 100 fails both seeds of the bank bench.
Note that the sign-off command does not count an extra bench at a release, and its gate-level check runs only the design's own bench, so the bank bench's runs on the netlists were made by hand.

Repeaters on the tile's long nets
---------------------------------

On the tile's ECO layout, 22 pins are over the slew limit at SS in sign-off (26 in the flow's own timing at all corners), on nine nets: the lookup bus into ``u_bank3`` (``net6947`` to ``net6949``), bit 43 of five snoop queue words (``net7188``), ``scan_mode``'s buffered net, a 44-load net on the lookup path (``net3197``) and three scan inputs from the tile's south edge.
Their routes detour on M2 and M3, because M4 and M6 east of remap are full::

  net7188  M2 56.6  M3 52.1  M4 28.5  M5 65.4  M6 31.8  M7 0.2 um    (loads 57 to 115 um away)
  net6948  M2 100.0 M3 41.3  M4 35.0  M5 28.4  M6 7.0   M7 13.8 um

A third pass of the ECO stage's repair, on the extracted parasitics of the ECO layout, found them and changed nothing::

  [INFO RSZ-0034] Found 5 slew violations.
      final |     +0.0% |       0 |       0 |             5 |         0

We then tried three kinds of repeater on copies of the ECO layout (flow variants of their own with the flow scripts of commit b546d5c and trial hooks that are not committed, with the ECO stage's route, at 6 threads), each judged by the flow's timing on its own extraction.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins over the slew limit
     - Worst slew (ps)
     - Setup (ps)
     - Router violations
   * - ECO layout
     - 26
     - 477.7
     - +2.7
     - 4
   * - ``repair_design -max_wire_length 100`` (237 buffers on 231 nets)
     - 28
     - 424.7
     - -7.1
     - 5
   * - one repeater per net, half way from the driver to the loads' centre
     - 3 (the scan inputs)
     - 424.7
     - -25.5
     - 4
   * - one repeater per net, half way to the farthest load, driving the loads beyond it; each scan input's buffer moved half way to its port
     - 1 (``scan_mode``, 351 um)
     - 556.0
     - -12.8
     - 3
   * - as above, with a chain of repeaters, one for each 120 um
     - 3
     - 1381.7
     - -33.1
     - 4

Repeaters at the farthest load's half way point fix 8 of the 9 nets.
They cost setup on the lookup bus, because a repeater that the placer legalizes into the channel still drives a detoured wire (``midpoint_1_17208``, 29.1 fF and 120.5 ps into ``place2970``).
With the chain, the input nets of ``scan_mode``'s two repeaters read 1381.7 and 936.5 ps, which we did not trace further.
The ECO stage's second pass, which repairs setup on the parasitics extracted after the first, was then tried on the best layout, and its timing repair crashed twice, also with the repeaters marked dont-touch::

  Signal 11 received
   2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
   3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
   7# rsz::UnbufferMove::doMove(sta::Path const*, float)

None of these was kept, so the tile's slew stays a miss in the pending list with these attempts.
The next step is to insert the repeaters in the ECO stage's first pass, build ``scan_mode``'s chain from its driver outwards, and keep repair_timing from removing buffers in the second pass (the crash), which edits the ECO scripts that the bank shares.

Not done
--------

- The repeater trials ran on copies of the ECO layout with hooks that are not committed; their figures come from the flow's own timing, not from sign-off.
- No picture of the repeater trials was drawn, since their flow variants stop before the GDS.
- The machine was shared during the rebuild with the bank bench's runs, two early release runs of the partitions (at commit b546d5c, both SIGNOFF PASS) and the repeater trials, so the times above are upper bounds.
- The lock was compared through a link beside the clone; CI compares no lock.
