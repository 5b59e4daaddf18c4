mutants-2: the enable rules asserted in simulation
==================================================

The function checks of the sign-off command (``make function``, lock, design, bench, coverage and mutants) ran on
commit 7c8e45a, whose RTL and bench are those of release 1.0. All five passed. The mutant draw caught 28 of 30 over
all modules and 16 of 20 in control logic, as in signoff-5.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 89 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 331 s
           note: survivor 91 (control): rtl/coincidence_array.sv:194: '|found_q[LOW +: WIDTH]' stuck at 1 ...
           note: survivor 94 (control): rtl/latency_ring.sv:135: '&word_data[8*i+1 +: 7]' stuck at 0 ...
           note: survivor 96 (control): rtl/latency_ring.sv:414: u_core.u_latency_ring.derand_capture stuck at 1
           note: survivor 113 (control): rtl/stub_selector.sv:65: u_core.u_coincidence.match_valid stuck at 1 ...

Four control mutants (92, 104, 105 and 110) are replaced only because the command's proofs show that no output
changes, so the control bar still rests on those proofs ending in time. The four survivors and those four change
when a register is clocked or loaded, never what it holds, and the sign-off bench may read only pins.

The enable rules of the specification (Power and clock gating) are now assertions bound into the unit modules,
and ``make enable-rules`` runs every bench run of the sign-off bench on the RTL with them. All ten runs pass on the
unchanged RTL. ``make enable-rules-selftest`` applies seven of the mutants as patches to a copy of their RTL file
and requires a broken rule. Both targets joined ``make ci``, and take 38 s and 29 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule it breaks
     - Result
   * - 28 (all)
     - a rank region of S6 loads only at phase 2, for a region with a found position now or in the crossing before
     - caught, partial_load
   * - 92
     - the derandomizer write stage takes its flags only at phase 2 of the slot after the accept
     - caught, derandomizer_full, at one place only
   * - 94
     - the entry and record stages load a slot's upper bits only for a slot that holds a hit
     - caught, partial_load
   * - 96
     - a derandomizer bank's read capture register loads only at phase 2 after a read of the bank
     - caught, partial_load
   * - 104, 105
     - ``u_gate_bist`` stays shut with ``bist_start`` held after a run or after arming
     - caught, bist and partial_load
   * - 113
     - ``u_gate_stub_selector`` opens only for S5, S6 or S7 holding a non-empty crossing
     - caught, partial_load
   * - 91
     - a coincidence region of S5 loads only when its S4 region holds a seed or it still holds a found bit
     - not caught
   * - 110
     - none: ``second_q`` is already 0 when a run starts
     - not a rule
   * - 11 (all)
     - none: the falling-edge reset release comes one falling edge early, before any register acts on it
     - not a rule

Mutant 91 loads a region only where its found bits are 0, so it writes zeros over zeros, and the region's enable
has no signal of its own that an assertion could read. Mutant 92 is caught in one cycle of one run, so a change of
the bench's stimulus could lose it. The BIST rule's wording was made exact for the arming clock (the first clock with
``bist_start`` at 0 after ``rst_n`` or after the start of the last run). The checker counts from the end of the
last run instead, which allows one clock more and never fewer.

Not checked: the per-crossing table's conditions as a whole (no trigger, event, BIST run or configuration transfer
in progress), and the map regions of S3, which the checker holds only to phase 2. A register enable that has no
signal of its own is seen only where the register's value changes. The command's own bar is unchanged, since its
bench does not use these assertions.
