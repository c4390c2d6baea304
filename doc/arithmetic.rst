Millrace-ATTN arithmetic
========================

Every number that the engine computes is defined in integers, so the RTL and
the reference model agree bit for bit. The model is ``model/attn_math.py``.
It holds the coefficient generator and one function for each unit, and the
RTL table modules ``attn_tanh_table`` and ``attn_exp2_table`` are written
from it by ``model/gen_tables.py``. The formulas themselves are given in the
specification (sections Score, Cap tanh and exp, and Accumulation and
output). This document adds what you need to build or check a unit: how the
tables are made, the width of every intermediate value, and the accuracy
that was measured.

Coefficient tables
------------------

Each segment of a unit is fitted on its own. The generator samples the
function at 256 evenly spaced points, the midpoints of 256 equal steps of the
segment-local coordinate ``t`` in [0, 1). It finds the quadratic
``c0 + c1 t + c2 t^2`` with the least sum of squared errors against
``2^31`` times the function value and rounds each coefficient to the nearest
integer. Here ``t = u / 2^20`` for tanh and ``t = u / 2^18`` for exp2, which
is the coordinate of the Horner form in the specification.

The normal equations are solved exactly in rational arithmetic from the
double-precision samples. The tables therefore depend only on the C
library's ``tanh`` and ``exp2``, not on a linear algebra library, and two
runs of the generator give the same bytes.

For exp2 segment 0, ``e0`` is held at ``2^31`` and only ``e1`` and ``e2`` are
fitted. No other coefficient is constrained. The tanh fit gives
``c0[0] = -8709``, so ``|T|`` is clamped to 0 for ``|x|`` below 68 LSB.

======  =======================  =============================
port    type                     range of the generated values
======  =======================  =============================
``c0``  ``logic signed [31:0]``  -8709 to 2147483100
``c1``  ``logic [27:0]``         68 to 134322294
``c2``  ``logic signed [22:0]``  -3227839 to -4
``e0``  ``logic [31:0]``         2147483648 to 4248702010
``e1``  ``logic [25:0]``         23257977 to 46014705
``e2``  ``logic [17:0]``         126556 to 250536
======  =======================  =============================

The widths are the narrowest that hold the values. The generator picks them
again on every run, so a change of the fit can change a port width, and the
center RTL must then follow.

Order of computation
--------------------

The center computes a probability in the order below. The ranges are those
that the specification's formats allow, except where a range is marked as
measured. Measured ranges were taken over every input of the unit.

=====================  =========================================  ======================
step                   operation                                  result
=====================  =========================================  ======================
half scale             ``P_h << a_h`` or ``P_h >> -a_h``          34 bit, saturated
score                  ``v_lo + v_hi``                            34 bit, saturated
x                      ``s * inv_cap >> 24``                      58 bit product, sat29
tanh segment           ``g = a[26:20]``, ``u = a[19:0]``          7 and 20 bit
tanh m1                ``c2 * u >> 20``                           -3227836 to 0 (measured)
tanh m2                ``(c1 + m1) * u >> 20``                    0 to 134060509 (measured)
tanh sum               ``c0 + m2``                                -8709 to 2147483163 (measured)
d                      ``T - 2^31``                               33 bit, always negative
z                      ``cap_log2e * d >> 27``                    -484088000 to -1
exp2 split             ``n = z >> 24``, ``f = z[23:0]``           n from -29 to -1
exp2 segment           ``g = f[23:18]``, ``u = f[17:0]``          6 and 18 bit
exp2 m1                ``e2 * u >> 18``                           0 to 250535 (measured)
exp2 m2                ``(e1 + m1) * u >> 18``                    0 to 46265063 (measured)
r                      ``e0 + m2``                                0x80000000 to 0xFFFFFF21 (measured)
p                      ``r >> -n``, round half to even            4 to 2147483536
=====================  =========================================  ======================

Every right shift is arithmetic (a floor), and ``c1 + m1`` is never
negative, so the second product of each unit can be taken as unsigned. The
upper clamp of the tanh sum is never reached. The lower clamp is needed only
in segment 0.

Because ``T`` never exceeds ``2^31 - 1``, ``d`` is at least 1 LSB below zero
and ``z`` is at most -1. The exponent ``n`` is therefore never 0 on the
probability path, and the largest probability is 2147483536 (``2^31 - 112``)
at every cap. The value ``exp2_unit(0) = 2^31`` is reached only when the unit
is driven with ``z = 0`` on its own.

The tanh unit is not monotonic. At the first 10 segment boundaries the
output steps down, by 17021 LSB between segments 0 and 1 and by less at each
later one, and the floor of ``m1`` gives 1 LSB steps down inside segments. The exp2 unit is
monotonic over all ``2^24`` fractions.

At the end of a group the divider rounds ``A / l`` once to BF16. The model
finds the exponent from the bit lengths of ``A`` and ``l``, forms the 8-bit
significand by one integer division and rounds it with the remainder (ties
to even). ``A = 0`` or ``l = 0`` gives +0.0.

Accuracy
--------

The figures below were printed by ``python3 model/accuracy.py`` (defaults:
2,097,152 scores per cap, seed 1). The tanh unit was run on all ``2^28``
magnitudes of ``x`` and the exp2 unit on all ``2^24`` fractions, each against
numpy's double-precision ``tanh`` and ``exp2``. Errors are in LSB of
``2^-31``.

==========================  ===================  ===============================
unit                        maximum error        where
==========================  ===================  ===============================
tanh                        8703 LSB (4.05e-6)   x = 0.000004 (segment 0)
exp2 (r)                    47.2 LSB (1.50e-8)   f = 0.968746 (segment 61)
==========================  ===================  ===============================

The probability was compared with ``exp(cap * (tanh(s / cap) - 1))`` in
double precision. Scores were drawn at random across ±9 cap, where tanh is
not saturated, and evenly over the whole 34-bit range. The relative error is
taken before the final rounding to 31 fraction bits, because that rounding
alone gives up to 11 % at the smallest probability of 4 LSB.

=======  ===================  ==========================  ============
cap      maximum error (LSB)  relative, before rounding   smallest p
=======  ===================  ==========================  ============
1.0      3665.7               4.28e-6                     290630458
2.0      4220.1               8.56e-6                     39332576
5.0      7429.4               2.15e-5                     97496
8.0      8870.9               3.44e-5                     242
10.0     10427.3              4.30e-5                     4
=======  ===================  ==========================  ============

The table shows five of the ten caps that the script prints. The largest
relative error is 4.30e-5 at cap 10.0. It is far below half a BF16 step,
which is at least ``2^-9`` of the value, and it comes mostly from the tanh
error multiplied by ``cap * log2(e)``.

Using the model
---------------

Regenerate the RTL tables with ``python3 model/gen_tables.py`` and the test
cases with ``python3 model/make_cases.py``. Both are deterministic, and
``python3 -m pytest tests/test_model.py`` checks that the committed files
match a fresh run. The same tests check BF16 ties, the divider against
``fractions.Fraction``, the accuracy bounds, the smallest and largest
probabilities and the beat classification.

To compare a case folder with the model, or to see its outputs as numbers,
run ``python3 model/attn_model.py tests/cases/NAME --show``. The model reads
the stream by position as the interface description states. It counts the
beats that would set ``kind_error`` and ``last_error``, and it applies a CAP
write with ``after_group = k`` from group ``k + 2`` on. A write outside 1.0
to 10.0 changes nothing. ``tests/cases/index.txt`` lists the cases.
