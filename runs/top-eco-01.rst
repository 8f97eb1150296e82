Top port-register skew ECO
==========================

The first sign-off timing of the routed top (``top-route-01``) failed one
item: port-register skew at SS of 52.8 ps against 50 ps, with 147 of 2,949
port registers over. ``make top-eco`` fixes it on the routed database as a
scripted stage, writing to ``build/srh_top/eco/``.

Cause
-----

The late registers were all 271 east pin registers of lane 3, about 40 ps
later than the other east groups. They hang off ``u_lane3.u_east_gate``, an
ICGx1 that drove about 37 um of wire to its root buffer (a BUFx5). The gate took
90 ps with a 95 ps output slew, against 59 ps for lane 1's gate, and the slow
slew also slowed the root and leaf buffers below it. The tree stage's own
report had read about 12 ps low, because it measured the port registers
against their own mean, while sign-off measures them against the mean of all
6,095 ``clk_core`` registers, about 13 ps earlier.

Fix
---

The ECO stage finds the port registers by query (the fan-out of ``desc_*``
and ``reg_*`` inputs and the fan-in of ``stack_*`` and ``reg_*`` outputs),
measures them as sign-off does, and groups those more than 35 ps off the mean
by their clock gate. For each group it upsizes the shared gate or buffer that
pulls the group in most, one step at a time, while setup and hold stay
positive, then reroutes the touched nets incrementally. Upsizing the gate gave
25.7 ps and upsizing the root buffer to BUFx6f 37.8 ps, so the gate was kept:
``u_lane3.u_east_gate.u_cell`` went from ICGx1 to ICGx2, one register moved by
0.1 um in legalization, and 9 nets were rerouted with no router violation.

====================================  ==============  ==============
figure, ``func`` mode                 before ECO      after ECO
====================================  ==============  ==============
port skew at SS (ps)                  52.8, fail      27.4
port skew at TT / FF (ps)             38.2 / 29.9     24.1 / 21.4
setup at SS / TT / FF (ps)            +1.7 / +187.7   +4.9 / +185.0
                                      / +277.2        / +277.7
hold at SS / TT / FF (ps)             +27.2 / +19.1   +27.2 / +19.1
                                      / +11.6         / +11.6
====================================  ==============  ==============

::

    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed

These are from ``signoff run --only clocks,slack`` on the ECO's layout, which
took 27 minutes at 4 threads. The stage itself takes about 1.5 minutes.
Incremental wire removal was left to the router's session, because destroying
the changed nets' wires as well left them open at M1 pins. The tree stage
should still start lane 3's east gate larger and measure against the mean of
all registers, so that a rebuild needs no ECO. Timing rests on the SRAMs'
typical-only view and is an estimate.
