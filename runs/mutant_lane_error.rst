Surviving mutant in lane_error
==============================

Sign-off's mutants check (run signoff_03) leaves mutant 27 alive, which its
report gives as::

   27,all,survived,,"rtl/lane_error.v:20: bit 0 of a constant inverted in '10'd0 - {2'b00, prediction} - OFFSET_WIDE', in the logic of gen_lane[5].u_lane.u_statistics.u_update.u_higher_error.low_limit (Yosys's $sub, pin B, bit 0 of 2)"

The mutated cell belongs to ``u_higher_error``, the instance with OFFSET 1.
After elaboration it subtracts the signed 2-bit constant 01 from
``-prediction``, and with bit 0 inverted the constant is 00. The mutant's
``low_limit`` is therefore ``-prediction`` where the RTL has
``-prediction - 1``. For the proof the change is written as line 20 of a copy
of ``rtl/lane_error.v``::

   wire [9:0] low_limit = 10'd0 - {2'b00, prediction} - (OFFSET_WIDE ^ 10'h001);

Where it acts
-------------

``clamp_low`` differs only where prediction + C + 1 = 0, that is where the
corrected prediction for C + 1 is exactly 0. The RTL then takes
``error_inside``, which is difference - 1 - C, and the mutant takes the
clamped value, which is the pixel. The two agree when difference equals
pixel - prediction (mod 256), and ``negated`` agrees in the same way. The lane
gives exactly that, because ``rtl/lane_context.v`` (lines 111 to 113)
registers ``context_pixel``, ``context_prediction`` and
``context_difference = pixel_value - prediction`` at one edge, and
``rtl/lane_statistics.v`` passes all three to ``lane_update`` and on to each
``lane_error`` instance. The mutant is therefore not equivalent as a module
with free inputs, and is equivalent in the lane.

Method
------

``make lane-error-proof`` writes the mutated copy into
``build/lane_error_proof/mutant`` and proves it against ``rtl/lane_error.v``
with the equivalence checker (``tools/prove_module_equal.py``, see
``tools/README.rst``) in two wrappers from ``tests/cases/lane_error/``, both
with OFFSET 1:

* ``error_alone.v``: the module alone, all four inputs free,
* ``error_in_context.v``: difference formed as pixel - prediction (mod 256),
  the other three inputs free.

Each proof first shows that the synthesized mutant equals the mutant's own
RTL, and then compares it with the RTL, output by output, with no value of
either side left open. The target passes only if the first proof ends not
equivalent and the second equivalent, and fails on any other exit, including
no answer.

Result
------

The run of 2026-12-21, on the RTL frozen at cbc875f (working tree at
6a89cb3), took 7.7 s for the whole target::

   lane_error_proof: alone: exit 1 (not equivalent) in 3.7 s
   lane_error_proof: alone: differs at prediction + C + 1 = 0, pixel 30, difference 186 where the lane gives 224
   lane_error_proof: in context: exit 0 (equivalent) in 3.5 s
   lane_error_proof: PASS, mutant 'survivor' differs from the module alone and equals it in the lane

================  =====================================  ========================  =================
Setting           Inputs                                 Verdict                   Proof time
================  =====================================  ========================  =================
Module alone      C, prediction, pixel, difference free  not equivalent (exit 1)   1.4 s
In the lane       difference = pixel - prediction        equivalent (exit 0)       1.5 s
================  =====================================  ========================  =================

The proof time is the checker's own, after the synthesized mutant was proved
equal to its RTL in 1.5 s and 1.4 s.

The difference of the module alone is at C = -63 (``correction`` 193),
prediction 62, pixel 30 and difference 186, where the RTL gives error 248 and
the mutant 30. The lane would give difference 224 there, and then both give
30. These outputs, and those of the neighbouring change below, were read
from a short simulation of the three versions of the module, which is not
kept.

To see that the proof does find a change that the lane can observe,
``make lane-error-proof-test`` runs the same two proofs on the neighbouring
change, bit 1 of the same constant inverted (``OFFSET_WIDE ^ 10'h3fe``, so
``low_limit`` is ``-prediction + 1``). It passes only on a not-equivalent
verdict in the lane, and did so in 7.5 s::

   lane_error_proof: in context: exit 1 (not equivalent) in 3.5 s
   lane_error_proof: in context: differs at prediction + C + 1 = 1, pixel 208, difference 208 as the lane gives it

There the RTL gives error 207 and the changed module 208.

What is not covered
-------------------

The proof is of the one mutated instance (OFFSET 1) in its wrapper. The
whole design with the mutant in place was not proved. The lane's constraint
holds from the first clock edge of the context stage, whose registers have
no reset, so the proof does not speak for the power-up state before that
edge. Sign-off still counts mutant 27 as survived (28 of 30), since its
draw does not take equivalence into account, and no test can catch an
equivalent mutant.
