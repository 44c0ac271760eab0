dotterel-drx specification
==========================

dotterel-drx is the receive datapath of an MRI receiver for up to 128 coils,
64 of them in its present size. It takes one converter stream of 16-bit
samples at 375 MS/s for each coil, mixes each coil down
with its own numerically controlled oscillator (NCO), decimates it with a
fourth-order CIC filter and resamples it to the dwell time of the running
sequence with a cubic polyphase-Farrow filter. The results leave as 64-bit
tagged words on one valid/ready stream.

The block runs on one core clock ``clk`` at 1.5 GHz (period 666.67 ps) and is
signed off at SS, 0.63 V, 100 C. The AXI4-Lite port runs on ``aclk``, which
is ``clk`` divided by two inside the block. Ports and registers are listed in
the interface specification (Interface specification, all sections).

The RTL is frozen at commit ``4a41f9d``. The die is 1107.810 by 184.680 um
and its core 1105.218 by 182.520 um; a tile is 61.938 by 124.200 um with a
core of 59.778 by 122.040 um.

Levels
------

The design has two levels. ``drx_tile`` is hardened once and placed sixteen
times. ``drx_top`` holds the sixteen tiles, the ten SRAMs and the control
logic that the tiles share.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Content
   * - ``drx_tile``
     - 16 (``g_tile[0].u_tile`` to ``g_tile[15].u_tile``)
     - ``LANES`` lanes of NCO, CORDIC mixer, CIC decimator and Farrow
       resampler, the held coefficients, the reset tree and the word port
   * - ``drx_top``
     - 1
     - AXI4-Lite slave, registers, sequence timing, broadcast tree, two
       coefficient SRAMs, eight sample buffers, output gather, clock divider
       and reset synchronizers

``LANES`` is a localparam of ``drx_tile_pkg``. It may be 1 or 2. Lane ``L``
of tile ``T`` is global lane ``l = LANES*T + L``, and coil ``c`` of that lane is
global coil ``4*l + c``. With two lanes the block serves 128 coils, with one
lane 64.

``LANES`` is 1. The first synthesis of a two-lane tile gave 51,681 cells
(17,239 flops), 2.9 times the planned 18,000, so one lane, at about half of
that, comes nearest to the plan. The block therefore serves 64 coils on 16
lanes, and the converter ports carry 16 lanes.

The plan estimated about 320,000 cells for the block and 18,000 for a
tile. The measured sizes with one lane a tile are larger, and replace the
estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Routed
   * - ``drx_tile``
     - 25,787
     - 26,829
     - 28,698
   * - ``drx_top``, its own cells
     - 24,353
     - 30,518
     - 38,579
   * - block, 16 tiles and the top
     - 436,945
     - 459,782
     - 497,747

