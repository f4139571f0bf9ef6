Plan of the decoded-instruction cache
=====================================

The decoded-instruction cache (``dic``) sits in front of one vector DSP core of the modem.
It expands the compressed bundles that the L1 instruction cache supplies into packets of
up to eight 64-bit slots, keeps the packets in 21 SRAM macros, and gives the front end one
packet per cycle at 860.16 MHz. It is one flat block of about 48,000 instances on
ASAP7, built from RVT and LVT cells. Its ports and registers behave as *Interface of the
decoded-instruction cache* specifies.

Organisation and memories
-------------------------

The cache has two ways of 256 sets with one packet per set and way. A packet address
splits into the set index ``addr[12:5]`` and the tag ``addr[31:13]`` (19 bits). Each way
keeps slot ``s`` of all its packets in slot bank ``s``, so a packet is read from eight
banks at once. The tag bank of a way holds one 32-bit entry per set with these fields:

- valid (1 bit) and tag (19 bits),
- slot count minus one (3 bits),
- next-packet pointer, a set (8 bits) and a way (1 bit).

The branch-target buffer (BTB) has 64 direct-mapped entries, indexed by ``addr[10:5]`` of
the packet that ends in the branch. Its tag bank holds valid, the branch tag
``addr[31:11]`` (21 bits) and the target's slot count, and three of its 28 bits are spare.
Its two data banks hold the target's first packet, slots 0 to 3 in the low bank and slots
4 to 7 in the high bank. None of the macros has room for the 27-bit target addresses, so
they are kept in a 64-entry flip-flop array beside the BTB tag bank. Each entry also keeps
the set of the target's successor (``target[12:5] + 1``), computed at allocation, so no
adder sits in the BTB loop. The array is read through a registered one-hot row select. Replacement is
round-robin, with one flip-flop per set.

