Snoop-filter slice verification
===============================

The slice is verified at its ports by one self-checking testbench, ``sf_slice_tb``.
A mesh-stop model sends requests on credits and grants snoop and response credits, and a ring master makes every register access.
Each request that the slice accepts is passed to a reference model of *Snoop-filter slice interface*, which predicts its response flit, its snoop flit and every register value.
The scoreboard compares each flit and each register read with the model.
It also checks that the responses and the snoops of one line keep request order, and that a snoop never leaves before the response to an earlier request of its line.
In the other direction, a response must leave in a later cycle than the snoop of any earlier request of its line.
A back-invalidation counts for both its victim line and the line of its own request, and remap's own responses are exempt because they enter the queue early.
Directed cases also state their own status, snoop type and target, so that a fault shared by the model and the RTL still shows.
The model and both benches take every size, flit field, code and register address from their own package, ``sf_interface_pkg``, typed in from *Snoop-filter slice interface* and never imported from the RTL's ``sf_pkg``.
A wrong value in the RTL's package therefore shows at the ports instead of moving the expected value with it.
The remap partition has no bench of its own, and we test it where it stands in the slice (``dut.u_remap``).
The banks are tested there too, and a second bench, ``sf_bank_tb``, drives one bank at its partition ports (Bank bench, below).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/sf_slice_tb.sv``
     - clocks, the slice, the mesh stop, the link and ring monitors, the watchdog
   * - ``tb/sf_mesh_stop.sv``
     - mesh-stop model with its own reset synchroniser and throttled link credits
   * - ``tb/sf_bench_pkg.sv``
     - scoreboard and state shared by the bench
   * - ``tb/sf_test_pkg.sv``
     - ring master, part configuration and the tests
   * - ``model/sf_interface_pkg.sv``
     - sizes, flit fields, codes and register addresses of the interface, for the model and both benches
   * - ``model/sf_model.sv``
     - reference model of the ports and registers
   * - ``tb/models/fakeram_256x128.sv``
     - SRAM macro model, also the macro's model for gate-level simulation
   * - ``tb/models/fakeram_upset_pkg.sv``
     - stored-bit upsets for the SRAM model, empty unless a test plants one
   * - ``tb/sf_bank_tb.sv``
     - one bank at its partition ports, with a reference model of its sets

Besides the flit and register comparisons, the bench fails a run on any of these:

- a link active during a mesh reset, or the ring output active during a ring reset
- a request credit granted while ``CTRL.enable`` is clear, more than eight request credits held, or a snoop or response sent without a credit
- a ring access that takes more than 12 ``ring_clk`` cycles, or a malformed ring answer
- a ring packet sent earlier than six ``ring_clk`` cycles after ``ring_rst_n`` is released
- a request still open 4,000 cycles after it was accepted, or a run that outlives its watchdog

Runs
----

``design.json`` lists twelve runs, which the three levels share.
A run may name a second test with ``+then``, which follows the first in the same simulation after a mesh reset, because the bench allows no more than twelve runs.
At the top the one_bank run is followed by the credit loop test.
The partitions' design descriptions leave it out, because it exercises only the top's request queue.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - 8,000 random requests at full rate over all banks, 8 % of them answered by remap. Gives ``lookups_per_kcycle``.
   * - ``+test=one_bank +then=credit_loop``
     - same-line bursts from every live core, one set with more lines than ways, mixed traffic on bank 0. Gives ``bank_lookups_per_kcycle``. Then the request credit loop (below).
   * - ``+test=eviction``
     - victim choice and tree steering, invalid ways first, back-invalidation targets with the requester included, every set of every bank filled and steered, replacement at full rate
   * - ``+test=streams``
     - issue rates of two banks alternating, one bank after a gap, and all banks in turn
   * - ``+test=errors``
     - ``ERR_INJECT`` modes, ``ERR_STATUS`` and ``ERR_CAPTURE`` setting and clearing, and the stored upsets below
   * - ``+test=misroute``
     - the order of remap's checks, remap answers overtaking lookups, a change of ``SLICE``, and the first half of the core-map rotation
   * - ``+test=boot``
     - reset values, accesses during the walk, unmapped addresses and commands, reserved bits, packets for other nodes, flits without a credit, credits after enable, withheld link credits, disable and enable under traffic
   * - ``+test=ordering``
     - snoops held behind older responses, responses held behind older snoops, same-set forwarding at each spacing, allocations in both tag words, the counterexamples below
   * - ``+test=mesh_reset``
     - a mesh reset in mid traffic and across a ring access at every delay, and the mesh stop leaving reset a cycle early
   * - ``+test=ring_reset``
     - ring resets in mid traffic and across accesses, and a packet in the first permitted cycle after a ring reset, both after and during the walk
   * - ``+test=random +seed=1``
     - random traffic, throttled credits and register accesses on a full part, then the second half of the core-map rotation
   * - ``+test=random +seed=2``
     - the same on a 12-core part with more evictions

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

