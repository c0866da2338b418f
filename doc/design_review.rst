Replica-exchange force unit: design review
===========================================

The plan was reviewed before design work began, by reviewers who saw only
the requirements and the plan. Each found fault is listed with the case
that shows it, its severity, the fix that the specification now carries and
the test or run that covers it. Bench runs are named by their plusargs
(verification plan, section "Runs"). A second review of the plan added
the cases R12 to R14, the review of the implementation runs added R15
to R20, the review of the registered force-bank read added R21 to
R25, the review of run 15 added R26 and R27, the change request after
release 1.4 added R28, and the defects found in release 1.5 and its
regression added R29 to R31.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pairing i-atoms by adjacency halves throughput when the host
       interleaves replicas atom by atom (r0, r1, r2, r3, r0 ...), since no
       atom then has a partner.
     - serious
     - The scheduler keeps one waiting atom per replica and pairs by
       replica. Atoms still waiting at the step end run as single sweeps
       with the same latency. The interface document states the i-force
       order and that a waiting atom's force leaves only after its partner
       or the step end.
     - ``+test=workload`` (round-robin order, prints
       ``pairs_per_kcycle``), ``+test=short`` (odd counts per replica,
       bit-exact)
   * - R2
     - Force banks hold old or random words after power-up or a core reset
       in mid-step, so the first step's j-forces are wrong.
     - serious
     - After a core reset every force-bank word is written to zero in 128
       cycles with ``pos_ready`` low, and the drain clears every word it
       reads.
     - ``+test=reset_core`` (reset in mid-compute and mid-drain, then a
       step checked bit-exact); ``make reset-random-sim``, Verilator on the
       RTL from random registers and macro words, ``+test=reset_core``,
       ``reset_ctl`` and ``reset_both`` with seeds 1 to 16 each and both
       resets at the minimum 4 cycles from time 0: 48 of 48 runs pass
   * - R3
     - A one-cycle strobe between ``clk`` and ``ctl_clk`` is lost or seen
       twice, so about half the steps would lose their log entry and
       interrupt.
     - serious
     - Every event between the domains is tied to the phase register:
       core strobes are high only in a phase-high cycle, and the core
       samples control requests only in phase-high cycles. Each event has
       an assertion.
     - ``+test=phases`` (AXI in both phases, step ends on both phases,
       every log entry and interrupt checked); RTL assertions
   * - R4
     - A control reset that stops ``ctl_clk`` freezes the AXI ready and
       valid outputs, so a master completes handshakes that the reset then
       loses.
     - serious
     - The divider runs through either reset alone. The control reset is
       made on ``clk`` and lasts until two ``ctl_clk`` edges after release.
       A ``clk`` register forces the AXI ready and valid outputs and
       ``ctl_irq`` low during it.
     - ``+test=reset_ctl``, ``+test=reset_both``; the four-state reset
       simulation (``make reset-x-sim``), which found ``s_axi_rdata`` and
       ``s_axi_bresp`` unknown after reset while their valid was low. Both
       are now zero while their valid is low, and the simulation passes.
       The zero mask takes four copies of the output enable register, nine
       pins each, so that its path to the ``ctl_clk`` port budget is one
       gate (it missed by 18 ps through a 34-load fan-out on run 3).
   * - R5
     - Dealing slots 0 to 31 to pipeline 0 and 32 to 63 to pipeline 1
       starves pipeline 1 for replicas of 32 atoms or fewer.
     - serious
     - Slots are dealt alternately, even slots to pipeline 0 and odd to
       pipeline 1.
     - ``+test=short`` (48, 3, 2 and 1 j-atoms, bit-exact)
   * - R6
     - ``ctl_clk`` misses its 420 ps insertion limit if the divider is a
       balanced sink of the centre tree (about 485 ps).
     - serious
     - The divider takes an early tap of the placed trunk outside the main
       balancing, with a written budget.
     - insertion and skew report (``scripts/clock_report.tcl``), one
       session per corner, with the tap, the divider and mux, and the
       control subtree reported apart. On run 10 after routing, at SS:
       ``ctl_clk`` 355.8 ps against 420 ps, tap 85.3 ps, divider and mux
       107.5 ps (within budget) and control subtree 163.0 ps (13 ps over
       its 150 ps budget, listed as open; run 9: 162.9 ps, run 7:
       154.3 ps), since the
       control tree's gated registers come one gate delay after its
       ungated ones
   * - R7
     - The slot B accumulate stage is short, about 61% of the period,
       while every logic stage must use at least 70% on the routed
       database.
     - serious
     - The final force rounding moves into the accumulate stages, and
       placement aims at about 750 ps per stage.
     - stage-balance report (``scripts/stage_balance.tcl``) with the clone
       list; the accumulate is split into an A and a B adder, and the
       contribution reaches it in three parts (run 2). On the routed
       database of run 10 every pipeline logic stage uses 79.9% to 95.5% of
       the period (run 9: 79.9% to 95.6%), and the report passes (run 7: 84.8% to
       97.7%). The clone
       list shows the per-axis share selects of a1caa59 at 40 loads each,
       and ``s9_b`` at 369 and 371 (610 on run 4)
   * - R8
     - i-force saturation depends on grouping: 32 contributions of +2^35 in
       one pipeline and 32 of -2^35 in the other give -1 with saturated
       shares but a saturated extreme as one sequential sum.
     - minor
     - The specification defines the i-force as the saturating sum of the
       two pipelines' saturated shares.
     - ``+test=saturate``
   * - R9
     - A zero seed stops xorshift32, so every later swap is accepted.
     - minor
     - The seed resets to 0x9E3779B9, and a written 0 loads that value.
     - ``+test=swap``
   * - R10
     - A generated clock on the divider register's own output crashes the
       tree builder.
     - minor
     - ``ctl_clk`` is created on the clock mux output.
     - every clock-tree run since run 3 builds the tree with ``ctl_clk`` on
       the mux output, without a crash
   * - R11
     - A two-entry output buffer cannot cover the i-force latency, so the
       rate falls to about 1,680 pairs per 1,000 cycles.
     - minor
     - i-force credits are reserved at issue from a pool of four entries.
     - ``+test=workload`` rate, ``+test=backpressure``
   * - R12
     - A far pair whose displacement saturates to 131,071 gets an r2 inside
       the table range and adds false force and energy, and the result
       depends on the pair's direction.
     - serious
     - Each axis carries a saturation flag from the displacement stage into
       the range test, and r2 has a fixed scale of 2^10 so that the cutoff
       sphere lies inside the 18-bit cube. The specification and the model
       define it.
     - ``+test=saturate`` (saturation in both directions on each axis)
   * - R13
     - After both resets a control-to-core request register that held a
       stale or random value is seen by the core in its first phase-high
       cycle, loading a wrong seed or table word.
     - serious
     - The core ignores control requests while the control domain's
       internal reset is active, which lasts until two ``ctl_clk`` edges
       after release.
     - ``+test=reset_both``; ``make reset-random-sim`` (Verilator on the
       RTL, ``+test=reset_both``, ``reset_core`` and ``reset_ctl``, seeds 1
       to 16 each, random request registers and both resets at the minimum
       4 cycles from time 0): 48 of 48 runs pass
   * - R14
     - A ``SEED`` or table write during a core reset alone is answered but
       lost, or hangs the port if it waits for a request that the reset
       cleared.
     - serious
     - Core-bound writes stay pending in the control domain with their
       response withheld until the core has left reset and acted on them.
     - ``+test=reset_core`` (writes posted during and just before the
       reset)
   * - R15
     - Two runs of the same commit at the same thread count gave different
       databases, and so hand-off views that differed by 1 to 4 ps in
       about 500 entries a corner: the release did not rebuild.
     - serious
     - Every stage was run twice on equal inputs. The first that differed
       was the placement, where ``optimize_mirroring`` mirrored 20,260 or
       20,261 cells on the same database, depending on the process's
       memory layout. The flow no longer mirrors cells.
     - run 11 (the placement stage twice, and the mirroring alone in fresh
       sessions from two folders); run 12 and its twin in a folder of
       another name: every stage twice, with equal databases, netlists,
       extracted wires and GDS records except the dates, and four
       databases equal in content but not byte for byte; the rebuilt check
       of the twin against run 12's views; run 14 (release 1.3) from an
       emptied build folder, whose rebuilt check held its views equal to
       those of its twin (run 14's record)
   * - R16
     - The skew over every sink read 125.2 ps at SS against 80 ps. Gated
       registers came one gate delay after ungated ones, the builder's
       leaves spread over 50 to 60 ps, and the routed ECO moved one read
       clock 23 ps ahead of every other pin.
     - serious
     - Every register stands one clock gate below a leaf: the ungated
       registers sit behind always-enabled gates of the same cell. The
       builder's sinks are the gates, in clusters of 16 within 40 um, every
       macro gate stands beside its nearest leaf buffer, and the ECO moves a
       read clock only inside the skew limit.
     - clock tree candidates on run 11's placement (run 11's record);
       ``make report-clock`` on run 12's final database with sign-off's
       parasitics: 89.6 ps at SS, 70.8 ps at TT and 62.0 ps at FF, control
       subtree 128.6 ps; run 14 (release 1.3): 89.6, 70.8 and 62.3 ps,
       subtree 128.7 ps. The skew at SS stays open, because the routed ECO
       moves the four force banks' read clocks 62 to 69 ps earlier so that
       their read paths meet setup
   * - R17
     - The integration notes gave the control port's outputs a multicycle
       of two ``clk`` cycles and the figures table a margin of 1,079.4 ps,
       while the output masks are ``clk`` registers that switch on the
       ``clk`` edge between two ``ctl_clk`` edges, which leaves one cycle.
     - serious
     - The notes give the control outputs no multicycle, and the figures
       table judges every output over one ``clk`` cycle and says what each
       column includes.
     - ``make integration-figures`` on run 12's views, against the block's
       own port slack. Run 12 itself missed setup on these outputs at SS
       (-25.7 ps in the flow's estimate); runs 13 and 14 meet it (+27.7 ps
       at SS in sign-off's slack check), and run 14's views give the
       figures table (run 14's record)
   * - R18
     - The flow's stages after the tree load the slow and the fast corner in
       one session, where the control clock takes the slow corner's latency
       up to its divider at the fast corner too. Their hold repair put
       about 70 ps of buffers on the control outputs, whose hold at FF
       alone was 71 to 78 ps, and the outputs then missed setup at SS by up
       to 22.8 ps (run 12).
     - serious
     - The closing rounds of the routed ECO judge every mode and corner in
       a session of its own and take hold cells out of port paths that miss
       setup while each judged corner keeps 10 ps of hold; the flow's last
       estimate is timed the same way.
     - Run 13: ``make eco-report`` and the sign-off slack check
       (run 13's record)
   * - R19
     - The trunk's rule of twice the minimum width and spacing on M4 to M7
       gives a short trunk segment an even-multiple width, which the deck's
       M4.W.3 forbids, and keeps other wires 48 nm from a wide wire that
       needs 72 nm (run 12: two M4.W.3 markers and one M4 spacing marker).
     - moderate
     - The trunk nets take a rule of three widths and three spacings. Runs
       13 and 14 changed the rule in the closing ECO and routed the trunk
       and one listed neighbour again. From run 15 the tree stage creates
       that rule, so every route sees it.
     - Runs 13 to 15: the sign-off drc and routing checks (run 15's
       record)
   * - R20
     - Run 13's closing rounds left setup at SS 3.7 ps short on 8
       endpoints: the read of one force bank into seven of its
       accumulators, and one ``s9_force_high`` path. The rule that clocks a
       capture gate later through a buffer (24 ps at SS) found no gate,
       since the scan-in paths of those registers keep only 15 to 21 ps of
       hold.
     - serious
     - The second closing round gives such a gate its LVT twin, which
       moves its registers' clock about 7 ps at SS and 3 ps at FF with no
       wire changed, under the same setup, hold and skew bounds, and with
       every port that those registers capture kept at 10 ps of hold in
       each judged mode and corner.
     - Run 14: the sign-off slack check (run 14's record)
   * - R21
     - The plan's stage 10 added the force-bank word into the accumulator
       in the cycle in which it leaves the macro: 240 ps of clock-to-output
       at SS with the macro derate, the forward select and the 40-bit
       saturating add, about twenty SLVT cells. The read paths needed
       their read clocks 10 to 59 ps earlier than the tree gave them, and
       the routed ECO's moves of the read gates set the skew at 89.6 ps at
       SS against 80 ps (runs 12 to 14).
     - serious
     - The read is issued in stage 8 and its word registered in stage 9
       (``s9_read_word``), so the add starts from a register, with
       ``LATENCY_RW`` still 12 (specification, section "Force-bank
       update"). The routed ECO no longer moves read gates, and the flow
       never moves a clock pin outside the skew window.
     - Run 15: at the tree stage the read into ``s9_read_word`` keeps
       650 ps of setup at SS with the tree's own clocks (``make
       report-cts``). Release 1.4 (run 16): ``make report-clock`` on
       sign-off's parasitics gives 59.7, 46.8 and 44.5 ps of skew over
       every sink at SS, TT and FF, and the sign-off slack check passes
       (run 16's record)
   * - R22
     - ``ctl_phase``'s 800 ps output budget cannot be met if it is counted
       from the ``clk`` pin, since the insertion delay alone takes more
       than the 200 ps left in the cycle.
     - minor
     - No fault of the built design: every port budget counts from the
       mean clock arrival at the block's registers (``at_mean_arrival``).
       The integration notes say so for every port, with ``ctl_phase`` as
       the example.
     - The sign-off slack check of the output budgets and the integration
       notes, section "Timing"
   * - R23
     - A read and a write of one force-bank word on one edge lose the word
       on the netlist when the write clock comes first, since the 1R1W
       macro defines no read of the word being written.
     - serious
     - No edge reads and writes one word unless the read word is
       replaced, by the write data for an update three cycles after the
       last and by zero for a second drain of a word cleared on the same
       edge. The assertion ``read_write_one_word`` in ``rxf_pair_pipe``
       checks it.
     - The assertion in every bench run and in ``make reset-random-sim``,
       ``+test=forwarding`` (drains with every word non-zero), and the
       hand-made mutants of the verification plan, section "Force-bank
       forwarding"
   * - R24
     - The stage table, read literally, asks the one adder per axis for
       two adds in one cycle, since the A and the B pair of a j-atom are
       one cycle apart.
     - moderate
     - The A and B pairs each have their own adder per axis, and the
       specification gives the update of one j-atom cycle by cycle, from
       the read address at u+8 to the write at u+11, with the forwarding
       for each spacing of updates.
     - ``+test=forwarding`` (replicas of one, two and three j-atoms per
       pipeline in paired, single and mixed sweeps), ``+test=short``
   * - R25
     - A force bank's write-data pins toggle in most cycles of a sweep,
       which adds 0.2 to 0.4 mW to the plan's formula, so a bank with every
       pair in range reaches about 3.0 mW.
     - minor
     - The specification gives the data pins' share and the power
       workload's in-range share (0.1685), at which the formula gives
       0.96 mW a force bank.
     - ``make report-macro-power`` on run 16: 0.72 to 0.78 mW for each
       force bank on the workload (run 16's record)
   * - R26
     - The split of the force times ds gave stage 8 six bits and stage 9
       twelve, so stage 9's multiplier held twelve partial-product rows
       and five carry-save levels, about 940 ps of SLVT cells at SS, and
       missed setup by 21.0 ps after routing (run 15).
     - serious
     - The split is 9 and 9 bits (``FORCE_LOW_BITS``), so both stages have
       nine rows and four levels, with the contribution unchanged bit for
       bit (specification, section "Pair pipeline").
     - Run 16: both multiplier stages keep about 16 ps at the tree stage
       (``make report-cts``), and the sign-off slack check passes at +10.1
       ps (run 16's record); every bench run, bit-exact
   * - R27
     - The plan gives the reset ports 170 ps and puts their registers at
       their pins, but global placement put ``ctl_rst_n``'s register 38 um
       away on a gate of its own, and the port path missed setup at SS by
       10.1 ps behind three hold buffers (run 15).
     - moderate
     - The placement stage moves both reset registers beside their input
       buffers (specification, section "Timing budgets").
     - Run 16: the sign-off slack check, where ``ctl_rst_n`` is the worst
       setup path at +10.1 ps, with 13.4 ps of hold in ``shift`` at FF in the flow's
       extraction (run 16's record). Run 18: the same path is the worst at
       +0.8 ps, because the tree clocks the pin registers from a level-3 net
       through long wire (run 18's record)
   * - R28
     - A ``SWAP_LOG`` read removes the entry that it returns, so a debugger
       cannot look at the log without draining it, and a host that retries
       a read loses an entry (release 1.4).
     - moderate
     - ``LOG_PEEK`` at 0x028 returns the oldest entry without a pop
       (interface document, sections "Reading the log without removing an
       entry" and "Revisions"). Release 1.5 made it as ECO 1 on release
       1.4's routed database, and the RTL holds it from release 1.6 on
       (specification, section "RTL freeze").
     - ``+test=swap`` with every same-edge and back-to-back case
       (verification plan, section "Reading the log on exact edges"); run
       17 signed off the ECO, and run 18 the RTL that holds it
   * - R29
     - After a drain that ``frc_ready`` holds, a next step with no i-atom
       starts its drain while the held step's step-end entry waits for
       room. A read and that entry take the last free pool entry in one
       cycle, so a j-force leaves as zeros, and with a step of its step end
       alone two step-end beats merge and the host waits forever (release
       1.5).
     - serious
     - The drain holds from a step's finish until the step-end entry is in
       the pool, the drain's room counts the waiting entry, and the
       entry's write counts the reads in flight (specification, section
       "RTL freeze"; interface document, section "Force beats").
     - ``+test=backpressure``, the held-drain steps (verification plan,
       section "Held drains"), which fail on the RTL before the change;
       assertions ``a_end_once`` and ``a_end_alone``; run 18
   * - R30
     - ``BUSY``, ``READY`` and ``CORE_RESET`` reach the control registers
       straight from ``clk`` registers, and a core reset clears
       ``LABELS``, ``STEP_COUNT`` and ``ENERGY`` on any edge, so a read on
       the ``ctl_clk`` edge of a change returns the new value in a
       zero-delay simulation and the old one in the layout (release 1.5).
     - moderate
     - Each status bit passes a copy that loads only between ``ctl_clk``
       edges, the reset clears the results only on such an edge, and the
       interface gives the edge from which each change is read
       (specification, section "Events between the domains"; interface
       document, section "Registers").
     - ``+test=reset_core``, the reads on every ``ctl_clk`` edge around
       each change (verification plan, section "Reads on ctl_clk edges"),
       which fail on the RTL before the change; the phase assertions of
       each copy; run 18
   * - R31
     - The regression placed a reset in each cycle only of the ``SEED``
       and ``TABLE_HI`` transfers, and a core reset alone, while the
       requirements ask for the resets alone and together in each cycle of
       every transfer between the clocks.
     - moderate
     - The reset runs sweep a core, a control and a combined reset of 4
       cycles over every cycle of each transfer and accept exactly the
       outcomes that the interface leaves open (verification plan, section "Reset sweeps").
     - ``+test=reset_core``, ``+test=reset_ctl`` and ``+test=reset_both``
       with their sweep cases; run 18
