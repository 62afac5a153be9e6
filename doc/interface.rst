Interface
=========

kamenz-sched takes CXL.mem requests from the home agent on two lanes, decodes the interleave, queues each request by root port and way, and issues one request per cycle to each of four link layers. Read data comes back from each link layer as 32-byte beats and leaves as 64-byte lines on one completion channel. You can verify the block from this document alone. Every rule that a testbench needs is given here once.

All signals of the core domain are sampled on the rising edge of ``clk``, and those of the ring on the rising edge of ``ring_clk``. A transfer on a valid/ready channel takes place at a rising edge at which both valid and ready are high. "Edge 0" below is the edge at which a transfer is taken, and later edges count from it.

Parameter
---------

=========  =======  ===============================================
Name       Value    Meaning
=========  =======  ===============================================
``WAYS``   4        Ways (devices behind one root port's switch). Legal values are 3 to 6.
=========  =======  ===============================================

Top-level ports
---------------

=======================  =====  =========  ============================================
Port                     Dir    Width      Use
=======================  =====  =========  ============================================
``clk``                  in     1          Core clock, 850 MHz
``ring_clk``             in     1          Register ring clock, 200 MHz, asynchronous to ``clk``
``rst_n``                in     1          Core reset, active low
``ring_rst_n``           in     1          Ring reset, active low
``scan_en``              in     1          Scan shift enable
``test_mode``            in     1          Test mode. Bypasses the reset synchronizers
``scan_in``              in     10         Scan chain inputs
``scan_out``             out    10         Scan chain outputs
``ha_req0_valid``        in     1          Request lane 0 valid
``ha_req0_ready``        out    1          Request lane 0 ready (from a register)
``ha_req0_data``         in     96         Request lane 0 fields
``ha_req1_valid``        in     1          Request lane 1 valid
``ha_req1_ready``        out    1          Request lane 1 ready (from a register)
``ha_req1_data``         in     96         Request lane 1 fields
``ha_cpl_valid``         out    1          Completion valid
``ha_cpl_ready``         in     1          Completion ready, with a ready latency of one cycle
``ha_cpl_data``          out    530        Completion fields
``llP_req_valid``        out    1          Request to link layer P (P = 0 to 3)
``llP_req_data``         out    57         Request fields
``llP_crd_req``          in     1          One Req credit returned by link layer P
``llP_crd_rwd``          in     1          One RwD credit returned by link layer P
``llP_rsp_valid``        in     1          Response from link layer P
``llP_rsp_data``         in     277        Response fields
``ring_in_valid``        in     1          Ring message in (west edge)
``ring_in_data``         in     46         Ring message fields
``ring_out_valid``       out    1          Ring message out (east edge)
``ring_out_data``        out    46         Ring message fields
=======================  =====  =========  ============================================

Scan chains are numbered as follows. Chain 0 holds the top level's ``clk`` flops and chain 1 its ``ring_clk`` flops. Chains 2 + 2P and 3 + 2P hold the ``clk`` and ``ring_clk`` flops of port partition P. No chain mixes clock domains. The flip-flops of ``SDFHx1`` give only an inverted output, so a chain may invert the data that it shifts.

Home-agent request lanes
------------------------

Each lane is a valid/ready channel. Lane 0 and lane 1 can both transfer at one edge, and lane 0 is then the older request. The age of a request is the edge at which it is taken, with lane 0 before lane 1 at the same edge.

==============  ============  ==================================================
Bits            Field         Meaning
==============  ============  ==================================================
``[45:0]``      ``address``   Line address, host physical address bits 51 to 6
``[55:46]``     ``tag``       Host tag
``[56]``        ``write``     1 for MemWr, 0 for MemRd
``[95:57]``     reserved      Ignored
==============  ============  ==================================================

Valid can fall, and the request can change, before a transfer. ``ha_reqN_ready`` is low while the core is in reset, until the interleave map and every partition's credit pools are loaded after a core reset, during the drain of a map commit, and while the steering FIFOs lack room. It can fall in any cycle. The home agent must keep these rules, which the block relies on:

- A tag is not sent again before the completion of its earlier request has been taken on the completion channel. It can be sent again at the edge that takes that completion.
- A write is not sent to a line while an older read of that line has not completed. If it is sent, the order of the two is free.
- A request is answered by its device within the home agent's response timer of 8 us (6,800 cycles). Ages are compared modulo 8,192 cycles, so the oldest-first rule holds for every request that the timer allows.

Completion channel
------------------

The channel has a ready latency of one cycle. ``ha_cpl_valid`` is high in a cycle only if ``ha_cpl_ready`` was high in the cycle before, and the home agent takes a completion in every cycle in which ``ha_cpl_valid`` is high. ``ha_cpl_ready`` goes to a register at the boundary, so it acts one cycle late.

================  ============  ==================================================
Bits              Field         Meaning
================  ============  ==================================================
``[511:0]``       ``data``      Line data. Beat 0 is in ``[255:0]`` and beat 1 in ``[511:256]``
``[521:512]``     ``tag``       Host tag
``[523:522]``     ``kind``      0 read data, 1 write completion, 2 decode error
``[524]``         ``poison``    Read data with either beat poisoned
``[529:525]``     reserved      Driven 0
================  ============  ==================================================

For kinds 1 and 2, ``data`` and ``poison`` are not defined. A decode error is returned for a request that hits no enabled range of the interleave map, or whose target names a way of ``WAYS`` or above. Such a request is not sent to any port.

Completions leave in any order. Every request that is taken gives exactly one completion.

Link-layer requests
-------------------

``llP_req_valid`` is high for one cycle for each request, with no ready. The link layer can hold one request per cycle for each credit it has returned.

==============  ============  ==================================================
Bits            Field         Meaning
==============  ============  ==================================================
``[39:0]``      ``address``   Line address, host physical address bits 45 to 6
``[49:40]``     ``tag``       Host tag
``[52:50]``     ``hash``      Line hash, see below
``[55:53]``     ``way``       Way (device behind the switch)
``[56]``        ``write``     1 for MemWr on RwD, 0 for MemRd on Req
==============  ============  ==================================================

Bits ``[55:40]`` form the 16-bit CXL tag, which the device returns unchanged. The line hash is ``hash[i]`` = XOR of ``address[k]`` over every ``k`` from 0 to 39 with ``k mod 3 = i``.

A read takes one Req credit and a write one RwD credit. ``llP_crd_req`` and ``llP_crd_rwd`` each return one credit in every cycle in which they are high. A credit returned at edge n can be used by a request that is issued at edge n + 1.

Link-layer responses
--------------------

==============  =============  ==================================================
Bits            Field          Meaning
==============  =============  ==================================================
``[255:0]``     ``data``       Beat data (read data only)
``[271:256]``   ``tag``        The 16-bit tag of the request
``[272]``       ``beat``       Beat index, 0 or 1 (read data only)
``[273]``       ``cmp``        1 for a write completion without data, 0 for a data beat
``[274]``       ``poison``     Beat poisoned (read data only)
``[276:275]``   ``devload``    DevLoad: 0 light, 1 optimal, 2 moderate overload, 3 severe overload
==============  =============  ==================================================

The link layer cannot be stalled. It keeps these rules:

- A port gives at most one response every two cycles, so ``llP_rsp_valid`` is never high in two consecutive cycles.
- A read returns beat 0 and then beat 1 as two consecutive responses of its port, with no other response between them.
- A write returns one completion.

Register ring
-------------

The ring is a chain of registers on ``ring_clk``. A message enters at ``ring_in`` and passes through node 0 at the top, then the nodes of ports 0, 1, 2 and 3, and leaves at ``ring_out``. Each node delays it by one ``ring_clk`` cycle, so a message leaves five cycles after it enters.

==============  ============  ==================================================
Bits            Field         Meaning
==============  ============  ==================================================
``[31:0]``      ``data``      Write data, or read data on the way out
``[39:32]``     ``address``   Register address within the node
``[42:40]``     ``node``      0 for the interleave map, 1 + P for port P
``[44:43]``     ``op``        0 read, 1 write, 2 commit, 3 reserved
``[45]``        ``done``      Set by the node that served the message
==============  ============  ==================================================

A node serves a message whose ``node`` is its own and whose ``done`` is 0, and sets ``done``. Any other message passes unchanged, and so does one with op 3.

- A read replaces ``data`` with the register's value. An unmapped address reads 0. Bits outside a register's fields read 0. A served write or commit leaves ``data`` unchanged.
- A write stores ``data`` into the node's working copy and clears the node's committed flag. A write to a read-only or unmapped address is served and changes nothing, the committed flag included.
- A commit starts the copy of the working registers into the core domain (see Commit).
- While the node's commit is busy, a write or a commit passes with ``done`` still 0 and changes nothing. Software sends it again. Busy also covers the reload after a core reset and the cycles until an acknowledge cut short by a ring reset has fallen.

Interleave map (node 0)
~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight ranges r = 0 to 7 has six registers at addresses 8r to 8r + 5.

==============  ================  ==================================================
Address         Register          Fields
==============  ================  ==================================================
8r              ``RANGE_CTRL``    ``[0]`` enable, ``[3:1]`` ways code, ``[6:4]`` granularity code
8r + 1          ``RANGE_BASE``    ``[17:0]`` host physical address bits 45 to 28 of the first byte
8r + 2          ``RANGE_LIMIT``   ``[17:0]`` host physical address bits 45 to 28 of the last byte
8r + 3          ``TARGETS_A``     Targets 0 to 5, five bits each from bit 0
8r + 4          ``TARGETS_B``     Targets 6 to 11
8r + 5          ``TARGETS_C``     Targets 12 to 15
0x40            ``STATUS``        ``[0]`` commit busy, ``[1]`` committed, ``[2]`` map loaded in the core, ``[3]`` staging overflow (read only)
==============  ================  ==================================================

A target is ``{port[1:0], way[2:0]}``. Staging overflow is a sticky bit, cleared only by a core reset, that is set if a beat ever arrives at a full staging FIFO of the completion buffer. Each port's staging FIFO holds four beats, and a beat that arrives while it holds four is refused even if its head is written to the bank in the same cycle. The bit never sets while the link layers keep their rules. The ways code selects 1, 2, 4, 8, 16, 3, 6 or 12 ways (codes 0 to 7). The granularity code g selects 256 bytes times 2 to the power g, and codes 6 and 7 both select 16 KB.

A request with line address ``A`` hits range r when the range is enabled, ``A[45:40]`` is 0, and ``RANGE_BASE <= A[39:22] <= RANGE_LIMIT``. The lowest range that hits is used. The granule index is ``c = A >> (2 + g)``. For a ways count of 2 to the power k, the target index is ``c mod 2^k``. For 3 times 2 to the power k ways, it is ``3 * (c mod 2^k) + (c mod 3)``. Either way, each run of consecutive granules as long as the ways count visits every target once.

Port nodes (node 1 + P)
~~~~~~~~~~~~~~~~~~~~~~~

================  =================  ==================================================
Address           Register           Fields
================  =================  ==================================================
0x00 + w          ``WAY_LIMIT``      ``[5:0]`` maximum outstanding, ``[13:8]`` minimum under throttle, for way w < ``WAYS``
0x10              ``CREDIT_INIT``    ``[7:0]`` Req credits, ``[15:8]`` RwD credits
0x11              ``THROTTLE``       ``[0]`` DevLoad throttle enable
0x20              ``STATUS``         Read only, see below
================  =================  ==================================================

``STATUS`` of a port node holds ``[0]`` commit busy, ``[1]`` committed, ``[2]`` credits loaded, ``[3]`` Req credit over-return, ``[4]`` RwD credit over-return, and ``[5 + w]`` a completion of way w with no request outstanding. Bits 3 and up are sticky until a core reset.

Commit
------

A commit copies a node's working registers into the core domain through a four-phase handshake. The ring side raises its request, the core side copies every register at one edge and raises its acknowledge, the ring side drops its request, and the core side drops its acknowledge. Each direction passes a two-flop synchronizer. The handshake relies on ``clk`` running at least twice as fast as ``ring_clk``, as it does in the functional mode, so that the core samples the request within one ring cycle of a change. In the test modes both clocks run at 10 ns and no commit is made. Commit busy is high from the commit message until the acknowledge is seen low again. A commit completes about 6 ring cycles after it starts.

- A port node's limits and throttle enable take effect at the core edge of the copy. Each way's throttled limit then restarts at its maximum. Outstanding counts are kept, so a limit below the count stops the way until it drains.
- A port's credit pools are loaded from ``CREDIT_INIT`` only by the first copy after a core reset. Later commits leave the pools alone.
- Node 0 applies a new map only after a drain. It holds ``ha_req0_ready`` and ``ha_req1_ready`` low, then waits until its decoders and steering FIFOs are empty and every partition's ``queues_empty`` has been high for two consecutive cycles. It then copies the map and acknowledges. No request is decoded with two maps.
- A completed commit sets the node's committed flag. A write to the node or a ring reset clears it.
- After a core reset alone, each node whose committed flag is set starts the handshake again by itself, so the core gets the last committed values. A node whose flag is clear waits for a commit from software. ``ha_reqN_ready`` stays low until node 0's map is loaded and every partition reports credits loaded.

Resets
------

Both reset pins are asynchronous. Each level and domain has a reset synchronizer of two flip-flops, and every other flip-flop is reset synchronously. In test mode the synchronizers are bypassed.

==================  ===========================================================================  =============================================
Reset               Minimum length                                                               Effect
==================  ===========================================================================  =============================================
``rst_n``           16 ``clk`` cycles, and at least 3 ``clk`` cycles plus 3 ``ring_clk`` cycles  Clears every queue, head buffer, filter, credit pool, outstanding counter, the completion buffer's tag state, the core copies of the configuration and the sticky error bits. Ring registers keep their values.
``ring_rst_n``      8 ``ring_clk`` cycles                                                        Clears the ring messages in flight, the committed flags and the ring side of any commit. The core keeps running on its last committed values.
==================  ===========================================================================  =============================================

The working registers of the ring nodes have no reset. They keep their values through a ring reset, so a commit that a ring reset cuts short copies either nothing or the complete new values. Their contents are not defined until software writes them.

A core reset must be asserted together with the reset of the four link layers and of the home agent's request state. Credits and responses that arrive while the core is in reset are dropped. A ring reset in any cycle of a commit leaves the core with either the whole old or the whole new configuration.

No port takes a transfer while the logic behind it is in reset. The first ring message served after ``ring_rst_n`` rises is the one present at the third rising edge of ``ring_clk`` after the rise. In the core, ``ha_reqN_ready`` is the signal to watch.

Issue rules
-----------

Each port partition holds a read queue and a write queue of 64 entries for each way. The issue pick of a port sends at most one request per cycle. It considers the oldest entry of each queue and takes the oldest of those that are ready. An entry is ready when all of these hold:

- its way has fewer requests outstanding than its throttled limit,
- the port has a credit of the request's kind (in its pool, or returned at the edge before),
- for a write, no other write of the same way and line hash is outstanding,
- for a read, every write of the same way and line hash that is older than the read has completed, that is, its completion has been taken at the response input.

A way at its limit, or a queue that waits for a credit or for an older write, does not stop the other queues. Reads of a way issue in age order, and so do writes of a way. A read waits only for older writes of its hash, never for a younger one, with one bounded exception: once a younger write of its hash has issued, a read can be held up to two more cycles while a newly queued write is loaded into the head of the write queue. A read issues at the earliest two cycles after the older write's completion is taken at the response input.

A request counts as outstanding from its issue until its completion is taken: beat 1 for a read, the write completion for a write. Each such completion adjusts the way's throttled limit when the throttle is enabled. Light load raises it by one up to the maximum, optimal load keeps it, moderate overload lowers it by one down to the minimum, and severe overload sets it to the minimum. With the throttle disabled the limit is the maximum. A limit of 0 stops the way. The minimum must not exceed the maximum, and with the throttle enabled it must be at least 1.

Credit pools stop at their loaded value, and a credit returned beyond it sets the sticky over-return bit. An outstanding count stops at zero, and a completion beyond it sets that way's sticky bit.

Where requests meet
-------------------

=========================================  ============================================================
Case                                       Outcome
=========================================  ============================================================
Both lanes taken at one edge               Lane 0 is older. Both may go to one port, one way or one line.
Read after an older write to its line      The read issues only after the write's completion is taken.
Write after an older read to its line      Excluded by the home agent. If it happens, the order is free.
Two writes to one line                     Issued in age order and outstanding one at a time, so they complete in order.
Two reads to one line                      Issued in age order. Their completions may return in any order.
Read behind a write of another line        The read may issue first, even when the two share a hash, once the older writes of its hash have completed.
One tag twice                              Excluded by the home agent.
Beats of several ports at one bank         A beat that has waited a cycle wins the bank over a line read. Otherwise the line read wins. A port that holds three or more beats goes first, then beats that have waited, each class in turn.
A credit returned as the last one is used  The returned credit counts. The pick can use it in the next cycle.
A ring write during traffic                Only the working copy changes. The core sees it at the next commit.
A limit commit during traffic              Takes effect at one edge. Requests issued before it stay counted.
A map commit during traffic                Requests stop at the lanes until the queues drain, then the new map applies.
A completion stalled on the channel        Lines wait in the completion buffer. None is lost or sent twice.
=========================================  ============================================================

Latency and throughput
----------------------

A request taken at edge 0 on an idle block is written to its queue at edge 4 and loaded into the issue register at edge 7. It is therefore on ``llP_req_data`` with ``llP_req_valid`` high in the cycle after edge 7. A beat 1 taken at the response input at edge 0 enters the staging FIFO at edge 1 and is written to its bank at edge 2, and the tag state marks the line ready at edge 3. The line selector registers its candidate at edge 4 and its choice at edge 5, the banks are read at edge 6, and the completion output register is loaded at edge 7. Latency counts the cycles between the edge that takes the input and the edge that takes the output, so it is 7 cycles for a request and 7 for a line. Neither can exceed 7 without contention.

Each port issues one request per cycle while its queues hold ready entries. The read and write queues of one way share their SRAM's single read port for head refills, so when both queues of a way issue in the cycles just before, or one issues while the other refills an empty head, one of them can be a cycle late in offering its next entry. A completion taken at edge n frees its way's limit and its hash, and applies its DevLoad change to the limit, for an issue at edge n + 2, and a request sent to a way that is busy refilling can take one cycle more than the 7-cycle idle latency. Writes to one way and hash are outstanding one at a time, so a stream of writes to a single hash issues once per device round trip. With completion tags spread over the four tag groups (``tag[1:0]``), the completion buffer takes two beats and gives one line per cycle.

Port partition ``kamenz_port``
------------------------------

The four partitions are one module with one pin assignment. ``port_id`` is tied at the top. The link-layer ports carry the same fields as the top's ``llP_`` ports and pass only through buffers at the top.

============================  =====  =========  ============================================
Port                          Dir    Width      Use
============================  =====  =========  ============================================
``clk``, ``ring_clk``         in     1          Clocks
``rst_n``, ``ring_rst_n``     in     1          Resets from the top's pins
``scan_en``, ``test_mode``    in     1          Test controls
``scan_in``                   in     2          Chain 0 ``clk``, chain 1 ``ring_clk``
``scan_out``                  out    2          Chain outputs
``port_id``                   in     2          Port number
``req_valid``                 in     1          Request from the top's steering register
``req_ready``                 out    1          From a register. High when every queue has at least two free entries
``req_data``                  in     68         Request, see below
``queues_empty``              out    1          From a register, see below
``credits_loaded``            out    1          From a register. High once the pools are loaded after a core reset
``cpl_valid``                 out    1          Response forwarded to the completion buffer
``cpl_data``                  out    256        Beat data
``cpl_tag``                   out    10         Host tag
``cpl_beat``                  out    1          Beat index
``cpl_kind``                  out    1          1 for a write completion
``cpl_poison``                out    1          Beat poisoned
``ll_req_valid``              out    1          As ``llP_req_valid``
``ll_req_data``               out    57         As ``llP_req_data``
``ll_crd_req``                in     1          As ``llP_crd_req``
``ll_crd_rwd``                in     1          As ``llP_crd_rwd``
``ll_rsp_valid``              in     1          As ``llP_rsp_valid``
``ll_rsp_data``               in     277        As ``llP_rsp_data``
``ring_in_valid``             in     1          Ring message in
``ring_in_data``              in     46         Ring message fields
``ring_out_valid``            out    1          Ring message out
``ring_out_data``             out    46         Ring message fields
============================  =====  =========  ============================================

==============  ============  ==================================================
Bits            Field         Meaning
==============  ============  ==================================================
``[39:0]``      ``address``   Line address, host physical address bits 45 to 6
``[49:40]``     ``tag``       Host tag
``[63:50]``     ``stamp``     Age: the acceptance cycle modulo 8,192, times two, plus the lane
``[66:64]``     ``way``       Way
``[67]``        ``write``     1 for a write
==============  ============  ==================================================

``queues_empty`` is high in the cycle after an edge when, after that edge, every queue and head buffer of the partition is empty, no write is outstanding, and no request was taken at that edge.

The outputs ``cpl_*`` come straight from the partition's response input register, so a response taken at edge 0 reaches the top's staging register at edge 1.
