Verification of the decoded-instruction cache
=============================================

The testbench ``dic_tb`` drives ``dic`` at its ports only. It acts as the L1 instruction
cache, the front end and the AHB-Lite master at once, and checks the block against the
reference model in ``model/dic_model.py``. A failed check prints ``BENCH FAIL`` with its
reason, and a run without one ends with ``BENCH PASS``. Inputs change on the falling edge
of their clock and outputs are sampled on the rising edge, so RTL and netlists see the same
stimulus. No output is judged until ``rst_n`` has been low for six core cycles.

The testbench was written from *Interface of the decoded-instruction cache* alone, without
reading the RTL of the units. The runs for the second review of the plan also peek at a few
internal signals, only to fail a run that never reached the situation it aims at.

Reference model and cases
-------------------------

``model/dic_model.py`` expands a bundle into its eight slots, the slot valid mask and the
malformed flag, as *Interface of the decoded-instruction cache*, sections Bundle format and
Slot format, define them. ``model/gen_cases.py`` writes the testbench inputs to
``tests/cases`` from seed 1:

- ``bench_image.hex`` holds 1024 bundles. About 6 % are malformed at random, and a gallery
  of 16 bundles holds each malformed kind and the well-formed limits.
- ``bench_slots.hex`` and ``bench_meta.hex`` hold the model's packet, valid mask and
  malformed flag of each bundle.
- ``bench_program.hex`` holds the program. Each bundle falls through, ends in a taken branch
  with a target and a trip count, jumps, or ends a program.
- ``bench_entries.hex`` holds the entry points of the runs.

``make bench-cases`` regenerates the files and fails when the committed ones differ. The
bundle at an address is image entry ``addr[14:5]`` XOR a fold of ``addr[31:15]``. After an
invalidation starts the testbench switches to a second version of the image, so a bundle
that survives a sweep, or an old fill taken for a new request, shows up as wrong packet
contents. Answers to requests made before the command still carry the old version.

L1 and front end
----------------

The L1 answers each request after 1 to 40 cycles, in any order, with gaps on
``fill_valid``, and also offers unrequested bundles from a region that no program runs. It
answers every request that it accepted, also across an invalidation, but only in the core
reset period in which it accepted it. It withdraws a presented fill when ``rst_n`` falls,
and either withdraws it or keeps it on the port when an invalidation starts. For the fill
rate it answers every request in order, exactly 11 cycles from the edge that transfers the
request to the edge that transfers the fill, which is the longest latency for which
*Interface of the decoded-instruction cache* (section Bundle requests and fills) promises
one bundle per cycle.

The testbench keeps its own model of the outstanding requests and of the resident bundles.
A request is outstanding from its transfer until its fill is accepted, and one made before
an invalidation stays outstanding, marked, until its old fill has been accepted. A fill
that matches an unmarked outstanding request is written, and a set holds the last two
bundles written into it since the sweep, which may be one bundle twice.

The front end follows the program from each redirect. A taken branch with trip count t is
taken t - 1 times and then falls through. When the block delivers a packet off that path,
the front end redirects to the right address and, for a taken branch, sends an update.
When ``redir_ready`` rises after an invalidation, the front end redirects to the oldest
packet it has not accepted, unless it still holds a redirect on the port.
Every accepted packet is checked:

- ``pkt_data`` and ``pkt_slot_valid`` equal the model's expansion of the bundle at
  ``pkt_addr``.
- The first packet after a redirect is its address, and no other packet is presented
  before it. A packet transferred at the edge that accepts the redirect belongs to the old
  stream, and the first one transferred at a later edge must be the target.
- Every later packet is the previous one plus 32, or a target that an accepted update
  named for the previous one. While ``btb_enable`` is clear only plus 32 is legal.
- Its bundle was filled since the last sweep.

Other checks
------------

- A valid output holds its data until it is accepted, except at a redirect, a reset or a
  sweep. Every packet is checked on the path when it is first presented, not only when it
  is accepted.
- In reset and during a sweep no ready or valid output is high. The sweep lasts 256 to 272
  cycles, and ``redir_ready`` is never low outside one.
- No address is outstanding twice, and at most 16 requests are outstanding, marked ones
  included. No request goes out for an address while its marked request is outstanding.
- A request for a resident bundle must be a request ahead, so the bundle before it must
  have been requested since the last sweep.
- While ``miss_ready`` has been high for 20 cycles, a request that follows neither the last
  request nor an address whose entry may still be held (outstanding, or filled within 16
  cycles) starts a run at a lookup. It fails when the bundle's fill was accepted at least
  16 cycles before, unless that was in the 16 cycles before the last redirect.
- Requests stop within 48 cycles once the front end has stopped.
- A redirect on a hit delivers its target within 5 cycles. It counts as a hit when the
  target's own fill was accepted at least 16 cycles before and ``pkt_ready`` stays high.
- The strict windows of one packet per cycle open only when nothing requested is
  outstanding and the last written fill was accepted at least 16 cycles earlier. A window
  that never opens fails the run.
- With the core ports held still, every counter equals the testbench's count. A read
  while traffic runs lies between the count 16 events before it and the count at its end.
