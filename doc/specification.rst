Specification
=============

kamenz-sched is the CXL.mem request issue scheduler of one I/O quadrant. It takes up to two requests per cycle from the home agent, decodes the interleave map to a root port and a way, queues each request by port and way, and issues up to one request per cycle to each of four x4 root ports. Read data comes back from the link layers as 32-byte beats, is collected by host tag in a completion buffer, and leaves as 64-byte lines on one 530-bit channel. Write payloads stay in the home agent. The server processor carries two of these blocks.

The block is built in ASAP7 for a core clock of 850 MHz as one top level, ``kamenz_sched``, around four placements of one hardened partition, ``kamenz_port`` (instances ``u_port0`` to ``u_port3``). The ports, fields, registers and ordering rules are given in Interface, and you should read that document first. This one explains how the design meets them and where its sizes come from.

Structure
---------

Top level
~~~~~~~~~

The top level is estimated at 18,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Request lanes
     - Two input lanes with registered ready and the age counter that stamps each request.
   * - Interleave decoders
     - One per lane. Eight ranges are matched, the granule index is formed and the residue modulo 3 is computed in a pipeline stage of its own. The port and way are registered beside the decoder.
   * - Request steering
     - One FIFO per port with two write ports, which keep lane order, and one read per cycle into the partition.
   * - Completion buffer
     - A beat staging FIFO per port, a write arbiter per bank, the state of every tag, the line selector, the bank reads and the output stage. Write completions join the same channel without data.
   * - Ring node 0
     - The interleave map and its commit.
   * - Shared wrappers
     - Reset synchronizers per domain, clock gates and the SRAM wrappers.

Port partition
~~~~~~~~~~~~~~

A partition is estimated at 24,000 cells with four ways. ``WAYS`` can be set from 3 to 6 after trial synthesis, and the throughput of a port does not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Ring node 1 + ``port_id``
     - Way limits, throttle enable and initial credits, with their commit.
   * - Enqueue
     - Writes each request from the top's steering register into its way's queue SRAM, updates the queue state and the counting filter, and stores the read note.
   * - Head buffers
     - The first two entries of every queue (payload, stamp, hash) in flops, refilled by the SRAM read that the pick drives, so that one queue can issue on consecutive cycles.
   * - Counting filter
     - One per way. Holds back a read until the older writes to its line hash have completed.
   * - Credit pools
     - Req and RwD credits, loaded from the committed configuration by the first copy after a core reset and refilled by ``ll_crd_*``.
   * - Outstanding limits
     - A count per way against a limit that DevLoad lowers and raises.
   * - Issue pick
     - Takes the oldest ready head across ways and skips ways that are at their limit, lack a credit or wait for an older write.
   * - Response path
     - Input register, outstanding and DevLoad update, and the forward of beats and write completions to the top.

Pipelines
---------

Request path
~~~~~~~~~~~~

A request is taken at edge 0 by the top's input register. Without contention it reaches the link-layer request register at edge 7, which is the limit of 7 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Edge
     - Level
     - Step
   * - 0
     - top
     - The request is taken from the lane and stamped.
   * - 1
     - top
     - Range match, granule index and residue modulo 3.
   * - 2
     - top
     - Target to port and way, registered in the decoder's stage 2 (``s2_steer``, ``s2_request``).
   * - 3
     - top
     - The steering FIFO is written, and its output register drives the partition.
   * - 4
     - partition
     - Queue SRAM write, queue state and filter update.
   * - 5
     - partition
     - The SRAM takes the read address of the empty head buffer's refill.
   * - 6
     - partition
     - Read data, stamp and hash enter the head buffer.
   * - 7
     - partition
     - Pick. The chosen head enters the ``ll_req`` output register.

A refill must never read a row at the edge at which that row is written, because the macro then returns X. An entry written at edge n is read at edge n + 1 at the earliest, as in the table.

The read and write queues of a way share the SRAM's read port. A queue whose head buffer is empty, with entries in the SRAM and no read in flight, gets the port first while the other queue holds an entry or has one in flight. Otherwise the queue that issues gets it, and the read queue when neither issues. Without the first rule a queue could wait for as long as the other queue kept issuing, and a write would let younger reads of its way pass it.

The decoders stand in the north strip and the steering FIFOs in the band above the partitions, with the bank row between them. The stage 2 registers must stand beside their decoder and drive the wires across the bank row with no logic after them, so that the crossing carries wire and buffers only and the FIFO's write logic has the rest of the cycle. Without this stage the target lookup and the FIFO's write shared one cycle across the crossing, and the routed top missed setup there by 431.5 ps at SS (run S28). The stage takes the spare cycle of the request path, which now meets its limit with no margin. A request that has to wait for its way's SRAM read port, because both queues of the way refill, takes one cycle more, and this counts as contention.

