Hand-off views of release 1.1 and the models' port error
========================================================

The release run of ``make signoff`` on commit ``2321f8e`` (``release-04``)
ran ``make handoff check-models`` in each outline on release 1.1's layouts
(ECO DEF sha256 ``c017c998`` base, ``53091513`` reduced), with the top's
timing taken from that run's ``--record`` sign-off of the same outline. The
model check passed in both outlines: every port group of the SS, TT and FF
models lies within the specification's 12 ps of sign-off (section Hand-off
views), within 9.4 ps in the base outline and 6.3 ps in the reduced one, the
worst in each being the stack outputs' setup at SS. The reset group is
printed but not bounded, since the models fold the clock tree into the
reset pins' recovery arcs.

The tables below are each outline's ``models/comparison.rst`` and
``models/drivers.rst``, written by ``scripts/check_models.py`` in that run
and copied here unchanged. They equal, digit for digit, the tables of the
first release 1.1 build (``release-03``), whose layouts were the same byte
for byte.

Constraints
-----------

Every constraint file read in a plain OpenROAD session on the hand-off
netlist and parasitics without a warning (``scripts/check_handoff_sdc.sh``),
with these worst slacks in ps:

=======  ======  ==============  ==============  ==============  ==============
outline  corner  func setup      func hold       shift setup     shift hold
=======  ======  ==============  ==============  ==============  ==============
base     SS      26.01           32.06           4071.43         45.61
base     TT      195.65          20.80           4384.29         29.70
base     FF      281.62          10.90           4544.07         17.79
reduced  SS      60.57           28.95           4164.13         52.94
reduced  TT      215.69          20.24           4424.95         33.21
reduced  FF      296.60          9.79            4568.54         18.10
=======  ======  ==============  ==============  ==============  ==============

Models against sign-off
-----------------------

Base outline (``models/comparison.rst``)::

    ======  ===================  ==============  ===========  ==========  =============  ==========  ==========
    corner  ports                setup sign-off  setup model  difference  hold sign-off  hold model  difference
    ======  ===================  ==============  ===========  ==========  =============  ==========  ==========
    SS      descriptor in        26.0            32.7         +6.7        101.5          93.3        -8.2
    SS      stack out            139.8           130.5        -9.4        95.8           102.6       +6.9
    SS      register in          4071.4          4063.5       -7.9        55.9           56.4        +0.5
    SS      register out         4451.9          4446.6       -5.3        279.7          283.6       +3.9
    SS      scan                 195.2           188.5        -6.7        126.7          126.7       -0.0
    SS      reset (not bounded)  473.7           992.1        +518.3      n/a            n/a         n/a
    TT      descriptor in        195.7           201.0        +5.4        59.3           51.7        -7.6
    TT      stack out            278.2           269.7        -8.5        62.2           68.5        +6.4
    TT      register in          4384.3          4377.6       -6.7        32.4           32.4        +0.1
    TT      register out         4611.2          4606.2       -5.0        201.4          205.3       +4.0
    TT      scan                 405.8           399.7        -6.1        89.8           89.5        -0.3
    TT      reset (not bounded)  637.0           1005.9       +368.9      n/a            n/a         n/a
    FF      descriptor in        281.6           283.8        +2.2        36.1           29.8        -6.3
    FF      stack out            352.7           345.7        -7.0        41.9           47.2        +5.3
    FF      register in          4544.1          4536.9       -7.2        26.3           25.6        -0.8
    FF      register out         4705.6          4701.0       -4.6        146.9          150.4       +3.6
    FF      scan                 495.9           488.9        -7.0        63.8           63.8        +0.1
    FF      reset (not bounded)  726.1           1010.8       +284.7      n/a            n/a         n/a
    ======  ===================  ==============  ===========  ==========  =============  ==========  ==========