The placed and routed counts include taps, clones, clock buffers and the
repair's buffers, but not fillers. They come from the build of commit
``6d332fa`` (runs ``tile-clones`` and ``top-release-candidate``).

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - converter sample
     - 16-bit two's complement
   * - NCO frequency and phase words
     - 32-bit, one turn is 2^32
   * - mixer output I and Q
     - 18-bit two's complement
   * - CIC output
     - 20-bit two's complement
   * - Farrow coefficient
     - Q1.15 (16-bit two's complement, one is 2^15)
   * - resampling fraction
     - 16-bit unsigned, one is 2^16
   * - output I and Q
     - 24-bit two's complement

Every rounding in the datapath is round half to even. ``rhe(v, s)`` below is
``v / 2^s`` rounded half to even, ``sat_n(v)`` clamps ``v`` to the range of an
``n``-bit two's-complement number, and ``v >>> s`` is an arithmetic shift
right (rounding towards minus infinity). Adders in the NCO and the CIC wrap
modulo 2^32 and 2^42.

Frames and coil slots
---------------------

A lane serves four interleaved coils, one sample a cycle. ``adc_frame[l]`` is
high in the cycle in which lane ``l`` carries coil 0, and the converter
interface asserts it in every fourth cycle for all lanes together. Frame
``n`` is the group of four cycles that starts with a frame cycle ``t_n``, and
sample ``n`` of coil ``c`` is on the pins in cycle ``t_n + c``. A lane counts
coil slots from the last frame cycle, so a frame marker that is not four
cycles after the previous one restarts the count. The NCO reads each coil's
context ahead of its sample, so the two samples after such a marker are
mixed with the contexts of the coils that the old count expected, and some
coils' accumulators end whole frequency steps off. A marker out of turn
therefore leaves the NCO phases, and any readout across it, undefined until
the next core reset. The markers must stay in every fourth cycle once a
frequency word is loaded.

All cycle numbers below count from the tile pin, which is also the block's
converter port: a sample that is on the pins in cycle 0 is in the input
register in cycle 1.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register stage
   * - -1
     - NCO reads the coil's accumulator, frequency and offset
   * - 0
     - NCO accumulator sum
   * - 1
     - input register (sample, coil number) and NCO phase
   * - 2
     - CORDIC quadrant pre-rotation
   * - 3 to 20
     - CORDIC micro-rotations 0 to 17
   * - 21
     - CORDIC rounding to 18 bits
   * - 22
     - CIC input register

The sample latency from the tile pin to the CIC input register is therefore
22 cycles, one under the limit of 23. The NCO runs one cycle ahead of the
sample, so its phase is in the same cycle as the sample at the pre-rotation
and adds nothing to the sample path.

NCO
~~~

Each coil has a 32-bit accumulator ``acc``, an active frequency ``F`` and
phase offset ``P``, and shadow copies ``F_s`` and ``P_s`` that the AXI4-Lite
port writes. Reset clears all five words. For sample ``n``:

.. code-block:: text

   acc[n] = acc[n-1] + F(n)            (mod 2^32)
   phase[n] = acc[n] + P(n)            (mod 2^32)
   theta[n] = phase[n][31:12]          (20 bits, one turn is 2^20)

``F(n)`` and ``P(n)`` are the active words that apply to frame ``n``. One
32-bit adder in each lane serves the four coils, because each coil is updated
once every four cycles. The accumulator is never reset by a strobe.

Strobe
~~~~~~

A rising edge of ``seq_strobe`` at the port in cycle ``t_e`` reaches the
contexts of all lanes in cycle ``t_e + 7`` (the event latency). The lanes
then copy the shadow words of all four coils to the active words at the end
of the next cycle in which the NCO reads coil 3. The new words therefore apply
to every coil from the same frame, the first frame whose coil 0 is on the pins
in cycle ``t_e + 9`` or later. A load in the middle of a frame would switch
coils 2 and 3 one sample before coils 0 and 1 and leave a lasting phase error
between them.

CORDIC mixer
~~~~~~~~~~~~

The mixer computes ``x * exp(-j * 2 * pi * theta / 2^20)`` for the real
sample ``x``. The quadrant ``q = theta[19:18]`` is taken out first and the
residual ``r = theta[17:0]`` by 18 micro-rotations. Vector components are
21-bit, the angle register is 20-bit, both two's complement.

.. code-block:: text

   pre-rotation:  q = 0: (X, Y) = ( 8x,   0)
                  q = 1: (X, Y) = (  0, -8x)
                  q = 2: (X, Y) = (-8x,   0)
                  q = 3: (X, Y) = (  0,  8x)
                  Z = r
   stage i = 0 to 17:
                  d = +1 if Z >= 0, else -1
                  X' = X + d * (Y >>> i)
                  Y' = Y - d * (X >>> i)
                  Z' = Z - d * A[i]
   rounding:      I = rhe(X, 3), Q = rhe(Y, 3)   (18 bits)

The angle table ``A[i] = round(2^20 * atan(2^-i) / (2 * pi))`` is:

.. code-block:: text

   131072 77376 40884 20753 10417 5213 2607 1304 652
   326 163 81 41 20 10 5 3 1

The gain of the micro-rotations is 1.64676 and is not corrected in the
datapath, so a full-scale input gives at most 53,968 at the mixer output,
which fits 18 bits without saturation. The resampler's coefficients absorb
the gain (see Gain).

CIC decimator
~~~~~~~~~~~~~

Each coil and rail (I and Q) has four integrators and four combs with 42-bit
registers, 18 bits plus ``4 * log2(64)``. The integrators run at the input
rate. The combs run once a decimated period, so a coil gives a CIC output
every ``4R`` cycles and a lane every ``R`` cycles. With the 18-bit mixer
output ``u[n]`` sign-extended to 42 bits:

.. code-block:: text

   I0[n] = u[n]
   Ik[n] = Ik[n-1] + I(k-1)[n]          k = 1..4   (mod 2^42)
   C0[m] = I4[last frame of period m]
   Ck[m] = C(k-1)[m] - C(k-1)[m-1]       k = 1..4   (mod 2^42)
   y[m]  = sat20(rhe(C4[m], s(R)))

The shift ``s(R) = ceil(4 * log2(R)) - 2`` removes all of the gain ``R^4``
that a shift can remove while leaving a full-scale input at no more than a
20-bit full scale:

.. list-table::
   :header-rows: 1

   * - R
     - 8
     - 9
     - 10-11
     - 12-13
     - 14-16
     - 17-19
     - 20-22
     - 23-26
     - 27-32
     - 33-38
     - 39-45
     - 46-53
     - 54-64
   * - s(R)
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22

Each integrator's output returns four cycles later for the same coil, so the
42-bit adder may be split into two 21-bit halves with a carry register inside
that loop. Integrators and combs have no reset. Their start values are
cancelled by the combs after four decimated outputs, which fall inside the
settling time below.

Each integrator stage keeps its newest sum in a register that loads every
cycle, and the three sums before it in a ring of three entries. One entry is
written in each cycle, behind a clock gate of its own, so three of every
four integrator sums stand still in a cycle. The ring and the combs' state
registers hold every other value inverted, because the flops' inverted
outputs then drive the next register or the logic without an inverter. The
resampler's windows and queues hold their entries the same way.

Farrow resampler
~~~~~~~~~~~~~~~~

For each output instant the sequence timing unit gives a branch ``b`` (0 to
31) and a fraction ``mu`` (16-bit unsigned), and the coefficient store
broadcasts the instant's eight coefficient words, tap ``k`` of branch ``b``,
each holding the four cubic coefficients ``c0`` to ``c3`` (Q1.15). The
instant's window ``x[0]`` to ``x[7]`` is the eight newest CIC outputs of the
coil and rail, newest first. For each coil and rail:

.. code-block:: text

   Sj  = sum over k = 0..7 of cj(b, k) * x[k]     j = 0..3  (exact, 39 bits)
   Tj  = sat27(Sj >>> 10)
   A3  = T3
   A2  = sat27(T2 + ((A3 * mu) >>> 16))
   A1  = sat27(T1 + ((A2 * mu) >>> 16))
   A0  = sat27(T0 + ((A1 * mu) >>> 16))
   out = sat24(rhe(A0, 1))

Each Horner product is a 27-bit signed value times the unsigned fraction, a
27 by 17 signed product, so a fraction of 0xC000 means 0.75. The output is in
units of 1/16 of a CIC output step, so a CIC output of full scale with a
filter of unit gain reaches the 24-bit full scale.

A coil's window is frozen at the instant. At R = 8 a lane receives a new CIC
output every 8 cycles while an instant takes up to 150 cycles, so each coil
and rail keeps a history of at least 13 outputs and reads the window through a
base index that is latched with ``rsm_valid``. The instant's 32 coefficients
are held in the tile for the same reason.

Gain
~~~~

From the converter to the output, a real sinusoid at the NCO frequency with
amplitude ``a`` gives a complex output of amplitude

.. code-block:: text

   (a / 2) * 1.64676 * (R^4 / 2^s(R)) * 16 * G

where ``G`` is the filter's gain at that frequency (the sum of its taps for a
tone at the NCO frequency, in units of one). The coefficient sets are
computed with ``G = 1 / (1.64676 * R^4 / 2^s(R))`` to give unit gain overall.

