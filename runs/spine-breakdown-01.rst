Spine breakdown of the release 1.1 tops
=======================================

The spine of ``srh_top`` synthesizes to 12,817 standard cells, and its routed
layout holds 44,186 of them in the base outline and 54,666 in the reduced one.
This run breaks those cells down by kind and by the stage that added them,
sorts the repeaters by spine lane and net class, follows the hold cells to
their endpoints and traces the ``clk_core`` tree, to find why the reduced
outline carries 10,122 more buffers and delay cells and a clock skew at SS of
94.2 ps against the base outline's 65.7 ps (sign-off's figures in
``outline-change-01``).

Every figure below comes from the release 1.1 layouts rebuilt from commit
``a8d00f6`` on this machine, whose entry-line ECO DEFs have sha256
``c017c998`` (base) and ``53091513`` (reduced), the files that sign-off
judged. Slacks and clock arrivals are the router's, on its own extraction,
and the partitions' timing views rest on the SRAMs' typical-only view, so
every timing figure here is an estimate.

Runs
----

``scripts/spine_breakdown.tcl`` runs in the router, one session a step, and
writes its tables into the folder that ``BUILD_DIR`` names, which must lie
outside the layout folder. Each stage database is read in a session of its
own, because the router holds one database a session. For the base outline,
with ``$PNR`` the router command of ``tools/tools.mk`` at 4 threads::

    BREAKDOWN="BREAKDOWN_BUILD=build/srh_top BREAKDOWN_OUTLINE=base BUILD_DIR=/var/cache/portlaw/breakdown/base
        DESIGN=srh_top PIPE_LEF=build/srh_top/views/base/srh_pipe.lef
        PIPE_LIB=build/srh_top/views/base/srh_pipe_SS.lib SDC_FUNC=constraints/srh_top.func.sdc
        PNR_SETTINGS=tools/pnr_top.tcl"
    for stage in 2_floorplan 4_scan 5_global_place 5_stitch 6_detail_place 7_cts 8_global_route 9_route \
                 final eco/final entry/final; do
        env $BREAKDOWN BREAKDOWN_STEP=names BREAKDOWN_STAGE=$stage $PNR scripts/spine_breakdown.tcl
    done
    for stage in 7_cts 8_global_route; do
        env $BREAKDOWN BREAKDOWN_STEP=reference BREAKDOWN_STAGE=$stage $PNR scripts/spine_breakdown.tcl
    done
    env $BREAKDOWN BREAKDOWN_STEP=fast $PNR scripts/spine_breakdown.tcl
    env $BREAKDOWN BREAKDOWN_STEP=slow $PNR scripts/spine_breakdown.tcl

The reduced outline ran beside it with ``build/srh_top_reduced``, ``reduced``,
its own views and its own folder. Then, for both::

    python3 scripts/spine_breakdown.py --base /var/cache/portlaw/breakdown/base --base-build build/srh_top \
        --base-power build/signoff/power11_base --reduced /var/cache/portlaw/breakdown/reduced \
        --reduced-build build/srh_top_reduced --reduced-power build/signoff/power11_reduced \
        --record runs/outline-change-01.rst --output /var/cache/portlaw/breakdown/tables.rst

The ``fast`` and ``slow`` steps read ``entry/final.odb`` at one corner, read
the constraints through ``flow/top/layout_constraints.tcl``, extract the wires
as the final stage does and read the constraints a second time on the
extracted wires, as the hand-off sessions do. The ``reference`` step reads a
stage database at both corners and the constraints before any wire estimate,
as the global route and detailed route stages do, and records the register
that the port budgets then refer to. No session took more than 10 s. The
Python script checks every total against the outline record and fails on any
difference. Both outlines passed:

.. code-block:: text

    breakdown: 44186 cells, 19130 buffers and delay cells, 17632 inverters, 5101.47 um2, all attributed
    breakdown: 54666 cells, 29252 buffers and delay cells, 17990 inverters, 5946.63 um2, all attributed
    spine_breakdown: reduced: area 5,946.63 as in the outline record

Cells by stage
--------------

