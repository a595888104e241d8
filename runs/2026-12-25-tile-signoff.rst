Tile sign-off on the credit loop layouts
========================================

The credit loop record left both tiles' sign-off runs unfinished, with DRC still running.
We ran them again on the same layouts (the build folder of the credit loop record, layouts of commit 2bb345d), side by side at commit 26634bd, with nothing else on the machine::

  signoff run signoff/sf_slice.toml --record -j 6
  signoff run signoff/sf_slice_respin.toml --record -j 6
  make checks

The base tile's run took 79 minutes and revision B's 82, of which DRC took 75 minutes on 260 windows in each.

Verdicts
--------

Both tiles pass every check except the two that stand on their pending rows::

  SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF OPEN sf_slice_respin (not signed off): 29 passed; open: clocks, electrical; not applicable: antenna, rebuilt, record

  PASS  drc          3 of 3 items passed, 4531 s
        note: 92225 markers lie in 18 rules that stock blocks break too, and are not judged
  fail port_skew/func/SS/clk: 0.14382 ns (at most 0.05555), u_out_queue.u_snoop.slot[10].word_q[0]$_DFF_P_/CLK at 0.8305, mean 0.6867; 69 of 738 port registers over
  fail slew/func/SS: 16 pins over; worst wire1766/A 0.5007 ns (at most 0.32), wire1775/A 0.4364 ns (at most 0.32)

The layout judged is the credit loop record's ECO layout, unchanged:

.. image:: sf_slice_credit_loop_eco.png
   :width: 360

Revision B's tile has the same port skew (0.14383 ns) and 17 pins over the slew limit, with the same worst pin.
Its mutant draw, like the base's, catches 30 of 30 (1 proved equivalent) and 20 of 20 control mutants.

The rows of ``runs/signoff.csv`` that this run replaced came from the tile views clock record for the tile and from the tile ECO record (commit 85ba14a) for revision B's tile:

.. list-table::
   :header-rows: 1

   * - figure
     - tile, before
     - tile, this run
     - revision B, before
     - revision B, this run
   * - setup at SS (ps)
     - +5.2
     - +2.6
     - +2.6
     - +2.1
   * - hold, worst of SS, TT and FF (ps)
     - +5.1
     - +5.0 (+6.0, +6.8, +5.0)
     - +5.2
     - +5.0 (+6.4, +8.4, +5.0)
   * - synthesised cells
     - 13,647
     - 13,827
     - 13,815
     - 13,742
   * - wire length (um)
     - 322,464
     - 289,965
     - 308,817
     - 290,248
   * - routing, DRC, LVS
     - routing and LVS open
     - pass
     - routing open
     - pass

The tile's power now reads 146.4 mW on the workload at TT, which is the four banks' 35.2 mW and remap's 1.8 mW with about 3.8 mW of the tile's own cells.
The base tile's row before read 5.93 mW, and revision B's 146.45 mW. Which input changed the base figure was not looked into.

Project checks
--------------

``make checks`` on the ECO layouts passes the four-state simulation on RTL and on the netlists, the SLVT share (bank 11.6%, remap 18.5%, tile 5.5%), scan shift through every chain (the tile's seven ``clk`` chains now hold 637 to 639 flops, two more than in the release record), utilisation and the channel widths, and the IR split (tile 0.55%, 0.71% with a bank).
The spare rule fails in the bank only, on 44 of 96 spare flops with clock leaves of their own, as its pending row says, and passes in remap and the tile.

Flat timing's shift hold misses
-------------------------------

Flat timing was not run again, since the layouts are those of the credit loop record.
We read its shift reports against the tile's sign-off to find the cause of the misses.
Its worst paths were not those the pending row named (``req_flit`` bits into the request queue), so the rows were corrected:

.. list-table::
   :header-rows: 1

   * - path (shift mode)
     - flat, base
     - flat, revision B
     - tile sign-off
   * - ``scan_in[24]`` to ``u_out_queue.u_snoop.slot[10].word_q[38]``, SS
     - -0.5
     - -0.6
     - +38.1
   * - ``scan_in[16]`` to ``u_remap/u_registers/g_core[10].entry_q[0]``, FF
     - -1.1
     - -4.8
     - +18.8 at remap's pin
   * - ``req_flit[37]`` to ``u_req_queue.slot[4].word_q[37]``, FF
     - -0.4
     - above -4.8
     - +7.2

Two effects add up:

- Every input's hold is measured from a reference register near the mean clock arrival. The tile's sign-off takes one of the tile's own registers (``u_out_queue.u_snoop.slot[0].word_q[30]`` at SS), while flat timing, which times every register, takes a partition register (``u_remap/spare_19_flop`` at SS, ``u_bank1/spare_30_flop`` at FF). The means differ by only 1.2 ps at FF, but the reference's early arrival does not, and neither run credits any common clock path to an input. The snoop queue's slot 10 is also the latest port register (port skew above).
- Remap's clock pin is reached by 61 um of wire from the tile's last delay buffer ``clkdelay_u_remap_2``, which the tile's post-tree script places at the clock leaf that it splits, at (51.6, 293.2) um, against the pin at (81.0, 324.8) um. The net carries 17.3 fF of wire, 5.5 fF of it inside remap, and the edge at remap's root buffer is 63.8 ps at FF. In flat timing the root buffer switches 49.1 ps after the delay buffer, against 21.8 ps after a sharp edge at remap's pin in a session of remap alone. Remap's views are written at that sharp edge, so the tile times remap's registers earlier than flat timing does. In revision B the same stretch takes 53.4 ps.

The figures of this section come from two sessions of OpenSTA run by hand: the flat timing script's shift session at FF with a report of every input path within 15 ps and of the clock net, and remap's routed netlist alone at FF with an ideal and a 64 ps clock edge (31.9 ps to the root buffer's output with the slow edge).

Not done
--------

- The shift hold misses are not repaired. A repair needs a new tile layout from the clock tree at least, and with it new sign-off runs of both tiles, so it was not started in this session.
- Revision B's gate counts and base-layer XORs and flat timing of both revisions were not run again, because the layouts are those of the credit loop record, where they were run.