- ``CTRL``, ``CMD`` and ``STATUS`` answer without wait states, and ``ahb_hresp`` is always
  OKAY.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Review finding
   * - ``workload``
     - The main program twice round: nested loops, a call and return, a hot loop with
       forward branches, cold code that evicts and refills, short loops. Back-pressure
       windows, late and reordered fills, unrequested fills, and counter and status reads.
       Prints the three figures and gives the activity for power.
     - R3
   * - ``redirect``
     - Redirects on a hit around four back-to-back fills with an allocation pending,
       redirects while freshly filled code replays, a second redirect before the first
       target, a redirect to A in every cycle while A's fill is in the fill pipeline, a
       redirect while a fill waits to replace its target, eight updates back to back,
       and redirects into a running stream. A fill of A released at every cycle from six
       before to six after a restart read, a replay read and a pointer read of A. A
       redirect accepted one to six cycles after a stream that misses. Updates accepted
       zero to three cycles before a redirect.
     - R1
   * - ``loops``
     - A one-packet loop and a chain of eight predicted branches, cold and warm, at one
       packet per cycle once warm, with and without ``btb_enable``. The one-packet loop
       with ``pkt_ready`` dropped for one to four cycles at every phase. Four fills written
       while the chain runs warm cost exactly four cycles. A loop through a copy of the
       program at address bits 27 and 22, whose way back is BTB entry 18, with code that
       differs from its branches only in those bits.
     - R2
   * - ``backpressure``
     - The loops and the main program with random ``pkt_ready``, ``miss_ready``, fill gaps
       and update gaps, and fills 1 to 40 cycles late in any order.
     - R3
   * - ``replace``, ``replace`` with seed 2
     - A loop's branch packet is evicted and re-entered at its head and at the branch, a
       loop member is refilled into the other way, a fill lands over P in each cycle of
       P's pointer replay, and the round-robin victim of every set is exercised. Seed 2 once
       delivered a redirect target after 8 cycles and stays in as a run of its own.
     - R4, R7
   * - ``invalidate``
     - Invalidation during delivery, during a miss with fills held and a request waiting,
       and during updates. A set refilled with other tags, then invalidated. Marked
       entries and their old fills. Writes of ``CMD`` that start nothing. A redirect into
       swept code one to seven cycles before the sweep, and updates accepted one to six
       cycles before it, after which the block stays idle and predicts nothing.
     - R6, R10
   * - ``core_reset``
     - Core reset in mid-traffic with a counter read waiting, once with ``clk`` stopped,
       with two requests outstanding and a fill presented. ``STATUS`` polled through the
       sweep, then an access on every port in the first cycle it is allowed.
     - R5
   * - ``fabric_reset``
     - Fabric reset in mid-traffic with a counter read waiting and ``CTRL`` cleared. A
       ``CTRL`` read, then an invalidation, as the first access after the reset.
     - R5
   * - ``malformed``
     - The malformed gallery and unrequested malformed fills, counted, and not counted
       with ``count_enable`` clear.
     -
   * - ``registers``
     - Reset values, ``CTRL`` bits, unmapped and read-only addresses, ``ahb_hsize`` and
       address bits [1:0] ignored, IDLE and BUSY transfers, a transfer held by
       ``ahb_hready``, pipelined accesses, ``invalidate_busy``.
     -
   * - ``long_operations``
     - Nine bundles with 5-byte tails and zero to two register arguments, alone and among
       others, each slot compared with the body taken from the bundle fields. Offered again
       as unrequested fills, they leave ``MALFORMED`` unchanged.
     - R16
   * - ``correction_hazard``
     - The correction cases with a fill of P + 8 KB into P's set and way while a pointer
       correction of P waits, and with an invalidation while one waits. The next fetch of
       P must request it again or carry P's own content.
     - R17
   * - ``invalidate_during_miss``
     - An invalidation while the stream waits for a requested bundle A, whose old fill the
       L1 gives back 0 to 100 cycles after the sweep, once with the requests ahead of A
       marked too and once with A alone. A is requested exactly twice, never while its
       marked request is open, and delivered with the new code.
     - R18
   * - ``redirect_edge``
     - Redirects to the packet on the pins and to the one after it, with ``pkt_ready``
       high at the accepting edge, on hits and while the stream waits for fills. The target
       is accepted exactly once.
     - R19
   * - ``fill_sustained``
     - A run of 1040 bundles that are not resident, falling through, with the L1 at 11
       cycles and again at 1 cycle. Requested fills of the run accepted in the 1000 cycles
       from the first one, and packets of the run accepted in the 1000 cycles from the
       first one, must both number 1000, and the first packet must come ``L + 9`` cycles
       after the redirect. Every bundle of the run is requested once, and a second pass
       over its last 256 bundles requests none. Prints ``RATE fill_sustained_per_kcycle N``
       for the run at 11 cycles.
     - R20
   * - ``request_ahead``, ``request_ahead`` with seed 2
     - With the L1 holding its answers, a run fills the request table (16 requests). The
       front end then redirects to resident code, to a bundle whose request is out, to the
       awaited bundle and to another absent run, while the L1 lets the answers go from three
       cycles before to three after the redirect. The target is never requested again,
       and a pass over the old run afterwards requests nothing, so every fill of a request
       made before the redirect was written. An invalidation with the table full, and one
       written while a run streams, so that requests are transferred up to the edge at which
       the sweep starts. Their old fills return 0 to 100 cycles after the sweep. A core
       reset with the table full and a fill on the port, and a fabric reset with the table
       full followed by a register access. A run over bundles that are already resident,
       which the block requests ahead and holds in both ways, then a fill of their sets,
       hits on them and a sweep. A run that ends at ``ffffffe0`` and requests on from 0. A
       run of 128 bundles with random back-pressure on every port, ``miss_ready`` low for
       100 cycles and ``pkt_ready`` low for 200, during which no request leads the last
       accepted packet by more than 24 bundles. A run whose 16 requests are held back by
       ``miss_ready``, which must leave in address order, or be withdrawn but for the one
       on the port when the front end redirects first. The first packet of a run, which
       must come as soon after its fill with ``pkt_ready`` low while nothing is queued as
       with it high. The L1 keeps its fill on the port through some of the sweeps. Every
       place of the request table takes an older and then a current fill of one bundle, and
       the two write gaps in a warm stream must lie exactly two cycles apart.
     - R20
   * - ``update_during_run``
     - Two updates presented back to back 640 or 1000 packets into a run of 1040 absent
       bundles, with the L1 in order at 11 cycles and at 1 cycle. Branches and targets are
       bundles that the run has just delivered. Every packet of the run is accepted exactly
       once, in order, one per cycle and 5 cycles after the edge that accepts its fill (a
       hand-over), and 1000 fills and 1000 packets fall in the 1000 cycles from the first.
       Both updates must be accepted within 400 cycles once the front end has parked after
       the run, and 64 cycles later a redirect to each branch must be followed by its target.
     - R28
   * - ``btb_hit_at_restart``
     - An update gives an absent head a BTB entry whose target is resident. With the L1
       holding the head's run of 16 requests, it lets the second, ninth or last bundle of the
       run go first and the head 16 cycles later. The head must be presented 5 cycles after its
       fill and followed by the target, never the fall-through, and the target by its
       successor. The front end follows the block's prediction in this run, so that the
       packet after the target is seen. A later redirect to the resident head must also be
       followed by the target.
     - R30

