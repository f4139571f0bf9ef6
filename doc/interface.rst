Interface of the decoded-instruction cache
==========================================

The decoded-instruction cache (``dic``) sits between the L1 instruction cache and the
front end of one vector DSP core. It takes 256-bit compressed bundles on its fill port,
expands each into a packet of up to eight 64-bit slots, keeps the packets in SRAM, and
delivers one packet per core cycle on its packet port. This note gives everything that
can be seen at the ports and registers. The bundle encoding follows *Parallel instruction
decoding for DSP controllers with decoupled execution units*, section 3.1.5 (Heads and
Tails) and section 5.2.

Clocks and ports
----------------

The core domain runs on ``clk`` (860.16 MHz). The fabric domain runs on ``hclk``
(400 MHz) and holds only the AHB-Lite slave. The two clocks are asynchronous. Every
valid/ready port transfers on a rising edge of its clock at which both valid and ready
are high. A valid output, once high, holds its data until it is accepted, except where a
redirect, an invalidation or a reset discards it.

All addresses are byte addresses of 32-byte bundles. Bits [4:0] of an address input are
ignored, and bits [4:0] of an address output are zero.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock, core reset (active low, asynchronous at the port)
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - fabric clock, fabric reset (active low, asynchronous at the port)
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - ``clk``
     - bundle fill from the L1
   * - ``fill_addr``, ``fill_data``
     - in
     - 32, 256
     - ``clk``
     - address and contents of the bundle
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1
     - ``clk``
     - bundle request to the L1
   * - ``miss_addr``
     - out
     - 32
     - ``clk``
     - address of the requested bundle
   * - ``redir_valid``, ``redir_ready``
     - in, out
     - 1
     - ``clk``
     - redirect from the front end
   * - ``redir_addr``
     - in
     - 32
     - ``clk``
     - address of the first packet of the new stream
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1
     - ``clk``
     - taken-branch update from the front end
   * - ``upd_branch``, ``upd_target``
     - in
     - 32, 32
     - ``clk``
     - address of the packet that ends in the branch, and of its target
   * - ``pkt_valid``, ``pkt_ready``
     - out, in
     - 1
     - ``clk``
     - decoded packet to the front end
   * - ``pkt_addr``
     - out
     - 32
     - ``clk``
     - address of the bundle that the packet was expanded from
   * - ``pkt_slot_valid``
     - out
     - 8
     - ``clk``
     - bit ``s`` is set when slot ``s`` holds an instruction
   * - ``pkt_data``
     - out
     - 512
     - ``clk``
     - slot ``s`` is ``pkt_data[64s+63:64s]``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     -
     -
     - scan shift enable, test mode, scan chain inputs (held low in functional use)
   * - ``scan_out[7:0]``
     - out
     -
     -
     - scan chain outputs

Bundle format
-------------

A bundle holds ``N`` instructions, 1 to 8. Each has a fixed 24-bit head and a tail of 0 to
5 whole bytes. The heads are packed from bit 3 upward and the tails from bit 255 downward,
in instruction order.

.. list-table:: Bundle fields
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - ``N - 1``
   * - ``[3+24i+23 : 3+24i]``
     - head ``i``, for ``i < N``
   * - ``[255-8S(i) : 256-8S(i)-8L(i)]``
     - tail ``i``, where ``L(i)`` is its length in bytes and ``S(i)`` is the sum of ``L(k)`` for ``k < i``

.. list-table:: Head fields
   :header-rows: 1

   * - Head bits
     - Field
   * - ``[2:0]``
     - destination unit
   * - ``[5:3]``
     - tail length ``L`` in bytes, 0 to 5
   * - ``[7:6]``
     - register-argument count ``R``, 0 to 3
   * - ``[23:8]``
     - the first 16 bits of the instruction body

The body of instruction ``i`` is the tail above the head's upper 16 bits,
``body = {tail, head[23:8]}``, which is ``16 + 8L`` bits long. Its lowest ``5R`` bits are
the register arguments, five bits each, the first one lowest. The bits above them are the
operation, ``K = 16 + 8L - 5R`` bits long. Bundle bits below bit 0 read as zero.

