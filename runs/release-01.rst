Release run of make signoff
===========================

``make signoff`` ran once on a clean clone of commit ``67c0058``, with
``build/`` linked to an empty folder, from 10:01 to 11:30 UTC (89 minutes). It
rebuilt both partitions, the top's netlist, both tops to GDS and through
their ECO, and the layouts came out equal, byte for byte, to the ones that
the closure runs had judged (ECO DEF hashes ``9bf2b7fe`` base and ``ef779e66``
reduced). Its last lines::

    flat_timing: summary
    func  SS  setup wns      0.0 ps  tns        0.0 ps  hold wns      0.0 ps ...
    shift SS  setup wns      0.0 ps  tns        0.0 ps  hold wns      0.0 ps ...
    signoff: some steps failed
    make: *** [Makefile:384: signoff] Error 1

==================  ===========================================================
configuration       verdict
==================  ===========================================================
``srh_pipe``        SIGNOFF PASS, 28 passed, recorded
``srh_pipe_reduced``  SIGNOFF PASS, 28 passed, recorded
``srh_top_reduced``   SIGNOFF PASS, 29 passed, recorded
``srh_top``         not judged: the run was killed by the out-of-memory killer
                    after its drc, lvs, clocks and timing checks had passed
==================  ===========================================================

The two tops' sign-off runs ran side by side at seven threads each, and
together they outgrew the machine's 47 GB; the kernel killed the base top's
run (15.5 GB resident) before its IR and routing checks ended. ``make
signoff`` now runs the two tops' sign-off in turn. The base top's run was
started again alone on the same build, and had passed 14 checks (lvs,
crossings, mutants and gatesim among them) when it was stopped unfinished at
the end of the session, so the base top has no verdict from the release commit. Its checks
on the same layout with ``--only clocks,slack,power,ir`` passed: setup
+23.4 ps at SS, hold +10.9 ps at FF, port skew 39.6 ps at SS, IR drop 1.56%
(``top-ir-02``).

Reduced top, excerpt of the report::

    PASS  lvs          7 of 7 items passed
          0 wires, vias or pins of the database are missing from the GDS
    PASS  drc          3 of 3 items passed
          the deck ran on 558 of the die's 2788 windows
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
          0 of 57815 signal nets open
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    figures: ... setup_slack_ns=0.058946 hold_slack_ns=0.009789 power_mw=501.79
    SIGNOFF PASS srh_top_reduced: 29 passed

The steps that followed the base top's run failed for want of it: the base
hand-off (which reads the top's sign-off parasitics), the outline record and
the self-test of the model check, which reads the base hand-off. The reduced
hand-off was built, and ``make check-models`` failed on it: every input holds
at FF with no driver (worst +5.8 ps, ``reg_wdata[26]``), but the SS and TT
models read the output ports 12.5 to 17.4 ps away from sign-off, over the
12 ps that the specification allows (``signoff/pending``). The own checks
(scan shift through every chain, four-state netlist check, flat timing) passed
in both outlines. ``runs/release-01.reduced.sha256`` holds the reduced
hand-off's checksums.

The ``--release`` runs of the four configurations were not made: the base top
has no recorded run yet, and the partitions' release runs were stopped to keep
memory for the tops. A ``--release`` run of ``srh_pipe`` on the same
partition earlier in the day gave SIGNOFF PASS with the record check passing.