.. list-table:: Figure lines of the workload
   :header-rows: 1

   * - Figure line
     - Measured as
   * - ``FIGURE delivery_per_kcycle N``
     - correct-path packets per 1000 cycles over 1000 packets of the warm hot loop, with
       ``pkt_ready`` high and no fill written
   * - ``FIGURE fill_per_kcycle N``
     - requested bundles written in the 1000 cycles from the first fill of a run of 1040
       absent bundles, with the L1 answering in order at 11 cycles and every other port
       ready. Only fills that match an outstanding request count, and each must also be
       delivered
   * - ``FIGURE redirect_cycles N``
     - the worst redirect latency on a hit in the run; every run prints it

Results
-------

The sign-off command takes at most 12 runs, so it runs the review cases one after the
other as ``test=review`` (``long_operations``, ``correction_hazard``,
``invalidate_during_miss``, ``redirect_edge``, ``fill_sustained``, ``request_ahead``,
``update_during_run`` and ``btb_hit_at_restart``),
while ``make bench`` runs them one by one. It builds the testbench without the scenario
probes, so its runs of the review cases are not confirmed as reached there. ``make bench``
builds them with the probes, and CI runs both.

The testbench was run on the miss unit of RTL ``897adba``, with the testbench as committed
with this section. ``make bench`` passed all 18 runs, each in under 1.5 s. The runs of
design review rows R6 (``invalidate``), R7 (``replace``), R18 (``invalidate_during_miss``)
and R19 (``redirect_edge``) were among them and check what they checked before. The new
miss unit fetches 16 bundles or more beyond a stream, so some directed cases found their
bundle already resident. A case of ``redirect`` or ``invalidate_during_miss`` whose bundle
an earlier case fetched now starts from a sweep, the marked-alone case of
``invalidate_during_miss`` waits until the run ahead of A has been answered, and
``correction_hazard`` lets the L1 answer the run ahead of P.
``signoff run signoff/dic.toml --only lock,design,bench,coverage`` gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - passes, 14 items
   * - bench, 12 runs
     - all pass, 63 s with the build
   * - coverage
     - lines 100 % (517 of 517), branches 99.7 % (320 of 321). The arm left is the
       run's catch-up after a hand-over with no request ahead (``rtl/dic_miss.v`` line 287)
   * - lock
     - not applicable in a clone outside the project folder. The locked limits file was
       compared with the lock's copy and is equal.

.. list-table:: Fill and delivery figures
   :header-rows: 1

   * - Figure
     - RTL ``a76f125`` (before)
     - RTL ``897adba``
   * - ``fill_per_kcycle`` (workload, L1 at 11 cycles)
     - 153
     - 1000
   * - ``fill_sustained``, L1 at 1 cycle
     - 250
     - 1000
   * - first packet of a run after its redirect, L1 at 11 and at 1 cycle
     -
     - 20 and 10 (``L + 9``)
   * - ``delivery_per_kcycle``
     - 1000
     - 1000
   * - ``redirect_cycles``
     - 4
     - 4

The figures for RTL ``a76f125`` were taken with an earlier form of the run, 256 bundles
timed from the 64th fill to the 192nd. Before this change the workload's
``fill_per_kcycle`` counted unrequested fills, which are dropped, and showed 1000.

Updates during a run and BTB hits at a restart
----------------------------------------------

