Protocol models
===============

Coherence depends on the slice, the mesh, the cores and memory together, and each bank reads a set's state and writes it back five cycles later.
We check both with two Murphi models, run by rumur:

- ``model/murphi/sf_messages.m`` holds the messages between cores, the slice, the mesh and memory, with the slice as one atomic filter.
- ``model/murphi/sf_pipeline.m`` holds the scheduler and one bank, cycle by cycle, against a serial reference of the same lookups.

``make model`` generates each checker, compiles it with ``cc -O2 -mcx16`` and runs it with four threads and a budget of 300 s.
It fails on any error, on a time-out and on a missing tool.
``make model-variants`` runs eight copies of the models with switches changed.
Each must fail with a given error, and the target fails if one of them passes or fails otherwise.
The variants run on one thread, so that the search is breadth-first and each trace is a shortest counterexample.
Builds and logs go to ``build/model/``.

Message model
-------------

Three cores share two lines (X and V) that map to the one way of a one-way set, so every allocation of one line evicts the other.
The slice takes one request at a time from any core and applies the opcode table of the interface specification (Lookup) in one step.
Its response queue and snoop queue are kept as one list in entry order, and the two output links take from it under the ordering rules below.
The mesh keeps, for each core, one channel in the order in which flits left the slice, and the request channel is unordered.
Memory holds a value per line, and a core's write-back is applied when the core answers a snoop or sends a dirty eviction.

Each core keeps per line one of the states INVALID, SHARED, UNIQUE and MODIFIED.
It sends READ_SHARED or READ_UNIQUE from INVALID, UPGRADE or EVICT_CLEAN from SHARED, EVICT_CLEAN from UNIQUE and EVICT_DIRTY from MODIFIED.
It stores a new value once per ownership (UNIQUE to MODIFIED).
A read completes with the slice's response followed by memory's grant, which brings the data (an upgrade that kept its copy gets a grant without data).
A READ_SHARED answered with MISS is granted UNIQUE, because the slice records the requester as exclusive.
A core takes flits from its channel in order, so a snoop that it holds behind its own grant also holds the flits behind it.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Kind
     - Meaning
   * - single writer
     - invariant
     - A core with a UNIQUE or MODIFIED copy is the only core with a copy.
   * - filter covers caches
     - invariant
     - Every core that holds a line, or whose read of it has been looked up, is in the line's presence vector, unless an INVALIDATE or BACK_INVALIDATE of that line for that core is still queued or in flight.
   * - data value
     - invariant
     - Every copy holds the last written value.
   * - memory value
     - invariant
     - Memory holds the last written value while no core holds the line modified.
   * - drains
     - liveness
     - From every state, a state with no request, flit or grant outstanding can be reached.
   * - stuck
     - deadlock
     - Every state has a successor.
   * - unexpected flit
     - error
     - A snoop for a line that the core neither holds nor has a request for, a SHARED snoop for a shared copy, a response without a request, or a status that does not fit the opcode.

Five covers must be hit, or the run fails: the requester holds the victim (the case of design review finding R1), an eviction crosses a back-invalidation, an upgrade loses its copy to an earlier snoop, a core holds a snoop behind its own grant, and a miss is looked up while a modified copy of the line is being snooped.

Left out:

- Each core keeps one request in flight and the cores together keep two. With three in flight the model passes but runs past the budget (see Results).
- Credits and flow control. Queues are sized so that they never fill, and a queue that would overflow stops the run with an error.
- Remap's own responses (MISROUTE, UNMAPPED, NOT_LIVE, BAD_OPCODE), which change no entry and send no snoop.
- Tag parity and presence ECC errors, and resets.

Pipeline model
--------------

The scheduler issues a lookup to the bank in any cycle except the one after an issue, since the other banks take the remaining slots.
Each lookup names one of four lines, one of two cores and READ_SHARED or EVICT.
The bank has one set of three ways.
Ways 0 and 1 share tag word 0 and presence word 0, and way 2 sits in tag word 1 and presence word 1, so ways 0 and 2 are in different words of both SRAMs.
The tree has three bits over four leaves, with way 3 missing.

