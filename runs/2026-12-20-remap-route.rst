sf_remap from synthesis to GDS, 79 x 60 um
==========================================

Command: ``make remap-eco remap_CORES=8``, then ``signoff run signoff/sf_remap.toml -j 5 --record``.
The run began on 2026-12-20 and ended on 2026-12-21.

Outline
-------

Remap now takes the mesh stop's height, so that the channel under the notch keeps its 12 um::

  cells 17992, of which flops 1844
  core 77.868 x 58.860 um, die 79.000 x 60.000 um, utilization 49.5%
  [INFO FLW-0831] 48 spare clusters at a 11.0 um pitch, 2.15% of 2214 um2 of logic
  [INFO FLW-0841] scan chain 0 has 473 flops

First route, stopped
--------------------

The first route of this outline kept the placement density of 0.60.
Global routing had no overflow, but it filled the lower layers and left the upper ones almost empty::

  M2  117098  66468  56.76%
  M3  154714  74886  48.40%
  M5  112282  13812  12.30%
  M6   76857   5967   7.76%

The detailed router then needed 25 to 36 minutes a pass at 6 threads and stalled (10,845, 2,608 and 2,146 violations after three passes), nearly all of them end-of-line keep-outs on M2 and spacing on M3::

  Viol/Layer          M1     M2     V2     M3     V3     M4
  Metal Spacing        9     55      0    404      0     21
  eolKeepOut           0    885      0    103      0     98

The run was stopped. We spread the cells evenly (``PLACE_DENSITY`` 0.52 instead of 0.60), and ``route_layers.tcl`` cuts the global router's capacity on M2 and M3 further (0.55 and 0.45, against the platform's 0.25 on every layer), so that the long wires go up to M4 to M6.

Second route
------------

.. list-table::
   :header-rows: 1

   * - Layer
     - First route, usage
     - Second route, usage
   * - M2
     - 56.8%
     - 69.2% of the smaller capacity, 44,851 against 66,468 wire units
   * - M3
     - 48.4%
     - 61.5%
   * - M4
     - 35.9%
     - 48.8%
   * - M5
     - 12.3%
     - 23.7%
   * - M6
     - 7.8%
     - 19.6%

The detailed router converged in seven passes (7,083, 1,349, 980, 17, 1, 1 and 0 violations), 86 minutes at 8 threads.
The placed worst setup slack was +47.8 ps with ideal clocks and 50.5% utilisation. The tree and its repair added 511 hold buffers and global routing another 52.
The repair on the routed database found no hold path to mend::

  worst slack max 27.99
  worst slack min 0.62
  [INFO FLW-0921] 0 cells swapped to a slower threshold

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement, 69 x 69 um (commit c4a2818)
     - Routed, 79 x 60 um
   * - worst setup slack at SS, flow's report (ps)
     - +55.6 (ideal clocks)
     - +28.0
   * - worst hold slack at FF, flow's report (ps)
     - -0.6 (ideal clocks)
     - -0.72 (one endpoint; +0.62 with the parasitics read for each corner)
   * - detailed-route violations
     -
     - 0
   * - standard cells, with taps and buffers
     - 18,054
     - 20,317
   * - utilisation
     - 50.6%
     - 54.5%
   * - clock skew in the flow's report (ps)
     -
     - 84
   * - flow's static drop on VSS, default activity
     -
     - 0.97 mV, 0.15%

.. image:: sf_remap_routed.png

Sign-off
--------

``signoff run signoff/sf_remap.toml -j 5 --record``, 16 minutes, also read the pending list of the trial netlist::

  SIGNOFF FAIL sf_remap (not signed off): 9 passed; failed: equiv, rtl, crossings, placement, macros, grid, routing,
    antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, record; open: gatesim, structure

As in the bank's run, each failed check failed only on its stale pending row.
Structure listed the 24 upper bits of the register data (``cfg_rdata[31:8]`` constant, ``cfg_wdata[31:8]`` unread), which the interface reserves; they are now under ``[[allow]]`` with that reason.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, setup at SS, TT and FF (func)
     - +29.3, +93.3 and +116.8 ps
   * - slack, hold at SS, TT and FF
     - +13.0, +5.9 and +2.3 ps
   * - clocks
     - latency 227 ps, skew 18 ps, port skew 11 ps, clock-pin slew 17.9 ps
   * - routing, DRC, LVS, electrical
     - clean
   * - power and static drop
     - 1.78 mW, drop 0.11% (0.8 mV) against the 1% share
   * - gatesim
     - 0 of 24: every test stopped at the first clock edge
   * - bench, coverage, mutants
     - pass

The gate-level runs start from random values, and the banks are simulated from their RTL here.
The bank's ``lookup_spacing`` assertion fired at 1 ns, when the reset synchroniser's outputs still held random values and no reset had reached the bank yet::

  [1000] %Error: sf_bank.sv:579: Assertion failed in sf_slice_tb.dut.u_bank1.lookup_spacing: 'assert' failed.

The bank's checks now wait until the bank has seen its reset (``checks_armed``, a simulation-only register that synthesis removes with the assertions). This is the RTL change that the run called for. Gatesim has not been run again.
