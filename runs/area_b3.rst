Standard-cell area by class (run B3)
====================================

The standard cells of run B3 take 0.98 mm2 at synthesis, not counting the
0.66 mm2 of buffers that synthesis leaves and the floorplan removes
(``REMOVE_ABC_BUFFERS``). They take 1.27 mm2 placed, 1.44 mm2 once the
clock tree stands, 1.45 mm2 routed and 1.45 mm2 in the final layout. The
macros (1.28 mm2) and the fill are kept out of these figures.

Each cell was put in a class by ``make area-report`` on the stage's
database. The class follows from the name that synthesis, the flow or one
of its hooks gives the cell, and from its master: the resizer's names
(``fanout``, ``wire``, ``load_slew``, ``max_cap``, ``rebuffer``, ``hold``,
``input``, ``output``), the tree builder's (``clkbuf``, ``delaybuf``,
``clkload``), the antenna repair's (``ANTENNA``), and those of the flow's
hooks (``port_buffer``, ``sram_pin_buffer``, ``tree_sink_buffer``,
``clk_macro``, ``macro_diode``). A cell of a synthesized name counts as
the design's own only where no tool made it. Tie cells are known by their
master and clock gates by the Liberty attribute. The report fails on a
cell that fits no class, and none was left on any of the five databases.
The tables below were written by ``scripts/area_report/area_table.py``
from the five reports (``make area-table``).

.. list-table:: Standard-cell area in um2 (cells) by class and stage
   :header-rows: 1

   * - class
     - synthesis
     - placement
     - clock tree
     - routed
     - final
   * - logic
     - 470,860 (52,932)
     - 470,913 (52,932)
     - 470,977 (52,932)
     - 471,016 (52,932)
     - 471,093 (52,932)
   * - flip-flops
     - 509,875 (10,408)
     - 661,053 (10,408)
     - 661,057 (10,408)
     - 661,058 (10,408)
     - 661,060 (10,408)
   * - clock gates
     - 216 (7)
     - 216 (7)
     - 216 (7)
     - 216 (7)
     - 216 (7)
   * - tie cells
     - 15 (2)
     - 81,191 (11,187)
     - 81,191 (11,187)
     - 81,191 (11,187)
     - 81,191 (11,187)
   * - synthesis buffers
     - 655,457 (66,980)
     - 0
     - 0
     - 0
     - 0
   * - fanout repair
     - 0
     - 44,213 (6,044)
     - 45,026 (6,037)
     - 45,046 (6,033)
     - 45,166 (6,033)
   * - slew and capacitance repair
     - 0
     - 11,699 (740)
     - 11,750 (739)
     - 11,752 (739)
     - 11,917 (746)
   * - setup repair
     - 0
     - 93 (3)
     - 459 (21)
     - 628 (29)
     - 628 (29)
   * - hold repair
     - 0
     - 0
     - 8,736 (535)
     - 9,177 (562)
     - 13,358 (818)
   * - port buffers
     - 0
     - 1,657 (228)
     - 1,901 (242)
     - 1,901 (242)
     - 1,916 (242)
   * - SRAM-pin buffers
     - 0
     - 0
     - 13,145 (905)
     - 13,145 (905)
     - 13,145 (905)
   * - clock tree
     - 0
     - 0
     - 123,651 (2,726)
     - 123,651 (2,726)
     - 123,651 (2,726)
   * - clock tree dummy loads
     - 0
     - 0
     - 16,914 (1,271)
     - 16,914 (1,271)
     - 16,914 (1,271)
   * - tree sink buffers
     - 0
     - 0
     - 4,627 (102)
     - 4,627 (102)
     - 4,627 (102)
   * - SRAM clock branch
     - 0
     - 0
     - 1,820 (67)
     - 1,820 (67)
     - 1,820 (67)
   * - SRAM antenna diodes
     - 0
     - 0
     - 0
     - 6,537 (1,201)
     - 6,537 (1,201)
   * - antenna repair diodes
     - 0
     - 0
     - 0
     - 370 (68)
     - 539 (99)
   * - total
     - 1,636,424 (130,329)
     - 1,271,034 (81,549)
     - 1,441,470 (87,179)
     - 1,449,051 (88,479)
     - 1,453,777 (88,773)
   * - macros (not in the total)
     - 1,279,633 (14)
     - 1,279,633 (14)
     - 1,279,633 (14)
     - 1,279,633 (14)
     - 1,279,633 (14)
   * - fill (not in the total)
     - 0
     - 0
     - 0
     - 1,899,973 (537,574)
     - 1,895,246 (536,310)

Where the area goes
-------------------

From synthesis to the final layout the cells grow by 0.47 mm2. The logic
itself stays at 0.47 mm2 throughout, since the resizer's upsizing adds
only 233 um2. The largest steps are these:

- Scan replacement at the floorplan turns each of the 10,408 flip-flops
  into its scan twin (``sg13g2_sdfrbpq``, 63.5 um2 against 49.0 um2),
  which adds 0.15 mm2.
- The clock tree, its dummy loads, the sink buffers on inner tree nets and
  the SRAM clock branch add 0.15 mm2, of which 0.12 mm2 are the tree
  builder's 2,726 buffers.
- Tie cells add 0.08 mm2. Synthesis leaves two, and the floorplan gives
  every tied pin a cell of its own: 8,285 tie-high cells hold the reset pin
  of a flip-flop without a reset (every flip-flop of the kit has
  ``RESET_B``), and 2,891 tie off SRAM pins.
- The electrical repair adds 0.06 mm2, nearly all of it at placement,
  where it found 1,047 fanout violations and inserted 6,788 buffers in
  1,455 nets.
