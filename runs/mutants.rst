Mutants on the first passing testbench
======================================

Once every run of the testbench passed, the sign-off mutant check joined CI (``make bench`` runs
``--only lock,design,bench,mutants``). It caught all 30 mutants drawn over every module and
19 of the 20 drawn in control logic, against bars of 26 and 14. The clean-checkout CI runs of commits
c7c692b (excerpt below) and 34bd50f gave the same draw and verdicts, in 271 s and 252 s of the check's time.

::

   PASS  mutants      2 of 2 items passed, 271 s
   note: survivor 93 (control): rtl/dispatch.sv:812: 'build && starts' inverted as the condition of
   'if (build && starts) begin', in the logic of u_dispatch.open_format

The survivor changes only when dispatch loads ``open_format``, the format that it copies into the further
chunks of an open string. A formatter lane treats a chunk slot as string bytes whatever its format says, so
by our reading of ``format_lane`` no port can show the change, and no test can catch it. The check could not
prove that within its time and left the mutant a survivor. This rests on reading the RTL, not on a proof, and
is listed as a weakness. Neither the design nor the draw was changed.