.. list-table:: Bank stages, in cycles after issue
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - SRAM read, and the forwarding source chosen for each word
   * - 2
     - compare and victim choice, forwarded tag words and any forwarded presence word already registered
   * - 3
     - result, presence word forwarded if still outstanding, new tag word registered, replacement flops written
   * - 4
     - new presence word registered
   * - 6
     - write of the tag word and presence word that hold the selected way
   * - 7
     - write held one cycle in the write register because a read took stage 6's cycle

Forwarding is chosen separately for each SRAM word.
At its read, a lookup takes each word from the newest older lookup that writes that word and has not yet written, and from the SRAM when there is none.
A write held in the write register in that cycle counts as not yet written.
Every lookup writes back both words of its selected way (the hit way or the victim way), even when nothing in them changes, so every older lookup is a source for its words.

A serial reference is updated when each lookup is issued.
The expected hit, way, presence before the update and the two new words go with the lookup and are compared at stages 2, 3 and 4.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Check
     - Kind
     - Meaning
   * - serial order
     - assertions
     - Hit and way, presence of the selected way, the new tag word and the new presence word equal the serial reference.
   * - no write lost
     - invariant
     - A word that no lookup in flight will write equals the reference.
   * - replacement flops
     - invariant
     - The replacement flops equal the reference once every older read has passed stage 3.
   * - SRAM port
     - error
     - A read meets a write or a held write, or two writes fall in one cycle.
   * - forwarding source
     - error
     - A forwarded word is needed before its source has registered it, or after the source has left.

Four covers must be hit: the write register is used, a presence word is forwarded at stage 3, three lookups are in flight to the set, and a victim is chosen while the tree points at the missing way.

Left out:

- Eight ways and the real word widths (four ways a tag word, two a presence word). With the words made equal in size, the model cannot tell per-word forwarding from forwarding chosen once per tag word for both SRAMs.
- A second set. Every lookup goes to the one set.
- READ_UNIQUE and UPGRADE, whose update (P = r) writes the same words as READ_SHARED. With READ_UNIQUE the model passes but runs past the budget (see Results).
- Tag parity and presence ECC errors, error injection and the initialization walk. The model starts from zero words.

Results
-------

The figures below come from ``make model`` and ``make model-variants`` on this checkout, rumur v2025.02.02, four threads for the models and one for the variants.
The time is the checker's own figure, and it moves with the load on the machine (other runs of the same models took between 36 s and 47 s, and between 76 s and 97 s).
The whole ``make model`` took 2 min 25 s, generation and compilation included, and ``make model-variants`` took 1 min 9 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - sf_messages
     - 394,621
     - 1,378,352
     - 40 s
     - no error, five covers hit
   * - sf_pipeline
     - 2,610,623
     - 16,195,791
     - 85 s
     - no error, four covers hit

We also ran each model once in a larger form, with the same generation and compile commands as ``make model`` and a longer time-out.
Both passed, and both took longer than the budget, so ``make model`` keeps the smaller forms.

.. list-table:: Larger forms, run once
   :header-rows: 1

   * - Model
     - Change
     - States
     - Time
     - Result
   * - sf_messages
     - ``REQUEST_LIMIT`` 3
     - 5,703,493
     - 620 s
     - no error, five covers hit
   * - sf_pipeline
     - READ_UNIQUE added to the opcodes
     - 7,208,929
     - 316 s
     - no error, four covers hit

