Design review of the decoded-instruction cache
==============================================

The plan was reviewed before design work, from the requirements and the plan alone.
Concrete cases were worked through it cycle by cycle, the floorplan was checked against
the macro sizes, and the budgets were recomputed. Only faults that could be shown with a
failing case were kept. Each of them is fixed in *Plan of the decoded-instruction cache*,
and no limit was eased. A later change to the architecture is reviewed in the same way.

.. list-table:: Review result
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix in the plan
     - Covered by
   * - R1
     - high
     - A redirect to a resident target is accepted one cycle before four fills arrive back
       to back. Delivery gave way to each fill write and to a stolen BTB allocation cycle,
       and old packets in the queue stayed ahead of the target, so the target reached
       ``pkt_valid`` at edge 6 to 8 against the limit of 5.
     - The registered source has a fixed priority with restart first. A pending restart
       holds the fill write stage, and ``fill_ready`` falls. A redirect flushes every
       packet that the front end has not accepted. The redirect takes four cycles, or five
       when the target's own fill is written first (section Delivery pipeline).
     - testbench run ``test=redirect``, with an allocation pending, and the goal
       ``bench_max_redirect_cycles``
   * - R2
     - high
     - A one-packet loop L whose branch targets L. The BTB was read at the index being
       selected, so the target's entry was never read, and the stream ran
       L, L, L+32 with a wrong-path packet on every second pass.
     - The BTB is read one packet behind the slot banks, with the packet in the read stage
       or the target after a hit. A hit replaces the fall-through packet with the
       target's copy and selects the target's successor. The BTB loop has its own budget
       (sections Delivery pipeline and Timing budgets).
     - testbench run ``test=loops``, with a one-packet loop and a chain of predicted
       branches at one packet per cycle
   * - R3
     - high
     - The output queue admitted a select when it had room for two packets, without
       counting those in flight. When ``pkt_ready`` fell with two BTB hits in flight,
       packets were lost. With a correct count, three entries gave half a packet per
       cycle.
     - With R2 fixed, one packet enters the queue per cycle. The queue counts the packets
       in flight and has three entries of 546 bits (section Delivery pipeline).
     - testbench run ``test=backpressure``, dropping ``pkt_ready`` at random during
       chains of BTB hits, and the goal ``bench_delivery_per_kcycle``
   * - R4
     - high
     - A pointer read found a replacing packet in the predicted way. The BTB hit on the
       expected address still delivered the target, and the replay delivered it again,
       so the front end saw the target before the branch packet, and twice.
     - A packet and a BTB hit on it are used only when that packet passes its tag check.
       A replay discards every younger packet and BTB result (section Delivery pipeline).
     - testbench run ``test=replace``, which replaces the way of a branch packet and then
       enters it again
   * - R5
     - high
     - Handshakes across a reset of one domain. A fabric reset alone flipped the invalidate
       toggle and started a sweep in mid-traffic. A core reset alone left a request
       pending, so a counter read waited on the core or returned a value the core never
       wrote. With ``clk`` stopped during a core reset, the AHB bus hung.
     - Four-phase level handshakes whose flip-flops either reset clears. Each domain's
       reset state is synchronised into the other, and ``core_ready`` reaches the fabric
       without ``clk``. While it is low, core-domain accesses are answered at once
       (section Clocks and resets).
     - testbench runs ``test=core_reset`` and ``test=fabric_reset``, each resetting one
       domain in mid-traffic with AHB accesses in flight, then accessing in the first
       cycle after the reset
   * - R6
     - medium
     - An invalidation left stale entries. Fills requested before the command were written
       after the sweep, an update during the sweep copied a packet not yet swept into the
       BTB, and the sweep and an allocation wanted the tag banks in the same cycles.
     - At the command, outstanding requests are marked so that their fills are dropped,
       and a queued update is dropped. The ports stay not ready during the sweep as after
       a reset, and a status bit reports its end (sections Miss unit and Clocks and
       resets).
     - testbench run ``test=invalidate``, during delivery, during a miss with fills
       outstanding and during an update
   * - R7
     - medium
     - Stale next-packet pointers were never corrected, since only fills wrote the tag
       banks and they have no write mask. A loop with one member refilled into the other
       way replayed on each pass (three packets in four cycles). A learned non-sequential
       pointer had no expected address to check against.
     - The pointer is sequential, and the expected address is the previous one plus 32.
       When a replay finds the packet in the other way, the predecessor's entry is
       rewritten in one stolen cycle. A fill takes the pointer's way from the next set's
       round-robin bit (section Delivery pipeline).
     - testbench run ``test=replace``, which refills a loop member into the other way and
       checks that the loop returns to one packet per cycle
   * - R8
     - medium
     - The centre column (two BTB data banks of 46.8 µm and the BTB tag bank) did not fit
       the 84 µm of bank rows. With the north band above it, the stack came to 170 µm on a
       die 155 µm tall.
     - The centre column runs down from the north core edge, the BTB tag bank stands at the
       foot of the tag banks, and the north band lies over the bank rows only. The plan
       gives the height of each band and column (section Floorplan).
     - the floorplan run (legal macro placement, layout picture) and the floorplan check
       of orientations and keep-outs
   * - R9
     - medium
     - The instance plan allowed 10,000 cells after placement. The 1,832 SRAM inputs alone
       need about 9,200 hold buffers, and the additions after placement come to about
       15,000, so the first synthesis would always have shown a false shortfall.
     - The budget carries 15,000 cells after placement, and the size is judged after hold
       repair. The SRAM clock pins join the register clock tree after it is built
       (sections Timing budgets and Instance budget).
     - the placed and hold-repaired instance count in the runs table, against 48,000
   * - R10
     - medium
     - The kit's models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR a write into the
       old word, so a refilled tag never matched and the sweep cleared nothing. Its models
       of ``fakeram7_64x256`` and ``fakeram7_64x28`` are empty.
     - The project writes plain-write models of all four macros, which make the output
       unknown after a cycle with ``ce_in`` low, and names them in the sign-off
       configuration (section Organisation and memories).
     - testbench run ``test=invalidate``, which refills a set with a different tag and
       then invalidates it

