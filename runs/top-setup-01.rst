Top setup margin at SS
======================

The base top kept +4.9 ps of setup at SS in sign-off (``top-signoff-02``), the
thinnest margin on the block, and the reduced top +56.5 ps
(``top-reduced-01``). This record sorts the worst paths of each outline at SS
by class, from the sign-off reports of those runs and from the flow's own
timing of the same layouts, and gives the figures of the layouts that this
flow now builds (``top-tree-01``).

Classes
-------

Every setup endpoint at SS falls in one of five classes: a pin register (an
input port to a west or scan register, or a register to an output port), a
partition port (to or from a partition's pins), a lane hop (between two spine
registers), a crossing between ``clk_reg`` and ``clk_core``, or a reset path.
The table gives how many of the worst 20 endpoints each class holds, and its
worst slack, in sign-off.

==============  ===============  ===============  ===============  ===============
class           base, before     base, after      reduced, before  reduced, after
==============  ===============  ===============  ===============  ===============
pin register    20, +4.9 ps      20, +53.4 ps     20, +56.5 ps     20, +61.8 ps
partition port  0, +109.5 ps     0, +93.1 ps      0, +137.4 ps     0, +133.6 ps
lane hop        0, +149.3 ps     0, +133.8 ps     0, +155.8 ps     0, +157.1 ps
crossing        0, +466.3 ps     0, +481.2 ps     0, +282.3 ps     0, +317.1 ps
reset           0, +143.9 ps     0, +128.3 ps     0, +264.1 ps     0, +229.3 ps
==============  ===============  ===============  ===============  ===============

In both outlines, before and after, the worst 20 are descriptor inputs into
their west pin registers, nearly all of lane 7 in the base outline and of
lanes 7 and 0 in the reduced one. The flow's own timing of the old layouts
(one corner, extracted) agreed with sign-off to 0.1 ps on the base top and to
3 ps on the reduced one::

    desc_data[732] (input)  u_lane7.west_data_q[60]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)    4.99
    desc_data[760] (input)  u_lane7.west_data_q[88]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)   59.13

Cause
-----

A descriptor input has 450 ps outside the block, counted from the reference
register nearest the mean clock arrival, and no common clock path with its
register, so the 5% derates act on the whole tree of about 660 ps at SS. Its
setup window is therefore about 410 ps at SS, while its hold at FF asks for
some 85 ps of delay between pin and register at the clock tree stage. The
delay cells that hold repair puts there (``HB3xp67``, ``HB2xp67``) are about
three times slower at SS than at FF, so that padding fills most of the window.
On the old base top, ``desc_data[732]`` ran through its port buffer, three
``HB3xp67`` and three buffers, 405 ps at SS, into a lane 7 west register
clocked 81 ps before the reference's late arrival::

    0.4500    1.1560 v input external delay
    0.0790    1.2726 v hold23898/Y (HB3xp67_ASAP7_75t_R)
    0.0833    1.3560 v hold23899/Y (HB3xp67_ASAP7_75t_R)
    0.0853    1.4413 v hold23900/Y (HB3xp67_ASAP7_75t_R)
    1.5607   data arrival time
    0.0049   slack (MET)

The padding is sized behind the tree on placement estimates, which read the
tree about 15% longer than routed (817 ps against 710 ps late at SS on the
base top), and later stages add to it but never take it away. After routing
the same input kept +69 ps of hold at FF in sign-off, so the padding was
over-sized, and the two buffers that were added behind the tree stage (72 ps at
SS) set the base outline's figure.

Changes
-------

No change aimed at this class alone is in the flow. The layouts of
``top-tree-01``, with the lane gates sized by load and hold repaired with ideal
drivers at the inputs, took the base outline's worst pin-register path from
+4.9 to +53.4 ps in sign-off: its worst lane 7 inputs now carry only the delay
cells of the tree stage (about 390 ps at SS against 405 ps), and their
registers are clocked 7 ps later. The reduced outline went from +56.5 to
+61.8 ps. Both figures move by some ps from one layout to the next, so the
margin of this class is not yet held by the flow.

A trim of the descriptor inputs' padding was tried at global route on the base
outline: each input under 100 ps of setup took its delay cells one size down
(``HB3xp67`` to ``HB2xp67`` to ``BUFx2``) as far as hold at both corners kept
its 10 ps margin. In the first repair round it sized down 3,342 cells and in
the second 2,919, but the later hold repairs padded the same paths again, and
the worst pin-register path reached +46.6 and +43.5 ps in the flow's timing
against +39.9 ps without the trim. The trim was left out of the flow. The
padding that the class needs is best set on extracted wires, after routing,
which the flow does not yet do for delay cells that are already placed.

==========================  ============  ============  ============  ============
figure at SS                base before   base after    reduced       reduced
                                                        before        after
==========================  ============  ============  ============  ============
worst setup, sign-off       +4.9 ps       +53.4 ps      +56.5 ps      +61.8 ps
worst setup, flow's timing  +5.0 ps       +39.9 ps      +56.8 ps      +37.2 ps
==========================  ============  ============  ============  ============

On the new layouts the flow's timing reads the descriptor inputs 13 ps (base)
and 25 ps (reduced) below sign-off. The port budgets take the reference
register's clock arrival as the constraints are read, and every layout stage
reads them before there are wires: read once more on the extracted wires, the
reduced top's worst reads +52.0 ps with the same reference register, and the
rest of the gap is the west clock branches, which sign-off reads later
(``top-tree-01``). Hold from the inputs is read off by as much either way, so
the layout stages should read the constraints again behind their parasitics,
as the hand-off sessions now do. That was not done in this run.

No target was eased: the 450 ps descriptor budget, the 30 ps setup uncertainty
and the SRAMs' 10% derate are as before. Only the clocks and slack checks were
run. Timing rests on the SRAMs' typical-only view and is an estimate.
