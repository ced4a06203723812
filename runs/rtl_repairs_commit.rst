RTL repairs: commit status
==========================

This record covers the commit status fault of the report "RTL repairs: batches without rows, LANES 3 and
5, commit status, small packets". STATUS broke the interface (section Commit) in two ways. A queued commit
showed ``COMMIT_BUSY`` 0 for one hclk cycle before it started (STATUS 0x3, 0x2, 0x1, 0x0). After a core
reset, a ``COMMIT`` written while ``COMMIT_BUSY`` read 0 was queued (STATUS 0x2 for up to eight reads) and
later took the registers as they were when it started, not those of its own cycle.

Cause
-----

Both causes were as reported. ``config_sync`` cleared ``commit_busy`` at the edge where its handshake
returned to IDLE, and ``ahb_regs`` started the queued commit only in the next cycle, when it saw
``commit_ready`` (IDLE). After a core reset the core fetches the commit register by clearing
``settings_valid``, and that fetch runs the same handshake without ``commit_busy``. ``commit_ready`` is low
for the whole fetch, so a ``COMMIT`` written then set ``COMMIT_QUEUED`` with ``COMMIT_BUSY`` 0, and the
queued commit copied the live registers once the fetch had ended.

Fix
---

``commit_busy`` is now the OR of three hclk flags in ``config_sync``: a loaded set that no request has
carried yet (``unsent``), a set held while the request is high (``held``), and a handshake that carries a
loaded set (``carrying``). ``commit_ready`` is high while no commit is under way, and in the cycle where the
carried commit's handshake ends. ``ahb_regs`` is unchanged but for a port comment. It starts a queued
commit in that last cycle, so ``COMMIT_BUSY`` stays 1 from one commit to the next, and it takes any
``COMMIT`` written while ``COMMIT_BUSY`` is 0 at once.

The commit register still changes only while the request is low. A set loaded during the core's own fetch
goes straight into it in IDLE, ARM or RELEASE. A load in ARM holds the request back one hclk cycle, so that
the register settles before the request rises, as it did before. A set loaded while the fetch's request is
high goes into a new 83-bit hclk register, ``held_settings``, and moves into the commit register in the
first cycle after the request falls. The next handshake then carries it.

No register that crosses clocks was added. ``held_settings`` and the three flags are clocked by hclk, and
``held_settings`` feeds only the commit register. The crossings are those of before: the commit register
into ``settings`` under the request and acknowledge, and the same synchronizers.

Test
----

The run ``commit_status`` of the project's bench drives the bus with one address phase a cycle and reads
STATUS in every hclk cycle. Only the cycle after the ``COMMIT`` is not read, because ``COLUMN_0`` may be
rewritten there. Input a is a commit that waits for the end of a result set, with a second ``COMMIT`` at
each read from 0 to 6 of the stream in which the result set ends. Input b is a ``COMMIT`` 0 to 7 hclk cycles
after ``core_rst_n`` rises from a 4-cycle reset, once with ``COLUMN_0`` rewritten right after it and once
without. Every read must keep to the Commit section. Rows sent after each commit must encode with the set
of the ``COMMIT``'s own cycle, or with the rewritten one where STATUS still shows the commit as queued
after the rewrite. The run takes 7.4 us (7,358 core cycles).

Before the fix (the simulator, seed 1)::

    end of set, COMMIT at read 0: STATUS C 3*5 2*1 1*8 0*26
    ERROR commit_status cycle 355 (333.230 ns): end of set, COMMIT at read 0: STATUS 2 at read 5 after 1
    core reset, COMMIT 2 cycles after, rewritten: STATUS C 2*4 1*8 0*28
    ERROR commit_status cycle 5416 (5090.730 ns): core reset, COMMIT 2 cycles after, rewritten: STATUS 2 at read 0 after 0
    BENCH FAIL commit_status: 31 faults

After the fix::

    end of set, COMMIT at read 0: STATUS C 3*5 1*9 0*26
    core reset, COMMIT 2 cycles after, rewritten: STATUS C 1*13 0*27
    4 rows in 1 packets by cycle 7358
    BENCH PASS

In these lines ``3*5`` stands for five reads of 0x3 and ``C`` marks the ``COMMIT``. The run also fails
before the fix under Verilator (31 faults), and there the model also reports rows in the rewritten format.
During the core's fetch, ``COMMIT_BUSY`` now stays 1 longer (up to 15 reads), because the commit waits for
the fetch to end and then takes a handshake of its own.

.. list-table::
   :header-rows: 1

   * - run
     - before (6b2f10d)
     - after (34b0f57)
   * - ``commit_status``, the simulator
     - BENCH FAIL, 31 faults
     - BENCH PASS
   * - ``commit_status``, Verilator
     - BENCH FAIL, 31 faults
     - BENCH PASS
   * - locked testbench, 12 runs, Verilator (sign-off bench check)
     - not run
     - 16 of 16 items passed
   * - extra bench, 6 runs, the simulator
     - 5 passed, ``commit_status`` failed
     - all 6 passed
   * - extra bench, 6 runs, Verilator
     - only ``commit_status`` run, failed
     - all 6 passed
   * - locked testbench, 12 runs, the simulator
     - 6 passed, 6 failed (91 faults)
     - 6 passed, 6 failed (the same 91 faults)

