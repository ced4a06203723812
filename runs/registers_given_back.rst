Registers given back outside the string fetch
=============================================

The plan's give-back table (plan, section Area budget, What can be given back) listed five registers
outside the string fetch that the function might not need. Each was tried on the release 1.0 RTL (a8129b1)
before the string fetch was merged. Two were taken out (commits cba563a and 0368db5), and three stay, each
for the reason below. Cells and flops are from ``make synth``, timing from ``make place`` at SS with ideal
clocks, and every run of the locked testbench passed on each commit.

.. list-table::
   :header-rows: 1

   * - register
     - result
     - cells
     - flops
     - placed slack through the change
   * - packet buffers' SRAM read register (``sram_1p_256x128``, ``read_data``)
     - taken out (cba563a)
     - 104,878 to 103,108
     - 25,442 to 24,918
     - macro output to ``egress_data_n`` +237.9 ps, ``row_tready`` to ``buffer_free`` +104.1 ps
   * - packer ``held_bytes``
     - taken out (0368db5)
     - 103,108 to 101,007
     - 24,918 to 24,150
     - lane ``segment_bytes`` to the window +234.4 ps, lane length to ``advance`` -4.3 ps,
       ``buffer_free`` to the window -31.4 ps (+25.1 ps before)
   * - ingest ``head_data``
     - kept
     -
     -
     - port data reaches ``head_data`` at 689 ps against the 380 ps input budget, so the logic behind it
       would miss by about 470 ps
   * - length queue entries past the 29 needed
     - kept
     - +875 cells in the length unit with 29 entries
     - -228
     - not placed
   * - config_sync ``commit_settings``
     - kept
     -
     -
     -

Packet buffers
--------------

The fakeram's clock to output is 240 ps with the 10% derate, and the read data arrives at 644 ps, so the
read path fits without the register. The packet logic now issues a beat only when the read stage is free
in the next cycle, keeps a buffer closed to writes while the read stage still holds one of its beats (a
write reloads the macro's output), and registers ``buffer_free``. Two assertions cover it,
``read_unspoiled`` and ``buffer_flags``. Each was seen to fire on a copy with its condition removed, where
the random runs also showed corrupted bytes. The packet unit went from 5,425 cells and 1,952 flops to
4,013 and 1,428.

Packer
------

The packer reads the segment bytes from the lanes' own ``segment_bytes`` registers, and each segment's
length and flags from the lanes' second stage, so its advance decision is unchanged. The path from dispatch
to the packer is one cycle shorter. On the release 1.0 RTL this moved the grouping of fields: string rows at
seed 1 took 1,188 cycles in place of 1,180, which read 94 against 95, and over seeds 1 to 24 string rows
took 1.3 cycles more on average. After the string fetch was merged, string rows read 95 at seed 1 again
(``runs/string_fetch_rtl.rst``), so the change was kept. After the clock tree stage on the release
outline, setup was +12.9 ps against +26.8 ps without the change, at the lanes' last conversion stage.

Registers kept
--------------

* Ingest's ``head_data`` cannot go without moving the descriptor checks, the write data and the offset
  engine's input a stage later, which is beyond the input stages. Only 285 of its 512 bits had 420 ps of
  slack.
* The length queue's 32 entries at four lanes are not a rounding: 29 entries over four banks round to
  eight a bank, which is a power of two already. Exactly 29 entries need a spare entry outside the banks,
  which passed every run with the same cycle counts but made the length unit 875 cells larger for 228 fewer
  flops. At three lanes (26 entries) it saves 70.7 um2 but adds 146 cells. The change was not kept.
* The third copy of the settings stays. The interface document (sections Registers and Commit) answers
  every transfer with no wait state, lets writes during ``COMMIT_BUSY`` change the live registers without
  touching the commit under way, and keeps the commit register through an hclk reset so that the core can
  ask for it again after its own reset. The committed set must therefore live apart from the live
  registers.

Not run: routing, the whole sign-off and gate-level simulation of these changes on their own. They were
merged with the string fetch, and the first full pass of the second freeze covers them
(``runs/first_pass_second_freeze.rst``).
