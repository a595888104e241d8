Snoop-filter slice interface
============================

The slice tracks which cores hold each line in their private caches, for the lines whose address hashes to a bucket owned by this slice.
A request arrives from the mesh stop on a credit link, is looked up, and is answered by one response and, where cores must be snooped, one snoop.
This note gives what is seen at the ports and registers of ``sf_slice``, and the partition ports that the top connects.
All field positions are also in ``rtl/sf_pkg.sv``, and the testbench keeps its own copy in ``model/sf_interface_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Mesh clock, 1.111 ns (900 MHz). Every port except the ring and scan ports is synchronous to it.
   * - ``rst_n``
     - in
     - Mesh reset, active low, asynchronous. Shared with the mesh stop.
   * - ``ring_clk``
     - in
     - Register-ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous.
   * - ``scan_en``
     - in
     - Scan shift enable. Opens every clock gate. Held at 0 in functional mode.
   * - ``scan_mode``
     - in
     - Test mode. Bypasses the reset synchronisers. Held at 0 in functional mode.
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in, out
     - Scan chains (see Scan chains below).

Each reset is captured by two flip-flops with an asynchronous clear and then passed through two plain flip-flops on its own clock, so that both its assertion and its release reach every register on one clock edge.
Every register behind it uses a synchronous reset.
These registers take the assertion on the third clock edge after the input falls, and run again from the fifth edge after it rises, or the sixth when the release is captured one edge late.
The reset must be held low for at least four cycles of its clock.

Request link
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``req_valid``
     - in
     - A request flit is presented in this cycle.
   * - ``req_flit[95:0]``
     - in
     - The request flit.
   * - ``req_credit``
     - out
     - One request credit is granted in each cycle in which this is high.

The mesh stop holds the request credits and sends a flit only while it holds one.
The slice starts with no credits granted after a mesh reset.
Once ``CTRL.enable`` is set and every bank has ended its initialisation walk, the slice grants eight credits, one a cycle.
After that, one credit is returned for each request that leaves the 8-entry request queue.
While ``CTRL.enable`` is clear, freed credits are held back and granted once it is set again.
A flit sent without a credit is a protocol error, and the slice drops it.

.. list-table:: Request flit
   :header-rows: 1

   * - Bits
     - Field
   * - 38:0
     - line address (physical address bits 44:6)
   * - 44:39
     - requesting core, physical number 0 to 63
   * - 48:45
     - opcode
   * - 60:49
     - transaction ID
   * - 65:61
     - requester's mesh stop
   * - 95:66
     - reserved, ignored

The line address splits as bank index [1:0], set index [9:2] and tag [38:10].
Revision B takes its bank index from ``line[1:0] ^ line[11:10]`` instead (see Revision B below).

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Name
   * - 1
     - ``READ_SHARED``
   * - 2
     - ``READ_UNIQUE``
   * - 3
     - ``UPGRADE``
   * - 4
     - ``EVICT_CLEAN``
   * - 5
     - ``EVICT_DIRTY``

Every other code is answered with ``BAD_OPCODE`` and changes nothing.

Snoop and response links
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``snp_valid``
     - out
     - A snoop flit is sent in this cycle.
   * - ``snp_flit[127:0]``
     - out
     - The snoop flit.
   * - ``snp_credit``
     - in
     - The mesh stop grants one snoop credit.
   * - ``rsp_valid``
     - out
     - A response flit is sent in this cycle.
   * - ``rsp_flit[63:0]``
     - out
     - The response flit.
   * - ``rsp_credit``
     - in
     - The mesh stop grants one response credit.

The slice sends a flit only while it holds a credit of that link.
Its credit counters are reset to zero by a mesh reset, and each can hold at most 15 credits.
The mesh stop must grant no snoop or response credit until four cycles after its own reset release, because the two sides release ``rst_n`` through separate synchronisers and can leave reset a cycle apart.
Both output ports are driven from registers.

.. list-table:: Snoop flit
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - target vector, one bit per physical core
   * - 102:64
     - line address
   * - 104:103
     - snoop type: 1 ``SHARED``, 2 ``INVALIDATE``, 3 ``BACK_INVALIDATE``
   * - 116:105
     - transaction ID of the request that caused it
   * - 122:117
     - requesting core
   * - 127:123
     - requester's mesh stop