Readouts and ratio changes
--------------------------

A readout starts at a rising edge of ``seq_gate`` and ends at its falling
edge. The rate ``R``, the output step and the coefficient bank are written
ahead through AXI4-Lite and are applied together at the rising edge, so no
instant mixes two sets. The rising edge also restarts the decimation grid and
the output time, which keeps the output instants in a fixed relation to the
gate edge for phase coherence with the gradient waveforms.

Gate edge
~~~~~~~~~

A rising edge of ``seq_gate`` at the port in cycle ``t_g`` is applied to the
lanes at a frame start, in the first cycle at or after ``t_g + 7`` in which
coil 0 of a frame is in the CIC input register. That frame, the first frame
whose coil 0 is on the pins in cycle ``t_g - 15`` or later, is the first
frame of decimated period 0. Period ``m`` is frames ``n_g + m*R`` to
``n_g + m*R + R - 1``. ``seq_tag[6:0]`` is taken in cycle ``t_g``.

Output instants
~~~~~~~~~~~~~~~

The output time of instant ``j`` of a readout, in decimated periods, is

.. code-block:: text

   tau_j = 11 + j * step          (step: unsigned, 11 integer and 21 fraction bits)
   m_j   = floor(tau_j)
   b_j   = bits 20..16 of the fraction of tau_j
   mu_j  = bits 15..0 of the fraction of tau_j