Credit-to-pick loop
~~~~~~~~~~~~~~~~~~~

A credit in its input register at edge n can be used by the pick that registers at edge n + 1, and the same pick drives the queue SRAM read address that refills the head buffer. The pick reads only flops (credit counters, the credit input register, limits, and the ready, blocked and stamp bits of the heads), so the path runs from a counter through a compare and the oldest-of-2 x ``WAYS`` selection to the read address mux and the SRAM pin. It is the hardest path in the partition and is built first.

Line path
~~~~~~~~~

Edge 0 is the edge at which the last beat of a line enters the partition's response input register. Without contention the line is in the completion output register at edge 7, which is the limit. The tag-state update, the selector and the bank read each take a registered stage of their own, because a bank grant, a tag-state update and a selection in one cycle are far too deep for the 1.176 ns period. The update waits one cycle after the bank write, because the grant and its fanout to 256 rows of a tag group do not fit in one cycle between banks that stand up to 400 um apart.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Edge
     - Level
     - Step
   * - 0
     - partition
     - Response input register.
   * - 1
     - top
     - Staging register of the port.
   * - 2
     - top
     - Bank write, and the register of the written row in the tag state.
   * - 3
     - top
     - Tag state marks the row ready.
   * - 4
     - top
     - The line selector registers a candidate row in each tag group.
   * - 5
     - top
     - The selector registers its choice of group and row, and clears the row in the tag state.
   * - 6
     - top
     - Both banks of the line take the read address.
   * - 7
     - top
     - Completion output register.

The selector launches a group only if each of its two banks has at most one beat asking for it in that cycle and no staging FIFO holds a beat of the group right behind its head. A launched read therefore always takes its banks, and a beat that has waited never meets a read. Each group launches at most every second cycle, and the four groups together launch one line per cycle. Write completions and decode errors share the same sweep of the tag state as lines.

Among the groups that may launch, the selector takes the one that launched least recently. With all four response inputs at full rate, one line arrives per cycle, so a cycle without a launch is never made up. A round robin after the last group served can fall into a repeating pattern in which it serves a group with a backlog of ready lines just before a cycle in which every other group is held off, by two beats at one of its banks or by having no line ready. The backlogged group cannot launch in that cycle because it launched in the one before, and the cycle is lost. The least recently launched group is rarely the one with a backlog, which keeps that group available for such cycles. The order also keeps any eligible group from waiting for more than three launches of the others.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 15 35

   * - Memory
     - Kit macro
     - Count
     - Size (um)
     - Use
   * - Queue SRAM, 128 x 64, two clocks
     - ``fakeregfile_128x64``
     - ``WAYS`` per partition, 16 in all
     - 8.36 x 33.6
     - Rows 0 to 63 hold the read queue of one way and rows 64 to 127 its write queue. Both ``rclk`` and ``wclk`` are on ``clk``.
   * - Completion bank, 256 x 256, single port
     - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.0
     - Beat b of a line with ``tag[1:0]`` = g is held in bank 2g + b at row ``tag[9:2]``.

A queue SRAM row holds one request.

=============  ===========  ==================================================
Bits           Field        Content
=============  ===========  ==================================================
``[39:0]``     address      Line address, host physical address bits 45 to 6
``[49:40]``    tag          Host tag
``[63:50]``    stamp        Age stamp
=============  ===========  ==================================================

The way is given by the SRAM and the kind by the half of the SRAM, so neither is stored. A read also carries a 7-bit note for the counting filter. The row has no room for it, so the notes are kept in a store of 64 x 7 flops per way beside the SRAM, written at enqueue and read with the refill.

Both macros have only a typical Liberty view. They are timed with a 10% derate, and every figure that rests on them (timing through their pins, their power and the IR drop) is an estimate. Their pins are all on the left edge in R0 on M4, so every macro is placed with its pins facing the logic that uses it. Each wrapper has its own simulation model, because the kit's models have wrong ports or OR the writes.

Sizes and margins
-----------------

Queue depth
~~~~~~~~~~~

Each way has a read queue and a write queue of 64 entries, which is the split of one 128-row SRAM. The home agent has 1,024 tags, so with its requests spread evenly over the 16 ways of the block (four per port) a single queue can hold every request of its way. ``req_ready`` of a partition is taken from a register and asks for two free entries in every queue, because one more request can arrive in the cycle after the one that it counted.

Age stamp
~~~~~~~~~

