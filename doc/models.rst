Protocol models
===============

The miss, fill, redirect, update and invalidate rules of ``dic``, and the tag, pointer and
BTB state of its delivery pipeline, are checked in two Murphi models before ``dic_miss``
and ``dic_fetch`` are written. Both run under ``make model`` with rumur, outside CI, and
build in ``build/model``. Each is cut to the smallest size at which requests collide.

- ``model/murphi/dic_miss.m`` is a message model. The block, the L1, the front end and the
  AHB side exchange messages one at a time, in any order that the ports allow, and a
  message that a state does not expect is an error.
- ``model/murphi/dic_fetch.m`` is a cycle model of delivery. One rule is one clock edge,
  with every register, table and port of the three-stage pipeline, and only the stalls
  and bypasses of the plan.

Rules fixed by the models
-------------------------

The plan leaves the following open. The models decide them, and the RTL and the
testbench follow these rules.

Outstanding requests
~~~~~~~~~~~~~~~~~~~~

- An entry is allocated by the run ahead for an address that no entry holds, whatever
  that entry's state. It is sent once on ``miss_*``, matched by the first fill of its
  address, and freed when that fill leaves the write stage. An entry freed when its fill is
  accepted lets a lookup in the fill pipeline's shadow request the bundle again.
- A stream miss opens a new run at the missed address, unless it lies inside the open run
  on a bundle with an unmarked entry. The run is then kept, so bundles that it has
  already brought in are not requested again. The run passes over an address with an
  unmarked entry, whatever stream made it, and waits at one with a marked entry. When a
  hand-over reaches an address that the run has not passed yet, the run moves on with it
  and never points behind the stream. A redirect, an invalidation, a core reset and a
  BTB hit close the run.
- Every fill written while the run is open for an address of the run other than the
  awaited one, from the awaited bundle up to the run's next request, ends the wait at
  each later hand-over, which then restarts one bundle further on. Counting only fills of
  the current stream, or only those written during a wait, leaves the stream waiting
  forever (finding 8). Fills behind the awaited bundle are not counted. The RTL also counts
  the run's next request, because the run can pass over its entry in the cycle in which
  its fill is written, which the message model's atomic steps do not show.
- A redirect frees every request that has not been presented on ``miss_*``. The message
  model frees every pending request, and the RTL keeps the one presented.
- A bundle may be held in both ways. Both copies hold the same content, because content
  changes only at an invalidation or a core reset, and a read of both ways takes way 0.
- An invalidation command withdraws every entry not yet sent and marks every sent one. A
  marked entry stays in the table until its fill arrives and is dropped. A miss on its
  address waits for that and then requests again. Freeing marked entries at the command
  lets the old fill match the new request and write pre-command content after the sweep.
- A fill already inside the fill pipeline at the command is dropped, and its entry freed.
- A fill of the bundle that the stream waits for is handed to delivery as it is written.
  Without room for the hand-over it is held for up to two cycles and then only written,
  and the stream restarts on it as after a miss. A BTB hit on a packet handed over ends the wait, and the fall-through fill is
  written without a hand-over.
- The L1 and the front end share ``rst_n`` with the block. The L1 answers a request only in
  the reset period in which it accepted it, and withdraws a fill that it presents when
  ``rst_n`` falls. The fill port carries no tag, so a fill from before a core reset could
  otherwise match a request made after it.
- A stalled stream restarts on the fill write whose address equals the stream's missed
  address, whichever entry requested it. A fill for an older stream is written and does not
  restart delivery.
- After an invalidation command, as after a reset, delivery is idle until the next
  redirect.

Delivery
~~~~~~~~

- When a cycle has no delivery select (no credit, a fill write, a correction, an allocation
  or a replay bubble), the select that delivery would have made is kept in a register: set,
  way or both ways, and the expected address. Delivery resumes from it as the registered
  source, below every source of the fixed priority list. A kept pointer is still a pointer
  read and is checked like one.
- The BTB lookup of packet ``P`` is made together with the select of ``P``'s successor, in the
  same cycle. When that select is withheld the lookup waits with it. No lookup is lost,
  and a target packet from the BTB always takes the queue place reserved by that select.
- A read of both ways (restart, replay, or the successor of a BTB target) that hits
  selects its successor in the same cycle from the pointer of the way that hit, as a
  pointer read would. Without this every predicted taken branch costs a bubble.
- A redirect accepted at an edge empties the output queue at that edge, kills the packet
  in the read stage and any BTB result, and cancels a pending replay. A pending fill write,
  pointer correction and queued update survive it.
- A restart is a select like any other and waits for queue credit. After a redirect the
  queue is empty, so only a replay can wait.
- A fill write is held while a redirect waits in the input register, as well as in the
  cycle of the restart select, except a fill of the restart's own bundle, which is written
  first. A target that is resident when the redirect is accepted is
  then still resident at its restart read, and the latency bound holds with fills pending.
- Every fill write drops a pending pointer correction and the predecessor link of a
  pending replay or a kept select. The entry that a correction writes back was read
  before the fill, and writing it over a replaced entry pairs the old tag with the new
  slots. A dropped correction costs one more replay on the next pass.