.. list-table:: Response flit
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - transaction ID
   * - 17:12
     - requesting core
   * - 22:18
     - requester's mesh stop
   * - 26:23
     - status
   * - 31:27
     - owning slice (``MISROUTE`` only, else 0)
   * - 34:32
     - owner's local slot (``MISROUTE`` only, else 0)
   * - 41:35
     - bucket number (``MISROUTE`` and ``UNMAPPED``, else 0)
   * - 63:42
     - reserved, 0

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``MISS``
     - The line was not tracked. An entry was allocated for the requester.
   * - 1
     - ``HIT``
     - The line was tracked, and no core had to be snooped.
   * - 2
     - ``HIT_SNOOPED``
     - The line was tracked, and a snoop was sent for this request.
   * - 3
     - ``EVICTED``
     - An eviction removed the requester from a tracked line.
   * - 4
     - ``EVICT_MISS``
     - An eviction found no entry. Nothing changed.
   * - 8
     - ``MISROUTE``
     - The bucket is owned by another slice, given in the owner fields.
   * - 9
     - ``UNMAPPED``
     - The bucket's table entry is not valid.
   * - 10
     - ``NOT_LIVE``
     - The requesting core is not live in the core map.
   * - 11
     - ``BAD_OPCODE``
     - The opcode is not one of the five above.

Lookup
------