The pick must find the oldest head among 2 x ``WAYS`` heads. A request is stamped with its acceptance cycle modulo 8,192 and its lane, which makes 14 bits, and each head's age is taken as the latest enqueued stamp minus its own, modulo 2 to the power 14. This difference is correct for every entry younger than 8,192 cycles. The home agent's response timer of 8 us is 6,800 cycles at 850 MHz, and no request can wait in a queue longer than the timer allows, so every queued entry is inside the window. A stamp of 12 bits for the cycle would cover only 4,096 cycles. An entry queued for longer, which the timer still allows, would then wrap and look younger than a new entry, and the pick would break the oldest-first rule.

With the stamp in the row, the line address keeps 40 bits (host physical address bits 45 to 6), which covers a 46-bit physical address space. A request with a higher address bit set fails the range match and gets a decode error.

Counting filter
~~~~~~~~~~~~~~~

The filter of a way has 8 buckets, one for each value of the 3-bit line hash. Each bucket holds two counts modulo 128, WE for writes enqueued and WI for writes issued, an outstanding bit and the stamp of its outstanding write. Only one write per way and bucket can be outstanding, so the write that a read may wait for after issue is always the one in the bucket.

At enqueue a read notes WE of its bucket. The read is cleared of queued writes when WI equals its note or when the head of the write queue is younger than the read. It is then held only by an outstanding write of its bucket that is older than itself, and it issues at the earliest in the cycle after that write's completion is taken. The outstanding bit is cleared when the write's completion is taken, and the response path finds the bucket from the way and hash bits of the returned tag.

The rule is exact for the following reasons:

- Writes of one way leave the write queue in age order. While the head of the write queue is older than the read, WI has counted only writes that are older than the read, so WI equals the note exactly when every older write of the bucket has issued.
- Once the head is younger than the read, every older write has issued, whatever the counts show. A read is therefore never held by a younger write, even when younger writes of its bucket issue while it waits for a credit.
- At most 64 writes are queued and one is outstanding, so the difference between the note and WI never exceeds 65 and counts modulo 128 cannot alias. Counts modulo 64 would.

Staging FIFO
~~~~~~~~~~~~

Each port has a staging FIFO of four beats in front of the banks. Its size rests on these rules:

- A port gives at most one response every two cycles, and the two beats of a read follow each other on the port. Beats of one port therefore alternate between an even and an odd bank, and one port reaches a given bank at most once in four cycles.
- Write completions go straight to the tag state and never enter the FIFO.
- At a bank, a port whose FIFO holds three or more beats is served first, then a beat that has waited, then a new beat. Ports of one class are served in round robin. A beat counts as waited once it has lost its bank, and also when it comes up to the head from behind another beat.
- A line read wins over a new beat and never meets a beat that has waited (see Line path).

Four ports can bring one beat per cycle to a bank on average, which is exactly what the bank can write. A cycle that a read takes from a busy group is therefore never given back while the ports stay at full rate, and every such read leaves one beat more in a FIFO. The launch rule admits a read only when no beat that arrived before the launch cycle can ask for the group's banks in the read cycle, so the read can delay only beats that arrive in the launch cycle. In a burst of all four ports on one tag group the reads find room only in the gaps that the ports leave, and otherwise the lines wait in their banks.

The order at the bank matters as much as the reads. With waited beats first and nothing else, one port can lose every tie at both banks of a group, because a beat that comes up from its store looks new while the other ports' beats have waited. Its FIFO then fills although the banks are never idle, and a bounded model check found a beat refused by a full FIFO in the 13th cycle after reset with no line read at all. Serving a FIFO that holds three or more beats first, and counting a beat from the store as waited, removes that sequence.

The depth of four rests on these rules, on the testbench and on a bounded model check, not on a proof. The check (``scripts/staging_depth.sh``) takes the staging FIFOs, the arbiters and the launch rule as they are, with a selector that may launch any group that the launch rule leaves open except the group that it launched in the cycle before, and with every response sequence that the link-layer rules permit. It finds no overflow within 16 cycles of reset, and within 20 in its longest run. An unbounded search (PDR) gave no verdict in 30 minutes. The former rules overflow in the 11th cycle. Within 16 cycles the check cannot tell a depth of four from three, and taking out either the priority for a FIFO of three beats or the term for a beat behind a head does not change its result, so these three rest on the staging floods below. An earlier check, whose harness was not kept, reported an overflow in the 15th cycle without the priority for a FIFO of three beats, which the present harness does not reproduce. The ``one_group`` testbench run, which keeps one port out of step with the other three, passes with seeds 0 to 30. The STATUS bit for staging overflow records a violation of these rules. The ``core_reset`` run sends beats faster than the link-layer rules allow and checks that the bit stays clear while no FIFO of four beats has to refuse a beat, and sets when one does.