Each cell is given to the first stage database that lists its name, and
``2_floorplan`` holds the synthesized netlist as read (the top has no
synthesis database of its own). No name leaves a stage and comes back in a
later one. Kinds follow the final master, as the outline record counts them:
buffer (``BUF``), delay cell (``HB``), inverter (``INV``, ``CKINV``),
register, clock gate (``ICG``) and other logic. Area is the LEF size of the
final master. Within a stage, the first rule of this list that fits decides:

=======================  ====================================================================
rule                     cells
=======================  ====================================================================
clock network            on a net traced from ``clk_core`` or ``clk_reg`` through buffers,
                         inverters and the gates' clock pins to registers and partitions
hold repair              named ``hold*``, whatever the master
input port buffer        named ``input*``: the buffers put on the inputs ahead of the clock
                         tree stage's hold repair, which sized 223 of them (base) and 177
                         (reduced) to ``HB2xp67``
slew and load repair     named ``load_slew*``
placement repair         named ``rebuffer*``, from timing-driven global placement
turn repeater            named ``turn*``
scan output buffer       named ``scan_out_buffer_*``
output port buffer       named ``buf`` and a number, put on outputs driven by registers
                         and gates
tie cell                 a ``TIE`` master
netlist                  any other name of the synthesized netlist
=======================  ====================================================================

=======================================  ====================  =========================  ======  ========  =======  ===========  =======
stage                                    rule                  kinds                      base    base um2  reduced  reduced um2  change
=======================================  ====================  =========================  ======  ========  =======  ===========  =======
synthesis (``2_floorplan``)              netlist               inverter, logic, register  12,775  2,665.9   12,775   2,662.8      +0
synthesis (``2_floorplan``)              tie cell              logic                      1       0.0       1        0.0          +0
synthesis (``2_floorplan``)              clock network         clock gate                 34      9.5       34       9.5          +0
global placement (``5_global_place``)    turn repeater         buffer                     2,101   214.4     2,109    215.2        +8
global placement (``5_global_place``)    placement repair      buffer, delay, inverter    14,523  990.5     14,716   977.7        +193
scan stitch (``5_stitch``)               scan output buffer    buffer                     6       0.5       6        0.5          +0
detailed placement (``6_detail_place``)  tie cell              logic                      3       0.1       3        0.1          +0
detailed placement (``6_detail_place``)  slew and load repair  buffer                     2,862   220.0     2,969    229.1        +107
detailed placement (``6_detail_place``)  hold repair           buffer, delay              6       0.4       9        0.7          +3
clock tree (``7_cts``)                   clock network         buffer, inverter           405     67.9      399      58.7         -6
clock tree (``7_cts``)                   slew and load repair  buffer                     14      1.0       25       1.8          +11
clock tree (``7_cts``)                   hold repair           buffer, delay              4,520   375.1     2,898    243.8        -1,622
clock tree (``7_cts``)                   input port buffer     buffer, delay              806     59.3      809      59.2         +3
clock tree (``7_cts``)                   output port buffer    buffer                     39      2.8       39       2.8          +0
global route (``8_global_route``)        slew and load repair  buffer                     1,963   146.6     2,296    181.4        +333
global route (``8_global_route``)        hold repair           buffer                     3,980   336.3     15,246   1,278.6      +11,266
detailed route (``9_route``)             slew and load repair  buffer                     100     7.3       192      14.0         +92
detailed route (``9_route``)             hold repair           buffer                     48      3.6       140      10.7         +92
total                                                                                     44,186  5,101.5   54,666   5,946.6      +10,480
=======================================  ====================  =========================  ======  ========  =======  ===========  =======

==========  ======  ========  =======  ===========  =======
kind        base    base um2  reduced  reduced um2  change
==========  ======  ========  =======  ===========  =======
buffer      15,598  1,352.3   26,633   2,269.1      +11,035
delay       3,532   293.3     2,619    221.2        -913
inverter    17,632  1,019.7   17,990   1,021.9      +358
register    6,196   2,283.3   6,196    2,280.6      +0
clock gate  34      9.5       34       9.5          +0
logic       1,194   143.4     1,194    144.3        +0
==========  ======  ========  =======  ===========  =======

Kinds by stage, base / reduced:

