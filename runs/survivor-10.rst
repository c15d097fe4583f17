==========================================
Survivor 10 of the mutant draw, by proof
==========================================

Sign-off's mutant draw on the hardened RTL (1.1, and 1.2 after it, since the draw
follows each expression's text) leaves three survivors. Survivors 7 and 8 are caught
by the unit testbenches (``make unit-mutants``). Survivor 10 is::

    rtl/fec_apb_registers.sv:269: u_registers.wait_cycles[0] inverted in
    'next_line_wait = 1'b0;', in the logic of u_registers.next_wait_cycles
    (Yosys's $mux, pin B, bit 0 of 8)

In the branch that ends a line access (``line_lost``, ``timeout`` or ``user_done``)
the wait count holds its value, and the mutant flips its bit 0 there instead. We had
only a reasoning that no output can see it: the count is read only in ``timeout``,
which needs ``line_wait``, ``line_wait`` is 0 after that branch, and the only branch
that sets it again loads the count with 1 or 2. Sign-off's own proof did not decide
it within its time, so it stood as a survivor, and no run can catch it.

Proof
=====

``make mutant-proof THREADS=4`` on the RTL of 8fabed8 writes an RTL copy with the
mutant (``tests/unit/run_mutants.py --write-copy 10``), synthesizes the register block
alone from it with its stage files (317 cells against 315 unchanged, so the mutant is
in the netlist), and proves that netlist twice with the equivalence checker: against
a reference of the unchanged RTL and against one of the mutated copy. The block is
taken alone, so every input (the bus, the acknowledge, the hold data, the other
domain's reset copies) is free and all 58 output bits are compared, which covers
every use of the block in the decoder. The clock is ``clk`` and the reset ``rst_n``
held for 4 ticks.

======  ===========  ==============  ================================
mutant  reference    result          first difference
======  ===========  ==============  ================================
10      unchanged    EQUIVALENT      none (58 output bits, 1.2 s)
10      mutated      EQUIVALENT      none (58 output bits, 0.4 s)
10v     unchanged    NOT-EQUIVALENT  apb_pready, 16 frames from reset
10v     mutated      EQUIVALENT      none
======  ===========  ==============  ================================

Lines from the runs (the checker's own closing lines are kept in
``tools/logs/mutant-proof-10.txt``)::

    mutant-proof: mutant 10 of fec_apb_registers against the unchanged RTL: exit 0
    mutant-proof: mutant 10 of fec_apb_registers against the mutant RTL: exit 0
    mutant-proof: mutant 10v of fec_apb_registers against the unchanged RTL: exit 1
    mutant-proof: mutant 10v of fec_apb_registers against the mutant RTL: exit 0

Exit 0 is a proof of equality from reset (every power-up of the netlist acts as one
of the reference, with the clock ``clk`` and ``rst_n`` held low for 4 ticks), 1 a
difference with a trace, 2 no answer. For 10v the difference is on ``apb_pready``, 16
cycles from reset, and the checker points at the logic of ``next_line_wait``.

Mutant 10v holds ``line_wait`` at 1 in the same branch, which the outputs do show. It
is the bad input on which the proof must fail, and it fails.

So survivor 10 changes no output of the register block from reset, whatever its
inputs do, and it is answered by proof rather than by reasoning. It still counts as a
survivor in sign-off's figure (27 of 30, against the bar of 26), since sign-off
replaces only mutants that its own proof decides.

Not covered: the proof is of the block alone in mode replace (every power-up of the
netlist acts as one of the reference), with crossings not judged; an upset of the wait
count itself is the upset bench's, where the count is a triplicated register.