Slot format
-----------

Every slot has the same fixed fields, so the front end can route an instruction to its
unit and read its registers without decoding the operation. Bits ``[63:8]`` hold the body
unchanged, so the operation follows the ``R`` register arguments and continues into the
register fields that the instruction leaves unused. Every operation bit reaches the slot,
since ``8 + 16 + 8L`` is at most 64.

.. list-table:: Slot fields
   :header-rows: 1

   * - Slot bits
     - Field
   * - ``[2:0]``
     - destination unit
   * - ``[5:3]``
     - tail length ``L`` as expanded (0 to 5)
   * - ``[7:6]``
     - register-argument count ``R``
   * - ``[12:8]``
     - register argument 0 when ``R >= 1``
   * - ``[17:13]``
     - register argument 1 when ``R >= 2``
   * - ``[22:18]``
     - register argument 2 when ``R = 3``
   * - ``[8+5R+K-1 : 8+5R]``
     - operation, ``K`` bits
   * - ``[63 : 24+8L]``
     - zero

A slot ``s >= N`` is all zero, and ``pkt_slot_valid`` has exactly bits ``[N-1:0]`` set.

Malformed bundles
~~~~~~~~~~~~~~~~~

A bundle is malformed when any of its ``N`` instructions has a tail-length field of 6 or 7,
or when its heads and tails overlap
(``3 + 24N > 256 - 8S(N)``, which includes tails that run past bit 0). A malformed bundle
is expanded anyway, with this result:

- a tail-length field of 6 or 7 is taken as 5, also in the tail offsets of later
  instructions and in the overlap test,
- tail bits are read from their positions even where they lie over heads, and bits below
  bit 0 read as zero.

Each malformed bundle accepted on the fill port counts once in ``MALFORMED``, whether it is
then written or dropped.

Packet delivery
---------------

Delivery is idle after a reset and after an invalidation, and starts at the first
redirect. From a redirect to address ``A`` the block delivers a stream of packets: first
``A``, then the successor of each packet it delivered. The successor of packet ``P`` is the
BTB target ``T`` when the BTB holds an entry for ``P`` and ``CTRL.btb_enable`` is set, and
``P + 32`` otherwise (modulo 2\ :sup:`32`). The packet at an address carries the expansion of
the bundle most recently written for that address.

On a hit with ``pkt_ready`` high the block delivers one packet per cycle, predicted taken
branches included. When the next packet's bundle is not resident, the block requests it and
the bundles after it on ``miss_*`` and delivers each from its fill. Delivery then continues
with no further redirect.

