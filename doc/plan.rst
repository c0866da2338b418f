Replica-exchange force unit: specification
===========================================

``rxf_unit`` is the replica-exchange force unit of the molecular-dynamics
accelerator. It computes short-range pair forces for four replicas of one
spatial region, each held at its own temperature, and at the end of every
step it decides Metropolis swaps of their temperatures. The chip carries 64
of these units. The block is an ASAP7 macro with a 1.0 GHz core clock, two
pair-force pipelines and ten SRAM macros.

The ports, beat layouts and registers are in the interface document. This
document defines what the unit computes, how it is built and how its sizes
and margins were derived.

Operation
---------

A step runs in four phases.

1. Load. The host streams the j-atoms of each replica, up to 64 per
   replica. The m-th j-atom of a replica goes to slot m, and slot m is
   held by pipeline m mod 2 at local slot m div 2. Both pipelines are
   therefore busy even for a replica with fewer than 64 atoms.
2. Compute. The host streams i-atoms tagged with their replica. The
   scheduler pairs them by replica (interface document, "Order of
   i-forces") and issues each pair as one sweep, in which both atoms meet
   every j-atom of their replica. Each pipeline handles its own half of the
   j-atoms and both run the same sweep in lock step. The i-force of each
   atom leaves once both pipelines have finished the sweep.
3. Drain. After the step-end beat, waiting i-atoms are issued alone, every
   sweep finishes and every i-force leaves. The unit then sends the
   j-forces in slot order, replica by replica, and clears each force-bank
   word as it reads it.
4. Swap. The energy reduction adds each replica's energy over both
   pipelines. The swap unit evaluates the even or odd temperature pairs,
   updates the labels, appends an entry to the swap log and raises
   ``STEP_DONE``.

After a core reset the unit writes zero to every force-bank word (128
cycles, all banks at once) and holds ``pos_ready`` low until that is done,
so no step starts on old sums. The drain keeps that state, so every word
that a step does not use stays zero.

Sweeps
~~~~~~

A replica with n j-atoms gives each pipeline ``L = max(1, ceil(n/2))``
local slots to sweep. Pipeline p does work for local slot k only when
``2k + p < n``, and is idle for that slot otherwise. A paired sweep
(slots A and B) takes 2L cycles, because each j-atom is read from the
position banks once and used in two consecutive cycles, first against A and
then against B. Its two contributions go into one read-modify-write of the
force bank. A single sweep (one atom left at the step end) takes L cycles
and reads one j-atom per cycle. In both cases a pair's j-force is written
to the force bank exactly ``LATENCY_RW`` cycles after its position read is
issued, 12 in this design (at most 16 allowed), because the pipeline never
stalls after issue.

The scheduler issues a sweep only when the i-force pool in ``rxf_frc_out``
has room for the sweep's i-forces. The pool has 4 entries, which covers two
paired sweeps in flight.

Throughput is two pair interactions per cycle: a paired sweep over 64
j-atoms does 128 pairs in 64 cycles. The bench reports it as
``FIGURE pairs_per_kcycle N``, the pairs computed in the compute phase per
1,000 core cycles from the first pair issued to the last pair issued. The
bench sees only the ports, so it takes that span as the time between the
first and the last i-force beat of the step plus the length of the first
sweep. Each i-force leaves a fixed number of cycles after its own atom's
last pair when ``frc_ready`` stays high, and a paired sweep's A force
leaves one cycle before B's (section "Pair pipeline"), so the span is
exact to one cycle.

Number formats
--------------

Every format below is implemented bit-exactly by the reference model and
the RTL. Notation: ``>>>`` is an arithmetic shift right, ``sat_N(v)``
clamps v to the signed N-bit range ``[-2^(N-1), 2^(N-1)-1]``, and every
rounding adds one half of the last kept unit and truncates (for a shift by
s, add ``2^(s-1)`` and shift).

Displacement
~~~~~~~~~~~~

For an i-atom at (xi, yi, zi) and a j-atom at (xj, yj, zj), each axis gives

1. ``d = (xj - xi) mod 2^32``, read as a signed 32-bit value, which is the
   nearest periodic image;
2. with ``S = CONFIG.SHIFT``: ``s = d`` if S is 0, else
   ``s = (d + 2^(S-1)) >>> S``, computed without overflow;
3. ``ds = sat_18(s)``, and the axis is flagged as saturated when
   ``ds != s``.

Squared distance and range
~~~~~~~~~~~~~~~~~~~~~~~~~~

``r2 = (dsx^2 + dsy^2 + dsz^2 + 512) >> 10``. A pair is in range when no
axis is saturated and ``r2 < 2^24``. The scale of 2^10 puts the cutoff
sphere exactly inside the 18-bit cube, so the cutoff is
``2^(17+S)`` box units (one box is 2^32). The saturation flags matter:
without them a far pair whose displacement was clipped to 131,071 would
land in the table range.

A pair is excluded when all three raw differences d are zero and the two
atoms have the same type, which is how an atom meeting itself is
recognised. An excluded or out-of-range pair contributes exactly zero force
and energy and reads no table entry.

Table interpolation
~~~~~~~~~~~~~~~~~~~

For an in-range pair, ``seg = r2[23:16]`` selects a 64-bit table word w and
``t = r2[15:0]`` is the position within the segment. The word holds four
signed 16-bit coefficients.

.. list-table::
   :header-rows: 1

   * - bits of w
     - coefficient
   * - 15:0
     - ``c0f``, force-over-r intercept
   * - 31:16
     - ``c1f``, force-over-r slope
   * - 47:32
     - ``c0e``, energy intercept
   * - 63:48
     - ``c1e``, energy slope

``fr = (c0f * 2^16 + c1f * t + 128) >>> 8`` and
``e = (c0e * 2^16 + c1e * t + 128) >>> 8``. Both fit signed 25 bits for any
word, so no saturation is needed.

Forces
~~~~~~

For each axis the pair contribution is ``c = (fr * ds + 32) >>> 6``, which
fits signed 37 bits. The j-atom receives +c and the i-atom -c. Every sum
below saturates after each addition.

* j-force: each axis of a j-atom's force-bank word starts at 0 and takes
  ``W = sat_40(W + c)`` for every pair that the j-atom is part of, in sweep
  issue order, slot A before slot B within a sweep.
* i-force share: pipeline p keeps ``Sp = sat_40(Sp - c)`` per axis and per
  i-atom over its own local slots in slot order.
* i-force: ``sat_40(S0 + S1)``. Because saturating sums depend on
  grouping, the i-force is defined by the pipelines' saturated shares and
  not as one sequential sum. For example, 32 contributions of +2^35 in
  pipeline 0 and 32 of -2^35 in pipeline 1 give ``sat_40(-2^39 + (2^39-1))
  = -1``.

Energy
~~~~~~

Pipeline p keeps ``Pp[r] = sat_48(Pp[r] + e)`` for every pair of replica r
that it processes, in processing order (local slot by slot, A before B).
At the step end the energy of replica r is ``E[r] = sat_48(P0[r] + P1[r])``.
``Pp[r]`` start at 0 in every step.

Swap
----

Temperature index k (0 to 3) has inverse temperature ``BETA[k]``. Each
replica holds one temperature index, its label. After a core reset replica
r holds index r.

Steps are counted from 0 after a core reset. Step q uses even pairing when
q is even, the temperature pairs (0, 1) and (2, 3), and odd pairing when q
is odd, the pair (1, 2). For each pair (k, k+1), in increasing k:

1. a is the replica holding k and b the one holding k+1;
2. ``delta = (BETA[k] - BETA[k+1]) * (E[a] - E[b])``, exact (signed 17 by
   signed 49 bits);
3. the generator advances once and ``u`` is its new state's bits 15:0;
4. the swap is accepted when ``delta >= 0``, and otherwise when
   ``u < EXP[i]`` with ``i = min(63, (-delta) >> CONFIG.EXP_SHIFT)``;
5. an accepted swap exchanges the labels of a and b.

The generator is xorshift32: ``s ^= s << 13; s ^= s >> 17; s ^= s << 5`` on
32 bits. Its state resets to 0x9E3779B9 and a ``SEED`` write loads the
written value, except that a written 0 loads 0x9E3779B9, because the
generator would stay at zero forever.

The log entry, ``ENERGY``, ``LABELS`` and ``STEP_COUNT`` are updated in the
cycle in which ``STEP_DONE`` is sent to the control domain.

Clocks and resets
-----------------

``clk`` clocks every register and macro. ``ctl_clk`` is ``clk`` divided by
two in ``rxf_clock_reset`` and clocks the AXI side only. In the scan modes
``test_mode`` selects ``clk`` for the control domain through
``rxf_clock_mux``, so every chain shifts on one clock.

Events between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two clocks are synchronous and their paths are timed as ordinary
paths. A one-cycle core strobe would still be missed or a control strobe
seen twice, so every event between the domains is tied to the internal
phase register (the register behind ``ctl_phase``).

* Core to control: the strobe changes only on the ``clk`` edge that starts
  a phase-high cycle and holds for one ``ctl_clk`` period, so exactly one
  ``ctl_clk`` edge samples it, in the middle of its high time.
* Control to core: the core samples the request only in cycles in which
  the phase is high, and acts on a request once. Requests are four-phase:
  the control side holds a request until the core's done strobe arrives.

A signal that changes on a ``ctl_clk`` edge would be seen differently by a
zero-delay simulation, where the divided clock's registers update after the
``clk`` registers on the same edge, and by the layout, where hold timing
makes them sample the old value. Changing only between ``ctl_clk`` edges
gives the same result in both. The control reset, the output mask and the
step results published with the step-done strobe follow the same rule, and
so does every level that the control domain reads from the core: ``BUSY``,
``READY`` and ``CORE_RESET`` pass a copy that loads only on the ``clk``
edges between ``ctl_clk`` edges, and a core reset clears the step results
only on such an edge.

.. list-table::
   :header-rows: 1

   * - event
     - direction
     - carries
   * - step done
     - core to control
     - log entry; sets ``STEP_DONE``
   * - sequence error
     - core to control
     - sets ``SEQ_ERROR``
   * - seed load
     - control to core
     - 32-bit value; answered by a done strobe
   * - table write
     - control to core
     - segment and 64-bit word; answered by a done strobe with its status

Each has an assertion in the RTL that checks its phase rule.

The core ignores every control-to-core request while the control domain's
internal reset is active. That reset is made on ``clk`` and lasts until two
``ctl_clk`` edges after ``ctl_rst_n`` rises, so a request register that
holds a stale or random value at power-up, or one left over from an aborted
access, is cleared before the core can see it.

Resets
~~~~~~

Both resets are synchronous and active low. Each passes one input register
at its pin and then a register stage per destination group, so a reset must
be held for at least 4 ``clk`` cycles. The divider runs through either
reset alone, so the control port keeps working during a core reset, and is
held at a known phase only while both are low. The effects of each reset
are listed in the interface document, section "Resets".

Reset is synchronous throughout because ASAP7 has no scan flip-flop with
an asynchronous reset.

The RTL's assertions are qualified by the internal resets, and these come
out of the reset registers, which hold random values at power-up. An
assertion therefore judges only edges after both internal resets have been
asserted and released. After a reset of both domains, the units' reset
registers fall at the second ``clk`` edge after release (the first is the
pin register's), and the control logic is out of reset at the third
``ctl_clk`` edge after ``ctl_rst_n`` rises, which is ``clk`` edge c + 6
counted from the edge c at which the pin register captures the release,
because the divider restarts from a known phase. The first address that the
control port accepts after each reset is given in the interface document,
section "Resets". A testbench keeps the assertions off from time 0 until
the cycle before that third ``ctl_clk`` edge. Later resets, alone or
together, leave them on, because the internal resets are known from then
on.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - job
   * - clocks and resets
     - ``rxf_clock_reset``
     - pin registers for both resets, divider, phase register, control
       reset and output mask, test clock mux for the control domain
   * - control port
     - ``rxf_axi_regs``
     - AXI4-Lite slave, register map, inverse temperatures, exp table (64
       x 16 in flip-flops), seed, swap log, table-write staging
   * - input
     - ``rxf_pos_in``
     - skid buffer and beat decode
   * - context scheduler
     - ``rxf_scheduler``
     - step phases, j-slot counts, i-atom pairing, sweep issue, i-force
       credits, step end, events to and from the control domain
   * - pair pipeline (x ``PIPELINES``)
     - ``rxf_pair_pipe``
     - displacement, r2, table interpolation, force, accumulation, energy
       per pair, force-bank clear and drain
   * - force output
     - ``rxf_frc_out``
     - i-force reduction over pipelines, i-force pool, j-force drain, output
       buffer
   * - energy reduction
     - ``rxf_energy``
     - per-pipeline 48-bit partial sums and the final sum per replica
   * - swap unit
     - ``rxf_swap``
     - xorshift32, acceptance test, labels, log entry
   * - wrappers
     - ``rxf_sram_128x64``, ``rxf_sram_256x64``, ``rxf_regfile_128x64``,
       ``rxf_clock_gate``, ``rxf_clock_mux``
     - every macro, clock gate and clock mux sits behind one

``PIPELINES`` is 2. The slot dealing, the 7-bit bank addresses and the
i-force reduction are built for two pipelines, and one pipeline would need
position and force banks of twice the depth. The first synthesis decides
the count (section "Size").

Pair pipeline
-------------

Each pipeline is twelve stages. A slot's position read is issued in stage
0, and its force-bank write is presented in stage 11, so the updated word is
in the bank 12 cycles after the cycle that issued the read
(``LATENCY_RW``), for every pair, paired or single. An assertion in
``rxf_pair_pipe`` checks it. The A pair and the B pair of one j-atom pass
every stage one cycle apart. Each has its own accumulate adder per axis,
so that no path runs from a force bank's read data to its write data.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - stage
     - work
     - registers
   * - 0
     - position-bank read issue from the scheduler's issue registers
     - (macro address pins)
   * - 1
     - position word from the macros, wrapped differences (SRAM stage)
     - ``s1_*``
   * - 2
     - shift, round, top bits for saturation
     - ``s2_*``
   * - 3
     - saturation flags, partial squares of the displacement halves
     - ``s3_*``
   * - 4
     - r2 from ten partial products, range, table address
     - (table address pins)
   * - 5
     - table word from the macro (SRAM stage)
     - ``s5_*``
   * - 6
     - slopes times the low 12 bits of t
     - ``s6_*``
   * - 7
     - slopes times the high 4 bits of t, sums give fr and e
     - ``s7_*``
   * - 8
     - fr times the low 9 bits of each displacement, force-bank read issue
     - ``s8_*`` (bank read address pins)
   * - 9
     - fr times the high 9 bits, force-bank word from the macros (SRAM
       stage)
     - ``s9_*``, ``s9_read_word``
   * - 10
     - read word or forwarded value plus A's contribution, saturated
     - ``s10_accumulator``
   * - 11
     - accumulator plus B's contribution in B's own adder, into the bank
       write pins
     - (bank write pins)

A contribution reaches stage 10 in three parts: the high product, the low
product shifted down by 6, and the rounding half. The accumulate adds them
to the bank word with one carry-save step ahead of a single carry chain,
with the rounding half as its carry-in. Stage 9 then holds a multiplier
and no adder after it, and the final rounding sits in stages 10 and 11. The i-atom, replica and valid
registers are carried per stage (``s0_atom_i``, ``sN_replica``,
``sN_valid``) so that no register fans out to the whole pipeline. The
i-force share of a slot leaves 11 cycles after the slot's last issue
cycle, and the energy of a pair 8 cycles after its issue.

Force-bank update
~~~~~~~~~~~~~~~~~

One j-atom's update of its force-bank word is a read, two adds and a
write. With the A pair's position read issued in cycle u and the B pair's
in u+1, the cycles are:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - force-bank work
   * - u+8
     - A in stage 8 presents the read address {replica, local slot}, which
       the banks sample at the end of the cycle
   * - u+9
     - the word leaves the banks about 240 ps into the cycle (SS, derated)
       and is registered in ``s9_read_word``
   * - u+10
     - A's add: the read word or a forwarded value plus A's contribution
       into ``s10_accumulator``
   * - u+11
     - B's add onto ``s10_accumulator`` in its own adder, presented on the
       banks' write pins and written at the end of the cycle

A single sweep's pair has no B, and its write presents
``s10_accumulator`` in u+11. The read is made only for a j-atom with an
in-range A or B pair, and the write follows it by exactly three cycles.

The next update of the same word can reach stage 10 before this one is in
the bank. A paired sweep over a replica with one j-atom per pipeline
updates a word every two cycles, and so does a single sweep that follows a
paired sweep of such a replica. A single sweep after a paired sweep of a
replica with two j-atoms per pipeline updates its second word three cycles
after the paired sweep did (A0, B0, A1, B1, then A0, A1). With the next
update's A pair issued d cycles after this one's:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - d
     - this update's write
     - the next A pair's word
   * - 1
     - not yet made when the next add starts
     - ``s10_accumulator`` (the scheduler makes no such order, but the
       pipeline accepts it)
   * - 2
     - lands at the end of u+9, after the next read
     - ``s11_forward``, the write data registered
   * - 3
     - lands at the end of u+8, on the edge that makes the next read
     - the read word is loaded from ``s11_forward`` instead of the banks
   * - 4 or more
     - lands before the next read
     - the read word

A read of a word on the edge that writes it gives no valid data, and on
the netlist the word is lost when the write clock comes first. No edge
reads and writes one word unless the read word is replaced: by the
forward for d = 3, and by zero for a second drain of a word cleared on the
same edge. An assertion in ``rxf_pair_pipe`` checks it. The drain's clear
follows its read by one cycle.

At SS the three paths of an update are budgeted as follows, out of the
970 ps that the uncertainty leaves:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - path
     - cycle
     - budget
   * - read, bank read clock to ``s9_read_word``
     - u+9
     - 240 ps clock-to-output, the forward mux and the register's setup,
       about 330 ps, so the read clock needs no useful skew
   * - accumulate, ``s9_*`` and forwards to ``s10_accumulator``
     - u+10
     - three-way select, carry-save step, 41-bit prefix adder and
       saturation, about twenty SLVT cells, register to register
   * - write, ``s10_accumulator`` to the bank write pins
     - u+11
     - B's adder and select, the wire to the bank and the macro's 55 ps
       setup on its write clock

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 26 26

   * - role
     - kit macro
     - per pipeline
     - word
     - accesses
   * - position banks
     - ``fakeram7_128x64``, single port, 16.72 x 21.6 um
     - 2
     - bank a {y, x}, bank b {type, z}; address {replica, local slot}
     - one read per two pairs; writes in the load phase
   * - force table
     - ``fakeram_256x64``, single port, 16.72 x 42.0 um
     - 1
     - the four coefficients; address ``r2[23:16]``
     - one read per in-range pair; writes from the control port between
       steps
   * - force banks
     - ``fakeregfile_128x64``, 1R1W, 8.36 x 33.6 um
     - 2
     - bank a {fy[23:0], fx}, bank b {fz, fy[39:24]}; address {replica,
       local slot}
     - one read and one write per slot and sweep with an in-range pair

The ten macros cover 4 x 361.152 + 2 x 702.24 + 4 x 280.896 = 3,972.6 um2.
The kit ships no model for ``fakeram7_128x64``, and its model of
``fakeregfile_128x64`` has other pins than its LEF, so the project keeps its
own behavioural models in ``macros/`` and names them in the sign-off
configuration. Every macro clock passes a clock gate in its wrapper that is
enabled only on an access, and the 1R1W banks gate their read and write
clocks apart.

Macro power
~~~~~~~~~~~

The kit's Liberty charges 1.345 pJ for each clock edge and 0.129 mW of
leakage, so a macro clocked in every cycle at 1 GHz draws 2.83 mW. The
budget is 2.0 mW for a single-port macro and 3.0 mW for a 1R1W macro.
Operand reuse and access-gated clocks bring the estimates to about 1.5 mW
for a position bank (one read every second cycle in the compute phase),
``0.13 + 2.69 f`` mW for a table and ``0.13 + 2.69 (2f - f^2)`` mW for a
force bank, where f is the in-range share of pairs. The formula counts
the clock edges only. Every data, address and enable pin also takes
0.013 pJ a transition, and a force bank's 64 write-data pins follow the
accumulator, which changes in most cycles of a sweep with pairs in range.
At full activity they add 0.2 to 0.4 mW, so a force bank with every pair
in range reaches about 3.0 mW. A table stays within 2.0 mW for f up to
0.69. The sign-off power workload (``+test=workload``) has an in-range
share of 0.1685, at which the formula gives 0.96 mW a force bank and
0.58 mW a table. These are estimates on the macros' typical-only models.
The macro power report gives each macro's figure on that workload
("rxf_unit: replica-exchange force unit", section "Targets and results").

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C, with 5% on-chip variation on cells
and nets, 10% on the macros (which have only a typical view) and 30 ps of
setup uncertainty, which leaves 970 ps of each 1,000 ps cycle. With the
derate a macro's clock-to-output is 240 ps and its setup 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - path
     - budget outside
     - left inside
   * - ``pos_*`` in and out
     - 450 ps
     - 520 ps to the first register, so the input skid sits at the west
       pins
   * - ``frc_*`` in and out
     - 500 ps
     - 470 ps after the last register, so the output buffer sits at the
       east pins
   * - ``s_axi_*`` and ``ctl_irq``
     - 800 ps of 2,000 ps
     - 1,170 ps, except the reset mask gates, which are launched by ``clk``
       and leave 170 ps. The response fields (``rdata``, ``rresp``,
       ``bresp``) take the mask from four copies of the output enable
       register, nine pins each, so that the path from the ``clk`` register
       is one gate and the output buffer
   * - ``ctl_phase`` and ``ctl_rst_n``
     - 800 ps
     - 170 ps, so their registers sit at their pins
   * - ``rst_n``
     - 500 ps
     - 470 ps to its pin register

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so the insertion delay of the tree does not eat the
budgets.

The placement stage moves the first register of ``rst_n`` and of
``ctl_rst_n`` beside the port's input buffer before legal placement, from
run 16 on. Global placement had put ``ctl_rst_n``'s register 38 um north
of its pin near the control logic that it feeds, alone on a clock gate, and
in run 15 its 170 ps path held three hold buffers and missed setup at SS by
10.1 ps (run 15's record). At the pin the registers' clock gate hangs on a
level-3 net through about 66 um of wire, whose delay hardly changes between
corners, so in run 18 the registers are clocked 82 ps before the mean
register clock at SS and 18 ps after it at FF. ``ctl_rst_n``'s path then
carries three hold cells for FF, and its setup slack at SS is the block's
smallest (run 18's record).

Floorplan
---------

The core holds two lanes, pipeline 0 in the north half and pipeline 1 in
the south half, mirrored about the horizontal centre line, with data
flowing from west to east in both. Macro pins all lie on one vertical edge
(M4), and every macro faces its logic, so only R0, MY, MX and R180 are
used. The position banks form a column at the west end of each lane with
their pins facing east into the displacement logic. The table sits near the
middle of its lane against the north or south edge. The two force banks of
a lane stand at the east end facing each other across a channel that holds
the accumulators, since one axis of the j-force spans both words. The input
skid, scheduler and i-atom registers sit in the west of the centre band
beside the position pins, the force reduction and output buffer in the
east beside the force pins, and control, energy and swap in the south
middle beside the AXI pins.

Macros are placed flush with the core edge or at least 14 um from it,
because a row shorter than that beside a macro gets no tap cell. Signals
route on M1 to M7, and M8 and M9 carry power.

Clock tree
----------

The clock enters at the southwest corner, where the chip's clock spine
ends. A placed trunk carries it to the centre of the core, where the tree
starts, so that the far force banks in the northeast stay within the 350 ps
insertion limit. The divider sits beside the control logic on an early tap
of that trunk, outside the main tree's balancing, because as a balanced
sink its output would reach the control registers about 485 ps after the
clock pin, against a limit of 420 ps. Its budget is a tap of at most
130 ps, 140 ps for the divider register and the mux, and 150 ps for the
control subtree. Hold between the two domains is then repaired at the fast
corner.

Below the trunk the builder makes one tree for every register, and every
register stands one clock gate below a leaf buffer. Each register clock
gate is split by location into copies of at most 16 registers within a
20 um box, and the ungated registers (and the three lockup latches) are
grouped by location in the same way behind gates of the same cell
(``ICGx3``) whose enable and test enable are tied high. The box keeps the
gate beside its registers where they are sparse: in run 14, without it,
the reset pins' registers in the southwest shared a gate 20 um away with
registers 40 um to the north, and that clock wire made them 47 ps early at
SS and 31 ps late at FF against the mean arrival that the port budgets
count from. The builder's sinks are then the gates' clock
pins only, in clusters of at most 16 within 40 um, and a gate's delay at
each corner is the same on every branch, so gated and ungated registers
meet without a delay buffer. With registers as sinks and the gates below
the leaves, gated registers came one gate delay (about 35 ps at SS) after
their ungated neighbours, and the control tree's gated registers 50 ps
after its ungated ones. Note that OpenSTA passes no clock edge through a
kit gate whose enable is held at 1, because of the condition on the gate's
arc, so every flow stage and every report of the project reads copies of
the kit's libraries without that condition. Sign-off times those
registers on its own.

The macros' clock gates are taken off the clock while the tree is built,
because the builder would put the macros on a tree of their own. Each is
then hung on the input net of the nearest leaf buffer, beside that buffer,
so the macro is clocked about when the registers are and a little earlier,
since its ``ICGx5`` replaces a leaf buffer and a register gate. Gates that
launch read data take the faster SLVT cell. A gate hung on a higher tree
level loads that level's net with its wire to the macro and delays every
branch below it, so no gate is hung higher at this stage.

The budget at SS, on the extracted routed wires:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - budget
     - built as
   * - trunk, ``clk`` pin to the tree root at the core centre
     - 110 ps
     - two ``BUFx16f``, routed at three widths and three spacings on M4
       to M7
   * - distribution, root to the leaf inputs
     - 130 ps, spread 40 ps
     - ``BUFx12f`` and ``BUFx16f`` (SLVT), clusters of 16 gates within
       40 um
   * - leaf buffer and its net to the gates
     - 50 ps
     - ``BUFx12f``
   * - register clock gate
     - 40 ps, spread 20 ps
     - ``ICGx3`` (SLVT), 16 registers at most, on every register
   * - insertion, latest sink
     - 330 ps of 350 ps
     - trunk, distribution, leaf and gate
   * - skew, every sink with the macros
     - 60 ps of 80 ps
     - distribution spread and the spread of the gates' delays

On run 11's placement the tree stage's estimate read 109.4 ps at the root,
leaf inputs from 204.7 to 238.1 ps, gate inputs from 246.7 to 288.1 ps
and registers from 270.9 to 321.9 ps at SS, with the macros between them.

The 20 ps left of the skew limit is margin. Since the force-bank read
word is registered (section "Force-bank update"), no read path needs its
read clock earlier than the tree gives it, and the flow never moves a clock
pin outside the skew window. The routed ECO (``flow/eco_route.tcl``)
resizes a clock driver whose register clock pins' slew at SS is over
62 ps, which stands about 4 ps under sign-off's 60 ps at TT, since TT reads
up to 0.90 times SS on the same pins.

The trunk's wires take three times the minimum width and spacing on M4 to
M7 from the tree stage on. A double width fails the deck: a segment of such
a wire shorter than 481 nm has a width that is an even multiple of the
minimum, which M4.W.3 to M7.W.3 forbid, and a wire wider than the minimum
needs 72 nm to its neighbours, where a double spacing keeps 48 nm (run 12).

Where a register still misses the 10 ps setup margin at SS after the
closing ECO's sizing, the second closing round may give the register's
clock gate its LVT twin, which has the same footprint and pins and clocks
its registers about 7 ps later at SS and 3 ps at FF without a wire
changed. The swap stays only where the endpoint gains and every register
behind the gate keeps its setup and hold margins, with its clock no more
than 10 ps after the latest register clock, which bounds what the skew
gains. Each port that those registers capture must also keep 10 ps of
hold in every mode and corner.

Scan
----

Every flip-flop is a scan flip-flop, in eight balanced chains from
``scan_in[i]`` to ``scan_out[i]``, stitched by location after global
placement. In ``shift`` mode ``test_mode`` clocks the control domain from
``clk`` and every clock gate is opened by ``scan_en`` on its test enable.
Synchronous resets let every flip-flop be an ordinary scan cell, since the
kit has no scan flip-flop with an asynchronous reset.

Size
----

The first synthesis of the full design (two pipelines) gave 70,674 cells
and 13,245 um2 including the macros, against the requirements' estimate of
about 50,000 placed cells. Each pair pipeline is about 24,000 cells, so one
pipeline would give about 46,000. We keep ``PIPELINES`` at 2, although one
pipeline lands nearer the estimate, because the requirements ask for two
pair interactions per cycle and the specification's throughput goal
(``bench_pairs_per_kcycle`` of at least 1,990) cannot be met with one. The
sign-off ceiling of 100,000 cells holds either way. Placement adds repair
buffers, taps and end caps (77,219 cells and 3,452 taps in the trial run of
the runs record).

The timing work of run 2 (separate B adder, the subtraction behind the
position read, no Booth recoding) raised synthesis to 78,333 cells and
13,866 um2. The count is taken again at every synthesis, and the choice of
two pipelines stands.

The outline is fixed at the RTL freeze. The frozen netlist of run 7
(9,978 um2 of cells after scan swap and 3,973 um2 of macros) at 53%
utilization on a 1.2:1 rectangle gave a core of 177.768 x 148.230 um inside
a die of 182.088 x 152.550 um (27,777.5 um2, within the outline goal of
27,800 um2). The floorplan takes that core as it is, so a later RTL change
moves the utilization and not the outline. The floorplan size report and
the utilization report give the current netlist's utilization beside the
frozen one's 52.9%.

RTL freeze
----------

The RTL is frozen at commit a5e3af6 (response field masks from copies of
the output enable). From there on the layout work changes constraints,
floorplan, grid and flow only. An RTL change after the freeze reruns the
bench, coverage, mutants and the whole flow, and is recorded in the runs
record with its reason.

Changes after the freeze:

- a1caa59, the pair pipeline's share selects: each axis of the i-force
  share takes its share from a pair of one-hot select registers
  (``g_share[axis].from_a`` and ``from_b``), set a stage early from
  ``s8_first`` and ``s8_b``, in place of ``s9_first`` and ``s9_b``. Reason:
  in run 4's sign-off timing at SS, 270 of the 528 failing endpoints were
  the share registers, and the worst path (-48.2 ps) ran from ``s9_b``,
  which drove 610 loads, through the share mux into the share adder. The
  assertion ``a_share_select`` holds the selects to the stage-9 pair's
  first flag and ``s9_b`` for every valid pair. The bench, coverage and
  mutants checks of the sign-off pass on it; run 6 is its first flow run.
- 2ce0a79 removes ``s9_first``, which the share selects
  left without a load. Synthesis of a1caa59 had already dropped it, and
  the stage-balance report of run 6's tree found it missing from the
  netlist; the assertion now reads ``s8_first`` a cycle back.
- 89cea11, the swap log of the register block: a log word holds the 27
  bits of a step entry that carry information (31 to 8 and 2 to 0), and
  the read mux puts back the five zero bits 7 to 3. Reason: the sign-off
  ``rtl`` check of run 7 failed on 408 registers, because synthesis had
  dropped the zero bits of each 32-bit word and numbered the rest from 3,
  so that the netlist's ``log_entry[0][k]`` took ``step_entry[k+5]`` and
  the proof paired the wrong flops. The register read value is unchanged.

- cea9699, the force-bank read registered: the read address is presented
  in stage 8 and the read word registered in stage 9 (``s9_read_word``),
  with the write data taken as the read word for an update three cycles
  after the last, and the assertion ``read_write_one_word``. Reason: the
  read data left the macro 240 ps into the cycle at SS and the accumulate
  add followed in the same cycle, so the routed ECO took clock time from
  the four force banks' read clocks, which set the skew at 89.6 ps at SS
  against 80 ps in runs 12 to 14 (design review, R21). ``LATENCY_RW``, the
  ports and every result are unchanged, and the bench passes with no case
  changed. The bench, coverage and mutants checks pass on it, with the new
  run ``+test=forwarding``. Run 15 is its first flow run.
- 3c4e05f, the split of the force's multiplication by ds between stages 8
  and 9 (``FORCE_LOW_BITS``) moves from 6 and 12 bits to 9 and 9, so that
  each stage's multiplier has nine partial-product rows and four carry-save
  levels, where stage 9 had twelve rows and five levels. The low product
  shifted down by 6 widens from 25 to 28 bits; the contribution is the same
  bit for bit. Reason: in run 15's sign-off timing at SS, the stage-9
  multiplier missed setup by 21.0 ps in pipeline 1 and 15.6 ps in pipeline
  0, with stage 8 at 11 ps of slack. The bench passes with no case
  changed, and the coverage and mutants checks pass on it. Run 16 is its
  first flow run.

- 65f5411 takes ECO 1 into the RTL, model and bench: ``LOG_PEEK`` at 0x028
  returns the oldest log entry without a pop (interface document, section
  "Reading the log without removing an entry"). Release 1.5 was that
  change made as an ECO on release 1.4's routed database; its scripts,
  patches and sign-off configuration are in ``eco/`` and run at commit
  0c2f1e9.
- 6388a3f, the force port's pool and the status levels. In
  ``rxf_frc_out`` the drain holds from a step's finish until the step's
  step-end entry is in the pool, the drain's room counts that entry, and
  the entry's write counts the reads in flight, so every writer of the
  pool counts against its room and each step keeps its own step-end beat.
  ``BUSY``, ``READY`` and ``CORE_RESET`` pass a copy that loads only
  between ``ctl_clk`` edges, and a core reset clears ``LABELS``,
  ``STEP_COUNT`` and ``ENERGY`` only on such an edge (section "Events
  between the domains"). ``ID`` reads 0x52584603. Reason: a step with no
  i-atom after a drain held by ``frc_ready`` replaced a j-force with zeros
  or lost its step-end beat, and the status bits read differently in a
  zero-delay simulation and in the layout when their cause fell on a
  ``ctl_clk`` edge. Run 18 is its first flow run.