The head registers of a FIFO sit behind one clock gate, whose enable is high when the FIFO is empty and a beat arrives, or when the head is written to its bank. The second term comes from the bank arbiters of the same cycle and cannot be taken from a register. The grant in cycle n depends on the heads loaded at edge n, on their waited and crowded flags, and on the line read launched in cycle n - 1, so a registered enable would need the arbitration of cycle n - 1 and the launch decision, followed by a second arbitration, in one cycle. Making the grant a cycle later would add a cycle to the line latency, which is already at its limit of 7. The clock tree must therefore give each head gate a short subtree, so that the gate's early clock leaves time for the enable. The crowded flag is held in a register of its own, set from the next count, so that the arbiters start from flops and not from a compare behind the count.

Output stage
~~~~~~~~~~~~

``ha_cpl_ready`` goes to a register at the boundary, so the line selector sees a stall one cycle late. When ready falls in cycle n, the line in the output register cannot leave in cycle n + 1, and the reads launched at edges n and n + 1 are already on their way out of the banks. The output stage therefore has three places (the output register and two held lines), the count includes the line in the read register, and the selector launches a read only while it counts a free place for it. A held line stays in its banks' read data, which holds until the next read, so a group is not launched while one of its lines is held. A stall then neither loses nor repeats a line.

Steering FIFO
~~~~~~~~~~~~~

Each steering FIFO has 8 places behind its output register, so it holds at most nine requests. Because ``ha_reqN_ready`` comes from a register and the valid inputs meet their input registers with no logic between, up to eight requests can still arrive after the room check: two lanes in each of the ready register's cycle, the input register, the decode stage and the stage 2 register. The six of the first three steps can still go to any port, so they count against every FIFO. The two of the stage 2 register have their port, so each counts against its own FIFO only.

In each cycle the lanes check every port p, where ``used`` is the number of requests in the FIFO and its output register, ``steered`` the number of stage 2 registers that hold a request for p, and ``in_flight`` the number of valid input registers, busy decode stages and high ready registers. Lane 0 is made ready for the next cycle only if ``used + steered + in_flight + 1 <= 9`` for every port, and lane 1 only if ``used + steered + in_flight + 2 <= 9``.

The check holds from cycle to cycle. From one cycle to the next, ``used`` grows by at most ``steered``, the stage 2 registers take at most what the decode stages held, the decode stages take exactly what the input registers held, and the input registers take at most what the ready registers allowed. The sum for the next cycle is therefore at most the sum that the check allowed, which is 9, and a FIFO never has to refuse a request. At the full rate of two requests per cycle ``in_flight`` is 6, and both lanes stay open while ``used + steered`` is at most 1 for every port. Counting the stage 2 requests by port keeps this margin with the same 8 places. Counted against every FIFO, they would need 10 places for the same margin.

Pin counts
~~~~~~~~~~

Pins on the north and south edges use the vertical layers (M5 at a pitch of 0.048 um, M7 at 0.064 um), and pins on the west and east edges the horizontal ones (M4 at 0.048 um, M6 at 0.064 um). A beat bus to the completion buffer carries 270 wires: 256 data, 10 tag, beat, kind, poison and valid.

.. list-table::
   :header-rows: 1
   :widths: 16 12 42 10 20

   * - Level and edge
     - Length (um)
     - Pins
     - Count
     - Density
   * - Top, north
     - 390
     - ``ha_req0_*`` and ``ha_req1_*`` (98 each), ``ha_cpl_*`` (532), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 752
     - one pin per 0.52 um
   * - Top, south
     - 4 x 72 under the partitions
     - ``llP_*`` for P = 0 to 3, 338 per port
     - 1,352
     - one pin per 0.21 um under each partition
   * - Top, west
     - 260
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - 49
     - sparse
   * - Top, east
     - 260
     - ``ring_out_*``
     - 47
     - sparse
   * - Partition, north
     - 72
     - request (70), status (2), beat bus (270), ``port_id``, clocks, resets, test controls, two scan chains
     - 354
     - one pin per 0.20 um
   * - Partition, south
     - 72
     - ``ll_req_*``, ``ll_crd_*``, ``ll_rsp_*``
     - 338
     - one pin per 0.21 um
   * - Partition, west and east
     - 122
     - ``ring_in_*`` and ``ring_out_*``
     - 47 each
     - sparse

The partition's north and south edges are the tightest, at about one pin in four M5 tracks. The south pins of the top stay under their own partitions, so the 40 um of the keep-out carries none.

