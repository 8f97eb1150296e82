Integration notes
=================

Portlaw-SRH is delivered as one hard block, ``srh_top``, with its eight
``srh_pipe`` partitions already placed inside it. This note gives what you need
to place it in the chip, to time it against its neighbours, and to bring it up.

Views
-----

``make`` builds every view from the repository. The Makefile writes them under
``build/``, which you should link to a folder outside the checkout.

===========================  ===================================================
view                         file
===========================  ===================================================
partition GDS                ``build/srh_pipe/final.gds``
partition abstract           ``build/srh_pipe/views/srh_pipe.lef``
partition timing             ``build/srh_pipe/views/srh_pipe_{SS,TT,FF}.lib``
partition netlist            ``build/srh_pipe/final.v``
top GDS, partitions merged   ``build/srh_top/eco/final.gds``
top DEF                      ``build/srh_top/eco/final.def``
top netlist                  ``build/srh_top/eco/final.v``
constraints                  ``constraints/srh_top.{func,shift}.sdc`` and
                             ``constraints/srh_pipe.{func,shift}.sdc``
===========================  ===================================================

The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram_256x128``. They have
no GDS and a typical timing view only, so they are black boxes in the GDS and
every timing figure that passes through them is an estimate with a 10% derate.

Outline and pins
----------------

The base outline is 819.50 x 350.46 um. The reduced outline, for the
deeper-buffer variant of the packet memory manager, is 18 um shorter and takes
the strip from the north edge. Descriptor pins on the west edge and stack pins
on the east edge lie between y = 0 and the reduced outline's height, in pipe
order, and keep their exact positions in both outlines. The clock, reset and
scan pins on the south edge keep theirs too. The register port's pins on the
north edge keep their order and move down with the edge.

Pins are on M4 and M6 on the west and east edges. The block routes signals on
M1 to M7. M8 and M9 carry its power grid, and you connect to it at the bumps
listed in the specification, section Power.

Timing
------

Port budgets count from the mean clock arrival at the block's port registers,
so you need not allow for the block's insertion delay in your own budget. That
insertion delay from the ``clk_core`` pin is about 710 ps at the west pin
registers and 725 ps at the east ones at SS, against a mean of 658 ps over all
``clk_core`` registers (``top-route-01``, estimates). The port registers lie
within 27.4 ps of that mean at SS (``top-eco-01``).

=================  =========  ================================================
port group         clock      budget outside the block
=================  =========  ================================================
``desc_*``         clk_core   450 ps input delay
``stack_*``        clk_core   400 ps output delay
``reg_*``          clk_reg    5 ns each way
=================  =========  ================================================

The two clocks are asynchronous, and the block holds its own synchronizers.
The reset pins are asynchronous. Each must be held low for 40 ns with both
clocks running, as the specification's section Resets states.

Bring-up
--------

After both resets, every pipe is disabled and returns "no policy". Write each
pipe's tables through the staging register and ``COMMIT`` (or broadcast them
to all pipes at address field 15), write ``BSID``, then set
``CONTROL.ENABLE``. Register writes take idle descriptor slots, so the
configuration of a pipe that receives a descriptor in every cycle waits until
the stream pauses.
