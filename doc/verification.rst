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
answers a request only in the core reset period in which it accepted it, and it withdraws
a presented fill when ``rst_n`` falls or an invalidation starts. For the fill rate it
answers every request in order, exactly 11 cycles from the edge that transfers the request
to the edge that transfers the fill, which is the longest latency for which *Interface of
the decoded-instruction cache* (section Bundle requests and fills) promises one bundle per
cycle.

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
  have been requested since the last sweep. A request that a lookup made for a resident
  bundle escapes this check when its predecessor happens to have been requested before.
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
     - A run of 256 bundles that are not resident, falling through, with the L1 at 11
       cycles and again at 1 cycle. Requested fills written and packets of the run accepted
       are timed from the 64th to the 192nd, and both must come one per cycle. Every bundle
       of the run is requested once, and a second pass over the run requests none. Prints
       ``RATE fill_sustained_per_kcycle N`` for the run at 11 cycles.
     - R20
   * - ``request_ahead``, ``request_ahead`` with seed 2
     - With the L1 holding its answers, a run fills the request table (16 requests). The
       front end then redirects to resident code, to a bundle whose request is out, to the
       awaited bundle and to another absent run, while the L1 lets the answers go from three
       cycles before to three after the redirect. An invalidation with the table full, whose
       old fills return 0 to 100 cycles after the sweep. A core reset with the table full
       and a fill on the port, and a fabric reset with the table full followed by a register
       access. A run over bundles that are already resident, which the block requests ahead
       and holds in both ways, then a fill of their sets, hits on them and a sweep. A run of
       128 bundles with random back-pressure on every port, ``miss_ready`` low for 100
       cycles and ``pkt_ready`` low for 200, during which no request leads the last accepted
       packet by more than 24 bundles. No bundle is requested twice, and every fill of a
       request made before a redirect is written.
     - R20

.. list-table:: Figure lines of the workload
   :header-rows: 1

   * - Figure line
     - Measured as
   * - ``FIGURE delivery_per_kcycle N``
     - correct-path packets per 1000 cycles over 1000 packets of the warm hot loop, with
       ``pkt_ready`` high and no fill written
   * - ``FIGURE fill_per_kcycle N``
     - requested bundles written per 1000 cycles on a run of 256 absent bundles, timed from
       the 64th fill written to the 192nd, with the L1 answering in order at 11 cycles and
       every other port ready. Only fills that match an outstanding request count, and each
       must also be delivered and found resident on a second pass
   * - ``FIGURE redirect_cycles N``
     - the worst redirect latency on a hit in the run; every run prints it

Results
-------

The sign-off command ran the testbench, coverage and mutants on RTL ``a76f125`` with the
testbench of ``99bff3c`` (``signoff run signoff/dic.toml --only bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, 15 runs (before the review cases were joined into one)
     - all pass, 110 s in all
   * - figures
     - ``delivery_per_kcycle`` 1000, ``fill_per_kcycle`` 1000, ``redirect_cycles`` 4
   * - coverage
     - passes the 90 % bars on lines and branches
   * - mutants
     - pass, with 4 survivors

The sign-off command takes at most 12 runs, so it runs the four review cases one after the
other as ``test=review``, while ``make bench`` runs them one by one. It builds the testbench
without the scenario probes, so its runs of the
review cases are not confirmed as reached there. ``make bench`` builds them with the probes,
and CI runs both.

The four survivors are weaknesses of the testbench. On the earlier RTL ``3a884c7`` the port
traces of every run with and without each of them were identical:

- an inverted bit of the update branch being written (``write_branch_q`` bit 22) and an
  inverted enable of that register, which the BTB's stored tag seems not to take from,
  though the proof did not finish,
- a marked request treated as live by a new lookup (``marked_q`` in ``candidate_live``),
  for which no case found a port difference,
- the current-stream flag of a request (``current_q``) stuck, which moves a bubble by one
  cycle around a fill write, and which the specification does not pin down, since it gives
  no depth for the fill pipeline.

The clear of the kept select (``pred_valid_q``), a survivor of the earlier mutant run, is
now caught by ``correction_hazard``.

The runs for the second review have known weaknesses:

- The duplicate-request check in ``invalidate_during_miss`` treats a marked request as open
  only until the L1 hands over its fill, not until the block drops it. A changed design
  that requested A again in between was caught by the content check only.
- Bundles fetched ahead of a stream reach about eight bundles on, into the next correction
  case's sets, so ``correction_hazard`` invalidates before each case.
- The monitor allows a transfer at the edge at which a command is seen, but marks the front
  end idle at the same edge, so such a transfer would be reported as accepted with no
  stream. It did not occur.

The Murphi models and their findings are described in *Protocol models*. The scan shift
simulation (``make scan-sim``) and the four-state reset simulation (``make xprop-sim``) are
the project's own checks of what the sign-off command does not trace.
