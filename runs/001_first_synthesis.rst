Run 001: first synthesis and the lane count
===========================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
8.695 ns clock, every register kept, the LEF wire model and eight lanes, as
the plan first set them. The netlist held 54,144 cells and 10,552 registers,
against a planned 31,500 placed cells. Synthesis with the unit hierarchy kept
gave the counts below (within about 1% of the flat netlist).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan estimate
   * - Vote lane, each
     - 3,327
     - 680
     - 1,900
   * - Fitter
     - 11,918
     - 1,601
     - 8,000
   * - Peak finder and queue
     - 8,890
     - 1,972
     - 1,500
   * - Output link
     - 2,985
     - 630
     - 1,500
   * - Ingress
     - 1,043
     - 226
     - 1,200
   * - Broadcast
     - 473
     - 140
     - 300
   * - Hit store
     - 166
     - 87
     - 300

The lanes are larger than planned mainly because each flagged vote carries its
bin's two coefficients down the pipeline to the peak finder (160 registers a
lane), which the plan's estimate left out and the specification needs so that a
coefficient write after a vote never changes that vote's candidate. The queue
keeps 135 bits an entry (coefficients and fitter settings of its batch), and
the fitter keeps a 256-bit trim mask and a prefetch buffer so its schedule never
depends on when hits are written.

Decision
--------

The requirements allow six to eight lanes and ask for the count nearest the
planned size, so the base revision is built with six lanes. Synthesis then gave
44,971 cells and 8,722 registers (worst slack estimate -1.24 ns before layout,
by fanout wires), which the later runs place. The locked ceiling of 63,000
cells holds. Synthesis keeps all eight instantiated ``sg13g2_slgcp_1`` clock
gates (six lanes, fitter, configuration registers), as design review row R12
requires.

What was not done: no attempt was made in this run to shrink the lane or the
queue; the units are as the specification needs them.
