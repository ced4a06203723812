Checks of the string fetch
==========================

The RTL at f761410 (both rounds of the string fetch, frozen) was checked in three ways: every assertion
that the string fetch added was made to fail on a damaged copy of the RTL, the sign-off's mutant check was
drawn with seeds 1, 2 and 3, and coverage was measured with a new bench of directed string runs. The RTL
was not changed.

Damaged copies
--------------

``make string-checks-case`` copies the RTL, applies one patch of ``tests/cases/string_checks`` to the copy
and runs one bench run on it in the simulator, seed 1. The intact RTL must pass the same runs
(``string_fetch``, ``string_ring`` and ``random``), and each damaged copy must fail with the named
assertion in its log: its message, or for the packet buffers' assertions, which have no message, the
assertion's scope. Any other failure does not count. The case replaces ``make grant-order-case``, since
``grant_by_age`` and ``one_end_a_half`` left with the dispatch of release 1.0.

::

   intact: passed 3 runs
   first_short: failed as expected: ERROR: .../dispatch.sv:1280: dispatch first_gets_all: queue 0 was not granted its whole request
   wait_held: failed as expected: ERROR: .../dispatch.sv:1287: dispatch wait_bound: queue 9 waited 0 cycles
   landed_overwrite: failed as expected: ERROR: .../dispatch.sv:1256: dispatch grant_to_free_slot: quad 0 bank 0
   half_swapped: failed as expected: ERROR: .../dispatch.sv:1263: dispatch landing_matches_grant: quad 0 bank 0
   ...
   flag_early: failed as expected:        Time: 682995  Scope: tb_row_encoder.dut.u_packet.buffer_flags
   emit_unchecked: failed as expected:        Time: 654766  Scope: tb_row_encoder.dut.u_packet.g_buffer[0].read_unspoiled
   string fetch cases: 12 of 12 failed as they should

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - run
     - assertion seen
     - also seen
   * - first_short
     - the first queue of the order is granted at most three words
     - string_fetch
     - ``first_gets_all``
     - none, the bench passes
   * - wait_held
     - a queue that has waited 8 cycles is no longer put first
     - string_fetch
     - ``wait_bound`` (up to 31 cycles)
     - none, the bench passes
   * - landed_overwrite
     - a slot holding a landed word counts as open to grants
     - string_fetch
     - ``grant_to_free_slot``
     - ``freed_below_head``, idle timeout
   * - half_swapped
     - a granted slot records the other half
     - string_fetch
     - ``landing_matches_grant``
     - idle timeout
   * - land_early
     - a slot takes its bank word a cycle after the grant, one stage of the read tags short
     - string_fetch
     - ``in_flight_lands``
     - idle timeout
   * - count_neighbour
     - a queue of one quad (sixteen string columns) counts its neighbour's held words with its own
     - string_fetch
     - ``queue_within_depth``
     - none recorded
   * - free_one_more
     - a deal frees one word more than it passed
     - string_fetch
     - ``freed_below_head``
     - idle timeout
   * - release_repeat
     - dispatch releases the half in every cycle after the fill is done
     - string_fetch
     - ``one_release_a_batch``
     - staging's release check, idle timeout
   * - fetch_release_held
     - fetch's release of a half stays high
     - string_fetch
     - ``one_release_a_half``
     - staging's release check, idle timeout
   * - ring_open
     - every beat of string bytes is written at once
     - string_ring
     - no string bytes over a word of the last batch before its grants
     - the exact fit case
   * - ring_step
     - the registered check steps eight words
     - string_ring
     - the registered check follows the pointer
     - the exact fit case
   * - flag_early
     - the free flag of a packet buffer leaves out the beat in the read stage
     - random
     - ``buffer_flags``
     - ``read_unspoiled``, idle timeout
   * - emit_unchecked
     - the packer emits the further words of a packet without the buffer's free flag
     - random
     - ``read_unspoiled``
     - ``fill_ready``, ``port_shared``, idle timeout

Every case fired its assertion, but the first damage tried for ``landing_matches_grant`` did not, and the
runner failed on it as it should::

   half_early: passed on a damaged copy (build/string_checks_case/half_early)
   string fetch cases: 11 of 12 failed as they should

That damage took ``flight_half`` a stage early (``flight_half <= {{4{fill_half}}, {4{fill_half}}}``) and
passed every run. No read is granted in the two cycles before the queues move to another half, because the
fill is done a cycle before it is released and the move follows the release. Both stages of ``flight_half``
therefore hold ``fill_half`` whenever a word lands, and the second stage can't be told from the first.
``word_tag`` and ``flight_tag`` feed only the assertions, so the tag part of ``landing_matches_grant``
watches registers that synthesis removes. Only the half compare guards logic that is built, and
``half_swapped`` breaks that.

