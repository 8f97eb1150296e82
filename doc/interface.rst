Portlaw-SRH interface
=====================

This is what you see at the ports and registers of ``srh_top`` and at the
partition boundary of ``srh_pipe``. The function behind it (table formats,
binding-SID rules, status codes) is in the specification.

Top ports
---------

Pipe ``p`` (0 to 7) owns bit ``p`` of each 1-bit-per-pipe port and the slice
``[W*p + W-1 : W*p]`` of each wider one.

=====  ================  =====  =========  ==========================================
edge   port              dir    width      meaning
=====  ================  =====  =========  ==========================================
west   desc_valid        in     8          a descriptor for pipe ``p`` this cycle
west   desc_data         in     8 x 96     descriptor (color, endpoint, flow hash, tag)
east   stack_valid       out    8          a result of pipe ``p`` this cycle
east   stack_tag         out    8 x 24     the descriptor's tag
east   stack_status      out    8 x 2      0 push, 1 no policy, 2 drop nesting,
                                           3 drop overflow
east   stack_count       out    8 x 4      labels to push, 0 to 12
east   stack_labels      out    8 x 240    label ``i`` in bits ``20i+19:20i`` of the
                                           pipe's slice, label 0 on top
north  reg_req           in     1          request, four-phase handshake
north  reg_write         in     1          1 write, 0 read
north  reg_addr          in     24         word address
north  reg_wdata         in     32         write data
north  reg_ack           out    1          acknowledge
north  reg_rdata         out    32         read data, valid while ``reg_ack`` is 1
south  clk_core          in     1          core clock, 1.0 GHz
south  clk_reg           in     1          register port clock, 100 MHz
south  rst_core_n        in     1          core reset, active low, asynchronous
south  rst_reg_n         in     1          register port reset, active low,
                                           asynchronous
south  scan_en           in     1          scan shift enable and clock-gate test
                                           enable
south  scan_in           in     70         chain inputs, 8p to 8p+7 in pipe ``p``,
                                           64 to 69 in the spine
south  scan_out          out    70         chain outputs
=====  ================  =====  =========  ==========================================

Descriptors and results
-----------------------

``desc_valid``, ``desc_data`` and all ``stack_*`` ports are synchronous to
``clk_core``. The parser may present a descriptor on every pipe in every
cycle. Each descriptor gives exactly one result on the same pipe 16 cycles
later, and results of one pipe leave in the order of their descriptors.
``stack_valid[p]`` is 1 for exactly one cycle per result.

The east pin registers of a pipe load only with a result, so ``stack_tag``,
``stack_status``, ``stack_count`` and ``stack_labels`` of pipe ``p`` hold the
last result while ``stack_valid[p]`` is 0. Before the first result after power
up or after a core reset they are undefined. Configuration operations never
appear at the east pins.

Register port
-------------

The register port is synchronous to ``clk_reg``, with 5 ns on each side of the
pins. A transfer has four phases:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   valid, and hold them stable until ``reg_ack`` rises.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is 1. For a write, and whenever ``reg_ack`` is 0, it is 0.
#. You drop ``reg_req``.
#. The block drops ``reg_ack``. You may raise the next request in the cycle
   after you see ``reg_ack`` at 0.

A pipe operation costs two synchronizer passes each way plus the wait for an
idle slot and the 12 cycles through the pipe. With an idle slot in every
addressed pipe, ``reg_ack`` rises on the fourth or fifth ``clk_reg`` edge after
the edge that takes the request, and for a spine register on that edge.

Address map
~~~~~~~~~~~

================  ======================================================
``reg_addr``      target
================  ======================================================
23:20 = 0         spine registers, answered by the register half
23:20 = 1 to 8    pipe ``reg_addr[23:20] - 1``, offset ``reg_addr[19:0]``
23:20 = 9 to 14   no target: reads return 0, writes have no effect
23:20 = 15        all eight pipes, offset ``reg_addr[19:0]``, writes
                  only. A read returns 0 and has no effect.
================  ======================================================

Offsets that are not listed below read 0 and ignore writes. Reserved bits read
0 and ignore writes.

Spine registers
~~~~~~~~~~~~~~~

======  ==========  ======  =====  ===================================================
offset  register    access  reset  fields
======  ==========  ======  =====  ===================================================
0x0     ID          RO      n/a    31:8 ``0x535248``, 7:0 ``BSID_STAGES``
0x1     STATUS      RW1C    0      0 ``CORE_RESET``: a core reset was seen by the
                                   register half since this bit was last cleared
======  ==========  ======  =====  ===================================================

The spine registers belong to the ``clk_reg`` domain and are cleared by
``rst_reg_n``.

