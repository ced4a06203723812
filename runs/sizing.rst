Sizing: first synthesis at three, four and five lanes
=====================================================

The plan sets ``LANES`` at the first synthesis to the count that brings the block nearest 48,000 cells. We
synthesized the complete RTL once for each allowed count, with the same script, constraints and libraries as
``make synth`` and only the top's parameter changed:

::

   make synth LANES=3 SYNTH_DIR=<folder for three lanes>
   make synth LANES=4 SYNTH_DIR=<folder for four lanes>
   make synth LANES=5 SYNTH_DIR=<folder for five lanes>

Each run used 4 threads. Logic cells leave out buffers and tie cells, as the sign-off size figure does. The
23 SRAMs are counted among the cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - logic cells
     - flops
     - SLVT share
     - clock missed by (estimate)
     - run time
   * - 3
     - 71,680
     - 71,554
     - 18,279
     - 7.8%
     - 337 ps
     - 22 s
   * - 4
     - 85,069
     - 84,806
     - 19,940
     - 9.5%
     - 398 ps
     - 26 s
   * - 5
     - 98,358
     - 98,190
     - 22,128
     - 7.5%
     - 551 ps
     - 31 s

Each lane adds about 13,300 cells, against the 6,000 of the plan. The lane's own converter is about 3,500
of them, and the rest is its share of field fetch (3,500), the length stage (3,000), dispatch (1,800) and the
packer (1,800), taken from synthesis of each unit alone at three and five lanes.

Choice
------

We take ``LANES = 3``, the count nearest 48,000 cells. No allowed count comes near the target: three lanes
are already 49% over it, and the block at four lanes is 60% over the plan's estimate of 53,000. The floorplan
outline, the utilization and the power estimate follow from the synthesized area, so they are to be derived
again from these counts.

The choice is not final until it is checked against the workload's throughput figure (design review, R16).
The workload row needs 8.65 lane slots, so three lanes take 2.88 cycles a row against the 2.73 cycles of the
byte bound, and the figure is expected near 94, below the goal of 95. If the bench confirms that, four lanes is the smallest count that
meets the goal.

What these counts rest on
-------------------------

* Every run missed the 941 ps clock by the estimate of the layout. Synthesis then aims every path at what
  the worst one reaches, and spends less area on the others than it will at the real clock. The counts will grow once the long paths are
  cut. The worst paths are the capacity sum in ``ingest`` (44 gate levels, ``column_size`` to
  ``capacity_fault``) and the half hand-over in ``fetch`` (about 40 levels, ``rw_half`` to ``rw_active``).
* Registers are kept as written, which costs a few percent over a free register policy.
* The throughput figure was not run at any of these counts here.

Later checks of three lanes
---------------------------

Each was run on a copy of the RTL whose top has ``LANES = 3`` as its default, with the testbench built as the
sign-off bench builds it, and ``make synth LANES=3`` in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - RTL
     - workload, LANES = 3
     - cells, LANES = 3
     - record
   * - string starts (722a218)
     - 89 at seed 1
     - 81,216
     - ``runs/string_starts.rst``
   * - string rows (9eb29aa)
     - 95 at seeds 1, 3, 5, 6 and 8, 94 at seeds 2, 4 and 7
     - 87,880, layout estimate missed by 77 ps
     - ``runs/string_rows.rst``

Three lanes do not reach 95 at every seed, so ``LANES`` stays 4.