Design review rows R28 and R30 have their own runs, ``update_during_run`` and
``btb_hit_at_restart``. Both take their rules from *Interface of the decoded-instruction
cache*, sections Packet delivery, Bundle requests and fills and Taken-branch updates. A
packet that is handed over from its fill with ``pkt_ready`` high and nothing queued is
presented 5 edges after the edge that accepts the fill, as in the ``L + 9`` start-up of a
run. With the L1 in order within 11 cycles every fill of a run is the awaited one, and no
allocation can take a cycle while the run's fills are written, so ``update_during_run``
requires that spacing for every packet of the run and no gap between them.

Their probes confirm the case in each run. ``update_during_run`` counts fills written
(``u_fetch.fill_write``) while an update waits at the port with ``upd_ready`` low or in
the block (``u_miss.alloc_pending``). ``btb_hit_at_restart`` counts writes of the other
bundle (``u_fetch.wr_addr``) before the head's fill is let go, and it also requires at the
ports that the other fill was accepted first and that the head came 5 cycles after its
own.

They were run on RTL ``897adba`` with the testbench of this section. ``make bench`` passed
all 20 runs, the longest (``redirect``) in 2.3 s, ``update_during_run`` in 0.6 s and
``btb_hit_at_restart`` in 0.1 s. ``test=review`` with the two new cases passed and ended
at cycle 51,259, well inside its watchdog.

.. list-table:: What the two runs printed
   :header-rows: 1

   * - Case
     - Result
   * - updates at packet 640, L1 at 11 cycles
     - 1000 written and 1000 delivered in 1000 cycles. The first update was accepted at once,
       and the second waited at the port until 4 cycles after the run's last packet. 399
       fills were written while one of them waited.
   * - updates at packet 640, L1 at 1 cycle
     - as at 11 cycles, 399 fills written while one waited
   * - updates at packet 1000, L1 at 11 cycles
     - as above, 39 fills written while one waited
   * - every branch after the run
     - followed by its target
   * - head with its second, ninth or last bundle filled first
     - presented 5 cycles after its fill, followed by the target and then by the target's
       successor, in 3 of 3 cases. The same head on a later hit was followed by the target.

Each new run was seen to fail on a copy of the testbench whose case lies outside the
promise that the run checks. None of these copies was committed.

- ``pkt_ready`` held low for one cycle 50 packets after the updates (a lost cycle, as in the
  failing case of R28) gave ``packet 00c05640 of the run came 6 cycles after its fill, a
  hand-over takes 5``, one packet 2 cycles after the one before it and ``999 bundles
  written and 999 delivered per 1000 cycles``.
- Targets 600 bundles further back, whose sets the run had written twice since, so the
  block drops the updates, gave ``branch 00c04f80 updated during the run is followed by
  00c04fa0, its target 00c00380 expected`` for all six branches.
- ``CTRL.btb_enable`` cleared before the head was fetched gave ``handed-over packet 00b00800
  is followed by 00b00820, its BTB target 00b00000 expected (the fall-through)``.

Surviving mutants
-----------------

The mutant run on RTL ``a76f125`` (the last one before the miss unit changed) left four
survivors. ``signoff run signoff/dic.toml --only mutants`` was run twice more: once on the
first miss unit of R20 (``7132be5``), and once on the miss unit after the review of its plan
(``897adba``), since the RTL had changed in between. Each survivor was then written into a
copy of the RTL and simulated on the runs of ``make bench``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Caught, all modules
     - Caught, control logic
     - Survivors
   * - ``7132be5``
     - 28 of 30
     - 19 of 20
     - round-robin bit of set 181, hand-over credit, ``write_branch_q`` enable
   * - ``897adba``
     - 30 of 30
     - 17 of 20
     - order queue slot 14, ``write_branch_q`` enable, ``current_q`` enable
   * - ``897adba``, testbench ``28683b5``
     - 30 of 30
     - 19 of 20
     - ``write_branch_q`` enable

.. list-table:: What became of each survivor
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``victim_q`` bit 181 inverted where a fill write flips it (``dic_miss``), so set
       181 takes its victim way out of turn
     - caught by ``replace`` and ``replace`` with seed 2. The set sweep now writes eight
       more tags, and after each it checks that the tag written before it still hits. A
       run ahead requests resident bundles too, so a resident bundle may be requested only
       when the bundle before it was absent or requested in the same pass.
   * - ``two_hold`` stuck at 0 in ``admit_two_q`` (``dic_fetch``), so no hand-over follows a
       cycle of ``pkt_ready`` low
     - caught by ``request_ahead``. The first packet of a run must come as soon after its
       fill with ``pkt_ready`` low while the stream waits with nothing queued as with it
       high (5 cycles in both).
   * - shift enable of ``order_q`` slot 14 inverted (``dic_miss``), so the 15th request
       held back is lost
     - caught by ``request_ahead``. With ``miss_ready`` low a run makes its 16 requests,
       which must leave in address order once it rises, and a redirect before that must
       withdraw all but the one on the port.
   * - ``write_branch_q`` enable inverted, and on ``a76f125`` also its bit 22 with the
       output inverted (``dic_miss``)
     - equivalent, shown below
   * - ``marked_q`` ignored in ``candidate_live`` (``a76f125`` only)
     - not drawn on the new miss unit. Every request is now checked against the open
       marked requests, and that check failed on a copy of ``a76f125`` whose lookups
       ignored marked entries.
   * - ``current_q`` never loaded (``a76f125`` and ``897adba``), and in the sign-off's
       draw (mutant 97) the load enable of entry 3 alone stuck at 0
     - caught by ``request_ahead``, ``request_ahead`` with seed 2 and ``review`` since
       testbench ``28683b5``, from every start value that was tried, see below

