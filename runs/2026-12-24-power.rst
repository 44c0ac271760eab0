Power recovery for release 1.1
==============================

Release 1.0 draws 17.84 mW a tile and 384.0 mW for the block on the
sustained workload at TT. Release 1.1 aims at 16.9 mW and 330 mW with every
other target held. This record gives the power breakdown before and after,
from the sign-off's power check (``signoff run --only power``), broken down
by ``checks/power_breakdown.py``, and the trial layouts that decided the
changes. The block's figures count each tile at its own run's power, as the
whole sign-off does.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What changed
   * - ``pw-base``
     - a rebuild of commit ``59c2404`` (release 1.0 and its record)
     - nothing; its figures equal run ``release-4`` to the last digit
   * - ``pw-bank``
     - tile with CIC integrator banks of four entries
     - first attempt at the integrators, not kept
   * - ``pw-ring``
     - tile with the newest sum in a register and a ring of three, inverted
       storage in the rings, comb states and resampler windows and queues
     - second attempt, kept
   * - ``pw-gated``
     - block of ``pw-ring`` tiles with a clock gate at each SRAM
     - kept

Where the power went
--------------------

The tile's largest part was the CIC's integrator flops, 1,352 flops and
4.13 mW of the CIC's 4.94. Each of the four stages of each rail and half
kept its four interleaved coils' sums in a four-deep shift register that
loaded every cycle, so every bit of it switched its clock and, with the
coils' different sums, its data in every cycle. The CORDIC's 998 flops
(3.26 mW) and the resampler's gated flops (1.40 mW) carry a new value in
nearly every cycle that they are clocked, and were left as they are.

At the block, the SRAMs' timing view charges its clock pin on every edge,
whatever ``ce`` is: 40.4 mW over the ten SRAMs, against a few percent of
cycles with an access. The 3 mW that the specification states for each
SRAM comes on top and does not change.

First attempt: banks of four
----------------------------

Each stage kept the four sums in four entries, each written once in four
cycles behind a clock gate of its own, and read its own entry and the one
written last through one-hot multiplexers. The tile drew 15.98 mW, but the
two multiplexers a bit took the synthesized area from 4285.0 to 4498.0 um2.
The floorplan sizes the core at 68% of the synthesized area, so the die grew
to 63.072 x 127.170 um, 8,021 um2 against the goal of 7,700 um2. The change
was not kept.

Second attempt: a register and a ring of three
----------------------------------------------

Each stage now keeps its newest sum in a register that loads every cycle,
as before, and the three sums before it in a ring of three entries, one
written in each cycle behind its own clock gate and read through one
three-way multiplexer. This removes the shift register's three every-cycle
loads a bit, for one multiplexer.