The instant's window is ``y[m_j]`` to ``y[m_j - 7]``. The sequence timing
unit keeps the output time relative to the current period, so a readout has
no length limit. A period that a new rising edge cuts short gives no CIC
output, since the grid restarts at the edge. The first 11 decimated
periods of a readout are its settling time. The first four CIC outputs after
the gate edge still hold the combs' old state, and the next seven fill the
window, so an instant whose window reaches before period 4 is never issued.
The lead time is ``11 * 4R`` cycles, which is 352 cycles at R = 8 and 2,816
cycles at R = 64. A sequence raises the gate that much before the first
sample it needs.

The sequence timing unit issues instant ``j`` at the end of period
``m_j + 1``, when ``y[m_j]`` of every coil is in the history and
``y[m_j + 1]`` is not. The instant is issued only if ``seq_gate`` is still
high at the port in cycle ``t + 15``, where ``t`` is the cycle in which coil 0
of the last frame of period ``m_j + 1`` is on the pins. A new rising edge ends
the previous readout's schedule.

Programming rules: ``8 <= R <= 64``, ``step * R >= 75`` (at most 5 MS/s a
coil) and ``floor(step) * 4R >= 160`` (at least 160 cycles between
instants). A value of RATE outside 8 to 64 is clamped.

Output words
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:40
     - I (24-bit)
   * - 39:16
     - Q (24-bit)
   * - 15:9
     - coil number, ``4*l + c`` for coil ``c`` of global lane ``l`` (0 to 63
       with one lane a tile)
   * - 8:2
     - readout tag, ``seq_tag[6:0]`` at the gate's rising edge
   * - 1
     - first instant of the readout
   * - 0
     - first instant after a lost instant

The words of each admitted instant leave in coil order, from coil 0 up. An
instant is admitted only if each of the eight sample buffers has a free block
of ``8*LANES`` words for it, so every coil loses the same instants. A lost instant is counted in
``LOST``, and the next admitted instant has bit 0 set in all its words. The
first admitted instant of a readout has bit 1 set. Words of an instant carry
the readout tag of the readout that issued it, even if a new gate starts
while they are in flight.

