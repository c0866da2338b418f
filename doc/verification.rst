Replica-exchange force unit: verification plan
===============================================

The unit is checked at its ports against a bit-exact reference model. The
model (``model/rxf_model.py``) is written from the specification and runs at
transaction level: it takes the same AXI writes and position beats as the
RTL and produces every force beat, every register read and every write
response. ``model/gen_cases.py`` turns each scenario into a case file under
``tests/cases``, which the self-checking testbench (``tb/rxf_tb.sv``) plays
against the RTL. Case files are generated and committed with their
generator, so the bench needs no Python at run time.

Case files
----------

A case file is plain text with one operation per line. ``#`` starts a
comment. Numbers are hexadecimal without a prefix. The bench executes the
lines in order. Position beats are queued and streamed in the background,
so AXI traffic, position traffic and force checking overlap as they would
in the chip.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - line
     - meaning
   * - ``W addr data resp``
     - AXI write of ``data`` to ``addr``; waits for the response and checks
       ``bresp`` against ``resp`` (0 OKAY, 2 SLVERR)
   * - ``w addr data resp``
     - the same write, posted: the bench goes on at once and checks the
       response when it arrives; the next ``W``, ``w`` or ``R`` waits for it
   * - ``R addr data mask``
     - AXI read of ``addr``; checks ``rdata & mask == data``
   * - ``P beat``
     - queues one 128-bit position beat
   * - ``F beat``
     - appends one 128-bit expected force beat to the expected queue
   * - ``A``
     - waits until every queued position beat has been accepted
   * - ``Q``
     - waits until every queued position beat has been accepted, every
       expected force beat has been received and no posted write is
       outstanding
   * - ``I level``
     - waits until ``ctl_irq`` equals ``level`` (0 or 1)
   * - ``N cycles``
     - waits that many core cycles (decimal)
   * - ``M pairs cycles``
     - measures throughput over the step whose beats follow: ``pairs``
       pair interactions, ``cycles`` the length of the step's first sweep
       (both decimal); it stands before the step's first ``P`` line
   * - ``H beats``
     - ``frc_ready`` is high whenever a beat is expected until ``beats``
       more force beats have been taken (decimal), and then low until ``G``
   * - ``G``
     - ``frc_ready`` is high for one cycle and low for 4 to 40 cycles, drawn
       from the run's generator, until every expected beat has been taken.
       The run fails when ``frc_valid`` is low at 32 offers in a row while
       a beat is expected
   * - ``U cycles aligned``
     - a core reset of ``cycles`` core cycles (decimal) that the bench fires
       about 24 cycles later, so that the pin register captures ``rst_n``
       low on a ``ctl_clk`` edge (``aligned`` 1) or between two (0). ``Y``
       lines and a ``Z`` follow
   * - ``V aligned``
     - a timed step: the beats of the ``P`` lines that follow are held and
       then sent without gaps, the first accepted about 24 cycles later on a
       ``ctl_clk`` edge (1) or between two (0), and every force beat is
       taken at once until the next ``Q``. The run fails when the first beat
       is not accepted on that edge
   * - ``Y anchor offset addr data mask``
     - a read with no delay on any channel whose value is taken on the edge
       ``offset`` (signed decimal) after the anchor, checked as ``R``. The
       anchors are ``fall`` and ``rise``, the edges on which the pin
       register captures the last ``U`` reset and its release, ``first``,
       the edge that accepts the timed step's first beat, ``ready``, the
       edge before ``pos_ready`` rises after the reset, and ``done``, the
       edge on which ``pos_ready`` rises after the timed step's swap. For
       the first three the offset counts ``clk`` edges. For ``ready`` and
       ``done`` it counts ``ctl_clk`` edges, 0 being the first ``ctl_clk``
       edge at or after the anchor plus two
   * - ``X domain cycles trigger count``
     - arms a reset of ``domain`` (``core``, ``ctl`` or ``both``), held low
       for ``cycles`` core cycles; it fires ``now``, after ``count`` more
       position beats have been accepted (``pos``) or after ``count`` more
       force beats have been received (``frc``); the bench goes on with the
       next line at once
   * - ``Z``
     - waits until the armed reset has fired and been released
   * - ``E``
     - end of the case

The bench places a ``ready`` or ``done`` read from the latency that an
earlier timed reset or step of the same phase (and for a step, the same
parity, because an even swap evaluates two pairs and an odd one a single
pair) has shown. It fails when ``pos_ready`` then rises on another edge,
when the read's address is not accepted on the planned edge, and when no
such latency is known.