The two mutants of ``write_branch_q`` are equivalent:

- Output of bit 22 inverted. The register is read only as ``alloc_branch``, and every use
  of ``alloc_branch`` (the BTB tag write data, the BTB bank address and the target-array
  write enables) counts only while ``alloc_write`` is high. ``alloc_write`` in cycle w needs
  ``rd_alloc_q`` in w - 1 and ``alloc_read`` in w - 2, and ``rd_alloc_q`` keeps
  ``alloc_read`` low in w - 1. The register therefore loads ``branch_q`` at the end of
  w - 2 and holds at the end of w - 1. With the output inverted, the hold path loads the
  inverted bit at the end of w - 1, so in w the inverted output shows the bit loaded at
  the end of w - 2, as in the design.
- Enable inverted. The mutated register loads ``branch_q`` in every cycle without
  ``alloc_read``, so in cycle w it holds ``branch_q`` of w - 1 instead of w - 2.
  ``branch_q`` loads only while ``update_ready_q`` is high, and both next-state expressions
  of ``update_ready_q`` clear it in every cycle in which ``update_q`` is set.
  ``alloc_read`` needs ``alloc_pending``, which is ``update_q``, so ``branch_q`` does not
  load at the end of w - 2 and holds the same value in w - 1.

Both arguments hold on ``897adba``, whose update buffer, allocation timing and BTB are
unchanged, and both copies passed every run of ``make bench``.

``current_q`` marks a request made since the last redirect, and the mutant leaves every
entry at its start value, so every fill that delivery does not wait for counts as one of an
older stream. With the register always set instead, every such fill counts as current. The
interface gives the difference: a current fill is written at once, an older one in the first
idle delivery cycle or after two delivery cycles. At the ports the gap that the write leaves
in a flow of packets therefore moves by exactly two cycles. An earlier case, in which such a
fill arrived while the stream read bundles filled just before, was not kept, because the flow
from the banks after a run has gaps of its own and the first gap after the fill was not always
the write's.

The last case of ``request_ahead`` controls the flow. A region of 64 bundles, whose first
bundle stays absent, is streamed twice so that the rest is resident and every cycle of the
next pass delivers a packet. Every port is ready and the L1 then holds its answers:

- Older fill. A redirect to an absent run fills the request table, and the front end then
  redirects into the region. Five or six packets in, the L1 lets the fill of the run's sixth
  bundle go.
- Current fill. A redirect to the absent head makes the block request it and the 15 resident
  bundles behind it. The L1 answers the last of them first and then the head, so the stream
  reads the rest from the banks after the head's hand-over, as the interface states for a run
  in which another bundle was written. Five or six packets in, the L1 lets the fill of the
  third bundle go, which the stream has passed.

In both cases the four packets before the fill's acceptance and the four after the gap must
come one per cycle, and the gap must be a single cycle. The interface gives the two-cycle
difference but not the cycle from a fill's acceptance to the gap that its write leaves when
delivery does not wait for it, so the current fill sets that cycle and the older fill's gap
must come exactly two cycles after it. On RTL ``897adba`` the gap came 6 cycles after the
edge that accepted a current fill and 8 after an older one, at both release points, in
``request_ahead`` with seeds 1 to 8.

Both forms were written into copies of RTL ``897adba``, and ``request_ahead`` was run on them with the
scenario probes. The copy that never loads the register failed with ``gap 8 cycles after an
older fill and 8 after a current one, 2 more expected`` at both release points, and the copy
that always sets it failed with 6 and 6, with seeds 1 and 2. On the first copy the stream
also lost a second cycle within four packets of the current fill's gap. The mutant is
caught.

The sign-off's own draw is narrower, and it survived the run on pass_8. The check mutates
the RTL as Yosys reads it, with the generate loop of the table entries unrolled, and its
mutant 97 leaves only the enable of ``current_q[3]`` stuck at 0. It runs the mutant from a
start of all ones (``+verilator+rand+reset+1``). Neither fill-write case above writes a fill
of entry 3, so every run passed. A first form of the new case (testbench ``f641193``) timed
three older fills and a current fill in one of their places. It caught the copies above,
but the sign-off's check on it still left mutant 97, since its current fill used entry 7.

Since testbench ``28683b5``, ``request_ahead`` ends with a case that takes every place of
the table through an older and then a current fill. It rests on one rule of the interface.
A request needs one of the 16 places, so with the table full and one place free, the next
request takes that place. For each slot s from 0 to 15, in a warm region of its own:

- A run R fills the table, and the front end redirects to the absent head W0 of the region,
  which cannot be requested yet. The L1 lets R's fills go one at a time, so W0, W1 and W2
  take the places of three other slots, and W3 that of R[s].
- The front end redirects into the region at W1, and 9 packets in the L1 lets W3's fill go.
  This older fill frees the one place that W3 held.
- A redirect to W0, whose request is still out, makes the run request W3 again, and it must
  take that place. The L1 answers W2 first, so that the stream reads on from the banks after
  W0, then W0, and 9 packets in W3, which the stream has passed. This is a current fill.

The older fill's gap must come exactly two cycles after the current fill's. R's 16 requests
occupy all 16 places, so over the 16 slots every place holds both fills, whichever place
each request took. An enable stuck in one entry or in all of them therefore fails the run
from any start value. With the probes the run also requires that both fills of W3 were
written from one entry, and that the 16 slots used all 16 entries. The fills go 9 packets
in because the stream loses a cycle where it leaves the short run of W0, and at 5 packets
that cycle fell among the four steady packets before the current fill.

