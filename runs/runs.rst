Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 33 ps setup uncertainty; hold is at the fast corner; both with ideal clocks until a clock tree exists.
Overflow is the global router's, and DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - bank, first placement
     - 8d06859
     - sf_bank
     - detailed placement
     - -1750
     - -2,338,656
     -
     - not routed
     - not routed
     - 11,625 (design area)
   * - `bank placement <2026-12-20-bank-placement.rst>`_
     - 7a04e89
     - sf_bank
     - detailed placement
     - +55.0
     - 0
     - -0.25
     - not routed
     - not routed
     - 11,707 (design area, 54%)
   * - `remap placement <2026-12-20-remap-placement.rst>`_
     - c4a2818
     - sf_remap
     - detailed placement
     - +55.6
     - 0
     - -0.6
     - 3 tiles at global placement
     - not routed
     - 2,331 (design area, 51%)
   * - `top placement <2026-12-20-top-placement.rst>`_
     - 6fd444c
     - sf_slice
     - detailed placement, global route for congestion
     - +192.9
     - 0
     - +7.2
     - 0 (1,799 before legalisation)
     - not routed
     - 96,378 (design area with partitions, 77%)
   * - `bank route <2026-12-20-bank-route.rst>`_, before the swaps
     - this record's
     - sf_bank
     - GDS, flow's final report
     - +51.8
     - 0
     - -4.27
     - 0
     - 0
     - 12,013.7 (55.3%)
   * - `bank route <2026-12-20-bank-route.rst>`_, threshold swaps, sign-off
     - this record's
     - sf_bank
     - GDS, whole sign-off run (FAIL)
     - +48.1
     - 0
     - -2.3
     - 0
     - 0
     - 12,013.7 (55.3%)
   * - `remap route <2026-12-20-remap-route.rst>`_, density 0.60
     - this record's
     - sf_remap
     - detailed route, stopped after three passes
     - +20.8 at global route
     - 0
     - +5.0 at global route
     - 0
     - 2,146
     - 2,500 (54%)
   * - `remap route <2026-12-20-remap-route.rst>`_, density 0.52, sign-off
     - this record's
     - sf_remap
     - GDS, whole sign-off run (FAIL)
     - +29.3
     - 0
     - +2.3
     - 0
     - 0
     - 2,500.1 (54.5%)
   * - `top route <2026-12-21-top-route.rst>`_, tree without repair
     - this record's
     - sf_slice
     - global route, stopped unconverged
     - -524 after the tree, before repair
     - -158,942 after the tree
     - -480
     - 11,441 wires on 4,946 edges
     - not routed
     - 3,029 of top cells in a 110,158 um2 outline
   * - `top route <2026-12-21-top-route.rst>`_, density 0.30
     - this record's
     - sf_slice
     - global route, stopped unconverged
     - not measured
     - not measured
     - not measured
     - 11,559 wires on 10,302 edges at the 10th extra iteration
     - not routed
     - same outline
   * - `tile floorplan <2026-12-21-tile-floorplan.rst>`_, queues in the gap west of ``u_bank1``, density 0.60
     - this record's
     - sf_slice
     - placement, global route of 10 extra iterations
     - not measured
     - not measured
     - not measured
     - over 33,000 wires (report capped at 20,000 edges)
     - not routed
     - same outline
   * - `tile floorplan <2026-12-21-tile-floorplan.rst>`_, both gaps beside ``u_bank1``, density 0.45
     - this record's
     - sf_slice
     - placement, global route of 10 extra iterations
     - not measured
     - not measured
     - not measured
     - 5,194 wires; 550 with the lighter route-layer cuts
     - not routed
     - same outline
   * - `tile floorplan <2026-12-21-tile-floorplan.rst>`_, the same after its tree, setup repair only
     - this record's
     - sf_slice
     - global route, stopped unconverged
     - +17.4 after the tree (placement parasitics)
     - 0
     - -150.7
     - 18,001 wires on 9,724 edges at the 10th extra iteration
     - not routed
     - same outline
   * - `bank closure <2026-12-21-bank-closure.rst>`_, leaves split, spares on ungated leaves, hold margin 15 ps
     - this record's
     - sf_bank
     - GDS, whole sign-off run (FAIL)
     - -4.4
     - -6.2
     - -4.2
     - 0
     - 0
     - 56.1% of the core with the SRAMs
   * - `remap closure <2026-12-21-remap-closure.rst>`_, spares on ungated leaves, hold margin 10 ps
     - this record's
     - sf_remap
     - GDS, sign-off run stopped after 11 minutes
     - +30.5
     - 0
     - +8.4
     - 0
     - not run on this layout
     - not read
   * - `partitions rebuilt <2026-12-21-clean-rebuild.rst>`_, bank, with setup and spare-leaf swaps in the ECO stage
     - 9bb1850
     - sf_bank
     - GDS, whole sign-off run (PASS in make signoff)
     - +40.1
     - 0
     - +1.3
     - 0
     - 0
     - 56.1% of the core with the SRAMs
   * - `partitions rebuilt <2026-12-21-clean-rebuild.rst>`_, remap
     - 9bb1850
     - sf_remap
     - GDS, whole sign-off run (PASS in make signoff)
     - +30.5
     - 0
     - +8.4
     - 0
     - 0
     - 56.1%
   * - `tile route <2026-12-21-tile-route.rst>`_, first routed tile, built on the partitions' tree views
     - 9bb1850 (scratch checkout)
     - sf_slice
     - GDS, whole sign-off run (FAIL)
     - -110.9
     - -1,986
     - -75.3
     - 4,844 wires at the 10th extra iteration
     - 1,044 router violations, 149 deck markers in 10 judged rules
     - 76.9% of the core with the partitions
   * - `tile route <2026-12-21-tile-route.rst>`_, tile built by make signoff on the final views
     - 9bb1850
     - sf_slice
     - GDS, whole sign-off run (OPEN: every miss pending)
     - -28.6
     - -47.0
     - -18.3
     - 6,459 wires at the 10th extra iteration
     - 1,564 router violations, 246 deck markers in 11 judged rules
     - 76.9% of the core with the partitions
   * - `tile channels <2026-12-21-tile-channels.rst>`_, links spread along the notch edge, deep gaps empty, at placement
     - 264ee21
     - sf_slice
     - detailed placement, global route for congestion
     - +135.3
     - 0
     - -16.5
     - 310 wires at the 10th extra iteration
     - not routed
     - not read
   * - `tile channels <2026-12-21-tile-channels.rst>`_, the same after the tree and its repair
     - 264ee21
     - sf_slice
     - clock tree, global route stopped in its repair
     - -203.4 (global-route parasitics, before repair)
     - not read
     - -62.8
     - 9,146 wires at the 10th extra iteration
     - not routed
     - not read
   * - `tile channels <2026-12-21-tile-channels.rst>`_, response link at the corner
     - scratch checkout of 264ee21
     - sf_slice
     - detailed placement, global route for congestion
     - not read
     - not read
     - not read
     - 6,658 wires at the 10th extra iteration
     - not routed
     - not read
   * - `bank spares <2026-12-21-bank-spares.rst>`_, spare flops on spines, twice the wire width (run C; trial, not kept)
     - 36feafa with a trial tree hook
     - sf_bank
     - detailed route, stopped after 7 passes
     - +18.8 (flow, global route)
     - not read
     - not read
     - 0
     - 29 router violations, all on spine nets
     - 57% (design area 12,335 um2)
   * - `bank spares <2026-12-21-bank-spares.rst>`_, spines at the default width (run D; trial, not kept)
     - 36feafa with a trial tree hook
     - sf_bank
     - global route
     - +20.8 (flow, global route)
     - not read
     - not read
     - 0
     - not routed
     - 57% (design area 12,334 um2)
   * - `respin remap <2026-12-21-respin-remap.rst>`_, revision B's remap by metal-only ECO on the base's routed layout
     - da221be
     - sf_remap (revision B)
     - GDS, whole sign-off run (FAIL: routing, drc, record)
     - +28.4
     - 0
     - +8.6
     - not run (ECO route of 64 nets)
     - 0 router violations, 14 corner-spacing markers in sign-off
     - 56.1% (unchanged cells)
   * - `tile return <2026-12-22-tile-return.rst>`_, a lookup bus for each bank, unguided placement (withdrawn)
     - f8d827a with the per-bank buses
     - sf_slice
     - detailed placement, global route for congestion
     - not read
     - not read
     - not read
     - 6,778 wires at the 10th extra iteration
     - not routed
     - not read
   * - `tile return <2026-12-22-tile-return.rst>`_, return bus merged towards its readers
     - b203d25
     - sf_slice
     - clock tree, global route for congestion
     - -31.0 (flow, placement parasitics after the tree)
     - not read
     - -6.1 (flow, after the tree)
     - 510 at placement, 14,065 after the tree
     - not routed
     - 96,703 um2 design area with the partitions (77%)
   * - `ECO route <2026-12-22-eco-route.rst>`_, bank's hold repair at 8 ps with only the changed nets routed
     - 5c2dafb
     - sf_bank
     - GDS, whole sign-off run (FAIL: record, setup 25.6 ps below the recorded figure)
     - +14.5
     - 0
     - +3.2
     - not run (ECO route of 32 nets)
     - 0 router violations, 0 in the splice's check
     - 12 hold buffers added
   * - `tile lanes <2026-12-22-tile-lanes.rst>`_, the tree database of the tile return record with 15 M6 lanes over each bank (hand-edited abstract)
     - b203d25 with the lanes of 912715b
     - sf_slice
     - global route after the tree, with repair
     - -25.1 (flow, global-route parasitics, before repair)
     - not read
     - -95.5 (flow, before repair)
     - 1,533 (750 on M7)
     - not routed
     - unchanged
   * - `respin remap route <2026-12-22-respin-remap-route.rst>`_, held wires read as drawn, 170 neighbours routed again on cut-back pins, base V1 pads kept
     - 2488f9f (18 nm bars at full width)
     - sf_remap (revision B)
     - GDS, whole sign-off run (FAIL: record; open: routing, drc), M1 XOR 11 differences
     - +28.3
     - 0
     - +8.3
     - not run (ECO route of 234 nets)
     - 0 router violations, 43 routing and 2 deck markers in sign-off
     - 56.1% (unchanged cells)
   * - `bank spines <2026-12-22-bank-spines.rst>`_, spines routed again on M4 to M6, spine leaf swap in the ECO stage (trial, not kept)
     - aa0750e
     - sf_bank
     - GDS, whole sign-off run (FAIL: clocks, 64.95 ps of clock-pin slew at TT on two spine working flops)
     - +9.6
     - 0
     - +1.8
     - 0
     - 0 router violations, 0 judged DRC markers
     - 56% (design area 12,205 um2)
   * - `tile M7 <2026-12-22-tile-m7.rst>`_, M8 named as the global router's top layer at no capacity, on the scratch tile's tree database
     - 5278426
     - sf_slice
     - global route after the tree, with repair
     - +12.7 (flow, global-route parasitics, after repair)
     - 0
     - -31.1 (flow, after repair)
     - 422 first route, 477 after repair
     - detailed route stopped in its first iteration
     - unchanged
   * - `tile M7 <2026-12-22-tile-m7.rst>`_, bank rebuilt with its M6 lanes on a new machine
     - 76807b2
     - sf_bank
     - GDS, whole sign-off run (FAIL: slack, electrical)
     - +7.7
     - 0
     - -3.2
     - not read
     - 0 router violations
     - 22,152 (die)
   * - `tile M7 <2026-12-22-tile-m7.rst>`_, tile built by make on the rebuilt bank's lane abstract
     - 76807b2
     - sf_slice
     - global route after the tree, stopped in hold repair (RSZ-3009)
     - -151.5 (flow, global-route parasitics, before repair)
     - not read
     - -178.4 (flow, before repair)
     - 625 first route, 619 after design repair
     - not routed
     - not read
   * - `bank ECO <2026-12-22-bank-eco.rst>`_, buffer repair and the ECO route on the whole routed layout
     - b15d698
     - sf_bank
     - GDS, whole sign-off run (PASS)
     - +2.8
     - 0
     - +8.2
     - not read
     - 0 router violations
     - 22,152 (die)
   * - `tile closure <2026-12-22-tile-closure.rst>`_, global-route stage on the bank's base views with the clock pins buffered
     - b15d698
     - sf_slice
     - global route after the tree, with repair
     - -5.1 (flow, global-route parasitics, after repair)
     - not read
     - -58.9 (flow, after repair)
     - 275 after repair
     - not routed
     - not read
   * - `tile closure <2026-12-22-tile-closure.rst>`_, tile on the final partition views, routed, ECO stage, whole sign-off run
     - b15d698
     - sf_slice
     - GDS after the ECO stage, whole sign-off run (OPEN: slack, clocks, electrical)
     - -16.7
     - -16.7
     - -51.8
     - 283 first route, 282 after repair
     - 0 router violations
     - 125,640 (die)
   * - `tile reference <2026-12-22-tile-reference.rst>`_, trial ECO on the closure base with the constraints read after the parasitics (``ecotry``)
     - 52f9767
     - sf_slice
     - ECO stage, one pass, flow's own timing on extracted parasitics
     - +6.6 (flow)
     - not read
     - +5.0 (flow)
     - not read
     - 0 router violations
     - 125,640 (die)
   * - `tile reference <2026-12-22-tile-reference.rst>`_, bank, remap and revision B remap judged with ``--record``
     - 501fd57
     - sf_bank, sf_remap, sf_remap_respin
     - whole sign-off runs (SIGNOFF PASS each)
     - +2.5, +30.5, +28.6
     - not read
     - +6.9, +8.4, +8.4
     - not read
     - 0 router violations
     - 22,152; 4,740; 4,740 (die)
   * - `tile reference <2026-12-22-tile-reference.rst>`_, tile rebuilt from the tree stage, routed base judged with ``-D layout=base``; ECO stage stopped on 4 router violations
     - 501fd57
     - sf_slice
     - routed base, sign-off run not recorded (FAIL: routing, and the base variant's partition cells)
     - -9.5
     - -14.5
     - -25.4
     - 442 after repair
     - 2 router violations (M6 shorts at remap's edge)
     - 125,640 (die)
   * - `tile ECO <2026-12-23-tile-eco.rst>`_, tile's ECO stage past the remap-edge shorts (up to 10 router violations accepted), second pass on re-estimated parasitics; judged in ``make signoff``
     - 85ba14a
     - sf_slice
     - ECO layout, sign-off FAIL on routing, clocks and slew (all pending)
     - +2.7
     - 0
     - +5.2
     - 442 after repair (base); 89 on the first ECO pass's nets, 0 on the second's
     - 4 router violations (2 M6 shorts at remap's edge, 2 spacing at u_bank2's corner)
     - 125,637 (die)
   * - `release <2026-12-23-release.rst>`_, every level of both revisions rebuilt from an empty build folder in one ``make signoff`` with ``--record``
     - b546d5c
     - sf_bank, sf_remap, sf_slice, sf_remap_respin, sf_slice_respin
     - final layouts; SIGNOFF PASS, PASS, OPEN, PASS, OPEN; figures equal to the tile ECO record's
     - +2.5, +30.5, +2.7, +28.6, +2.6
     - 0, 0, 0, 0, 0
     - +6.9, +8.4, +5.2, +8.4, +5.2
     - tile 442 after repair
     - bank and remap 0; tile 4 router violations
     - 22,152; 4,740; 125,637 (die)
   * - `release <2026-12-23-release.rst>`_, tile repeater trials on copies of its ECO layout (not kept)
     - b546d5c, with trial hooks that were not kept
     - sf_slice
     - ECO route of each trial; flow's own timing
     - -7.1 to -33.1
     - not read
     - +2.5 to +5.4
     - not read
     - 3 to 5 router violations
     - 125,637 (die)
   * - `tile views and clock pins <2026-12-23-tile-views-clock.rst>`_, views with setup at a 100 ps input slew, clock tree path of the port registers, delay chains on the partitions' clock pins; judged on the routed base by flat timing
     - 51002a6
     - sf_slice
     - ECO layout after two stopped tries (19 router violations with 20 passes, then DPL-0033 in the fill); sign-off OPEN on routing, clocks and slew, FAIL on LVS (3 shorts); flat timing +2.5 setup, -6.4 hold at worst
     - routed base -25.6 on the views, -0.9 flat (release base -9.5, -66.0); ECO layout +2.5 flat
     - 0 on the ECO layout, flat
     - ECO layout +5.08 in the flow's timing, -0.8 flat at FF
     - 744 after repair (base)
     - base 0; ECO layout 7 (4 shorts)
     - 125,637 (die)
   * - `tile halo <2026-12-23-tile-halo.rst>`_, 50 nm halos on M2 to M6 along the partitions' edges without pins, tree cells lifted out of the deep gaps, spares sized for 2.8%, base route of 40 passes
     - ba93127
     - sf_slice
     - routed base and the ECO stage's first pass (first try without halos stopped in the detailed route at 7 markers); ECO routes of both passes, not yet judged by sign-off
     - base -40.3 on the views, -36.5 flat
     - -56.7 flat
     - base -74.9 flat at SS, -50.5 at FF
     - 610 after repair (first try 670)
     - base 1 (first try 7 at pass 51); ECO first pass 3, none between nets; second pass 1 (M5 short)
     - 125,637 (die)
   * - `tile rebuild <2026-12-24-tile-rebuild.rst>`_, every level from an empty build folder; halo strips at the ends of pinned edges, tile flow on 12 threads
     - ef52d4b
     - sf_slice
     - partitions signed off again (figures unchanged); tile routed base and the ECO stage's first pass; second ECO route unfinished, not judged by sign-off
     - base +1.4 on the views, +2.5 flat; after the first ECO route -76.7 on the views, +6.9 after the second repair
     - 0.0 flat (base)
     - base -45.1 flat at SS, -26.1 at FF; +5.1 on the views after the second repair
     - 675 after repair; 653 with the partitions' open bands closed (global route only)
     - base 6 (M2 wires against strips at remap's north corners); ECO first pass 6, the same
     - 125,637 (die)
   * - `credit loop <2026-12-24-credit-loop.rst>`_, request credit granted in the cycle of its hand-off; every level from an empty build folder
     - 2bb345d
     - sf_slice
     - partitions signed off (figures unchanged); tile ECO layout judged by sign-off with routing and LVS clean, port skew 143.8 ps and slew 500.7 ps open, DRC not finished; revision B built on it, its remap signed off
     - base +36.3 (flow report), +2.5 flat; ECO layout +2.55 on the views, +2.5 flat; revision B +2.1 flat
     - 0.0 flat
     - ECO layout +5.05 on the views; flat func +6.4 at SS, +5.0 at FF, shift -1.1 at FF; revision B shift -4.8 at FF
     - 289 after repair
     - base 0 after 16 passes; ECO routes 0 after 7 and 6
     - 125,637 (die)
   * - `tile sign-off <2026-12-25-tile-signoff.rst>`_, both tiles' sign-off runs on the credit loop layouts, with ``make checks``; flat timing's shift hold misses traced
     - 2bb345d (layouts), 26634bd (run)
     - sf_slice
     - tile and revision B's tile SIGNOFF OPEN on port skew (143.8 ps) and slew (500.7 ps) alone; routing, DRC and LVS pass
     - tile +2.6, revision B +2.1 (sign-off)
     - 0.0
     - tile +5.0, revision B +5.0 (sign-off); flat shift -1.1 at FF on scan_in[16] into remap (revision B -4.8)
     - 289 (layouts of the credit loop record)
     - 0
     - 125,637 (die)
   * - `clock entry trial <2026-12-25-clock-entry.rst>`_, partitions' delay chains ending at their clock pins, tile from the clock tree to its ECO layout in a second build folder; not kept
     - 6562052 and a change not in the tree
     - sf_slice
     - ECO layout, flat timing; not judged by sign-off
     - global route +30.8 on the views; ECO layout +14.50 on the views, +2.5 flat
     - 0.0 flat
     - ECO layout +4.97 on the views; flat func -0.8 at SS, shift -0.8 at SS and FF
     - 255 after repair
     - base 0; ECO routes 0 after 9 and 6
     - 125,637 (die)
   * - `input hold <2026-12-25-input-hold.rst>`_, the tile's ECO stage with 40 ps more hold margin on the scan inputs and 8 ps on the link inputs, on the routed base of the credit loop record; both tiles signed off
     - 7a9b6a0
     - sf_slice
     - tile and revision B's tile SIGNOFF OPEN on port skew (144.6 ps) and slew (527.0 ps); flat timing passes for both revisions
     - +12.60 on the views; +12.6 (sign-off), +2.5 flat
     - 0.0
     - +5.21 on the views; +5.2 (sign-off); flat +6.9 at SS and +5.2 at FF in both modes
     - 289 (base global route, unchanged)
     - ECO routes 0 and 0
     - 125,637 (die)
   * - `interface package <2026-12-26-interface-package.rst>`_, the model and benches take the interface's sizes, fields and codes from their own package; a narrow ``ST_UNMAPPED`` in the RTL's package now fails the bench
     - 2d34e25
     - all levels
     - function checks and CI only, no layout built
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `test enables <2026-12-26-test-enables.rst>`_, every level rebuilt from an empty build folder; the tile's ECO stage takes each clock gate's test enable from its nearest register and keeps 25 ps of setup margin; both tiles signed off
     - 6b2049d
     - sf_slice
     - tile and revision B's tile SIGNOFF OPEN on port skew (142.5 ps) and slew (500.0 ps, from 527.0); partitions SIGNOFF PASS; flat timing passes for both revisions
     - +28.12 on the views; +28.1 (sign-off), revision B +11.7; +2.5 flat
     - 0.0
     - +5.06 on the views; +5.1 (sign-off); flat +6.1 at SS and +4.2 at FF
     - 289 (base global route, unchanged)
     - ECO routes 0 and 0
     - 125,637 (die)