Numbers on ``X`` lines are decimal. When a core reset (``core`` or
``both``) fires, queued position beats are dropped, the force beats
received so far must be the head of the expected queue and the rest of the
queue is dropped. A control reset alone leaves both queues alone, because
the core keeps running through it. A control reset (alone or with the core)
abandons an outstanding AXI transaction without checking it. Cases place ``W``, ``R`` and ``P`` lines
only where their outcome does not depend on timing, using ``A``, ``Q`` and
``Z``. For example, a table write that must meet a busy core follows the
first position beats of a step and an ``A``. The sweep files use five more
lines, which section "Reset sweeps" describes.

At ``E`` the bench prints ``FIGURE pairs_per_kcycle N`` if the case had
``M`` lines: N is 1000 times the pairs of all measured steps over their
cycles, each step's cycles taken as the span from its first to its last
i-force beat plus the length of its first sweep.

The bench applies its own timing on top of the case: gaps on
``pos_valid``, stalls on ``frc_ready``, AXI channel delays and the phase of
``ctl_clk`` at which AXI requests start, chosen by the run's plusargs from
a seeded generator. A correct unit gives the same values under any timing,
so every timing variant checks against the same case file.

Runs
----

The bench has at most twelve runs, which together take under 40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``+test=workload``
     - two steps on a realistic region (j-atoms in the home region,
       i-atoms from it and its neighbours, cutoff equal to the region's
       side), 64 j-atoms and an even number of i-atoms per replica in
       round-robin replica order, ``frc_ready`` always high; prints
       ``FIGURE pairs_per_kcycle N`` and gives the activity for power
   * - ``+test=short``
     - replicas of 48, 3, 2 and 1 j-atoms and odd i-atom counts, so lone
       atoms run as single sweeps; prints the rate for 48 atoms (a trace of
       its force-bank accesses shows no word updated again within 3 cycles,
       which ``+test=forwarding`` covers)
   * - ``+test=saturate``
     - saturation of every format: displacement beyond the 18-bit range in
       both directions and on each axis, r2 at and beyond 2^24, self
       exclusion, j-force and i-force 40-bit saturation with the grouping
       case of the specification, and j-forces of both pipelines taken past
       40 bits in both directions on every axis by the B pair of a sweep
   * - ``+test=swap``
     - several steps with both parities, accept by sign, accept and reject
       by the table at index 0 and 63, ``EXP_SHIFT`` edges, seed 0, swap
       log overflow and pops, ``STEP_DONE`` and ``ctl_irq``
   * - ``+test=phases``
     - AXI writes and reads started in both phases of ``ctl_clk``, step
       ends placed on both phases, every log entry and interrupt checked
   * - ``+test=backpressure``
     - long and random stalls of ``frc_ready`` while sweeps are in flight
       and during the drain, and steps whose drain ``frc_ready`` holds while
       the next step is accepted behind them (section "Held drains")
   * - ``+test=reset_core``
     - core reset alone in mid-load, mid-compute and mid-drain at the
       minimum length, position beat offered in the first cycle after
       release, ``SEED`` and ``TABLE_HI`` writes during and just before the
       reset, a full step checked after each, status reads on every
       ``ctl_clk`` edge around each timed change (section "Reads on
       ctl_clk edges"), then the core reset's sweeps
   * - ``+test=reset_ctl``
     - control reset alone in mid-transfer on each AXI channel, an AXI
       access in the first cycle after release, position traffic running
       throughout, then the control reset's sweeps
   * - ``+test=reset_both``
     - both resets together at the minimum length from a state left by
       random traffic, a core reset starting in each cycle of a
       control-to-core transfer, then the sweeps of both resets together
   * - ``+test=conflicts``
     - table write during compute (SLVERR), table write between steps,
       sequence errors (65th j-atom, j-atom after an i-atom, reserved
       kind), ``CONFIG`` written during a step
   * - ``+test=random +seed=1``
     - random steps, sizes, positions and tables
   * - ``+test=forwarding``
     - force-bank words updated again 2 or 3 cycles later, by replicas of 1
       to 6 j-atoms alone and interleaved, in paired, single and mixed
       sweeps with every pair in range, drains in which every word is
       non-zero, and a core reset in each cycle from a sweep's issue to its
       last bank write, each followed by a full step

Held drains
~~~~~~~~~~~

``+test=backpressure`` ends with 15 pairs of steps at ``SHIFT`` 6. Step A
has 20 j-atoms and one i-atom per replica, and ``H`` takes ``frc_ready``
low when 3, 4, 5, 6, 7 or 9 of A's j-forces have not been taken. Step B
is queued behind it with 5 j-atoms per replica, or its step end alone, or
(for 4, 5 and 6) 2 j-atoms and 2 i-atoms in replicas 1 and 3. With 5 left,
the output register holds one of A's j-forces, the pool holds the next four
and A's step-end entry waits for room while B is accepted and B's drain
starts. With more left, A's drain is still open when the pulses start, and
with fewer, A's step-end entry is in the pool before B arrives. After 300
cycles ``G`` pulses ``frc_ready``. Every beat of both steps is checked
against the model in order, so a changed or lost j-force fails as a force
mismatch, and a missing step-end beat fails within 32 offers of
``frc_ready``.

Reads on ctl_clk edges
~~~~~~~~~~~~~~~~~~~~~~

``+test=reset_core`` ends with 510 ``Y`` reads that check the status table
of the interface document (section "Registers") edge by edge. Reads
follow each other three ``ctl_clk`` cycles apart, the closest that the port
allows, so three chains of reads, shifted by one ``ctl_clk`` cycle, cover
every edge of a window. Every value is exact (all 32 bits). Windows count
``clk`` edges from c, from r (the edge on which the pin register captures
the release) or from e (the edge that accepts the first beat), and
``ctl_clk`` edges from the first read that the table gives for ``READY``
to 1 and ``BUSY`` to 0.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - changes
     - anchor, cause
     - window
     - registers
   * - ``CORE_RESET`` to 1, ``BUSY`` and ``READY`` to 0, results to their
       reset values
     - ``fall``, on and between ``ctl_clk`` edges
     - c - 6 to c + 11
     - ``STATUS`` with and without a step open, ``LABELS``,
       ``STEP_COUNT``, ``ENERGY_LO``, ``ENERGY_HI``
   * - ``CORE_RESET`` to 0
     - ``rise``, both, from resets of 24 and 25 cycles
     - r - 6 to r + 11
     - ``STATUS``
   * - ``READY`` to 1
     - ``ready``, both
     - -4 to 4
     - ``STATUS``
   * - ``BUSY`` to 1
     - ``first``, both
     - e - 6 to e + 11
     - ``STATUS``
   * - ``BUSY`` to 0, ``STEP_DONE``, the step's results
     - ``done``, on a ``ctl_clk`` edge
     - -4 to 4
     - ``STATUS``, ``IRQ_STATUS``, ``STEP_COUNT``, ``LABELS``,
       ``ENERGY_LO`` or ``ENERGY_HI``

Before every timed reset, a step with all ``BETA`` equal (every swap
accepted) moves ``LABELS``, ``STEP_COUNT``, ``PARITY`` and the energies
away from their reset values. A timed step holds 20 j-atoms and its step
end, so ``BUSY`` stays 1 through the window of its first beat. After a
step's swap, ``pos_ready`` rises on a ``ctl_clk`` edge whatever the phase
of the step end, so ``BUSY`` to 0 is checked in that alignment alone.

A step publishes ``LABELS``, ``STEP_COUNT``, ``ENERGY`` and ``PARITY`` on
the ``clk`` edge before ``pos_ready`` rises, and they are returned from the
``ctl_clk`` edge at which it rises. That edge is offset -1 of the ``done``
anchor, because offset 0 is the first ``ctl_clk`` edge two ``clk`` edges
after it. Every read of the window checks them, with the old values up to
offset -2 and the new ones from offset -1, one read before ``BUSY`` falls
and ``STEP_DONE`` is set. A timed step has no i-atoms and leaves every
energy at 0, so a step with i-atoms runs before each ``ENERGY`` chain and
leaves the checked word non-zero. The word is ``ENERGY_LO[0]`` for first
beats on ``ctl_clk`` edges and ``ENERGY_HI[1]`` for first beats between
them.

Both sections were run on bad inputs, each in a copy of the RTL under
``build/``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - first failure
   * - RTL of 65f5411 with ``ID`` 0x52584603, assertions on
     - ``+test=backpressure``: assertion ``a_pool_room`` of ``rxf_frc_out``
   * - the same, assertions off
     - ``+test=backpressure``: force mismatch at the j-force of replica 3,
       slot 17 of A (a zero j-force of replica 0 came), and with B as its
       step end alone, B's step-end beat not sent in 32 offers
   * - the same
     - ``+test=reset_core``: 51 of the 510 reads (counted with the bench's
       limit of 10 errors raised), first the ``STATUS`` read on c with c on
       a ``ctl_clk`` edge (0x7 for 0x3). Each row of the table above fails
       in some read
   * - ``arready`` raised one ``ctl_clk`` cycle late after a read
     - ``+test=reset_core``: read address accepted 2 cycles after the
       planned edge
   * - ``rxf_swap`` publishing the results from a staging register one
       ``ctl_clk`` cycle late, assertions off
     - ``+test=reset_core``: the 8 reads at ``done`` offset -1 of
       ``STATUS``, ``STEP_COUNT``, ``LABELS`` and the energy word, first
       ``STATUS`` (0x3 for 0x23). The case file without these checks
       passes on it
   * - ``rxf_swap`` publishing the results one ``clk`` edge late, on the
       ``ctl_clk`` edge
     - assertion ``a_results_phase`` of ``rxf_swap``. With the assertions
       off the bench passes, because in a zero-delay simulation the
       control domain samples a register that loads on its own edge after
       the load

The registers that carry ``BUSY``, ``READY`` and ``CORE_RESET`` to the
control domain, and the reset clear of the results in ``rxf_swap``, load
only when the internal phase is low. Each of these conditions was forced
true in a copy of the RTL, and the bench was built with the assertions off,
as sign-off builds it for its mutants. ``+test=reset_core`` fails on all
four. A register that loads on every edge returns a change one read early
only when its cause falls between two ``ctl_clk`` edges, because the next
edge is then a ``ctl_clk`` edge and a zero-delay simulation samples the
register after it loads. With the cause on a ``ctl_clk`` edge the next
edge lies between two, where the correct register loads as well. A step
end always has its cause on a ``ctl_clk`` edge, so the ``done`` windows
never see these changes, and the ``fall``, ``rise``, ``ready`` and
``first`` windows catch them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register loading on every ``clk`` edge
     - first failure in ``+test=reset_core``
   * - ``status_busy`` of ``rxf_pos_in``
     - ``fall`` offset 3 with c between ``ctl_clk`` edges, ``BUSY`` 0
       one read early (0x6 for 0x7), then 7 ``first`` reads at offset 1
   * - ``status_ready`` of ``rxf_scheduler``
     - ``ready`` offset -1 after a release between ``ctl_clk`` edges
       (0x2 for 0x0)
   * - ``status_core_reset`` of ``rxf_clock_reset``
     - ``rise`` offset 1 with the release between ``ctl_clk`` edges
       (0x0 for 0x4)
   * - ``labels``, ``step_count`` and ``energy`` of ``rxf_swap`` at a core
       reset
     - ``fall`` offset 2 with c on a ``ctl_clk`` edge, so that the cause
       c + 1 lies between two, ``PARITY`` cleared one read early (0x7 for
       0x27)

Reset sweeps
------------

Each reset run also plays the sweep file of its own domain after its case
and directed checks: ``+test=reset_core`` plays ``sweep_core.txt``,
``+test=reset_ctl`` plays ``sweep_ctl.txt`` and ``+test=reset_both`` plays
``sweep_both.txt``. Sign-off allows the bench twelve runs, so the sweeps
have none of their own. A sweep file begins with both resets, because the
case before it leaves the unit in some state. It then starts its reset,
held low for the minimum of 4 ``clk`` cycles, in every cycle of each
transfer between the clocks and checks the outcome. The bench plays the
sweep files with the steady timing of ``+test=workload`` (no gaps on
``pos_valid``, ``frc_ready`` always high, no AXI channel delays), so each
offset places the reset in one known cycle of its transfer, and
consecutive offsets start it on both phases of ``ctl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - line
     - meaning
   * - ``J domain cycles anchor offset``
     - arms a reset like ``X``, timed from the next transfer. With ``pos``
       the reset is first sampled low ``offset`` + 1 ``clk`` edges after
       the edge that accepts the next position beat. With ``axi`` it is
       first sampled low ``offset`` edges after the ``ctl_clk`` edge at
       which the next AXI transfer first meets the port. With ``hold``
       (control reset only) it fires when the next position beat would be
       offered, and the bench holds the beat back until it is accepted
       ``offset`` edges after the reset's first low edge. Numbers are
       decimal
   * - ``L addr data resp``
     - the ``W`` write with no delay on any channel, launched right after a
       ``ctl_clk`` edge
   * - ``D addr data first second``
     - the ``L`` write whose response depends on the outcome: ``first``
       when the write acted before the reset, ``second`` when the reset
       acted first
   * - ``C rule group``
     - the operation between the last ``J`` and its ``Z`` may have acted
       before the reset or after it, and the lines up to the next ``J``
       check both outcomes. ``rule`` tells the bench how to pick one, and
       ``group`` names the sweep for the tally at the end of the file
   * - ``K addr first second mask``
     - a read that returns ``first`` under ``mask`` when the operation
       acted before the reset and ``second`` when the reset acted first.
       The ``K`` reads of one ``C`` block must all belong to one outcome,
       and each block has at least one

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - rule
     - outcome
   * - ``free``
     - the first ``K`` read that tells the outcomes apart decides
   * - ``cut``
     - a write whose response was taken before the reset fired has acted;
       otherwise as ``free``
   * - ``late``
     - a write answered after the core reset's release acted after the
       reset, and one answered before release acted before it, because the
       interface withholds the response of a write that a core reset holds
       until the core has left reset and acted on it

In the first outcome the operation acts before the reset. In the second
the reset acts first. A core reset then drops a position beat and holds a
write, and a control reset drops a write and lets a beat through. The
generator follows both outcomes in two copies of the model. It writes a
``K`` line for each read on which they differ and an ``R`` line for the
rest, and every other line must agree in both. It goes back to one model
once the two are equal again, which each sweep brings about with writes, a
log read or one more step. Where the interface leaves only one outcome, the
sweep has no ``C`` line and every read is exact. The model's test replays
each sweep file in both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - transfer, anchor and offsets
     - checked after the reset
     - core reset
     - control reset
     - both resets
   * - ``SEED`` write between steps, ``axi`` 0 to 15
     - ``SEED``, ``STATUS``, ``IRQ_STATUS``, then a step whose swap an
       ``EXP`` entry decides between the two generator states
     - ``late``: the seed, or the reset value
     - ``cut``: the seed, or the state before the write
     - exact: the reset value
   * - ``TABLE_HI`` write between steps, ``axi`` 0 to 17
     - ``STATUS``, ``IRQ_STATUS``, then one pair on the word. The old and
       new words share their low half, which holds the force
       coefficients, so only ``ENERGY`` tells them apart
     - exact: the new word, OKAY
     - ``cut``: the new or the old word
     - ``cut``: the new or the old word
   * - ``TABLE_HI`` write during a step, ``axi`` 0 to 17
     - as above
     - ``late``: SLVERR and the old word, or OKAY and the new word after
       release
     - exact: SLVERR or cut off, the old word
     - exact: the old word
   * - step end to ``STEP_DONE``, even and odd swaps, ``pos`` 0 to 95
     - ``STATUS``, ``IRQ_STATUS``, ``LOG_COUNT``, ``SWAP_LOG``,
       ``STEP_COUNT``, ``LABELS`` and ``ENERGY``, then a full step
     - ``free``: ``STEP_DONE`` with its log entry, or neither
     - ``free``: ``STEP_DONE`` with its log entry, or both lost
     - exact: neither
   * - reserved beat to ``SEQ_ERROR``, ``pos`` 0 to 11, and ``hold`` 16 to
       1 for the control reset
     - ``STATUS``, ``IRQ_STATUS``, then the rest of the step
     - exact: ``SEQ_ERROR`` and ``IRQ_STATUS.ERROR`` set
     - ``free``: both set, or both clear
     - exact: both clear

A core reset, alone or with the control reset, starts at the earliest one
edge after the swept beat is accepted, because the bench offers no beat
while ``rst_n`` is low. The swept step holds four j-atoms and one i-atom,
which runs as a single sweep after the step end, so the offsets cover that
sweep, the drain, the swap and ``STEP_DONE``. ``BETA`` and ``EXP`` stay at their reset values
during the step sweeps, so a control reset in the middle of a swap cannot
change its result. A j-atom opens the step of the ``SEQ_ERROR`` sweep, so
that the step's ``SHIFT`` is sampled before the reset. The write channels
are checked through the writes after each sweep, under the bench's rules
for responses, and the next step's force beats are checked exactly.

On the present RTL the reset acted first at these offsets, and the
transfer acted first at every later one. The bench prints the tally of each
sweep and fails a sweep that sees only one outcome, which it would if its
offsets stopped reaching across the transfer.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sweep
     - core reset
     - control reset
     - both resets
   * - ``SEED``
     - 0 to 3
     - 0 and 1
     - exact
   * - ``TABLE_HI`` between steps
     - exact
     - 0 and 1
     - 0 to 2
   * - ``TABLE_HI`` during a step
     - 0 to 3
     - exact
     - exact
   * - step end, even swap
     - 0 to 75
     - 0 to 68
     - exact
   * - step end, odd swap
     - 0 to 53
     - 0 to 46
     - exact
   * - ``SEQ_ERROR``
     - exact
     - ``hold`` 16 to 8
     - exact

Each reset run takes about 0.6 s with its sweeps. No sweep found a fault in
the RTL of commit 6388a3f. With the sweeps, sign-off's coverage check gives
99.9% of lines and 97.3% of branches. The sweeps reach no line or branch
that the other cases miss, and what they add is the cycles in which the
resets meet the transfers.

Each change below was made by hand in a copy of the RTL, and the bench's
twelve runs were played on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - first failure
   * - ``swap_state`` left out of the core reset in ``rxf_swap``
     - ``+test=reset_core`` and ``+test=reset_both``, step sweep of an even
       swap at offset 32, the first inside the swap: the swap finishes after
       release and sends a step-end force beat that no step owns, and the
       next step's ``SWAP_LOG``, ``STEP_COUNT`` and ``LABELS`` are wrong.
       The other ten runs pass
   * - ``seed_seen`` left out of the core reset in ``rxf_scheduler``
     - ``+test=reset_core``, ``SEED`` sweep at offset 3: the write is never
       answered (watchdog). ``+test=reset_both`` fails in its own ``SEED``
       transfers
   * - ``seed_seen`` and ``seed_pending`` left out of the core reset in
       ``rxf_scheduler``
     - ``+test=reset_core`` only, ``SEED`` sweep at offset 3: the write is
       answered after release, so it must have acted after the reset, but
       the probe step's ``SWAP_LOG`` and ``LABELS`` come from the
       generator's reset value
   * - a log push during the control reset kept in ``rxf_axi_regs``
     - ``+test=reset_ctl`` only, step sweep of an even swap at offset 69:
       ``IRQ_STATUS`` shows ``STEP_DONE`` lost, while ``LOG_COUNT`` and
       ``SWAP_LOG`` show its entry kept

The bench's own sweep checks fail on these bad sweep files:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - result
   * - a ``K`` line whose two values are both wrong
     - fails at that read
   * - the ``K`` lines of one ``C`` block removed
     - fails: no read decided the outcome
   * - the first three offsets of the ``TABLE_HI`` sweep of both resets
       moved past the transfer
     - fails: the sweep saw only one outcome
   * - a step end queued ahead of a held beat, so that ``pos_ready`` is
       low when the beat is offered
     - fails: the held beat was not accepted in its cycle
   * - the two responses of every ``D`` line swapped
     - fails: the response belongs to the other outcome

Random start states
-------------------

The unit powers up with every register and macro word at an unknown value.
The four-state reset simulation shows that no control output stays unknown
after reset, but not that the reset leaves the unit working. ``make
reset-random-sim`` therefore runs every bench run but ``+test=random`` on
the RTL from random two-state values, with the RTL's assertions on, and
lets the bench's own checks and the assertions judge each run. Verilator
builds the bench with ``--x-assign unique --x-initial unique``, and each
run draws every register, macro word and RTL ``x`` from its seed
(``+verilator+seed+N +verilator+rand+reset+2``). Both resets are low from
time 0 for exactly 4 ``clk`` edges, the specification's minimum
(``+initial_reset=4``). The cases then apply their own resets, most of them
at the minimum as well.

A run counts as passed when its last bench line is ``BENCH PASS``, it
printed no error, its initial reset had the planned length and it switched
the assertions on. The target fails on every other run, on a missing
simulator, bench or case file, on a log without a result, and on fewer
than 8 seeds per test or fewer runs than planned. A run takes under 0.1 s,
a reset run with its sweeps about 0.6 s, and the build about 30 s.

The RTL instantiates three kit cells: the clock gate, and the inverter and
AO22 of the control clock mux. The kit's Verilog models exist only for RVT
and carry timing checks that Verilator does not take, so
``tb/kit_cells.sv`` gives their functions for this build.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 14

   * - runs
     - seeds
     - runs
     - passed
   * - ``workload``, ``short``, ``saturate``, ``swap``, ``phases``,
       ``backpressure``, ``reset_core``, ``reset_ctl``, ``reset_both``,
       ``conflicts``, ``forwarding``
     - 1 to 16 each
     - 176
     - 176

These runs are on the RTL of commit 6388a3f, and the three reset runs
include their sweeps. No run failed.

Force-bank forwarding
~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant draw took no mutant from the force-bank read and its
forwarding after the read word was registered, so each of the changes
below was made by hand in a copy of ``rxf_pair_pipe`` and the bench built
from it with Verilator (the RTL's assertions are on in every bench build).

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - change
     - first failure
   * - ``s8_forward_read`` tied low
     - assertion ``read_write_one_word`` in ``+test=forwarding`` and
       ``+test=saturate``
   * - read address from stage 8 instead of stage 7
     - the same assertion in both, and force mismatches in ``+test=short``
       and ``+test=workload``
   * - read forward compared with the stage-8 address
     - the same assertion in ``+test=forwarding``, a force mismatch in
       ``+test=saturate``
   * - read forward compared without the replica bits
     - force mismatches in ``+test=forwarding`` and ``+test=saturate``
   * - ``s9_forward_write`` tied low
     - a force mismatch in ``+test=forwarding`` only

``+test=short`` and ``+test=workload`` pass with the forwards broken,
because they never update a word again within 3 cycles.

Assertions
~~~~~~~~~~

Every run of the bench, sign-off's included, keeps the RTL's assertions off
from time 0 until both internal resets have acted (specification, section
"Resets"), and prints the cycle in which it switches them on (cycle 9 with
a 4-edge initial reset). Before that the assertions read reset registers
that have not yet sampled a reset pin. With the assertions on from time 0,
45 of the 48 runs above stopped at 1 ns, in one of six assertions:
``write_latency`` and ``issue_after_clear`` of ``rxf_pair_pipe``,
``a_share_lock_step`` and ``a_share_replica`` of ``rxf_frc_out``,
``a_fold_quiet`` of ``rxf_energy`` and ``a_seed_between`` of ``rxf_swap``.
Only seed 6 passed.

Self-test
~~~~~~~~~

``make reset-random-selftest``, which the target runs after its own runs,
gives the runner these bad inputs and passes only when each one fails with
the expected message.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - no initial reset (``+initial_reset=0``), ``+test=reset_core``, seeds
       1 to 8
     - fails: seed 1 gives a wrong force beat at line 179, and seeds 2 and
       5 read ``STATUS.PARITY`` as 1 at line 5
   * - a bench path that does not exist
     - fails: bench not found
   * - ``/bin/true`` as the bench
     - fails: 8 runs without a result
   * - 7 seeds
     - fails: fewer than 8 seeds
   * - a simulator that does not exist
     - fails: not found, before the build

Without a reset, some seeds still pass, because the random values of the
reset registers themselves assert the internal resets for a cycle. From a
zero start (``+verilator+rand+reset+0``) all three tests pass without any
reset, so the first input also shows that the start is random.

Limits
~~~~~~

* Verilator draws one value per variable, not per array element, so every
  word of a macro model starts with the same random word. The words differ
  between macros.
* The scan inputs, ``scan_en`` and ``test_mode`` stay at 0.
* Shorter initial resets of 3 and 2 edges also pass on seeds 1 to 30 of all
  three tests. The bench cannot tell them from the minimum, which stays as
  the specification gives it.
* Only the RTL is run here. Sign-off's gatesim check runs the bench on the
  netlists from random starts, with the bench's default initial reset of
  9 edges.

Reading the log on exact edges
------------------------------

Two case lines place a read on an exact ``ctl_clk`` edge:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - line
     - meaning
   * - ``T addr data mask``
     - the ``R`` read with no delay on any channel. A ``T`` that follows a
       ``T`` must have its address accepted two ``ctl_clk`` cycles after
       the first read took its value, the earliest the interface allows,
       and the bench fails otherwise
   * - ``S addr data mask``
     - a read whose value is taken on the edge that pushes the log entry of
       the step-end beat on the ``P`` line before it (only ``F`` lines
       between). That step is the step end alone, with ``ctl_irq`` low and
       ``STEP_DONE`` enabled, and an earlier lone step end of the same
       parity must have raised ``ctl_irq``, from which the bench takes the
       push's latency. Afterwards it checks on ``ctl_irq`` that the push
       fell on the read's edge

The model takes an ``S`` read ahead of its step, because the read sees the
log as it stood before the push. ``+test=swap`` then covers each case of
the interface document (section "Reading the log without removing an
entry"): an ``S`` read of ``LOG_PEEK`` on an empty log (0, and the entry
is in the log afterwards), an ``S`` read of ``LOG_PEEK`` on a full log (the
oldest entry, with ``LOG_OVERFLOW`` and ``IRQ_STATUS.ERROR`` set and 16
entries kept), an ``S`` read of ``SWAP_LOG`` on a full log (the pop keeps
the new entry), chains of ``T`` reads (``LOG_PEEK``, ``SWAP_LOG``,
``LOG_PEEK``) after each of its swap steps, ``LOG_PEEK`` and ``SWAP_LOG``
alternating through the 17 pops at its end, a write to ``LOG_PEEK`` with
one entry held (OKAY, nothing changes) and a read of 0x02C (0).
``+test=conflicts`` already read 0x028 and 0x02C and wrote 0x028 on an
empty log, with unchanged values.

Each change below was made by hand in a copy of ``rxf_axi_regs`` and the
bench run on it (all twelve runs), on the RTL of ECO 1 (release 1.5), which
has the same log logic:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - change
     - first failure
   * - the ``LOG_PEEK`` case item removed
     - ``+test=swap``, the first ``LOG_PEEK`` read (0 for an entry)
   * - a ``LOG_PEEK`` read pops the log
     - ``+test=swap``, the ``SWAP_LOG`` read after the peek
   * - ``LOG_PEEK`` returns the entry pushed on its edge
     - ``+test=swap``, the ``S`` read on an empty log
   * - a ``LOG_PEEK`` read on the push edge makes room in a full log
     - ``+test=swap``, ``STATUS``, ``IRQ_STATUS`` and ``LOG_COUNT`` after it
   * - ``ADDR_LOG_PEEK`` set to 0x00B or 0x008, or the empty test stuck at 1
     - ``+test=swap``, the first ``LOG_PEEK`` read
   * - the empty test stuck at 0
     - ``+test=swap``, a peek on the emptied log
   * - one of the zero bits 7 to 3 set
     - ``+test=swap``, the first ``LOG_PEEK`` reads
   * - an entry bit stuck (parity, each accept flag, a label bit, a step
       bit)
     - ``+test=swap``
   * - ``BLOCK_ID`` bit 0 inverted
     - every run, at the ``ID`` read

A pop and a push on one edge with a log that is not full is not placed by
any case.

What the bench cannot reach
---------------------------

Some rules are checked only in the model's own test
(``model/test_model.py``) or not at all, because a bench run cannot reach
them in its time or because their outcome depends on timing that a case
file cannot pin down.

* 48-bit energy saturation needs about 2\ :sup:`23` pairs of the largest
  energy, some four million cycles. The model's test covers the rule, and
  the RTL's saturating adders are not exercised at that limit.
* A table write taken in the same cycle as a step's first beat.
* A ``SEED`` write held while a swap is evaluated, so no sweep starts a
  reset against one. The ``SEED`` sweeps write between steps.
* A log push in the same control cycle as a pop, except with a full log
  (``+test=swap`` places that one).
* A change of ``BETA`` or ``EXP`` while a swap is evaluated, which the
  interface leaves undefined. One mutant of the swap unit's state decode
  (it repeats the accept step during the multiply) would show only there.
  The last mutant run proved it equivalent at the ports.

Mutants
-------

The mutant run (``signoff run signoff/rxf_unit.toml --only
lock,design,bench,coverage,mutants``) on the RTL of 6388a3f, in run 18's
sign-off, catches 28 of the 30 mutants drawn over all modules and 19 of
the 20 drawn in control logic, as on the RTL of 3c4e05f. Three more were
proved equivalent by the tool. On the RTL of
cea9699 (runs 13 to 15) it caught 29 of 30, and the draw over all modules
now takes mutant 30 in the energy reduction, which no bench run reaches.
The three survivors cannot change any port within a bench run, for the
reasons in the table. Mutants 1 and 100 stay survivors because the tool
gives up on a proof after about a minute, and mutant 100 holds only in
states that the step sequence can reach. Mutant 102, which this table
listed as a survivor in earlier runs, is caught in run 14 by
``+test=saturate``, so the reason given for it before (that no port sees
it) did not hold; its row is taken out.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why no port sees it
   * - 1
     - bit 3 of pipeline 1's energy interpolation sum inverted ahead of the
       rounding add of 128 (``energy_sum``)
     - Stage 7 keeps bits 32 to 8 of the sum. The constant 128 has no bit
       below bit 7, so bits 6 to 0 of the other operand make no carry, and
       bit 3 never reaches a kept bit.
   * - 30
     - bit 3 of ``carry_up`` (replica 3) stuck at 0 in the energy
       reduction's ``at_max`` test
     - ``at_max`` matters only when a 48-bit partial sum is about to pass
       its largest value, which takes about 2\ :sup:`23` pairs of the
       largest energy in one step (section "What the bench cannot reach").
       The bench's runs together must stay under 40 seconds, so this is a
       listed miss of the bench and not an equivalent mutant. The model's
       own test covers the saturation rule.
   * - 100
     - ``step_state == STEP_RUN`` stuck at 1 in ``beat_ready``
     - Every use of ``beat_ready`` is gated by ``beat_valid``, which needs a
       beat in the input buffer, and the buffer is empty whenever the
       scheduler is outside ``STEP_RUN``. The scheduler leaves ``STEP_RUN``
       only when it takes the step-end beat, and ``pos_ready`` is low from
       the cycle after that beat was accepted, so no beat stands behind it.
       ``pos_ready`` rises in the cycle after ``step_finish``, when the
       scheduler is back in ``STEP_RUN``. Both units take their core reset
       from copies made on the same edge.

The saturation constants of the B pair's adder (``result_b``) survived
until ``+test=saturate`` got its last step. There the 28th pair of a j-atom,
which is the B pair of the 14th sweep, takes every axis of a j-force past
40 bits, on both pipelines and in both directions. The B pair must be the
last add that saturates, because an A pair that saturates again afterwards
writes the correct limit over a wrong B result, which is what hid the fault
in the earlier steps of that run.
