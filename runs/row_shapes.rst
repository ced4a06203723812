Row shapes in the sign-off bench
================================

The limits now hold goals of 95 for three rows of strings alone, next to the workload and string rows. We
added a bench run for each (commit 78611c5) and took the string-rates probe out of the string-rows list,
which keeps the bench at twelve runs. The seeds check now runs all five measured tests at seeds 1 to 8
(commit 0bb6fb6). The RTL is that of fa45e4f, unchanged.

Runs
----

Every run sends rows worth at least four 8 KB packets at a packet size of 8192, with ``row_tready`` held
at 1 and every byte checked against the model. String columns alternate text and binary format codes as in
the string-rows run. Row counts and lengths are uniform in their ranges.

.. list-table::
   :header-rows: 1

   * - run
     - columns
     - NULLs
     - batch rows
     - bound
   * - ``short_strings``
     - eight strings of 0 to 4 bytes
     - 10%, half of them owning bytes
     - 16 to 32
     - fields
   * - ``medium_strings``
     - four strings of 9 to 16 bytes
     - none, no validity bitmap
     - 32 to 64
     - bytes
   * - ``long_strings``
     - four strings of 17 to 64 bytes
     - none, no validity bitmap
     - 8 to 16
     - bytes

Thirty-two rows is the most that eight string columns fit in the 64 offset words of a half. The runs print
their figure from the scoreboard's window and never fail on it, so the mutant and coverage checks still
see a pass. A flipped ingress byte in a scratch copy of the bench (not committed) made each of the three
runs end in ``BENCH FAIL`` with a byte mismatch.

Results
-------

The sign-off's bench group (``signoff run signoff/row_encoder.toml --only lock,design,bench``, Verilator)
passed all twelve runs and gave the seed-1 figures below. The simulator gave the same lines.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - rows
     - packets
     - bytes
     - fields
     - cycles
   * - string rows
     - 95
     - 528
     - 5
     - 36,045
     - 4,224
     - 1,180
   * - short strings
     - 76
     - 628
     - 5
     - 33,512
     - 5,024
     - 1,649
   * - medium strings
     - 64
     - 464
     - 5
     - 33,979
     - 1,856
     - 1,655
   * - long strings
     - 62
     - 178
     - 7
     - 33,555
     - 712
     - 1,671

``rtl_simulation_s`` went from 13.014 (fa45e4f) to 13.027, against the bench's limit of 40 seconds.

``make workload-seeds`` (the simulator, four runs side by side) gave:

.. list-table::
   :header-rows: 1

   * - seed
     - workload
     - string rows
     - short strings
     - medium strings
     - long strings
   * - 1
     - 98
     - 95
     - 76
     - 64
     - 62
   * - 2
     - 98
     - 94
     - 75
     - 64
     - 71
   * - 3
     - 98
     - 93
     - 76
     - 63
     - 59
   * - 4
     - 98
     - 96
     - 74
     - 66
     - 65
   * - 5
     - 98
     - 95
     - 76
     - 63
     - 69
   * - 6
     - 98
     - 93
     - 76
     - 64
     - 65
   * - 7
     - 98
     - 94
     - 74
     - 63
     - 82
   * - 8
     - 98
     - 92
     - 72
     - 63
     - 64

The check fails at every seed: on the three shapes at all eight, and on string rows at seeds 2, 3 and 6 to
8. String rows were not part of the check before, and their spread of 92 to 96 was already recorded.

The seeds check was seen to fail on each damaged input of ``make workload-seeds-cases`` (16 cases, among
them a low, a missing and a repeated shape figure, an unparsed figure line, a run that hangs, and goal sets
that lack ``bench_long_strings_pct`` or ``bench_string_rows_pct`` or give the latter twice with different
bounds).

Not done, and weaknesses
------------------------

* All three shapes stay far below 95. We did not measure why. The interface specification (section
  Throughput) names bank contention and the offset memory for short strings, and one start a cycle for
  strings of more than 8 bytes.
* Long strings spread from 59 to 82 over the seeds. At seed 1 the egress stood idle for 145 and 207 cycles
  between the first three packets, so packets closed early on the 64-cycle rule (7 packets, of which only
  two held over 7,800 bytes). The stimulus covers four full packets by its bytes, but the RTL does not fill
  four. We did not find the cause of the idle gaps.
* The mutant and coverage groups of the sign-off were not run with the new runs.
* The three shape goals are not on the sign-off's pending list, so a whole sign-off run fails its goals
  check on them, and ``make signoff`` fails its own checks on ``workload-seeds``, until the RTL meets them.
