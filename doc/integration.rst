Integration notes
=================

Biebrza-DMS is a flat ASAP7 block with two clock domains. The die carries two
instances, each on its own vertical stripe, with the sensor front end abutting
the west edge and the tone block abutting the east edge. This page lists what
the chip integrator needs beyond the interface specification.

Views
-----

``make`` targets build every view from the RTL and the flow scripts in this
repository; nothing of a run is committed.

==============  ==========================================================
View            Made by
==============  ==========================================================
netlist         synthesis (``make synth``), then the routed netlist
SDC             ``constraints/func.sdc`` and ``constraints/shift.sdc``
DEF, ODB        ``make place``, ``make cts``, ``make route``, ``make final``
GDS             ``make final``, streamed with the platform's layer map
LEF, Liberty    not written yet; to be written from the routed database,
                one corner a session
SPEF            extracted by ``signoff`` from the routed database
==============  ==========================================================

The memory views are the kit's fakeram macros, whose Liberty is typical only.
Every timing figure that rests on them is an estimate, and the constraints
derate them by 10% rather than 5%.

Clocks and resets
-----------------

====================  ===========  ==========================================
Port                  Period       Notes
====================  ===========  ==========================================
pix_clk               1.0 ns       tree rooted on the west edge
fab_clk               1.0 ns       tree kept inside the bus span
both, scan shift      10 ns        scan_en high
====================  ===========  ==========================================

The clocks are asynchronous and no path crosses between them, so the top-level
SDC needs no exception between them. Both resets are synchronous and active
low; each is sampled at its port by registers that clone it, so the reset net
from the chip needs to meet only the 500 ps input budget.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, as
the constraints set them through ``at_mean_arrival``.

==================  ==============  ==============  ==========================
Ports               Input delay     Output delay    Neighbour
==================  ==============  ==============  ==========================
raw_*               450 ps          450 ps          sensor front end (west)
rgb_*               400 ps          400 ps          tone block (east)
stat_*              550 ps          550 ps          fabric (south, north)
pix_rst_n,          500 ps                          chip reset
fab_rst_n
scan_*              3.0 ns          3.0 ns          test controller (shift)
==================  ==============  ==============  ==========================

Every port is driven by a BUFx2 and loads 10 fF in the constraints.

Statistics bus
--------------

The bus enters on the south edge and leaves on the north edge in the fabric's
bit order: stat_*_data[0] is westmost, the data bits rise eastward and the
sideband bits follow east of data bit 255. Each bit has the same x position on
both edges, so two instances stacked north to south abut bit for bit. The pins
sit on M5 and M7 inside a span about 40 um wide near the middle of the die.

Scan
----

Every flop is an SDFH scan flop after the floorplan stage, stitched by location
into 27 pixel-domain chains of 706 or 707 flops and one fabric-domain chain of
612 (the limit is 800). Within a chain the flops of one clock gate follow each
other. SDFH has only an inverting output, so every chain inverts: a tester
expects the shifted-out stream inverted once for each flop. scan_en also drives
the test enable of every clock gate.

Power
-----

The power mesh is on M8 and M9 with block pins on M9. The static IR-drop target
is 3% of 0.63 V on each rail, with 5 mW for each 256x256 macro, 3 mW for the
256x128 and 2 mW for the 256x64. In a hierarchy this share adds to the chip
grid's own drop.
