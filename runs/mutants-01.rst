Surviving mutants
=================

The bench, coverage and mutant checks of the sign-off command ran on both
levels with ``--only bench,coverage,mutants -j 4``. Three mutants of the draw
survive, the same three as in the full sign-off runs before. Each was applied
by hand to a copy of the RTL and simulated with ``make bench`` and, where
needed, a probe test in a copy of the testbench. None of them can be caught by
a test of the sign-off's bench that stays within the specification, so no test
was added. They stand below as known weaknesses of the bench. Six mutants of
the top that hung before now fail their run, and both count as caught.

::

    srh_pipe  PASS  mutants  2 of 2 items passed, 237 s
      all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
      survivor 90 (control): rtl/srh_policy_match.v:188: u_match.compare_found_q stuck at 1
    srh_top   PASS  mutants  2 of 2 items passed, 508 s
      all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
      control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
      survivor 9 (all): rtl/srh_broadcaster.v:101: the value after 'if (!reg_running) begin'
        inverted, in the logic of u_broadcast.armed_q
      survivor 105 (control): rtl/srh_reg_port.v:169: u_reg_port.accept stuck at 1 in
        'accept && pass', in the logic of u_reg_port.u_held_gate.enable

=========  ================  ================  ==========================
level      all, before       all, after        control, before and after
=========  ================  ================  ==========================
srh_pipe   30 of 30          30 of 30          19 of 20 (survivor 90)
srh_top    29 of 30 (9)      29 of 30 (9)      19 of 20 (survivor 105)
=========  ================  ================  ==========================

Policy match, compare_found_q stuck at 1 (partition, 90)
--------------------------------------------------------

The found bit is the pipe's ``CONTROL.ENABLE`` as the descriptor saw it at the
input stage. The lookup stage reads the key and policy macros only when it is
1. With the mutant, the key compare of a disabled descriptor runs on the read
data of a cycle in which the key macros were not enabled. That data is
undefined, so the mutant does change the ports: a disabled pipe can return an
unknown status, or push a stale row where an SRAM holds its last read word.

The four-state simulator catches it with the existing tests. The directed case
``disabled_pipe`` in ``tests/cases/policy_match.txt`` and the first results
after a core reset fail on the mutated copy, and every run passes on the
real RTL::

    ERROR 11000.000 ns: pipe 1 edge 10985 color=10000011 endpoint=000011 hash=0000 tag=200001 set=10:
        result has unknown bits: 0800004xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    +test=directed     FAIL  SUMMARY test=directed ... errors=25 ... too many errors
    +test=config_race  FAIL, +test=reset_core FAIL, +test=reset_both FAIL, +test=random +seed=2 FAIL

The sign-off's bench runs in two states, and its simulator replaces the
macro model's unknown read data by one fixed random word for each macro. A
disabled descriptor then hits only if that word has its valid bit set and
equals the descriptor's color and endpoint in all 56 bits. No descriptor can
be chosen for that, because the word is not visible at any port of the real
design. The case ``disabled_pipe_all_ones_key`` covers the one value that is
known in advance (all ones).

Broadcaster, armed_q set during a register port reset (top, 9)
--------------------------------------------------------------

The core half takes a request only after it has seen the synchronized request
level at 0, and ``armed_q`` holds that fact. The mutant sets ``armed_q`` to 1
instead of 0 while the core half sees ``rst_reg_n`` low. Nothing else reads
``armed_q``, and ``accept`` is held at 0 during that time by the synchronized
reset and, for one more cycle, by ``cfg_cancel``. In the real design
``armed_q`` rises in the first core cycle after the reset is seen to end,
unless the request level is still 1. So the mutant differs only if the
synchronized request level is still 1 when the core half sees the reset end.

Within the specification that cannot happen. The register half clears
``req_level`` at the first ``clk_reg`` edge of its reset, because its reset
synchronizer asserts at once. A reset of at least 40 ns with both clocks
running has four such edges, so the level is 0 at the core half at least 27 ns
before the reset ends there. After the reset the level can rise again only
from F3 (the specification, section Resets), at least 20 ns after
``rst_reg_n`` rises, while the core half sees the
release within three ``clk_core`` cycles. A probe test with the broadcast of
``reg_reset_in_phase`` shows the difference only with a reset pulse that no
``clk_reg`` edge falls in:

=================================  ==========  ===========================================
``rst_reg_n`` pulse                real RTL    mutant 9
=================================  ==========  ===========================================
40 ns, from 2 ns after a           PASS        PASS
``clk_reg`` edge
4 ns, between two ``clk_reg``      PASS        FAIL, the broadcast cancelled in pipe 7
edges (out of specification)                   is taken again and reaches pipe 7, and the
                                               next transfers get no acknowledge
=================================  ==========  ===========================================

The bench already resets in every ``clk_reg`` cycle of a broadcast, in every
handshake phase, with ``clk_reg`` stopped at the assertion, and with the
request held across the reset.

Register port, held-operation gate open on every pipe address (top, 105)
------------------------------------------------------------------------

The mutant opens the clock gate of ``req_write``, ``req_addr`` and
``req_wdata`` in every ``clk_reg`` cycle in which ``reg_addr`` decodes to a
pipe, instead of only when a request is accepted. The core half reads those
registers only in the cycle in which it accepts, two to four ``clk_core``
cycles after ``req_level`` rises. The core half is idle whenever the register
half accepts, because the register half waits for the completion level to fall
and a reset drains the core half well within its 40 ns. So the operation is
copied in the same ``clk_reg`` cycle in which it was loaded, before the gate
can load anything else. It reads them next at the following request, which
both designs load on its accept. The handshake also keeps the inputs
stable until ``reg_ack`` rises, so even the extra loads take the same values.
The mutant only costs clock power.

A probe test that moves ``reg_addr`` from pipe 2 to pipe 5 while the request
waits, which breaks the handshake, shows no difference at the specified
clocks. A difference needs that and a core clock five times slower than
specified:

=======================================  ==========  ==========
stimulus                                 real RTL    mutant 105
=======================================  ==========  ==========
address moved after 1 to 5 ``clk_reg``   PASS        PASS
cycles, ``clk_core`` 1.0 ns
address moved after 2 ``clk_reg``        PASS        FAIL
cycles, ``clk_core`` 5.0 ns
=======================================  ==========  ==========

Not checked
-----------

The probe tests ran only in the four-state simulator and stay out of the
testbench, because they break the specification. The reasoning for mutant 90
rests on the sign-off simulator's handling of unknown values, which was seen
in a small model of the same statement and not inside the sign-off's own
build.