.. list-table:: Delivery limits
   :header-rows: 1

   * - Figure
     - Limit
   * - packets per 1000 cycles on hits with ``pkt_ready`` high, no fill written, no
       update allocated and no pointer left naming the wrong way by a refill
     - 1000
   * - requested bundles accepted, written and delivered per 1000 cycles on a run of
       absent sequential bundles, with the L1 answering in order, with one latency of at
       most 11 cycles for every request, ``miss_ready`` and ``pkt_ready`` high, no taken branch and no update
       allocated, counted over 1000 cycles from the first packet delivered from a fill
     - 1000
   * - redirect to target packet on a hit
     - at most 5 cycles (4 by design, 5 when the target's own fill is written first)

A next-packet pointer that a refill left naming the wrong way costs three cycles the first
time that it is read, and again on the next pass if a fill write drops its correction.

A redirect whose target is absent presents the target ``L + 9`` edges after the edge that
accepts it, with ``L`` the L1 answer latency below: four edges to the request's transfer,
``L`` to the fill's transfer and five through the fill pipeline and the landing register.
With ``LANES`` below 8, a bundle of more than ``LANES`` instructions takes a second cycle in
the lanes, which the fill rate and the latency ``L + 9`` then include.

The redirect latency counts from the edge that accepts the redirect to the edge at which
``pkt_valid`` presents the target packet. The target is presented within the limit whatever
``pkt_ready`` does, and the limit holds in every case, also with fills, an update
allocation or a pointer correction pending.

Redirect
~~~~~~~~

``redir_ready`` is high whenever the core domain is out of reset and no sweep runs, so it
falls only at a core reset or an invalidation. A front end that sees it rise again after a
fall, while the front end is not itself in reset, must redirect to the oldest packet it has
not accepted, because delivery stays idle after a sweep until the next redirect. A
redirect discards every packet that the front end has not accepted by the edge that
accepts the redirect, and the next packet presented is ``A``. A packet transferred at that
same edge belongs to the old stream, and the front end discards it itself. A second
redirect before the first target is delivered supersedes the first. A redirect withdraws
the bundle requests that have not been presented on ``miss_*``. The request presented,
including one that appears on ``miss_*`` at the edge that accepts the redirect, stays until
it is accepted, and the fills of all requests accepted are still written. A redirect or an
update accepted at the edge at which an invalidation starts is dropped.

Bundle requests and fills
~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps up to 16 outstanding bundle requests, and no address is outstanding twice.
Each request is sent once on ``miss_*``. When the stream misses on bundle ``A``, the block
requests ``A``, ``A + 32``, ``A + 64`` and onwards, one per cycle, ahead of delivery and
without checking whether those bundles are resident. The front end sees each of them as a
packet when its fill arrives. The requests ahead end at a redirect, an invalidation, a core
reset and a predicted taken branch on a packet delivered from a fill. They pause while 16
requests are outstanding, while the run is 16 bundles ahead of the awaited bundle, while
``miss_ready`` is low, and while the block reads resident bundles of the run from its
banks. It does so when the awaited fill could not be delivered within two cycles (output
queue full, an update allocation or a BTB write in progress, a restart pending), and after
a fill of another bundle of the run has been written while the run was open. The requests
go on at the next miss within the run. A request may therefore name a bundle that is already resident, or
one that the program never reaches.

The L1 may answer in any order and with any latency. A fill whose address matches an
outstanding request is expanded and written into the round-robin victim way of its set,
and the request is retired. A fill that matches none is accepted and dropped. A bundle may
be held in both ways of its set, with the same content. The content that the L1 returns
for an address must therefore not change within a core reset period except across an
invalidation, which software writes after it changes code.

The delivery rate holds for an L1 that answers in request order, with one latency of at most
11 cycles for every request, counted from the edge that transfers the request to the edge
that transfers its fill, and ``fill_valid`` offered at once. Requests leave in the order in which they
are made, which within a run is address order, also after ``miss_ready`` has been low. With
an answer latency ``L`` above 11 cycles the run is limited by the 16
outstanding requests to ``16 / (L + 5)`` bundles per cycle. An answer out of order is
written, and delivery later reads that bundle from the banks.

A fill of the bundle that delivery waits for is written and delivered from the fill in the
same cycle. A fill that the current stream requested (since the last redirect) is written
at once. A fill of an older stream is written in the first cycle that delivery leaves idle,
but waits no more than two delivery cycles and then takes one cycle from delivery. A
restart outranks it, and cycles taken by restarts do not count as waiting. Every accepted
fill whose request was not withdrawn is therefore written, and its bundle resident, within
16 cycles of its acceptance unless a redirect, a reset or a sweep intervenes. A redirect
accepted while its target's fill waits in the fill write stage lets that fill be written
first, and the target is presented five edges after the edge that accepts the redirect. A target whose fill is earlier in the fill
pipeline is delivered once that fill is written, as after a miss, and is not requested
again.

The fill port carries no tag, so the L1 must keep these rules. It answers every request
that it accepted exactly once, in the core reset period in which it accepted it, also
across an invalidation, whose marked requests take their answers and drop them. It may
keep a fill presented while ``fill_ready`` is low, or withdraw it or offer another, also
through a sweep. It offers no fill
that answers no request. It forgets its requests and withdraws its fill when ``rst_n``
falls. A fill from before a reset could otherwise match a request made after it and write
old content. ``fill_ready`` falls while the fill pipeline is held, for example while a
restart takes the banks or while the awaited bundle waits to be delivered.

Taken-branch updates
~~~~~~~~~~~~~~~~~~~~

An update names a packet ``upd_branch`` that ends in a taken branch to ``upd_target``. The
block copies the target's packet from the slot banks into the BTB entry of the branch,
indexed by ``upd_branch[10:5]``, replacing what the entry held. An update whose target is not
resident is dropped. Updates take effect in the order accepted. ``upd_ready`` may fall while allocations are pending. An allocation reads the target's
packet through the delivery pipeline and takes a place in the output queue, so while
``pkt_ready`` stays low and the queue is full, ``upd_ready`` may stay low too. The front end
must therefore never hold ``pkt_ready`` low to wait for ``upd_ready``. The order in
which an allocation and delivery use the banks is free, but an allocation never delays a
redirect beyond the limit above. Delivery may stall for one cycle while the BTB is written.
An allocation waits while fills are written, so during a run of fills ``upd_ready`` may
stay low until the run's fills stop.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``. Every access is a 32-bit word access, and
``ahb_hsize`` is not checked. ``ahb_hresp`` is always OKAY. Unmapped addresses read as zero
and ignore writes. Accesses to ``CTRL``, ``CMD`` and ``STATUS`` complete with no wait
state.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 ``btb_enable``, bit 1 ``count_enable``; other bits read zero
   * - 0x004
     - ``CMD``
     - WO
     - 0
     - writing 1 to bit 0 starts an invalidation; reads zero
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``core_ready``, bit 1 ``invalidate_busy``
   * - 0x010
     - ``HITS``
     - RO
     - 0
     - packets accepted on ``pkt_*``
   * - 0x014
     - ``MISSES``
     - RO
     - 0
     - requests accepted on ``miss_*``
   * - 0x018
     - ``BTB_HITS``
     - RO
     - 0
     - accepted packets whose address is not the previous accepted packet's plus 32 and that are not the first packet after a redirect
   * - 0x01C
     - ``REDIRECTS``
     - RO
     - 0
     - redirects accepted on ``redir_*``
   * - 0x020
     - ``MALFORMED``
     - RO
     - 0
     - malformed bundles accepted on ``fill_*``

The counters are 32 bits wide, wrap, live in the core domain, count only while
``CTRL.count_enable`` is set, and are cleared by a core reset. A counter read crosses to the
core domain and back, so it takes wait states (``ahb_hreadyout`` low) until the value
returns. In release 1.2 a read also clears the counter that it reads (see Counter reads).
A ``CTRL`` write takes effect in the core domain at the second or third ``clk`` edge after the
``hclk`` edge that completes the write.

``core_ready`` is set when the core domain is out of reset and its reset sweep has ended. It
follows ``rst_n`` even when ``clk`` is stopped.

Counter reads
~~~~~~~~~~~~~

A hit, a miss request, a BTB hit or a redirect is added to its counter at the core clock edge
after the edge of the transfer that makes it. A malformed bundle is added when it leaves the
fill write stage, at the earliest four core edges after its fill transfer, and later while
the write stage waits behind restarts. It is added within 16 cycles of its fill unless a
redirect, a reset or a sweep comes in between. A counter read that waits on the core domain
is taken there at one core clock edge, its capture, which comes between the start of the
access and its end. A read that a fabric reset ends can still be captured up to the third
``clk`` edge after ``hresetn`` falls.

In release 1.2, the capture takes the counter's value for the read and clears the counter.
An event added at the capture's edge is left in the counter, which holds 1 after that edge,
and so goes to the next read. The value of a read is therefore the number of events of its
kind added after the previous capture of that counter, or after the core reset, and up to
the edge before its own capture. The values of successive reads of one counter, and a last
read once the ports are idle, add up to the events of its kind, each counted once, as long
as fewer than 2\ :sup:`32` events fall between two captures; more wrap, as before. A capture
clears only the counter that it reads.

**How release 1.1 differs.** In release 1.1 a read returns the counter's content at the
capture and does not change it, and a counter clears only at a core reset. Software takes
the difference of two reads, which is wrong without any sign when it spans a wrap or a core
reset. The register map, the addresses, the wait states and the answers while
``core_ready`` is 0 are the same in both releases. The value of a read, the counter that it
leaves behind and the events that a fabric reset in a read can take differ.

.. list-table:: Counter reads in release 1.2
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - an event added at the capture's edge
     - The read returns the events added before that edge, and the counter holds 1 after
       it. The event goes to the next read of that counter, and to no other.
   * - two reads of one counter back to back
     - The first returns the events up to its capture. The second returns those added from
       the first capture's edge up to the edge before its own capture, which is 0 when
       none came, and clears the counter again.
   * - reads of different counters in turn
     - Each read clears only the counter that it reads. The others keep counting, and each
       returns on its own next read every event added since its own previous capture.
   * - a read while ``CTRL.count_enable`` is clear
     - The read returns the events added since the previous capture, up to the edge at
       which the clear ``count_enable`` reached the core domain, and clears the counter,
       which then stays 0 while counting is off. Clearing ``count_enable`` stops counting
       only; it does not clear a counter.
   * - a read answered with zero while ``core_ready`` is 0
     - ``core_ready`` falls only at a core reset. A read that starts while it is 0 is
       answered at once with zero, and nothing is captured or cleared. A read that is
       waiting when it falls is answered with zero in the same cycle, and the value of a
       capture for it is never returned. Its request is withdrawn at the next ``hclk`` edge
       when the fabric sees the core reset (``rst_n`` low). A request that is still up
       when ``core_ready`` has fallen completes its handshake, and the core domain captures
       for it at most once before the core reset takes hold and at most once during the
       reset sweep. Each such capture clears only events that the core reset clears
       anyway, since no port accepts a transfer during the sweep and the reset clears
       every counter. No event is lost beyond those of the reset itself, and none is
       counted twice. The next read waits until that handshake has ended.
   * - a fabric reset during a read
     - The read is abandoned. When its address phase was accepted before ``hresetn`` fell,
       the events of the counter that it reads can be lost: the next read of that counter
       returns either every event since its previous capture, or only those added after a
       capture at an edge no later than the third ``clk`` edge after ``hresetn`` falls.
       Which of the two depends on the phase of the clocks. The captured value is held
       only in the core domain's snapshot register, the fabric reset withdraws the
       handshake that would return it, and the core domain cannot tell a returned value
       from an abandoned one without a flip-flop that the block does not have. No other
       counter is affected and no event is counted twice.
   * - a core reset during a read
     - Every counter clears at the core reset, as in release 1.1, and the read is answered
       with zero when ``core_ready`` falls. The events before the reset are lost to the reset
       itself, and a capture around it is the case above of a read answered with zero.
   * - a read in the first cycle after the core reset ends
     - ``core_ready`` stays 0 through the 256-cycle sweep, so the read is answered at once
       with zero and nothing is captured. The first read after ``core_ready`` rises returns
       every event of its kind since the reset.
   * - a read in the first cycle after the fabric reset ends
     - The read is the first accepted access (the address phase on the third or fourth
       ``hclk`` edge after ``hresetn`` rises). It returns the events since that counter's
       previous capture, or since the core reset when there was none. The core domain kept counting through the
       fabric reset.
   * - a read in the first cycle after ``core_ready`` rises
     - The read is captured as usual and returns every event of its kind since the core
       reset.

Invalidation
~~~~~~~~~~~~

A write of 1 to ``CMD`` bit 0 while ``invalidate_busy`` is clear and ``core_ready`` is set
starts an invalidation, and ``invalidate_busy`` is set from the next read on. Other
writes of ``CMD`` are ignored. A command taken while a sweep runs, which only a fabric reset
allows, starts a second sweep or is served by the running one. The invalidation starts
at the fourth or fifth ``clk`` edge after the ``hclk`` edge that completes the ``CMD`` write,
and ``fill_ready``, ``redir_ready`` and ``upd_ready`` are low after that edge. The command sweeps both tag banks and the BTB in 256 core
cycles, and the ports stay not ready for 256 to 272 cycles in all. At the command, every
request transferred on ``miss_*`` at or before the edge at which the invalidation starts is
marked, so that its fill is dropped when it arrives. A request not transferred by that edge
is withdrawn, with ``miss_valid`` low from the next cycle, and forgotten. A queued update is
dropped, and the packets not yet accepted are discarded. Until the sweep ends,
``fill_ready``, ``redir_ready`` and ``upd_ready`` are low and ``pkt_valid`` and
``miss_valid`` are low. Delivery is
then idle until the next redirect, which the front end sends when ``redir_ready`` rises
(see Redirect). Neither a lookup after the sweep that misses on the address of a marked
request nor a request ahead sends a second request while the marked one is outstanding. It is sent once the
marked request's fill has been dropped, so an old fill can never be taken for the new
request. ``invalidate_busy`` clears once the sweep has ended and the handshake has returned to the
fabric. With ``clk`` at 860.16 MHz and ``hclk`` at 400 MHz or slower, it reads 0 in every
read whose address phase is sampled on or after the ninth ``hclk`` edge after the ``clk``
edge at which ``redir_ready`` rises again.

Resets
------

Each reset is synchronised inside the block and acts on its own domain only.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset (``rst_n`` low)
     - The core domain returns to idle: outstanding requests, queued updates and packets are
       dropped and the counters clear. SRAM contents survive, so a sweep of 256 cycles
       clears the tag banks and the BTB. ``fill_ready``, ``redir_ready``, ``upd_ready``,
       ``pkt_valid`` and ``miss_valid`` stay low until it ends. ``core_ready`` reads 0 from
       the time ``rst_n`` falls, within two ``hclk`` cycles, until the sweep ends. A pending
       invalidation command is cleared and ``invalidate_busy`` falls.
   * - fabric reset (``hresetn`` low)
     - ``CTRL`` returns to 0x3, and the core domain sees the new values through its
       synchronisers. The reset itself starts no command. An access in its data phase when
       ``hresetn`` falls can still complete before the synchronised reset acts, so ``CTRL``
       can take the written value for a few cycles and a ``CMD`` write can start an
       invalidation. A counter read in progress is abandoned, and in
       release 1.2 the events of the counter that it reads can be lost (see Counter reads).
       The core domain keeps running.
   * - access while ``core_ready`` is 0
     - A counter read is answered at once with zero, also one that was already waiting. A
       write of ``CMD`` is ignored. ``CTRL`` and ``STATUS`` behave as usual.

Each synchronised reset ends on the second or third rising edge of its own clock after the
port reset rises. The first AHB address phase that is accepted is the one sampled on the
third or fourth ``hclk`` edge after ``hresetn`` rises, and earlier ones are ignored.
``ahb_hreadyout`` is high from the third or fourth ``hclk`` edge after ``hresetn`` falls
until the reset ends, also when a counter read was waiting. On the core side the ports
stay not ready through the 256-cycle sweep. ``fill_ready``, ``redir_ready`` and
``upd_ready`` rise at the 258th or 259th ``clk`` edge after ``rst_n`` rises, and the first
transfer on every port is accepted in the first cycle in which its ready is high.
``STATUS.core_ready`` reads 1 in every read whose address phase is sampled on or after the
second or third ``hclk`` edge after the ``clk`` edge at which those readies rise. No port accepts a transfer while the
logic behind it is in reset.

``hresetn`` must stay low for at least three ``hclk`` cycles and ``rst_n`` for at least four
``clk`` cycles, with that clock running, because the internal resets are synchronous.
These widths hold with ``clk`` at 860.16 MHz and ``hclk`` at 400 MHz. With a slower
``hclk``, ``rst_n`` must also stay low for three ``hclk`` cycles. The
fourth core cycle lets the fall of the core's ``core_ready`` reach the fabric before the
fabric sees ``rst_n`` rise again. After a pulse of three, ``STATUS.core_ready`` can read 1
for one ``hclk`` cycle early in the sweep, and a ``CMD`` write or a counter read in that cycle
is taken. This holds for release 1.1 too. ``core_ready`` falls while ``rst_n`` is low
even with ``clk`` stopped, but the core domain resets only once ``clk`` runs.

Scan
----

``scan_en`` selects the scan input of every flip-flop and enables every clock gate.
``test_mode`` holds both synchronised resets inactive so that reset flip-flops can be
tested. Eight chains run from ``scan_in[c]`` to ``scan_out[c]``, seven on ``clk`` and chain 7 on
``hclk``. In functional use both inputs are low.