Throughput
~~~~~~~~~~

Each lane takes one sample a cycle, so each coil is sampled at 375 MS/s. At
the shortest dwell time (5 MS/s, instants 300 cycles apart on average) an
instant brings ``8*LANES`` words to each buffer and ``64*LANES`` words to the
stream, 0.21 words a cycle with one lane. A buffer of 256 words holds
``32/LANES`` instants, so with one lane it rides out about 6.4 us of
``out_ready`` low.

Sequence event path
-------------------

Strobe, gate and the decimation ticks pass one fixed path of registers, equal
for all lanes:

.. list-table::
   :header-rows: 1

   * - Cycle after the port
     - Register
   * - 1
     - port register, west end
   * - 2
     - spine centre
   * - 3
     - sequence timing decode
   * - 4, 5
     - broadcast tree along the spine
   * - 6
     - tile input register
   * - 7
     - lane register (context load, gate apply, CIC tick)

Lanes near the centre get the same depth as the far ones. No register of any
broadcast drives more than 32 loads, counted through buffers. The last stages
are cloned from placed timing.

Register block
--------------

The register block takes the AXI4-Lite requests at the west end of the
spine, next to the slave, and serves them at the centre, beside the sequence
timing unit whose status and counters it reads. A register read takes its
value four ``clk`` cycles after its handshake at the port and is answered
four cycles later (Register map and AXI4-Lite transfers in the interface
specification).

Release 1.3 adds one register to it, the loss flag in ``STATUS`` bit 3. The
sequence timing unit's loss register, which also makes ``LOST`` count, sets
the flag, so the flag is set in the same cycle as ``LOST`` changes and is
still set once ``LOST`` has saturated. A ``STATUS`` read clears it in the
cycle in which it takes its value, and a loss in that same cycle wins. The
revision in ``ID`` goes from 0x01 to 0x02. Release 1.2 has no flag
and reads bit 3 as 0.

Resets
------

``rst_n`` resets the ``clk`` domain and ``arst_n`` the ``aclk`` domain. Both
are asynchronous inputs, asserted low, and each passes a two-stage reset
synchronizer of its own domain. The tiles receive a synchronous, pipelined
copy of the core reset, which a register tree inside each tile fans out with
no register driving more than 32 loads.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the whole ``clk`` domain: registers to their reset values, NCO words
       to zero, buffers emptied, counters cleared, ``out_valid`` low. The
       AXI4-Lite slave takes no new transfer while the core is in reset or
       leaving it, and answers those in flight as the interface
       specification gives (AXI4-Lite transfers).
   * - ``arst_n``
     - 8 ``aclk`` cycles
     - the AXI4-Lite slave. A transfer in flight is dropped without a
       response, and a request already passed to the core completes there.

The clock divider has no reset, so ``aclk`` and ``aclk_out`` run through
every reset, and either start phase is valid. The core takes the phase of
``aclk`` from the divider's own register.

The core reset synchronizer's output falls two to three cycles after
``rst_n`` falls and rises two to three cycles after it rises. The top's
registers take the reset from it through two more registers, and the lanes
through the three registers of the reset pipeline to the tiles and the two
of the tile's own tree. The top's registers, the register block and the
output gather among them, are therefore reset three cycles after the
synchronizer's output falls and the lanes six cycles after it, and each
leaves reset as many cycles after the output rises. ``out_valid`` is low
from five to six cycles after ``rst_n`` falls.

The minimum length of ``rst_n`` covers these seven cycles and 25 cycles of
margin for the lane pipelines. That of ``arst_n`` covers its synchronizer
and the slave's handshake registers.

Clocks
------

``clk`` enters at the centre of the north edge. The divider is a clock gate
on the ``clk`` tree at the west end, enabled in every other cycle, so
``aclk`` is balanced with ``clk`` for the synchronous crossings and has a
high phase of one half ``clk`` period. ``aclk_out`` is taken directly behind
the divider's gate, ahead of the ``aclk`` tree, so it leads the mean arrival
at the AXI4-Lite port registers. The integration notes give that lead, which
is the time left for the master's own clock tree.