Each counterexample of *Snoop-filter slice protocol models* (Counterexamples as tests) that concerns the slice is a directed case.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Run
     - Case
   * - requester left out
     - eviction
     - the requester holds the victim and is in the back-invalidation's target
   * - snoop ahead of an older response
     - ordering
     - response credits withheld, then snoop credits granted first
   * - response ahead of an older snoop
     - ordering
     - snoop credits used up, the back-invalidation of X held while its request's MISS leaves, then EVICT_CLEAN X and two later reads of the request's line
   * - newest-only forwarding
     - ordering
     - X, Z and Y in ways 0 to 2, then two shared reads and a unique read two cycles apart at the bank
   * - no write register
     - ordering
     - a second read of a line three to eight cycles after its miss

In the back-invalidation case, the test also records the cycles itself.
It fails if any response but the MISS leaves in 300 cycles with the snoop credits withheld, or if the EVICT_MISS does not leave after the back-invalidation.
The mesh-reorders, early-grant and late-grant counterexamples are rules for the mesh and memory and have no slice case.

Stored errors
~~~~~~~~~~~~~

``ERR_INJECT`` flips only presence bits 0 and 1 or the tag parity of the entry that a lookup writes.
To reach every bit, the bench plants flips in the stored SRAM words through ``fakeram_upset_pkg``, which the SRAM model applies at its next clock edge.
The bench uses the word layout of *Snoop-filter slice plan* (Data formats) and plants only while the slice is idle, so that no write of the set is pending.
The reference model records each planted flip against its way, as one or two presence flips or a bad tag parity.

The errors run covers:

- one flip at each of the 63 bits of a presence codeword (56 data and 7 check bits), in every bank, spread over all ways. Each is corrected, the snoop reaches the true holder alone, and only ``ERR_STATUS.corrected`` is set.
- two flips in the selected way, pairing data, check and overall parity bits, under each opcode class and in the victim of an allocating miss. The presence is all ones, and the bank and set are captured. A clean way in the same SRAM word gives no error, because only the selected way is checked.
- a tag parity flip in each way of every bank, on the parity or E bit, so that the valid bit and the tag still match. The way misses, is the victim ahead of every other way, and sends no back-invalidation. An eviction of its line misses and writes nothing. A lookup of another way of the set still sets ``ERR_STATUS.parity``.
- two bad ways and an invalid way in one set, taken in the order lowest bad way, next bad way, invalid way.

With the stored upsets off, the SRAM model behaves as before, and every other user of the model sees no change.
The package must be compiled ahead of the model wherever the model is listed.

Core-map rotation
~~~~~~~~~~~~~~~~~

Remap expands a snoop's presence vector through one 56-to-1 select for each of the 64 physical cores, driven by the core map.
With a fixed core map each select sees one live index, so the rotation moves every core through every live index.
At step ``(block, step)``, core ``8a+b`` takes live index ``8((a+block) mod 8) + ((b+step) mod 8)`` and is dead when its group would be 7.
A dead core keeps a live index, so that the live bit has to mask it.
Over the 64 steps, each core holds each of the 56 live indexes once.

