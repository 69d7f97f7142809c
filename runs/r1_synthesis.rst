R1: first synthesis
===================

The RTL of commit a1e94fa was synthesized with Yosys and ABC in area mode
(``ABC_AREA = 1``) against the slow Liberty, once for each lane setting.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cells without buffers, ties and macros
     - flops
     - clock gates
   * - 2
     - 37,161
     - 34,761
     - 4,985
     - 52
   * - 1
     - 19,989
     - 18,694
     - 3,400
     - 42

The planned size is about 31,000 placed cells. LANES = 2 lies 6,161 cells
above it and LANES = 1 11,011 below it, so LANES stays at 2. It is also the
only setting that meets the throughput goal of one pair per cycle.

The first, fully flat synthesis gave 30,338 logic cells for LANES = 2,
because Yosys merged the two lanes' identical pipeline registers (pair index,
face plane operands). One flop then drove both lanes across the corridor.
The synthesis script now keeps each ``zsu_lane`` as a module until mapping
and flattens afterwards, which accounts for the higher count above at about
the same area.