Review of the changed delivery plan
-----------------------------------

The first placements added a land stage to delivery, registered the miss unit's lookup
and moved the successor set into the BTB target array. The changed plan was reviewed the
same way, from the requirements, the plan, the interface and the protocol note alone, and
these faults were shown. The RTL was then checked against each trace cycle by cycle and
in a probe simulation, and R11 to R13 did not occur there, because the RTL already had the
rules that the plan had left unstated.

.. list-table:: Review of the changed plan
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11
     - high
     - A lookup registered in the cycle in which the fill of its bundle is written finds
       no entry one cycle later and requests the bundle again, which would place it in
       both ways.
     - None needed: the RTL compares the registered lookup with the fill written in its own
       cycle and in the next, and restarts delivery instead of allocating. The plan now
       states the rule (section Miss unit).
     - testbench run ``test=replace``, fills landing around a restart read of the same
       bundle
   * - R12
     - high
     - A lookup registered at the edge of an invalidation command or a redirect outlives
       it, so after the sweep a bundle of the old stream is requested and delivered
       without a redirect, or a redirect's stream restarts at an old miss.
     - None needed: the command, a core reset and a redirect already cancel the
       registered lookup's wait and allocation in the RTL. The plan now states it.
     - testbench runs ``test=invalidate`` and ``test=redirect``, a miss one cycle before,
       at and after the command or the redirect
   * - R13
     - high
     - An update whose allocation read was chosen the cycle before an invalidation
       command writes its BTB entry after the sweep has cleared it, so a stale target
       packet is predicted after the sweep.
     - None needed: the command and a core reset already cancel an allocation in flight,
       and a redirect does not. The plan now states it.
     - testbench run ``test=invalidate``, an update allocating 0 to 3 cycles before the
       command
   * - R14
     - low
     - The flip-flop budget missed the landing register and the successor sets by 587.
     - The instance budget carries them (section Instance budget).
     - the synthesised flip-flop count in the runs table
   * - R15
     - low
     - The delivery limit did not exclude update allocations, which take a cycle in a
       loop with no idle cycle, and the two-cycle wait of an older fill did not allow for
       restarts that outrank it.
     - The interface excludes allocations from the delivery figure and counts only
       delivery cycles as waiting (*Interface of the decoded-instruction cache*, section
       Bundle requests and fills).
     - testbench run ``test=loops``, four fills written while a chain runs warm

