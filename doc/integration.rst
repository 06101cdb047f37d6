Drogue-SPM integration
======================

Drogue-SPM is placed as a hard block of 2656 by 1978 um (die), the outline
fixed at RTL freeze. Its core is 2636 by 1958 um, 2635.68 by 1954.26 um once
snapped to whole sites (0.48 um) and rows (3.78 um). The core lies 10.08 um
inside the die at the west edge, 10.24 um at the east edge, 11.34 um at the
south edge and 12.40 um at the north edge. The positions below are read from
the placed database of run P9, the first placement on this outline.

Two neighbours abut the north edge: the correlator bank over the west half
and the front end over the east half. The register ring, the alarm output,
the resets, the ring clock and the test ports leave at the west edge. The
supply enters at the south edge only. The east edge has no pins.

.. list-table:: Edges
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, west half
     - correlator bank: ``ch_valid``, ``ch_data``, ``rec_valid``,
       ``rec_data``, ``rec_ready``
     - Metal4
   * - north, centre
     - ``clk``
     - Metal4
   * - north, east half
     - front end: ``fe_valid``, ``fe_data``, ``fe_gain``
     - Metal4
   * - west
     - ``alm_*``, ``ring_*``, ``rst_n``, ``ring_rst_n``, ``ring_clk``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal3
   * - south
     - five ``VDD`` and five ``VSS``
     - TopMetal2

Signal pins are 0.30 by 1.00 um, on the die edge.

North edge
----------

The pins face the neighbours in the order of the neighbours' ports, which
is the order of the port table of the Drogue-SPM interface specification
(section Ports), with every bus running from bit 0 at the west end. The
pin order file lists the north pins from west to east. It is written from
the two lists below: the correlator bank's ports, then ``clk``, then the
front end's ports, each bus expanded bit by bit from bit 0. It holds 201
names, and the layout check compares the placed north pins with it, one by
one.

.. list-table:: Correlator bank, west to east
   :header-rows: 1

   * - port
     - bits
     - direction at Drogue-SPM
   * - ``ch_valid``
     - 1
     - in
   * - ``ch_data[0]`` to ``ch_data[23]``
     - 24
     - in
   * - ``rec_valid``
     - 1
     - out
   * - ``rec_data[0]`` to ``rec_data[63]``
     - 64
     - out
   * - ``rec_ready``
     - 1
     - in

.. list-table:: Front end, west to east
   :header-rows: 1

   * - port
     - bits
     - direction at Drogue-SPM
   * - ``fe_valid``
     - 1
     - in
   * - ``fe_data[0]`` to ``fe_data[71]``
     - 72
     - in
   * - ``fe_gain[0]`` to ``fe_gain[35]``
     - 36
     - in

The 91 correlator pins are spread evenly from 40 um east of the core's west
edge to 100 um short of the centre (x 49.92 to 1227.84 um in die
coordinates, about 13.1 um apart). ``clk`` stands at the centre (x
1328.16 um). The 109 front-end pins are spread evenly from 100 um east of
the centre to 40 um short of the core's east edge (x 1428.00 to 2605.92 um,
about 10.9 um apart). The placer rounds each position to the Metal4 track grid (0.48 um).

West edge
---------

The west pins sit in the north band, above the west macro column, from
10 um above the band's lower edge to 10 um below the core's top edge (y
1725.78 to 1955.52 um, about 4.8 um apart). The band is the top 250 um of
the core. From south to north:

.. list-table:: West edge, south to north
   :header-rows: 1

   * - group
     - pins
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
   * - resets and ring clock
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[7]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[7]``
   * - alarm
     - ``alm_ready``, ``alm_valid``, ``alm_vector[0]`` to ``alm_vector[7]``

The alarm comes last, nearest the consistency unit in the north band.
Scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 6
are in the ``clk`` domain and chain 7 in the ``ring_clk`` domain.

South edge and supply
---------------------

The supply pins are the block's only supply connections. Each is 30 um wide
on TopMetal2, the widest shape that the kit's slit rule (Slt.c.TM2) allows
without slits, reaches the die's south edge, and is centred on a TopMetal1
strap of its own net. The pin centres lie at x 130.08, 375.08, 690.08,
935.08, 1180.08, 1425.08, 1740.08, 1985.08, 2230.08 and 2545.08 um. They alternate, ``VDD`` first from the west, one in
each tenth of the core's width. A ``VDD`` pin runs up into the southern
``VDD`` strap of TopMetal2 (it reaches about 30 um into the die). A ``VSS``
pin stops 5 um short of that strap and joins its TopMetal1 strap through
TopVia2 cuts. The top level must reach each pin on TopMetal2 and keep its own
TopMetal2 5 um from the block's wherever they run side by side for more than
50 um (rule TM2.bR).

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - TopMetal2
     - east-west straps, ``VDD`` and ``VSS`` pairs 5 um apart
     - 10 um
     - 70 um a pair
   * - TopMetal1
     - north-south straps over the whole die height, nets alternating
     - 8 um
     - 70 um a net
   * - Metal5
     - east-west stripes over each SRAM, across its Metal4 ``VDD!``,
       ``VDDARRAY!`` and ``VSS!`` pins
     - 1.6 um
     - 10 um a pair
   * - Metal1
     - rails along the rows, with via stacks to TopMetal1
     - 0.44 um
     - rows

Signals route on Metal2 to TopMetal1, with Metal1 for cell pins. TopMetal2
carries no signal. The grid is sized in the Drogue-SPM specification
(section Floorplan, Power grid) for the workload power that run B3 measured,
118.4 mW (98.7 mA a rail at 1.2 V): an estimated static drop of 9.7 mV on
``VDD`` and 15.2 mV on ``VSS`` within the 19.2 mV (1.6%) budget, and no
layer or cut above 70% of its current density limit at 1.25 times that
current. Run B3 measured 1.20% on ``VSS`` at the workload and 1.50% at 1.25
times it.