On RTL ``897adba`` with testbench ``28683b5``, all 16 slots of ``request_ahead`` and of
``request_ahead`` with seed 2 gave gaps 8 cycles after the older fill and 6 after the
current one, and the probe saw entries 0 to 15 each write W3 twice. ``request_ahead`` also
passed from Verilator starts of all zeros, all ones and random with seed 3.

The mutant was written into two copies of RTL ``897adba``, and ``request_ahead`` with seeds 1
and 2 was run on each with the probes. Besides Verilator's own starts, a plusarg of the
copies set the start of the register, because with ``+verilator+rand+reset+2`` every entry
started alike in these runs.

.. list-table:: ``request_ahead`` on copies of RTL ``897adba`` with testbench ``28683b5``
   :header-rows: 1

   * - Copy
     - Start values
     - Result
   * - enable at 0 in every entry
     - all zeros, all ones, random with Verilator seeds 1 to 4 (12 runs)
     - every run fails in every slot that it reached, with gaps 8 and 8 or 6 and 6 cycles.
       The limit of 20 failures stopped four runs after 15 slots.
   * - enable at 0 in every entry
     - patterns ``0004``, ``ffdf``, ``0084``, ``fff7``, ``0008``, ``a5a5``, ``3c96`` (14 runs)
     - every run fails in every slot that it reached (14 to 16). The warm-stream case passed
       in 7 of these runs.
   * - enable of entry 3 at 0, as the sign-off draws it
     - the same 13 starts (26 runs)
     - every run fails in slot 3 alone, with gaps 8 and 8 cycles from a start of 0 and 6
       and 6 from a start of 1. The warm-stream case did not fail on its comparison.

Each failing run ends with its ``BENCH FAIL`` lines, for example ``gap 6 cycles after the
older fill of 00b1c460 and 6 after its current fill in the same place, 2 more expected``.
``signoff run signoff/dic.toml --only mutants`` on testbench ``28683b5`` then caught mutant
97 with ``review`` (that same line, at cycle 48,518) and left only the enable of
``write_branch_q``. It took 110 s. ``make bench`` passed all 20 runs with the probes and
again without them, ``request_ahead`` in 0.8 to 1.4 s (0.5 to 0.6 s before), and ``review`` ended at
74 us of simulated time (62 us before) against its watchdog of 150 us. The sign-off's bench
(12 runs) and coverage checks passed, coverage unchanged at 517 of 517 lines and 320 of 321
branches.

Known weaknesses
----------------

- The sign-off's mutant check on RTL ``897adba`` with testbench ``28683b5`` catches 30 of 30
  mutants over all modules and 19 of 20 in control logic. Its one survivor is the enable of
  ``write_branch_q``, shown equivalent above. Mutant 97, the load enable of ``current_q[3]``
  stuck at 0, survived on pass_8 and is now caught by the case that takes every table place
  through an older and a current fill. That case relies on a request taking exactly one
  place of a table of 16, which the interface implies by its limit of outstanding requests
  but does not state, and the probe confirms on the RTL.

- The testbench sees requests only at the port, so it cannot tell a request ahead from one
  that a lookup made. A request for a resident bundle is judged by its predecessor and by
  the run-start rule above, and a run that goes on requesting written bundles where the
  interface says it pauses is not caught. Cases whose runs restart count requests as at
  least one, not exactly one.
- A marked request counts as open until the L1 hands over its fill, not until the block
  drops it a few cycles later.
- A fill counts as written when it matches an outstanding request. The slot-bank writes
  themselves are not counted, and the second pass over the run shows only that every
  bundle became resident.
- The lead of 24 bundles in the back-pressure run is the interface's 16 plus 8 places for
  packets between the last accepted one and the awaited bundle, which the interface does
  not state.
- The fill rate is measured only with every port ready and the L1 in order. The cost of a
  cycle of ``pkt_ready`` or ``miss_ready`` low during a run is printed by no run.
- The L1 model still offers unrequested fills, which the interface's rules for the L1 now
  exclude. The block's handling of them is specified (accepted and dropped), so the runs
  keep them. The L1 keeps a fill on the port through a sweep only in the invalidations of
  ``request_ahead`` that are written while a run streams, and withdraws it elsewhere.
- Bundles fetched ahead of a stream reach 16 or more bundles on, so directed cases that
  need an absent bundle start from a sweep when an earlier case fetched it.
- The fill-write case places its gap and the packets around it inside the run of the current
  stream. In ``request_ahead`` the stream lost one more cycle where it left the run, four
  cycles after the gap of the current fill, and a first form of the case that judged six
  packets after the gap failed on it. The interface does not promise one packet per cycle
  while fills are written, so that cycle is not judged now.
- The fill-write case checks the position of an older fill's gap against a current one's,
  not against a cycle derived from the interface alone, which gives none for a fill that
  delivery does not wait for. A change that delays both gaps alike is not caught.
- The monitor allows a transfer at the edge at which a command is seen, but marks the front
  end idle at the same edge, so such a transfer would be reported as accepted with no
  stream. It did not occur.
- The interface gives no time by which an accepted update has been allocated.
  ``update_during_run`` fetches each branch 64 cycles after the last update was accepted,
  so an allocation that is slower but still correct would fail the run.
