==========================
S1 and the choice of MOVES
==========================

The first synthesis of the full RTL through the project's ORFS synthesis (slow corner, LVT and RVT, SLVT barred) gave these counts.

.. list-table::
   :header-rows: 1

   * - ``MOVES``
     - cells
     - area (um2)
     - flops and clock gates
   * - 8
     - 63,638
     - 22,161
     - 15,979
   * - 4
     - 54,805
     - 20,892
     - 14,303

One slot costs about 2,200 cells, most of it in the hold buffer (four entries of 96 bits a slot) and the slot's move-table compare in every lane. We set ``MOVES`` to 4, the value nearest the planned 50,000 instances. Later fixes grew the design to 69,239 cells at ``MOVES`` = 4 (P3), mostly in registered output-queue heads and the hold buffer's free ring, so the block is now larger than planned at the smallest allowed ``MOVES``.