Most of the message model's time goes to the liveness check, which rumur runs on one thread after the search.

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - Switch
     - First error
     - States
     - Trace steps
   * - requester-left-out
     - ``REQUESTER_IN_BACK_INVALIDATE`` false
     - filter covers caches
     - 170
     - 7
   * - snoop-overtakes
     - ``SNOOP_WAITS_FOR_RESPONSES`` false, ``CHECK_COVERING`` false
     - single writer
     - 3,339
     - 12
   * - response-overtakes
     - ``RESPONSE_WAITS_FOR_SNOOPS`` false
     - snoop for a line not held
     - 4,812
     - 14
   * - mesh-reorders
     - ``MESH_KEEPS_LINK_ORDER`` false
     - filter covers caches
     - 199
     - 8
   * - early-grant
     - ``GRANT_AFTER_EARLIER_SNOOPS`` false
     - single writer
     - 864
     - 10
   * - late-grant
     - ``GRANT_AFTER_LATER_SNOOPS`` true
     - deadlock
     - 786
     - 9
   * - newest-forward
     - ``FORWARD_PER_WORD`` false
     - hit or victim differs from the serial order
     - 9,712
     - 9
   * - no-write-register
     - ``WRITE_REGISTER`` false
     - read meets a write
     - 822
     - 7

With ``SNOOP_WAITS_FOR_RESPONSES`` false and the covering check left on, the first error is the covering invariant, at the moment the core answers the early snoop.
We turn that check off in this variant so that the run goes on to the two owners of the review case.
The checks that no variant trips were each seen to fail once on a broken copy of the model, run by hand outside ``make``.

.. list-table:: Checks seen failing on broken copies
   :header-rows: 1

   * - Check
     - Broken copy
   * - data value
     - A store does not record the last written value.
   * - memory value
     - A dirty eviction skips its write-back.
   * - drains
     - A core never completes an eviction, while an unrelated rule keeps firing so that no state is stuck.
   * - no write lost
     - A write drops the presence word.
   * - replacement flops
     - The result stage leaves the flops alone.
   * - presence word source not ready
     - Writes move to stage 4.
   * - tag word source not ready
     - A new tag word counts as ready one stage late.
   * - read meets a held write, two writes in one cycle
     - The write register holds a write for two cycles.

Decisions
---------

The models rest on the following rules.
The slice rules belong in the interface specification (Ordering), and the rules for the mesh, the cores and memory belong in the integration notes.

Slice:

- A back-invalidation goes to every holder of the victim, the requester included (design review R1).
- A snoop never leaves before a response that entered the response queue ahead of it. A lookup's own response enters ahead of its snoop.
- A response never leaves before an older snoop of the same line, where the line of a back-invalidation is the victim line. This rule is new. Keeping both links in lookup order also meets it.

Mesh:

- For each core, the mesh delivers the slice's snoops and responses in the order in which they left the slice, across both links.

Cores:

- A core answers every snoop. It writes modified data back to memory first, keeps a shared copy for SHARED and drops its copy for INVALIDATE and BACK_INVALIDATE.
- A core that holds no copy answers "nothing held". This happens only while one of its own requests for the line is still waiting for its response, for example when its eviction crosses a back-invalidation. Any other snoop for a line that it does not hold is a protocol error.
- Once the response to its own read of a line has arrived, a core holds snoops of that line until memory's grant arrives.
- A dirty eviction's write-back is accepted by memory before EVICT_DIRTY leaves the core. A core sends a new request for a line only after the response to its last one.
- A core whose upgrade lost its copy to an earlier snoop takes the data with its grant.

Memory:

- Memory grants a read or upgrade of a line only after every snoop of that line that the slice sent up to and including the request's own has been answered, with any write-back applied. This covers a back-invalidation followed by a later request for the victim line, which misses in the slice and reads memory.
- Memory must not also wait for snoops that the slice sent after the request, because the requester holds those until its grant.

Pipeline:

- Forwarding is chosen separately for each SRAM word, as described above, and not once from the newest older lookup. The architecture plan (Pipeline) must say so.
- A forwarded presence word is taken at stage 2 when its source has registered it, and at stage 3 when the two lookups were issued two cycles apart.
- The replacement flops are written at the result edge, which is before any younger lookup's victim choice.
- Every lookup writes back the two words of its selected way, an eviction that misses included, so every older lookup is a forwarding source. An RTL that skips such writes must also leave those lookups out of the forwarding choice.
- With fewer than eight ways, a tree node that points at a side with no present way takes the other side. The interface specification (Lookup) states only that missing ways are never chosen.

Counterexamples as tests
------------------------

