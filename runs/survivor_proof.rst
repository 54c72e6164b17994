Slot length survivor proof
==========================

On the frozen RTL (commit 3b89ec9) the mutant check of the sign-off command
leaves one mutant alive, at ``rtl/scb_slot_manager.v:563``, where the
asynchronous reset of ``gen_record[4].length_slot`` is removed. That is the
12-bit length register of slot 4, clocked by the gated clock of
``u_attributes_gate``, and the mutation turns its Yosys ``$adff`` into a plain
``$dff``. This run proves the
mutant equivalent to the original with SymbiYosys, so it no longer rests on a
reading of the RTL.

The proof is made on ``scb_slot_manager`` alone. The top level has exactly one
instance of it (``u_slot_manager``) and reaches it only through its ports, so
if the ports of both versions are equal for every input sequence from reset,
the top levels are equal as well.

Setup
-----

``tests/formal/survivor_miter.sv`` holds two copies of the slot manager,
``original`` and ``mutant``, on the same free inputs. After elaboration with
``read_slang``, ``tests/formal/survivor.sby`` maps the slot-4 length register
of the mutant copy through ``tests/formal/slot_length_mutation.v`` into a
``$dff`` without reset. Its ``select -assert-count`` lines stop the run unless
exactly that one 12-bit register of the mutant copy changes and its twin in
the original keeps its reset. The new register has no initial value, so it
starts at an arbitrary value and no reset clears it.

The run uses ``multiclock on``, so every flop, the asynchronous resets and the clock
gate latches become logic on the step of the solver. The clock is a free input,
which covers every clock waveform on that step grid, a stopped clock
included. The reset is held low from the first step up to the first rising
clock edge and is free after that, so it can also be asserted again later.

The proof contains these assertions, checked at every step:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - Assertion
   * - Outputs
     - All 14 output ports of the two copies are equal.
   * - Registers
     - Every other register of the slot manager is equal in both copies (24
       compares), except the slot-4 length.
   * - Slot flags
     - For each slot, ``taken_q`` implies the state FILLING, and
       ``matchable_q`` implies the state HELD with ``taken_q`` low.
   * - Slot-4 length
     - The two slot-4 lengths are equal whenever slot 4 is not FREE and
       ``taken_q[4]`` is low.

The last three groups are the invariants that let the induction close, and
they are proven with the outputs. The length is read only by the descriptor
compare of a slot whose ``matchable_q`` is set, which needs a held slot. A
slot is loaded on the edge after it is taken, and from then on both copies
hold the same length. Without the slot-flag invariants the induction step
failed at depth 8, from an unreachable state in which slot 4 was free but
both taken and matchable.

Clock gate model
----------------

The clock gate cell ``sky130_fd_sc_hd__sdlclkp_1`` is replaced by a behavioral model,
``tests/formal/sky130_fd_sc_hd__sdlclkp_1.v``. A latch, open while ``CLK`` is
low, holds ``GATE`` or ``SCE``, and ``GCLK`` is ``CLK`` and the latched
enable. The gated clocks therefore stay real clocks in the proof, so it also
covers the gate taking its enable in the low phase before the edge and
``scan_en`` holding the gate open. An enable on one global clock would have
needed every gated flop to be rewritten, which leaves the timing of the gate
out.

Results
-------

The runs were made with Yosys 0.69, SBY 0.68 and Yices 2.7.0 on a machine
shared with a flow run. Each task uses at most two solver processes. Times
are wall clock.

.. list-table::
   :header-rows: 1
   :widths: 30 20 35 15

   * - Task
     - Command
     - Result
     - Time
   * - ``proof``, depth 8
     - ``make survivor-proof``
     - PASS, k-induction
     - 11 s
   * - ``fault``, depth 8
     - ``make survivor-proof-fault``
     - FAIL, counterexample at step 7
     - 4 s
   * - ``fault_outputs``, 16 steps
     - ``make survivor-proof-fault``
     - FAIL, counterexample at step 9
     - 35 s

The proof ended as follows::

  survivor-proof:   summary: engine_0 (smtbmc yices) returned pass for basecase
  survivor-proof:   summary: engine_0 (smtbmc yices) returned pass for induction
  survivor-proof:   summary: successful proof by k-induction.
  survivor-proof: PASSED, the mutant is equivalent by k-induction at depth 8 (11 s)

The depth is counted in solver steps, and a clock period takes at least two.
The invariants are 1-inductive, and a trial of the same files at depth 1 also
passed (11 s). Depth 8 is kept so that the base case covers four clock
cycles from reset. A trial with Z3 instead of Yices at depth 8 passed as well
(192 s).

Fault run
---------

The fault tasks let the same register never load. Its data input is tied to
its own output, so it keeps its arbitrary first value. This fault can be
seen at the ports: a descriptor whose length matches the one slot 4 was
loaded with is found in the original but not in the fault. The ``fault``
task runs the proof on it and gets a counterexample from reset on the
slot-4 length compare. The ``fault_outputs`` task leaves the invariants out
and checks the outputs alone for 16 steps. Its counterexample takes slots 0
to 4, holds slot 4 with length 0x121 while the faulty register stays at
0x865, and then sends a descriptor of length 0x121 on channel 0. The original
matches it in slot 4 (``alloc_slot`` 4, ``event_later``), and the fault
reports no slot::

  survivor-proof-fault:   survivor_miter.sv:163: assert (original.length_q[59:48] == mutant.length_q[59:48]);
  survivor-proof-fault:   survivor_miter.sv:102: assert (original_alloc_slot == mutant_alloc_slot);
  survivor-proof-fault:   survivor_miter.sv:107: assert (original_event_later == mutant_event_later);
  survivor-proof-fault: PASSED, the proof fails on the fault with a counterexample that reaches the outputs

``tests/formal/survivor_proof.sh`` gives the make targets their result. The
proof target passes only on a k-induction proof. An undecided induction, a
counterexample, a time-out (300 s in SBY, 400 s for the whole task) or a tool
error prints a ``FAILED`` line and exits with 1. Each of these was tried on a
scratch copy: the proof without invariants (undecided), a 3 s limit, a
selection that finds no register, and a missing ``sby``. The fault target
passes only when both fault tasks end with a counterexample and the second
one fails an output compare. With the fault replaced by the survivor itself,
it failed (``the proof of the fault ended with PASS``).

To repeat the runs::

  make survivor-proof
  make survivor-proof-fault

The logs and traces are written to ``build/formal``.

Not covered
-----------

* The proof is at unit level. The top level is covered by the argument above,
  not by a run.
* The clock gate is a zero-delay model of the cell, not the model of the PDK.
  The setup and hold of its latch and any glitch on the gated clock are not
  checked.
* The proof is two-state on the RTL as ``read_slang`` elaborates it. Unknown
  values after reset are the subject of the reset X check, and the netlist is
  not part of this proof.
* Asynchronous events fall on the step grid of the solver. A reset that is
  released at a clock edge follows the ``clk2fflogic`` convention, in which
  the flop keeps its reset value for that edge.
