Runs
====

One row per run that decided something. Timing is at SS, 0.63 V, 100 C with
5% derates, 10% on the macros and 30 ps of setup uncertainty, with ideal
clocks until the tree exists.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - trial 1 (``trial1.rst``)
     - this commit's flow on RTL b9abf07
     - detailed placement
     - -344
     - -429
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 10,813 (77,219 cells, 3,452 taps)
   * - run 2 (``run2.rst``)
     - 2e716a4
     - detailed placement
     - -9.1
     - -0.28
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 11,285 (81,623 cells, 3,632 taps)
   * - run 3 (``run3.rst``)
     - 65cf6a6
     - routed, filled, GDS
     - -99.5 (global-route estimate)
     - -49.8
     - -13.3 (SS), -32.1 (FF)
     - 0
     - 2 router violations
     - 79,186 cells placed, 90,453 after repair and the tree
   * - run 4 (``run4.rst``)
     - 9545755 (RTL a5e3af6)
     - routed, filled, GDS, whole sign-off run
     - -48.2 (extracted, sign-off); -82.0 (global-route estimate)
     - -7.2 (extracted)
     - -2.6 (func FF), -20.2 (shift FF), extracted
     - 0
     - 2 router markers; 39 of M6.W.2 in the deck
     - 12,270 (93,662 cells)
   * - run 5 (``run5.rst``)
     - grid of ad0e5d0 on the flow of 9545755
     - routed, filled, GDS, part of the sign-off
     - -81.7 (global-route estimate)
     - -37.6 (global-route estimate)
     - not judged by sign-off
     - 0
     - 2 router markers; deck clean (drc check)
     - 93,801 cells
   * - run 6 (``run6.rst``)
     - adf7bf5 (RTL a1caa59)
     - global route; its setup repair stopped with GRT-0228, and the stage
       without it (7d5db42) wrote its database; not detailed-routed
     - -60.2 (global-route estimate, before its repair); -28.7 after the tree
     - -40.2 (global-route estimate)
     - +9.2 (shift FF, placement estimate); not judged by sign-off
     - 0 (M2 48.0%, M3 39.2%)
     - not routed
     - 91,668 cells after global route
   * - run 7 (``run7.rst``)
     - e2b757b (RTL 2ce0a79), ``final`` from the detailed route
     - routed, filled, GDS, whole sign-off run and own checks, as ``make signoff``
     - -59.7 (extracted, sign-off); -84.3 (global-route estimate)
     - -12.7 (extracted)
     - +0.1 (worst of every mode and corner), extracted
     - 0 (M2 47.7%, M3 39.1%)
     - 0 router markers; deck clean (drc check)
     - 12,287 (94,005 cells)
   * - run 8 (``run8.rst``)
     - 38c42f9 (RTL 89cea11), ``final`` from the ECO's shift round
     - routed, filled, GDS, whole sign-off run and own checks, from an
       emptied build folder; release 1.0
     - -19.4 (extracted, sign-off), 40 endpoints; -72.9 (global-route
       estimate)
     - -0.55 (extracted)
     - -2.9 (shift SS) and -2.1 (shift FF), one scan-in path each; func
       +3.5, extracted
     - 0 (M2 to M7)
     - 0 router markers; deck clean (drc check)
     - 12,020 (91,123 cells)
   * - run 9 (``run9.rst``)
     - b777927 (RTL 89cea11): run 8's stages to ``9_eco_shift``, then the
       routed ECO ``9_eco_route`` and its hold round ``9_eco_hold``
     - routed, filled, GDS, whole sign-off run and own checks; release 1.1
     - +2.4 (extracted, sign-off; ``ctl_rst_n``), +5.3 between registers
     - 0 (extracted)
     - +5.7 (worst of every mode and corner), extracted
     - 0 (M2 to M7)
     - 0 router markers; deck clean (drc check)
     - 12,022 (91,148 cells)
   * - run 10 (``run10.rst``)
     - 56de428 (RTL 89cea11), from an emptied build folder
     - routed, filled, GDS, whole sign-off run and own checks; SIGNOFF
       PASS; release 1.2
     - +2.3 (extracted, sign-off; ``ctl_rst_n``), +8.7 between registers
     - 0 (extracted)
     - +8.1 (worst of every mode and corner), extracted
     - 0 (M2 to M7)
     - 0 router markers; deck clean (drc check)
     - 12,023 (91,159 cells)
   * - run 11 (``run11.rst``)
     - 31c3efd, twice from emptied build folders; the clock tree
       candidates on its placement
     - global route (one copy), detailed placement (the other)
     - -48.3 at the tree stage (estimate, release 1.2's tree); -51.3 with
       the chosen tree
     - -2.15; -3.50 with the chosen tree
     - not judged (repaired in later stages)
     - not routed
     - not routed
     - not measured
   * - run 12 (``run12.rst``)
     - 5420668, twice in two folders from emptied build folders,
       restarted at the routed ECO on 5f587e4
     - routed, filled, GDS, whole sign-off run in the twin and own checks;
       SIGNOFF FAIL, not a release
     - -22.8 (extracted, sign-off; 36 control outputs), -8.5 between
       registers
     - -0.55 (extracted, sign-off)
     - +0.3 (worst of every mode and corner), extracted
     - 0 (M2 to M7)
     - 1 routing marker (M4 spacing at the trunk); 2 deck markers
       (M4.W.3)
     - 12,093 (91,406 cells)
   * - run 13 (``run13.rst``)
     - 35f3d59, in a copy of run 12's build folder (closing rounds and
       final stage) and from an emptied build folder in a clean clone
     - routed, filled, GDS, whole sign-off run and own checks; not a
       release
     - -3.7 (extracted, sign-off; a force bank's read, 8 endpoints);
       control outputs +27.7
     - -0.013 (extracted, sign-off)
     - +7.8 (worst of every mode and corner), extracted
     - 0 (M2 to M7)
     - 0 router markers; deck clean (drc check)
     - 12,090 (91,360 cells)
   * - run 14 (``run14.rst``), release 1.3
     - 14cc683, from an emptied build folder in a clean clone; its twin
       in a copy of run 13's build folder (routed ECO, closing rounds and
       final stage)
     - routed, filled, GDS, whole sign-off run and own checks in both;
       SIGNOFF PASS
     - +2.7 (extracted, sign-off; a force bank's read); control outputs
       +27.7
     - 0 (extracted, sign-off)
     - +7.9 (worst of every mode and corner), extracted
     - 0 (M2 to M7)
     - 0 router markers; deck clean (drc check)
     - 12,090 (91,360 cells)
   * - run 15 (``run15.rst``)
     - 5c24ec4 (RTL cea9699, the force-bank read registered), from an
       emptied build folder in a clean clone; its twin in the working
       checkout's build folder
     - routed, filled, GDS; whole sign-off run and own checks in the
       twin; not a release
     - -21.0 (extracted, sign-off; the stage-9 multiplier, 4 endpoints
       with ``ctl_rst_n``)
     - -0.051 (extracted, sign-off)
     - +9.1 (worst of every mode and corner), extracted
     - 0 (M2 to M7)
     - 0 router markers; deck clean (drc check)
     - 12,182 (91,160 cells)
   * - run 16 (``run16.rst``), release 1.4
     - 08a9648 (RTL 3c4e05f, the stage-9 multiplier split 9 and 9 bits),
       from an emptied build folder in a clean clone, the routed ECO and
       later stages run again after 0ec9712 was taken out; its twin in
       the working checkout's build folder
     - routed, filled, GDS, whole sign-off run and own checks in the
       clone; SIGNOFF PASS
     - +10.1 (extracted, sign-off; ``ctl_rst_n``), +10.5 between registers
     - 0 (extracted, sign-off)
     - +5.9 (worst of every mode and corner), extracted
     - 0 (M2 to M7)
     - 0 router markers; deck clean (drc check)
     - 11,880 (87,752 cells)
   * - run 17 (``run17.rst``), release 1.5
     - a75a5a6: ECO 1 (``LOG_PEEK``, ``ID`` revision 2) on release 1.4's
       final database, 9 gates and 24 nets routed again; release 1.4
       rebuilt on dc044e9 from an emptied build folder in a clean clone;
       its twin in the working checkout's build folder
     - ECO placed and routed, filled, GDS, both configurations' whole
       sign-off runs and own checks in the clone; SIGNOFF PASS on both
     - +10.1 (extracted, sign-off; ``ctl_rst_n``)
     - 0 (extracted, sign-off)
     - +5.9 (worst of every mode and corner), extracted
     - 0 (release 1.4); no congestion in the ECO's incremental route
     - 0 router markers; deck clean (drc check)
     - 11,881 (87,761 cells)
   * - run 18 (``run18.rst``), release 1.6
     - 6388a3f (RTL: the force pool's writers, the status copies, ``ID``
       0x52584603), from an emptied build folder in a clean clone; no twin
     - routed, filled, GDS, whole sign-off run and own checks in the
       clone; SIGNOFF PASS
     - +0.8 (extracted, sign-off; ``ctl_rst_n``)
     - 0 (extracted, sign-off)
     - +8.7 (worst of every mode and corner), extracted
     - 0 (M2 to M7)
     - 0 router markers; deck clean (drc check)
     - 11,870 (87,352 cells)
