Runs
====

One row a run that decided something. Slacks are at SS, 0.63 V, 100 C in
``func`` mode unless the record says otherwise. Every slack rests on the SRAMs'
typical-only view and is an estimate. Overflow is global-route overflow in
tracks, and area is the die's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``pipe-synth-01``
     - srh_pipe
     - synthesis, both stage counts
     - -47.8 (synthesis estimate)
     - -2,660
     - n/a
     - n/a
     - n/a
     - 11,189 (cells and macros)
   * - ``pipe-place-01``
     - srh_pipe
     - detailed placement, scan stitched
     - 0 (worst +114.2)
     - 0
     - +30.3
     - n/a
     - n/a
     - 185.22 x 125.28
   * - ``pipe-route-01``
     - srh_pipe
     - routed, GDS, full sign-off
     - 0 (worst +143.5)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 185.22 x 125.28
   * - ``pipe-reduced-01``
     - srh_pipe, reduced outline
     - routed, GDS, sign-off without the bench checks
     - 0 (worst +153.7)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 185.22 x 116.37
   * - ``top-groute-01``
     - srh_top
     - global route, stand-in partitions
     - 0 (worst +54.0)
     - 0
     - n/a
     - 2,075
     - n/a
     - 819.07 x 362.34
   * - ``top-groute-01``
     - srh_top
     - global route, partition views, spine chains stitched
     - -44.9
     - -127.0
     - -11 (ideal clocks, inputs)
     - 37
     - n/a
     - 819.50 x 350.46
   * - ``top-route-01``
     - srh_top
     - routed, GDS, sign-off timing and layout
     - 0 (worst +1.7)
     - 0
     - +11.6 (FF)
     - 15
     - 0
     - 819.50 x 350.46
   * - ``top-eco-01``
     - srh_top
     - ECO on the routed top, sign-off clocks and slack
     - 0 (worst +4.9)
     - 0
     - +11.6 (FF)
     - n/a
     - 0
     - 819.50 x 350.46
   * - ``top-signoff-01``
     - srh_top
     - full sign-off on the ECO layout (routing, DRC and levels unfinished)
     - 0
     - 0
     - positive at every corner
     - n/a
     - not finished
     - 819.50 x 350.46
   * - ``top-signoff-02``
     - srh_top
     - full sign-off on the ECO layout, recorded; power and IR open
     - 0 (worst +4.9)
     - 0
     - +11.6 (FF)
     - n/a
     - 0
     - 819.50 x 350.46
   * - ``top-reduced-01``
     - srh_top, reduced outline
     - routed, ECO with full reroute, GDS, full sign-off recorded; power and IR open
     - 0 (worst +56.5)
     - 0
     - +11.1 (FF)
     - 29
     - 0
     - 819.50 x 332.64
   * - ``top-ir-01``
     - srh_top, both outlines
     - own static IR-drop estimate on the ECO layouts: 1.31% base, 1.95%
       reduced on the worst rail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``handoff-01``
     - srh_top, both outlines
     - hand-off views with resolved constraints, models within 9.1 ps of
       sign-off on the layouts before release 1.0
     - 0 (worst +4.9 base, +56.5 reduced)
     - 0
     - +11.6 base, +11.1 reduced (FF)
     - n/a
     - n/a
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``mutants-01``
     - both levels
     - bench, coverage and mutants; three survivors argued
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top-tree-01``, ``top-setup-01``
     - srh_top, both outlines
     - lane gates sized by load, input hold with no driver; clocks and slack
       in sign-off (figures of the old grid)
     - 0 (worst +53.4 base, +61.8 reduced)
     - 0
     - +10.3 base, +11.5 reduced (FF)
     - 69, 43
     - 0 (router)
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``top-ir-02``
     - srh_top, both outlines
     - power, IR, clocks and slack in sign-off on the release layouts; IR
       1.56% base, 1.48% reduced
     - 0 (worst +23.4 base, +58.9 reduced)
     - 0
     - +10.9 base, +9.8 reduced (FF)
     - n/a
     - n/a
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``release-01``
     - both levels, both outlines
     - make signoff on a clean checkout of 67c0058 and the base top's run
       again alone: SIGNOFF PASS in all four with --record and with
       --release (reduced top's --release on a rebuild of the same layouts)
     - 0 (worst +23.4 base top, +58.9 reduced top)
     - 0
     - +10.9 base top, +9.8 reduced top (FF)
     - n/a
     - 0
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``handoff-02``
     - srh_top, both outlines
     - hand-off views of the release layouts; constraints read plain with
       sign-off's slacks; models up to 17.6 ps from sign-off with the input
       drivers, within 1.7 ps without (open)
     - 0 (worst +23.4 base, +58.9 reduced)
     - 0
     - +11.8 base, +5.8 reduced (inputs, FF model, no driver)
     - n/a
     - n/a
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``release-02``
     - both levels, both outlines
     - make signoff on a clean checkout of 2ee1bf6, the two tops in turn:
       SIGNOFF PASS in all four with --record, every own check passed but
       the model check (open), 3 h 18 min
     - 0 (worst +23.4 base top, +58.9 reduced top)
     - 0
     - +10.9 base top, +9.8 reduced top (FF)
     - n/a
     - 0
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``handoff-03``
     - srh_top, base outline
     - spaced entry lines, three trials from global route; sign-off's slack
       check only; last trial: every model group within 9.6 ps (model
       check passed), not in release 1.0
     - 0 (worst +16.2)
     - 0
     - +11.1 (FF)
     - n/a
     - 0 (router)
     - 819.50 x 350.46
   * - ``entry-eco-01``
     - srh_top, both outlines
     - entry-line ECO on release 1.0's routed tops, eight forms of the rule;
       the first form through sign-off's frozen and slack checks and the
       model check (base passed, reduced 15.4 ps), the others at the router
     - 0 (worst +25.7 base, +58.0 reduced, first form)
     - 0
     - +10.9 base, +9.8 reduced (FF, first form)
     - n/a
     - 0 (router)
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``release-03``
     - both levels, both outlines
     - release 1.1: make signoff on a clean checkout of ad41d04, SIGNOFF
       PASS in all four with --record, frozen passed in both tops, model
       check passed in both outlines, 3 h 15 min;
       outline record failed (script), passed once fixed
     - 0 (worst +26.0 base top, +60.6 reduced top)
     - 0
     - +10.9 base top, +9.8 reduced top (FF)
     - n/a
     - 0
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``release-04``
     - both levels, both outlines
     - release 1.1: make signoff on a clean checkout of 2321f8e, every step
       passed: SIGNOFF PASS in all four with --record, frozen passed in both
       tops, model check passed in both outlines, 3 h 22 min; both
       partitions and the base top SIGNOFF PASS with --release on that
       build
     - 0 (worst +26.0 base top, +60.6 reduced top)
     - 0
     - +10.9 base top, +9.8 reduced top (FF)
     - n/a
     - 0
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``handoff-04``
     - srh_top, both outlines
     - hand-off views and model check of release 1.1 in the run of
       release-04; every model group within 9.4 ps base, 6.3 ps reduced
     - 0 (worst +26.0 base, +60.6 reduced)
     - 0
     - +10.2 base, +11.0 reduced (inputs, FF model, no driver)
     - n/a
     - n/a
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``spine-breakdown-01``
     - srh_top, both outlines
     - release 1.1's spine by cell kind, stage, lane and net class, hold
       cells and power by group; the reduced outline's extra cells are
       output hold padding at global route, timed against a reference
       register picked on cell delays alone
     - 0 (worst +22.8 ps behind hold cells, base, router)
     - 0
     - n/a
     - 32 base, 66 reduced
     - n/a
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``top-recovery-01``
     - srh_top, both outlines
     - release 1.2: LVT tree with partition trunk, constraints read on
       wires, hold trim and power recovery, inverter pairs taken out at
       global route, gates at their registers' centre, eleven attempts;
       attempt 10's sign-off checks read setup +3.6 ps and hold -0.1 ps base
     - 0 (worst +48.9 base, +43.3 reduced, router, inputs 30 ps tighter)
     - 0
     - +14.2 base, +14.4 reduced (FF, router)
     - 945 base, 2,282 reduced (attempt 11)
     - 1 (base, attempt 8 sign-off)
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``release-05``
     - both levels, both outlines
     - release 1.2 candidate: make signoff on a clean checkout of 8c52b64
       (3 h 17 min); SIGNOFF PASS for both partitions, SIGNOFF FAIL for
       both tops (base hold goal, reduced one DRC marker; power and reduced
       skew goals open); check-models failed base (16.1 ps), passed reduced
     - 0 (worst +59.0 base, +27.7 reduced)
     - 0
     - +3.9 base, +12.7 reduced (FF)
     - 945 base, 2,282 reduced
     - 0 base, 1 reduced (sign-off)
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``top-closing-01``
     - srh_top, both outlines
     - release 1.2: routes from M2 up (no M1 wire left beside a cell pin),
       20 ps of hold kept at the result registers, flat timing read with
       the hand-off's constraints; sign-off's slack, clocks, power and drc
       checks on the new layouts (two draws of windows)
     - 0 (worst +51.0 base, +44.7 reduced, sign-off)
     - 0
     - +6.1 base, +6.0 reduced (FF, sign-off)
     - 945 base, 2,282 reduced
     - 0 (sign-off, both draws)
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``release-06``
     - both levels, both outlines
     - release 1.2 second candidate: make signoff on a clean checkout of
       b5f34b4; SIGNOFF PASS for both partitions, SIGNOFF OPEN for both
       tops (power goal open, every other check passed); check-models
       passed in both outlines
     - 0 (worst +51.0 base, +44.7 reduced)
     - 0
     - +6.1 base, +6.0 reduced (FF)
     - 945 base, 2,282 reduced
     - 0 (sign-off)
     - 819.50 x 350.46, 819.50 x 332.64
   * - ``slvt-01``
     - both levels, both outlines
     - SLVT share of the routed partition, spine and block, releases 1.1
       and 1.2: at most 1.50% (release 1.1 spine, base), block 0.14% to
       0.63%, against 32%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release-07``
     - both levels, both outlines
     - make signoff on a clean checkout of 8b99612, with the block's SLVT
       share; verdicts, layouts and figures as release-06; SLVT share of
       the block 0.14% base, 0.25% reduced
     - 0 (worst +51.0 base, +44.7 reduced)
     - 0
     - +6.1 base, +6.0 reduced (FF)
     - 945 base, 2,282 reduced
     - 0 (sign-off)
     - 819.50 x 350.46, 819.50 x 332.64
