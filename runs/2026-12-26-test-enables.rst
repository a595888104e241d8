Clock gate test enables in the tile's ECO stage
===============================================

The input hold record's ECO stage took the tile's worst signal slew from 500.7 to 527.0 ps at SS and put it on the test enable (``SE``) pins of the snoop queue's column clock gates, which that record did not trace.
Here we rebuilt every level from an empty build folder at commit 4208e4c, ran the ECO stage of the credit loop record and that of the input hold record side by side on the same routed base, traced the nets into the pins that had grown, and mended the cause in the tile's ECO stage (commit 05ac302).
Revision B then missed flat setup on that layout, so the tile's ECO stage keeps more setup margin (commit 6b2049d), and the layout of that commit is the one judged below.

Commands, in this order, each level at its pinned thread count::

  make -j2 bank-eco remap-eco                                 # 74 minutes
  make handoff-sf_remap respin respin-remap-synth respin-remap-eco respin-handoff-sf_remap
  make handoff-sf_bank top-gds                                # tile base, 32 minutes
  signoff run signoff/LEVEL.toml --record -j 3                # sf_bank, sf_remap, sf_remap_respin
  make top-eco                                                # ECO stage of commit 05ac302, then of 6b2049d, 17 and 18 minutes
  make respin-top-synth respin-top-eco respin-top-checks
  make flat-timing flat-timing-respin
  signoff run signoff/sf_slice.toml --record -j 7
  signoff run signoff/sf_slice_respin.toml --record -j 7