Second review of the plan
-------------------------

A second review read the plan and the requirements and raised five more cases. Each was
turned into a testbench run and run on the design as it stood. R16 failed and was fixed in
the slot format. R17 to R19 held on the design, with R18 settled in the interface. R20
failed and was fixed by a new miss unit, whose plan was reviewed again (below).

.. list-table:: Second review of the plan
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - high
     - An instruction with a 5-byte tail and fewer than three register arguments has an
       operation of up to 56 bits, and the slot kept 41. The lost bits were counted as
       malformed and never reached the execution units.
     - The slot holds the body unchanged from bit 8, so the operation continues into the
       register fields the instruction leaves unused. The fill unit no longer counts long
       operations as malformed (*Interface of the decoded-instruction cache*, section Slot
       format). RTL ``a76f125``.
     - testbench run ``test=long_operations`` and the malformed gallery
   * - R17
     - high
     - A pointer correction of P waits while a fill of Q = P + 8 KB takes P's set and way.
       Written afterwards, the correction would put P's tag over Q's, and an invalidation
       would not stop it from making P valid again after the sweep.
     - None needed: a fill into the correction's set cancels it, and so do an invalidation
       and a reset.
     - testbench run ``test=correction_hazard``, reached for two fills into the same set
       and way and three invalidations
   * - R18
     - high
     - An invalidation while delivery waits for a requested bundle A leaves delivery idle,
       and the front end did not know that it must redirect. A new lookup of A while A's
       marked request is outstanding could merge with it or take its old fill.
     - The interface now says that ``redir_ready`` falls only at a reset or an invalidation,
       and that the front end redirects to its oldest unaccepted packet when it rises. The
       design already holds a new request back while a marked request for the same address
       is outstanding (*Interface of the decoded-instruction cache*, sections Redirect and
       Invalidation).
     - testbench run ``test=invalidate_during_miss``, old fills returned 16 to 100 cycles
       after the sweep
   * - R19
     - medium
     - A packet of the old stream on the pins at the edge that accepts a redirect may be
       the target itself, and the plan did not say whether it is old or new.
     - None needed: the interface says that a packet transferred at that edge is old and
       that the next one presented is the target, and the design clears the output queue
       at that edge.
     - testbench run ``test=redirect_edge`` and a check in every run
   * - R20
     - high
     - A long run of bundles that are not resident is filled at 250 bundles per 1000
       cycles, against one bundle per cycle. Successors are requested only after a lookup
       finds them absent, at most three after a miss, and the next batch waits until the
       stream reaches its end. ``fill_per_kcycle`` counted unrequested fills, so it showed
       1000 and hid this.
     - The miss unit requests a run of absent bundles ahead of the waiting stream from a
       16-entry table, without a lookup, and the awaited fill is handed straight to the
       landing register (*Plan of the decoded-instruction cache*, section Miss unit). RTL
       ``7132be5`` and ``897adba``. The rate holds for an L1 that answers in order, with one
       latency of at most 11 cycles for every request (*Interface of the decoded-instruction
       cache*, section Bundle requests and fills).
     - testbench runs ``test=fill_sustained`` and ``test=workload`` (1000 requested
       bundles written per 1000 cycles, against 153 before), ``test=request_ahead``

Review of the changed miss unit
-------------------------------