``first_short`` and ``wait_held`` pass the bench itself (``BENCH PASS``). Only the assertions show them,
since both change which words are read when and never which bytes come out. The ``wait_bound`` message
prints the counter after the cycle in which it was cleared, so it often reads "waited 0 cycles".

The README (section Building) and the design review (section String placement and offset prefetch) still
name ``make grant-order-case``. They were not edited here.

Mutants
-------

``signoff run signoff/row_encoder.toml --only mutants --seed N -j 3 --out build/mutants_N``. The check
was given 3 cores so that one was left for the simulations of the cases, though its proofs started up to
nine solver processes at once. Draws 1 and 2 ran before the new bench was registered, draw 3 with its
first three runs, and draw 1 again (``build/mutants_1b``) with the bench and the counter reads.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - caught, all modules (bar 26)
     - caught, control (bar 14)
     - proved equivalent and drawn again
     - check time
   * - seed 1
     - testbench
     - 26 of 30
     - 18 of 20
     - 1
     - 1089 s
   * - seed 2
     - testbench
     - 27 of 30
     - 18 of 20
     - 3
     - 1015 s
   * - seed 1 again
     - testbench and the new bench's first three runs
     - 27 of 30
     - 19 of 20
     - 1
     - 963 s
   * - seed 3
     - testbench and the new bench's first three runs
     - 25 of 30, under the bar
     - 17 of 20
     - 1
     - 1147 s

Draw 1 caught exactly the 26 that the bar asks for, and draw 3 failed the check with 25, even with the new
bench's first three runs. The new bench does not count at a release, where the testbench alone binds:

::

   FAIL  mutants      1 of 2 items passed, 1147 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

The survivors:

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - change
     - answer
   * - 1
     - 24 (all)
     - dispatch, cutting: ``j < start_lane[k + 1]`` held at 1 for one slot and field
     - none can be written, see below
   * - 1
     - 26 (all)
     - fetch, offset prefetch: one column's place against the column count taken as ``c ^ 2``
     - caught by ``narrowing``
   * - 1
     - 94 (control)
     - dispatch, slot 13 word 0: the half compare of the freeing held at 1
     - not answered, see below
   * - 1
     - 110 (control)
     - dispatch: lane 2 left out of ``lanes_waiting``
     - caught by ``mode_changes`` at seeds 2 and 5
   * - 1
     - 27 (all)
     - length: ``write_count[2]`` held at 1 in one compare of ``room_after``
     - not answered, see below
   * - 1
     - 11 (all)
     - status_sync: the hold-off after a reset of both sides is 2 cycles, not 10
     - not answered, see below
   * - 2
     - 6 (all)
     - status_sync: the hclk copy of ``ROWS_SENT`` resets to 512
     - caught by the counter reads after power-up
   * - 2
     - 10 (all)
     - staging, offsets memory of half 0: bit 25 of the channel register set while it holds
     - none can be written, see below
   * - 2
     - 105 (control)
     - dispatch: the wait counter counts only from all ones, so it stays at 0
     - none can be written, see below
   * - 2
     - 107 (control)
     - ingest: a walk step over the end offsets updates ``string_clear`` as a step over bytes
     - none can be written, see below
   * - 2
     - 9 (all)
     - config_sync: a core reset alone clears the acknowledge, a reset of both does not
     - not answered, see below
   * - 3
     - 26 (all)
     - ingest: the string ring shuts when the last batch leaves under 28 words, not 20
     - caught by ``ring_margin``
   * - 3
     - 2 (all)
     - fetch: the value that ``accept_half`` takes under ``if (accept)``
     - not answered, see below
   * - 3
     - 4 (all)
     - packer: the fitting term of ``advance_all`` held at 0
     - not answered, see below
   * - 3
     - 99 (control)
     - packer: bit 0 of ``base_kind`` held at 0 where ``advance_rest`` picks from ``advance_none``
     - not answered, see below
   * - 3
     - 6 (all)
     - length: ``close_row_end`` and its neighbours lose their reset
     - none can be written, see below
   * - 3
     - 11 (all)
     - staging: string bank 3 of half 0 reads in every cycle
     - none can be written, see below
   * - 3
     - 92 (control)
     - staging: fixed bank 0 of half 1 reads in every cycle
     - none can be written, see below
   * - 3
     - 109 (control)
     - staging: the validity memory's channel register loads in every cycle
     - none can be written, see below