The two earlier ECO stages ran as flow variants of their own (``eco_A``, the stage of commit 4208e4c, and ``eco_B``, that of commit 0df86c6, the credit loop record's), from worktrees of those commits, with a script that repeats the make rule's commands, at the tile's 12 threads.
Sign-off's electrical check was run on each (``signoff run signoff/sf_slice.toml -D layout=eco_A --only electrical``), and on revision B built once on ``eco_A``.

The partitions and the tile's routed base came out as before: both partitions and revision B's remap give SIGNOFF PASS with every recorded figure unchanged in runs/signoff.csv (bank setup +2.5 ps, remap +30.5 ps), and the tile's global route keeps 289 wires over capacity, its detailed route ending with 0 markers.
Both earlier ECO stages reproduced their records: 77 and 154 hold buffers, setup on the views +2.55 and +12.60 ps, and the same slew misses in sign-off.

Cause
-----

Before the tree, ``top_pre_cts.tcl`` gives every clock gate whose registers stand in two bank columns a copy in the other column, connected to the same test enable net as the gate.
The snoop queue's gates stand in column 2, so the test enables of their copies in column 4 hang on branches that run east along the channel.
On the routed base, flow timing on the extracted parasitics reads::

  u_out_queue.u_snoop.slot[4].u_gate.u_icg_column4/SE   295.0 ps at SS
    net1899: driver load_slew1900 BUFx12f at (178.3, 244.3); 13 loads from x = 174.9 to 333.7 um; 280.0 um of wire

The ECO stage's first buffer repair, which works against 90% of the limit, is the same in both earlier stages.
It split ``net1899`` with ``wire6767`` (BUFx16f) at (183.0, 276.2), 37 um from the old driver, which now drives the two column 4 copies of slots 3 and 4 and the channel bridge ``bridge_34`` to their column 3 copies over a new net, ``net6757``, whose loads reach 150 um east.
The ECO route lays out this new net from a full global route of the tile (``ECO_FULL_GLOBAL_ROUTE``), and the two stages gave it different layers for the same driver and loads:

.. list-table::
   :header-rows: 1

   * - net6757
     - credit loop stage
     - input hold stage
   * - wire (um)
     - 228.0
     - 237.4
   * - on M6 and M7 (um)
     - 72.4
     - 45.5
   * - on M2 and M3 (um)
     - 38.2
     - 64.8
   * - slew at the column 4 copies' SE at SS (ps)
     - 420.7
     - 527.0
   * - slew at ``bridge_34/A`` at SS (ps)
     - 380.0
     - 476.0

The margins' 77 further hold buffers are not beside this net.
None of them stands in the strip along the channel from x = 183 to 335 um and y = 270 to 300 um, where the net runs, and the wiring in that strip differs by under 1% on every layer between the two layouts (M6 18,674 and 18,790 um, M3 19,132 and 19,098 um).
The full global route of the tile, given 154 more nets, assigned the new net's layers differently, and on the kit's thin layers 150 um is enough to move its slew by 100 ps at every corner.
Slot 11's column 4 copy, on another long test enable net, went from 335.7 to 387.5 ps between the same two layouts.
So the growth comes from the copies' test enables reaching them over long branches, which the repair splits beside the old driver and the route lays out afresh in every ECO run, and not from the route of any net that the two stages share.

Mend
----

Every scan flop's ``SE`` pin carries ``scan_en``, and every clock gate's registers are scan flops in its own column.
The tile's ECO stage now moves each gate's test enable, before each repair, to the scan enable net of the nearest scan flop that the gate clocks, and removes the buffers that this leaves without a load (``top_eco_pre_repair.tcl``, FLW-0920 and FLW-0921)::

  [INFO FLW-0920] 85 clock gate test enables moved to the scan enable net of their nearest register
  [INFO FLW-0921] 7 buffers left without a load removed

The removed buffers are the four channel bridges that served only gate copies (``bridge_32`` to ``bridge_35``) and three BUFx16f that drove the long branches (``wire5286``, ``wire6222``, ``wire6234``).
A first run stopped in the ECO route, because the bridges were left with a driver and no load (``DRT-0222``, pin ``bridge_32/Y`` is not visited by any guide), so the removal was added before the run that is kept.
The column 4 copies of slots 3, 4 and 11 now read 35.8, 40.1 and 28.8 ps at SS, on local nets of 31, 20 and 15 um, and the worst test enable in the tile is 71.7 ps (``u_scheduler.queue[3]``'s gates).

Revision B and the setup margin
-------------------------------

On the first layout with the mend, setup on the views after the swaps was +5.69 ps, and revision B's flat timing failed::

  FAIL setup/func/slow: worst -13.6 ps, total -13.6 ps
    Startpoint: u_out_queue.u_response.pending[0]$_SDFF_PN0_
    Endpoint: u_out_queue.u_snoop.u_port_gate.u_icg_column3 (clock gating check)

The same path had +5.7 ps in the base's flat timing.
Revision B's route moves 12 neighbouring nets of its changed nets, and one of them is ``_10291_``, the 16-load output of ``_12651_`` on this path: 86 um with 45 um on M6 and M7 in the base, 90 um with 78 um on M2 and M3 in revision B.
Its 1.5 fF more and the slower edge cost 19.3 ps, 17.1 ps of them at the next inverter.
A metal-only revision cannot swap thresholds, so the base must carry the margin.
The tile's ECO stage now repairs and swaps to 25 ps of setup margin (``ECO_SETUP_MARGIN``, 2 ps before, the bank's unchanged), and the stage was run again.
Its first pass is unchanged. The second repair found 4 endpoints short of the margin and inserted 6 buffers, and 19 cells were swapped to a faster threshold, against 15.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - figure
     - credit loop stage
     - input hold stage
     - this stage
   * - first repair: slew buffers, hold buffers, nets routed again
     - 105, 77, 352
     - 105, 154, 506
     - 103, 154, 560
   * - second repair: setup buffers, slew buffers, hold buffers
     - 1, 4, 5
     - 1, 4, 7
     - 6, 2, 5
   * - router markers after both routes
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - setup on the views after the swaps (ps)
     - +2.55
     - +12.60
     - +28.12
   * - hold on the views after the swaps (ps)
     - +5.05
     - +5.21
     - +5.06

Flat timing of the new layout passes in both modes for both revisions (``make flat-timing``, ``make flat-timing-respin``)::

  PASS setup/func/slow: worst 2.5 ps, total 0.0 ps
  PASS hold/func/slow: worst 6.1 ps, total 0.0 ps
  PASS hold/func/fast: worst 5.1 ps, total 0.0 ps
  PASS hold/shift/slow: worst 6.1 ps, total 0.0 ps
  PASS hold/shift/fast: worst 4.2 ps, total 0.0 ps
  flat_timing PASS

Revision B reads the same but for shift hold at FF, +5.1 ps.
The worst setup at SS is inside the banks, as before.
The reserves are 688.6 ps into remap's bank index (620.2 ps on remap alone) and 727.2 ps into the return stage's line registers.

Slew before and after
---------------------

Sign-off's electrical check, worst slew and pins over the limit at each corner, in both modes alike:

.. list-table::
   :header-rows: 1

   * - layout
     - SS
     - TT
     - FF
   * - credit loop stage
     - 500.7 ps, 16 pins
     - 430.2 ps, 11 pins
     - 410.3 ps, 11 pins
   * - input hold stage
     - 527.0 ps, 16 pins
     - 518.4 ps, 12 pins
     - 515.7 ps, 12 pins
   * - revision B on the input hold stage
     - 527.0 ps, 17 pins
     - 518.5 ps, 12 pins
     - 515.7 ps, 12 pins
   * - this stage
     - 500.0 ps, 12 pins
     - 429.6 ps, 4 pins
     - 399.9 ps, 4 pins
   * - revision B on this stage
     - 500.0 ps, 12 pins
     - 429.6 ps, 4 pins
     - 399.9 ps, 4 pins

The credit loop layout read 430.2 ps at TT, on ``wire1766/A``; the figure of 410 ps at TT that its pending row gave was the FF corner's.
The new layout is better than the credit loop layout at every corner, but it does not meet 320 ps.
What is left is long nets that the test enables never touched: the port nets of five scan inputs from the south edge, 315 to 360 um of wire from their pins (``wire1766/A`` on ``scan_in[15]`` 500.0 ps, ``wire1775/A`` on ``scan_in[12]`` and ``wire1739/A`` on ``scan_in[9]`` 436 ps at SS), ``scan_mode``'s buffered net of 493 um (``_18389_/A`` 379.7 ps, ``input_scan_mode/Y`` 320.2 ps) and five of ``u_bank1``'s inputs over their 100 ps limit (``lk_tag[16]`` 112.5 ps).
Slew stays on its pending rows with these figures.

Sign-off
--------

Both tiles' sign-off runs with ``--record`` ran side by side on the layouts of commit 6b2049d, 31 and 33 minutes each at 7 threads, of which DRC took 30 minutes on 260 windows::

  SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF OPEN sf_slice_respin (not signed off): 29 passed; open: clocks, electrical; not applicable: antenna, rebuilt, record

  fail slew/func/SS: 12 pins over; worst wire1766/A 0.5 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.14248 ns (at most 0.05555), u_out_queue.u_snoop.slot[10].word_q[0]$_DFF_P_/CLK at 0.8295, mean 0.687; 69 of 738 port registers over

Revision B's level check passes in the same run, on the GDS of revision B's remap that its own sign-off judged this session.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, input hold record
     - tile, this layout
     - revision B, input hold record
     - revision B, this layout
   * - setup at SS (ps)
     - +12.6
     - +28.1
     - +12.6
     - +11.7
   * - hold at SS, TT and FF (ps)
     - +5.5, +6.3, +5.2
     - +6.0, +6.7, +5.1
     - +6.9, +8.5, +5.2
     - +6.1, +8.0, +5.1
   * - port skew at SS, TT and FF (ps)
     - 144.6, 101.7, 79.2
     - 142.5, 100.4, 78.3
     - 144.6
     - 142.5, 100.4, 78.3
   * - slew, worst at SS (ps), pins over
     - 527.0, 16
     - 500.0, 12
     - 527.0, 17
     - 500.0, 12
   * - placed cells, cell area (um2)
     - 18,491, 3,220.4
     - 18,483, 3,218.3
     - 18,491, 3,220.4
     - 18,483, 3,218.3
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

Revision B's setup is 16.4 ps below the base's, the cost of its route's moved neighbours on the path into the snoop port gate's column 3 copy, which the 25 ps margin now covers.
Sign-off's power is 146.45 mW for both tiles (146.45 and 144.65 mW in the input hold record).

.. image:: sf_slice_test_enable_eco.png
   :width: 360

The picture is the tile's new ECO layout, M2 to M7 with the partitions merged in (``flow/scripts/gds_image.py``).

Project checks and hand-off
---------------------------

On these layouts ``make four-state four-state-netlist slvt-share scan-shift spare-rule utilisation ir-split`` passes but for the bank's spare flop clocks (44 of 96 spare flops on leaves of their own, as on its pending row): the four-state simulation on RTL and every netlist, the SLVT share (tile 5.4% of 18,483), scan shift through every chain of each level and all 28 of the tile's chains, the spare rule in remap and the tile (2.38% of the tile's cell area, farthest cell 13.9 um, every spare flop on a working leaf), the channel widths and the IR split (tile 0.55%, 0.71% with a bank).
Revision B's tile keeps 2 gates for the bank index and 0 for the misroute log, and its base-layer XOR is empty (``make respin-top-checks``).
The hand-off views of every level of both revisions were written from these layouts (``make handoff-sf_bank handoff-sf_remap handoff-sf_slice respin-handoff-sf_remap respin-handoff-sf_slice``).

Not done
--------

- The earlier ECO stages' layouts (``eco_A``, ``eco_B``) were built by a script outside the repository that repeats the make rule's commands. They and revision B on ``eco_A`` were judged by sign-off's electrical check alone. Revision B on ``eco_A`` was built in revision B's own flow folder (``make respin-top-eco`` with ``TOP_BASE`` set to ``eco_A``), judged, and then built again on this record's base.
- ``make signoff`` was not run as one command. Every stage that it runs was run here one make target at a time, in its order, from an empty build folder.
- The layout of commit 05ac302 (2 ps of setup margin) was judged by sign-off's electrical check and flat timing only, before revision B's flat setup miss led to the margin.
- Slew and port skew stay open. The scan inputs' port nets from the south edge and ``scan_mode``'s net are not mended here.
