Portlaw-SRH specification
=========================

Portlaw-SRH turns packet descriptors into SR-MPLS label stacks for the eight
forwarding pipes of a 4.8 Tb/s provider-edge router. Each pipe takes one
descriptor a cycle and returns, after a fixed latency, the label stack to push
(up to 12 labels) or a drop or miss status. The block runs at 1.0 GHz on
``clk_core`` in ASAP7 and is built as eight identical hardened partitions
(``srh_pipe``, instances ``u_pipe0`` to ``u_pipe7``) around a flat spine in
``srh_top``. The spine retimes descriptors and results, and carries the
register port on ``clk_reg`` and the write broadcaster that configures the
pipes.

Ports, registers and what you see at them are given in the interface
description. This document gives the function, the table formats, the clocks
and resets, the floorplan and the budgets.

Function
--------

Descriptor
~~~~~~~~~~

A descriptor is 96 bits wide and carries no opcode. A cycle with
``desc_valid[p]`` set delivers one descriptor to pipe ``p``.

========  ==========  ===========================================
bits      field       meaning
========  ==========  ===========================================
95:64     color       SR policy color
63:40     endpoint    endpoint index from the route lookup
39:24     flow_hash   flow hash, used for the weighted list choice
23:0      tag         returned unchanged with the result
========  ==========  ===========================================

Result
~~~~~~

Every descriptor returns exactly one result on its own pipe, in order, 16
cycles after it was presented (see Latency). A result carries the tag, a
status, a label count and 12 label positions of 20 bits. Label 0 is the top of
the stack and lies in the lowest 20 bits of the pipe's ``stack_labels`` field.
Positions at and above the count are 0. For every status other than push the
count is 0 and all labels are 0.

=====  ===============  =====================================================
code   status           cause
=====  ===============  =====================================================
0      push             the stack is to be pushed
1      no policy        pipe not enabled, no key matches, or no valid path
2      drop, nesting    a local binding SID is left after the last stage
3      drop, overflow   a list over 12 labels, a nested count of 7, or a
                        merged stack over 12 labels
=====  ===============  =====================================================

The first cause found in pipeline order decides the status. No policy is found
before any overflow, and overflow at list fetch or in a binding-SID stage is
found before a nesting drop.

Policy match
~~~~~~~~~~~~

Reserved bits of every table row are ignored. Write them as 0.

The policy table has 512 entries in two ways of 256 sets. The set is an 8-bit
fold of color and endpoint::

    set = color[31:24] ^ color[23:16] ^ color[15:8] ^ color[7:0]
        ^ endpoint[23:16] ^ endpoint[15:8] ^ endpoint[7:0]

Set ``s`` of way ``w`` holds a 64-bit key row in ``fakeram_256x64`` and a
128-bit policy row in ``fakeram_256x128``. The four macros are read in the same
cycle at the same set. A way hits when its key row is valid and its color and
endpoint equal the descriptor's. If both ways hit, way 0 is taken. If neither
hits, the status is no policy.

=======  =========  ==========================
bits     field      meaning
=======  =========  ==========================
63       valid      the row holds a policy
62:56    reserved   written 0, ignored
55:24    color      policy color
23:0     endpoint   endpoint index
=======  =========  ==========================

Path selection
~~~~~~~~~~~~~~

A policy row holds two candidate paths: the active path in bits 127:64 and the
backup path in bits 63:0. The active path is used if its valid bit is set,
else the backup path if its valid bit is set, else the status is no policy.

=========  =========  ===============================================
path bits  field      meaning
=========  =========  ===============================================
63         valid      the path can be used
62         reserved   written 0
61:60      last       index of the last segment list in use (0 to 3)
59:56      reserved   written 0
55:0       entries    entry ``k`` in bits ``14k+13:14k``
=========  =========  ===============================================