==================  ==============  =============  ===============  =============  ==========  =============
stage               buffer          delay          inverter         register       clock gate  logic
==================  ==============  =============  ===============  =============  ==========  =============
synthesis           0 / 0           0 / 0          5,389 / 5,389    6,196 / 6,196  34 / 34     1,191 / 1,191
global placement    4,383 / 4,228   1 / 0          12,240 / 12,597  0 / 0          0 / 0       0 / 0
scan stitch         6 / 6           0 / 0          0 / 0            0 / 0          0 / 0       0 / 0
detailed placement  2,867 / 2,978   1 / 0          0 / 0            0 / 0          0 / 0       3 / 3
clock tree          2,251 / 1,547   3,530 / 2,619  3 / 4            0 / 0          0 / 0       0 / 0
global route        5,943 / 17,542  0 / 0          0 / 0            0 / 0          0 / 0       0 / 0
detailed route      148 / 332       0 / 0          0 / 0            0 / 0          0 / 0       0 / 0
==================  ==============  =============  ===============  =============  ==========  =============

Repeaters
---------

A repeater is a buffer, inverter or delay cell off the clock nets, the
synthesized inverters included. Its net is followed through other repeaters,
and through at most one logic cell, to the registers, partition pins and
ports at both ends. Its lane is that of the ends (``u_laneN`` registers and
gates, ``u_pipeN`` pins, the pipe's west and east pins), ``several`` where the
ends lie in more than one lane and ``none`` where in none. It is a scan
repeater when every load is a scan input or enable, and otherwise takes the
first class in the order reset, register port, broadcast, descriptor and
result that one of its ends belongs to. Descriptor ends are the ``desc_*``
pins, the west and retime registers and the partitions' ``in_*`` pins; result
ends are the partitions' ``out_*`` pins, the result and east registers and the
``stack_*`` pins. Ends reached without crossing logic decide where there are
any. Base / reduced:

=======  ==============  ===============  =========  =============  =============  ========  =====  ===============
lane     descriptor      result           broadcast  register port  scan           reset     other  all
=======  ==============  ===============  =========  =============  =============  ========  =====  ===============
lane 0   712 / 671       4,056 / 5,266    0 / 0      0 / 0          116 / 102      1 / 1     0 / 0  4,885 / 6,040
lane 1   936 / 970       3,432 / 4,603    0 / 0      0 / 0          79 / 71        1 / 1     0 / 0  4,448 / 5,645
lane 2   1,629 / 1,606   2,087 / 3,526    0 / 0      0 / 0          94 / 89        1 / 1     0 / 0  3,811 / 5,222
lane 3   1,652 / 1,633   2,592 / 3,133    0 / 0      0 / 0          139 / 146      1 / 1     0 / 0  4,384 / 4,913
lane 4   676 / 726       3,167 / 5,024    0 / 0      0 / 0          181 / 210      3 / 1     0 / 0  4,027 / 5,961
lane 5   1,048 / 918     3,031 / 4,912    0 / 0      0 / 0          116 / 112      1 / 1     0 / 0  4,196 / 5,943
lane 6   1,714 / 1,566   1,959 / 3,320    0 / 0      0 / 0          105 / 95       1 / 1     0 / 0  3,779 / 4,982
lane 7   1,770 / 1,733   2,363 / 3,521    0 / 0      0 / 0          118 / 95       1 / 1     0 / 0  4,252 / 5,350
several  64 / 121        81 / 124         94 / 100   0 / 0          1,094 / 1,054  0 / 0     0 / 0  1,333 / 1,399
none     0 / 0           0 / 0            392 / 397  689 / 812      68 / 89        92 / 89   1 / 1  1,242 / 1,388
all      10,201 / 9,944  22,768 / 33,429  486 / 497  689 / 812      2,110 / 2,063  102 / 97  1 / 1  36,357 / 46,843
=======  ==============  ===============  =========  =============  =============  ========  =====  ===============

By stage, base / reduced:

==================  =============  ===============  =========  =============  =========  =======  =====
stage               descriptor     result           broadcast  register port  scan       reset    other
==================  =============  ===============  =========  =============  =========  =======  =====
synthesis           817 / 817      4,328 / 4,328    88 / 88    111 / 111      0 / 0      44 / 44  1 / 1
global placement    4,215 / 4,280  10,924 / 10,992  339 / 334  421 / 518      682 / 654  43 / 47  0 / 0
scan stitch         0 / 0          0 / 0            0 / 0      0 / 0          6 / 6      0 / 0    0 / 0
detailed placement  768 / 659      1,512 / 1,629    54 / 57    34 / 34        490 / 594  10 / 5   0 / 0
clock tree          3,556 / 3,417  1,458 / 97       0 / 3      61 / 72        302 / 182  2 / 0    0 / 0
global route        825 / 725      4,473 / 16,210   5 / 15     60 / 56        578 / 536  2 / 0    0 / 0
detailed route      20 / 46        73 / 173         0 / 0      2 / 21         52 / 91    1 / 1    0 / 0
==================  =============  ===============  =========  =============  =========  =======  =====

Hold cells
----------

The hold cells are every delay cell off the clock nets and every buffer that
hold repair named. Each is followed through repeaters and up to two logic
cells to the timing endpoints behind it. Hold slack is read at FF in the
``fast`` session and setup slack at SS in the ``slow`` one, both after the
second reading of the constraints. A cell can go alone when the worst endpoint
behind it keeps 10 ps of hold (the flow's repair margin) without the cell's
own delay at FF. Taken out together, the cells are tried shortest first, and
a cell goes when every endpoint behind it still has that much in hand. That
count ignores the change of load on the driver, so it is an estimate of the
padding that routed timing shows unneeded. Base / reduced, by stage and by the
kind of each cell's worst endpoint:

==================  ============  =============  ===========  ==============
stage               output port   register D     register SI  all
==================  ============  =============  ===========  ==============
global placement    0 / 0         1 / 0          0 / 0        1 / 0
detailed placement  0 / 0         6 / 9          0 / 0        6 / 9
clock tree          857 / 0       3,593 / 2,897  293 / 178    4,743 / 3,075
global route        771 / 13,251  2,896 / 1,763  313 / 232    3,980 / 15,246
detailed route      3 / 1         9 / 95         36 / 44      48 / 140
==================  ============  =============  ===========  ==============

===============  ==============  ==========  ===============================  ======================  =================  =============  ==================================  =========================
endpoint         base endpoints  base cells  base hold at FF, worst / median  base worst setup at SS  reduced endpoints  reduced cells  reduced hold at FF, worst / median  reduced worst setup at SS
===============  ==============  ==========  ===============================  ======================  =================  =============  ==================================  =========================
output port      1,131           1,632       16.8 / 35.0                      270.1                   2,168              13,252         59.4 / 87.4                         51.4
partition input  0               0           n/a                              n/a                     1                  1              243.6 / 243.6                       243.4
register D       1,548           6,515       22.0 / 66.3                      22.8                    1,635              4,789          16.5 / 55.8                         59.0
register SI      397             651         19.7 / 48.0                      466.5                   277                459            21.4 / 45.5                         565.0
===============  ==============  ==========  ===============================  ======================  =================  =============  ==================================  =========================

=====================  ==============  ==========  ======================  ===============  =================  =============  =========================  ==================
hold slack at FF (ps)  base endpoints  base cells  base worst setup at SS  base mean setup  reduced endpoints  reduced cells  reduced worst setup at SS  reduced mean setup
=====================  ==============  ==========  ======================  ===============  =================  =============  =========================  ==================
below 10               0               0           n/a                     n/a              0                  0              n/a                        n/a
10 to 20               83              83          345.4                   357.0            2                  2              4,515.7                    4,581.7
20 to 40               1,014           1,445       296.6                   403.5            182                287            112.6                      1,082.8
40 to 80               1,273           4,052       22.8                    297.2            1,788              6,447          59.0                       294.9
80 and over            706             3,210       235.2                   527.4            2,109              11,752         51.4                       259.3
=====================  ==============  ==========  ======================  ===============  =================  =============  =========================  ==================

======================  ==============  =================
setup slack at SS (ps)  base endpoints  reduced endpoints
======================  ==============  =================
below 0                 0               0
0 to 20                 0               0
20 to 50                102             0
50 to 100               590             245
100 and over            2,384           3,836
======================  ==============  =================

===========================================================  ===============
hold padding                                                 base / reduced
===========================================================  ===============
hold cells (delay cells and hold repair's buffers)           8,778 / 18,470
endpoints behind them                                        3,076 / 4,081
cells whose endpoints keep 10 ps without them, each alone    8,368 / 18,132
cells that can go together, keeping 10 ps at every endpoint  5,186 / 13,929
of them from global route                                    3,751 / 12,834
area of those cells (um2)                                    427.1 / 1,135.5
area of all hold cells (um2)                                 731.8 / 1,546.6
worst setup slack at SS of the endpoints (ps)                22.8 / 51.4
===========================================================  ===============

The outputs' hold slack depends on the register that the port budgets refer
to, which the constraints pick as they are read, nearest the mean clock
arrival. The offsets below are measured on the routed wires:

======================  ======================================  =======  =======  =====================================  =======  =======
constraints read        base register                           FF (ps)  SS (ps)  reduced register                       FF (ps)  SS (ps)
======================  ======================================  =======  =======  =====================================  =======  =======
first reading           ``u_lane4.east_labels_q[10]$_DFF_P_``   +4.3     +12.0    ``u_lane3.east_labels_q[11]$_DFF_P_``  +5.8     -10.9
on extracted wires      ``u_lane6.result_stack_q[10]$_DFF_P_``  +0.0     -0.0     ``u_lane3.west_data_q[84]$_DFF_P_``    -0.0     +0.0
read on 7_cts           ``u_lane4.east_labels_q[0]$_DFF_P_``    +4.9     +6.1     ``u_lane4.retime_data_q[40]$_DFF_P_``  +22.2    +21.9
read on 8_global_route  ``u_lane4.east_labels_q[0]$_DFF_P_``    +4.9     +6.1     ``u_lane4.retime_data_q[40]$_DFF_P_``  +22.2    +21.9
======================  ======================================  =======  =======  =====================================  =======  =======

Clock tree
----------

Levels of the ``clk_core`` tree, counted in cells from the port:

=====  ==========  ==============  =============  ===============
level  base cells  base masters    reduced cells  reduced masters
=====  ==========  ==============  =============  ===============
1      1           1 BUF           1              1 BUF
2      1           1 CKINVDC       1              1 BUF
3      2           2 CKINVDC       2              2 INV
4      2           2 BUF           2              2 CKINVDC
5      8           8 BUF           6              6 BUF
6      16          16 BUF          13             12 BUF, 1 ICG
7      18          17 BUF, 1 ICG   15             15 BUF
8      27          11 BUF, 16 ICG  44             15 BUF, 29 ICG
9      47          31 BUF, 16 ICG  45             42 BUF, 3 ICG
10     141         141 BUF         236            236 BUF
11     148         148 BUF         46             46 BUF
12     4           4 BUF           0
=====  ==========  ==============  =============  ===============

Insertion delay at SS, late arrival. The partitions' registers add each
partition's own tree from its timing view:

=========================  ===================  ===================  ======================  ======================
sink                       base clock pin (ps)  base registers (ps)  reduced clock pin (ps)  reduced registers (ps)
=========================  ===================  ===================  ======================  ======================
``u_pipe0``                363.5                631.4                376.4                   643.4
``u_pipe1``                371.3                639.2                360.2                   627.1
``u_pipe2``                369.9                637.8                347.4                   607.7
``u_pipe3``                375.5                643.3                357.2                   617.5
``u_pipe4``                362.4                630.2                375.3                   642.2
``u_pipe5``                371.3                639.2                359.9                   626.8
``u_pipe6``                369.9                637.7                338.9                   605.8
``u_pipe7``                374.4                642.2                363.4                   630.3
spread of the pins         13.1                                      37.5
spine registers, earliest  639.8                                     550.5
spine registers, mean      667.1                                     588.6
spine registers, latest    698.1                                     631.9
spine registers, spread    58.3                                      81.4
=========================  ===================  ===================  ======================  ======================

The spine registers grouped by their clock gate, or by their leaf buffer where
no gate clocks them, with the earliest and latest three groups of each
outline:

=======  ========  ====================================  =============================  =========  =====  ===============  ================  ============  ===================  =========  ===========
outline  end       group                                 latest register                registers  gate   gate input (ps)  gate output (ps)  levels below  below the gate (ps)  mean (ps)  latest (ps)
=======  ========  ====================================  =============================  =========  =====  ===============  ================  ============  ===================  =========  ===========
base     earliest  ``ungated, clkbuf_leaf_24_clk_core``  ``u_reset_tree.pipe_q[0]``     5                 n/a              n/a                             n/a                  639.9      640.1
base     earliest  ``ungated, clkbuf_leaf_25_clk_core``  ``u_broadcast.cfg_cancel[0]``  3                 n/a              n/a                             n/a                  640.9      641.1
base     earliest  ``ungated, clkbuf_leaf_29_clk_core``  ``u_lane3.retime_cfg_q``       4                 n/a              n/a                             n/a                  642.8      643.4
base     latest    ``ungated, clkbuf_leaf_51_clk_core``  ``u_lane5.east_valid_q``       8                 n/a              n/a                             n/a                  688.4      688.8
base     latest    ``ungated, clkbuf_leaf_53_clk_core``  ``u_lane4.east_valid_q``       1                 n/a              n/a                             n/a                  692.7      692.7
base     latest    ``ungated, clkbuf_leaf_52_clk_core``  ``u_lane3.result_valid_q``     9                 n/a              n/a                             n/a                  697.7      698.1
reduced  earliest  ``u_lane1.u_retime_gate``             ``u_lane1.retime_data_q[90]``  96         ICGx2  415.5            455.4             2             97.3                 552.7      554.3
reduced  earliest  ``u_lane2.u_retime_gate``             ``u_lane2.retime_data_q[78]``  96         ICGx2  422.0            471.8             2             89.6                 561.4      562.4
reduced  earliest  ``u_lane2.u_west_gate``               ``u_lane2.west_data_q[78]``    96         ICGx2  427.8            472.4             2             90.7                 563.1      565.1
reduced  latest    ``ungated, clkbuf_leaf_56_clk_core``  ``u_core_reset_sync.stage2``   2                 n/a              n/a                             n/a                  620.4      620.4
reduced  latest    ``ungated, clkbuf_leaf_54_clk_core``  ``u_lane6.result_valid_q``     3                 n/a              n/a                             n/a                  621.6      621.7
reduced  latest    ``ungated, clkbuf_leaf_53_clk_core``  ``u_lane0.result_valid_q``     5                 n/a              n/a                             n/a                  630.9      631.9
=======  ========  ====================================  =============================  =========  =====  ===============  ================  ============  ===================  =========  ===========

============================================================  ==============  ==============
clk_core tree at SS                                           base            reduced
============================================================  ==============  ==============
gate inputs, earliest to latest (ps)                          433.4 to 545.7  297.1 to 480.2
gate outputs, earliest to latest (ps)                         456.5 to 586.6  351.7 to 512.2
gates with two levels below, mean delay below (ps)            27, 94.3        28, 98.4
gates with three or more levels below, mean delay below (ps)  6, 149.0        5, 168.6
gate groups, earliest to latest mean (ps)                     643.8 to 686.5  552.7 to 620.0
ungated registers, earliest to latest (ps)                    639.8 to 698.1  563.3 to 631.9
============================================================  ==============  ==============

Power
-----

Sign-off's power check alone (``--only power``) ran once on each outline's
entry-line ECO DEF, at TT with the workload's activity, into
``build/signoff/power11_base`` and ``build/signoff/power11_reduced``. The
groups below are summed from each run's ``power/instances.tsv``: clock is the
cells on the traced clock nets, gates included, sequential the registers, and
combinational the rest. The sums equal the runs' own clock, sequential and
combinational figures. The partitions draw nothing in these runs, because
their view states no power, so all of each total is the spine's. With the
partitions' own 58.6 mW each (``release-04``), the spine is about 6% of the
block. These figures are estimates as well, because the activity comes from a
run without cell delays and leaves glitch power out.

==================================  ==============  =============  ============  ==========  =================  ================  ===============  =============
group (mW)                          base switching  base internal  base leakage  base total  reduced switching  reduced internal  reduced leakage  reduced total
==================================  ==============  =============  ============  ==========  =================  ================  ===============  =============
clock                               2.68            1.21           0.000         3.89        2.67               1.04              0.000            3.70
sequential                          1.77            9.00           0.002         10.78       1.76               8.97              0.002            10.73
combinational                       13.18           3.06           0.010         16.25       13.88              4.26              0.013            18.15
partitions                          0.00            0.00           0.000         0.00        0.00               0.00              0.000            0.00
of which hold cells                 0.46            0.89           0.001         1.35        0.74               2.05              0.002            2.79
of which repeaters added in layout  12.32           2.87           0.009         15.21       12.96              4.07              0.012            17.04
all                                 17.64           13.27          0.012         30.93       18.31              14.27             0.016            32.59
==================================  ==============  =============  ============  ==========  =================  ================  ===============  =============

Extra cells in the reduced outline
----------------------------------

Of the 10,122 more buffers and delay cells, hold repair accounts for 9,739 and
slew and load repair for 543, and placement repair has 164 fewer. Global
route alone adds 11,266 more hold buffers (15,246 against 3,980), while the
clock tree stage adds 1,622 fewer. In the reduced outline 13,251 of the global
route's hold buffers have a stack output as their worst endpoint, against 771
in the base outline, so each of the 2,168 result outputs now has about six.
At the clock tree stage it was the other way round: the base outline put 857
hold cells on output paths and the reduced one none.

The global route stage reads the constraints on the clock tree database
before it estimates any wire, so the port budgets refer to the register
nearest the mean clock arrival on cell delays alone. In the reduced outline
that is ``u_lane4.retime_data_q[40]``, which on the routed wires lies 22.2 ps
after the mean at FF, and in the base outline ``u_lane4.east_labels_q[0]`` at
+4.9 ps. A stack output's hold check times its east register's early clock
against the reference's late clock, with reconvergence credit only for the
top of the tree that the two share (11.1 ps here). Before the repair the
reduced outputs missed hold by up to 41.1 ps at FF, where the base outline
missed by 8.7 ps at worst. The lines below are the fast corner's line of
``reports/8_global_route_first_summary.rpt`` in the base and then the reduced
layout folder, the worst path of the reduced folder's
``8_global_route_first_fast_hold.rpt``, and this run's reference step and
``fast`` step on the reduced outline:

.. code-block:: text

    fast   hold  wns    -8.7 ps  tns     -34.1 ps  worst    -8.7 ps
    fast   hold  wns   -41.1 ps  tns  -60251.5 ps  worst   -41.1 ps

     313.5  313.5   clock network delay (propagated)
       0.0  313.5 ^ u_lane4.east_status_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     410.7  410.7   clock network delay (propagated)
       8.0  418.7   clock uncertainty
     -11.1  407.6   clock reconvergence pessimism
            407.6 ^ u_lane4.retime_data_q[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            -41.1   slack (VIOLATED)

    breakdown: constraints read on 7_cts refer the port budgets to u_lane4.retime_data_q[40]$_DFF_P_
    breakdown: reference read on 7_cts        u_lane4.retime_data_q[40]$_DFF_P_         335.5 ps, mean  313.3 ps, offset  +22.2 ps

The stage's log counts 2,221 endpoints with hold violations at the start of
its hold repair in the reduced outline, the worst at -41.2 ps, and 142 in the
base one, the worst at -0.1 ps. The delay cells are let in for the clock tree
stage's hold repair alone, so here the repair pads with ``BUFx2`` and
``BUFx4`` cells of 13 to 19 ps each at FF. It stopped at its buffer limit
after 9,835 cells and added 5,403 more after the second global route. On the routed wires, with the constraints read again, every
output behind hold cells keeps 59.4 ps or more of hold at FF (87.4 ps median).
13,929 of the reduced outline's 18,470 hold cells, 12,834 of them from global
route, could go together with 10 ps left at every endpoint, against 5,186 of
8,778 in the base outline. The padding leaves setup at SS met, with 51.4 ps at
worst behind it, but it draws 2.79 mW against 1.35 mW, most of the reduced
outline's 1.66 mW more spine power.

If the route stages read the constraints again after their first wire
estimate, as the hand-off sessions do, their repair would time the outputs
against a register at the mean, and on the routed wires most of this padding
is then unneeded. The cells already placed can only be taken out by an ECO,
which this run did not try.

Clock skew in the reduced outline
---------------------------------

On the routed wires the flow's measure gives the spine registers a late
arrival spread at SS of 81.4 ps in the reduced outline and 58.3 ps in the base
one. Sign-off reads 94.2 and 65.7 ps on its own parasitics. In the base
outline both ends are ungated registers: the reset tree and configuration
registers at 639.8 ps, and the reset tree's east registers with the east valid
registers of lanes 0 to 3 and lane 3's result valid register at up to
698.1 ps. In the reduced outline the early end is the retime and west gates
of lanes 1 and 2, each an ``ICGx2`` with two levels below (552.7 to 563.1 ps),
and the late end the ungated leaves 53, 54 and 56 (the result valid and
configuration registers of lanes 0, 2, 3, 4 and 6, the reset tree's result and
pipe registers and the core reset synchronizer, up to 631.9 ps), with lane 7's
result gate close behind (620.0 ps, three levels and 151.9 ps below the gate).

Two things set the spread. The tree builder puts two levels below most gates
and three or more below a few (the retime gates of lanes 0 and 4, the result
gates of lanes 3 and 7, and four below the broadcaster's gate). The extra level
costs 55 to 70 ps below the gate (168.6 against 98.4 ps in the reduced
outline, 149.0 against 94.3 ps in the base one), which the tree above makes up
only in part. Then the clock tree stage sizes each lane gate, and the buffers
straight below it, after the tree is built. In the base outline the latest
registers moved in with that step and the spread fell from 88.2 to 61.5 ps.
In the reduced outline the latest registers stayed where they were while the
gated groups moved earlier, so the spread grew from 81.9 to 104.3 ps. The
lines below are the spine registers' line of ``reports/7_cts_tree.tree.rpt``
and ``7_cts_sized.tree.rpt``, the base outline's two first, then this run's
``slow`` step on the routed base and reduced layouts:

.. code-block:: text

    spine registers    late  6095 pins, mean  796.8 ps, from  756.4 to  844.6 ps, spread  88.2 ps
    spine registers    late  6095 pins, mean  778.7 ps, from  751.8 to  813.3 ps, spread  61.5 ps
    spine registers    late  6095 pins, mean  700.2 ps, from  672.8 to  754.7 ps, spread  81.9 ps
    spine registers    late  6095 pins, mean  676.4 ps, from  649.1 to  753.4 ps, spread 104.3 ps

    breakdown: 6095 spine registers on clk_core, late arrival 639.8 to 698.1 ps, mean 667.1 ps, spread 58.3 ps
    breakdown: 6095 spine registers on clk_core, late arrival 550.5 to 631.9 ps, mean 588.6 ps, spread 81.4 ps

The reduced tree is also less even at the top. Its partitions' clock pins
spread over 37.5 ps against 13.1 ps, and its gate inputs over 297.1 to
480.2 ps against 433.4 to 545.7 ps. Sizing the gates before the tree is built,
so that the builder balances the cells it keeps, or letting the sizing step
time the ungated leaves against the gated groups, would address the second
cause. Neither was tried here.

Not checked
-----------

* Sign-off's own hold at the outputs was not rerun. The output figures rest on
  the router's extraction and on a reference register picked at one corner,
  where sign-off picks one register for all corners.
* No hold cell was taken out. The counts of cells that could go are estimates,
  and the route stages, reading the constraints as they do now, would add them
  again.
* Sign-off's skew figures of 94.2 and 65.7 ps were not reproduced, and the
  flow's measure here reads 81.4 and 58.3 ps. The tree before and after the
  gate sizing is taken from the clock tree stage's own reports, not measured
  again.
* No layout, flow script or constraint was changed.
