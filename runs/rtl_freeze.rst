RTL freeze
==========

The RTL is frozen at commit 3b89ec9. The frozen files are the ones that
``design.json`` lists under ``files``: every module in ``rtl/``. Runs 6 to 10
were made on this RTL, and the base revision passed sign-off on it in runs 9
and 10.

The freeze was declared after the runs below had judged this RTL:

=============================== ============================================
check                           result on the frozen RTL
=============================== ============================================
testbench, 12 runs              12 pass (signoff bench)
line and branch coverage        100% and 100%, no exclusions (signoff coverage)
mutants                         29 of 30 and 20 of 20 caught (signoff mutants);
                                the survivor removes the reset of a slot's
                                length, which is compared only while the slot
                                is held, after an allocation has loaded it
reset X check, scan shift       pass (``own_checks.rst``)
placement at 80 MHz             setup +0.036 ns at ss, hold +0.095 ns at ff (run 6)
first routed pass               every RTL-level check of the sign-off command passes (run 7)
=============================== ============================================

The one timing miss that the routed runs found in the RTL's logic, the
descriptor compare into the slot decision, is handled in the back end
(``full_pass.rst``, ``second_full_pass.rst``). A register in that path would move
the slot decision a cycle later than the event timing of the interface
document, and the measured latency already stands at the specification's
limit of 7 cycles.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test. You must name that reason in the commit message and in the
run record of the first run on the changed RTL, and run the bench, coverage
and mutants again before any layout run.
