Revision B tile: the top's spare XOR gates
==========================================

Revision B's tile is the base tile's final layout (the ``eco`` variant of ``make top-eco``) with two ``XOR2x1`` spares reconnected in front of bits 1:0 of ``u_return``'s line register, built as the flow variant ``respin``.
Its GDS merges revision B's remap (``respin`` variant of remap) with the base banks.
Bits 1:0 of the snoop line now carry ``bank ^ tag[1:0]``, which undoes the bank index XOR of remap's lookup register (*Snoop-filter slice plan*, section Metal-only respin, change 1).
The equivalence reference is the patched top, synthesised by the same flow into the same variant with ``make respin-top-synth``.

The base tile was being rebuilt during this work, so the layout below was built from a copy of the previous base (the ``eco`` variant as signed off in the tile closure record) as the flow variant ``respin_try3``, by the ORFS steps that ``make respin-top-eco`` runs.

.. image:: sf_slice_respin.png
   :width: 480

The picture shows the tile from about y = 210 um to its north edge, with the channel under the mesh stop and the gaps between the banks.
The two used spares are red and the two line register flops blue, in the gap between ``u_bank1`` and ``u_bank2``, and the green lines run to the tag bits' inverters in the next gap east.

Gates
-----

.. list-table::
   :header-rows: 1

   * - Bit
     - Spare
     - Inputs
     - Output
     - Distance to the flop
   * - 0
     - ``spare_14_xor2``
     - ``err_bank[0]``, ``u_return.first_line[10]``
     - D of ``u_return.result_line[0]``
     - 6.5 um
   * - 1
     - ``spare_13_xor2``
     - ``err_bank[1]``, ``u_return.first_line[11]``
     - D of ``u_return.result_line[1]``
     - 12.0 um

Each XOR reads the nets on the D pins of bits 1:0 and 11:10, which inverters beside those flops drive from the first return stage's QN outputs.
The plan taps the QN outputs themselves. The XOR of the two values is the same function, and the D pins of bits 11:10 stay on their own inverters.
The tag bits' flops stand about 90 um east of the bank bits', so one input of each XOR is a wire of that length (18.4 fF on ``u_return.first_line[10]``) whichever spare is used.

Routing
-------

``respin_top.tcl`` now follows the remap's route (respin remap records): cut-back cell LEFs for V1 landing, every other routed net held as special wiring with shape type ``COREWIRE``, router patches read from the base DEF with escaped names, and the base V1 pads put back by ``respin_finish.tcl``, which is used unchanged.
The first route left the region clean by the router's own count, but the router's checker, run on the result over the routed area, found one corner-spacing marker::

  Corner Spacing  net:clknet_3_6_0_u_out_queue.u_snoop.slot\[0\].entry_clk net:net1661
  bbox = (181.5300, 286.4930) - (181.5480, 286.5010) on Layer M3

``net1661``, a neighbour routed again, ended in an M3 min-area patch 18 nm beside the V2 pad of the held clock net, with 1 nm of parallel run.
Writing the held via pads as ``COREWIRE`` boxes as well did not change the result.
The script therefore checks the routed area with ``drt::check_drc`` after the route and routes the signal nets of every marker above M1 again in a second round, with all else held.
A clock net released this way got global route guides that did not reach its pins (``DRT-0218``), so clock nets stay held::

  [INFO FLW-0974] 8 nets changed and routed again, 28 V1 pads on their pins
  [INFO FLW-0975] 19 neighbouring nets routed again, 75 V1 pads on the pins of all routed nets
  [INFO FLW-0976] round 1: 27 nets routed, 17711 held, with 35859 router patches
  [INFO FLW-0977] round 1: 1 markers above M1 on routed nets in the routed area
  [INFO FLW-0976] round 2: 1 nets routed, 17737 held, with 35939 router patches
  [INFO FLW-0977] round 2: 0 markers above M1 on routed nets in the routed area
  [INFO FLW-0967] 23 base V1 pads put back as M1 patches

The router went 188, 29, 19, 17, 17, 5, 5 and 0 in the first round and 25, 11, 9, 7, 7, 2, 2 and 0 in the second, in 2 min 47 s and 1 min 28 s on 4 threads.

