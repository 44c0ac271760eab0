Reference model
===============

The reference model in ``model/drx_model.py`` computes, in integer
arithmetic, every value that the datapath of dotterel-drx produces: the NCO
angles, the mixer's I and Q, the CIC outputs, the Farrow resampler's outputs
and the 64-bit output words with their tags. It also carries the timing rules
of the specification that decide which frame a strobe switches, which frame
starts a readout, which instants are issued and which CIC outputs each instant
reads. Every rule and width follows the dotterel-drx specification, and the
model is bit-exact against it. The testbench uses it, directly or through the
vectors in ``tests/cases/``, as the expected result.

The model needs Python 3.11 or later and NumPy, and runs on one thread (it sets the
numerical library to one thread unless you have set ``OPENBLAS_NUM_THREADS``).

Running it
----------

Run these commands from the repository root.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/test_model.py``
     - runs the self-checks, prints one line a check and ends with
       ``N passed, N failed``; exits with 1 on any failure
   * - ``python3 -m pytest model``
     - the same checks, where pytest is installed
   * - ``python3 model/gen_cases.py``
     - writes the coefficient sets, unit vectors and CIC rounding cases into
       ``tests/cases/``
   * - ``python3 model/gen_cases.py --check``
     - reports files in ``tests/cases/`` that no longer match the model
   * - ``python3 model/coefficients.py --rate R --report``
     - prints the measured response of the set for rate ``R``
   * - ``python3 model/coefficients.py --rate R --output FILE``
     - writes the set for rate ``R`` as a 256-line hex file

The formats of the vector files are described in the Test cases document
beside them.

Computing a readout
-------------------

``readout()`` returns the instants of one readout, and ``expected_words()``
returns just the words of its admitted instants, each instant as a list of
words in coil order.

.. code-block:: python

   import numpy
   import drx_model as model

   samples = numpy.random.default_rng(1).integers(-32768, 32768, (128, 2000))
   words = model.load_coefficients("tests/cases/coef_r8.hex")
   nco = [[model.NcoSwitch(frame=0, frequency=0x08000000, phase=0)] for _ in range(128)]
   gate = model.gate_start_frame(gate_cycle=4000, frame_cycle=0)
   step = int(9.375 * 2 ** 21)
   expected = model.expected_words(samples, nco, gate, 8, step, words, tag=5)

.. list-table::
   :header-rows: 1

   * - Argument
     - Meaning
   * - ``samples``
     - one sequence of 16-bit converter samples a coil, in global coil order
       (128 coils with two lanes a tile, 64 with one), element ``n`` being
       frame ``n``
   * - ``nco``
     - a list of ``NcoSwitch(frame, frequency, phase)`` a coil: the active
       words from that frame on. Before its first switch a coil has the reset
       words, zero
   * - ``gate_frame``
     - the first frame of decimated period 0
   * - ``rate``, ``step``
     - the readout's CIC rate and output step (11 integer and 21 fraction
       bits), checked against the programming rules
   * - ``coefficients``
     - the active bank, as 256 words
   * - ``tag``
     - the 7-bit readout tag
   * - ``count``
     - the largest number of instants to return
   * - ``gate_fall_cycle``, ``frame_cycle``
     - the port cycle of the gate's falling edge and the pin cycle of coil 0
       of frame 0, for the rule that an instant is issued only while the gate
       is still high
   * - ``lost``, ``loss_pending``
     - the indices of instants that the sample buffers drop, and whether an
       instant was lost before this readout
   * - ``accumulators``
     - each coil's NCO accumulator before frame 0, zero by default

Frame 0 must be a frame at which you know every accumulator, such as any
frame before the first strobe after reset, because the accumulator then still
holds zero. The model returns the instants whose issue frame, the last frame of
period ``m_j + 1``, lies inside ``samples``.

Each ``Instant`` holds its index ``j``, its period ``m_j``, branch and
fraction, its issue frame, whether it was admitted, its first-instant and loss
bits, the I and Q values of every coil and the words.

Several readouts in a row are computed with one call each on the same sample
arrays, with the gate frame and rate of each readout and the falling edge of
the gate that ends it. The NCO schedules run on across the readouts.

The timing helpers assume frames four cycles apart, with coil 0 of frame 0 on
the pins in cycle ``frame_cycle``:

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``strobe_switch_frame(strobe_cycle, frame_cycle)``
     - first frame that uses the words of a strobe at the port in
       ``strobe_cycle``
   * - ``gate_start_frame(gate_cycle, frame_cycle)``
     - first frame of period 0 for a gate rising at the port in
       ``gate_cycle``
   * - ``instant_time(j, step)``
     - period, branch and fraction of instant ``j``
   * - ``issue_check_cycle(gate_frame, rate, period, frame_cycle)``
     - port cycle at which the gate must still be high for an instant of
       that period

