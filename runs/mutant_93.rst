Surviving mutant 93
===================

Every sign-off run so far leaves one control mutant alive, and the control bar is still met at 19 of 20.

::

   note: survivor 93 (control): rtl/dispatch.sv:812: 'build && starts' inverted as the condition of
         'if (build && starts) begin', in the logic of u_dispatch.open_format

The mutant loads ``open_format`` (the format code of the string being cut into chunks) in every cycle in
which the true design holds it, and holds it when the true design loads it. The other registers under the
same condition keep the true condition.

Why no test catches it
----------------------

* In the interface document (Column types and formats) a string goes out as its bytes in both formats, so
  a string's format code never changes the egress.
* ``open_format`` has one reader, the format of the chunk slots that dispatch builds for a long string.
  Every such slot has ``chunk`` set, and a lane that takes a chunk treats it as a binary string: the format
  reaches only the binary field path, which a string does not select, and the text registers, whose clock
  gate stays shut. The lanes' format assertions are off for chunks too.
* The random runs do send strings of up to 320 bytes, so the mutant's ``open_format`` does differ during
  chunks. The repeat command of the mutant check gave BENCH PASS on the narrow, workload and random seed 1
  runs with the mutant on.

The mutant check's own proof on the whole design gave no verdict within its time limit, so the mutant stays a
survivor in every run.

Proof on the dispatch unit and its lanes
----------------------------------------

``tests/cases/mutant93/prove.sh`` builds two copies of the dispatch unit with its four formatter lanes
(LANES = 4, ``test_mode`` at 0), one from the RTL and one with the mutant's load, and compares every output
bit of the pair in every cycle, with every input free (the sized fields and their valid bits, the string
read data, ``advance`` and ``reset``). The flops behind clock gates become enable flops on the free clock,
which is what a gate with its test enable at 0 does at cycle level. Yosys reads the RTL (``read_slang``)
and builds the miter, and ABC's ``pdr`` proves it after ``&scorr``. The same script builds a control
mutant, the same inversion on the load of ``open_packet_end``, which must fail.

::

   tests/cases/mutant93/prove.sh build/mutant93        (9 min 42 s, one core)
   m93_zero: proved, expected proved
   m93_shared: proved, expected proved
   ctl_zero: asserted, expected asserted

``m93_zero`` starts both copies with every flop at 0, and ``m93_shared`` starts both from one arbitrary
state. The rest of the block is the same in both designs and sees this scope only through the compared
ports, so no output of the block can differ. The proof assumes ``test_mode`` at 0, covers the RTL and not a
netlist, leaves out assertions (as the mutant check does), and takes the clock gates at cycle level without
glitches. The script is not part of CI or ``make signoff``.