Each failing variant gives one directed test for the top-level testbench.
Lines X, Y and Z map to one set of one bank, and cores 1, 2 and 3 are live.
"Filled" means that WAYS - 1 further lines of that set (seven with eight ways) were read by core 2 after core 1's read of X into the empty set, so that the set is full and the tree points at X's way 0.

Requester left out (requester-left-out):
The model finds core 1 holding X alone and reading another line of the same set.
The back-invalidation of X then has no target and X is no longer tracked.

1. Core 1 READ_SHARED X (MISS), set filled.
2. Core 1 READ_SHARED Y.
3. Expected: MISS for core 1, and a BACK_INVALIDATE of X whose target holds core 1 and whose transaction ID and core are those of the request for Y.

Snoop ahead of an older response (snoop-overtakes, the review case):
Core 1's READ_SHARED of X misses and is granted UNIQUE, but its response is still queued when core 2's READ_SHARED of X sends a SHARED snoop.
Core 1 answers that it holds nothing, and both cores end up with copies, core 1 UNIQUE.
With READ_UNIQUE for core 2 both end up owners.

1. Withhold response credits. Core 1 READ_SHARED X, then core 2 READ_UNIQUE X.
2. Grant snoop credits, then response credits.
3. Expected: no snoop leaves before core 1's MISS response. Then an INVALIDATE of X for core 1 and HIT_SNOOPED for core 2.

Response ahead of an older snoop (response-overtakes):
A back-invalidation of X for core 1 is still queued when core 1 evicts X and its EVICT_MISS response leaves.
The snoop then arrives for a line that core 1 no longer holds and no longer requests.
Had core 1 read X again, it could not tell the stale snoop from a new one.

1. Core 1 READ_SHARED X, set filled. Withhold snoop credits.
2. Core 2 READ_SHARED Y, whose victim is X.
3. Core 1 EVICT_CLEAN X.
4. Grant snoop credits.
5. Expected: the BACK_INVALIDATE of X leaves before the EVICT_MISS response to core 1.

Mesh reorders the links (mesh-reorders):
Core 1 reads X, and core 2's read of Y back-invalidates X.
The slice sends core 1's response first, but the mesh delivers the back-invalidation first, so core 1 answers "nothing held" and then installs X untracked.
This is a rule for the mesh and has no slice test.

Grant too early (early-grant):
Core 2's READ_SHARED of X is granted before core 1, still waiting for the response to its own READ_SHARED of X, has answered the SHARED snoop, so core 2 gets a copy while core 1 is about to hold X UNIQUE.
This is a rule for memory and has no slice test.

Grant too late (late-grant):
Core 1 has the response to its READ_SHARED of X and holds the SHARED snoop from core 2's later read until its grant, while memory holds core 1's grant until that snoop is answered.
This is a rule for memory and has no slice test.

Newest-only forwarding (newest-forward):
In the model, lines fill ways 0, 1 and 2 on one set at one issue every two cycles, and a fourth lookup reads the line in way 1.
The newest older lookup wrote way 2 in word 1, so the lookup takes word 0 from the SRAM, before the write of way 1, and misses.
In the real set, ways 0 and 2 share tag word 0 but not presence word 0, so the test looks at the presence.

1. After reset, core 1 READ_SHARED X, Z and Y in turn, which allocate ways 0, 1 and 2. Let them complete.
2. Send back to back, so that the bank issues them two cycles apart: core 2 READ_SHARED X, core 2 READ_SHARED Y, core 3 READ_UNIQUE X.
3. Expected: HIT_SNOOPED with a SHARED snoop to core 1 for each of the first two, and HIT_SNOOPED with an INVALIDATE of X to cores 1 and 2 for the third.

No write register (no-write-register):
A lookup issued five cycles after another to the same bank reads in the cycle of the first one's write.

1. Core 1 READ_SHARED X (MISS).
2. Five cycles later, with no other traffic, core 2 READ_SHARED X, so that the bank issues the two lookups five cycles apart.
3. Expected: HIT_SNOOPED with a SHARED snoop of X to core 1.