The bench ``tests/bench/tb_string_cases.sv`` (top ``tb_string_cases``) is registered as an
``[[extra_bench]]`` with four runs. It drives the ports with the model's batches, checks every packet with
the model's scoreboard and reads ``ERRORS`` at the end. Every run reads the three counters right after
power-up and expects 0.

* ``narrowing`` commits sets from sixteen string columns down to one, each with a batch of three rows.
  A commit writes only its own columns, so the columns past the count keep the string kind of the wider set.
  Every column is then read once on each side of the count. Mutant 26 of draw 1 skips or adds a first
  offset word, and the run hangs or sends wrong bytes.
* ``ring_margin`` holds the egress and puts three batches of one string column in half 0: A's strings
  leave the 24 words below its first word, and the next batch's one beat of bytes (words 0 to 7) stays 16
  words clear of A, so it must go in while A is unread. The run then expects every beat of that batch and
  the two beats of the batch after it that the head and skid registers hold (211 beats). Mutant 26 of
  draw 3 takes 210. The count of two held beats is what the intact RTL does when the batch after waits for
  a free half, and was read from it, not from a document.
* ``mode_changes`` commits 18 sets whose string counts move the queues between their three modes, with
  ``row_tready`` high one cycle in 21, and commits each set while the rows of the set before are still held.
  Each row ends in three integers and a string of 1 to 8 bytes, so the last deal of a batch can leave a
  single lane waiting on string bytes. The queues then move to the next batch while the waiting lane still
  has to read its words, and the lane picks them by the new mode. With ``lanes_waiting`` broken for all four
  lanes in a scratch copy, seeds 1, 2, 3 and 5 fail. With one lane left out, seed 2 catches lanes 0, 2 and 3
  and seed 5 lanes 1 and 2, so the bench runs both. Which lane waits alone depends on the cycle of each
  deal, so a change of timing anywhere upstream can lose the catch.

In the second run of draw 1 the new bench caught both of its survivors, and
``mutants/runs/26.log.cmd`` and ``mutants/runs/110.log.cmd`` repeat the runs:

::

   26,all,caught,"tb_string_cases.test=narrowing,seed=1","rtl/fetch.sv:137: bit 1 of a constant inverted ...
   110,control,caught,"tb_string_cases.test=mode_changes,seed=2","rtl/dispatch.sv:778: '!advance' stuck at 0 ...
   ERROR narrowing cycle 4509 (4247.007 ns): 3 rows and 0 beats still out after 4000 cycles
   ERROR mode_changes: packet 0 (cycles 308 to 1526) row 13 (batch 2 row 5) byte 124 of the row, packet byte 1881, cycle 1526: expected 6b, seen 4a

The survivors of draws 2 and 3 that the bench catches were run on those draws' mutated models in the
simulator (``+signoff_mutant=N``):

::

   mutant 6 (draw 2): ERROR narrowing cycle 17 (15.730 ns): 080 reads 00000200 after power-up
   mutant 26 (draw 3): ERROR ring_margin cycle 3226 (3038.421 ns): ring margin: 210 beats taken, 211 expected while A is unread

In that check the runs of the testbench took 32.8 s together and the new bench's three runs 3.5 s
(``narrowing`` 0.3 s, ``mode_changes`` 1.6 s at each seed), which leaves about 4 s of the 40 s budget.

Why the others stay:

* 24: for a covered slot the mutant changes nothing. A field before the covering one may now match, but
  the covering field comes later in the loop and overrides it, and a field after it can't match because
  ``start_lane`` only rises. A slot that no field covers now takes a field, but ``made_count`` counts only
  covered slots and the slot ring writes only the first ``made_count`` entries of ``expansion``. No output
  can show it.
* 10: fetch copies the channel register into its offset queue exactly in the cycle after the read
  (``offset_return`` is ``offset_read_enable`` two cycles late), and the mutant changes the register only in
  cycles without a read. No output can show it.
* 105: the starvation rule never applies, as in the ``wait_held`` case. The ``string_fetch`` rates with
  ``wait_held`` moved by one point either way (``v1_mixed_64_ready_3_of_4`` 68 to 67, ``w7_four_17_64`` at
  seed 1 94 to 95). It changes rates only, and ``wait_bound`` can't see it because the counter it reads
  stays at 0.
* 107: the check of a column's first step of bytes becomes ``pointer + 4 <= string_bound`` in place of
  ``pointer <= string_bound``. It differs only when the column starts within four words under the bound.
  A column of more than one step then waits at its second step in any case, in the same beat. A column of
  one step waits until the queues have been granted the last batch's words, which comes before the half
  can be released to fetch. The half is filled a few cycles later and no byte changes.