Reduced outline::

    ======  ===================  ==============  ===========  ==========  =============  ==========  ==========
    corner  ports                setup sign-off  setup model  difference  hold sign-off  hold model  difference
    ======  ===================  ==============  ===========  ==========  =============  ==========  ==========
    SS      descriptor in        60.6            63.8         +3.2        72.8           67.7        -5.1
    SS      stack out            101.7           95.4         -6.3        215.3          219.3       +4.0
    SS      register in          4064.9          4058.7       -6.2        64.0           67.0        +2.9
    SS      register out         4420.6          4415.5       -5.0        244.8          248.8       +4.0
    SS      scan                 220.1           216.5        -3.6        59.4           57.7        -1.7
    SS      reset (not bounded)  645.9           1153.1       +507.1      n/a            n/a         n/a
    TT      descriptor in        215.7           218.1        +2.4        43.2           38.1        -5.1
    TT      stack out            259.4           253.3        -6.1        145.2          149.3       +4.1
    TT      register in          4358.9          4353.8       -5.0        42.6           42.3        -0.3
    TT      register out         4594.3          4589.1       -5.2        176.0          180.2       +4.2
    TT      scan                 410.1           404.9        -5.2        42.2           41.7        -0.5
    TT      reset (not bounded)  741.0           1110.7       +369.7      n/a            n/a         n/a
    FF      descriptor in        296.6           298.4        +1.8        26.6           21.9        -4.7
    FF      stack out            347.0           341.2        -5.8        104.1          107.9       +3.7
    FF      register in          4518.4          4514.8       -3.6        29.9           29.5        -0.4
    FF      register out         4690.9          4686.5       -4.3        132.5          135.8       +3.3
    FF      scan                 491.0           487.4        -3.5        33.2           32.6        -0.6
    FF      reset (not bounded)  793.5           1084.0       +290.5      n/a            n/a         n/a
    ======  ===================  ==============  ===========  ==========  =============  ==========  ==========

Hold with no driver passes in both: every input of the FF model holds with a
minimum input delay of 0 and no driving cell, the worst being
``reg_wdata[2]`` at +10.2 ps (base) and ``reg_wdata[5]`` at +11.0 ps
(reduced).

Where the rest of the difference lies
-------------------------------------

Each column is a difference of a group's worst slack: the hand-off netlist
against sign-off, then the model against the netlist with the constraints'
drivers, with an ideal clock edge, and with no driver on any port
(``handoff-02`` gives the method).

Base outline (``models/drivers.rst``)::

    ======  =============  =====  =====================  ==================  ================  ==========
    corner  ports          check  flat against sign-off  model against flat  ideal clock edge  no drivers
    ======  =============  =====  =====================  ==================  ================  ==========
    SS      descriptor in  setup  +0.0                   +6.7                -0.4              +0.1
    SS      descriptor in  hold   -0.0                   -8.2                -0.1              -0.2
    SS      stack out      setup  -0.0                   -9.4                -1.2              -1.2
    SS      stack out      hold   +0.0                   +6.9                -0.2              -0.2
    SS      register in    setup  -0.0                   -7.9                -12.0             -0.1
    SS      register in    hold   +0.0                   +0.5                +5.3              -0.1
    SS      register out   setup  +0.0                   -5.3                -0.5              -0.5
    SS      register out   hold   -0.0                   +3.9                -0.2              -0.2
    SS      scan           setup  +0.0                   -6.7                -13.8             -0.4
    SS      scan           hold   -0.0                   +0.0                +0.1              -0.1
    TT      descriptor in  setup  -0.0                   +5.4                -1.2              -0.0
    TT      descriptor in  hold   -0.0                   -7.6                -0.0              -0.1
    TT      stack out      setup  +0.0                   -8.5                -0.9              -0.9
    TT      stack out      hold   +0.0                   +6.4                -0.2              -0.2
    TT      register in    setup  -0.0                   -6.7                -10.7             -0.1
    TT      register in    hold   -0.0                   +0.1                +4.7              -0.1
    TT      register out   setup  +0.0                   -5.0                -0.4              -0.4
    TT      register out   hold   +0.0                   +3.9                -0.0              -0.0
    TT      scan           setup  -0.0                   -6.1                -12.7             -0.2
    TT      scan           hold   -0.0                   -0.3                -0.0              -0.2
    FF      descriptor in  setup  -0.0                   +2.2                -3.4              +0.0
    FF      descriptor in  hold   +0.0                   -6.3                +0.0              -0.1
    FF      stack out      setup  +0.0                   -7.0                -0.7              -0.7
    FF      stack out      hold   -0.0                   +5.3                -0.3              -0.3
    FF      register in    setup  -0.0                   -7.2                -10.8             +0.0
    FF      register in    hold   -0.0                   -0.8                +3.5              +0.0
    FF      register out   setup  +0.0                   -4.6                -0.3              -0.3
    FF      register out   hold   +0.0                   +3.6                -0.1              -0.1
    FF      scan           setup  +0.0                   -7.0                -9.4              -0.1
    FF      scan           hold   +0.0                   +0.1                +5.1              -0.1
    ======  =============  =====  =====================  ==================  ================  ==========