At each step, 56 lines spread over the four banks get two snoops each.
The first is a double-bit error planted in the presence word of line ``n``, looked up by the core that holds live index ``n``, so the presence is all ones with the requester's bit removed.
The second is a unique read of the same line by another core, so the presence is one-hot.
Every select therefore sees its bit set while all others are clear, and clear while all others are set.
The misroute run does blocks 0 to 3 and the random run with a full part blocks 4 to 7, about 1,800 ring writes each.

Request credit loop
~~~~~~~~~~~~~~~~~~~

The request link must run at one flit a cycle while the mesh stop presents each flit within six cycles of the cycle in which its credit was high (*Snoop-filter slice integration notes*, Clocks and resets).
At six cycles an entry of the request queue is away for 2 + 6 cycles, which takes all eight entries, so the test runs the loop at exactly that delay.

The test boots a part whose buckets are all owned by the slice, with cores 0 to 7 live, sets ``CTRL.enable`` and waits for the eight request credits.
The mesh stop then presents each flit exactly six cycles after the cycle of the credit it uses, and returns each snoop and response credit in the cycle after the flit that used it.
Where it holds more credits than the loop needs, it takes the newest one that allows a flit, so that a spare credit does not make every later flit late.
We send 1,200 requests whose lines rotate over banks 0 to 3, so that no bank holds the rate back, with random sets and tags, cores 0 to 7 and opcodes 1 to 5.
A quarter of them repeat an earlier line of their bank, for hits and snoops.
The scoreboard checks every flit against the model, as in the other tests.

The window is 500 consecutive flits from the 200th, well past the eight sent on the credits of the boot.
The test fails unless they are accepted in 500 cycles and each left six cycles after its credit, and it logs both counts, for example ``credit loop: 500 flits in 500 cycles, 500 of them 6 cycles after their credit``.

Results
-------

Every run passes on the RTL at all three levels.
The figures are the same at every level, and the credit loop runs at the top only:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``lookups_per_kcycle`` (workload)
     - 1000
     - at least 1000
   * - ``bank_lookups_per_kcycle`` (one bank)
     - 500
     - at least 500
   * - streams, banks 0 and 2, banks 0 and 1, banks in turn
     - 1000 each
     - 1000
   * - stream, bank 0 after a gap
     - 505
     - 500
   * - credit loop (one_bank run)
     - 500 flits in 500 cycles
     - 500 in 500

The credit loop test was seen failing on the request queue of commit 6fa9a2f, which granted a freed credit one cycle after its hand-off, with 500 flits in 562 cycles (8 flits in 9 cycles).

The twelve runs take 17 to 23 s together in the sign-off bench check, depending on the machine's load, against the limit of 40 s (18 s with the counterexample cases).
The misroute run and the full-part random run carry the rotation and take 4 to 6 s each.
The credit loop adds 17 us of simulated time to the one_bank run, which took 1.1 and 1.8 s in two sign-off bench checks at commit 2bb345d (``signoff run --only design,bench``, credit loop record) against 0.7 s without it.
The twelve runs took 29.5 and 33.8 s together in those checks, with layout runs loading the machine.

The response-order checks and the counterexample cases were each seen failing on a broken copy of the RTL, built outside the sign-off run, and pass on the RTL itself.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Failing runs and checks
   * - response queue ignores its count of older snoops
     - ordering (responses before the held back-invalidation, both cycle checks of the test) and random seed 1 (a response before an older snoop of its line)
   * - response queue sends a response while one older snoop is still queued
     - ordering (a response in the cycle of the snoop of its line)
   * - bank never forwards from the write register
     - ordering (second reads four and five cycles after the miss)
   * - presence forwarded only from the newest older lookup of the set
     - ordering (the unique read of X invalidates core 1 alone)

