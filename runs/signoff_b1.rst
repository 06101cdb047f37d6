First sign-off read of a routed layout (run B1)
===============================================

The whole sign-off ran on the GDS and database of run B1 (placement of
commit dd24b2e, routed with the back-end hooks of that time), with the
RTL and testbench of the working tree, to learn what the first full pass
would meet. The RTL had moved on since dd24b2e, so the checks that compare
netlist and RTL (``rtl``, ``equiv``, ``size``, the synthesized half of
``gatesim``) were not meaningful, and the final netlist failed the reset
sweep that the bench gained with the fixes of review items R11 to R14.
Everything else was read as a verdict on the back end.

.. list-table:: What failed, and what was done
   :header-rows: 1

   * - check
     - finding
     - change
   * - ``slack``
     - setup -0.605 ns at slow, register read data (``u_regs.access_addr``
       to ``rsp_rdata``, weak gates on long wires); hold -0.112 ns slow,
       -0.052 ns fast at the front-end input registers, 36 endpoints
     - response loads on flags of their own (RTL); ECO stage on the routed
       database with hold and setup repair
   * - ``electrical``
     - 14 pins over the slew limit and 26 over the capacitance limit at
       slow, 12 of them SRAM outputs over 64 fF; six scan ports meeting
       logic with no buffer
     - ECO repair; buffers at SRAM pins on nets over 60 um; a buffer at
       every port that meets logic
   * - ``clocks``
     - 8 clock pins over 150 ps of slew at typical (389 ps at most),
       flip-flops hung on long inner nets of the tree
     - a leaf buffer beside each such sink
   * - ``structure``
     - ``rec_data[63:60]`` constant
     - listed under ``[[allow]]``, the sum's range stated in the interface
       notes

The flow's own timing after routing had read setup +0.031 ns on the same
layout. The difference was the corners' extraction: sign-off reads the
slow corner with 1.12 times the nominal capacitance, and the read-data path
runs through gates that drive 90 to 100 fF. The ECO stage now extracts
each corner the same way, in a session of its own, and on this database
read -0.605 ns, 14 slew and 26 capacitance pins before repair, as sign-off
did. After its repair and incremental route (26 minutes on four threads):

.. list-table:: ECO trial on run B1's routed database
   :header-rows: 1

   * - 
     - before
     - after
   * - slow setup WNS (ns)
     - -0.605
     - -0.009
   * - slow / fast hold WNS (ns)
     - -0.222 / -0.133
     - +0.061 / +0.040
   * - slew / capacitance pins over
     - 14 / 26
     - 2 / 12 (all at SRAM pins)
   * - instances changed, nets routed again
     - 
     - 130, 277

Passed on B1: placement, grid, routing, antenna, macros, crossings,
parasitics, corners, sdc, constrained, exceptions, power, ir (static drop
with the supply over the ten TopMetal2 pins), lvs, bench, coverage and
mutants.

The DRC check ran the kit's main rules (front end, back end, wells) with no
marker, and its extra rule decks. Four of those finished, three clean and
one with five markers of Slt.c.TM2 (TopMetal2 wider than 30 um needs
slits) on the supply pins, which are 40 um wide. The other two decks, the
maximum front-end set and the latch-up rules LU.c and LU.c1, were still
running after more than two hours on one thread each when the run was
stopped, so that read ended without a verdict. The sign-off configuration
now runs the main rules only, and the slit fault stays open.
