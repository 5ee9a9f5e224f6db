r01: first synthesis of the slice
=================================

The first complete slice RTL was synthesized with the flow's settings
(``make -f flow/Makefile slice-synth``: Yosys with the slang front end, the
LVT, RVT and SLVT libraries at SS, an empty adder map and ``-noabc``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 42,832
   * - flops
     - 6,574
   * - clock gates
     - 50
   * - cell area
     - 8,542 um2
   * - SLVT share
     - 20.0%

From ``synth_stat.txt``::

       42832  8541.64 cells
        6574 1.92E+03   DFFHQNx1_ASAP7_75t_L
          50   13.851   ICGx2_ASAP7_75t_R

The planned slice was 26,000 cells. Most of the excess is in the merge stage
(the 120 in-quad and 128 cross-view line comparators, about 16,000 cells in
``line_merge``), the request segments (1,632 flops) and the two FP32
datapaths (about 14,000 cells). The spine synthesized to 17,230 cells
against its 14,000, most of them the lane-data queues (3,072 flops) and the
crossbar queues and bank registers.

``LANES`` stays at 4. At 2 the slice would come nearer the 26,000 estimate,
but a quad would take two cycles and the cluster would give 8 lanes a cycle,
below the throughput target of 16. The size bar of the locked limits (1.5
times 52,000 cells) is met with room.

The slice outline was then sized from this count. The 12 scan chains hold
6,574 flops, about 548 a chain.