The redesign for R20 changed the architecture, so the changed plan was reviewed again by a
reviewer who had no part in it and got only the requirements and the changed plan. It
found twelve cases. The plan, the interface and the RTL were changed for nine of them
(``897adba``), and three needed no change or were accepted with their cost stated.

.. list-table:: Review of the changed miss unit
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R21
     - high
     - A request transferred at the edge at which an invalidation starts is held by the
       L1. Freed as unsent, its old fill would later match a new request for the same
       address and write pre-command content after the sweep.
     - The interface decides per edge. A request transferred at or before the command edge
       is marked, one not transferred is withdrawn and freed, and an invalidation joins
       the exceptions of the valid/ready rule. The RTL already worked so.
     - ``test=request_ahead``, an invalidation during a streaming run that fails when no
       request is transferred at the command edge
   * - R22
     - high
     - The interface let the L1 withdraw a fill at an invalidation and keep none for a
       later request, so marked entries would wait for ever and a full table would hang
       delivery until a core reset.
     - The L1 answers every accepted request exactly once in its core reset period, also
       across an invalidation, and may keep a fill presented through the sweep. No RTL
       change.
     - the testbench's L1 keeps a fill on the port through some sweeps, in every run
   * - R23
     - medium
     - One cycle of ``pkt_ready`` low makes a hand-over fail, which ended the run and cost
       about 33 cycles.
     - The awaited fill waits up to two cycles for its hand-over before it is written
       alone, and the interface lists every reason for a missed hand-over.
     - ``test=request_ahead``, a hand-over after ``pkt_ready`` low
   * - R24
     - medium
     - Old fills written while a new stream waits after a redirect ended the new run at its
       first hand-over, about 30 cycles lost.
     - Only fills from the awaited bundle up to the run's next request end later waits,
       and the flag clears when a new run opens.
     - ``test=request_ahead``, redirects with the request table full
   * - R25
     - medium
     - A stream out of its wait cannot rejoin the fills still arriving, after a predicted
       taken branch or a redirect back into an old run.
     - A miss inside the open run keeps the run. After a predicted branch the remaining
       fills are still written at once, which costs up to 15 bank cycles and is stated in
       the plan; making them wait for idle cycles broke the one-packet-per-cycle check of
       ``test=replace``.
     - ``test=request_ahead``, a redirect to an outstanding and to the awaited bundle
   * - R26
     - low
     - Requests held back by ``miss_ready`` went out lowest entry first, so a two-cycle drop
       sent them out of address order.
     - A queue of entry numbers keeps requests in the order made, and the interface
       promises address order.
     - ``test=request_ahead``, held-back requests in address order
   * - R27
     - low
     - A redirect kept requests that were never sent, delaying the new target by about
       ``2(L + 5)`` cycles.
     - A redirect frees every request not yet presented on ``miss_*``.
     - ``test=request_ahead``, held-back requests withdrawn by a redirect
   * - R28
     - medium
     - An update accepted during a long run was not defined: it waits for the run or steals
       a cycle that breaks a hand-over.
     - The allocation waits for the run's fills, and updates are excluded from the
       sustained-rate limit. Both are stated in the interface.
     - ``test=update_during_run``, two updates 640 or 1000 packets into a run of 1040 absent
       bundles with the L1 at 11 and at 1 cycle. Every packet of the run is accepted once, in
       order, one per cycle and 5 cycles after its fill, and each branch is then followed by
       its target
   * - R29
     - medium
     - The window of the sustained rate was not defined. Counted from the redirect, about
       980 bundles arrive in 1000 cycles.
     - The interface counts 1000 cycles from the first fill and first packet of a run, and
       states the start-up from a redirect that misses as ``L + 9`` edges.
     - ``test=fill_sustained`` and ``test=workload``, which check both figures
   * - R30
     - medium
     - With the flag of R24 set, a BTB hit on a handed-over packet could be followed by its
       fall-through packet.
     - The BTB hit takes precedence, and the restart goes to the successor of the last
       packet delivered. The RTL already worked so, and the plan now says it.
     - ``test=btb_hit_at_restart``, a head with a BTB entry whose run has its second, ninth
       or last bundle filled first. The handed-over head must be followed by the target and
       the target by its successor
   * - R31
     - low
     - The plan's BTB address select left out the hand-over's lookup.
     - The hand-over is listed as a source. Its select comes from flip-flops, so the BTB
       loop budget was expected to stand.
     - run trial_5 had the BTB loop among its worst paths after the tree (-170.5 ps with the
       pass-3 tree); on the balanced tree of trial_6 no BTB loop path is among the six
       endpoints that miss setup at sign-off
   * - R32
     - low
     - Two fills of one set in the decode and write stages took the same victim way.
     - The decode stage takes the write stage's round-robin update when the sets match.
       The RTL already did so, and the plan now says it.
     - ``test=replace``