An entry holds a list index in its bits 13:6 and a weight (0 to 63) in its bits
5:0. The list is chosen from the flow hash through a 6-bit selector::

    selector = flow_hash[5:0] ^ flow_hash[11:6] ^ {2'b00, flow_hash[15:12]}

With ``c[k]`` the sum of the weights of entries 0 to ``k``, the chosen entry is
the first ``k`` below ``last`` with ``selector < c[k]``, and entry ``last`` if
there is none. Weights that add up to 64 therefore share the flows in
proportion. An entry of weight 0 below ``last`` is never chosen. Only entry
``last`` takes the flows beyond the sum of the others, whatever its own weight.

List fetch
~~~~~~~~~~

The list index addresses a 256-bit list row held in two ``fakeram_256x128``
macros side by side. The low macro holds labels 0 to 5 and the count, and the
high macro holds labels 6 to 11.

=============  ==================================================
row bits       field
=============  ==================================================
20i+19:20i     label ``i`` for ``i`` = 0 to 5
123:120        count (0 to 15)
127:124        reserved, written 0
20i+27:20i+8   label ``i`` for ``i`` = 6 to 11 (bits 247:128)
255:248        reserved, written 0
=============  ==================================================

A count over 12 is a drop for overflow. A count of 0 gives an empty stack with
status push.

Binding-SID stages
~~~~~~~~~~~~~~~~~~

A label is a local binding SID when the pipe's ``BSID`` register has
``RANGE_ENABLE`` set and the label's bits 19:8 equal ``BASE``. The range is
therefore 256 labels, aligned to 256. Only positions below the current count
are compared. Positions past the count hold 0, so with ``BASE`` 0 they would
fall in the range if they were compared. With ``RANGE_ENABLE`` clear no label
is local.

Each stage finds the first local label, at position ``i``. Its bits 7:0 address
the stage's nested-list macro (one ``fakeram_256x128``), whose row holds a
count ``n`` in bits 122:120 and six labels, label ``j`` in bits
``20j+19:20j``. Bits 127:123 are reserved. The stage splices the nested list
into the stack in place of label ``i``:

* positions below ``i`` keep their labels,
* positions ``i`` to ``i+n-1`` take nested labels 0 to ``n-1``,
* the old labels after position ``i`` follow from position ``i+n``,
* the new count is ``count - 1 + n``, and positions at and above it are 0.

A nested count of 0 removes the binding SID. A nested count of 7 is a drop for
overflow, and so is a new count over 12. A stage that finds no local label
passes the stack unchanged. The second stage works on the first stage's
result, so a nested list may itself start or contain a binding SID.

The delivered design has two stages (``BSID_STAGES`` = 2). After the last
stage, any local label below the count is a drop for nesting. Both stages'
macros hold the same nested lists, and one commit writes both.

Enable
~~~~~~

Tables are held in SRAM and survive both resets, so a pipe has its own enable
bit (``CONTROL.ENABLE``) that resets to 0. While it is 0 every descriptor
returns no policy, whatever the tables hold. Software enables a pipe after it
has written its tables.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Each pipe accepts a descriptor in every cycle, 8 descriptors a nanosecond for
the block, against the 7.1 a nanosecond of 48 ports of 100GbE at minimum packet
size. A descriptor presented at the west pins in cycle ``t`` (sampled at the
end of that cycle) gives its result at the east pins in cycle ``t + 16``. The
count is the same on every pipe and for every status, so results leave in the
order of their descriptors. With one binding-SID stage the latency is 13.

=====  =======  ==================================================
cycle  level    work
=====  =======  ==================================================
1      spine    west pin register
2      spine    descriptor retiming, idle slots may take a configuration operation
3      pipe     input register, enable check, set hash and list selector
4      pipe     address of keys and policy rows from the registered set
5      pipe     key compare, hit way selects its policy row, weight sums
6      pipe     path and list choice, list address
7      pipe     labels and count registered, list overflow check
8      pipe     stage 1: compare labels with the local range
9      pipe     stage 1: first hit, nested-list address, splice masks
10     pipe     stage 1: merge of the nested list into the stack
11-12  pipe     stage 2, as stage 1, and the result check's compare of the
                labels that stage 2 keeps
13     pipe     stage 2 merge, result check of the spliced labels, status
14     pipe     pipe output register
15     spine    result retiming
16     spine    east pin register
=====  =======  ==================================================

The merge (cycles 10 and 13) runs from the registered splice position and masks
and the macro's output to the registered stack in one cycle. It is the block's
critical path.

Configuration
-------------

Software reaches the block through the register port, a four-phase
request/acknowledge handshake on ``clk_reg`` with a 24-bit word address and 32
data bits. ``reg_addr[23:20]`` selects the spine's own registers (0), pipe
``p`` (``p + 1``) or all eight pipes (15, writes only). The register half of the
port, in the ``clk_reg`` domain, answers spine addresses itself and passes pipe
operations to the core half in the ``clk_core`` domain through level
synchronizers.

The core half holds one operation at a time. It places the operation in the
next idle slot of each addressed pipe at cycle 2, so that it travels down the
pipe like a descriptor. A slot is idle when the pipe's west pin register holds
no descriptor. Under a full-rate stream an operation therefore waits until the
stream pauses. The operation completes when it leaves the pipe at cycle 14, and
the core half acknowledges when every addressed pipe has completed. The next
request is taken only after that, so a pipe never holds two operations.

Tables are written through a 256-bit staging register in each pipe: software
writes the row in 32-bit words, then writes ``COMMIT`` with the table and row.
The commit writes the macro when it passes the macro's own address cycle, so a
descriptor ahead of the commit sees the old row and one behind it sees the new
row. Because only one operation is in flight, the staging register is stable
while the commit travels. The ``BSID`` register is held as three copies, in
stage 1, stage 2 and the result check, each written as the operation passes it.
Every descriptor therefore sees one value of ``BSID`` from end to end.

A key row and its policy row are written by two commits, and a descriptor
between them sees the new row of one and the old row of the other. To add a
policy, write the policy row first and the key row last. To change one, clear
the key's valid bit first, then write the policy row, then the key. To remove
one, clear the key's valid bit. The register map and the outcomes where
requests meet are in the interface description.

Clocks, resets and modes
------------------------

=========  ===========  =============  ===========================================
clock      func         shift          use
=========  ===========  =============  ===========================================
clk_core   1.0 ns       10 ns          descriptors, results, tables, core half
clk_reg    10 ns        10 ns          register half of the register port only
=========  ===========  =============  ===========================================

The two clocks are asynchronous. Only four signals cross between them, each
through a two-flop synchronizer: the request level (``clk_reg`` to
``clk_core``), the completion level (back), and each reset into the other
domain. The operation, address, write data and request phase are held stable
by the handshake and sampled only after their level has passed its
synchronizer, and so is the completion's read data and phase.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins. Each must stay low for
at least 40 ns with both clocks running, which is 40 ``clk_core`` cycles and 4
``clk_reg`` cycles. That length covers the domain's own synchronizer and reset
tree and the synchronizer that tells the other domain.

``rst_core_n`` enters a reset synchronizer in the spine (asserted
asynchronously, released after two ``clk_core`` edges) and then a pipelined
reset tree of three register levels, equal in depth to every leaf, with no hop
over 350 um. Every pipe (``rst_n`` at each partition) and the spine therefore
leave reset on the same edge. Inside the domain the reset is synchronous and
clears only valid bits, state machines and configuration registers. Datapath
registers and the tables have no reset.

``rst_reg_n`` enters its own reset synchronizer in the ``clk_reg`` domain.
Both resets also pass through a plain two-flop synchronizer into the other
domain, which sees them as a level on both edges. No flip-flop of a running
domain is cleared asynchronously by the other domain's reset.

``stack_valid`` and ``reg_ack`` are gated at the pins by the output of their
domain's reset synchronizer, so each falls as soon as its reset is asserted,
even with the clock stopped.

========================  ==========================================================
event                     effect
========================  ==========================================================
``rst_core_n`` low        descriptors are dropped, ``stack_valid`` is 0, results in
                          flight are lost, every pipe's ``CONTROL`` and ``BSID`` are
                          cleared, pending register operations are cancelled. The
                          register half sees the reset, withdraws a request it had
                          passed to the core and accepts no new one.
``rst_core_n`` released   with E1 the first ``clk_core`` edge that samples
                          ``rst_core_n`` high, the first descriptor accepted is the
                          one sampled at E6. It returns no policy because every
                          pipe is disabled. With G1 the first ``clk_reg`` edge that
                          samples ``rst_core_n`` high, a withdrawn register request
                          is acknowledged from G3 with no effect and read data 0,
                          ``STATUS.CORE_RESET`` is set, and new requests sampled at
                          G3 or later are accepted.
``rst_reg_n`` low         ``reg_ack`` is 0 and ``reg_req`` is ignored. An operation
                          that is not yet in any pipe's slot is cancelled. A
                          broadcast can thus have reached some pipes and not
                          others. Operations already in a slot complete in the
                          pipe, and their completion is discarded.
``rst_reg_n`` released    with F1 the first ``clk_reg`` edge that samples
                          ``rst_reg_n`` high, a request sampled at F3 or later is
                          accepted. A request held high through the reset is
                          taken at F3 as a new request.
both low together         both domains reset as above. Release order is free.
========================  ==========================================================

While the register half sees the core in reset it accepts no request at all,
the spine's own registers included. A request whose completion had already
crossed to ``clk_reg`` before the register half saw the reset is acknowledged
normally, even while ``rst_core_n`` is still low, and the reset then undoes its
effect on the pipes' registers. A commit in flight when ``rst_core_n`` falls may
have written some of its macros and not others (the two nested-list macros are
written three cycles apart), so software writes again every row that it was
writing at a core reset.

``STATUS.CORE_RESET`` is set whenever the register half sees the core in reset,
so after power-up it reads 1 if ``clk_reg`` first samples ``rst_core_n`` high
on a later edge than ``rst_reg_n`` (G1 after F1), and 0 otherwise. A request
that the core half had already completed when ``rst_core_n`` fell may instead
be acknowledged normally. Either way every pipe is disabled after a core
reset, and stays so until software enables it again. After its own reset the
register half accepts a request only when the synchronized completion level is
0, and the core half accepts one only after it has seen the synchronized request
level at 0. A completion carries the phase bit of its request, and a completion
of the wrong phase is never taken. These rules rely on ``clk_reg`` being slower
than ``clk_core``, so the register port is used in ``func`` mode only. After a
core reset the core half is out of reset (E6, 6 ns) long before the register
half takes the next request (G3, at least 20 ns).

Modes and test
~~~~~~~~~~~~~~

The block has two modes. In ``func`` mode ``scan_en`` is 0. In ``shift`` mode
``scan_en`` is 1 and both clocks run at 100 MHz. Every flip-flop except those
of the synchronizers is a scan flip-flop. Each partition has 8 chains
(``scan_in[8p+k]`` to ``scan_out[8p+k]``) and the spine 6 (chains 64 to 69,
the last of them in the ``clk_reg`` domain). Each chain stays in one clock
domain. Pipeline registers are clock-gated by their slot's valid bit through
an integrated clock gate whose test enable is ``scan_en``. ASAP7's scan
flip-flop has only an inverted output, so a chain may invert data between
cells. Scan is inserted after synthesis, and the RTL declares the scan ports
with the outputs tied to 0. Shift mode leaves the tables and every register
undefined. Reset both domains and write the tables again before you return to
``func`` mode.

Floorplan
---------

The die holds two rows of four partitions mirrored across a horizontal spine.
Pipes 0 to 3 form the south row and pipes 4 to 7 the north row, each numbered
from west to east. Every partition is the same layout, with its macro row
along its own north edge and its ports along its own south edge. The north row
is placed unmirrored and the south row mirrored about the x axis, so every
partition's ports face the spine.

Descriptors enter at the west edge and stacks leave at the east edge, both in
pipe order. The register port is on the north edge, and clocks, resets and
scan on the south edge with ``clk_core`` near its centre. West and east pins
lie between y = 0 and 332.46 um, which is the base die less the nominal 18 um
strip, so they keep their exact positions in both outlines. The reduced
partitions are cut in whole rows and lose 8.91 um each, so the reduced die is
332.64 um high and its top 0.18 um carries no west or east pin.

Partition
~~~~~~~~~

The eight macros stand in one row along the north edge in pipeline order from
west to east: the two key macros stacked, the two policy rows, the two list
halves, then the stage 1 and stage 2 nested-list macros. All their pins are on
one vertical M4 edge, so pairs face each other across a shared logic channel,
and no macro is rotated. The band between the macro row and the south edge
holds the pipeline registers, the merge crossbars and the staging register.
Descriptor ports are in the west half of the south edge and result ports in
the east half, so data flows from west to east inside the partition as across
the die. Partitions route on M1 to M6.

Spine height
~~~~~~~~~~~~

At the spine's east end about 2,168 result bits cross from west to east, and
inside the spine only M2, M4 and M6 run in that direction (the partitions take
M1 to M6 and M7 is vertical). M2 is left to the cells' own wiring. M4 has a
pitch of 48 nm and M6 of 64 nm, so a spine of height ``h`` um offers
``h / 0.048 + h / 0.064`` tracks. The router's 25% capacity reduction and the
grid's via stacks leave about 60% of them. An 80 um spine gives 2,917 tracks,
about 1,750 usable, against a demand of 2,168. A spine of 100 um gives 3,646,
about 2,190 usable, which carries the demand. The spine's power grid keeps M4
and M6 free of straps.

Release 1.2 routes the top's signals on M2 to M7, as the partition does, and
M1 carries only the cuts that reach the cells' pins. Routed from M1, the top
held some 9,000 M1 wires, some beside a pin's bar, which widened the metal
over the cell's contact against the deck's ``V0.M1.AUX.3`` rule
(``top-closing-01``).

Outlines
~~~~~~~~

The partition outline follows from its placed area at the utilization target
(standard cells, taps and macros over the core). The die is four partitions
and three 10 um channels wide plus two 24 um edge strips, and two partitions
and the spine tall. The reduced outline takes a strip from the north edge:
each partition loses the height that lifts its utilization from 52% to 56%,
the spine moves down by one partition's loss, and the die loses two.

=====================  =============================  =============================
item                   base outline                   reduced outline
=====================  =============================  =============================
partition              185.22 x 125.28 um, 52.0%      185.22 x 116.37 um, 56.0%
                       (``pipe-route-01``)            (``pipe-reduced-01``)
spine height           99.9 um                        99.9 um
edge strips            24.19 um each                  24.19 um each
channels               10.04 um, no logic             10.04 um, no logic
die                    819.50 x 350.46 um             819.50 x 332.64 um
                       (``top-signoff-02``)           (``top-reduced-01``)
=====================  =============================  =============================

The plan first assumed 23,000 cells a partition. Synthesis gave 10,481 cells and
9,831 um2 of macros (``pipe-synth-01``), so the partition is smaller than the
first estimate of 185 x 131 um and the die shorter than 362 um. The partition's
width is set by its macro row and the two logic channels, and its height by the
area of the logic band at the utilization target. Columns and strips stand on a
0.432 um grid (the site width and the M5 pitch), which makes the channels 10.04
um wide.

The strip width follows from the result bits whose east pins lie beyond the
spine. At the spine's south-east corner 817 of them turn along the strip. M3,
M5 and M7 give 64.2 vertical tracks a micron, 56.8 after the M7 straps' via
stacks and 42.6 after the router's 25% reduction. At 80% fill the 817 bits need
24.0 um.

Timing budgets
~~~~~~~~~~~~~~

Every path is timed at SS, 0.63 V, 100 C for setup and at FF for hold, with 30
ps of setup and 8 ps of hold uncertainty and a 5% derate on cells and nets. The
SRAMs have only a typical timing view, so they take a 10% derate, and every
figure that rests on them is an estimate. Their clock to output is 218 ps, 240
ps derated.

================================  ==================================================
path                              budget
================================  ==================================================
merge, macro to stack register    240 ps macro, about 300 ps of select fan-out and
                                  mux, about 300 ps for wire and setup
west pin to west register         450 ps outside, so the west registers stand in the
                                  west strip
east register to east pin         400 ps outside, so the east registers stand in the
                                  east strip
spine register to register        at most about 350 um of wire
partition ports                   500 ps on each side of the boundary, because the
                                  partition registers its inputs in its first stage
                                  and drives its outputs from its last
================================  ==================================================

Port budgets count from the mean clock arrival at the top's registers of the
port's clock. The constraints give it as a reference pin, the clock pin of the
register nearest that mean, which is picked as they are read. The only
timing exceptions are the crossing between ``clk_reg`` and ``clk_core`` and the
asynchronous reset pins, each bounded by a maximum delay with no hold check.
There is no multicycle path.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the foot of the central channel on the south edge. The
channel has no rows, so the port's line runs about 125 um on M4 to M6 under the
spaced entry rule to the root buffer at the spine's south edge. From the root
the tree has two parts of its own:

* The partition trunk, an H on M6 and M7 with a root of its own beside the
  spine tree's root, so that its 500 um of wire does not load the spine's
  tree. One ``BUFx24`` branch buffer a half stands on the spine's centre line
  midway between its two columns of partitions, and one ``BUFx16f`` tap a
  column stands on the centre line at the column's clock pins. Each tap drives
  the two facing partitions (pipes ``p`` and ``p + 4``), whose pins lie 50 um
  below and above it. Every partition is four cells from the port.
* The spine tree, built by the tree builder over the 6,095 ``clk_core``
  registers and the 34 lane gates, with the partitions' pins taken off the net
  while it is built.

Both parts use LVT cells, and the lane gates are LVT too. LVT is not limited by
the specification, and at SS an LVT buffer is about a fifth faster than its
RVT twin. The tree holds about 400 cells.

The partitions' pins are the farthest sinks in delay, because each partition's
own tree adds 261 to 268 ps behind its pin (its timing view's clock tree path
at SS). Every pin lies 245 um along the spine from the root to its branch
buffer, 98 um on to its tap and 50 um across to the pin, so its path is set by
wire. M6 and M7 have 11.9 and 12.5 ohm/um against 19.3 on M5, and a stage of
100 to 250 um of M6 behind an LVT ``BUFx24`` or ``BUFx16f`` costs 40 to 100 ps
at SS. The trunk's root and three stages put the pins at 274 to 296 ps from
the port on the routed layouts, against 386 ps in release 1.1, and the
partitions' registers at about 550 ps.

The spine's registers are balanced among themselves alone. Spread over 820 um
and behind 34 gates, they get about ten levels from the builder. Its own
spacing stacked more between the root and the strips, so it may place its
buffers up to 180 um apart and clusters up to 40 registers within 80 um.

The builder balances the tree to its latest branch, and a gated branch
starts at its gate. Placement put some gates at one end of their registers:
the broadcaster's operation gate, which clocks 56 registers along the spine,
stood 374 um from its farthest register in the reduced outline (200 um in the
base one), and the builder hung a chain of ``BUFx4`` on it that made it the
latest branch, 674 ps late at the tree stage against a mean of 636 ps. Each
gate is therefore placed at the centre of its registers before the tree is
built, which halves that reach. Every gate, the broadcaster's and the
register port's included, is then sized by its load. The offset between the spine's and the partitions' registers counts only in the
boundary paths: retime registers into the partitions' inputs, and the
partitions' outputs into the result registers. On release 1.2's routed
layouts (attempt 10 in ``top-recovery-01``, late arrival at SS on the
router's extraction) the spine's registers come about 20 ps before the
partitions' registers in the base outline and about 70 ps before them in the
reduced one. Sign-off read those paths at +56.0 ps (base) and +33.8 ps
(reduced) of setup at SS and down to -0.1 ps of hold at FF (base), which
sets the last stage's hold margin below. Nothing else in the flow holds the
offset, and they are signed off as every other path.

Sign-off's insertion delay and skew count the top's own registers alone, not
the partitions' pins or registers. The insertion delay is their mean clock
arrival, midway between early and late, and the skew their spread. Both goals
of release 1.2 (500 ps and 65 ps at SS) are set on these figures.

The port registers are balanced to the mean of the top's ``clk_core``
registers within the sign-off bound of 50 ps, and the lane gates are sized by
their load after the tree is built. ``clk_reg`` has a tree of its own from its
port, beside ``clk_core``'s, over the register half of the register port.
Because the reference register is picked as the constraints are read, each
layout stage reads them again once the stage's wires are estimated or
extracted.
Read on the tree's cell delays alone, the reference came out 22 ps late in the
reduced outline, and output hold then took about 13,000 buffers in release
1.1.

Spine repeaters
~~~~~~~~~~~~~~~

The lanes' hops run up to 350 um on M4 and M6 between registers. With the
router's layer values (M4 20.3 ohm/um and 0.189 fF/um, M6 11.9 ohm/um and
0.176 fF/um), a hop of length ``L`` has a distributed wire delay of about
0.38 r c L^2, 180 ps for 350 um of M4. A repeater pays for itself where that
term over its segment equals its own delay, about 25 ps for a ``BUFx4`` at
SS, which gives a spacing of about 130 um on M4 and 180 um on M6. A hop of
200 to 350 um then wants one or two repeaters, and the spine's some 11,700
hops want about 20,000. The release 1.1 layouts hold 14,523 repeater cells from
global placement, 2,101 turn repeaters at the spine's corners and some 5,000
slew buffers. Of placement's cells, 11,526 in the base outline are inverters
in pairs side by side (5,763 pairs, 650 um2): each pair does one buffer's
work in two cells and two stage delays. The excess beyond the wire's need
lay there and in hold padding (8,554 cells base and 18,293 reduced), which
the tree and the stages below remove. Placement's slew buffers, repeater
buffers and inverter pairs were sized for release 1.1's tree and ideal
clocks. Release 1.2 takes them out at global route, keeping those at ports,
and the slew and setup repair put buffers back where the routes need them.
In the base outline 4,999 buffers and 5,763 pairs came out and 7,869 buffers
went back. That left 8,700 cells and 336 um2 fewer than with the pairs kept,
and setup on the routed database at +65.3 ps against +50.0 ps
(``top-recovery-01``, attempt 9).

Hold padding is sized at the tree stage on propagated clocks and at global
route with a margin of 10 ps, and much of what it adds on the global routes'
estimate is not needed on the routed wires. A last stage on the routed
database first gives setup slack beyond 45 ps back as smaller or slower
cells, the turn repeaters and the registers that setup repair made larger
included, and leaves the tree's cells and the lane gates as they are. It
then takes out every padding cell whose path keeps 16 ps of hold beyond the
cell's own delay, one cell a net in each of three rounds, routes the changes
and repairs setup and hold with a hold margin of 14 ps. The hold margins are
the sign-off hold target of 5 ps plus the 8.3 ps by which sign-off read hold
at FF below the router on the partitions' outputs into the result registers.
That gap belongs to this class alone: set endpoint by endpoint against the
router, sign-off read these paths 7 to 14 ps lower and the paths between the
spine's registers 0.7 ps lower, because its extraction puts 4 to 6% more
capacitance on the tree's nets into the lanes and not on the partitions'
trunk that launches the paths. The last repair therefore keeps 6 ps more,
20 ps, at the result registers, as a hold uncertainty on their clock pins for
the repair alone; 10 ps more cost the base outline 677 hold cells and its area
goal (``top-closing-01``).
The setup margin covers the release's setup goal of 26 ps and the 9 ps by
which sign-off read setup below the router on the first signed layout.
Sign-off reads input paths further below the router: through a port's driver
17 ps slower, from a reference register 13 ps later. Release 1.2's layout
stages therefore take every input's late budget 30 ps longer than the
constraints give it; the committed constraints and the hand-off keep the
specification's budgets (``top-recovery-01``).

Hand-off views
~~~~~~~~~~~~~~

The hand-off carries constraints in which every port budget is a plain number
for one mode and corner, resolved on the layout as sign-off's timer reads the
committed constraints. An input budget adds the late arrival at the reference
register to its ``-max`` figure and the early arrival to its ``-min`` figure,
and an output budget subtracts them. The top's timing models and the
constraints are made from sign-off's own parasitics of the same layout.

Timed with those constraints, each port group's worst setup and hold slack in
a model must lie within 12 ps of sign-off's figure, either way, at every
corner. The bound follows from what a model cannot hold:

* Driver. Sign-off drives every input, the clock ports too, with a
  ``BUFx2_ASAP7_75t_R`` into the port's routed net. A model holds that net as
  a lumped pin capacitance, so in a session with the model the driver sees no
  wire. This bullet first took the error to be under 11 ps, from the clock
  port's driver alone and from the assumption that every data input's first
  cell stands at its pin. Neither holds on the release layouts. The clock,
  reset, scan and ``scan_en`` pins stand on the south edge and the register
  port on the north edge, each at the foot of a channel, and the channels
  carry no logic, so each of their nets runs 117 to 165 um of wire to its
  first cell. ``clk_core`` must rise through the central channel, so its line
  is set by the floorplan itself. With the ``BUFx2`` into such a line the
  models read the ports up to 17.6 ps from sign-off at SS, most of it through
  the clock ports, and with no driver on any port within 1.7 ps
  (``handoff-02``). The 12 ps bound therefore does not follow for this
  floorplan, and the model check stands open (``signoff/pending``). A bound
  that holds needs either the driver's term into these lines derived here, or
  wide clock entries together with a pin plan in which each data port reaches
  a logic row within a few microns. Neither is in release 1.0, and
  ``handoff-02`` gives the trial of wide clock entries. Those lines were,
  however, heavier than the floorplan makes them: most of the register
  port's lines rose on M1, and scan inputs ran beside, under and over the
  clock core's line. Release 1.1 routes them again with spaced entry lines,
  as a metal-only change (``entry-eco-01``), and the models then lie within
  9.4 ps of sign-off in the base outline and 6.3 ps in the reduced one
  (``release-03``), so the 12 ps bound holds for this floorplan once the
  entry lines carry that rule. Release 1.2's first route put them back on
  M1, since the top's routes then started there, and the base model fell
  16.1 ps from sign-off; routed from M2 up, as the partition is, they lie
  within 10.0 ps in both outlines (``top-closing-01``).
* OCV derates. The model's check arcs hold the block's clock and data paths
  with the 5% derates applied inside it, and its delay arcs are written
  without them and take the timer's derate as a cell's would. Sign-off derates
  the same paths stage by stage with the same factors, so the derates add only
  5% of the driver's error, under 1 ps.
* SRAMs. Every port is registered in the spine, and the scan ports reach the
  partitions' first and last flip-flops only, so no port path passes an SRAM.
  Their typical-only view and its 10% derate add nothing at the ports.

The reset pins are bounded by a maximum delay that ignores clock latency,
which a model cannot express, because its recovery arcs fold in the clock
tree. Their figures are reported and left out of the bound. A model must also
hold every input at FF with a minimum input delay of 0 from the reference
register and no driving cell on the data inputs, so that the block needs no
drive or delay from the chip for hold.

Power
~~~~~

For IR analysis each ``fakeram_256x128`` takes 4 mW and each ``fakeram_256x64``
2.5 mW at full rate. The 3% static drop is shared between the levels, because
their drops add: 1.0% inside a partition and 2.0% at the top.

The partition has M1 and M2 rails, M5 and M6 straps, a grid over each SRAM and
its supply pins on M6. The top has rails in the spine and strips, M7 straps,
and M8 and M9 straps over the whole die that reach down to every partition's M6
pins. The top is fed from bumps of 16 um on a 50 um grid: VDD bumps on the grid
centred on the die, and VSS bumps on the same grid moved by 25 um in x and in y.
Bumps whose pad would reach past the die edge are left out.

The M8 and M9 straps are 2.0 um wide, the layers' widest, at a pitch of 50/7 um
(7.14 um) for each rail, with the VSS straps half a pitch from the VDD straps.
Because the pitch divides the bump pitch an odd number of times, the VSS bumps,
half a bump pitch away, also stand over straps of their own rail, and every pad
covers three straps of its rail. Each bump feeds its rail at points every 2 um
along each of those three straps, and these points are the sign-off's supply
sources. About 94% of the top's current is drawn by the partitions, about 84 mA
each, through their M6 pins, so the drop at the top is set by how well the M8
and M9 mesh spreads the bumps' current over the partitions.
