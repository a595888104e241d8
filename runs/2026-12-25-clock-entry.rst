Delay chains ending at the partitions' clock pins (tile trial)
==============================================================

The tile sign-off record traced flat timing's worst shift hold miss (``scan_in[16]`` into remap's core map, -1.1 ps at FF) to remap's clock entry.
The tile's post-tree script gives each partition's clock pin a chain of delay buffers and placed every buffer of the chain at the clock leaf that it splits.
The last buffer of remap's chain then drove 61 um of wire into remap's pin, with 66.4 ps of slew at the pin on the global route's parasitics, and remap's root buffer switched 49.1 ps after it in flat timing, against 21.8 ps after the sharp edge at which remap's views are written.
The tile therefore timed remap's registers too early, and its hold repair left the paths into remap short.

We tried running the chain from the leaf's driver to the pin instead, each buffer a further step of the way and the last one at the pin, by a change of six lines to the chain's placement in ``flow/scripts/top_post_cts.tcl``.
The change was built once in a second checkout of commit 6562052 with its own build folder, from the clock tree on, with the partitions of the credit loop record and 12 threads::

  make top-grt && make top-eco
  make flat-timing FLAT_TIMING_THREADS=5 && make spare-rule-sf_slice

The trial is not kept, and the change is not in the tree: flat timing gains 0.3 ps in shift and loses 7.2 ps in func, where a hold miss appears.

Global route
------------

The chains have the same lengths as before, and every partition pin is now driven from beside it::

  [INFO FLW-0909] 13 delay buffers on the partitions' clock pins

.. list-table::
   :header-rows: 1

   * - pin, global route
     - driver to pin, before (um)
     - slew, before (ps)
     - driver to pin, trial (um)
     - slew, trial (ps)
   * - ``u_remap/clk``
     - 61.0
     - 66.4
     - 1.6
     - 20.9
   * - ``u_bank0/clk``
     - 17.0
     - 18.0
     - 1.2
     - 12.8
   * - ``u_bank1/clk``
     - 43.8
     - 34.6
     - 1.2
     - 12.6
   * - ``u_bank2/clk``
     - 20.1
     - 18.8
     - 1.2
     - 12.8
   * - ``u_bank3/clk``
     - 4.9
     - 13.4
     - 2.0
     - 13.0

The global route keeps 255 wires over capacity after its repairs, against 289, and reads setup +30.8 ps and hold -46.5 ps on the views, against +15.5 and -58.4 ps.
The tree's arrivals at SS are 62 ps later than before, and the port registers spread from 672.0 to 826.2 ps, against 650.6 to 757.4 ps::

  [INFO FLW-0957] 725 port registers on 90 leaves, mean clock arrival 802.6 ps at SS, from 672.0 to 826.2 ps

The delay comes from the tree's first nets, whose routes are longer in this global route (``clkbuf_0_clk`` drives 23.2 fF against 16.5 fF, and takes 115.9 ps against 94.5 ps), and not from the chains, as the port skew row has seen before from one global route of a tree to another.

Route and ECO stage
-------------------

The base route ended with 0 markers.
On the routed base the ECO stage read setup +14.5 ps and hold -28.3 ps on the views, against +36.3 and -34.1 ps before, and inserted 97 slew buffers and 104 hold buffers.
Its first route was started again once for a pin without an access point (``u_out_queue.u_response.slot[8].word_q[40]$_SDFF_PP0_/SI``, DRT-1231) and then ended with 0 markers after 9 passes.
The second repair mended a setup miss of -50.4 ps at 2 endpoints with 2 buffers and 5 threshold swaps, and its route ended with 0 markers after 6 passes.
After the threshold swaps the layout reads::

  worst slack max 14.50
  worst slack min 4.97

against +2.55 and +5.05 ps on the credit loop layout.
The spare rule passes (2.37% of cell area, farthest cell 13.9 um, every spare flop on a working leaf).

.. image:: sf_slice_clock_entry_trial.png
   :width: 360

The trial's ECO layout, M2 to M7, with the partitions' layouts merged in (``flow/scripts/gds_image.py`` on its GDS).

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - flat timing (ps)
     - credit loop layout
     - trial
   * - func setup at SS
     - +2.5
     - +2.5
   * - func hold at SS, FF
     - +6.4, +5.0
     - -0.8, +1.0
   * - shift hold at SS, FF
     - -0.5, -1.1
     - -0.8, -0.8
   * - reserves (bank index, return line)
     - 691.3, 725.3
     - 677.7, 739.9

The new worst hold path runs from remap's target vector into the snoop queue's slot 10, the latest port register::

  Startpoint: u_remap/u_select/tgt_vector[53]$_DFF_P_
  Endpoint: u_out_queue.u_snoop.slot[10].word_q[53]$_DFF_P_
           -0.8   slack (VIOLATED)

In shift at FF the worst path is ``scan_in[21]`` into ``u_scheduler.queue[3].u_queue.slot[3].word_q[53]``.
Remap's registers now clock earlier in flat timing, as the tile's own timing assumes, and the paths out of remap lose what the paths into it gain.
Neither layout leaves flat hold more than a few ps either side of zero, and the misses gather at the snoop queue's slot 10, whose clock arrives 144 ps after the port registers' mean (port skew row).

Not done
--------

- The trial was not judged by sign-off, and its port skew on the routed layout was not measured.
- Revision B was not built on it.
- The views still take remap's clock at a sharp edge. Views written at the edge that the tile gives each pin, with the tile's hold repair run on them, were not tried, since they need the tile built again from synthesis.
