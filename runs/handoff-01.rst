Hand-off views with resolved constraints
========================================

``make handoff check-models TOP_OUTLINE=base`` and ``reduced`` built both
outlines' hand-off folders from the signed-off ECO layouts and their sign-off
runs (``top-signoff-02`` and ``top-reduced-01``, read through
``TOP_SIGNOFF_DIR``), then timed the top's models against sign-off. The ECO
layouts were those that sign-off read (``final.def`` with sha256 ``0fe597c3``
base and ``29484a0a`` reduced). Each
outline took about 8 minutes at 4 threads, most of it in the three sessions
that resolve the constraints (about 65 s each).

These are the layouts before the closure changes of release 1.0 (grid, lane
gates, input hold), on which both outlines passed the model check. On the
release layouts the reduced outline's output ports miss the 12 ps tolerance
at SS and TT (``release-01``).

Constraints
-----------

The committed constraints count their port budgets from the mean clock
arrival through the sign-off command's helper, so the hand-off used to carry
files that no timer could read without it. ``flow/top/constraints.tcl`` now
reads the mission-mode constraints in sign-off's timer on the layout and
sign-off's parasitics, one session a corner, and writes both modes' files with
each budget resolved against the reference register. The arrivals it found are
sign-off's own, in both outlines and at every corner::

    flow: clk_core mean 657.3 ps, reference u_lane4.east_labels_q[119]$_DFF_P_/CLK early 608.6 late 706.0
    flow: clk_reg mean 362.8 ps, reference u_reg_port.req_addr[21]$_DFF_P_/CLK early 341.4 late 395.1

Three traps were met on the way. The router's timer takes the early arrival of
a reference register for an output's setup budget and credits clock
reconvergence pessimism, where sign-off's timer takes the late arrival with no
credit, so the first files resolved there read ``stack_valid[7]`` at +79.5 ps
against sign-off's +143.9 ps. They are now resolved in sign-off's timer. In
shift mode that timer passes no clock through a gate whose test enable is held
at 1, so the gated registers drop out of the mean (643.2 ps against 657.3 ps at
SS); both modes now count from the mission-mode arrivals, as sign-off does.
Last, the flow's own extraction read port paths up to 22 ps away from
sign-off's parasitics (``desc_data[65]`` at +11.5 ps against +33.6 ps), so the
top's models, constraints and hand-off parasitics are now made from sign-off's.

On the base layout at SS, with the same parasitics, the resolved constraints
and the committed ones with the helper gave the same slack to 0.005 ps on
every port sampled:

======================  =====  ===========  ========
port                    path   with helper  resolved
======================  =====  ===========  ========
``desc_data[732]``      setup  -6.472       -6.475
``desc_data[65]``       hold   193.137      193.137
``stack_valid[7]``      setup  143.270      143.274
``stack_labels[1061]``  hold   204.157      204.157
``reg_wdata[18]``       hold   70.973       70.974
``scan_out[5]``         setup  566.796      566.800
======================  =====  ===========  ========

That comparison ran on the flow's extraction, before the switch to sign-off's
parasitics. Each hand-off folder's constraint files were then read in a plain
OpenROAD session on the hand-off netlist and parasitics
(``scripts/check_handoff_sdc.sh``), with no warning and with sign-off's worst
slacks in mission mode:

=======  ======  =======================  ======================
outline  corner  setup, plain / sign-off  hold, plain / sign-off
=======  ======  =======================  ======================
base     SS      4.93 / 4.93              27.17 / 27.17
base     TT      185.04 / 185.05          19.06 / 19.06
base     FF      277.66 / 277.67          11.58 / 11.58
reduced  SS      56.46 / 56.45            38.59 / 38.59
reduced  TT      220.81 / 220.80          23.01 / 23.01
reduced  FF      298.96 / 298.95          11.06 / 11.06
=======  ======  =======================  ======================

In shift mode the setup figures match too (4,035.27 ps at SS), but hold reads
34.4 ps against sign-off's 27.2 ps, because the plain timer leaves the gated
registers unclocked with ``scan_en`` at 1. No file names ``/opt/signoff``, the
helper or a reference pin. The self-test (``make
handoff-check-sdc-selftest``) fails a file that sources the helper and one
that names a missing port.

Models
------

``make check-models`` times each corner's model in a wrapper with that
corner's mission-mode constraints and compares each port group's worst slack
with sign-off's slack of every endpoint at the same corner. The tables below
are ``models/comparison.rst`` of each outline, written by
``scripts/check_models.py``.