A bare ``drt::check_drc`` over the whole die finds 110 markers on the respin, exactly the set that it finds on the base read from its final DEF.
100 of them it also finds on the base database, which passed sign-off's routing check.
The other 10 (corner spacing and end-of-line keep-out on nets that the respin does not touch, such as ``bank_presence[198]`` beside ``net3388`` at 277.29 290.86 um) appear only once the layout has been through DEF.
Revision B's remap, which is read back from DEF the same way, shows 10 such markers as well and passed sign-off's routing check with none.

Metal-only checks
-----------------

``scripts/base_layer_xor`` against the base copy merged again with today's bank and remap GDS (the banks' and remap's ``eco`` layouts were rebuilt after the copy was made) reads::

  M1 19/0                  8040114 shapes, identical
  21 layers compared; not compared: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9
  base_layer_xor: pass

The XOR of the whole tile takes about 10 minutes and 12 GB on one thread.
Against the copy's own GDS, whose banks are the older ones, it fails on eight layers, and every difference lies inside the four banks (and one LVT shape inside remap).
The top's own area has none.

``scripts/eco_gate_count`` fails::

  bank_index: 0 gates (limit 30)
  existing cells reconnected: 2
    u_return.result_line[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L): D
    u_return.result_line[1]$_DFF_P_ (SDFHx1_ASAP7_75t_L): D
  FAIL unassigned: spare_13_xor2 feeds no register of a known change
  FAIL unassigned: spare_14_xor2 feeds no register of a known change

No cell was added, removed, moved or resized.
The script names change 1's registers ``*snoop_line*``, but the flat top names the line register by its output, ``u_return.result_line``, so it cannot assign the two XOR gates.
The pattern ``u_return.result_line*`` has to be added to its ``bank_index`` change, which was not done here.
A copy of the script with that pattern, run outside the make rules, passes::

  bank_index: 2 gates (limit 30)
    spare_13_xor2      XOR2x1_ASAP7_75t_R       farthest connected cell 105.9 um (u_return.result_line[11]$_DFF_P_)
    spare_14_xor2      XOR2x1_ASAP7_75t_R       farthest connected cell 113.8 um (u_return.result_line[10]$_DFF_P_)
  eco_gate_count: pass

Timing
------

Slack on the tile's own extraction (OpenROAD's extractor with the platform's rules), base copy against the respin, in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, base
     - Setup at SS, respin
     - Hold at FF, base
     - Hold at FF, respin
   * - ``result_line[0]``
     - 874.4
     - 694.7
     - 61.8
     - 87.6
   * - ``result_line[1]``
     - 837.3
     - 704.8
     - 62.8
     - 102.7
   * - ``result_line[10]``
     - 944.5
     - 806.3
     - 28.1
     - 63.4
   * - ``result_line[11]``
     - 944.8
     - 837.0
     - 27.8
     - 58.8

The plan reserves 60 ps on the return path for change 1, with a spare up to 25 um away.
Here the XOR gates sit in front of the line register, between the two return stages, where the base had over 830 ps of setup slack at SS, so the 110 um tag wires cost 180 and 133 ps there and nothing on the return path itself.
The worst slew on the new wiring is 291.6 ps at ``spare_14_xor2/B`` at SS, against 320.
The tile's worst setup and hold (-17.0 and -7.0 ps) are within 0.2 ps of the base's, and both layouts have 96 pins over the slew limit and 7 drivers over the capacitance limit on this extraction.

Not checked
-----------

- Sign-off of the respin tile (``signoff run signoff/sf_slice_respin.toml -j 4 --out build/signoff/sf_slice_respin.try``) was not run. Only ``signoff validate`` was run on the configuration.
- The layout was not rebuilt on the new base, and ``make respin-top-eco``, ``make respin-top-checks`` and the ``respin`` variant of the tile were not run. ``make respin-top-synth`` was run.
- The gate count fails, as above.
- ``levels`` reads revision B's remap verdict from ``build/signoff/sf_remap_respin``, which says SIGNOFF PASS on today's remap GDS, and the banks' from ``build/signoff/sf_bank`` (PASS). The check itself was not run.
- ``signoff/pending`` has no rows for ``sf_slice_respin``, so the tile's open items of the base (slack, clocks, electrical) will fail the respin's run rather than leave it open.