- A miss found by a read in the cycle in which the fill write of that bundle takes the
  banks restarts as if the fill had come later. The RTL registers the lookup and restarts
  one cycle after it.
- A hand-over needs an empty read stage, no BTB write and two free places in the queue.
  The delivery model holds the awaited bundle for up to two cycles at its choice while
  these are missing, then writes it alone. The two places are one for its packet and one
  for a target that its BTB lookup brings in the next cycle. The
  select of that target's successor counts the target's place like a packet in the read
  stage (finding 9).
- An update waits behind a restart, a fill write and a correction. A replay never drops
  it. Its allocation read reads both ways of the target's set and drops the update when
  the target is absent. The BTB write in the next cycle needs no delivery stall, because
  no BTB lookup is paired with an allocation read.

Message model
-------------

The block side holds the outstanding table, one set of two ways with its round-robin
bit, one BTB entry, the queued update, a fill pipeline of one stage, the stream state
(idle, running at an address, or waiting for a fill), whether a run is open with its
distance ahead of the stream, the flag of a fill written during the run, and the sweep, which clears way 0, way 1 and the
BTB in three steps. A fill of the awaited bundle is handed over or not, at the model's
choice, and after a hand-over the BTB may send the stream to any address. The environment holds the L1 (it accepts up to two
requests and answers each once, in any order), the front end (redirects and updates to
any address, and a check of every packet against the program path since the last
redirect) and the AHB side (an invalidation command whenever no sweep runs). A core reset
can happen at any step.

Content is a version bit that changes at every invalidation command and every core reset,
conservatively, since software may change the code in either case. A request carries the
version current when the L1 accepts it. Three addresses in one set and two entries are the
smallest size at which a miss and its successor fill the table, a run ahead meets an entry
of an older stream, a request names a resident bundle, and a fill must choose between two
ways. The run ahead stops two addresses ahead of the stream, the model's table size, as the
RTL stops 16 ahead with 16 entries. The table of 16 entries is not checked.

The model checks:

- no address requested twice while the L1 holds a request for it,
- no two entries for one address, and two copies of a bundle always agree,
- a waiting stream has an open run and waits for a bundle with an unmarked entry, or for
  the next request of its run, or has seen a fill written during the run,
- no stale line or BTB entry once a sweep has ended, and no stale fill or copy written,
- every packet is the next one on the program path, with current content,
- a waiting stream can always be served again (liveness), and no state is stuck.

Delivery model
--------------