The stages are also available one by one: ``cordic()`` and ``cordic_array()``
for the mixer, the class ``Cic`` (direct form, one coil and rail, with an
explicit start state) and ``cic_outputs()`` for the decimator, ``farrow()`` and
``farrow_detail()`` (which also returns the sums, the saturated terms and the
Horner values) for the resampler, and ``output_word()``, ``unpack_output_word()``
and ``tile_word()`` for the word layouts.

Start state of the CIC
~~~~~~~~~~~~~~~~~~~~~~

The CIC registers have no reset. The model starts the integrators at frame 0
and the combs at the gate frame from zero, so its outputs ``y[0]`` to ``y[3]``
of a readout differ from the hardware's. Every later output depends only on
the samples from the gate frame on and matches exactly, and no instant reads
a window that reaches before ``y[4]``.

Coefficient sets
----------------

``model/coefficients.py`` designs the sets. The prototype is a 256-tap
linear-phase low-pass filter at 32 times the decimated rate, whose polyphase
branches are the 32 branches of eight taps. It is a weighted least-squares
design, solved in closed form, against a gain of 32 from 0 to 0.25 of the
decimated rate and 0 from 0.75 up to 16 times that rate, with the stop band
weighted 100 times the pass band. Each branch is then scaled to sum to
exactly one, so that the gain at DC is the same for every fraction.

For tap ``n = 32k + b`` the cubic in the fraction is the one through
prototype taps ``n - 1`` to ``n + 2`` at fractions -1 to 2, so a fraction of
zero gives tap ``n`` and the cubic runs on continuously into the next branch.
Taps outside the prototype are zero. The terms are scaled by
``G = 1 / (1.64676 * R^4 / 2^s(R))`` and rounded to Q1.15 with saturation. In
each branch and term the taps with the largest remainders are rounded up and
the others down, so that the ``c0`` column sums to ``round(G * 2^15)`` and the
``c1`` to ``c3`` columns sum to zero. A constant window then gives exactly
``rhe(floor(x * round(G * 2^15) / 2^10), 1)`` at every branch and fraction.

The table shows the response of the quantized sets, taken from the
piecewise-cubic kernel that they define and measured from DC to 128 times the
decimated rate. Frequencies are in units of the decimated rate, and the
figures are relative to the gain at DC.

.. list-table::
   :header-rows: 1

   * - R
     - G
     - Gain at DC
     - Pass band ripple, 0 to 0.25
     - At 0.5
     - Stop band, 0.75 and above
   * - 8 and 64
     - 0.151813
     - 0.151825
     - 0.063 dB
     - -8.4 dB
     - 65.6 dB
   * - 11
     - 0.169887
     - 0.169891
     - 0.062 dB
     - -8.4 dB
     - 66.2 dB

The pass band ends 0.06 dB down at 0.25. The resampler delays the signal by
3.98 decimated periods (measured on a ramp, against 127.5/32 for the centre of
the prototype). The sets do not compensate the droop of the CIC, which is
-3.6 dB at 0.25 of the decimated rate at every rate.

Through the whole datapath, a DC input ``a`` with a zero NCO frequency gives
``I = 16a`` to within 0.1%, and a tone of amplitude ``a`` at the NCO frequency
gives a complex output of amplitude ``8a``, as the Gain section of the
specification states.

Self-checks
-----------

``model/test_model.py`` holds 28 checks. They compare the CORDIC with
floating point over every angle at both full-scale samples (largest error
2.38 LSB, bound 3) and check the specification's limit of 53,968 at the mixer
output (the largest is 53,962). The CIC is compared with a floating-point FIR
CIC at five rates, and the direct form with the vectorized one. The Farrow
resampler is checked for unit gain at DC on five sets, against a
floating-point polynomial (largest error 2.07 LSB), on a ramp, and at its
widths and saturation limits. Further checks cover rounding half to even,
saturation, the shift table, the strobe and gate rules against a
cycle-by-cycle reading of the specification, the issue rule, the tag bits,
the gain and phase of the whole datapath, a frequency switch in each coil
slot, and a run of all 128 coils. The vector files are regenerated and
compared, and replayed through the model from their documented formats.

The last check is a negative control: each of the checks above runs once on
an input that is wrong on purpose and must fail. With the rounding changed to
round half up, five of the checks fail.