Floorplan
---------

The outline is about 3:2 wide. It is fixed at RTL freeze from the synthesized area of the partition at 54% utilization, and the figures below are the first estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Value
     - Basis
   * - Partition
     - 77.382 x 129.600 um (10,029 um\ :sup:`2`)
     - cells and four queue SRAMs at 54% of the core
   * - Die
     - 428.814 x 305.100 um (130,831 um\ :sup:`2`)
     - partition row with its channels and keep-out gap, and the stack from the south
   * - Channel between partitions 0 and 1, and 2 and 3
     - 9.018 um
     - plain channel limit of 12 um, on the M7 strap pitch
   * - Keep-out on the south edge, between partitions 1 and 2
     - 40 x 40 um
     - thermal sensor and process monitor of the quadrant, blocked on M1 to M9
   * - Routing band between partitions and banks
     - 30 um high
     - the four beat buses and the staging FIFOs, derived below

The outline is set at RTL freeze from the partition's synthesized netlist. Its cells take 4,051 um\ :sup:`2` and its four queue SRAMs (8.36 x 33.6 um each) 1,124 um\ :sup:`2`. At 54% utilization with the taps, that needs a core of about 9,590 um\ :sup:`2`, which is 75.222 x 127.440 um on whole rows and sites, and a margin of 1.08 um on each side gives the partition 77.382 x 129.600 um. The floorplan script measures 54.4% on the scanned netlist. Across the die, the partitions stand at a pitch of 86.4 um (eight M7 strap pitches of 10.8 um), which leaves channels of 9.018 um, and partitions 1 and 2 stand 129.6 um apart, so that the keep-out has 6.1 um of clearance on each side. With 24.5 um at each end for the ring nodes and port buffers, the die is 428.814 um wide. The stack from the south (a margin of 5.4 um, the partition, the band of 20 um, the bank row of 84 um and 32 um of north logic) needs 271 um, and the 3:2 outline sets the height at 285.930 um, a whole number of rows. The band later took 10 um of the 15 um that this leaves, which left 35.9 um for the north strip.

The top's trial global routes then showed that this strip is too low. The tag state, the line selector and the read muxes sit in it, and their nets cross it from east to west about 1,800 times near the middle of the die, against about 1,440 horizontal tracks on M2, M4 and M6 in 35.9 um after the router's adjustments. A trial route of three congestion iterations left 7,682 overflow, 7,128 of it in the north strip (run S22). With 56 um of north logic the stack needs 305 um, the die grows to 428.814 x 305.100 um (130,831 um\ :sup:`2`, 1.41:1), and the same trial route leaves 757 overflow in the whole die (S23). The partition's outline does not change.

From south to north:

- The four partitions stand in a row, ports 0 to 3 from west to east, all in R0 and a few microns above the south edge to leave room for the top's port buffers. Partitions 1 and 2 stand 40 um apart around the keep-out. The channels between partitions 0 and 1 and between partitions 2 and 3 have no rows up to the partitions' top edge, so they carry wires only. A cell there would sit beside one partition, and its nets to cells on the other side would have to cross the partition, which blocks M1 to M6.
- Each port's staging FIFO stands in the band directly above its own partition. No fence holds it there. Its beat bus from the partition and its staged bus to the banks pull it into place.
- The gap above the keep-out, between partitions 1 and 2, was planned to hold the tag state in a placement region, so that the gap would not be a plain channel. Three fences there missed timing by far: the four staging FIFOs (run S3), the tag state (S6, -914 ps after legalization) and the tag state with the line selector (-679 ps), because every bank's grant and every bank's read address must cross to the middle of the die and back. The gap is therefore left to free placement. Since the band grew to 30 um (S15), the placer fills the upper half of the gap with band logic, and about 46 um above the keep-out stay empty. Its widest empty stretch is 52 um, over the limit of 12 um, and the miss is listed as open. Fences of all four steering FIFOs fill the gap, but every request wire then leaves through its 52 um mouth, and a trial global route overflowed 18 to 20 times as much as with the gap left free (runs G6 and G7).
- The routing band runs across the die on M2, M4 and M6, and holds the write muxes of every bank.
- The eight banks stand in one row in facing pairs with an 18 um channel between the two banks of a pair. The even banks face each other in the west half (0 with 2, 4 with 6) and the odd banks in the east half (1 with 3, 5 with 7), each bank upside down (R180 west of its channel, MX east of it). A line's low 256 bits come from an even bank and its high 256 bits from an odd one, so each bit of the completion register reads four banks of one half, and no read data crosses the middle of the die. The banks' read pins, in the lower 37 um of the macro, then face the north strip, and their write and address pins face the band.
- No standard cell stands in the bank row: its rows are removed, channels included. A cell there sits at the height of the bank pins that it joins, and its nets to the other pairs cross the banks on M6 alone. The banks block M1 to M4, and wires cross the row on M5 to M7.
- Along the north edge sit the home-agent interface, the decoders, the steering FIFOs, ring node 0 and the completion output register, under the ``ha_`` pins. The completion data pins are spread in bit order over the half of the die that holds their banks (bits 0 to 255 over the west pairs, 256 to 511 over the east pairs, the 18 field bits between), so that each bit's read mux and register sit under its pin.

