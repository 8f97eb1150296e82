Release 1.2 top: routing from M2, hold by path class, model and flat checks
===========================================================================

The release 1.2 layouts of ``release-05`` failed three items: hold at FF in
the base outline (+3.9 ps against the goal of +5), one ``V0.M1.AUX.3``
marker in the reduced outline's DRC, and ``make check-models`` in the base
outline (register inputs at SS, 16.1 ps against the tolerance of 12). The
project's flat timing failed as well, on output hold alone. This record
traces each to its cause, and gives the changes and the sign-off checks run
on the new layouts.

Every figure names the run that made it. Slacks rest on the SRAMs'
typical-only view and are estimates. "Router" figures are the layout tool's
own, on its extraction; "sign-off" figures are sign-off's checks run with
``--only`` on the working build, in folders of their own.

M1 wires beside cell pins
-------------------------

The reduced outline's marker lay in an OAI22x1 (``_17915_``, at 20.01,
104.89 um). Its ``A2`` pin has a vertical M1 bar 18 nm wide over the cell's
contact. The routed DEF holds two M1 wires of net ``_04778_``, at x =
19.989 and 20.025 um, one on each side of the bar (centre 20.007 um), with
three ``VIA12`` cuts: the metal over the contact was 54 nm wide, where the
rule asks for the contact's own width.

The top's detailed routes started on M1 (``-bottom_routing_layer M1``),
while the partition's start on M2, the kit's flow default. The routed DEFs
of ``release-05`` held 8,741 M1 wire segments (base) and 9,352 (reduced),
besides the cuts that reach the pins; the partition's DEF holds none. Some of
these were long: the register port's entry lines ran up to 125 um on M1 in
the channel between the partitions (``reg_write``, base), at 70 ohm/um.

Change: release 1.2's route stage routes from M2 up, and the last stage's
trim route likewise (``flow/top/route.tcl``, ``flow/top/recover.tcl``);
the setting stays in the design for the repair routes after them. Release
1.0's and 1.1's stages keep M1, so their layouts stay as released.

Result (router, DEFs written by ``make top-eco``):

=====================================  ===========  ===========
routed DEF                             base         reduced
=====================================  ===========  ===========
M1 wire segments, release-05           8,741        9,352
M1 wire segments, now                  0            0
``VIA12`` cuts, now                    74,572       67,337
=====================================  ===========  ===========

Sign-off's ``drc`` check on the new layouts: see below.

Hold by path class
------------------

For every hold endpoint at FF, sign-off's slack (``sta.tsv`` of the
``release-05`` runs) was set against the router's on the same routed
database. The gap (sign-off less router) by class, among the endpoints
where the router read under 25 ps:

==========================================  =====================  =====================
class                                       base                   reduced
==========================================  =====================  =====================
partitions' outputs into result registers   -6.8 to -10.2 (mean)   none under 25 ps
paths between spine registers               -0.7 (mean)            -0.7 (mean)
descriptor inputs                           +4.1 to +14.3 (mean)   +4.3 to +9.4 (mean)
register port inputs                        +17.1 (mean)           +15.5 (mean)
==========================================  =====================  =====================

The worst five endpoints of ``release-05``, lane 3's result registers from
partition 3, read +15.1 to +15.8 ps in the router and +3.9 to +4.5 ps in
sign-off. On ``u_lane3.result_stack_q[19]`` both read the partition's launch
alike (clock pin at 155.5 ps router, 159.7 ps sign-off), while the capture
tree from the root buffer to the register read 273.3 ps in the router and
284.1 ps in sign-off: its nets carry 4 to 6% more capacitance in sign-off's
extraction, and the partitions' trunk does not.

Change: the last repair of ``flow/top/recover.tcl`` keeps 6 ps more on the
result registers (20 ps), as a hold uncertainty on their clock pins during
the repair alone. Three settings were tried against none:

=============================================  ==========  ===========  ============  ==========
setting (both outlines)                        hold cells  area change  sign-off      kept
                                               base        base         hold, base