- Hold repair, the SRAM-pin buffers and the antenna diodes add 0.01 mm2
  each. Setup repair adds 628 um2 in 29 buffers.

Placement accounts for 0.29 mm2 of the growth, the clock tree stage for
0.17 mm2, global and detailed routing for 0.008 mm2 (mostly the SRAM
diodes) and the ECO stage for 0.005 mm2 (256 hold cells and 7 buffers for
slew and capacitance).

Classes set by the flow
-----------------------

Flip-flops, logic and clock gates are the design's. The following classes
are set by the flow rather than by the design:

- Tie cells come from the floorplan's tie repair, which runs because
  ``SKIP_REPAIR_TIE_FANOUT`` is left at 0. It places one cell for each
  tied pin, so their count is the count of tied pins.
- Fanout repair (0.045 mm2) enforces the fanout limit of 8, the Liberty's
  ``default_max_fanout``. ``scan_en`` alone takes 1,858 of the 6,033
  buffers, because the flow reads the SDC with ``scan_en`` free so that
  placement builds its tree, and that tree reaches the scan-enable pins of
  10,408 flip-flops 8 at a time.
- The clock tree (0.124 mm2) is built of ``sg13g2_buf_16`` alone, 45.4 um2
  each, since no ``CTS_BUF_LIST`` is given and the tree builder chose that
  cell for root, trunk and leaves. ``CTS_CLUSTER_SIZE`` of 8 sets 1,444
  leaf buffers for the 9,316 register sinks of ``clk``. The tree builder
  added 1,271 dummy loads (0.017 mm2) to balance the clusters.
- Hold repair (818 cells, 0.013 mm2) is set by ``HOLD_SLACK_MARGIN``
  (0.04 ns, at the tree and global route) and ``ECO_HOLD_MARGIN`` (0.05 ns).
- The SRAM-pin buffers (905, 0.013 mm2) follow the post-tree hook's rule
  of one buffer for each SRAM pin whose net reaches beyond 60 um. The SRAM
  antenna diodes (1,201, 0.007 mm2) follow the route hook's rule of one
  diode for each SRAM input and for each gate that an SRAM drives.

Buffer trees
------------

Each inserted buffer was followed up through the other inserted buffers
to the net that a cell of the design or a port drives. The final layout
has 12,939 inserted buffers on 2,642 such nets. ``clk``, ``ring_clk``
and the seven gated clocks hold the clock tree. ``scan_en`` and the core
reset are next. The core reset (``_118043_``) is driven by the multiplexer
that passes ``rst_n`` in test mode and reaches 2,086 reset pins. The valid
flags of the FFT stages follow, which synthesis had already buffered most
(725 buffers on ``u_fft.u_stage5.valid_0`` before the floorplan removed
them).

.. list-table:: Root nets with the most inserted buffers, final
   :header-rows: 1

   * - root net
     - driver
     - buffers
     - area (um2)
     - by class
   * - ``clk``
     - port ``clk``
     - 3,206
     - 110,390
     - clock tree 2,015, clock tree dummy loads 1,053, tree sink buffers 71, SRAM clock branch 67
   * - ``scan_en``
     - port ``scan_en``
     - 1,871
     - 14,818
     - fanout repair 1,858, setup repair 10, slew and capacitance repair 2, port buffers 1
   * - ``_118043_``
     - ``_201314_`` (sg13g2_mux2_2)
     - 375
     - 3,090
     - fanout repair 368, setup repair 4, slew and capacitance repair 2, hold repair 1
   * - ``u_consist.pipe_clk``
     - ``u_consist.u_pipe_gate.u_cell`` (sg13g2_slgcp_1)
     - 329
     - 12,512
     - clock tree 235, clock tree dummy loads 88, tree sink buffers 6
   * - ``u_fft.u_stage5.valid_0``
     - ``u_fft.u_stage5.valid_0$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - 253
     - 1,836
     - fanout repair 253
   * - ``u_regs.config_clk``
     - ``u_regs.u_config_gate.u_cell`` (sg13g2_slgcp_1)
     - 155
     - 5,376
     - clock tree 96, clock tree dummy loads 51, tree sink buffers 8
   * - ``u_epoch.snap_clk``
     - ``u_epoch.u_snap_gate.u_cell`` (sg13g2_slgcp_1)
     - 154
     - 5,525
     - clock tree 93, clock tree dummy loads 44, tree sink buffers 17
   * - ``u_fft.u_stage6.valid_0``
     - ``u_fft.u_stage6.valid_0$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - 123
     - 893
     - fanout repair 123
   * - ``ring_clk``
     - port ``ring_clk``
     - 79
     - 3,025
     - clock tree 65, clock tree dummy loads 14
   * - ``u_consist.band_clk``
     - ``u_consist.u_band_gate.u_cell`` (sg13g2_slgcp_1)
     - 75
     - 3,003
     - clock tree 65, clock tree dummy loads 10
   * - ``u_consist.record_clk``
     - ``u_consist.u_record_gate.u_cell`` (sg13g2_slgcp_1)
     - 72
     - 3,146
     - clock tree 69, clock tree dummy loads 3
   * - ``clear``
     - ``u_regs.clear$_DFF_PN0_`` (sg13g2_sdfrbpq_1)
     - 70
     - 508
     - fanout repair 70

Not checked
-----------

The classes go by name, so a cell that the resizer upsized in place stays
in its class, and the upsizing counts as logic or flip-flops. No B3
database held a latch, a tap or a cell of the resizer's ``split`` name,
which the report also takes as setup repair. How much of the clock tree,
hold and tie area a smaller clock buffer, a smaller margin or shared tie
cells would give back was not tried.
