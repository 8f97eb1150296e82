Top clock gates sized by load, and hold at the block's inputs
=============================================================

Each spine lane has four clock gates from the netlist (west, retime, result
and east), all ``ICGx1``, and the tree builder keeps that size however much
wire and tree it hangs below them. Before this run the port registers met the
sign-off bound of 50 ps only after the ECO had upsized lane 3's east gate
(``top-eco-01``), and the tree stage read about 11 ps less than sign-off,
because it measured the port registers against their own mean.

Port skew
---------

The tree report (``flow/top/tree.tcl``) now measures as sign-off does, and
shares its procedures with the ECO: at every corner loaded, each register's
clock arrival midway between early and late, against the mean over all 6,095
``clk_core`` registers. On the old routed base top it reads 51.6 ps at SS
where the old report read 40.6 ps.

Behind ``clock_tree_synthesis`` the tree stage now sizes every lane gate, and
then each buffer down its single-fanout branch to the first one that fans out,
to the smallest size whose output slew at the slow corner stays within 30 ps.
The turn repeaters that global placement put on some gate outputs are
dont_touch and keep their size. In the base outline 47 cells were sized, 20 of
them gates. Lane 3's east gate went from
``ICGx1`` to ``ICGx5`` and its root buffer from ``BUFx5`` to ``BUFx16f``::

    east pin registers late  2160 pins, mean  817.5 ps, from  802.8 to  857.0 ps, spread  54.2 ps
    east pin registers late  2160 pins, mean  789.9 ps, from  783.8 to  805.4 ps, spread  21.6 ps

The reduced outline sized 54 cells, 21 of them gates, and at the tree stage
its port skew went from 51.1 ps (35 port registers over 50 ps) to 34.9 ps at
SS.

The routed database before the ECO (``final.odb``), on the flow's own
extraction, with all three corners loaded:

===============================  ===================  ===================
port skew, SS / TT / FF (ps)     base                 reduced
===============================  ===================  ===================
old flow, before the ECO         51.6 / n/a / 28.7    48.9 / n/a / 30.4
this flow, before the ECO        35.9 / 24.5 / 20.4   31.8 / 25.0 / 23.8
this flow, after the ECO         33.9 / n/a / 21.2    31.8 / n/a / 23.8
===============================  ===================  ===================

The ECO stays a scripted stage for what remains. In the base outline the one
register over its 35 ps aim was lane 3's east valid register, on an ungated
leaf, and the ECO upsized one buffer above it::

    flow: ECO changed clkbuf_7_3__f_clk_core from BUFx5_ASAP7_75t_R to BUFx6f_ASAP7_75t_R

In the reduced outline no register was over the aim, and the stage wrote the
routed database unchanged::

    flow: ECO changed nothing: every port register lies within 31.8 ps of the mean clock arrival

Hold at the inputs
------------------

The timing models are written from constraints without ``set_driving_cell``.
In the old reduced FF model ``reg_wdata[21]`` missed hold by about 5 ps
(``u_reg_port.req_wdata[21]``, clocked 62 ps after the mean), and the last
hand-off session of that outline reported ``scan_in[65]`` at -5.1 ps and
``desc_data[245]`` at -0.3 ps. The layout stages behind
the tree now read the constraints through ``flow/top/layout_constraints.tcl``, which
keeps the port driver for setup and slew only, so that hold at every data input
is timed and repaired with an ideal driver and a minimum input delay of 0. The
clock ports keep their driver at both edges, because an ideal clock port on
early timing alone widened every hold check inside by the driver's delay (the
worst hold before repair went from -146 to -235 ps at SS). The budgets and the
8 ps hold uncertainty are as before.

The hand-off sessions (``make top-views``) now report hold from every data
input, timed as the model is, with no driver and a minimum input delay of 0.
They read the constraints a second time on the extracted wires, because the
port budgets take the reference register's clock arrival as they are read,
and read before the wires they put the inputs' launch up to 15 ps off, either
way. The models themselves do not change with it. At FF::

    flow: inputs at fast: worst hold 22.1 ps at reg_addr[21], 0 of 904 timed inputs below 0
    flow: inputs at fast: worst hold 30.1 ps at reg_addr[20], 0 of 904 timed inputs below 0

