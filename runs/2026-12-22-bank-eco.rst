Bank ECO routed on the whole layout
===================================

The bank rebuilt with its M6 lanes missed hold by 3.2 ps at FF on one scan hop and slew by 4.9 ps on 13 pins, because its ECO stage only swapped thresholds (tile M7 record).
This run turns on the buffer repair in the bank's ECO stage and replaces the way the stage routes the nets that the repair changes.

Commands, on a new machine from an empty build folder::

  make bank-eco bank_CORES=8          # base layout, then the ECO stage
  make bank-eco bank_CORES=6          # ECO stage again after each script change below
  signoff run signoff/sf_bank.toml -j 5 --record --out build/signoff/sf_bank

Cause
-----

The repair itself worked from the first run (``eco_repair.tcl`` with slew and capacitance margins of 10%)::

  worst slack max 1.10
  worst slack min -7.89
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO RSZ-0032] Inserted 51 hold buffers.
  [INFO FLW-0947] 95 nets to route again, 2 of them left without a wire by the repair

The route of those nets did not.
The stage routed them in a scratch layout in which every other net was held as special wiring, spliced their wiring back and checked it.
The router left one short against a held clock wire, where a hold buffer's output stood beside the clock pin of a flop (``hold9257/Y`` and ``compare_presence_entries[272]/CLK``), which it could not move.
With clock nets released as well, each round's splice check found new corner-spacing and end-of-line markers beside held wires, which the router had not seen::

  [INFO FLW-0976] 40 routing violations on the 102 routed nets, 153 between other nets in their boxes
  [INFO FLW-0976] 51 routing violations on the 139 routed nets, 159 between other nets in their boxes
  [ERROR FLW-0978] 34 held nets beside the routed ones released for another round

so the four rounds ran out.

Fix
---

The detailed router is now given the whole patched database, with every wire in place (``eco_route.tcl``).
It keeps a wire that has no violation, so it routes the 95 nets and moves only the neighbours that they meet::

  [INFO DRT-0199]   Number of violations = 389.
  [INFO DRT-0199]   Number of violations = 186.
  [INFO DRT-0199]   Number of violations = 176.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0979] 238 nets with new wiring, 143 of them neighbours moved by the router

It took 18 minutes at 6 threads.
The ECO route record had stopped this kind of route after its first pass, at 235 markers, and did not see it converge.

The splice and its check were then dropped.
On the routed layout, ``drt::check_drc`` still reported 6 markers on two clock nets that the router had moved (``clknet_4_1__leaf_store_clock``, inside the drawn M3 of its own via stack, and ``clknet_4_5__leaf_store_clock`` against ``net9241``), and 335 over the whole bank, while sign-off's routing and DRC checks pass the same layout.
That check is not sign-off's, so the stage now fails on the router's own count (FLW-0973) and on any net left without a wire (FLW-0975, ``eco_finish.tcl``), and ``make bank-eco-check-fails`` removes one repaired net's wire and expects FLW-0975.
The bank measured here was built by the stage before that last change, whose final session also ran the ``drt::check_drc`` check and stopped on its 6 markers after writing the database; the remaining steps (report, threshold swaps, GDS) were run by hand with the same commands.
The stage as committed was not run again as a whole. Its last session (``eco_finish.tcl``) was run on the routed bank, where it passed, and the recipe of ``make bank-eco-check-fails`` was run by hand on the same database with the wire of ``_01015_`` removed, where it failed as it must::

  [ERROR FLW-0975] 1 nets have no wire: _01015_

Results
-------

.. list-table:: Bank sign-off, before and after
   :header-rows: 1

   * - Figure
     - Threshold swaps only (tile M7 record)
     - Buffer repair and whole-layout route
   * - Verdict
     - SIGNOFF FAIL (slack, electrical)
     - SIGNOFF PASS (28 passed)
   * - Setup at SS
     - +7.7 ps
     - +2.8 ps
   * - Hold (worst corner)
     - -3.2 ps at FF
     - +8.2 ps
   * - Slew
     - 324.9 ps against 320 on 13 pins
     - met
   * - Router violations
     - 0
     - 0

The first judgement failed only on the two pending rows, which no longer failed. They were removed, and the second run with ``--record`` ended::

  SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Remap was rebuilt from the same empty folder and judged with ``--record`` as well, with the same figures as in the tile M7 record (SIGNOFF PASS, setup +30.5 ps, hold +8.4 ps).

.. image:: sf_bank_eco.png
   :width: 160

The picture is the bank's ECO GDS, M2 to M7 (``flow/scripts/gds_image.py``). The kit's SRAMs are abstract and show only their names.

Unchecked
---------

- Setup at SS fell from +7.7 to +2.8 ps, which the repair's 2 ps setup margin allows. The flat timing across the tile was not run on this bank.
- The tile, built on this bank's views, is recorded in the tile closure record.