Follow bounds
-------------

The bounds below are read from the RTL after the fix. A level crossing a two-stage synchronizer is counted
as three receiving edges, two through the synchronizer and one for the flop that acts on it. A first stage
that resolves late adds one edge at each crossing, which gives the second column. Times are at the nominal
0.941 ns and 2.5 ns.

.. list-table::
   :header-rows: 1

   * - event
     - worst case
     - with late first stages
     - at nominal clocks
     - largest seen
   * - counter register follows a core count
     - 7 core + 9 hclk
     - 9 core + 12 hclk
     - 29.1 ns
     - 25.0 ns
   * - ``ERRORS`` bit set after the fault
     - 7 core + 10 hclk
     - 9 core + 13 hclk
     - 31.6 ns
     - not measured
   * - ``COMMIT_BUSY`` falls after the core applies the set
     - 3 core + 6 hclk
     - 4 core + 8 hclk
     - 17.8 ns
     - 16.8 ns
   * - core accepts a descriptor after ``core_rst_n`` rises
     - 3 core + 8 hclk (3 core + 9 hclk)
     - 5 core + 10 hclk (5 core + 11 hclk)
     - 22.8 ns (25.3 ns)
     - 19.7 ns
   * - counter registers read the reset values after ``core_rst_n`` rises
     - 3 core + 9 hclk
     - 5 core + 12 hclk
     - 25.3 ns
     - 18.7 ns

The counters cross as a snapshot. A count that changes at a core edge where a snapshot is loaded waits for
the next one. One handshake round takes at most 6 core and 6 hclk cycles (request seen and copied on hclk,
acknowledge seen and request dropped on core_clk, request fall seen on hclk, acknowledge fall seen on
core_clk), and the new snapshot is copied 3 hclk cycles later. That gives 6 core + 9 hclk. A carry into a
high counter half can hold the load back one more core cycle, so the bound is 7 core + 9 hclk. ``ERRORS``
takes the flags one hclk cycle after the copy (``fault_strobe``). STATUS lives on hclk and no core reset
touches it.

The worst core reset comes right after the core applies a set, with the handshake's acknowledge still
high. That handshake has to end (3 hclk, 3 core and 3 hclk cycles) before the fetch goes through IDLE and
ARM (2 hclk cycles). The core then applies the set 3 core cycles after the request rises and opens
``arrow_tready`` one core cycle later, 8 hclk + 7 core cycles after the first apply in all. For a reset of
the minimum 4 core cycles that first apply is at most 4 core cycles before ``core_rst_n`` rises, so the
descriptor is accepted at most 3 core + 8 hclk cycles after the rise. The figure in parentheses holds when a ``COMMIT`` lands in the
fetch's ARM cycle, which holds the request back one cycle. The old RTL took no commit in ARM, so its bound
was 3 core + 8 hclk in every case. The counters are cleared at the first core edge of the reset, so their
bound after the rise is 3 core + 9 hclk for a 4-cycle reset, and a longer reset moves it earlier.

The column "largest seen" comes from a scratch monitor kept outside the tree, bound to the simulator runs
``core_reset`` (56 core resets, 284 count changes), ``reset_gap``, ``registers``, ``random`` seed 1,
``hclk_reset``, ``workload`` and ``commit_status``. These runs do not sweep every clock phase, so they stay
under the bounds and do not prove them tight. The interface gives these bounds as about 20 core cycles and
4 hclk cycles (sections Registers and Resets). The counter bound takes 29.1 ns at the nominal clocks
against the interface's 28.8 ns, and it splits as 7 core and 9 hclk cycles. Those sentences of the
interface were left as they are.

Open items
----------

* Six runs of the locked testbench fail under the simulator before and after the fix, with the same 91
  faults. Each is "arrow_tready did not fall with core_rst_n" (or row_tvalid), raised by the testbench's
  check 1 ps after ``core_rst_n`` falls. The simulator shows that check at the very time of the fall, while
  ``arrow_tready`` falls later in the same time step. Under Verilator all twelve pass. We did not trace
  this further, and the locked testbench is not ours to change.
* The sign-off's bench check runs only the locked testbench. The extra bench was run under Verilator with a
  scratch copy of the configuration that names it as the bench. Mutants, coverage, synthesis, the
  crossing check and the layout were not run. The 83 flops of ``held_settings`` and the three flags are
  not measured in cells or timing. The plan's table of largest registers was updated from the RTL, not
  from a new synthesis listing.
* The bench file's first line still describes string fetch runs only.
