Release run of make signoff on release 1.1
==========================================

``make signoff SIGNOFF_THREADS=7 TOP_SIGNOFF_THREADS=12`` ran once on a clean
clone of commit ``ad41d04``, with ``build/`` linked to an empty folder, from
07:35:45 to 10:50:36 UTC on 2026-12-24 (11,691 s, 3 h 15 min). It rebuilt both partitions, the top's
netlist, both tops to GDS and through release 1.0's ECO, and release 1.1's
entry-line ECO on each, then ran sign-off on all four configurations with
``--record``, the two tops in turn, the hand-off views and model check of each
outline, and the own checks. A first run on commit ``4e6b0bc`` (form F of
``entry-eco-01``) was stopped once its base top had failed ``electrical``;
its layouts are not part of release 1.1.

Release 1.0's ECO DEFs came out ``9bf2b7fe`` base and ``ef779e66`` reduced
(sha256, first eight digits), byte for byte those of ``release-01`` and
``release-02``, so ``TOP_RELEASE=1.0`` still builds release 1.0. Release 1.1's
ECO DEFs came out ``c017c998`` base and ``53091513`` reduced, the same as the
working build that made them first.

======================  =====================================================
step                    result
======================  =====================================================
``srh_pipe``            SIGNOFF PASS, 28 passed, recorded
``srh_pipe_reduced``    SIGNOFF PASS, 28 passed, recorded
``srh_top``             SIGNOFF PASS, 30 passed, recorded (``frozen``
                        included)
``srh_top_reduced``     SIGNOFF PASS, 30 passed
hand-off, base          built; model check passed, every group within 9.4 ps
hand-off, reduced       built; model check passed, every group within 6.3 ps
own checks              scan shift, four-state netlist check and flat timing
                        passed at both levels in both outlines, and every
                        self-test caught its bad inputs; the outline record
                        failed (below)
======================  =====================================================

Its last lines::

    shift SS  setup wns      0.0 ps  tns        0.0 ps  hold wns      0.0 ps ...
    signoff: some steps failed
    make: *** [Makefile:390: signoff] Error 1
    rc=2 end Thu Dec 24 10:50:36 UTC 2026 elapsed 11691 s

The one failed step is ``make outline-pins outline-record
outline-record-selftest``: ``scripts/compare_outlines.py`` stopped with
``build/signoff/srh_top/report.json records 2 inputs ending in final.def,
expected one``. A top run now also records the ``frozen`` check's start,
release 1.0's ECO DEF. The script now takes the DEF of the layout folder that
``TOP_LAYOUT`` names (``--top-layout``); run again on the same build with that
fix, the step passed, its three bad inputs were caught, and it rewrote
``runs/outline-change-01.rst`` with release 1.1's figures. The fix came after
the release commit, so ``make signoff`` on ``ad41d04`` itself still fails on
that step.

Base top, excerpt of the report::

    PASS  frozen       4 of 4 items passed, 391 s
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: ... power_mw=499.4 setup_slack_ns=0.026003 hold_slack_ns=0.010904
    SIGNOFF PASS srh_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The base top's ``frozen`` figures: 0 cells added, removed, resized or moved,
2,798 nets rerouted. Its clock lines read 11.8 fF (``clk_core``) and 10.8 fF
(``clk_reg``) in sign-off's SS extraction, against 16.5 and 14.7 fF in
release 1.0.

Reduced top, excerpt of the report::

    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed, 1308 s
    PASS  drc          3 of 3 items passed, 2414 s
    PASS  electrical   13 of 13 items passed, 3666 s
    PASS  slack        42 of 42 items passed, 3667 s
    PASS  clocks       16 of 16 items passed, 4403 s
    figures: ... power_mw=501.79 setup_slack_ns=0.060579 hold_slack_ns=0.009791
    SIGNOFF PASS srh_top_reduced: 30 passed; not applicable: antenna, rebuilt, faults, record

The reduced top's ``frozen`` figures: 0 cells added, removed, resized or moved,
7,188 nets rerouted. Its clock lines read 9.5 fF (``clk_core``) and 9.6 fF
(``clk_reg``) in sign-off's SS extraction, against 14.8 fF (``clk_core``) in
release 1.0.

The partitions' figures are release 1.0's to the digit: setup +143.5 ps and
hold +9.8 ps base, +153.7 ps and +12.0 ps reduced, 58.6 mW each (estimates,
on the SRAMs' typical-only view, like every slack and power figure here).
The hand-off checksums of this run are in ``runs/release-03.base.sha256``
and ``runs/release-03.reduced.sha256``.

Release bars
------------

``signoff run signoff/srh_top.toml --release --out
build/signoff/release_srh_top -j 12``, and the same with ``-D
outline=_reduced``, ran one after the other on the same build, after the
``--record`` runs had written ``runs/signoff.csv``:

======================  ====================================================
configuration           verdict
======================  ====================================================
``srh_top``             SIGNOFF PASS, 31 passed (``frozen`` 4 of 4,
                        ``record`` 19 of 19), 10:38 to 12:02 UTC, 5,027 s
``srh_top_reduced``     SIGNOFF PASS, 31 passed (``frozen`` 4 of 4,
                        ``record`` 19 of 19), 12:02 to 13:19 UTC, 4,608 s
======================  ====================================================

The partitions were not run with ``--release`` again.

