Revision B layout of sf_remap
=============================

Commands: ``make respin respin-remap-synth respin-remap-eco`` (ORFS at 6 threads), ``make respin-remap-gates respin-remap-xor respin-gates-fails respin-xor-fails``, ``make respin-remap-timing``, then ``signoff run signoff/sf_remap_respin.toml -j 6 --out build/signoff/sf_remap_respin``.

Remap's revision B is its signed-off final layout (the ``eco`` variant of ``make remap-eco``) with spare cells reconnected in place, as the flow variant ``respin``.
No cell is added, removed, moved or resized, and only the nets whose pins changed are routed again, on M2 to M6 with V1 down to the pins.
The equivalence reference is the patched RTL (*Snoop-filter slice plan*, section Metal-only respin), synthesised by the same flow into the same variant.

.. image:: sf_remap_respin.png
   :width: 600

Used spare cells are red, reconnected existing cells blue, and the green lines join each used spare to the drivers of its nets and to the other cells of the change.
The lookup register is on the east edge, ``SCRATCH`` in the west at y = 31 um, and the two ``lk_bank`` flops in the south-east corner.

Gates
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Planned
     - Built
     - Existing cells reconnected
   * - bank index
     - 2 ``XOR2x1`` in remap
     - 2 ``XOR2x1``
     - D of ``lk_bank[1:0]``
   * - misroute log
     - 17: 7 ``AOI22x1``, 3 ``NAND2x1``, 3 ``NOR2x1``, 4 ``INVx1``
     - 29: 7 ``AOI22x1``, 4 ``NAND2x1``, 6 ``NOR2x1``, 12 ``INVx1``
     - A2 and B of the eight ``OA211`` write muxes and hold ``NAND2`` gates, and C of bits 6:0

The log differs from the plan in three ways, each found by sign-off:

- The misroute decode includes ``mr_status[3]`` (one ``NAND2`` more). Equivalence compares next states from any matching register state, and ``mr_valid`` with ``mr_status`` = 0 would otherwise read as a misroute.
- The capture is built as ``(misroute & !flag) | (misroute & write)``. The first layout followed the plan's structure, in which the write select passed six spare gates, and missed setup at SS by 155 ps on eight ``SCRATCH`` bits (``cfg_valid`` through the register address decode). Now the write select passes two gates to the write muxes and four to their reset inputs. Capture and reset each have two inverters, one for bits 2:0 and one for bits 6:3, because a single ``INVx1`` drove 14 inputs with 373 ps of slew against 320.
- Each bucket bit is copied by an inverter beside its port inverter. Hung directly on ``mr_bucket``, the 50 to 76 um wires to ``SCRATCH`` broke that output's budget by 7.1 ps at SS.

The decode and the copies sit beside the lookup register and the rest around ``SCRATCH``, so the change uses 11 clusters instead of 7.
``make respin-remap-gates`` counts 2 and 29 gates against 30, and no cell added, removed, moved or resized.

Spare cells
-----------

Distances are Manhattan, between cell centres, to the farthest cell on any of the gate's nets.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Farthest connected cell
   * - ``lk_bank`` XOR
     - ``spare_49_xor2`` (bit 0), ``spare_56_xor2`` (bit 1)
     - 6.6 and 3.8 um from their flops, 35.2 and 27.0 um from the hold buffers that drive ``hand_line``
   * - misroute decode
     - ``spare_59_nand2``, ``spare_58_nand2``, ``spare_59_nor2``
     - 7.7, 8.5 um; the decode's output crosses to ``SCRATCH`` (69.7 um)
   * - bucket copies
     - ``spare_59_inv0``, ``_inv1``, ``spare_58_inv0``, ``_inv1``, ``spare_60_inv0``, ``_inv1``, ``spare_52_inv0``
     - 4 to 16 um from the port inverters; 50 to 76 um to the clear gates at ``SCRATCH``
   * - capture, write select and reset
     - ``spare_10_nor2``, ``_inv0``, ``_inv1``, ``spare_11_nor2``, ``_inv0``, ``_inv1``, ``spare_17_nand2``, ``_nor2``, ``_inv0``, ``_inv1``, ``spare_18_nor2``, ``_inv0``
     - 9 to 18.5 um, but ``spare_11_inv1``, which receives the decode's output, 69.7 um
   * - bit clear (``AOI22``)
     - ``spare_10_aoi22`` (bit 0), ``spare_9_aoi22`` (1), ``spare_11_aoi22`` (2), ``spare_17_aoi22`` (3), ``spare_24_aoi22`` (4), ``spare_18_aoi22`` (5), ``spare_16_aoi22`` (6)
     - 1.2 to 15.8 um from their write muxes

Both ``lk_bank`` XOR gates are within 25 um of the flops they feed.
Their inputs come from hold buffers about 29 um away, whose nets already ran that far in the base.
The misroute log needs gates beyond 25 um of some of their cells, because the lookup register and ``SCRATCH`` are 55 um apart.
Every such net is off the one-cycle stage and has a whole cycle from the lookup register.

Routing
-------