- ``update_during_run`` judges every packet of the 1040, while the interface states the rate
  over the first 1000 cycles only. Updates during a run with fills out of order, or with
  back-pressure, are not run.
- The restart from the banks after the head's hand-over in ``btb_hit_at_restart`` is not
  seen at the ports, and the probe confirms only that the other bundle was written while
  the stream waited for the head. In that run the front end does not redirect when a
  packet leaves the program's path.

Each check that this section adds was seen to fail once. The fill rate failed at 153 and
250 on RTL ``a76f125``, and ``request_ahead`` failed there at its first full table. The
marked-request check failed on a copy of that RTL whose lookups ignored marked entries, the
limit of 16 on a copy of the testbench set to 3, the lead on a copy set to 4, the run-start
rule on a copy of RTL ``7132be5`` whose lookups ignored way 1, the predecessor rule on a
copy of the testbench whose model kept dropped fills as resident, and the start-up of
``L + 9`` cycles on a copy that expected ``L + 8``. The set sweep, the order of held
requests, the hand-over after ``pkt_ready`` low and the position of a fill's write gap failed
on the copies of the survivors above. The check of a steady flow around that gap failed on
the wider window described above. The checks of the place case failed on copies of
testbench ``28683b5``. A second place freed before the second redirect gave ``the two fills
of 00b25460 were not written from one table entry`` in the 12 slots above 3, a fill of R let
go before the first redirect gave ``00b17c00 requested while the table was full``, 15 slots
gave ``table entries 0111111111111111 timed with both fills``, and the two counts of
outstanding requests failed when set to 17.

The Murphi models and their findings are described in *Protocol models*. The scan shift
simulation (``make scan-sim``) and the four-state reset simulation (``make xprop-sim``) are
the project's own checks of what the sign-off command does not trace.

Counter reads of release 1.2
----------------------------

In release 1.2 a counter read clears the counter that it reads (*Interface of the
decoded-instruction cache*, section Counter reads). Release 1.1's testbench stays as it is,
and the change order's testbench is a patch on it, applied to the patched copy by
``make eco1-src``.

The testbench keeps its own event counts as before, and for each counter it also bounds the
events that reads have taken since the core reset. A read is captured between its issue and
the end of its access, so its value must lie between the events counted at those two points,
less those taken before, and the bounds then narrow to the capture. A read at rest is exact.
The values of all reads of a counter and a last read at rest must therefore add up to the
testbench's count. Three cases widen the bounds:

- A read answered at once with zero while ``core_ready`` is low takes nothing. Such an
  answer is accepted only within 16 cycles of a core reset or its sweep.
- A read abandoned by a fabric reset may have been captured up to the third core edge after
  ``hresetn`` falls, so it may have taken the events up to four cycles after the abort. The
  next read at rest settles which.
- A malformed bundle is counted at its fill, but it is certain only 16 cycles after the later
  of its fill and the last redirect, reset or sweep.

Every counter check of the release 1.1 runs now uses these bounds. ``long_operations``
expects ``MALFORMED`` to read 0 after the well-formed fills and 1 after the malformed one,
16 cycles after the fill. In ``invalidate`` the stream resumed after the sweep may hit in the
BTB until the branch's redirect, so ``BTB_HITS`` read after the branch's run may not exceed
the hits counted before that redirect. ``core_reset`` reads every counter twice after each
reset, and ``fabric_reset`` ends with a ``HITS`` read as the first access after a fabric
reset with traffic running.

