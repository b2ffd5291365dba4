.. ============================================================================
.. bench01.rst   Gate simulation failures from random start states
.. ============================================================================

==================================================
bench01: Gate simulation from random start states
==================================================

1. Run
======

Sign-off's gate simulation runs every bench test on the synthesized and the
final netlists from three random start states and from all ones, with the
memories filled at random. In run pd04 four tests failed on both netlists,
although the equivalence proof of the same netlists passed::

    fail synth/test=rs: fails from seed1, seed2, seed3, ones: read of 20fc returned 00d5a32c, expected 0077a32c
    fail synth/test=workload: read of 3070 returned c407667e, expected c4f9c4c4

The RTL passed the same tests in the bench, which starts from zero.

2. Diagnosis
============

The case generator skipped a host write whenever the model already held
the value, and the model starts its memories and register file at zero. The
payload buffer, the program memory and the register file are not reset, so
from a random start the engine read entries that the case had never
written. The workload, for example, used register file entry 7 as a zero
operand without writing it. Equivalence holds, because the netlist and the
RTL agree on every state; only the test assumed a start state.

3. Fix
======

The generator now writes every payload, program and register file entry
once before a case relies on it (commit b98dfa6). The four cases grew by
their extra writes, and the gate simulation of a fresh synthesis then
passed every test from every start::

    signoff run signoff/bpe.toml -D build=build/bpe_gs --only gatesim --out build/signoff_gs
    ERROR gatesim      10 of 11 items passed, 179 s

The remaining item was the final netlist, which that build did not have.
The whole sign-off of run pd09 passed the gate simulation on both netlists.