=======================  ===========================  ===========================
worst input hold at FF   base                         reduced
=======================  ===========================  ===========================
every data input         +22.1 ps (``reg_addr[21]``)  +30.1 ps (``reg_addr[20]``)
``desc_*``               +33.1 ps                     +34.9 ps
``reg_*``                +22.1 ps                     +30.1 ps
``scan_in*``             +47.1 ps                     +55.8 ps
inputs below 0           0 of 904                     0 of 904
=======================  ===========================  ===========================

Sign-off
--------

``signoff run signoff/srh_top.toml --only clocks,slack -j 4`` on each ECO
layout (``-D outline=_reduced`` for the reduced one)::

    PASS  slack        42 of 42 items passed, 1183 s
    PASS  clocks       16 of 16 items passed, 1692 s
          port_skew/func/SS/clk_core: 0.045414 ns (at most 0.05),
          u_lane7.west_data_q[27]$_DFF_P_/CLK at 0.6932, mean 0.6478
    PASS  slack        42 of 42 items passed, 1076 s
    PASS  clocks       16 of 16 items passed, 1526 s
          port_skew/func/SS/clk_core: 0.039518 ns (at most 0.05),
          u_lane3.east_valid_q$_DFF_P_/CLK at 0.6346, mean 0.595

=====================================  ===================  ===================
figure (sign-off, ECO layout)          base                 reduced
=====================================  ===================  ===================
port skew, SS / TT / FF (ps)           45.4 / 36.5 / 31.1   39.5 / 31.8 / 29.7
before this run                        27.4 / 24.1 / 21.4   37.8 / 31.0 / 28.2
setup at SS / TT / FF (ps)             +53.4 / +209.1       +61.8 / +214.8
                                       / +291.0             / +284.6
hold at SS / TT / FF (ps)              +28.6 / +18.2        +34.7 / +22.0
                                       / +10.3              / +11.5
mean clock arrival at SS (ps)          648                  595
clock slew at TT (ps)                  44.8                 44.0
=====================================  ===================  ===================

Port skew passes in both outlines, but the base outline's margin is smaller
than after the old ECO. Sign-off reads the west pin registers later against
the mean than the flow's extraction does, by 6 to 19 ps a lane at SS (lane 7:
+32.1 ps in the flow, +44.3 ps in sign-off, as group means), while the east and
retime groups agree within 6 ps. These registers stand at the end of the
longest clock wires, in the west strip. The mean of all registers is also
9 ps earlier than before (648 against 657 ps at SS), with the east gates,
which clock the bulk of the registers, sized up, and that leaves the west
groups relatively later. The ECO measures with the flow's extraction, so it
did not act on lane 7.

The lever on lane 7 is a repeater, not a gate: global placement puts a
``BUFx4`` turn repeater on each lane wire that turns along a strip, and it
counts a clock gate as a register, so lane 7's west gated clock carries one
(``turn1741``, dont_touch). On the routed base top, sizing it to ``BUFx6f``
pulled lane 7's west registers from +32.2 to +9.2 ps in the flow's
extraction, where sizing the gate or its other buffers moved them by 1 to
3 ps. With the tree stage sizing the turn repeaters by load as well, the base
top came to 33.9 / 21.0 / 17.5 ps before its ECO, but its worst setup in the
flow fell from +34.5 to +9.0 ps (lane 7's west inputs, now clocked earlier),
and the reduced top's lane 1 west registers came out 45.6 ps early. That change
was taken back and was not signed off. The turn repeaters belong off the gated
clock nets, which is a change to global placement.

Rebuilding the base top from ``6_detail_place`` in a scratch folder gave the
same final DEF. Global route now leaves 69 tracks of overflow in the base
outline (15 before) and 43 in the reduced one (30 before), mostly in the spine,
and detailed routing ended with 0 violations in both. Only the clocks and slack
checks were run, on the ECO layouts. TT port skew is measured by the final
stage alone, since the ECO loads SS and FF. Timing rests on the SRAMs'
typical-only view and is an estimate.