.. list-table:: New runs
   :header-rows: 1

   * - Run
     - Contents
   * - ``counter_workload``
     - The main program with mixed traffic and the malformed gallery, with reads of all five
       counters at random, a quarter of them two back to back. The reads of each counter and
       a last read at rest must add up to the testbench's count, and each counter must be
       read at least eight times in traffic.
   * - ``counter_edge``
     - One redirect 0 to 23 cycles after the issue of a ``REDIRECTS`` read, with nothing
       else counted, goes to that read or to the next one and never to both, and the sweep
       must see both. With the probes, redirects are placed against the capture: a burst
       whose last redirect is accepted two edges before it, and one redirect at the edge
       before it (its event added at the capture's edge) or at the capture's edge, with and
       without the burst. The two reads must split the redirects exactly, with the counter
       holding 1 after an event at the capture's edge.
   * - ``counter_reads``
     - Two ``HITS`` reads back to back at rest, where the second reads 0, and in a stream.
       Reads of different counters in turn, and all five back to back in both orders, each
       exact. Reads while ``count_enable`` is clear return the events before counting
       stopped and then 0, with hits and misses in between that are not counted.
   * - ``counter_resets``
     - A core reset 0 to 11 cycles into the data phase of a ``HITS`` read, and once with
       ``clk`` stopped. The read is answered with zero or with its whole value, reads in
       reset and in the first cycle after the reset ends are answered at once with zero, a
       ``REDIRECTS`` read behind each ``STATUS`` poll through the sweep gives the one held
       redirect, and the next reads give 0. A fabric reset 0 to 9 cycles into a ``HITS``
       read, after which the first access, a ``HITS`` read, returns every event since the
       previous read or none. With the probes, a fabric reset after the capture must lose
       them. A fabric reset with no access and a ``HITS`` read as the first access after it.
       Every case ends with all five counters read at rest.

The probes only time the stimulus (a request reaching the core's synchroniser, and the
capture), and every verdict comes from the read data. The sign-off's bench takes at most 12
runs, so the four new runs also run inside ``review``, which it builds without the probes
and where the probe-timed cases are left out.

A survivor of the mutant check on the patched copy, the shift enable of ``order_q`` slot 14
inverted (``dic_miss``), got a case of its own in ``request_ahead``. From the sign-off's start
of all ones the slot it copies holds 15, which is the place that the run's last held request
takes when every place is free, so the case of 16 held requests did not show it. In the new
case a request ahead of the run holds the lowest place until its answer frees it while the
run waits, so the run's last request takes that place. The 16 requests must then leave in
address order, each once.

Results
~~~~~~~

The runs used the patched copy with the RTL change order of main-line commit ``06281c4``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco1-bench``, patched RTL
     - 24 of 24 runs pass, each in under 1.5 s
   * - ``make eco1-bench-release11``, release 1.1's RTL
     - passes: the 4 new runs fail, and so do the 9 runs whose counter checks changed
       (``workload``, ``loops``, ``backpressure``, ``invalidate``, ``core_reset``,
       ``fabric_reset``, ``malformed``, ``registers``, ``long_operations``), each with its
       own ``BENCH FAIL`` lines
   * - the other 11 runs on release 1.1's RTL
     - all pass, so their expectations did not change
   * - ``signoff run signoff/dic_eco1.toml --only design,bench,coverage,mutants``
     - design 14 of 14, bench 12 of 12 runs (``review`` ends at 114 us against its watchdog
       of 150 us), lines 100 % (527 of 527), branches 99.7 % (325 of 326, the arm of
       ``dic_miss`` line 287 as before), mutants 30 of 30 and 19 of 20 in control logic.
       The survivor is the enable of ``write_branch_q``, shown equivalent above.

.. list-table:: What the new runs printed on the patched RTL
   :header-rows: 1

   * - Run
     - Result
   * - ``counter_workload``
     - 18 to 38 reads of each counter in traffic, and their sums with the last read equal
       the testbench's counts (``HITS`` 6247, ``MISSES`` 380, ``BTB_HITS`` 2029,
       ``REDIRECTS`` 60, ``MALFORMED`` 47)
   * - ``counter_edge``
     - 8 redirects of the sweep went to the read they fell in and 16 to the next. The five
       placed cases split as expected.
   * - ``counter_reads``
     - the second read back to back in a stream read 17
   * - ``counter_resets``
     - 11 of 13 reads were answered with zero at the core reset. 8 of 10 fabric resets lost
       the capture's events, and the timed one lost them.

The first lines of ``make eco1-bench-release11`` show the release 1.1 behaviour:

.. code-block:: text

   BENCH FAIL counter_edge cycle 582: REDIRECTS with a redirect 0 cycles into the read reads 4, the bench counts 0 to 1 events since its previous read
   BENCH FAIL counter_reads cycle 778: HITS, second of two reads back to back reads 333, the bench counts 0 events since its previous read
   BENCH FAIL counter_resets cycle 789: REDIRECTS behind a STATUS poll reads 1, the bench counts 0 events since its previous read
   BENCH FAIL counter_workload cycle 617: BTB_HITS read in traffic reads 33, the bench counts 0 events since its previous read
   BENCH FAIL long_operations cycle 877: MALFORMED after the well-formed fills reads 10, the bench counts 0 events since its previous read

Each new check was also seen to fail on copies that were not committed. A copy of the
patched RTL whose capture cleared the counter to 0, dropping the event of its own edge,
failed ``counter_edge`` (``REDIRECTS read 5 and then 0, expected 5 and 1``) and
``counter_workload``. One whose capture cleared every counter failed ``counter_reads``
(``MISSES after a read of HITS reads 0, expected 29``), and one that never cleared
``MALFORMED`` failed ``counter_workload`` and ``counter_reads``. On copies of the testbench,
a sweep of two offsets gave ``the redirect sweep fell on one side of every capture``, an
expected spacing of three edges gave the probe's timing failure, a minimum of 1000 reads
failed the workload, core resets 40 cycles later gave ``no read was waiting when core_ready
fell``, and a timed fabric reset ten ``hclk`` cycles late gave ``the read captured by the
probe returned before the fabric reset``. A copy of the patched RTL with the ``order_q``
mutant failed ``request_ahead`` from starts of all ones (the new case) and all zeros.

Known weaknesses of the counter runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off takes the four new runs only inside ``review``, without the probes, so the
  five placed redirects and the fabric reset after the capture run only in
  ``make eco1-bench``.
- A fabric reset during a read is accepted with either outcome, every event or none, as the
  interface allows. Only the timed case requires the loss. A reset before the address
  phase is accepted, which loses nothing, is not run.
- A request left behind by a core reset is judged only by the reads after the sweep. No
  probe confirms that a capture came before the reset took hold or during the sweep.
- The delay of a malformed bundle is modelled only as a later lower bound. A change of
  ``count_enable`` within 16 cycles of a malformed fill is not modelled, and no run makes
  one.
- The read after ``core_ready`` rises is the one behind each ``STATUS`` poll, so it starts
  in the first or the second ``hclk`` cycle after the poll that shows ``core_ready``.
- A zero answered at once within 16 cycles of a core reset's sweep is accepted as an answer
  while ``core_ready`` is low. The wrap at 2\ :sup:`32` events and the four-cycle minimum
  of ``rst_n`` are not run.