Each SRAM is clocked through a clock gate of its own, enabled by the
registered ``ce``, because the SRAM's view charges its clock pin on every
edge. The gate stands at the SRAM's clock pin and is fed from the root of
the nearest register tree, so that the SRAM is clocked about with the
registers that drive its inputs.

In ``shift`` mode ``test_mode`` holds the divider's gate and the SRAMs'
gates open, so ``aclk`` equals ``clk``, and every register shifts on ``clk``
at 100 MHz.

Floorplan
---------

The outline is long and narrow, about 6:1, set by the two neighbours. The
sixteen tiles stand in one row along the south edge in tile order from west
to east, and the spine along the north edge holds the top logic and all ten
SRAMs. Converter inputs and the tiles' scan ports are on the south edge, the
output stream, ``clk`` and ``rst_n`` at the centre of the north edge, and the
AXI4-Lite port, ``aclk_out``, ``arst_n`` and the sequence event port on the
west edge.

Tile
~~~~

The tile's core is sized from its synthesized cell area with every flop
counted as its scan twin, at 68% utilization. The one-lane tile has 4,995 um2
of cells, so its core is 7,345 um2. Its width ``w`` follows from the 6:1
outline of the block: with a spine of 50 um and channels of 5 um, sixteen
tiles satisfy ``16w + 15 * 5 = 6 * (7345 / w + 50)``, which gives
``w = 59.8`` um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - tile core
     - 59.778 by 122.040 um
   * - tile outline, with 1.08 um margins
     - 61.938 by 124.200 um
   * - routing layers
     - M1 to M6, supply pins on M6

The lane runs from its converter pins on the south edge through the mixer
and the CIC to the resampler at the north edge, where the broadcast enters
and the words leave.

Block
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - spine height
     - 55.08 um
     - the SRAM's 42.0 um and 24 rows above and below it
   * - south strip
     - 3.24 um
     - 12 rows for the port buffers of the converter and scan inputs
   * - core height
     - 182.52 um
     - 3.24 + 124.20 + 55.08
   * - die height
     - 184.68 um
     - 1.08 um margins
   * - channel between tiles
     - 7.614 um
     - the rest of 6 times the die height after 16 tiles, on a 0.432 um grid,
       within 2 to 10 um
   * - core width
     - 1105.218 um
     - 16 * 61.938 + 15 * 7.614
   * - die
     - 1107.810 by 184.680 um
     - 6.00 to 1

Sample buffer ``k`` stands over tiles ``2k`` and ``2k+1``, so each tile's
words go straight north. The coefficient SRAMs and the sequence timing unit
stand at the spine's centre, which halves the longest broadcast to about
550 um. The SRAMs stand unrotated, mirrored where needed so that their pins
face the centre. The top's 4,476 um2 of cells fill 8.3% of the spine's area
beside the SRAMs, so the spine's height is set by the SRAMs and not by the
logic. The top routes on M1 to M7, and its broadcast trunk and output gather
run along the spine.

Power
-----

The tile's grid has M1 rails and straps up to M6, whose straps are its
supply pins. The block's mesh on M8 and M9 covers the whole die, reaches the
tiles' pins on M6 through M7, and feeds the spine's cells through straps on
M5 to M7. Each SRAM is counted at 3 mW. The static drop of 3% a rail is
shared out between the levels: 1% inside a tile from its M6 pins and 2% at
the block from the feed points on M9. SLVT cells are kept to at most 28% of
the cells over both levels; the flow uses LVT cells alone.

Scan
----

Scan is full, with chains of at most 500 flops. Each tile has 32 chains whose
ends lie on its south edge and go straight to block ports on the south edge.
The top has 24 chains of its own on the north edge. No chain ends on a
synchronizer's first stage.