Pipe registers
~~~~~~~~~~~~~~

=============  ============  ======  =====  ============================================
offset         register      access  reset  fields
=============  ============  ======  =====  ============================================
0x00           CONTROL       RW      0      0 ``ENABLE``
0x01           BSID          RW      0      11:0 ``BASE``, 16 ``RANGE_ENABLE``
0x08 to 0x0F   STAGE0 to 7   RW      none   staging row bits ``32k+31:32k`` for STAGEk,
                                            undefined until written
0x10           COMMIT        WO      n/a    7:0 ``ROW``, 10:8 ``TABLE``, reads 0
=============  ============  ======  =====  ============================================

Pipe registers are cleared by ``rst_core_n`` (except the staging register,
which has no reset). A write to ``COMMIT`` copies staging bits into one table
row:

=====  =======================  ==============================================
TABLE  table                    staging bits written
=====  =======================  ==============================================
0      key, way 0               63:0
1      key, way 1               63:0
2      policy row, way 0        127:0
3      policy row, way 1        127:0
4      segment list             255:0 (low macro 127:0, high macro 255:128)
5      nested list              127:0, into both binding-SID stages' macros
6, 7   none                     no effect
=====  =======================  ==============================================

Where requests meet
-------------------

==================================================  ==================================================
case                                                outcome
==================================================  ==================================================
descriptor and commit on the same table row         A descriptor ahead of the commit in the pipe sees
                                                    the old row and one behind it the new row. This
                                                    holds for each macro, and for the nested list in
                                                    both stages.
key row and its policy row                          Written by two commits. A descriptor between them
                                                    sees one new and one old row. Follow the order in
                                                    the specification, section Configuration.
``BSID`` write and descriptors in flight            Each descriptor sees exactly one value of ``BSID``
                                                    in every stage and in the result check: the old
                                                    one if it is ahead of the write, the new one if it
                                                    is behind.
``CONTROL`` write and descriptors                   A descriptor behind the write in the pipe sees the
                                                    new ``ENABLE``. One ahead sees the old.
broadcast while a pipe receives a descriptor        The operation waits in the core half for that
every cycle                                         pipe's next idle slot and is acknowledged only
                                                    when every pipe has completed it. Pipes may take
                                                    it in different cycles, and the order among them
                                                    is free.
``rst_reg_n`` during a transfer                     See the specification, section Resets. An
                                                    operation not yet in a slot is cancelled, one in a
                                                    slot completes in its pipe. A broadcast may thus
                                                    reach only some pipes. The next transfer after the
                                                    reset completes with its own data.
``rst_core_n`` during a transfer                    The register half withdraws the request and
                                                    acknowledges it after the reset with read data 0
                                                    and ``STATUS.CORE_RESET`` set, or acknowledges it
                                                    normally if the completion had already crossed.
                                                    Every pipe is disabled either way.
descriptor in the cycle that ``rst_core_n`` is      Dropped. No result leaves for it.
asserted or before the stated first cycle
==================================================  ==================================================

Partition boundary
------------------

Each ``srh_pipe`` partition has these ports, all synchronous to ``clk_core``.
Inputs are registered in the partition's first stage and outputs come from its
last-stage registers.

===========  =====  =====  ==================================================
port         dir    width  meaning
===========  =====  =====  ==================================================
clk_core     in     1      core clock
rst_n        in     1      synchronous reset from the spine's reset tree
scan_en      in     1      scan shift enable
scan_in      in     8      chain inputs
scan_out     out    8      chain outputs
in_valid     in     1      a descriptor in this slot
in_cfg       in     1      a configuration operation in this slot
in_data      in     96     descriptor, or operation when ``in_cfg`` is 1
out_valid    out    1      a result in this slot
out_cfg      out    1      a completion in this slot
out_tag      out    24     result tag
out_status   out    2      result status
out_count    out    4      result count
out_stack    out    240    result labels, or read data in bits 31:0 of a
                           read's completion
===========  =====  =====  ==================================================

``in_valid`` and ``in_cfg`` are never both 1. An operation is coded on
``in_data`` as below, and comes out 12 cycles later with ``out_cfg`` set and
``out_valid`` clear. A read's completion holds the read data in
``out_stack[31:0]``, and on an idle slot both flags are 0. All other outputs,
and ``out_stack[31:0]`` of other completions, are then undefined.

=======  ===========  ===================================================
bits     field        meaning
=======  ===========  ===================================================
95:94    op           1 write, 2 read, 0 and 3 no effect
93:52    reserved     0
51:32    offset       ``reg_addr[19:0]``
31:0     data         write data
=======  ===========  ===================================================
