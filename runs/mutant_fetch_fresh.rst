Surviving mutant in fetch's read window
=======================================

The mutant check's control draw on the repaired RTL (ad1c6f3) leaves one survivor, and the control bar is
met at 19 of 20. The sign-off's note on the project's bench run (the bench, mutant and coverage checks run
alone on ad1c6f3):

::

   note: survivor 104 (control): rtl/fetch.sv:123: '(lane.entry == 3'd0) | (lane.row == 8'd0)' stuck at 0,
         in the logic of u_fetch.rw_lane

The mutant check tried its own proof of this mutant and gave no verdict within its time limit.

Why no test catches it
----------------------

Line 123 is in fetch's ``describe`` function, which gives a lane's row, column, bank and its ``fresh`` flag
(the first row that needs this word). For a text column the flag is ``(entry == 0) | (row == 0)``; for a
fixed-width column it is ``scaled[2:0] == 0``. The mutant holds the text branch at 0 in the read window's
copy of the lanes (``rw_lane``) only; the field path's copy (``ow_lane``) keeps the true flag.

The read window reads ``rw_lane[i].fresh`` at one place, ``need_bank[i] = ~rw_lane[i].text &
rw_lane[i].fresh``, which asks for a fixed-width bank read. For a text lane ``~text`` is 0, so the value of
the text branch never reaches any register or output. No test can tell the mutant from the design.

Proof
-----

``make mutant-proof`` (``scripts/mutant_proof.py`` with the entries of ``scripts/mutant_proofs.toml``)
writes a copy of ``rtl/fetch.sv`` in which the read window's call of ``describe`` goes to a mutated copy
of the function, at every lane or at one lane, and compares the copy with the RTL in Yosys. Both copies
are read alike (``read_slang`` with assertions left out, as the mutant check runs them, then flattened),
with the kit's clock-gate cell as a box of its pins. Every flop behind a clock gate then becomes a flop
on the gate's clock that loads when the gate's enable or test input is 1, which is what the gate's latch
passes at the rising edge, and ``dffunmap`` turns those into plain flops behind a hold multiplexer.
``equiv_make`` pairs the registers of the two copies by name and leaves only ``rw_lane`` itself unpaired;
``equiv_simple`` and ``equiv_induct`` must then prove every output and every register input equal. Such
a proof holds from any state that both copies share, so it covers every run from reset. The equivalence
checker that the project uses for netlists takes only a gate netlist as its candidate
(tools/README.rst), so the two RTL copies are compared in Yosys.

Run on 2026-12-28 on the RTL of 0c8a3e6 (the repaired RTL of ad1c6f3), three jobs of one core each,
about five minutes in all:

::

   PASS  fetch_read_window_fresh_text (all lanes, 59 clock gates, 170 gated flops): equal
   PASS  fetch_read_window_fresh_text (lane 0, 59 clock gates, 170 gated flops): equal
   PASS  fetch_read_window_fresh_text (lane 1, 59 clock gates, 170 gated flops): equal
   PASS  fetch_read_window_fresh_text (lane 2, 59 clock gates, 170 gated flops): equal
   PASS  fetch_read_window_fresh_text (lane 3, 59 clock gates, 170 gated flops): equal
   mutant proof: 5 of 5 passed

Each proof pairs 10,576 points. The mutant check does not say which of the four lanes its mutant
changes, so each lane is proven alone and all four together.

The proof seen to fail
----------------------

``make mutant-proof-case`` runs the damaged entries of the same list. Each must end with unproven points,
and a crash or a missing verdict fails it:

* the fixed-width branch of the same flag held at 0 in lane 0 of the read window, which ``need_bank``
  does read;
* the carry and output clock gates' enable without ``reset``, so that only the enables of two clock
  gates change. A first version of the script took the clock gates as empty boxes: it proved this copy
  equal, since the gated clocks were then undriven and no enable was compared. The flops behind the gates
  are now moved to enables, and the copy is found different.

::

   PASS  fetch_read_window_fresh_fixed (lane 0, 59 clock gates, 170 gated flops): differs as expected (36 points unproven)
   PASS  fetch_gate_enable (all lanes, 59 clock gates, 170 gated flops): differs as expected (22 points unproven)
   mutant proof: 2 of 2 passed

The first copy's unproven points are the read window's fixed-width bank addresses and issues
(``rw_fixed_address``, ``bank_issue``, ``rw_count``, ``rw_done``); the second's are the two gates' enables
and the registers whose loads follow from them (``bank_pop``, ``offset_pop``, ``slot_retire``,
``a1_free``, ``release_now``). The two took about seven minutes, two jobs side by side.

Limits
------

* The proof covers the RTL with assertions left out, as the mutant check runs it, and not a netlist.
* The clock gates are taken at cycle level: a glitch or a difference that only a gate's own timing
  would show is not covered.
* The entry names the survivor by its text. A change of ``describe`` or of the read window's call makes
  the copy fail to build (the text to change or the call is no longer found once), and the check fails.
* ``make mutant-proof`` runs in ``make ci`` and among the project's own checks; the mutant check itself
  still counts the mutant as a survivor, since its own proof gives no verdict.