Reduced outline::

    ======  =============  =====  =====================  ==================  ================  ==========
    corner  ports          check  flat against sign-off  model against flat  ideal clock edge  no drivers
    ======  =============  =====  =====================  ==================  ================  ==========
    SS      descriptor in  setup  -0.0                   +3.2                -0.9              +0.0
    SS      descriptor in  hold   -0.0                   -5.1                +0.1              -0.1
    SS      stack out      setup  +0.0                   -6.3                -1.9              -1.9
    SS      stack out      hold   +0.0                   +4.0                -0.1              -0.1
    SS      register in    setup  +0.0                   -6.2                -10.2             -0.1
    SS      register in    hold   +0.0                   +2.9                +7.6              +0.0
    SS      register out   setup  -0.0                   -5.0                -0.3              -0.3
    SS      register out   hold   -0.0                   +4.0                +0.0              +0.0
    SS      scan           setup  -0.0                   -3.6                -7.8              -0.1
    SS      scan           hold   -0.0                   -1.7                -0.0              -0.0
    TT      descriptor in  setup  +0.0                   +2.4                -1.8              +0.1
    TT      descriptor in  hold   +0.0                   -5.1                -0.0              -0.1
    TT      stack out      setup  -0.0                   -6.1                -1.3              -1.3
    TT      stack out      hold   -0.0                   +4.1                -0.1              -0.1
    TT      register in    setup  -0.0                   -5.0                -9.1              -0.2
    TT      register in    hold   -0.0                   -0.3                +4.3              -0.0
    TT      register out   setup  +0.0                   -5.2                -0.6              -0.6
    TT      register out   hold   -0.0                   +4.2                +0.1              +0.1
    TT      scan           setup  +0.0                   -5.2                -9.4              -0.1
    TT      scan           hold   -0.0                   -0.5                +4.1              +0.0
    FF      descriptor in  setup  +0.0                   +1.8                -2.0              +0.0
    FF      descriptor in  hold   +0.0                   -4.7                +0.0              -0.1
    FF      stack out      setup  -0.0                   -5.8                -1.0              -1.0
    FF      stack out      hold   -0.0                   +3.7                -0.1              -0.1
    FF      register in    setup  -0.0                   -3.6                -7.0              +0.0
    FF      register in    hold   -0.0                   -0.4                +3.5              +0.0
    FF      register out   setup  +0.0                   -4.3                -0.5              -0.5
    FF      register out   hold   +0.0                   +3.3                -0.1              -0.1
    FF      scan           setup  +0.0                   -3.5                -7.4              -0.0
    FF      scan           hold   -0.0                   -0.6                +3.2              +0.1
    ======  =============  =====  =====================  ==================  ================  ==========

The netlist reads every group as sign-off does, to 0.1 ps, and with no
driver on any port the models lie within 1.2 ps (base) and 1.9 ps (reduced)
of it in every group at every corner. What remains with the constraints'
drivers is the entry lines' wire, which a model holds lumped at its pin
(``handoff-02``), now within the bound in every group.