A wrong value in the RTL's package is seen at the ports because the bench keeps its own.
A copy whose package declares ``ST_UNMAPPED`` one bit narrow, so that an unmapped request is answered with status 1, fails 8 of the 12 runs in ``signoff run --only design,bench`` at commit 2d34e25 (interface package record), the misroute run among them.
It is a planted fault of the slice's sign-off configuration (``tests/cases/unmapped_status_width.patch``), and the faults check runs it in CI and in ``make signoff``.
The same narrowing of a code below 8 (``MISS`` to ``EVICT_MISS``) keeps its value, so no output can show it.
Fourteen more one-line changes to the package were each tried once in the same check, in that record, and each failed runs:

.. list-table::
   :header-rows: 1

   * - Change in ``sf_pkg``
     - Failing runs of 12
   * - request opcode field one bit up, ring hop count field one bit up, snoop type field one bit down
     - 12 each
   * - ``RING_ST_ERROR`` 3, request queue depth 7
     - 12 each
   * - ``OP_EVICT_DIRTY`` 6, ``SNP_BACK_INVALIDATE`` 1
     - 10 each
   * - ``ST_NOT_LIVE`` one bit narrow
     - 9
   * - response bucket field one bit up, ``ST_MISROUTE`` 12, ``ST_MISROUTE`` or ``ST_BAD_OPCODE`` one bit narrow
     - 8 each
   * - ``REG_SCRATCH`` 0x007
     - 5
   * - ``ID_VALUE`` without its 0x100
     - 2

Coverage and mutants come from each level's sign-off run.
The figures below are from ``make signoff`` from an empty build folder at commit b546d5c (release record), which are those of commit 85ba14a, and the bank's with the slice bench alone from ``make signoff`` at commit 85ba14a (tile ECO record).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all (at least 26 of 30)
     - Mutants, control (at least 14 of 20)
   * - ``sf_bank``, slice bench
     - 230 of 230
     - 88 of 88
     - 28 of 30
     - 19 of 20, 1 set aside
   * - ``sf_bank``, both benches
     - 230 of 230
     - 88 of 88
     - 28 of 30
     - 20 of 20, 1 set aside
   * - ``sf_remap``
     - 86 of 86
     - 39 of 39
     - 30 of 30
     - 20 of 20
   * - ``sf_slice``
     - 746 of 746
     - 279 of 280
     - 30 of 30, 1 proved equivalent
     - 20 of 20, 1 set aside

At the top, one branch is not reached, the ``scan_mode`` bypass of ``sf_reset_sync.sv`` (line 34), which only a scan test uses.

Before the stored upsets and the rotation were added, the bank level caught 23 of 30, remap 22 of 30 and the top 28 of 30.
The bank survivors were the SEC-DED correction of bits other than bit 0, and the parity term of way 1's hit.
The injected parity errors of the errors run had landed in ways 0, 3 and 5 only.
The remap survivors were all in the select network.
The ring node's answer to a command other than read or write was not reached until the boot run sent one.

The upsets are planted at the SRAM word of their set, as the plan lays it out.
A mutant that inverts an SRAM address bit at every access therefore fails the errors run (bank mutant 7), although the ports alone would not show it.
Without the upsets the check would set it aside and draw another.

Surviving mutants
-----------------

The mutants below change nothing that the interface specifies at the slice's ports.
The first three are not caught by the bank bench either.

``sf_bank.sv`` line 118, ``rst_n`` stuck at 1 for ``update_valid`` (bank, all).
During a reset, ``update_valid`` then copies ``compare_valid`` instead of clearing.
``compare_valid`` clears at the first reset edge, so ``update_valid`` is 0 from the second edge on.
The reset lasts at least four cycles, and ``store_valid``, ``write_pending`` and ``rs_valid`` are reset themselves, so no write or result comes from the stale cycle.
The forwarding selects are recomputed in every cycle, and the first lookup issues only after the 256-cycle walk.
The same holds from power-up.

