Integration notes
=================

These notes are for the chip top. They cover what LOVAGE-DPE expects of its
neighbours, and what the views handed over contain. Port names and formats are
in the interface specification.

Neighbours and edges
--------------------

The corner-turn reader sits against the west edge and drives the sample stream
(``smp_*``) with 330 ps of its own delay each way. The result consumer sits
against the east edge with 375 ps (``res_*``). Both streams are registered at
the block's edge, so the neighbours see one flop and a port buffer.

The beamformer's 520-bit write bus to the corner-turn memory enters on the
west edge (``pt_in``) and leaves on the east edge (``pt_out``) exactly three
cycles later. ``pt_in[i]`` and ``pt_out[i]`` are at the same height, bits
rising from south to north, with ``[259:0]`` over the south row of partitions
and ``[519:260]`` over the north row. This is the corner-turn memory's own bit
order, so it abuts the east edge pin for pin. The stations have no reset, and
neither of the block's resets stops the bus.

Clocks and resets
-----------------

``clk`` (1.0625 GHz) and ``ring_clk`` (100 MHz) enter on the west edge in the
spine band and are unrelated. Both resets are asynchronous, active low, and
synchronized inside. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with both clocks running.
The ring has no ready, so the host must offer no ring byte at the first four
``ring_clk`` edges after ``ring_rst_n`` rises. A core reset keeps the settings,
so the host can load the code table while the core is held in reset.

Configuration ring
------------------

The host writes and reads registers with four-byte packets on the ring. A
packet comes back at ``ring_out`` ten ring cycles after it went in (nine nodes
and the output register), with the taken bit set if its node accepted it. A
node that was busy, or whose core side was in reset, leaves the taken bit
clear, and the host must send the packet again. A node takes a second packet
only when its byte 0 arrives nine or more ring cycles after the first packet's
byte 0, which leaves five idle cycles after a four-byte packet. A read returns
the value fetched by the node's previous read, so the host reads a register by
sending the same read twice.

In normal use the settings are loaded with the sample stream stopped. A
settings write into a partition while gates are in flight marks those gates in
the result flags.

Power
-----

The top's M8 and M9 mesh is fed at the chip's bumps. The block's IR-drop
figures assume bump sites on a 25 um grid over the block, VDD and VSS
alternating along x: VDD at x = 25 + 50i um and VSS at x = 50i um, both at
y = 12.5 + 25j um from the block's lower left corner, each rail thus every
50 um in x and 25 um in y. Each bump has a pad of 12 um on the M9 strap of its
own net (VDD straps centred on x = 5 + 10k um, VSS on x = 10k um), and the
analysis feeds it at four points on that strap, 6 and 2 um either side of the
site. The first plan's pattern (one VDD and one VSS site every 50 um in both
directions) carries about 190 mW at 2% drop, under the 345 mW that the block
draws in its workload. The static drop budget is 3% per rail, shared as 1% in
a partition and 2% at the top.