=============================================  ==========  ===========  ============  ==========
none (``release-05``)                          5,051       0            +3.9 ps       no
12 ps more, in the trim and the last repair    6,588       +130 um2     not run       no: area
6 ps more, in the last repair                  5,349       +31 um2      +6.1 ps       yes
10 ps more, in the last repair                 6,026       +88 um2      not run       no: area
=============================================  ==========  ===========  ============  ==========

Area change is the router's design area against ``release-05``'s layout;
release 1.2's spine area goal (4,336 um2 base) leaves 53 um2 over
``release-05``'s 4,282.8 um2. On the kept layout the gap on lanes 3 and 7
came out 13 to 14 ps (mean) rather than 10, so the margin left over the goal
is 1.1 ps in the base outline.

Model check
-----------

``check-models`` failed on register inputs at SS: the model's setup slack
was 16.1 ps below the hand-off netlist's. With every driver taken off, the
two agreed within 0.2 ps, and with the data inputs' drivers alone the model
was 19.5 ps low. A timing model holds each port's wire as one lumped
capacitance, and the inputs' driver then sees all 16 fF of a 125 um entry
line, where the netlist's distributed line shields part of it. The shielding
grows with the line's resistance, and in ``release-05`` 43 of the register
port's 58 entry lines ran mostly on M1 (base; 7 on M3 and 8 on M5). Routed
from M2, 34 run on M5, 22 on M3 and 2 on M7 (base; 33, 22 and 3 reduced).

Result (``make handoff check-models`` against the sign-off run below): the
largest difference of any port group is 10.0 ps base (stack outputs at TT)
and 9.8 ps reduced, within 12 ps; register inputs at SS 9.8 ps base. Every
input holds with an ideal driver (worst 12.8 ps, ``desc_data[425]``, base).

Flat timing
-----------

The project's flat timing read the top's constraints on the flat netlist,
where the constraints' helper takes the mean clock arrival over every
register, the partitions' too. The output budgets then counted from a
partition register, about 70 ps after the top's own in the reduced outline,
and output hold failed where sign-off passed. The flat check now reads the
hand-off's constraints of each corner, whose budgets count from the top's
registers as sign-off's do (``scripts/checks.mk``). On the base layout all
four sessions passed: hold at FF +3.7 ps flat, 2.4 ps below sign-off's
+6.1 ps, as flat timing reads hold inside a block a few ps below
its view.

Sign-off checks on the new layouts
----------------------------------

Layout DEF sha256 ``4de20902032391b1`` (base) and ``4d249da0e9fb2a84``
(reduced). ``signoff run --only slack,clocks,power,goals`` (folders
``s3q_base`` and ``s3q_reduced``; ``goals`` errs on the figures of checks
left out):

=======================================  ===========  ===========  ==========
figure                                   base         reduced      goal
=======================================  ===========  ===========  ==========
setup at SS (ps)                         +51.0        +44.7        >= +26.0
hold at FF (ps)                          +6.1         +6.0         >= +5
``clk_core`` insertion at SS (ps)        491.7        458.2        <= 500
clock skew at SS (ps)                    56.8         62.0         <= 65
port skew (ps)                           20.0         27.3         <= 50
power (mW)                               497.67       498.23       <= 494.4 / 496.8
=======================================  ===========  ===========  ==========

The reduced outline's worst hold is a scan path between lanes 4 and 5
(``u_lane5.result_stack_q[58]`` at its ``SI`` pin), and the base outline's
lane 3's result registers. The reduced outline's skew meets its goal, and
its row leaves the pending list; power stays there.

``signoff run --only drc`` on the same layouts (folders ``s3drc_base`` and
``s3drc_reduced``) passed in both outlines, on the windows that sign-off
draws by default (591 of 2,952 base, 558 of 2,788 reduced) in 5,391 s and
5,136 s. In the reduced outline the deck listed stock markers 3 um from the
place of ``release-05``'s marker, which shows that place's surroundings among
the windows judged. A second draw, ``--seed 7`` (folders ``s3drc7_base`` and
``s3drc7_reduced``), passed too, on as many windows (5,354 s and 4,998 s).
Windows that neither draw holds were not judged.

``make signoff`` on a clean checkout of the commit with these changes
(``release-06``) rebuilt the same layouts byte for byte and gave SIGNOFF OPEN
for both tops, power alone open.