``sf_bank_update.sv`` line 31, ``opcode[2]`` stuck at 0 in ``opcode != OP_UPGRADE`` (bank, all).
Of the 16 codes, only 7 now compares equal to ``UPGRADE`` and is no longer treated as an eviction.
Remap answers code 7 with ``BAD_OPCODE`` and keeps ``lk_valid`` low, and the bank loads its lookup registers only with ``lk_valid``, so code 7 never reaches the update logic.

``sf_bank.sv`` line 191, the tag SRAM enable held on (bank ``issue_valid`` stuck at 1, control, and top ``u_bank0.tag_enable[1]`` stuck at 1, control).
The tag SRAMs are then also read in idle cycles.
A lookup uses the read data only in the cycle after its issue, and its issue cycle reads the SRAM in either case.
An extra read in that next cycle changes the output only at the edge where the compare register samples it, so the compare register still takes the lookup's data.
The extra reads cost power, which no port shows.
The sign-off command sets it aside by its rule for changes to a RAM's pins while idle (bank mutant 91 and top mutant 95 in ``make signoff`` at commit 85ba14a).

``sf_bank.sv`` line 466, ``rst_n`` stuck at 1 in the result register (bank, control), was a survivor of the slice bench.
The reset term is shared by the whole result register, so when a reset catches a lookup in its compare stage, the register loads that lookup at the reset's first edge and ``rs_valid`` is high for one cycle inside the reset.
All other banks are in reset too, and the top's return stage clears its valid on the same edge, so the value reaches neither the queues nor a port.
The bank bench catches it (below).

An earlier draw at the top, before the return bus was changed, also left this one:

``sf_remap_lookup.sv`` line 114, ``mr_status[3]`` stuck at 1 (top, all).
Every status that remap answers with (8 to 11) has bit 3 set, so the bit differs only while ``mr_valid`` is low.
The response queue takes ``mr_status`` only with ``mr_valid``, and the interface leaves the field open while ``mr_valid`` is low.

Bank bench
----------

``sf_bank_tb`` drives one bank at its partition ports, as the scheduler does, and is an extra bench of the bank's sign-off configuration, so that its mutants and coverage count both benches.
It runs twice (``+seed=1`` and ``+seed=2``), in well under a second each.
A reference model of the bank's sets follows *Snoop-filter slice interface*, sections Lookup and Errors: opcode effects and statuses, the exclusive and presence rules, the victim order (bad parity, then invalid, then the tree), the tree's updates, back-invalidation and the four ``lk_inject`` modes.
The bench fails a run on any of these:

- a result field that is not zero while ``rs_valid`` is low, in any cycle after the first reset edge, reset cycles included
- ``rs_valid`` high other than exactly four cycles after a sampled ``lk_valid``, or a lookup that was sampled with no reset in the next three cycles and gives no result
- ``rs_txn``, ``rs_core``, ``rs_stop`` or ``rs_set`` unlike the lookup's, or a status, snoop, snoop type, presence, tag or error flag unlike the model's
- ``init_done`` high in reset, not rising 256 cycles after the first cycle out of reset, or falling without a reset

Each run sweeps a reset of four to six cycles three times over every offset from 0 to 5 cycles after a marked lookup, cuts one walk short, and after every reset issues a lookup in the first cycle that ``init_done`` allows, into a set filled before the reset, which must miss.
Directed cases state their own outcome as well: sharing, upgrade and eviction, a replacement whose back-invalidation includes the requester, each injection mode, a parity error in each of the eight ways, and all 256 sets filled and replaced.
Random traffic then runs over 4 sets and 12 tags at spacings of 2 to 4 cycles, with random values on the lookup bus while ``lk_valid`` is low.