Given the whole routed database, the detailed router worked over every region: its first pass took 24 minutes and left 1,136 violations, 307 of them M1 spacing, so it was stopped.
The ECO script now makes every other routed net special for the route, its shapes copied as special wires, detaches its wire and puts it back afterwards.
The router then routes only the changed nets::

  [INFO FLW-0964] 19963 routed nets held
  [INFO DRT-0199]   Number of violations = 236.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

With held nets on the database read from ``6_final.odb``, the router's access-point writer crashed (signal 11 in ``dbITerm::setAccessPoint``) after routing clean.
The script reads the base's final DEF instead, which the same final step writes, and the route takes about 8 minutes.

Base-layer XOR
--------------

``scripts/base_layer_xor`` compares every layer below V1 (19 with data, from wells to M1 and the threshold layers).
Eighteen are identical, and M1 differs by 94 slivers of up to 18 x 11 nm, so ``make respin-remap-xor`` fails::

  FAIL 19/0: M1 19/0, 94 differences, first at (22896,17848;312840,154904)

The slivers are the M1 enclosures of V1 vias where they reach past the cell pins: new vias at the pins that joined a net, and vias of the base removed with the old wires.
The respin therefore also changes the M1 mask, which the plan does not allow.
A fix must keep each changed pin's base V1 via, or land new vias with their enclosures inside the pin, and has not been tried.
``make respin-xor-fails`` moves one M1 shape of the base by a site and fails on it (``FAIL 19/0: ... 1 differences``).

Timing
------

.. list-table:: Sign-off slack, func mode (ps)
   :header-rows: 1

   * - Check
     - Base
     - Respin
   * - setup at SS
     - +30.5
     - +28.4
   * - setup at FF
     - +116.0
     - +116.9
   * - hold at SS
     - +27.5
     - +27.6
   * - hold at FF
     - +8.4
     - +8.6

The worst setup endpoint at SS is ``mr_status[3]`` in both layouts, 2.1 ps worse in the respin, since the XOR gates load the ``hand_line`` copies that also feed the hash.
The changed paths, from ``make respin-remap-timing`` on the flow's own extraction of each layout:

.. list-table:: Slack of the changed paths (ps)
   :header-rows: 1

   * - Endpoints
     - Corner
     - Setup, base
     - Setup, respin
     - Hold, base
     - Hold, respin
   * - ``lk_bank[1:0]``
     - SS
     - +620.7
     - +586.3
     - +65.1
     - +54.7
   * - ``lk_bank[1:0]``
     - FF
     - +728.7
     - +709.4
     - +17.3
     - +12.4
   * - ``SCRATCH``
     - SS
     - +185.7
     - +124.0
     - +45.9
     - +37.2
   * - ``SCRATCH``
     - FF
     - +378.8
     - +382.9
     - +14.9
     - +9.1

The bank index costs 34 ps of the one-cycle stage's margin at SS, within the 60 ps reserved for it.
The first layout, with the plan's gate structure, read::

  fail setup/func/SS: -0.15528 ns (at least 0), cfg_valid to u_registers/scratch[1]$_SDFFE_PN0P_/D; 8 of 3943 endpoints miss
  fail output_setup/func/SS: -0.007141 ns (at least 0), u_lookup/mr_bucket[6]$_SDFF_PN0_/QN to mr_bucket[6]
  fail slew/func/SS: 15 pins over; worst spare_11_aoi22/B2 0.3734 ns (at most 0.32)

The second, with the capture rebuilt and the bucket bits copied, missed by 0.1 ps from ``rst_n`` to ``scratch[4]``, and the reset inverters now tap the reset's repeater chain two buffers earlier.

Sign-off
--------

``signoff run signoff/sf_remap_respin.toml -j 6 --out build/signoff/sf_remap_respin`` ends in SIGNOFF FAIL: 25 checks pass, and routing, drc and record fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 14 corner-spacing violations, 12 on M3 and one each on M2 and M4, every one between a rerouted net and a held one (``respin_reset_west`` beside ``net1644`` at 15.939 28.267 um, ``respin_bucket_n_0`` beside ``u_registers/_3045_`` at 27.387 29.357 um, ...)
   * - drc
     - the same places as M2.S.6 (1) and M3.S.6 (12), corner-to-corner spacing of 20 nm
   * - record
     - ``runs/signoff.csv`` has no row for ``sf_remap_respin``, since the run was made without ``--record``

The router does not check corner spacing against special wiring, so the held nets hide these from it.
The fix is to leave the held nets near the changed ones as ordinary nets, so that the router sees them and may move them, and has not been tried.
Frozen (49 changes excepted), equiv and rtl against the patched RTL, bench, coverage (100%), mutants (100%), gate simulation, timing, electrical, IR drop (0.11%) and LVS pass.

Not checked
-----------

- The M1 slivers and the corner-spacing violations above are not fixed here. Their causes and the changed route are in the respin remap route record (``runs/2026-12-22-respin-remap-route.rst``).
- The top's part of change 1 (``make respin-top-eco``) is written but not run. The top's routed base is not signed off.
- The tile's flat timing and the partition views were not written from the respin.