The remap partition hashes the line address into a 7-bit bucket by XOR-folding it in 7-bit slices::

  bucket = line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ line[34:28] ^ {3'b0, line[38:35]}

The request is then checked in this order, and the first failing check gives the response: ``BAD_OPCODE``, ``UNMAPPED`` (bucket entry not valid), ``MISROUTE`` (entry's owner differs from ``SLICE``), ``NOT_LIVE`` (requester's core-map entry not live).
These responses change no entry and send no snoop.
A request that passes is looked up in bank ``line[1:0]``, set ``line[9:2]`` (bank ``line[1:0] ^ line[11:10]`` in revision B).

Each set has eight ways.
An entry holds a 29-bit tag, a valid bit, an exclusive bit (E), and a 56-bit presence vector (P) indexed by live core.
The requester's live index comes from the core map, and ``r`` below is the one-hot vector of it.
A way hits when it is valid, its tag matches and its tag parity is good.

.. list-table:: Opcode effects
   :header-rows: 1

   * - Opcode
     - Case
     - Entry afterwards
     - Snoop
     - Status
   * - ``READ_SHARED``
     - hit
     - P = P | r, E = (new P == r)
     - ``SHARED`` to P & ~r, only if E was set and P & ~r is not zero
     - ``HIT_SNOOPED`` or ``HIT``
   * - ``READ_UNIQUE``, ``UPGRADE``
     - hit
     - P = r, E = 1
     - ``INVALIDATE`` to P & ~r, if not zero
     - ``HIT_SNOOPED`` or ``HIT``
   * - ``EVICT_CLEAN``, ``EVICT_DIRTY``
     - hit
     - P = P & ~r, valid = (P != 0), E unchanged
     - none
     - ``EVICTED``
   * - ``READ_SHARED``, ``READ_UNIQUE``, ``UPGRADE``
     - miss
     - victim way gets the tag, valid = 1, E = 1, P = r
     - ``BACK_INVALIDATE`` of the victim line to every victim holder, the requester included, if the victim was valid with P not zero and good parity
     - ``MISS``
   * - ``EVICT_CLEAN``, ``EVICT_DIRTY``
     - miss
     - no change
     - none
     - ``EVICT_MISS``

A snoop's target vector sets bit ``c`` for each live physical core ``c`` whose live index is set in the snoop's presence vector.
The requester is removed from the target of a hit's snoop only.
A back-invalidation carries the victim's line address (victim tag, set and bank) and the transaction ID, core and stop of the request that caused it.
Note that a snoop is sent whenever the bank finds a holder other than the requester, so after a double-bit error in a part with a single live core its target can be all zero.

Victim choice, in this order: the lowest way with bad tag parity, the lowest invalid way, then the way that the tree pseudo-LRU bits point to.
The seven bits of a set form a tree: bit 0 is the root, bits 1 and 2 its left and right children, and bits 3 to 6 choose between ways (0,1), (2,3), (4,5) and (6,7).
A bit of 0 points left, and 1 right.
Every hit of a read or upgrade, and every allocation, sets the bits on the way's path to point away from it.
Evictions leave the bits alone.
With fewer than eight ways, the missing ways are never chosen, and a subtree that holds no way is skipped.

Ordering
--------

Requests to one bank are looked up in the order in which they were accepted at the port, and each sees the entries as every earlier one left them.
Requests to different banks may complete in any order.
Banks with waiting lookups are served round-robin.
A lookup's response and its snoop enter the response queue and the snoop queue together, and the response counts as ahead of its own snoop.
The two links then keep these rules:

- A snoop never leaves before any response that entered the response queue ahead of it. It may leave in the same cycle as the last of them, which is its own lookup's response.
- A response never leaves before, or in the same cycle as, any snoop that entered the snoop queue ahead of it. It does not wait for its own snoop.

Both links therefore carry the results in the order in which the lookups completed, except that a lookup's response and its own snoop can leave in the same cycle.
For two requests to one line, the response to the first leaves before the snoop caused by the second, and the snoop caused by the first leaves before the response to the second.
The line of a back-invalidation is the victim line, so a later request for the victim line is answered only after the back-invalidation has left.
The rules cost no throughput. A stream in which every lookup snoops still runs at one lookup a cycle, with one response and one snoop leaving in each cycle.

Responses with status 8 to 11 follow the same rules.
They enter the response queue one cycle after the request leaves the request queue, so they can overtake the responses and snoops of earlier lookups that are still in the banks.
When such a response enters in the same cycle as a bank result, the bank result and its snoop count as ahead of it.

The slice sustains one request a cycle when consecutive requests go to different banks, and one every two cycles to one bank.
A lookup takes at most 10 cycles from the request port register to the snoop-target register, without contention.
At the ports, without contention, a bank lookup's response and its snoop leave 10 cycles after the cycle in which the request flit is presented, and a response with status 8 to 11 leaves 4 cycles after it.

Errors
------

Tag entries carry even parity over their 32 bits.
Presence entries carry a SEC-DED code (seven check bits over 56).
The code is checked on the selected way only, which is the hit way or, for an allocating miss, the victim way.

- A single-bit presence error is corrected and the lookup proceeds. ``ERR_STATUS.corrected`` is set.
- A double-bit presence error makes the presence vector all ones, so that every live core is snooped. ``ERR_STATUS.uncorrectable`` is set and the bank and set are captured.
- A tag parity error in any way of the set read makes that way miss and be chosen as victim. The victim gets no back-invalidation, since its line can no longer be named. ``ERR_STATUS.parity`` is set by every lookup that reads a set holding such a way, whether or not it chooses the way, and the bank and set are captured.
- An allocating miss whose victim is an invalid way still checks the victim's presence word. A double-bit error there sets ``ERR_STATUS.uncorrectable``, and no back-invalidation is sent because the way was not valid.

The error-injection register flips bits in the next lookup issued to a bank. The flip is applied to the words that the lookup writes for its way, and is stored as if it were the written data. A lookup that writes nothing (an eviction miss) still takes the injection, which is then lost.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in_valid``
     - in
     - A packet arrives, synchronous to ``ring_clk``.
   * - ``ring_in_packet[55:0]``
     - in
     - The packet.
   * - ``ring_out_valid``
     - out
     - A packet leaves, from a register.
   * - ``ring_out_packet[55:0]``
     - out
     - The packet.

.. list-table:: Ring packet
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - data
   * - 43:32
     - register address
   * - 45:44
     - command: 1 read, 2 write
   * - 47:46
     - status: 0 request, 1 done, 2 error
   * - 53:48
     - hop count
   * - 55:54
     - reserved, 0

The ring is a daisy chain with one access outstanding.
The node registers every packet at its input and sends from an output register, so a packet that passes through leaves two ``ring_clk`` cycles after it arrives.
A packet whose status is not 0 is a response and is forwarded unchanged.
For a request, the node decrements the hop count. If the result is not zero, the packet is forwarded with the new count.
If it is zero, the node performs the access in the mesh domain and then forwards the packet with status 1 or 2, hop count 0, and for a read the register's value in the data field.
The count wraps, so a request that arrives with hop count 0 is forwarded with 63.
The access takes at most 12 ``ring_clk`` cycles at the stated clocks, counted from the cycle in which the request is on ``ring_in_packet`` to the cycle in which its answer is on ``ring_out_packet``, unless a mesh reset overlaps it.
An access that a mesh reset overlaps is answered at the latest 12 ``ring_clk`` cycles after ``rst_n`` is released.
The ring master must send nothing until six ``ring_clk`` cycles after ``ring_rst_n`` is released, and no packet while an access is outstanding.
Six cycles cover a release that the node captures one edge late (section Clocks and resets) and one cycle for the master's own count of the release.
A packet that reaches the node while it is still in reset is dropped, and the ring has no ready, credit or time-out.

The mesh domain decides whether an access is performed.
From a mesh reset until the banks' initialisation walk has ended, every access is answered with status 2 and changes nothing, including an access that was raised before the reset.
Unmapped addresses also give status 2, and so does a command other than read or write. Reads of reserved bits return 0, and a read that ends with status 2 returns data 0. A write, or a command other than read or write, returns its data as sent, whatever its status. Writes to read-only registers end with status 1 and change nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - 31:0 = 0x5F51_0100 + number of ways
     - RO
     -
   * - 0x001
     - ``CTRL``
     - 0 enable, 1 initialisation walk ended (RO)
     - RW
     - 0
   * - 0x002
     - ``SLICE``
     - 4:0 this slice's number
     - RW
     - 0
   * - 0x003
     - ``ERR_STATUS``
     - 0 corrected, 1 uncorrectable, 2 parity, sticky
     - W1C
     - 0
   * - 0x004
     - ``ERR_CAPTURE``
     - 31 valid, 9:8 bank, 7:0 set of the first uncorrectable or parity error; any write clears it
     - RO, write clears
     - 0
   * - 0x005
     - ``SCRATCH``
     - 7:0, no function (misroute log in revision B)
     - RW
     - 0
   * - 0x006
     - ``ERR_INJECT``
     - 1:0 mode: 1 flip presence bit 0, 2 flip presence bits 0 and 1, 3 flip tag parity. Clears when the flip is taken by a lookup
     - RW
     - 0
   * - 0x100 + b
     - ``BUCKET[b]``, b = 0 to 127
     - 8 valid, 7:3 owner slice, 2:0 local slot
     - RW
     - 0
   * - 0x200 + c
     - ``CORE_MAP[c]``, c = 0 to 63
     - 6 live, 5:0 live index
     - RW
     - 0

Boot software writes ``SLICE``, the bucket table and the core map from the fuse map, and then sets ``CTRL.enable``.
The bucket table and core map are meant to be static while requests flow. A write to them while lookups are in flight takes effect for every request accepted after the write's answer has left the slice, and the order against requests accepted before then is free.
Live indexes must be distinct and below 56 for live cores.

Resets
------

A mesh reset alone clears every register in the mesh domain, empties every queue, zeroes every credit count and restarts the banks' initialisation walk, which writes zero entries to all 256 sets and takes 256 cycles.
Requests, snoops and responses in flight are lost, and the mesh stop, which shares ``rst_n``, loses its side of them too.
The ring node keeps running. An access that it has in flight is answered with status 2 unless it had completed before the reset.

A ring reset alone resets only the ring node. Lookups continue. An access in flight is abandoned: no response packet is sent for it, and no register is written by it after the reset.
The synchronisers that carry one domain's state into the other are not reset by the receiving domain's reset, so the first access after a ring reset sees the true state of the mesh domain.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - 15:0
     - banks 0 to 3, four chains each, bank ``b`` on bits ``4b+3:4b``
   * - 19:16
     - remap partition
   * - 26:20
     - top, ``clk`` domain
   * - 27
     - top, ``ring_clk`` domain

A chain never mixes the two clock domains and holds at most 1,000 flip-flops.

Partition ports
---------------

Both partitions take ``clk``, ``rst_n`` (from the top's mesh-reset synchroniser, so synchronous), ``scan_en``, ``scan_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``.
The cycle numbers below count from the cycle in which the request queue hands a request to remap (cycle 0).

.. list-table:: sf_remap
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``hand_valid``, ``hand_line[38:0]``, ``hand_core[5:0]``, ``hand_opcode[3:0]``, ``hand_txn[11:0]``, ``hand_stop[4:0]``
     - in
     - Request handed over by the request queue in cycle 0.
   * - ``lk_valid``, ``lk_bank[1:0]``, ``lk_opcode[3:0]``, ``lk_tag[28:0]``, ``lk_set[7:0]``, ``lk_live[5:0]``, ``lk_core[5:0]``, ``lk_stop[4:0]``, ``lk_txn[11:0]``
     - out
     - Lookup register, cycle 1. ``lk_valid`` is low for a request answered by remap.
   * - ``mr_valid``, ``mr_status[3:0]``, ``mr_owner[4:0]``, ``mr_slot[2:0]``, ``mr_bucket[6:0]``, ``mr_txn[11:0]``, ``mr_core[5:0]``, ``mr_stop[4:0]``
     - out
     - Remap's own response (status 8 to 11), cycle 1.
   * - ``ret_valid``, ``ret_hit``, ``ret_presence[55:0]``, ``ret_live[5:0]``
     - in
     - A snoop to expand, from the return bus. ``ret_hit`` removes the requester.
   * - ``tgt_vector[63:0]``
     - out
     - Snoop-target register, two cycles after ``ret_valid``.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - Register access from the ring node's mesh half, one cycle.
   * - ``cfg_ack``, ``cfg_hit``, ``cfg_rdata[31:0]``
     - out
     - The cycle after ``cfg_valid``. ``cfg_hit`` says that the address is remap's.

.. list-table:: sf_bank
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``lk_valid``
     - in
     - This bank's lookup valid, from the top's scheduler (sampled into the bank input register).
   * - ``lk_opcode[3:0]``, ``lk_tag[28:0]``, ``lk_set[7:0]``, ``lk_live[5:0]``, ``lk_core[5:0]``, ``lk_stop[4:0]``, ``lk_txn[11:0]``, ``lk_inject[1:0]``
     - in
     - Lookup bus, shared by the four banks.
   * - ``init_done``
     - out
     - The initialisation walk has ended.
   * - ``rs_valid``, ``rs_status[3:0]``, ``rs_snoop``, ``rs_snoop_type[1:0]``, ``rs_presence[55:0]``, ``rs_live[5:0]``, ``rs_tag[28:0]``, ``rs_set[7:0]``, ``rs_txn[11:0]``, ``rs_core[5:0]``, ``rs_stop[4:0]``, ``rs_err_corrected``, ``rs_err_uncorrectable``, ``rs_err_parity``
     - out
     - Result register, loaded on the third edge after the one that samples ``lk_valid``, so ``rs_valid`` is high four cycles after ``lk_valid``. Every field is zero while ``rs_valid`` is low, so that the top can OR the four banks.

The bank never stalls. The top issues at most one lookup a cycle over all banks, and never to one bank in two consecutive cycles.
``rs_tag`` is the request's tag for a hit's snoop and the victim's tag for a back-invalidation.
``rs_presence`` is the snoop's presence vector before the requester is removed.

Revision B
----------

Revision B is the metal-only respin of the base.
It differs from the base in two ways, the bank index and the meaning of ``SCRATCH``, and everything else in this note holds for both revisions.
Its ports, flits, partition ports, latency and ordering rules are those of the base, and ``ID`` reads the same.

Bank index
~~~~~~~~~~

The bank index is the two low line-address bits XORed with the two lowest tag bits.

.. list-table::
   :header-rows: 1

   * - Field
     - Base
     - Revision B
   * - bank
     - ``line[1:0]``
     - ``line[1:0] ^ line[11:10]``
   * - set
     - ``line[9:2]``
     - ``line[9:2]``
   * - tag
     - ``line[38:10]``
     - ``line[38:10]``

The tag still holds ``line[11:10]``, so a line has exactly one bank, set and tag, and the line is rebuilt from them as ``{tag, set, bank ^ tag[1:0]}``.
In the base, lines whose addresses differ only above bit 9 share a bank and a set.
A stride of 1,024 lines (64 KB) therefore keeps every request on one bank in the base, while in revision B four consecutive requests of that stride go to four banks.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision B
   * - remap's ``lk_bank``
     - ``hand_line[1:0]``
     - ``hand_line[1:0] ^ hand_line[11:10]``
   * - line address of a hit's snoop (snoop flit bits 102:64)
     - ``{tag, set, bank}``
     - ``{tag, set, bank ^ tag[1:0]}``, still the request's own line
   * - line address of a back-invalidation
     - ``{victim tag, set, bank}``
     - ``{victim tag, set, bank ^ victim tag[1:0]}``, still the victim's line
   * - ``ERR_CAPTURE`` bits 9:8
     - bank ``line[1:0]`` of the lookup that found the error
     - bank ``line[1:0] ^ line[11:10]`` of that lookup

The following are the same in both revisions:

- the banks, whose ports carry no bank number. Same-set forwarding compares set numbers of lookups in one bank, and replacement and the error checks are per bank.
- the scheduler, which queues a lookup on ``lk_bank``. Requests to one line still meet in one bank queue and keep their order, because the bank is a function of the line.
- the return bus, which takes the bank number from the bank whose ``rs_valid`` is high, and the error report's bank and set
- the hash, the bucket table and remap's responses, which use the whole line address
- the flit formats and the ordering rules. The issue rules (one lookup a cycle over all banks, one every two cycles to one bank) apply to the revision B bank numbers.

Misroute log
~~~~~~~~~~~~

In revision B, ``SCRATCH`` logs the first misroute since it was last cleared.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x005
     - ``SCRATCH``
     - 7 misroute flag, sticky. 6:0 bucket number of the first ``MISROUTE`` response since the register was last cleared
     - RW
     - 0

A request is logged when remap answers it with ``MISROUTE`` (status 8) while bit 7 is clear.
``SCRATCH`` then takes bit 7 set and, in bits 6:0, the request's bucket number, which is the same value as the response's bucket field (bits 41:35).
The log is written on the edge at which the response enters the response queue, that is, the edge that ends cycle 1 of the request, in which remap drives ``mr_valid`` with ``mr_status`` = 8.
Any ring read of ``SCRATCH`` sent after the ``MISROUTE`` response has left the slice therefore finds bit 7 set, unless a write has cleared it since.
Remap answers at most one request a cycle, so two misroutes never meet on one edge.

A ring write of ``SCRATCH`` in cycle ``t`` means the cycle in which remap sees ``cfg_valid`` and ``cfg_write`` high with ``cfg_addr`` = 0x005.
A misroute in cycle ``t`` means the cycle in which remap drives ``mr_valid`` with ``mr_status`` = 8.
Both take effect on the edge that ends the cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - misroute, bit 7 clear
     - bit 7 is set, and bits 6:0 take the request's bucket number
   * - misroute, bit 7 set
     - no change. The flag and the bucket of the first misroute are kept.
   * - response other than ``MISROUTE`` (``UNMAPPED``, ``NOT_LIVE``, ``BAD_OPCODE``, every bank result), or a flit dropped for want of a credit
     - no change. A request with an unknown opcode to a foreign bucket is answered with ``BAD_OPCODE`` and is not logged.
   * - ring write of 0
     - ``SCRATCH`` reads 0 afterwards. The flag is clear, and the next misroute is logged.
   * - ring write of any other value
     - ``SCRATCH`` takes bits 7:0 of the data as written, and bits 31:8 are ignored. With bit 7 set, the flag is set with the written bucket and holds off logging until a write clears it. With bit 7 clear, bits 6:0 read as written until the next misroute replaces them.
   * - misroute in the cycle of a ``SCRATCH`` write, whatever the data and the flag
     - the misroute is logged (bit 7 set, bits 6:0 its bucket) and the written data is not taken. The write still ends with status 1 and returns its data as sent.
   * - ring read
     - status 1, data ``{24'b0, flag, bucket}``. A read changes nothing. The data is the value before the edge that ends the access cycle, so a misroute logged on that edge is seen by the next read.
   * - mesh reset
     - ``SCRATCH`` is 0. A misroute whose cycle 1 falls within the reset is not logged, and one in flight is lost with its request.
   * - ring reset
     - no change. An access abandoned by the ring reset either wrote ``SCRATCH`` or did not, as for any register (section Resets).
   * - initialisation walk
     - every access is answered with status 2 and changes nothing. No request is accepted before the walk ends, so nothing is logged.
   * - ``CTRL.enable`` cleared, or ``SLICE`` or a bucket entry written
     - the log is kept. Requests already accepted are still logged, and later requests are judged against the new ``SLICE`` and table.

Software arms the log by writing 0, and reads it by testing bit 7 before using bits 6:0.
A reset leaves it armed.

Timing
~~~~~~

The bank index adds one XOR2 gate in front of each of the two ``lk_bank`` flops in remap's lookup register (edge 2, the one-cycle stage), and one in front of each of bits 1:0 of the snoop line register in the top's return stage, which feeds the snoop queue.
The base keeps 60 ps of setup slack at SS on both paths for this, which pays for the gate and a detour of up to 25 um to a spare cell.
The misroute log is fed from remap's lookup register and ends at the ``SCRATCH`` flops in the next cycle. It is off the one-cycle stage and adds one gate input to each register that it reads.
Neither change alters the port timing, the eight-edge lookup or the issue rates.