Release 1.2
-----------

The counter change of release 1.2 was reviewed before its patch was written, from the
requirements, the plan's section on release 1.2 and the changed interface, by working each
case of the table Counter reads through release 1.1's handshake cycle by cycle in full-block
simulations. The planned counter logic kept every count over 20,000 random cycles. The four
faults found lie where it meets the handshake and the resets, and in text of the interface
that was wrong or could not be checked at the ports. None needs a new flip-flop.

.. list-table:: Review of release 1.2
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R33
     - medium
     - ``rst_n`` held low for three core cycles and released just after a core edge. The
       fabric saw ``rst_n`` rise before the fall of the core's ``core_ready`` had crossed,
       so ``STATUS.core_ready`` read 1 for one ``hclk`` cycle early in the sweep. A ``CMD``
       write in that cycle was taken and started a second sweep after the reset, and a
       counter read in it left its request up. Release 1.1 behaves the same.
     - The interface asks for ``rst_n`` low for at least four core cycles, so that the fall
       of ``core_ready`` has crossed by the time the fabric can see ``rst_n`` high (section
       Resets). No logic change.
     - no test: the fault needs a delay on the crossing, which the zero-delay testbench
       does not model, and its reset cases hold ``rst_n`` low for longer. The delays that
       the four cycles rest on are bounded in ``func.sdc`` and by ``make check-clocks``
       (*Plan*, section Clocks and resets). In run pass_12 at SS they take 126.6 of 400 ps,
       156.1 of 500 ps and 70.8 of 262.57 ps.
   * - R34
     - medium
     - A fabric reset that fell before a read's request was raised still let the core
       domain capture, up to the third ``clk`` edge after ``hresetn`` fell, and clear the
       counter. The interface said that such a reset loses nothing, and that the resets
       behave as in release 1.1.
     - The interface states the loss in port terms: the next read of that counter returns
       every event since its previous capture or only those after a capture no later than
       the third ``clk`` edge after ``hresetn`` falls (section Counter reads).
     - ``test=counter_resets``: a fabric reset 0 to 9 cycles into a read, after which the
       next read returns all or none of the events, and one timed after the capture, which
       must lose them
   * - R35
     - medium
     - A malformed fill was counted 4 core edges after its transfer, and up to 15 with
       redirects after it, so a ``MALFORMED`` read that started after the fill returned 0
       and the next read returned 1. The interface said that every event is added one
       edge after its transfer.
     - The interface gives when a malformed bundle is added (when it leaves the fill write
       stage, within 16 cycles of its fill unless a redirect, a reset or a sweep comes in
       between) and keeps one edge for the other four counters (section Counter reads).
     - ``test=long_operations``, where ``MALFORMED`` reads 0 and then 1 once 16 cycles have
       passed, and the sums of ``test=counter_workload``
   * - R36
     - low
     - A request whose synchronised copy reached the core just before a core reset was
       captured before the reset took hold and again during the sweep. The interface said
       that it is captured once.
     - The interface says at most once before the reset takes hold and at most once during
       the sweep. Both clear only what the reset clears.
     - ``test=counter_resets``, a core reset 0 to 11 cycles into a read, judged by the
       reads after it; no probe counts the captures