Base outline::

    corner  ports                setup sign-off  setup model  difference  hold sign-off  hold model  difference
    SS      descriptor in        4.9             10.5         +5.6        92.2           85.0        -7.2
    SS      stack out            143.9           136.5        -7.4        122.2          127.5       +5.3
    SS      register in          4035.3          4028.2       -7.0        66.7           64.0        -2.7
    SS      register out         4429.2          4420.8       -8.4        244.1          251.2       +7.2
    SS      scan                 202.8           196.8        -6.0        122.2          121.3       -0.8
    SS      reset (not bounded)  510.2           1077.5       +567.3      n/a            n/a         n/a
    TT      descriptor in        185.0           190.3        +5.3        60.4           53.9        -6.5
    TT      stack out            271.9           264.7        -7.2        85.2           90.2        +5.0
    TT      register in          4338.2          4334.7       -3.5        44.3           40.4        -3.9
    TT      register out         4612.1          4603.0       -9.1        163.7          171.5       +7.7
    TT      scan                 413.1           406.0        -7.0        97.2           95.9        -1.3
    FF      descriptor in        277.7           282.3        +4.6        37.1           31.7        -5.5
    FF      stack out            338.0           331.6        -6.4        61.0           65.5        +4.6
    FF      register in          4509.5          4507.9       -1.6        32.9           29.0        -3.9
    FF      register out         4712.3          4704.5       -7.8        119.3          125.8       +6.6
    FF      scan                 504.6           498.4        -6.2        78.1           75.4        -2.7

Reduced outline::

    corner  ports                setup sign-off  setup model  difference  hold sign-off  hold model  difference
    SS      descriptor in        56.5            61.7         +5.2        74.8           68.5        -6.3
    SS      stack out            264.1           257.7        -6.4        95.7           101.1       +5.4
    SS      register in          4082.5          4080.1       -2.4        41.7           39.0        -2.7
    SS      register out         4403.7          4394.8       -8.9        238.7          245.8       +7.1
    SS      scan                 177.5           176.1        -1.4        62.6           63.4        +0.8
    SS      reset (not bounded)  445.0           983.0        +538.0      n/a            n/a         n/a
    TT      descriptor in        220.8           226.8        +5.9        47.9           40.7        -7.1
    TT      stack out            352.8           345.5        -7.3        72.0           77.9        +5.9
    TT      register in          4380.0          4379.2       -0.8        26.6           24.3        -2.3
    TT      register out         4580.7          4572.9       -7.8        161.2          167.9       +6.7
    TT      scan                 404.4           396.8        -7.6        55.8           55.6        -0.1
    FF      descriptor in        299.0           304.4        +5.4        29.9           23.6        -6.3
    FF      stack out            402.4           395.5        -6.9        54.4           59.7        +5.3
    FF      register in          4544.4          4543.0       -1.3        18.8           16.3        -2.5
    FF      register out         4677.8          4671.4       -6.4        116.5          122.1       +5.6
    FF      scan                 485.4           478.8        -6.6        46.7           46.0        -0.7

The TT and FF reset rows (+401 and +312 ps base, +386 and +299 ps reduced) are
left out above. Every bounded group lies within the 12 ps of the
specification, section Hand-off views, in both outlines: the worst setup
difference is -9.1 ps (base, TT, register out) and the worst hold difference
+7.7 ps (base, TT, register out). The pattern, inputs optimistic for setup and
outputs pessimistic, is that of the clock port's driver, which takes 42.9 ps
in the model session against 53.9 ps in sign-off at SS. The reset rows are the
models' recovery arcs, which fold in the clock tree that the reset pins' bound
ignores.

==========================================  ================  ================
figure (ps)                                 models on the     models on
                                            flow extraction   sign-off's
==========================================  ================  ================
base, worst group difference, setup / hold  -12.5 / +8.4      -9.1 / +7.7
reduced, worst group difference, setup /    -15.6 / -10.4     -8.9 / -7.1
hold
reduced FF, ``reg_wdata[21]`` hold with no  -4.7              -1.1
driver
==========================================  ================  ================

Hold with no driver
-------------------

At FF with the ``-min`` budgets of the constraints and no driving cell on the
data inputs (the clock ports keep theirs, because the arrivals were measured
with it), every input of the base model holds, the worst being
``reg_wdata[18]`` at +13.5 ps. The reduced model fails::

    check-models: FF ideal driver hold reg_wdata[21] -1.1 ps
    check-models: FF ideal driver hold reg_wdata[11] 0.1 ps
    check-models: FF ideal driver hold reg_wdata[14] 1.3 ps
    check-models: FAIL FF ideal driver hold reg_wdata[21]: -1.1 ps

The register half's input flop ``u_reg_port.req_wdata[21]`` is clocked late
against the reference register, and sign-off's driver alone gives the path
29 ps (+28.3 ps in sign-off, +27.9 ps in the model with the driver). The layout flow is being changed to give the register port's
inputs that margin inside the block, and the miss stands in
``signoff/pending``. The self-test (``make check-models-selftest``) fails a
small model in ``tests/cases/model_hold`` whose ``reg_wdata[21]`` misses by
5.4 ps in the same way.

Not checked
-----------

The models are mission-mode views and are compared in mission mode only. The
partition's parasitics in the hand-off are still the flow's own extraction.
The pin check ran ``scripts/check_pins.tcl`` directly on both ECO layouts,
because ``make top-check-outlines`` would start the layout stages in this
build. The top's IR drop from sign-off is not measured (``signoff/pending``).
The base ECO layout was rebuilt after these runs (``final.def`` sha256
``07c67527``), and ``make check-models TOP_OUTLINE=base`` then stopped, as it
must, because the sign-off run at hand was not made on that layout. The base
hand-off can be built again once sign-off has run on the new layout.