Inside a partition, the ``WAYS`` queue SRAMs stand on the west and east edges with their pins facing inward. Enqueue sits at the north, the pick and the ``ll_req`` register at the south, and the response pass-through runs through the middle on M5.

Routing band
~~~~~~~~~~~~

Each staging FIFO must reach every bank, so four buses of 270 wires (1,080 in all) cross every vertical cut of the band and the bank row. The M6 tracks over the banks are not enough on their own, and the band supplies the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Layer and place
     - Pitch (um)
     - Tracks
     - Usable
   * - M6 over the bank row (84 um)
     - 0.064
     - 1,312
     - 984 after power stripes, kept near half full (about 490)
   * - M2 in the band (20 um)
     - 0.036
     - 555
     - about 480 after a follow-pin rail every 0.27 um
   * - M4 in the band
     - 0.048
     - 416
     - 416
   * - M6 in the band
     - 0.064
     - 312
     - about 234 after power stripes

The band and the half-full M6 over the banks give about 1,620 tracks for 1,080 wires, or about two thirds of what is there. If the staging FIFOs stood in the central gap, the four port buses and the staged buses would both run beside it, six buses in all, which is why each FIFO is placed above its own partition. The read data needs the same care in the north: with the tag groups' pairs side by side, 1,024 read wires crossed the middle of the die over the inner banks, and a global route overflowed there. The bank order by line half removes that crossing ("Top-level floorplan for routing" in the run records).

Clocking
--------

``clk`` enters at the middle of the north edge. The tree builder builds the tree of the top's own registers, and the flow then balances it leaf by leaf, clock gates first, adding delay only. Each partition's clock pin is fed by a buffer chain from the clock port and delayed until the partition's registers, at the pin's arrival plus the mean of the view's shortest and longest clock-tree path, meet the mean of the top's registers. Each bank hangs on a buffer of its own beside the nearest ungated register leaf. ``ring_clk`` enters on the west edge and is built the same way. The two clocks are asynchronous, and every crossing passes a two-flop synchronizer whose input is one register of the sending domain: the four staging FIFOs' overflow bits are ORed and registered in the core before they cross to the STATUS register of node 0.

============  ===========  =============  =====================================
Mode          ``scan_en``  ``test_mode``  Clocks
============  ===========  =============  =====================================
``func``      0            0              ``clk`` 1.176 ns, ``ring_clk`` 5.0 ns
``shift``     1            1              both 10 ns (100 MHz scan shift)
``capture``   0            1              both 10 ns
============  ===========  =============  =====================================

Clock gates are ICG cells behind a wrapper, with their test enable on ``scan_en``, so every gate is open during shift. In test mode the reset synchronizers are bypassed, so scan controls the resets directly.

Every flop except those of the reset synchronizers is a scan flop, and no chain mixes clock domains. Each partition has its own chains, which reach the top's scan ports directly.

=============  ==========================================
Chain          Flops
=============  ==========================================
0              top level, ``clk``
1              top level, ``ring_clk``
2 + 2P         partition P, ``clk``
3 + 2P         partition P, ``ring_clk``
=============  ==========================================

The scan flop ``SDFHx1`` has only an inverted output, so a chain can invert the data that it shifts.

Power
-----

M8 and M9 carry the top's mesh, 1.6 um stripes of each rail at a pitch of 7.2 um, with supply points at the bump pitch, taken as 50 um per rail. M7 straps reach the partitions' M6 supply pins, at a pitch of 10.8 um over the top's own logic and 5.4 um over each partition. Both pitches divide the offsets between the partition origins (86.4, 216 and 302.4 um), so all four placements see the straps at the same place. The partition's M6 supply pins run the full width of its outline, so that the straps at its edges meet them too. Inside the partition, each queue SRAM's M4 supply bars are strapped on M5 at a pitch of 1.08 um and joined to the M6 straps above, because each SRAM draws its 2 mW through those bars.