The synthesized netlist showed 6,169 inverters behind the flops' inverted
outputs (every flop of the kit's flow has only QN), 4,188 of them driving
only the data pin of the next register of a shift or delay line. The ring,
the combs' state registers and the resampler's windows and queues now hold
every other value inverted, so the flops' QN outputs drive the next
register directly. That took the synthesized area to 4211.9 um2, below
release 1.0's, and the die to 61.560 x 123.120 um (7,579.3 um2). The tile
drew 16.77 mW.

SRAM clock gates
----------------

Each SRAM's wrapper now has a clock gate enabled by the registered ``ce``,
with ``test_mode`` as its test enable. The top's clock tree stage takes the
gate off the clock net before the tree is built, places it at the SRAM's
clock pin and feeds it from the root of the nearest register tree, where
release 1.0 had a buffer of its own. The SRAMs' view power fell from
40.4 mW to 1.4 mW, and the block from 384.0 to 328.1 mW.

The gate is slower than the buffer that it replaces, so the SRAM is clocked
a little later than before. The top's routed layout needed 3,638 hold
buffers against 2,533, and its ECO repaired 807 nets against 285. The
flow's own timing of the repaired top was +17.0 ps of setup at SS and
+4.2 ps of hold at FF (+5.2 and +3.8 ps at release 1.0).

Breakdown before and after
--------------------------

.. list-table:: drx_tile, mW (cells)
   :header-rows: 1

   * - Part
     - 1.0 (``pw-base``)
     - bank of four (``pw-bank``)
     - ring of three (``pw-ring``)
   * - NCO flops
     - 0.392 (729)
     - 0.393 (729)
     - 0.390 (729)
   * - CORDIC flops
     - 3.264 (998)
     - 3.291 (998)
     - 3.271 (998)
   * - CIC flops
     - 4.938 (3222)
     - 2.342 (3290)
     - 3.704 (3273)
   * - resampler flops
     - 1.395 (3420)
     - 1.400 (3420)
     - 1.402 (3420)
   * - other flops
     - 0.673 (848)
     - 0.663 (852)
     - 0.681 (848)
   * - clock gates
     - 0.060 (73)
     - 0.068 (77)
     - 0.066 (76)
   * - clock tree
     - 3.033 (596)
     - 2.321 (540)
     - 2.689 (552)
   * - hold buffers
     - 0.076 (1334)
     - 0.068 (961)
     - 0.081 (1143)
   * - repair buffers
     - 0.211 (719)
     - 0.691 (929)
     - 0.257 (812)
   * - other buffers and inverters
     - 1.044 (8145)
     - 0.910 (7388)
     - 1.075 (4656)
   * - combinational
     - 2.709 (8614)
     - 3.793 (10581)
     - 3.112 (8984)
   * - leakage
     - 0.042
     - 0.044
     - 0.042
   * - total
     - 17.835
     - 15.983
     - 16.770

.. list-table:: drx_top, mW (cells)
   :header-rows: 1

   * - Part
     - 1.0 (``pw-base``)
     - SRAM gates, ring tiles (``pw-gated``)
   * - 16 tiles, each at its own run
     - 285.366 (16)
     - 268.313 (16)
   * - tile, each
     - 17.835 (1)
     - 16.770 (1)
   * - 10 SRAMs, with 3 mW each stated
     - 71.682 (10)
     - 32.729 (10)
   * - sample buffers
     - 5.214 (2904)
     - 5.226 (2912)
   * - broadcast
     - 4.824 (2632)
     - 4.809 (2632)
   * - output gather
     - 3.175 (1714)
     - 3.182 (1714)
   * - coefficient store
     - 0.667 (365)
     - 0.675 (367)
   * - registers and AXI4-Lite
     - 1.657 (941)
     - 1.661 (941)
   * - sequence timing
     - 0.615 (308)
     - 0.618 (308)
   * - top clock tree
     - 9.808 (549)
     - 9.891 (534)
   * - top hold buffers
     - 0.099 (1603)
     - 0.113 (2787)
   * - top repair buffers
     - 0.383 (10575)
     - 0.419 (11414)
   * - top other cells and leakage
     - 0.486
     - 0.455
   * - total
     - 383.977
     - 328.090

Flat timing of the trial block
------------------------------

Flat timing on the trial's flow files failed hold at FF on 21 output stream
ports, worst -2.4 ps from ``out_data[1]``, in both modes:

.. code-block:: text

     288.9 ^ u_out_gather.out_data[1]$_DFFE_PP_/CLK   launch, early derate
     348.8 ^ out_data[1] (out)
     346.2 ^ g_tile_12_u_tile/...g_comb[0].high_diff[10]$_DFF_P_/CLK   reference
       8.0   clock uncertainty
      -3.0   clock reconvergence pessimism
      -2.4   slack (VIOLATED)

Flat timing counts the port budgets from the register nearest the mean
clock arrival over both levels, here a tile register behind a CIC clock
gate and the late derate of the tile's tree. The top's ECO session, which
sees the tiles as timing views, read more than +9 ps on the same ports even
when they were taken 5 ps early. The ECO now takes the stream outputs'
hold 15 ps early. On the trial block rebuilt from its finish stage, the ECO
repaired 856 nets (hold -7.6 ps before, +2.6 ps after in its own session),
and flat timing read +17.0 ps of setup at SS and +2.4 ps of hold at FF in
both modes, worst from ``out_data[8]``. Port skew and loads passed on the
same files.

Not done
--------

The top's own flops (16.3 mW: broadcast stages, sample buffers, output
gather, registers) load in every cycle, most of them with the value that
they hold, and the top's clock tree draws 9.9 mW. Gating the broadcast's
data fields with their valid bits, the sample buffers' hold and port
registers with their grants, and the SRAM read registers with the read
was judged on the breakdown and not built, because the targets were met
without it and each adds clock gates to the top's hand-built tree, whose
hold margin is thin. The tile's clock tree (2.7 mW) was not tuned.

These trials ran the power check, the function checks (lock, design,
bench, coverage, mutants) of both levels, equivalence of both levels and
the slack and electrical checks of both levels; the whole sign-off of the
kept design is the release run's.
