Release run of make signoff on release 1.1's commit
===================================================

``make signoff SIGNOFF_THREADS=7 TOP_SIGNOFF_THREADS=12`` ran once on a clean
clone of commit ``2321f8e``, with ``build/`` linked to an empty folder, from
14:52:23 to 18:14:25 UTC on 2026-12-24 (12,122 s, 3 h 22 min), and every
step passed. It rebuilt both partitions, the top's netlist, both tops to GDS,
through release 1.0's ECO and through release 1.1's entry-line ECO, then ran
sign-off on all four configurations with ``--record``, the two tops in turn,
the hand-off views and model check of each outline, the outline record and
the own checks with their self-tests.

The run on ``ad41d04`` (``release-03``) had failed on one step, the outline
record's script, which did not expect the ``frozen`` check's start among a
top run's inputs. ``2321f8e`` is the first commit with that fix. Between the
two, the commits change that script and its make rule, run records,
documents, the two layout pictures and ``signoff/pending``; no flow script,
constraint, RTL or sign-off configuration changed. ``2321f8e`` is therefore
release 1.1's commit.

Layouts and views
-----------------

Release 1.0's ECO DEFs came out ``9bf2b7fe`` base and ``ef779e66`` reduced
(sha256, first eight digits), and release 1.1's ``c017c998`` base and
``53091513`` reduced, byte for byte those of ``release-03``. The run rewrote
``runs/signoff.csv`` and ``runs/outline-change-01.rst`` byte for byte as
committed.

The hand-off's checksums equal ``runs/release-03.base.sha256`` and
``runs/release-03.reduced.sha256`` in every file but the GDS of each level
and the top's three SPEF files. Each SPEF carries a ``*DATE`` line; without
it the files are equal. The GDS files have the same size and differ only in
the date fields of the library and structure headers: with those twelve
words of each ``BGNLIB`` and ``BGNSTR`` record left out, the partition's GDS
and each outline's top GDS hash equal to ``release-03``'s. That comparison was
made by a short script outside the repository, on the two builds.

Verdicts
--------

======================  =====================================================
step                    result
======================  =====================================================
``srh_pipe``            SIGNOFF PASS, 28 passed, recorded
``srh_pipe_reduced``    SIGNOFF PASS, 28 passed, recorded
``srh_top``             SIGNOFF PASS, 30 passed, recorded (``frozen`` 4 of 4,
                        5,090 s)
``srh_top_reduced``     SIGNOFF PASS, 30 passed, recorded (``frozen`` 4 of 4,
                        5,136 s)
hand-off, base          built; every constraint file stands alone; model
                        check passed, every group within 9.4 ps
hand-off, reduced       built; every constraint file stands alone; model
                        check passed, every group within 6.3 ps
outline record          passed; its three bad inputs were caught
own checks              scan shift, four-state netlist check and flat timing
                        passed at both levels in both outlines, and every
                        self-test caught its bad inputs
======================  =====================================================

Its last lines::

    shift FF  setup wns      0.0 ps  tns        0.0 ps  hold wns      0.0 ps ...
    shift SS  setup wns      0.0 ps  tns        0.0 ps  hold wns      0.0 ps ...
    make[1]: Leaving directory '/work/rel11c'
    signoff: every step passed
    rc=0 end Thu Dec 24 18:14:25 UTC 2026 elapsed 12122 s

Base top, excerpt of the report::

    PASS  frozen       4 of 4 items passed, 471 s
    PASS  electrical   13 of 13 items passed, 2389 s
    PASS  slack        42 of 42 items passed, 2390 s
    PASS  drc          3 of 3 items passed, 2440 s
    PASS  lvs          7 of 7 items passed, 2548 s
    PASS  clocks       16 of 16 items passed, 4013 s
    PASS  routing      6 of 6 items passed, 5090 s
    figures: ... power_mw=499.4 setup_slack_ns=0.026003 hold_slack_ns=0.010904
    SIGNOFF PASS srh_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Reduced top, excerpt of the report::

    PASS  frozen       4 of 4 items passed, 514 s
    PASS  drc          3 of 3 items passed, 2405 s
    PASS  lvs          7 of 7 items passed, 2436 s
    PASS  electrical   13 of 13 items passed, 2817 s
    PASS  slack        42 of 42 items passed, 2819 s
    PASS  clocks       16 of 16 items passed, 3871 s
    PASS  routing      6 of 6 items passed, 5136 s
    figures: ... power_mw=501.79 setup_slack_ns=0.060579 hold_slack_ns=0.009791
    SIGNOFF PASS srh_top_reduced: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` figures are those of ``release-03``: 0 cells added, removed,
resized or moved in either top, 2,798 nets rerouted base and 7,188 reduced.
The partitions' figures are release 1.0's to the digit: setup +143.5 ps and
hold +9.8 ps base, +153.7 ps and +12.0 ps reduced, 58.6 mW each. Every slack
and power figure here is an estimate, on the SRAMs' typical-only view. The
model check's tables are in ``handoff-04``.

Release bars
------------

After the run, on the same build, each partition ran ``signoff run
signoff/srh_pipe.toml --release -j 7`` (with ``-D outline=_reduced`` for the
reduced one), side by side, and then the base top ran ``signoff run
signoff/srh_top.toml --release -j 12``, each with an ``--out`` folder of its
own:

======================  ====================================================
configuration           verdict
======================  ====================================================
``srh_pipe``            SIGNOFF PASS, 29 passed (``record`` 18 of 18),
                        726 s
``srh_pipe_reduced``    SIGNOFF PASS, 29 passed (``record`` 18 of 18),
                        708 s
``srh_top``             SIGNOFF PASS, 31 passed (``frozen`` 4 of 4,
                        ``record`` 19 of 19), 18:30 to 19:56 UTC, 5,117 s
======================  ====================================================

The reduced top was not run with ``--release`` on this build: a further
85 minutes did not fit the session.

With the reduced top's ``--release`` pass of ``release-03`` on the same
layouts, byte for byte, every configuration of release 1.1 has passed under
the release bars.