The partition's IR run is fed at the M7 strap crossings of its placement rather than at its whole M6 pins, so that the drop along M6 to the nearest strap is counted. The top's run is fed at points on its M9 stripes no more than 50 um apart on each rail, so that the drop along M9 between supply points is counted.

The static IR drop limit of 3% per rail is shared out because the drops of the two levels add. A partition is allowed 0.8% and the top 2.2%. The macros are taken at 6 mW per completion bank and 2 mW per queue SRAM, which is 48 mW and 32 mW in all. The logic's power comes from the activity of the workload run.

Resets
------

Each level and domain has its own reset synchronizer, which asserts and releases on its clock. Every other flop is reset synchronously, because the ASAP7 scan flops have no asynchronous reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears the queues, head buffers, filters, credit pools, outstanding counts, the tag state, the core copies of the configuration and the sticky error bits. The ring registers keep their values. A core reset must be asserted together with the reset of the four link layers and of the home agent's request state, because credits and responses that arrive during it are dropped.

The minimum length of 16 ``clk`` cycles covers two edges for the synchronizer to assert, one edge at which every flop clears, and three ``ring_clk`` cycles (12.75 ``clk`` cycles) in which the ring side's synchronizers see the core's acknowledge and loaded flags fall. The sum of 15.75 cycles is rounded up to 16. The ring side then finds the handshake at rest before the core can answer a new request.

After the reset, each node whose committed flag is set starts the handshake again by itself, and the first copy loads the credit pools. A node whose flag is clear waits for a commit from software. ``ha_req0_ready`` and ``ha_req1_ready`` stay low until node 0's map is loaded and every partition reports ``credits_loaded``.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` clears the ring messages in flight, the committed flags and the ring side of any commit. The core keeps running on its last committed values.

The minimum length of 8 ``ring_clk`` cycles covers two edges for the synchronizer to assert and one edge at which the request falls. The core then sees the request low and drops its acknowledge in less than one ``ring_clk`` cycle, and the ring side's synchronizer needs up to three more cycles to see it fall. That makes seven cycles, and the eighth is margin. A handshake cut short is then over before the ring side leaves reset.

The ring side's synchronizers of the handshake and of the STATUS bits have no reset and keep sampling the core through a ring reset. The first message served after the reset then reads the core's state, and busy still sees an acknowledge that the reset cut short.

Both resets together
~~~~~~~~~~~~~~~~~~~~

With both resets, the core copies are cleared and so are the committed flags, so no node reloads by itself. The lanes stay closed until software has written and committed every node, because the working registers are not defined after power-up.

Commit handshake
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Step
     - What happens
   * - 1
     - The node serves a commit message while not busy. The ring side raises ``request`` and busy goes high, so later writes and commits pass unserved and the working registers stay fixed.
   * - 2
     - After two ``clk`` edges the core sees the request and asks for a drain. A port node is given permit at once. Node 0 first drains the request path (see below).
   * - 3
     - The core copies every working register at one edge (the ``copy`` pulse) and raises ``ack`` and ``loaded``.
   * - 4
     - After two ``ring_clk`` edges the ring side sees ``ack`` and drops ``request``.
   * - 5
     - After two ``clk`` edges the core sees the request low and drops ``ack``.
   * - 6
     - After two ``ring_clk`` edges the ring side sees ``ack`` low, sets the committed flag and drops busy.

A commit takes about 6 ring cycles. The working registers have no reset and are never written while busy, so at every step they hold the complete new values. A ring reset in step 1 or 2 drops the request before the core has copied, or so late that the copy of the new values still happens, and the core holds the whole old or the whole new configuration. A ring reset after step 3 leaves the new configuration in place. In every case busy stays high after the reset until ``ack`` has fallen, and the committed flag is clear, so a later core reset does not reload values whose commit was not seen to complete.

The committed flag is set only by a completed commit and cleared by a write to one of the node's working registers or by a ring reset. The automatic reload after a core reset runs only while it is set, which keeps the core from loading a configuration that was never committed, or the reset values of the credits.

Map commit
~~~~~~~~~~

When node 0 asks for a drain, the lanes close (``ha_req0_ready`` and ``ha_req1_ready`` low). Node 0 then waits until its decoders, including their stage 2 registers, and steering FIFOs are empty and every partition's ``queues_empty`` has been high for two consecutive cycles, and only then gives permit, from a register at the next edge, so that the enable of the map's copy gate starts from flops beside it. The lanes stay closed until the copy, so nothing that the check saw empty fills in that cycle. ``queues_empty`` describes the state after an edge, including a request taken at that edge and any write still outstanding. Two cycles are required so that the flag that node 0 samples and its own view of the steering FIFOs refer to a common edge, with nothing in transit between the steering register and a queue. No request is decoded with two maps, and no read reaches a new way ahead of an older write to its line queued or outstanding at the old one.