The pipeline holds two sets of two ways with valid, tag, next-packet pointer way and
slots, a round-robin bit per set, one BTB entry (branch, target and the target's packet),
the read stage, the BTB lookup one packet behind, the kept select, the restart and
redirect registers, the fill write stage, the pending correction, the update and its
allocation, and the output queue of three entries. A packet's content is its address.
Addresses wrap after four bundles, so each set holds two of them. The program has at most
one taken branch, from any address to any address (a one-packet loop included), chosen in
the start state.

Every cycle the front end chooses ``pkt_ready``, a redirect to any address or none, and an
update of the program's branch. A fill of any absent bundle can enter the write stage in
any cycle, which covers every order in which the miss unit's requests can be answered. A
fill of the bundle that the stream waits for is handed over when the plan allows it. A
waiting update may steal a delivery cycle or wait for an idle one.

The model checks:

- tag and slots always agree,
- every packet's content is the bundle at its address,
- the front end sees the program path from its last redirect with no duplicate or skipped
  packet, and a fall-through after an unpredicted branch only until its own redirect,
- the target of a redirect that hits is the first packet presented and is presented at
  the third edge after acceptance (the specification's limit is five),
- no queue overflow,
- delivery never idles for more than eight cycles while the front end is ready and nothing is
  missing or being filled.

Cover points confirm that replays, corrections, BTB hits, one-packet loop hits, a full
queue, misses, BTB writes, hand-overs with their BTB lookup, a predicted branch on a packet
handed over and a hand-over that ends the wait are all reached.

Results
-------

.. list-table:: Runs of ``make model`` (rumur 2025.02.02, 4 threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - message
     - 3 addresses, 1 set of 2 ways, 2 entries, run ahead of 2, L1 of 2
     - 13,957,504
     - 194 s
   * - delivery
     - 4 addresses, 2 sets of 2 ways, 1 BTB entry, queue of 3
     - 2,278,853
     - 182 s

Both end with ``No error found``. The delivery model with five addresses (three in set 0)
explored more than 4.4 million states without finishing in five minutes, so it is not part
of ``make model``.

Findings and bench cases
------------------------

Each counterexample below is given as the bench case that covers it. Findings 1 to 4 and
8 come from the message model, the others from the delivery model.

#. Fill across a core reset. A request for A is sent, a command marks it and a core reset
   clears the table while the L1 still holds it. After the sweep a redirect to A requests
   it again and the old answer, with pre-reset content, matches the new request. Fixed by
   the rule that the L1 forgets its requests at ``rst_n``. Bench: reset the core with two
   requests outstanding and a fill presented. The bench L1 drops them, loads a new image,
   redirects to the same address after the sweep, and expects one request and the new
   content.
#. Unrequested fill held across a command. A fill that answers nothing is presented while
   the reset sweep runs, waits through an invalidation command, and then matches a new
   request for its address. Fixed by the rule that the L1 offers no unrequested fill.
   Bench: present an unrequested fill after the sweep and check that it is accepted, never
   delivered, and that the next miss on that address still sends a request.
#. Marked entries freed at the command (the alternative to marking). The old fill of A
   arrives after the sweep and is taken for the new request of A. Bench: miss on A, let the
   L1 accept it, invalidate, redirect to A after the sweep, and answer the old request
   with the old image before the new one. Expect the second request for A only after the
   old fill is accepted, and the new image at ``pkt_data``.
#. Entry freed when its fill is accepted (the alternative to freeing at the write). A
   lookup between acceptance and write requests A again, and the second fill of A lands in
   the other way. Bench: redirect to A in each cycle while A's fill is in the fill
   pipeline, and expect exactly one request for A and no second write of it.
#. Redirect target evicted by a fill (five addresses). A redirect to T is accepted while a
   fill for T's set waits with T's way as the round-robin victim. The fill writes in the
   next cycle, before the restart register, and the restart read misses. Fixed by holding
   the fill write while a redirect waits in the input register. Bench: that case, with the
   target at ``pkt_valid`` three edges after acceptance and no request for it.
#. Correction over a replaced entry (five addresses, two traces). Packet P's pointer names
   the wrong way for P + 32, the replay finds it in the other way, and a fill into P's set
   replaces P's way either in the cycle of the mismatch or while the correction waits. The
   correction then writes P's old tag over the new bundle's slots. Fixed by dropping every
   correction and predecessor link at a fill write. Bench: build that pointer, refill P's
   way with another bundle of the same set in each cycle of the replay window, then
   redirect to the new bundle and to P, and check both packets.
#. Queue credit without packets in flight (R3 reproduced by weakening the credit rule). A
   one-packet loop runs with ``pkt_ready`` low, three packets reach the queue and the one in
   the read stage overflows it. Bench: the one-packet loop with ``pkt_ready`` dropped for
   one to four cycles at every phase, checking order and count.
#. Older request passed over by the run ahead (message model). A request for C is
   outstanding when a redirect to A = C - 32 misses. The run ahead requests A and passes
   over C, which has an unmarked entry. The L1 answers C first, written as an older
   stream's fill, and then A, which is handed over. The stream then waits for C, whose
   entry is gone, and no fill of C comes. With the first rule only fills of the current
   stream ended the wait. Fixed by counting every fill written during the wait. Bench case,
   not yet in the testbench: that order of answers, expecting C from the banks after A and
   no further request for C.
#. Target after a hand-over overflows the queue (delivery model). Bundle 2 is handed over
   with one packet in the queue, and the BTB predicts 2 taken to 0. The target's packet
   enters the queue with no read in flight, which the credit did not count, and the select
   of 1 in the same cycle brought a fourth packet with ``pkt_ready`` low. Fixed by counting
   the target's place in that select's credit, which in the RTL is the second place that
   a hand-over takes. Bench case, not yet in the testbench: a BTB entry on a bundle that is
   then evicted and filled again in a run, with ``pkt_ready`` low from its hand-over on.

Not covered
-----------

The message model leaves out cycle timing, the fill pipeline's depth and two-pass fills,
packet contents beyond the version bit, the BTB lookup other than a jump after a
hand-over, more than one set, the queue credit of a hand-over (it is taken or refused at
the model's choice), ``miss_ready`` (the L1 takes a pending request at any step) and the
fabric domain (a fabric reset and the crossings are not modelled). Its run ahead is two
addresses long, against 16 in the RTL, so the rate and the table size are not checked. The delivery model leaves out
resets and sweeps, the miss requests themselves, the slot count field, the tag width and
BTB index aliasing (entries compare whole addresses), a second taken branch (so no chain
of two different predicted branches), and the skid buffers (``redir_ready`` is always
high). Its front end takes a fall-through after any branch that the BTB did not predict,
without checking that the BTB held no entry. At four addresses no set holds three
bundles, so findings 5 and 6 are not reached by ``make model``. Their fixes stay in the
model. Its fills are of absent bundles only. With fills of resident bundles as well, so
that a bundle can be held in both ways with pointers and corrections around it, the model
passed 6 million states without finishing in five minutes, so the way 0 rule on a double
hit is checked only in the message model, which has no pointers, and in the testbench.
The hand-over's credit is counted in the model's own three-stage terms. The RTL's
registered count over the land stage, with a place reserved by one hand-over for the
next, is covered only by the testbench.

The RTL adds a land stage between the read stage and the output queue, which the delivery
model does not hold. The stage delays every packet and BTB hand-over by one cycle and adds
one place to the credit count, and it moves the redirect target to the fourth edge. It
changes no table or ordering rule that the model checks. Its effect on order, count and
latency is covered only by the testbench runs ``loops``, ``backpressure`` and ``redirect``.
