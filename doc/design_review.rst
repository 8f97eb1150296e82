Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each case below failed on the plan as first written, or was
reported and shown not to fail. The table gives the fix now in the
specification and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``). Rows D1 to D8 review release 1.2's clock
plan (the specification, section Clock tree). They were worked with the
requirements and the changed plan alone, by a reviewer with no part in the
plan, through skew to the far partitions in both outlines, the port
registers, scan shift and hold at the edges. Rows D9 to D15 review its second
form, which places each clock gate at its registers' centre before the tree,
widens the inputs' late budgets by 30 ps in the layout stages and keeps 14 ps
of hold in the last stage. They were worked the same way by another reviewer
with no part in the change, with attempt 10's router and sign-off reports at
hand (``top-recovery-01``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - R1
     - serious
     - A single ``BSID`` register read by stage 1, stage 2 and the result
       check. A write that lands while a descriptor is between them gives it a
       false nesting drop, or a wrong nested row with status push.
     - Three copies of ``BSID``, each written as the operation passes its
       unit. Compare and offset in a unit use the same copy.
     - bench ``test=config_race``: a ``BSID`` write with descriptors directly
       ahead and behind and one in each of cycles 8 to 14.
   * - R2
     - serious
     - A broadcast waits on a pipe at full rate, then ``rst_reg_n`` alone, then
       a read. The core half still holds the write, takes the read's address,
       and acknowledges the read with the broadcast's completion.
     - ``rst_reg_n`` reaches the core half through a synchronizer and clears
       it. The core half copies the operation on accept, cancels operations
       not yet in a slot, and its completion carries the request's phase bit.
     - bench ``test=reset_reg``: ``rst_reg_n`` in each handshake phase with a
       broadcast pending on a pipe at full rate.
   * - R3
     - serious
     - A descriptor in the first accepted cycle after power-up reads random
       table contents and leaves as a random push.
     - Each pipe has ``CONTROL.ENABLE``, reset to 0. A disabled pipe returns
       no policy.
     - bench ``test=reset_core``: first accepted cycle expects no policy.
       Four-state run ``make xcheck``.
   * - R4
     - serious
     - An 80 um spine offers about 1,750 usable M4 and M6 tracks at its east
       end against 2,168 result bits.
     - Spine height 100 um, derived from the track count in the
       specification, section Spine height. The spine grid keeps M4 and M6
       free.
     - Global route of the top with its overflow at the spine's east end.
   * - R5
     - moderate
     - With a registered reset, ``stack_valid`` stays 1 for two edges after
       ``rst_core_n`` falls, and holds if the clock stops. ``reg_ack`` alike.
     - Both outputs are gated by their domain's reset synchronizer output,
       which asserts asynchronously.
     - bench ``test=reset_core`` and ``test=reset_reg``, each with the clock
       running and stopped.
   * - R6
     - moderate
     - A list of count 13 left as a push of 13. A nested count of 7 read past
       the row. A splice at position 11 with nested count 0 fed position 11
       from a missing label, and stale labels past the count could be spliced.
     - Count over 12 and nested count 7 are overflow drops. Compares are
       masked to positions below the count, and positions at and above the new
       count are 0.
     - bench ``test=directed`` with the cases in tests/cases/.
   * - R7
     - moderate
     - A first synthesis far over the planned size could have led to one
       binding-SID stage and 56 SRAMs after the floorplan was fixed.
     - ``BSID_STAGES`` stays 2. The first synthesis counts both values and
       the planned size is corrected if needed.
     - Synthesis of ``srh_pipe`` at both values, recorded in runs/.
   * - R8
     - moderate
     - One registered reset for the whole die spans about 550 um, over the
       350 um hop limit.
     - A pipelined reset tree of three levels, equal in depth to every leaf.
       Its depth counts in the minimum reset length.
     - bench ``test=reset_core``: the first accepted cycle is the same on all
       eight pipes. Sign-off timing of the tree.
   * - R9
     - none
     - Reported: balancing the east pin registers to the partitions' insertion
       delay leaves too little of the 400 ps output budget.
     - Not accepted. Port budgets count from the mean clock arrival at the
       port registers, so insertion delay is not charged against them.
     - Sign-off port skew and output budgets at every corner.
   * - S1
     - serious
     - ``rst_reg_n`` falls just before a ``clk_core`` edge while a table write
       waits for an idle slot. An asynchronous clear of the core half lands
       inside the setup window of its control flops, and a slot can enter the
       pipe marked as an operation with mixed fields.
     - The core half is cleared synchronously, from a two-flop synchronizer of
       ``rst_reg_n`` in ``clk_core``. No flop of a running domain is cleared
       asynchronously by the other domain's reset.
     - bench ``test=reset_reg``: the fall swept across the core clock's phase,
       the row read back exactly old or exactly new. Sign-off crossings.
   * - S2
     - serious
     - A write of ``ENABLE`` = 1 waits for an idle slot when ``rst_core_n``
       alone is asserted. The register half keeps its request level, and the
       core half executes it after the reset, so the pipe runs with
       ``BSID`` at its reset value.
     - ``rst_core_n`` reaches the register half through a synchronizer. The
       register half withdraws the request, accepts no new one during the
       reset, and acknowledges the withdrawn one afterwards with read data 0
       and ``STATUS.CORE_RESET`` set. The core half accepts a request only
       after seeing the request level at 0.
     - bench ``test=reset_core``: the write of ``ENABLE`` waiting for a slot at the core reset, and the variant whose completion had not yet crossed.
   * - C1
     - serious
     - The top's static drop from its bumps, as sign-off measures it with the
       partitions' own power: 1.85% VDD and 2.08% VSS in the base outline,
       2.26% and 2.32% in the reduced one, against 2.0%. Each bump fed one
       1.6 um M9 strap, 0.8 um off the pad's centre.
     - M8 and M9 straps 2.0 um wide on a 50/7 um pitch, centred under the
       bumps, so that each pad feeds three straps of its rail.
     - ``top-ir-02``, and the top's ``ir`` check in ``release-01``.
   * - C2
     - moderate
     - Port-register skew met the 50 ps bound only after the ECO upsized one
       lane gate, and the tree stage measured the port registers against
       their own mean, about 11 ps kinder than sign-off.
     - The tree stage measures against the mean of all ``clk_core`` registers
       and sizes each lane gate and its branch by load. A data repeater that
       placement had put on two gated clocks is no longer inserted.
     - ``top-tree-01``, the ECO logs and the ``clocks`` check in
       ``release-01``.
   * - C3
     - moderate
     - The base top kept +4.9 ps of setup at SS. The worst 20 paths are all
       descriptor inputs into west pin registers, padded for hold on
       placement estimates.
     - No change aimed at this class alone. Hold repair with ideal drivers
       and the sized lane gates leave more margin, which is not held by the
       flow from one layout to the next.
     - ``top-setup-01``, the ``slack`` check in ``release-01``.
   * - C4
     - serious
     - The reduced outline's FF model missed hold on ``reg_wdata[21]`` with a
       minimum input delay of 0 and no driver, so the chip would have had to
       add delay.
     - Hold from every data input is repaired with no driver in the layout
       stages.
     - ``make check-models``, ``handoff-01``; on the release layouts +11.8 ps
       base and +5.8 ps reduced, ``handoff-02``.
   * - C5
     - moderate
     - The hand-off constraints sourced the sign-off command's clock-arrival
       helper, so a timer without it could not read them.
     - Constraints written out with the arrivals resolved, one file a mode
       and corner, read in a plain session.
     - ``make handoff`` (its constraint check and self-test), ``handoff-01``.
   * - C6
     - minor
     - The project's own IR estimate read the top 0.3 to 0.5 points low: it
       took M8 and M9 at 0.01 ohm a square and the router's drop analysis,
       which reads about a quarter lower than sign-off's on this top.
     - Retired, since the sign-off command now measures the top's drop.
     - ``top-ir-02``.
   * - C7
     - moderate
     - The top's timing models read some port groups up to 17.6 ps from
       sign-off at SS and TT, over the 12 ps of the specification, section
       Hand-off views. With no port driver they agree within 1.7 ps: the
       error is the input drivers into the 117 to 165 um nets of the clock,
       reset and scan pins (south edge) and the register port (north edge),
       which stand at the foot of channels that carry no logic and which a
       model holds as a lumped capacitance.
     - Open in release 1.0, closed in release 1.1 by C8: the error follows
       the weight of those lines, which release 1.0 had routed heavier than
       they needed to be.
     - ``make check-models``, ``handoff-02``; ``release-03``,
       ``release-04``, ``handoff-04``.
   * - C8
     - moderate
     - Release 1.0's entry lines were heavier than the floorplan makes
       them: 46 of the base top's 60 clock and register-port lines rose on
       M1 through the empty channels, and in the reduced top three scan
       inputs ran beside, under and over ``clk_core``'s line and gave it
       8.8 fF of its 14.4 fF.
     - Release 1.1 routes the entry lines again as a metal-only ECO on the
       routed release 1.0 layout: the clock lines 0.3 um from their
       neighbours on M5 and held to M4-M6, the register port's inputs and the
       other south-edge inputs at twice the minimum spacing, the latter held
       to M4-M6. A first form that packed the south-edge inputs on M5 at the
       minimum spacing broke the 0.32 ns slew limit at six first cells; the
       spacing cured it. Sign-off's ``frozen`` check shows the base layers,
       pins, pin order and outline kept.
     - ``entry-eco-01``, ``release-03``, ``release-04``; ``make
       check-models`` in both outlines (``handoff-04``).
   * - D1
     - serious
     - Release 1.2's clock plan first stated the spine's registers 40 ps
       before the partitions' registers. Its own figures gave 61 to 68 ps,
       and up to 100 ps for the earliest spine register, against about
       100 ps of setup into the result registers and 65 ps of hold into the
       partitions' inputs.
     - The plan gives the measured offset instead, late arrival at SS on
       the routed layouts: about 60 ps before the partitions' registers in
       the base outline and level with them in the reduced one on the first
       form, about 20 and 70 ps before them since the gates move (D9). The
       boundary paths are timed, repaired and signed off as every other path.
     - Tree report of the final stage (``reports/final.tree.rpt``) in both
       outlines; sign-off's ``slack`` check at SS and FF.
   * - D2
     - serious
     - Reported: the port registers, balanced among the spine's registers,
       would lie 47 to 52 ps from a mean that counts the partitions' 20,000
       registers.
     - None to the tree. Sign-off's mean, insertion delay and skew count the
       top's own registers alone, and the plan now says so.
     - Sign-off's ``clocks`` check (port skew at every corner); the flow's
       tree report reads 20.6 ps base and 33.7 ps reduced at SS.
   * - D3
     - moderate
     - The 500 ps insertion and 65 ps skew goals did not say which registers
       they count, and the trunk's first stage (245 um) lay outside the plan's
       own stage range.
     - The plan names the top's registers and gives the trunk's stages as
       routed. The partition pins reach 274 to 296 ps. The trunk takes a root
       of its own, which brought the reduced outline's spine registers 40 ps
       earlier, and they still arrive about 50 ps after the base outline's.
     - Sign-off's ``clock_arrival_clk_core_func_SS_ns`` and
       ``clock_skew_ns`` goals in both outlines.
   * - D4
     - moderate
     - The plan counted port budgets from three different points: the mean
       at the port registers, one reference register, and the mean of all
       registers.
     - One wording: the mean arrival of the top's registers of the port's
       clock, given in the constraints as the clock pin of the register
       nearest it. How early and late arrivals enter the budgets is sign-off's
       and is unchanged.
     - Sign-off's ``sdc`` and ``slack`` checks; ``make check-models``.
   * - D5
     - moderate
     - The port reference could move after the constraints were last read:
       the lane gates are sized after the tree, and the recovery stage could
       resize tree cells.
     - Each stage reads the constraints again after sizing and once its wires
       are estimated or extracted. The recovery stage keeps every tree cell
       and lane gate as it is.
     - ``flow/top/recover.tcl``; sign-off's ``clocks`` and ``slack`` checks.
   * - D6
     - moderate
     - Taken cell by cell, the trim could remove two padding cells of one
       path that each count the other's slack.
     - Each round takes at most one cell on a net, and the stage then routes
       the changes, extracts, and repairs hold at both corners to 14 ps (8 ps
       in the first form).
     - The stage's log (cells taken out and standing); sign-off's ``slack``
       check, hold in both modes at every corner.
   * - D7
     - minor
     - The spaced entry line of ``clk_core`` rises on M5, the most resistive
       of M4 to M7.
     - None in release 1.2, which keeps release 1.1's entry rule, whose
       models lie within the 12 ps bound.
     - ``make check-models`` in both outlines.
   * - D8
     - minor
     - The clock plan gave no tree for ``clk_reg``.
     - The plan states it: its own tree from its port over the register
       half of the register port.
     - Sign-off's ``clocks`` check and the ``reg_*`` port budgets.
   * - D9
     - serious
     - Moving the gates moved the offset between the spine's and the
       partitions' registers by +17 ps (base) and -63 ps (reduced), and the
       plan still gave the first form's. Sign-off read the partitions'
       outputs into lane 7's result registers at -0.1 ps of hold at FF (base),
       where the router read +8.4 ps, the gap lying in the gated branch's
       clock (13.0 ps later at sign-off against 4.7 ps on the trunk).
     - The plan gives the new offsets and their slacks. The last stage keeps
       14 ps of hold. Nothing in the flow bounds the offset itself.
     - Sign-off's ``slack`` check at SS and FF in both outlines. Flat timing
       of the top with the partitions' netlists (``make flat-timing``) ran in
       ``release-05`` and failed only on output hold, whose budgets count
       there from a partition register.
   * - D10
     - moderate
     - Skew rose with the move in the base outline (61.7 ps at sign-off,
       against 55.2 ps on attempt 8 and the goal of 65 ps), and the reduced
       outline's 71.1 ps misses the goal. In the base outline the moved retime
       gates also cost 3,095 setup buffers at global route.
     - The reduced skew stands in ``signoff/pending`` after three attempts.
       The base area stays within its goal.
     - Sign-off's ``goals`` check in both outlines.
   * - D11
     - minor
     - Port skew read 25.4 ps (base) and 35.7 ps (reduced) at sign-off, 6 to
       8 ps above the router. Sign-off's mean arrival lay 12.7 and 7.8 ps
       after the router's, so the reference register's 13 ps in the input
       margin is the whole tree read later, not a term of the inputs alone.
     - None. Both stay within the 50 ps bound.
     - Sign-off's ``clocks`` check at every corner.
   * - D12
     - moderate
     - Both modes hold ``scan_en`` by case analysis, so no check reaches a
       gate's test enable, which is sound since an asserted enable holds every
       gate open. Shift hold equals functional hold. The reduced outline's
       worst was a chain hop from lane 4's east registers to lane 5's, +2.6 ps
       at FF, whose gates' outputs stand 58 ps apart.
     - The last stage's 14 ps hold margin covers it.
     - Sign-off's ``slack`` check in the shift mode. ``make scan-shift-top``
       passed on release 1.2's netlists in both outlines (``release-05``).
   * - D13
     - serious
     - The 30 ps added to the inputs' late budgets is smaller than the 35.9 ps
       by which sign-off read the scan input path it was taken from (port
       driver 17.5, reference 13.2, line 9.1, setup time 2.2, less 6.1 ps of
       later capture), so it cannot by itself hold that path at the 26 ps
       goal. It also widens the descriptor and register-port inputs, whose gap
       is smaller, and from attempt 11 on the router's input slacks read 30 ps
       below the specification's budgets.
     - The widened budgets made global route's setup repair buffer those
       lines, and the router read +48.9 ps base with them. The run records
       say which figures carry the widening, the written layout constraints
       say so in their header, and the final stage writes them unwidened.
       Sign-off and the hand-off read the committed constraints.
     - Sign-off's ``slack`` check at SS on the scan and descriptor inputs.
   * - D14
     - moderate
     - The 14 ps hold margin comes from one path class in one outline, while
       sign-off read other classes above the router (descriptor inputs +16.4
       against +8.2 ps). It pads every endpoint, and the trim's second and
       third rounds judge on placement estimates, after which hold fell to
       -6.3 ps (base) and -14.1 ps (reduced) before the last repair.
     - The gap was set endpoint by endpoint against sign-off: the
       partitions' outputs into the result registers read 7 to 14 ps below
       the router, the paths between spine registers 0.7 ps below, and the
       inputs above it. The last repair keeps 20 ps at the result registers
       and 14 ps elsewhere (``top-closing-01``). The general 14 ps and the
       trim's rounds on placement estimates stay.
     - The stage's log; sign-off's ``slack`` check (hold at FF +6.1 ps base,
       +6.0 ps reduced, on ``s3q`` of ``top-closing-01``).
   * - D15
     - minor
     - A gate that moves up to 190 um could break its enable's timing.
     - None. Sign-off's 34 gating checks read the worst at +54.5 ps of setup
       (lane 0's result gate, reduced) and at least +47.2 ps of hold at FF.
     - Sign-off's ``slack`` check (gating).
