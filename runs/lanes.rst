Lane count and instance count
=============================

The lane count is the sizing parameter of the block, and the specification allows 4 to 8
lanes. The block keeps 8.

First synthesis of the fill unit alone (ASAP7 SS, RVT) gave these counts and the fill
rate with the instruction count spread evenly from 1 to 8:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Fill unit cells
     - Bundles per 1000 cycles
   * - 4
     - 5,798
     - 668
   * - 5
     - 6,471
     - 727
   * - 6
     - 6,917
     - 800
   * - 7
     - 7,357
     - 890
   * - 8
     - 7,698
     - 1000

Only 8 lanes expand one bundle per cycle, which the specification's fill limit of 1000
bundles per 1000 cycles needs, since a bundle with more instructions than lanes takes two
passes. Eight lanes are also the largest count, and the block stays below the planned
size with them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Run
   * - synthesis at RTL freeze
     - 31,191
     - synthesis of ``ec617df``
   * - placement, with port buffers, ties and repair
     - 34,345
     - place_3
   * - clock tree and hold repair (997 clock buffers, 7,498 hold buffers)
     - 43,528
     - cts_1

The 43,528 instances after hold repair fall 9 % short of the planned 48,000, with the
largest lane count the specification allows. The plan's own budget for hold buffers
(9,160) was close to the 7,498 that repair added. Nothing is added to reach the planned
size. Well taps (5,015) are physical cells and are counted apart.
