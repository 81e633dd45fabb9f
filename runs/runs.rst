.. ============================================================================
.. runs.rst: table of runs
.. ============================================================================

==============
Ceibo-ATU runs
==============

The table lists every run that decided something, with the stage it
reached. Slack is at the slow corner with 5% derates and the clock
uncertainty, worst over the clocks of the level, before the clock tree
unless stated. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane-place-1
     - fbcd8d2
     - atu_lane
     - detailed placement
     - -9.2
     - -9.2
     - +14.6 (ideal clocks)
     - not routed
     - not routed
     - 2,432 cells in 4,389 core
   * - top-synth-1
     - fbcd8d2
     - atu
     - synthesis; floorplan failed
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 7,630 cells before scan

lane-place-1
============

The partition was synthesized at a deskew depth of 30 into 15,187 cells
(2,177 um2), of which 3,937 flops were swapped for scan flops. The outline
of 222.7 x 19.71 um gives 58.3% utilization at the floorplan. After global
and detailed placement the worst setup path on ``core_clk`` ran from a
deskew head register through an inverter and the output buffer to
``deskew_data[35]``, 223 ps against the 214 ps left inside the partition by
its 650 ps output budget. Register-to-register paths had 97 ps in hand and
``lane_rclk`` paths 275 ps.

The clock tree step that followed stopped with RSZ-0060. Hold repair at the
lane inputs started at -367 ps: the PHY changes its data up to 350 ps after
the lane clock edge at the port, and the lane tree delays that edge by
about 380 ps at the input flops, so the rising edge falls inside the data
transition. Timing from the mean clock arrival hides this, because it adds
the same insertion to the launch. The input register was therefore moved
to the falling edge of the lane clock and retimed on the next rising edge,
which centres the sampling point in the data eye.

top-synth-1
===========

The top synthesized to 58,237 cells with the partitions and macros as
black boxes: 10,607 flops, 93 clock gates, 5,663 buffers and 6,371
inverters, most of the inverters on the outputs of QN-only flops. The
estimate was 20,000 cells and the first review 28,000. The cache valid and
LRU state with their read and update logic (about 16,000 cells), the flit
line buffer and staging (2,048 flops), the CRC trees (about 5,000 XOR
cells) and the output path registers account for most of the difference.
The die derived from the partition column, 349.9 x 175 um, left 118 um
east of the column, and the floorplan stopped with MPL-0034 on a replay
macro outside the core. The die is to be derived again from these areas.