With both benches, the bank's sign-off in ``make signoff`` at commit b546d5c (release record) catches 28 of 30 mutants over all and 20 of 20 in control logic (one set aside), with 230 of 230 lines and 88 of 88 branches covered.
Mutant 100 fails both seeds of the bank bench.
The bench's runs on the synthesized and final netlists, from all ones and three random starts each, were made by hand and passed, because the sign-off command's gate-level check runs only the design's own bench.
Its figures do not count at a release, where the command reads the design's own bench alone.

What the bank bench leaves out:

- ``lk_inject`` flips presence bits 0 and 1 only, so SEC-DED correction of the other bits and an inverted SRAM address bit are reached only by the slice bench's planted upsets.
- Same-set forwarding is checked through the model's results under random spacing, not word by word.
- ``rs_snoop_type``, ``rs_presence`` and ``rs_tag`` are left open by the interface when there is no snoop, and ``rs_live`` is checked on a hit's snoop only.
- The four-cycle minimum reset is stated for the slice's mesh reset, and the bench applies it to the bank's synchronized ``rst_n`` as well.
- Two replacement-row mutants (26 and 110) are caught by one seed each.

Revision B
----------

Revision B is verified with the base's bench, patched by ``eco/bench.patch`` and ``eco/respin_tests.patch`` in the copy that ``make respin`` builds.
Its own tests check the bank index and the misroute log against *Snoop-filter slice interface*, section Revision B.
Each test follows one of the base's runs with ``+then`` (Runs, above), after a mesh reset and a fresh boot.
The revision's design description adds them to two runs (``test=streams,then=bank_index`` and ``test=misroute,then=misroute_log``), and ``make respin-bench`` runs all twelve.
The credit loop runs in revision B as in the base, on the same request queue.

The bench may not reach inside ``dut``, so the banks' lookup valids are not watched.
A lookup's bank is read instead from ``ERR_CAPTURE`` bits 9:8, which revision B defines as ``line[1:0] ^ line[11:10]``.

Two changes to the base's bench follow the revision, in the copy only:

- A line picked for bank ``b`` gets ``line[1:0] = b ^ line[11:10]``, so that it lands in bank ``b`` under the revision's bank index, where the tests plant upsets, fill sets and build streams.
- The ring reset run keeps bit 7 set in the values it writes to ``SCRATCH``, so that misroutes leave them alone, and also accepts a logged misroute of one of its foreign lines, which displaces a write in the same cycle.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - ``bank_index``
     - the bank of every pairing of ``line[1:0]`` and ``line[11:10]``, captured after a tag parity flip; 32 lines of a 1,024-line stride in each of four sets, which fill eight ways of each bank with no back-invalidation; a shared read of each, whose snoop must carry the line as requested; the next line of the stride in each bank, whose back-invalidation must name the first line in full; the stride's rate for its allocations, its snooping hits and a stream of 400 reads
   * - ``misroute_log``
     - every row of the ``SCRATCH`` table: no log for a flit without a credit, ``UNMAPPED``, ``NOT_LIVE``, ``BAD_OPCODE`` to a foreign bucket or any bank status; the first misroute, seen by a read sent as soon as its response has left and kept over later misroutes and reads; writes of 0, of a value with bit 7 set and of one with bit 7 clear; a misroute in the cycle of a write; reads raced by a misroute; a disable, a new ``SLICE`` and a cleared bucket entry; a ring reset, a write during the walk and mesh resets at ten delays after a misroute

The snoop and back-invalidation lines are stated by the cases, which the model must agree with, and the scoreboard compares the flits with the model.

The write's own cycle cannot be seen at the ports, so the test sweeps the misroute over every ``clk`` cycle of a write that sets bit 7.
Such a write keeps out every misroute but one in its own cycle, so exactly one delay must log it.
At that delay a write of 0 over a set flag, a write of 0 over a clear flag and a write with bit 7 clear must each leave the misroute logged and return their data with status 1.
One cycle earlier a write of 0 must clear a flag that the misroute found set, and one cycle later the misroute must be logged after the write.
Delays are counted from the ring edge that samples the access, which keeps the write's cycle at one delay whatever the phase of the two clocks.