Way limits and the throttle enable take effect at the core edge of any commit, with no drain.

Verification
------------

The ordering and credit rules are checked in Murphi models, and the block is checked against a reference model. The top-level testbench is written from Interface by someone other than the RTL's author.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Model
     - Use
   * - Reference model (Python)
     - A transaction model of the decode, the ring registers, the issue rules, the credits and the resets. It writes the decode vectors that the ``decode`` run reads, and its self-test must fail when one of its rules is broken on purpose.
   * - Murphi model of the messages
     - Planned. Checks order per line, exactly-once issue, credit use and freedom from deadlock at message level, where an unexpected message is an error.
   * - Murphi model of the pick
     - The pick pipeline cycle by cycle, with its queues, head buffers, filter, limits and credits, and only the stalls and bypasses stated here. It is sized at two ways, two buckets, two lines, three tags and queues of three entries.

``make model`` runs the Murphi models outside CI, in about two minutes on one thread. The message model (1,144,329 states) covers requests, credits, responses, DevLoad and the commit handshake with one ring reset and one core reset at any point. The pick model (277,776 states) runs the pick of one port cycle by cycle with the design's own filter tables. Both are described, with their sizes and the decisions of their writer, in the models' own README. Their findings are these:

- A filter that compares a count of completed writes for equality with the read's note deadlocks once a younger write of the hash completes first, and such counts drift with tag reuse. The design therefore counts issued writes and compares the head of the write queue, and holds at most one write outstanding per way and hash.
- The commit handshake needs ``clk`` at least twice as fast as ``ring_clk``. Interface states this.
- Once a younger write of its hash has issued, a read can be held up to two more cycles while a newly queued write reaches the head of the write queue. The model proves this window never exceeds two cycles, and Interface states it.

Each counterexample is kept as a case description in ``tests/cases/``.

The testbench checks every request issued exactly once, read-after-write order per line, credit and limit use, line data by tag, and the 7-cycle bounds. It has twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - Traffic and checks
     - Figure
   * - ``basic``
     - Single requests through every port and way on an idle block.
     - ``req_latency_cycles``, ``line_latency_cycles``
   * - ``decode``
     - Every ways code and granularity, and requests that hit no range or a missing way.
     -
   * - ``issue_one_way``
     - One port's queues preloaded in one way.
     - ``issue_per_kcycle``
   * - ``issue_all_ways``
     - One port's queues preloaded in every way, with oldest-first checked.
     - ``issue_per_kcycle``
   * - ``workload``
     - All four response inputs at full rate with tags spread across banks and beats of one parity together, then all ports on one tag group. The staging overflow bit is read at the end.
     - ``lines_per_kcycle``, power activity
   * - ``ordering``
     - A read before a write stream to its hash and to its line, and a read behind an outstanding write to its line.
     -
   * - ``credits_limits``
     - Credit and limit use, a credit over-return that must set its error bit, DevLoad throttling, and a throttle stall kept below the response timer.
     -
   * - ``cpl_stall``
     - ``ha_cpl_ready`` stalled in each cycle after a selection.
     -
   * - ``core_reset``
     - Power-up, a core reset in mid-traffic with the link-layer and home-agent models reset with it, an access in the first ready cycle, a commit with credits in use, and reloads with and without a committed configuration.
     -
   * - ``ring_reset``
     - A ring reset in mid-traffic, one in each ring cycle of a map commit, and the first message after the reset.
     -
   * - ``map_commit``
     - A map commit during a write stream, with order checked.
     -
   * - ``both_resets``
     - Both resets together at their minimum lengths from a random state, then a full configuration.
     -

Every run that measures an uncontended request or line prints its figure, and signoff takes the worst over the runs. The workload's line rate is measured over a steady window in which all four response inputs run at full rate.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Printed figure
     - Goal
     - Bound
   * - ``req_latency_cycles``
     - ``bench_max_req_latency_cycles``
     - at most 7
   * - ``line_latency_cycles``
     - ``bench_max_line_latency_cycles``
     - at most 7
   * - ``issue_per_kcycle``
     - ``bench_min_issue_per_kcycle``
     - at least 990
   * - ``lines_per_kcycle``
     - ``bench_lines_per_kcycle``
     - at least 990

No figure has been recorded yet. Each reset is tested alone, in mid-traffic, at its minimum length, together with the other, from a random start and in each cycle of a commit.