* 94: the half compare decides only for a slot inside a deal's freed range that holds, or is granted, a word
  of the other half. A scratch copy of dispatch printed every such slot in ``string_fetch``,
  ``long_strings``, ``string_ring``, ``random`` at seed 2 and three directed runs (the two of the new
  bench as they then stood, and one of many short batches of four, six and fourteen string columns with
  a slow egress, which was then dropped). It saw one, a free slot with no grant (quad 3 bank 1), where
  the compare changes nothing. No run reached the case, and we could
  neither build it nor show that it can't happen.
* 27: which compare is mutated could not be read from the netlist. If it is the compare with 4,
  ``single`` would by our reading be wrong whenever nothing is written, and a lone last row would never
  close its packet. A scratch run of batches without the end of their set closed each packet in time, which
  points to a compare with 1, 2 or 3. Then ``room_after`` falls to 0 for a cycle after each cycle with
  that many writes. Six scratch runs of 1 to 7 integer columns gave the same cycle counts with and without
  the mutant. No output showed it.
* 11, 92 and 109 of draw 3 read a memory in cycles where nobody takes its word. The string banks have no
  channel register, and a queue slot takes the bank's word only when its read lands, which is the output
  of the read made the cycle before. The fixed and validity memories' channel registers are taken by fetch
  in the cycle after each read only (``bank_return`` and ``return_valid[2]``), so a register loaded in
  other cycles is never read. The sign-off sets such mutants aside only when its analysis finishes, which
  it did not on this design.
* 6 of draw 3: ``row_end`` comes from registers that the same reset holds at 0, so the registers that lost
  their reset load the same 0 during it.
* 2, 4 and 99 of draw 3 were read but not followed. A scratch run of 40 pairs of a short batch and an empty
  end-of-set batch took 2297 cycles with mutant 2 against 2288 without it, with the same packets. 4 lets
  the packer take a group only every other cycle while lanes are valid, and so by our reading changes rates
  only. No run of the bench checks a rate.
* 11 of draw 1 and 9 of draw 2 lie in the clock-domain handshakes. Catching 11 needs the hclk side to see
  the request of the step before the reset inside its three-edge window, and 9 by our reading applies the
  same set a second time. No test was written for either.

Coverage
--------

``signoff run signoff/row_encoder.toml --only coverage -j 1 --out build/coverage``, with the new bench's
first three runs and the counter reads (``ring_margin`` came later):

::

   PASS  coverage     5 of 5 items passed, 330 s
   lines: 99.716 % (at least 90), 2808 of 2816 covered
   branches: 99.487 % (at least 90), 969 of 974 covered
   note: lines: 99.7% by the design's own bench alone, which is what binds at a release

The new bench reaches no point that the testbench misses. ``coverage/uncovered.txt`` lists five branches,
none in code of the string fetch:

.. list-table::
   :header-rows: 1

   * - place
     - branch
     - from
   * - ``ingest.sv:891``
     - default arm of the walk state
     - 6fc1646
   * - ``length.sv:602``
     - a closing marker while the pending row sits on a lane
     - 031bea6
   * - ``config_sync.sv:96``
     - else of ``acknowledge_seen``
     - cd7062f3
   * - ``status_sync.sv:93``, ``96``
     - the packet and drop count carries
     - 95317f5

Lines and branches don't measure whether a condition was reached with its state, which the survivors
94 and 110 show. Every line of dispatch is run, yet the state that mutant 94 needs never arose.

Not run
-------

* Draw 2 was not run again with the bench.
* Draw 3 fails the bar of the mutant check (25 of 30). It is not on the list of open items.
* ``queue_within_depth`` got its damaged copy (``count_neighbour``) after the runs above, at d1f6514.
  ``make string-checks-case`` then gave::

     count_neighbour: failed as expected: ERROR: .../dispatch.sv:1285: dispatch queue_within_depth: queue 0
     string fetch cases: 13 of 13 failed as they should

  The held count comes from the slots' states, so the queue's real depth can't be passed without a
  damaged count; the case shows that the check reads the count and fires when it passes the depth.
* Draw 1's 11, 27 and 94, draw 2's 9 and draw 3's 2, 4 and 99 have no answer. The answers to draw 1's 24,
  draw 2's 10, 105 and 107 and draw 3's 6, 11, 92 and 109 rest on reading the RTL, not on a proof.
* ``mode_changes`` catches mutant 110 only while the lanes' deals fall on the same cycles as now.