.. list-table:: SRAM macros (sizes from the kit's LEF)
   :header-rows: 1

   * - Role
     - Instances
     - Macro
     - Count
     - Words x bits
     - Size (µm)
   * - slot bank of way ``w``, slot ``s``
     - ``u_slot_w<w>_s<s>``
     - ``fakeram_256x64``
     - 16
     - 256 x 64
     - 16.72 x 42.00
   * - tag bank of way ``w``
     - ``u_tag_w<w>``
     - ``fakeram7_256x32``
     - 2
     - 256 x 32
     - 8.36 x 42.00
   * - BTB data, slots 0 to 3 and 4 to 7
     - ``u_btb_data_lo``, ``u_btb_data_hi``
     - ``fakeram7_64x256``
     - 2
     - 64 x 256
     - 33.25 x 46.80
   * - BTB tag
     - ``u_btb_tag``
     - ``fakeram7_64x28``
     - 1
     - 64 x 28
     - 14.63 x 6.00

Together the 21 macros hold 313,088 bits and cover 15,138 µm². Each is single-ported, with
one address, one write enable and no write mask, and has its signal pins on M4 along its
west edge (in ``R0``). Each stands behind a wrapper (``dic_ram_slot``, ``dic_ram_tag``,
``dic_ram_btb_data``, ``dic_ram_btb_tag``) that keeps the kit's pin names, and the macro
inside is ``u_ram``.

The kit's simulation models of the two 256-word macros OR a write into the old word, and
those of the two 64-word macros are empty. The testbench therefore uses the project's
models of all four. They write the word plainly and make ``rd_out`` unknown after a write
or after a cycle with ``ce_in`` low, so the design cannot come to rely on a held output.

Units
-----

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``dic``
     - top
     - ports, instances and wires only
   * - ``dic_fill``
     - ``u_fill``
     - skid buffer, header decode with tail prefix sums, lanes, write stage
   * - ``dic_lane``
     - in ``u_fill``
     - one expansion lane (head select, tail realignment, slot format)
   * - ``dic_fetch``
     - ``u_fetch``
     - index select, tag check, way select, replay, pointer correction, BTB hand-over,
       output queue
   * - ``dic_btb``
     - ``u_btb``
     - BTB lookup, target array, allocation from updates
   * - ``dic_miss``
     - ``u_miss``
     - redirect and update inputs, outstanding requests, ``miss_*``, restart after a fill
   * - ``dic_sweep``
     - ``u_sweep``
     - sweep of both tag banks and the BTB after a core reset and on command
   * - ``dic_ahb``
     - ``u_ahb``
     - AHB-Lite slave and registers (``hclk``)
   * - ``dic_csr_sync``
     - ``u_csr_sync``
     - the crossings between ``hclk`` and ``clk``
   * - ``dic_counters``
     - ``u_counters``
     - event counters (``clk``)
   * - ``dic_reset_sync``
     - ``u_core_reset_sync``, ``u_fabric_reset_sync``
     - reset synchronisers
   * - ``dic_sync``, ``dic_clock_gate``
     - inside the units
     - two-flop synchronisers, ICG cells
   * - ``dic_ram_*``
     - one per macro
     - macro wrappers

The floorplan finds the macros by these instance names.

Delivery pipeline
-----------------

Delivery runs in four stages, and one packet enters the output queue per cycle:

1. Select. The index select drives the address of all 16 slot banks and both tag banks.
2. Read. The banks return the packet and its tag entry. The tag is checked against the
   address expected for the packet, and the way is chosen.
3. Land. The packet, the target's packet on a BTB hit, or a fill handed over by the
   write stage (section Miss unit), is loaded into the 542-bit
   landing register (address, slot count and slots).
4. Out. The packet enters the output queue, whose head register drives ``pkt_*``.

The tag compare and the BTB hit select only the landing register's input, one mux level
over about 512 loads. The queue entries load from the landing register and from each
other, with selects and clock-gate enables that come from flip-flops. The land stage was
added after the first placement, where the compare fanned out into all three queue
entries and missed setup by 358 ps on placement estimates (run place_1; an estimate, as is
every timing figure through an SRAM).

The next-packet pointer in each tag entry names the set and way expected to hold the
packet at the entry's address plus 32. It is always sequential, so the address expected
for each packet is the previous one plus 32, and the tag check can confirm it. The way is
known a cycle ahead, so a pointer read enables only the eight slot banks of that way and
the way select in the read stage comes from a register. The path from the tag bank's
output through the pointer field and the index select to the address pins of all 18 banks
is the first single-cycle loop.

The index select has three sources, in this priority:

- the registered source, when it holds a request,
- the successor (``target + 32``) of a BTB hit,
- the next-packet pointer of the packet in the read stage.

A read for a BTB successor or for a restart enables both ways, and the read stage picks
the way by comparing both tags.

A tag mismatch in the read stage starts a replay. The expected address goes to the
registered source as a restart that reads both ways, and every younger packet and BTB
result is discarded. A packet is used, and a BTB hit on it is taken, only when that packet
passed its tag check. When the replay finds the packet in the other way, the predecessor's
tag entry, kept from its read, is written back with the corrected way in one stolen cycle.
The whole entry is kept because the tag banks have no write mask. When neither way holds
the packet, the miss unit requests it. A fill writes the pointer with set + 1 and the way
that the round-robin bit of set + 1 names, because that is where the next bundle of a
sequential fill stream will be written.

The BTB macros are addressed with the packet in the read stage, so the BTB is read one
packet behind the slot banks. Its result arrives while the slot banks deliver that
packet's fall-through successor. On a hit (with ``CTRL.btb_enable`` set) the packet ends
in a predicted taken branch. The fall-through packet is then replaced in the queue by the
target's packet from the BTB data banks, and the index select takes the target's
successor. The BTB address select has three sources of its own: the packet in the read
stage, the target after a hit, and an allocation write. While the stream waits for a
fill, the first source takes the address of the bundle in the fill write stage for the
lookup of a hand-over. Both inputs of that choice and its select come from flip-flops and
sit ahead of the hit select, so the BTB loop keeps its budget. Because the target's entry is read
in the following cycle, a target that ends in a taken branch, such as a one-packet loop,
is predicted as well. The path from the BTB tag bank through the compare and the index
select to the bank address pins is the second single-cycle loop.

The registered source is chosen from conditions that all come from flip-flops, and the
chosen source drives the banks in the same cycle. A fill is written at the end of the cycle
in which it is chosen. The sources rank in this fixed priority:

1. restart (a redirect or a replay),
2. fill write,
3. pointer correction,
4. BTB allocation read,
5. invalidation sweep.

A fill write takes the banks for one cycle. A fill that the current stream requested is
written at once, and a fill of an older stream waits for an idle delivery cycle for at
most two cycles. A fill of the bundle that the stream waits for is also handed to the
landing register in the cycle of its write, so a run of absent bundles is delivered
without reading the banks (section Miss unit). A fill of the restart's own bundle is written before the restart select,
so its target is presented one edge later than on a hit. A redirect flushes every packet of the old stream that the front end
has not accepted, and it outranks a pending fill write, which holds its bundle while
``fill_ready`` falls through the skid buffer. A redirect that hits therefore presents its
target packet four edges after the edge that accepts it (restart register, select, read,
land), or five when its own fill is written first, against the limit of five cycles in *Interface of the decoded-instruction
cache*, section Packet delivery.

``pkt_ready`` arrives late and drives flip-flops only, so the select cannot look at it.
The queue keeps a credit count instead. The landing register holds its packet while the
queue is full, and a select is made only when the three queue entries and the landing
register have room for that packet and for every packet already in the read and land
stages. One packet per cycle needs four places, so three entries of 546 bits (512 data
bits, the valid bits of slots 7 to 1 and the 27 address bits; slot 0 always holds an
instruction, so its valid bit is a constant) and the landing register are enough, and the
head entry is the output register. An allocation read takes a place like a packet, and the
BTB is written from the landing register in the cycle after the read. A hand-over takes
two places, one for its own packet and one for the target's packet that its BTB lookup
may bring in the next cycle. A hand-over that follows a hand-over in the previous cycle
uses the place reserved there and needs only one more.

A bundle may be held in both ways of its set (section Miss unit). A read of both ways that
hits in both takes way 0, for the packet, for an allocation read and for the way that a
pointer correction writes.

Fill pipeline
-------------

The bundle format follows *Parallel instruction decoding for DSP controllers with
decoupled execution units*, section 3.1.5 and section 5.2. The field positions and the
expansion of malformed bundles are those of *Interface of the decoded-instruction cache*,
section Bundle format. The fill pipeline has four stages:

1. a two-entry skid buffer, with ``fill_ready`` from a flip-flop,
2. header decode, with prefix sums of the tail lengths that place the tails,
3. the lanes, each of which realigns one head with its tail into a slot,
4. the write stage, which writes eight slot banks and the tag bank of the victim way in
   one cycle.

The miss unit matches the address against its outstanding requests while the bundle is
in the decode and lane stage, and the write stage receives the result with the bundle as
flip-flops: the matched entry, whether the request is live and wanted by the stream, the
victim way and the pointer way. A bundle is therefore written in its first cycle in the
write stage, and the pipeline takes one bundle per cycle. A bundle that matches no live
request leaves the write stage in its first cycle without being written. The write stage
holds while a restart takes the banks.

The lane count is the parameter ``LANES`` of ``dic``, from 4 to 8, and the plan is 8. With 8
lanes the pipeline expands one bundle per cycle. With fewer, a bundle of more instructions
than lanes takes two passes. The count is chosen from the placed and hold-repaired
instance count, and 8 stays unless that count runs clearly over the size. Each lane
removed saves about 1,100 cells (planned). Note that fewer lanes bring the fill rate below
one bundle per cycle for each bundle longer than the lane count. The delivery limits in
*Interface of the decoded-instruction cache*, section Packet delivery, do not allow that,
so a smaller count needs that limit changed first.

Miss unit
---------

The miss unit keeps a table of 16 outstanding bundle requests. An entry holds the bundle
address (27 bits), its state (free, pending or sent), a mark that an invalidation sets, and
a bit that says whether it was made since the last redirect. The table never holds one
address twice, whatever the states of its entries.

Requests run ahead of delivery on a sequential run of absent bundles. When a lookup finds
the stream's next bundle ``A`` absent, the stream waits for ``A``, and the miss unit makes
requests for ``A``, ``A + 32``, ``A + 64`` and onwards, one address per cycle and without a
tag lookup. A request is sent on ``miss_*`` once. While ``miss_ready`` stays high it goes
out in the cycle after it is made. Requests that wait behind the one on ``miss_*`` keep
their order in a queue of 16 entry numbers, so requests always leave in the order made,
which within a run is address order. The run ahead takes one address per cycle. It passes
over an address that already has an unmarked entry and waits at one whose entry is
marked, until that entry's old fill has been dropped. It holds while the table is full and
while it is 16 addresses ahead of the bundle that the stream waits for, and ``miss_ready``
low holds the requests in the table. Addresses and distances are taken modulo 2\ :sup:`27`
bundles.

A fill of the bundle that the stream waits for is written and, in the same cycle, handed
to the landing register as the stream's next packet. Its BTB lookup is made in that cycle,
and the stream then waits for the next address. The stream therefore takes a run from the
fills at one packet per cycle and never reads the banks while it waits. A hand-over needs
room in the queue (section Delivery pipeline), no packet or allocation in the read stage,
no BTB write, no restart pending and no redirect in the cycle before. When one of these is
missing, the fill is held in the write stage for up to two cycles, with ``fill_ready``
falling through the skid buffer, so a short stall of the queue or an update allocation
costs one cycle per cycle of stall. After two cycles the fill is written alone, which keeps
every accepted fill resident in bounded time, and a restart resumes delivery there as
after a miss.

The stream stops waiting when:

- a redirect, an invalidation command or a core reset arrives,
- the BTB predicts a taken branch for a packet handed over. The target's packet follows
  from the BTB as on a hit, delivery goes on from the banks, and the fall-through fill in
  the write stage is written without a hand-over,
- a fill that the stream waits for is written without a hand-over,
- a hand-over is made after a fill for another address of the run, from the awaited
  bundle up to the run's next request, has been written while the run was open. That
  bundle may be one that the stream will wait for later, an answer out of order or a
  request of an older stream that the run passed over, and no second fill of it will
  come. The stream therefore does not wait again but restarts at the successor of the
  packet handed over, from the banks, in the cycle after the BTB result. A BTB hit on that
  packet takes precedence, and the stream goes on at the target's successor as on a hit.
  The next request itself counts as part of the run, because the run can pass over its
  entry in the cycle in which its fill is written. The flag that records such a fill
  clears when a new run opens.

The first two close the run. In the other cases the run stays open, but no request is
made while the stream reads from the banks. A stream miss on a bundle that has an unmarked
request and lies 1 to 16 bundles behind the run's next address takes the run up again
where it stopped, so the bundles that it has brought in are not requested again. Any
other stream miss opens a new run at the missed bundle. Requests already made stay
outstanding when a run closes and their fills are written, as fills of the current stream
until the next redirect. After a predicted branch they therefore take up to 15 bank
cycles from delivery. Making them wait for idle cycles would only spread those cycles,
and dropping them would make a later miss on one of them wait for the drop. A redirect
frees the requests that have not been presented on ``miss_*``, as an invalidation does.

A stream that reads from the banks while fills of its own run are still arriving meets
them through the miss path. Its read of a bundle whose fill has not been written misses,
the stream waits inside the run, and the fills that follow are handed over again.

An update allocation waits while fills are written, as it waits for a restart, so during a
run of fills ``upd_ready`` stays low until the run's fills stop.

A request ahead may name a bundle that is already resident, because no lookup is made. Its
fill is written into the victim way like any other, so a bundle can be held in both ways
of its set. Both copies hold the same expansion, since the L1 content at an address changes
only across an invalidation or a core reset and both sweep the tag banks. A read of both
ways takes way 0 when both hit (section Delivery pipeline). Checking the other way before
a fill write would need a tag read, which costs a bank cycle per bundle.

The lookup result is registered, and the allocation and the table compares run in the
next cycle, which keeps the tag compare out of the table's logic. A request that a lookup
finds therefore reaches ``miss_valid`` two edges after its lookup. Three rules keep the
registered lookup safe:

- it is also compared with the fill written in its own cycle, so a bundle written in
  either cycle restarts delivery instead of being requested again,
- an invalidation command, a core reset and a redirect cancel its wait and its
  allocation,
- an invalidation command and a core reset cancel a BTB allocation in flight, and a
  redirect does not. A lookup registered at the edge that accepts a redirect is dropped,
  and a request that it allocated before that edge is freed by the redirect unless it is
  on ``miss_*``.

A fill is compared with the table in the decode stage and takes the first sent entry of
its address that no bundle in the write stage holds, so a second fill of one address finds
no entry. The victim way and the pointer way are also taken in the decode stage, with the
round-robin bit turned when the fill in the write stage writes the same set (or, for the
pointer, the next set) in that cycle. The entry is freed when its bundle leaves the write stage, written or, when the
entry is marked, dropped. The L1 may answer in any order. A matched fill is written into
the round-robin victim way of its set. A fill that matches no request is accepted and
dropped. A redirect leaves the sent requests and the one on ``miss_*`` in place and frees
the others. An invalidation marks each sent request so that its fill is dropped, and frees
the others.

The table is sized for one request per cycle over the whole round trip. A request made in
cycle ``c`` is on ``miss_*`` in cycle ``c + 1`` and transferred at its end. The L1 answer
latency ``L`` counts from that edge to the edge that transfers the fill. The bundle then
spends one cycle in the skid buffer's main entry, one in the decode stage, where it is
matched, and one in the write stage, where it is written and its entry freed at the end of
cycle ``c + L + 4``. The entry can be chosen again in cycle ``c + L + 5``, so one request
per cycle needs ``L + 5`` entries:

.. list-table:: Request table size
   :header-rows: 1

   * - L1 answer latency ``L`` (cycles)
     - Entries for one bundle per cycle
     - Rate with 16 entries (bundles per cycle)
   * - 1
     - 6
     - 1
   * - 11
     - 16
     - 1
   * - 16
     - 21
     - 16 / 21 = 0.76

The table has 16 entries, which hold the rate for an L1 that answers in order, with one latency
of at most 11 cycles for every request. When the stream waits for the bundle of the request
made in cycle ``c``, the run is ``L + 5`` addresses ahead of it, so the distance limit of 16 and the table give the same bound. The
table costs 16 x 31 flip-flops, the order queue 16 x 4, and two sets of 16 address
comparators (the request candidate and the fill in the decode stage). The plan allowed about
2,200 cells for them, and synthesis of the whole change measured more (section Instance
budget).

An update allocates a BTB entry in two steps. The first reads the target's packet from
both ways of the slot banks through the delivery pipeline, in a cycle that delivery leaves
idle or, after a wait that the RTL bounds, in a stolen cycle, and takes a place in the
output queue like a packet. The target's packet lands in the landing register, and in the
next cycle the BTB tag bank, both BTB data banks and the target array are written from it.
Delivery stalls for that cycle. An update whose target is not resident is dropped, and ``upd_ready`` falls while an
allocation is pending.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Drives
   * - ``clk``
     - 860.16 MHz (7 x 122.88 MHz)
     - 1,162.57 ps
     - the core domain, which is everything except the AHB slave
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 2.5 ns
     - the fabric domain (AHB slave and its registers)
   * - both, in ``shift``
     - 100 MHz
     - 10 ns
     - scan shift, with ``scan_en`` and ``test_mode`` high

The block is timed in two modes, ``func`` and ``shift``. Setup uncertainty is 35 ps and
hold uncertainty 8 ps on both clocks. All crossings are in ``dic_csr_sync``, which uses
``dic_sync`` for the synchronising flip-flops.

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``CTRL.btb_enable``, ``CTRL.count_enable``
     - ``hclk`` to ``clk``
     - two-flop synchroniser per bit (levels)
   * - invalidate command and its completion
     - ``hclk`` to ``clk`` and back
     - four-phase level handshake
   * - counter snapshot (request, 32-bit value, acknowledge)
     - ``hclk`` to ``clk`` and back
     - four-phase level handshake, value held stable while the request is high
   * - ``core_ready``
     - ``clk`` to ``hclk``
     - two-flop synchroniser, combined with the raw ``rst_n`` synchronised on ``hclk``
   * - reset state of the other domain
     - raw ``rst_n`` to ``hclk``, raw ``hresetn`` to ``clk``
     - two-flop synchroniser
   * - ``rst_n``, ``hresetn``
     - port to the port's domain
     - ``dic_reset_sync``

The crossings and both reset inputs are bounded by ``set_max_delay`` of one core period
(1,162.57 ps) without clock latency, and their hold checks are cut. One core period is
shorter than a cycle of either destination clock, so the value of a handshake has settled
before the synchronised request that qualifies it is used.

The four-cycle ``rst_n`` rule of the interface needs a tighter budget. Counted from the fall
of ``rst_n`` at the port, the first stage of ``u_core_reset_sync`` takes it by the edge at
``d_r + T``, ``core_ready_launch`` clears two edges later, and the fall reaches the first
stage of ``u_core_ready_sync`` by ``d_r + 3T + t_cq + d``. The rise of ``rst_n`` at ``4T``
reaches the first stage of ``u_rst_n_sync`` at ``4T + d_r2``. Both fabric stages are
sampled by the same ``hclk`` edge, so the fabric never sees ``rst_n`` high with
``core_ready`` still high while ``d_r - d_r2 + t_cq + d + s < T``. Here ``s`` is the late
clock arrival of ``core_ready_launch`` less the early one of the first stage of
``u_core_reset_sync``, plus the late arrival of the first stage of ``u_rst_n_sync`` less the
early one of the first stage of ``u_core_ready_sync``.

.. list-table:: Budget of the ``rst_n`` pulse (T = 1,162.57 ps)
   :header-rows: 1

   * - Term
     - Bound
     - Held by
   * - ``d_r``, port to the first stage of ``u_core_reset_sync``, with its setup
     - 400 ps
     - ``set_max_delay`` in ``func.sdc``, at every corner
   * - ``t_cq + d``, ``core_ready_launch`` to the first stage of ``u_core_ready_sync``, with
       its setup
     - 500 ps
     - ``set_max_delay`` in ``func.sdc``, at every corner
   * - ``d_r2``, port to the first stage of ``u_rst_n_sync``
     - at least 0 ps
     - a delay cannot be negative
   * - ``s``, the clock arrivals above
     - below 262.57 ps
     - ``make check-clocks``, at both corners

Each bound is about three times its path's routed delay. In run pass_12 at SS the two paths
take 126.6 and 156.1 ps with their setup (sign-off slack 273.4 and 343.9 ps), and ``s`` is
70.8 ps (``make check-clocks``), most of it in the ``clk``
tree, since the ``hclk`` tree is small.

Each reset is synchronised in its domain into a synchronous active-high reset (``rst`` on
``clk``, ``hrst`` on ``hclk``), and no flip-flop has an asynchronous reset. ``test_mode``
holds both inactive. What a reset of one domain alone does at the ports is given in
*Interface of the decoded-instruction cache*, section Resets. The RTL implements it as follows:

- A core reset returns the core units to idle and clears the counters. SRAM contents
  survive it, so ``dic_sweep`` then writes both tag banks one set per cycle for 256
  cycles, and the 64 BTB entries in the first 64 of them. The core ports stay not ready
  until the sweep ends, and ``core_ready`` rises then.
- A fabric reset returns the registers to their reset values, and the core domain picks
  up ``CTRL`` through its synchronisers.
- The handshake flip-flops on both sides are cleared by either reset, because each domain
  synchronises the other's raw reset port. A reset on one side therefore cannot start a
  command or leave a request hanging on the other.
- ``STATUS.core_ready`` combines the synchronised ``core_ready`` with the synchronised raw
  ``rst_n``, so it falls within two ``hclk`` cycles even while ``clk`` is stopped. While it
  is low the slave answers accesses to core-domain functions at once.

Scan
----

The block has full scan with mux-D scan flip-flops (ASAP7 ``SDFH*``). A project script
swaps them in after synthesis, because the flow's ``scan_replace`` crashes on ASAP7. There
are eight chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 6 hold the ``clk``
flip-flops and chain 7 the ``hclk`` ones, so no chain mixes clocks. The chains are
stitched after placement, in placement order and balanced within their clock, and until
then ``scan_out`` is tied low in the RTL. Clock gates are ICG cells behind
``dic_clock_gate`` with ``scan_en`` as their test enable, so all gated clocks run during
shift. ``test_mode`` holds both synchronised resets inactive, which lets the reset
flip-flops be tested.

Floorplan
---------

The die has a 2:1 aspect ratio with the long edge south. Its size was fixed at RTL freeze,
where the netlist of pass 3 (3,678 µm² of synthesised cells and 15,138 µm² of macros) gave
46 % utilization, counted as cells plus macros over the core area. The floorplan script
takes the outline as given, and the floorplan check holds the die to it:

.. list-table:: Outline, fixed at RTL freeze
   :header-rows: 1

   * - Item
     - Size (µm)
   * - die
     - 292.68 x 146.34 (42,831 µm², limit 42,900 µm²)
   * - core
     - 288.36 x 142.02, inset 2.16 µm on every side, 526 rows

A later netlist changes the utilization, not the outline. The miss unit of design review R20
brings 4,234 µm² of cells, so that the floorplan starts at 47.3 % (run trial_5).

The plan had assumed 5,900 µm² of cells and a die of 308.88 x 154.44 µm. Standard cells
fill only about a fifth of the free rows, so the block is limited by its wiring, and the
bands and channels below are sized for the wires.

The slot banks stand in two rows across the upper part, way 1 against the north band and
way 0 below it, with slot 0 at the west end. Way 0 and way 1 of a slot share a column.
Even slots are mirrored (``MY``, pins east) and odd slots are not (``R0``, pins west), so
slots 0 and 1, 2 and 3, 4 and 5, 6 and 7 face each other across a channel, and each
channel serves four banks. A centre column between slots 3 and 4 holds the two BTB data
banks (``MY``, stacked) facing the tag banks (``R0``, stacked, the BTB tag bank at their
foot) across the control channel. The BTB data stack is 93.6 µm tall against 84 µm for the
bank rows, so the centre column runs down from the north core edge, and the bank rows end
9.6 µm below it.

.. list-table:: Macro placement, lower-left corners (run pass_3)
   :header-rows: 1

   * - Column
     - Instances, south to north
     - Orientation
     - x (µm)
     - y (µm)
   * - slot 0
     - ``u_slot_w0_s0``, ``u_slot_w1_s0``
     - ``MY``
     - 2.160
     - 50.448, 92.544
   * - slot 1
     - ``u_slot_w0_s1``, ``u_slot_w1_s1``
     - ``R0``
     - 35.890
     - 50.448, 92.544
   * - slot 2
     - ``u_slot_w0_s2``, ``u_slot_w1_s2``
     - ``MY``
     - 52.610
     - 50.448, 92.544
   * - slot 3
     - ``u_slot_w0_s3``, ``u_slot_w1_s3``
     - ``R0``
     - 86.340
     - 50.448, 92.544
   * - BTB data
     - ``u_btb_data_lo``, ``u_btb_data_hi``
     - ``MY``
     - 103.060
     - 50.448, 97.344
   * - tags
     - ``u_btb_tag``, ``u_tag_w0``, ``u_tag_w1``
     - ``R0``
     - 174.990
     - 53.952, 60.048, 102.144
   * - slot 4
     - ``u_slot_w0_s4``, ``u_slot_w1_s4``
     - ``MY``
     - 189.620
     - 50.448, 92.544
   * - slot 5
     - ``u_slot_w0_s5``, ``u_slot_w1_s5``
     - ``R0``
     - 223.350
     - 50.448, 92.544
   * - slot 6
     - ``u_slot_w0_s6``, ``u_slot_w1_s6``
     - ``MY``
     - 240.070
     - 50.448, 92.544
   * - slot 7
     - ``u_slot_w0_s7``, ``u_slot_w1_s7``
     - ``R0``
     - 273.800
     - 50.448, 92.544

Backs of neighbouring columns abut, and slots 0 and 7 stand on the core edges. Every macro
sits on the M4 pitch, which puts its pins on M4 tracks. Macros of one column stand two M4
tracks (96 nm) apart. The lowest read-data pin of an SRAM lies 48 nm above its bottom edge,
and the M4 obstruction of a macro abutting below counts as wide metal, which needs 72 nm; in
pass 2 each of the 11 abutments left one M4 spacing fault. The free width is shared between
the channels in proportion to the SRAM signal pins that each one faces (552 for a slot
channel, 1,252 for the control channel):

.. list-table:: Bands and channels (run pass_3)
   :header-rows: 1

   * - Region
     - Size (µm)
     - Contents
   * - south band
     - 48.29 tall
     - output queue of each slot above its pins, the lanes, fill registers, miss unit,
       target array and the delivery logic
   * - bank rows
     - 2 x 42.00 tall
     - slot banks of way 0 and way 1
   * - north band
     - 9.60 tall
     - no rows, since rows under 14 µm beside a macro get no tap; pins and wires only
   * - slot channels
     - 17.01 wide
     - SRAM pin access, hold buffers and repeaters of four banks
   * - control channel
     - 38.68 wide
     - pin access and hold buffers of the centre macros

Rows keep 1.08 µm from every macro, and rows narrower than 14 µm beside a macro are
removed, including the strip beside the tag banks where the BTB tag bank is 6.27 µm wider
than the tag banks above it. The slot channels are narrower than the 20 µm that their nets
would need on M5 and M7 alone, so the read and write data also cross over the banks on M5
to M7. The AHB slave and its registers have no room in the north band and are placed with
the rest of the logic. The orientations and keep-outs are checked on each placed run by
``scripts/check_floorplan.py``.

The placer puts the index select and the tag check in the south band below the control
channel rather than inside it. The address then travels about 280 µm to the farthest bank,
against the planned 150, and the loops still close after setup repair (run place_3).

Pins sit on M5 on the south and north edges, each bus with bit 0 at its west end. The
south edge holds the five valid/ready interfaces in the front end's order:

- under the west bank rows, slots 0 to 3. Each slot's 64 bits of ``pkt_data`` and its bit
  of ``pkt_slot_valid`` take 65 pins at four M5 tracks (0.192 µm), 12.5 µm of the slot's
  quarter of the span.
- under the centre column, at three M5 tracks (0.144 µm), since 458 pins at four tracks
  would need 88 µm where the column has 86, in this order: ``pkt_valid``,
  ``pkt_ready``, ``pkt_addr``, ``redir_valid``, ``redir_ready``, ``redir_addr``,
  ``upd_valid``, ``upd_ready``, ``upd_branch``, ``upd_target``, ``miss_valid``,
  ``miss_ready``, ``miss_addr``, ``fill_valid``, ``fill_ready``, ``fill_addr``,
  ``fill_data``.
- under the east bank rows, slots 4 to 7, as for slots 0 to 3.

The north edge holds, west to east:

- over the west bank rows: ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
  ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
  ``ahb_hrdata``, ``hclk`` and ``hresetn``,
- over the control channel: ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``, so the core
  clock tree starts near the centre line,
- over the east bank rows: ``scan_in`` and then ``scan_out``.

This makes 978 pins south and 108 north. The order is written once, in one file that both
the flow and the hand-off read (``flow/dic/pin_order.txt``). Signals route on M1 to M7,
and only power uses M8 and M9.

Power
-----

Power straps run on M8 and M9. The M9 straps are vertical, 1.2 µm wide at a 5.6 µm pitch,
and every one is a block supply pin. Via stacks of at most two cuts per layer join them to
the standard-cell rails on M1 and M2, and stacks of up to six cuts to the M4 supply bars of
each macro. The pitch puts no M9 strap edge within 0.3 µm of a macro edge, and every macro
is crossed by both nets.

The M8 straps are horizontal, 0.12 µm wide, one pair of ``VDD`` and ``VSS`` every 2.16 µm
(eight rows), and each lies midway between two rails, joined to the M9 straps above it.
M8 runs parallel to the rails, so a strap over a rail would end that rail's stacks, and
pdngen then leaves the rail unconnected (PDN-0178, PDN-0179). Between the rails the straps
clear the neighbouring stacks by 55 nm. Inside the block every M9 strap is fed along its
length, so the M8 straps carry little current here. They join the straps of both nets
across the block for a parent that feeds fewer points. The pdn stage fails on any of
PDN-0178, PDN-0179 or PDN-0195, and the floorplan check holds both nets to straps on M8
and M9 (run pdn_2).

The plan assumes 3 mW for each data macro (16 slot banks and 2 BTB data banks) and 1.5 mW for
each other macro (2 tag banks and the BTB tag bank), 58.5 mW of macros in all. Cell power
comes from the activity of the testbench workload. Static IR drop must stay under 3 % of
the supply on each rail. An IR drop or power figure that rests on the assumed macro power
is reported as an estimate.

.. list-table:: Static drop on the placed design, 0.63 V, default activity (estimates)
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VSS``
     - Run
   * - M9 1.6 µm at 6.4 µm, macro grid halo 1.08 µm
     - 19.5 mV, 3.09 %
     - 14.2 mV, 2.26 %
     - pdn_2
   * - M8 and M9 as above
     - 8.3 mV, 1.32 %
     - 12.6 mV, 2.00 %
     - pdn_2

The old grid lost 1,056 stack sites to the macro halo and to M9 strap edges over macros
(PDN-0195), which set its drop at the BTB tag bank.

Timing budgets
--------------

Setup is timed at SS, 0.63 V, 100 C, with a 5 % derate on cells and nets and 35 ps setup
uncertainty. The kit's SRAM views hold one typical corner, so their arcs take a 10 %
derate, which makes the 218 ps clock to output 240 ps and the 50 ps setup 55 ps. Scan
flip-flops (LVT, at SS) give about 90 ps clock to output and 30 ps setup. Port budgets
count from the mean clock arrival at the port registers, which may spread by up to 30 ps.
In the table, "derate" is 5 % of the cell and wire delay listed before it, and "clock" is
45 ps of skew and clock-path derate between two registers.

.. list-table:: Setup budgets in ps (period 1,162.57 ps)
   :header-rows: 1

   * - Path
     - Made of
     - Total
     - Allowed
     - Margin
   * - next-packet loop
     - tag bank clock to output 240, pointer way select 30, index select 35,
       distribution to 18 macros over up to 180 µm 150, address setup 55, derate 11,
       clock 45, uncertainty 35
     - 601
     - 1,163
     - 562
   * - BTB loop
     - BTB tag clock to output 240, compare and its qualification 60, index select 35,
       distribution 150, address setup 55, derate 12, clock 45, uncertainty 35
     - 632
     - 1,163
     - 531
   * - restart read into the landing register
     - tag bank clock to output 240, compare 60, way select to 542 muxes along the south
       band 100, mux 30, wire 20, setup 30, derate 11, clock 45, uncertainty 35
     - 571
     - 1,163
     - 592
   * - ``pkt_*`` out (520 outside)
     - clock to output 90, port buffer 30, wire 15, derate 7, spread 30, uncertainty 35
     - 207
     - 643
     - 436
   * - ``miss_*`` out (465 outside)
     - as ``pkt_*``
     - 207
     - 698
     - 491
   * - ``redir_*``, ``upd_*`` in (580 outside)
     - input buffer 30, wire 15, setup 30, derate 2, spread 30, uncertainty 35
     - 142
     - 583
     - 441
   * - ``fill_*`` in (465 outside)
     - as ``redir_*``
     - 142
     - 698
     - 556
   * - ``pkt_ready`` to the queue head
     - buffer tree to 548 load selects along the south band 180, mux 30, setup 30,
       derate 11, spread 30, uncertainty 35
     - 316
     - 643
     - 327
   * - ``ahb_*`` (1,250 outside, 2,500 period)
     - register, read mux and buffer 180, wire 40, derate 11, spread 30, uncertainty 35
     - 296
     - 1,250
     - 954

Both loops close in one cycle with more than 500 ps to spare. That margin is kept for the
SRAM delay at SS, which the typical views do not give, and for the address distribution,
which is the least certain figure. The first three rows rest on the typical SRAM views and
are estimates. The BTB hand-over into the landing register has the shape of the restart read, with
the BTB data arriving from the centre column before the select does. The ports keep more
than 300 ps each, because each port is registered next to its pins, and ``pkt_ready`` only
selects which entry the head register loads.

Each SRAM input needs 50 ps of hold at all corners, since the views have a single corner.
The two loops start at an SRAM output with about 196 ps of early clock to output and need
no repair. Paths from flip-flops (the registered source and the write data) do need it.
Their hold buffers must go before the index select and not on the shared address nets,
because about five buffers cost about 175 ps at SS, a third of the loop margin. The SRAM
clock pins join the register clock tree after it is built, which keeps their arrival near
the flip-flops' and the repair small.

Instance budget
---------------

.. list-table:: Instances (planned)
   :header-rows: 1

   * - Part
     - Flip-flops
     - Other cells
   * - fill, with 8 lanes
     - 1,500
     - 11,000
   * - delivery, the landing register and the three-entry output queue
     - 2,183
     - 5,600
   * - BTB with the target array and its successor sets
     - 2,304
     - 3,500
   * - miss unit with 16 request entries, redirect and update inputs, replacement bits
     - 1,000
     - 3,500
   * - AHB slave, crossings, counters, sweep
     - 500
     - 1,300
   * - hold buffers on the SRAM inputs
     -
     - 9,160
   * - scan-path hold buffers
     -
     - 2,000
   * - repeaters and timing repair
     -
     - 2,140
   * - port buffers
     -
     - 1,100
   * - clock tree
     -
     - 600
   * - total
     - 7,487
     - 39,900

Synthesis gives the first five rows, 31,800 instances. The last five are added in
placement, clock tree synthesis and repair. The SRAM inputs are counted from the macros' pins
(address, chip enable, write enable and write data), and leave out the clock pins, which
belong to the clock tree:

.. list-table:: SRAM inputs
   :header-rows: 1

   * - Macro
     - Inputs each
     - Count
     - Inputs
   * - ``fakeram_256x64``
     - 8 + 1 + 1 + 64 = 74
     - 16
     - 1,184
   * - ``fakeram7_256x32``
     - 8 + 1 + 1 + 32 = 42
     - 2
     - 84
   * - ``fakeram7_64x256``
     - 6 + 1 + 1 + 256 = 264
     - 2
     - 528
   * - ``fakeram7_64x28``
     - 6 + 1 + 1 + 28 = 36
     - 1
     - 36
   * - total
     -
     - 21
     - 1,832

At about five hold buffers each, the 1,832 inputs take 9,160 cells, the largest addition
after placement. The plan sums to 46,800 instances against the target of about 48,000,
of which the request table and the fill hand-over take about 2,300. Synthesis measured
more: ``make synth`` on the changed RTL (commit ``897adba``) gives 35,813 cells and 7,564
flip-flops (19,039 µm² with the macros), against 30,370 cells and 7,073 flip-flops for
the RTL before the change, so the change costs about 5,400 cells. The first placed and
hold-repaired count of the changed RTL decides whether the block still holds its size. Well
taps and end caps are physical cells and are counted apart. The size is judged on the
placed and hold-repaired design, since synthesis holds none of the last five rows. If it
still falls short, the planned size is corrected, and nothing is added to reach it.

.. list-table:: Planned figures, to be replaced by the runs that measure them
   :header-rows: 1

   * - Figure
     - Planned
     - Measured by
   * - synthesised cell area
     - 5,900 µm²
     - synthesis
   * - synthesised instances
     - 29,500
     - synthesis
   * - placed and hold-repaired instances
     - 44,500
     - the first placed and hold-repaired run
   * - die
     - 308.88 µm x 154.44 µm
     - fixed at RTL freeze
   * - lanes
     - 8
     - the placed instance count
   * - cells per lane
     - 1,100
     - synthesis

Release 1.2: counters that clear when read
------------------------------------------

The counters' new behaviour is given in *Interface of the decoded-instruction cache*,
section Counter reads. Release 1.1's RTL and scripts stay frozen, and release 1.2 is made as
an engineering change order on release 1.1's routed database.

Logic change
~~~~~~~~~~~~

Only ``dic_counters`` changes. The capture pulse (``snapshot_capture``) and the index
(``snapshot_index``, which is ``u_csr_sync.count_index``) already reach it for the
snapshot register. The counter that the snapshot selects, with index 4 to 7 taking
``MALFORMED`` as the snapshot's multiplexer does, is loaded at the capture with its event
flip-flop (``count_hit`` and its peers), so that it holds 0, or 1 when an event is added at
that edge. Otherwise each counter increments on its event flip-flop as before, and the core
reset clears it first. No flip-flop, memory or synchroniser is added, and no register is
renamed, so the 160 counter flip-flops are the only registers whose next state changes.

The paths from ``u_csr_sync.count_index`` into the 160 counter flip-flops are a new
crossing from ``hclk`` to ``clk``. They have the snapshot's scheme: the index is loaded at
the start of a read and held until the handshake has returned, and the counters use it only
in the cycle of ``snapshot_capture``, which follows the synchronised request. The existing
``set_max_delay`` of one core period between the clocks bounds them with the rest.

Change order
~~~~~~~~~~~~

The change order starts from release 1.1's final database as the build rebuilds it. It
synthesises the changed RTL with the same script, takes the fan-in cones of the 160 counter
flip-flops from that netlist into the database, and removes the gates of the old cones
that then drive nothing. The new gates are placed near their loads with every other cell
locked, and only the changed nets are routed. Repairs of slew, setup and hold touch only
the new gates and nets. The block has no spare cells, so the change order is an all-layer
one. Ports, pins, outline, the clock tree, the placement of every existing cell, the scan
chains, the macros and the M8 and M9 straps stay as they are, and the change order's own
sign-off configuration checks them against the start database.