Results
~~~~~~~

Every run passes on revision B in the sign-off bench check of ``signoff/sf_slice_respin.toml``, which ``make respin-bench`` runs.
The twelve runs took 27.0 and 31.0 s together in two such runs, against the limit of 40 s, and 19.8 s before the revision's tests were added.
With the credit loop they took 35.4 and 29.9 s in two such checks at commit 2bb345d, with layout runs loading the machine.
The two tests add about 125 us of simulated time to the 950 us of the base's runs.
In ``make respin-function`` the runs cover 739 of 739 lines and 278 of 279 branches (the ``scan_mode`` bypass again) and catch 30 of 30 mutants and 20 of 20 in control logic, as they did before the tests were added.
At remap's own level the same twelve runs, without the revision's two tests, cover 88 of 88 lines and 40 of 40 branches and catch 30 of 30 and 20 of 20 mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
   * - ``lookups_per_kcycle`` (workload)
     - 1000
   * - ``bank_lookups_per_kcycle`` (one bank)
     - 500
   * - streams, banks 0 and 2, banks 0 and 1, bank 0 after a gap, banks in turn
     - 1000, 1000, 505, 1000
   * - credit loop (one_bank run)
     - 500 flits in 500 cycles
   * - 1,024-line stride: allocations, snooping hits, stream of reads
     - 1000, 1000, 1000
   * - misroute in the write's cycle
     - delay 10 of 107, at that delay only

On the base RTL (the copy built without the two RTL patches) both tests fail with the revision's model and bench.
``bank_index`` captures the base's bank for the 12 pairings with ``line[11:10]`` not 0, and the stride overflows one set, so its allocations send back-invalidations.
The stride runs there at 570 lookups per kcycle for its allocations and hits and 505 for the stream.
``misroute_log`` reads 0 after the first misroute and logs no misroute in a write's cycle.
The remaining runs fail there too, because the model places lines by the revision's bank index.

Each copy below is the revision with one deliberate bug from ``tests/cases``, applied after the patches in ``eco/``.
They are the faults of the revision's sign-off configuration, which ``make respin-faults`` runs.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Failing runs and checks
   * - ``respin_snoop_line_base``: snoop line not corrected for the bank index
     - all twelve; in ``bank_index`` 96 hit snoops and 12 back-invalidations carry the wrong ``line[1:0]`` (those with ``line[11:10]`` not 0)
   * - ``respin_log_write_wins``: a write in a misroute's cycle is taken
     - ``misroute_log`` alone (no delay of the sweep logs the misroute)
   * - ``respin_log_every_misroute``: the flag does not hold off logging
     - ``misroute_log`` (second misroute, misroute after a write with bit 7 set, 97 delays of the sweep), ``mesh_reset``, ``ring_reset``
   * - ``respin_log_any_status``: every remap response is logged
     - ``misroute_log`` (``UNMAPPED``, ``NOT_LIVE`` and ``BAD_OPCODE`` logged), ``ring_reset``
   * - ``respin_log_no_reset``: a mesh reset keeps ``SCRATCH``
     - ``misroute_log`` (reset value, every mesh-reset case), ``mesh_reset``
   * - ``respin_log_no_clear``: a write is refused while the flag is set
     - ``misroute_log`` (the write of 0 and every write after it, 97 delays of the sweep), ``boot``

The snoop-line copy already fails in the streams part of its run, and the counts above come from a run of ``bank_index`` alone on it.
A few checks were not seen failing.
No copy logs a flit dropped for want of a credit, which remap never sees, and none answers a write during the walk.
The three writes at the misroute's delay and the check that the delay has not moved are made only when the sweep finds exactly one delay, which no broken copy did.
The raced reads are judged only by the order of their results over the delays and by the next read.
The interface places a read's data before the edge that ends its access cycle, but it does not tie that cycle to the write's, so a read that returned the value after the edge would still pass.
We measured the reads' turn at delay 10, the same delay as the write's cycle.
