Verification plan
=================

``drx_top`` and ``drx_tile`` are verified at the block's ports by one
self-checking testbench, ``drx_tb``. It holds the block as ``dut``, drives the
converter inputs, the sequence event port and AXI4-Lite like a scanner would,
and checks every output word against a model of its own that follows the
specification bit for bit. The tile is tested where it stands, as
``dut.g_tile[0].u_tile`` and its fifteen copies, so every tile input that you
see in the tables below is driven by the top's RTL. The top replaces bits 15:0
of every tile word before the output stream, so a second, small testbench,
``drx_tile_tb``, holds one tile as ``dut`` and checks its word port (see Tile
word port below).

How the testbench checks
------------------------

The model runs 32 cycles behind the pins. It reads the converter samples, the
strobes and gate edges and every AXI4-Lite write that was answered with OKAY,
and computes the NCO, CORDIC, CIC and resampler of every coil with the
rounding and saturation of the specification. Each output word is compared
with the model's word for its instant and coil, including the tag, the
first-word flag and the loss mark.

The event latency, the gate offset and the cycle in which a coefficient write
after a bank swap goes to the new standby bank are not assumed. The model
starts with a range for each and splits into hypotheses wherever a frame
would come out differently, and a hypothesis dies at its first wrong word.
A run passes only if exactly one hypothesis is left, and the runs that
measure a latency also require the figure that the specification gives.

Beside the data path, every run checks these rules at the ports:

- ``out_valid`` and ``out_data`` hold until the word is taken, and
  ``out_valid`` is low in a core reset.
- No control output is unknown once the resets have acted.
- ``aclk_out`` rises at every other ``clk`` edge.
- Every AXI4-Lite response has the code that the register map gives, the
  read data that the register model holds, and the same latency as every
  other transfer of its kind that met no other transfer, strobe or reset.
- Valid and data of a response hold until the handshake.
- The AXI4-Lite slave accepts no transfer while it is in reset, and no new
  transfer from the fourth edge after ``rst_n`` is first sampled low until
  two edges after it is high again. The missing half of a write whose other
  half is held is let through, and the write must be refused.
- A watchdog fails a run that goes past its cycle limit.

Runs
----

A run is chosen with ``+test=NAME``, and each run passes when its last line
is ``BENCH PASS``. In the tile's bench check on this commit the eleven runs
took 15.8 s together in Verilator, on a machine shared with other work, and
``vectors`` took 1.5 s of it (14.3 s and 1.0 s on the previous bench).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Stimulus
     - What it checks in addition
   * - ``workload``
     - every coil at R = 8 and the shortest dwell time, 41 instants, with
       ``out_ready`` low 5% of the time
     - input and output rate a coil, no lost word
   * - ``strobe_slots``
     - strobes in each of the four coil slots, one of three cycles, and a
       second strobe before the first has switched the words
     - event latency of 7 cycles, NCO active words read back
   * - ``gate_ratio``
     - R = 64 to R = 8 with a bank swap at the gate, a gate edge while an
       instant is in the tiles, gate edges in every slot
     - sample latency of 22 cycles
   * - ``rates``
     - readouts at R = 64, 11, 40 and 21, gates that end on and just after an
       instant's gate check, instants 160 cycles apart, a gate edge in the
       cycle of a strobe
     - the gate check, and a CIC output that meets a draining resampler queue
       (R = 21, coil 2)
   * - ``fullscale``
     - full-scale tones and square waves with a coefficient set of extreme
       values
     - saturation of the Horner steps and of the output
   * - ``overflow``
     - ``out_ready`` held low until instants are lost
     - whole instants lost, counted in LOST and marked, ISSUED read while it
       changes
   * - ``axi_cases``
     - the register map's SLVERR cases, address and data in either order,
       reads and writes that meet, strobes that meet shadow writes,
       coefficient writes around a bank swap
     - the outcome that the interface specification gives wherever requests
       meet, and the cycle of the bank swap
   * - ``core_reset``
     - core resets in mid-traffic and in the middle of an instant, a readout
       at R = 50
     - SLVERR for a transfer that the reset meets, no word after the reset,
       coefficient banks kept through it
   * - ``axi_reset``
     - AXI4-Lite resets with a write, a read and a held shadow write in flight
     - dropped transfers, the core finishing the held write
   * - ``reset_min``
     - both resets at their minimum lengths, alone and together, in each
       cycle of a write and of a read between the clocks
     - the first access after each reset
   * - ``vectors``
     - the reference model's unit vectors, then its CIC rounding cases at
       R = 14 and R = 60, then its unit-gain coefficient sets through the
       block
     - agreement of the two models, round half to even at the CIC's exact
       ties and at ties that one bit below the rounding bit breaks, unit gain
       at R = 8 and R = 64

The rounding cases in ``tests/cases/cic_ties.hex`` give every coil a constant
sample and an NCO angle, with the frequency at zero, so that each settled CIC
output is a rounding case that the reference model chose: an exact tie with
an even or an odd quotient, or a tie but for one set bit between bit 9 and the
rounding bit. Each lane of a tile meets every case on both rails, in one tile
or another. For these readouts the testbench loads a coefficient set whose
output is eight times the newest CIC output, so that a CIC output one step off
changes the word. After each readout the newest CIC output of every coil and
rail in the testbench's model must equal the one in the file, and the run
fails if a readout meets no tie.

Tile word port
--------------

``drx_tile_tb`` drives one tile at its own ports as the top would: converter
samples in frames of four coils, a readout at R = 8 with an instant in every
sixth period, and the eight taps of each instant ahead of its ``rsm_valid``.
``word_ready`` is low a quarter of the time, and never for more than eight
cycles. Its one run, ``word_port``, passes when:

- every word offered has bits 15:12 and 8:0 at zero,
- bits 11:9 of each word taken hold ``4*L + c``, with lane 0's word of a coil
  ahead of lane 1's and the coils in order,
- ``word_valid`` and ``word_data`` hold until the word is taken,
- each instant gives four words a lane and no more.

Release 1.3's testbench
-----------------------

Release 1.3's changes of the RTL and of the testbench are two patches,
``eco/status_loss.patch`` and ``eco/port_repair.patch``, which make applies
in turn to a copy of ``rtl/`` and ``tb/`` (``build/release/``). The
testbench in ``tb/`` stays release 1.2's and equal to the lock. Sign-off
runs the patched testbench on the patched RTL, since the design in
``signoff/drx_top.toml`` names the copy (``make release-design``).

The repair's cases each fail on the RTL with the loss flag alone and pass
with the repair:

- ``reset_min``: a write of ``STEP`` (address and data together) and a read
  of ``RATE`` first offered at every cycle from 5 before to 14 after the
  first cycle of ``rst_n`` low on an idle block, with the reset moving with
  the offer so that both phases of ``aclk`` are met. No new handshake may
  come from the fourth edge after ``rst_n`` is first sampled low, and both
  transfers must be taken after the reset and answered OKAY (AXI4-Lite
  transfers). Without the repair a write is taken 4 cycles after the reset
  is first sampled.
- ``core_reset``: twelve writes of ``STEP`` or a ``PHASE`` shadow word with
  odd values, in both orders of address and data, with ``rst_n`` falling 2
  to 9 cycles after the first half. In eight the other half comes 40 to 50
  ``aclk`` cycles later, after the reset, and in four 6 to 13 cycles later,
  inside it. Each must be refused with SLVERR and leave the register at its
  reset value (AXI4-Lite transfers). Without the repair the eight late
  halves are answered OKAY and written.
- ``axi_cases``: a bank swap requested before a rising gate, with reads of
  ``BANK`` and ``STATUS`` that take their value in each cycle from 15 to 25
  after the gate frame's coil 0 (``t_f``), on both frame phases by a core
  reset that moves the frame markers. Each read must show the swap pending
  with the old bank and ``STATUS`` bit 0 low, or done with the new bank and
  bit 0 high, and both registers must change at the same cycle, ``t_f +
  19`` (Register map, Where requests meet). Without the repair the read at
  ``t_f + 19`` shows neither.

The rule that a swap requested in the cycle of a gate apply waits for the
next gate has no case of its own. The testbench does not check the cycle
of the slave's first handshake after a core reset.

The loss flag's cases are in run ``overflow``, where a driver meets lost
instants. The run keeps every read of ``STATUS`` and ``LOST`` and judges
bit 3 at the run's end, once the output stream has shown which instants were lost,
by the rule of the interface specification (Loss flag): the bit is set by a
loss that ``LOST`` counted at or after the edge at which the previous
``STATUS`` read took its value and before this read's, and cleared by the
read. The run covers these cases:

- set by a loss, and held across reads of ``LOST``, ``ISSUED``, every other
  register and a refused write to ``STATUS``, then cleared by a ``STATUS``
  read, and 0 in the read after it
- a read that takes its value in the cycle in which ``LOST`` counts a loss,
  and in the cycles before and after it, swept on both parities of the
  ``aclk`` edges against the gate checks; the same cycle's read returns the
  bit as before the loss and the next read reports it
- a loss that no ``STATUS`` read follows before the next loss
- a reset of the slave alone during a ``STATUS`` read after a loss: the
  answer is dropped, the read still clears the bit, and ``LOST`` counts the
  loss; and a reset of the slave alone after a loss, with no read in the
  core, which leaves the bit set
- a core reset while a loss is pending, after which the bit reads 0

Bits 2:0 of ``STATUS`` keep their checks in every run. Runs without a lost
instant expect bit 3 at 0 in every read.

These expectations of release 1.2's testbench move with the changes:

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Expectation
     - Release 1.2
     - Release 1.3
     - Moved by
   * - ``ID`` read value (``ID_VALUE`` in ``drx_tb``)
     - 0x44525801
     - 0x44525802
     - Register map (revision)
   * - ``STATUS`` bit 3
     - 0 in every read
     - 0 in runs without a lost instant; judged by the flag's rule in runs
       that lose instants
     - Register map and Loss flag
   * - revision bench (``+revision`` in the configuration)
     - 1
     - 2
     - Register map (revision)
   * - watchdog of run ``overflow``
     - 22,000 cycles
     - 52,000 cycles
     - the run's added cases, not a rule of the specification
   * - the monitor's window of a core reset
     - no transfer more than 6 cycles into a core reset
     - no new transfer from the fourth edge after ``rst_n`` is first sampled
       low until two edges after it is high again; the other half of a held
       write let through
     - AXI4-Lite transfers
   * - a write answered SLVERR at a core reset
     - excused by a reset near its second half
     - excused by a reset near its first half
     - AXI4-Lite transfers
   * - watchdog of run ``reset_min``
     - 12,000 cycles
     - 15,000 cycles
     - the run's added cases, not a rule of the specification

A loss with ``LOST`` saturated cannot be made at the ports, since
saturating it takes about 1.3e12 cycles and the testbench may not reach
inside the design. A unit bench covers it, ``tests/unit/top/tb_loss_flag.sv``
(``make bench-loss-flag``). It holds release 1.3's ``drx_top`` with
behavioural tiles, holds ``out_ready`` low so that instants are lost at
admission, and loads ``LOST`` with 0xFFFFFFFE by a force that a port read
confirms. At the AXI4-Lite port it checks that the loss that saturates
``LOST`` and a later loss with ``LOST`` at 0xFFFFFFFF each set ``STATUS``
bit 3, that ``LOST`` stays at 0xFFFFFFFF, and that reads of ``LOST`` and
``ISSUED`` leave the bit set while a ``STATUS`` read clears it. It runs in
Verilator from one random start state. A variant of the RTL that sets the
bit only when ``LOST`` counts fails it on the saturated case alone
(``make bench-loss-flag-bad``). It does not cover a loss in the cycle of a
read, a reset of the slave or of the core, or the real tiles, which the
patched testbench covers.

Sign-off draws the top's mutants afresh from the patched RTL. In run
``rel17`` the draw caught 27 of 30 (90%) and 15 of 20 control mutants
(75%), against bars of 85% and 70%. Its survivors:

- 3, 24, 91, 94 and 102 are the mutants of release 1.2's draw with the
  reasons and proofs given under Mutants (3 is row top 2's mutant,
  ``drx_tile.sv`` line 68; 24 is ``drx_farrow.sv`` line 268). Top 94 rests
  on reasoning alone, as before.
- 15, the SRAM wrapper's read register loaded after a write
  (``drx_sram_256x64.sv`` line 38), was proved equivalent for run
  ``rel11`` (Known weaknesses).
- 106 holds the condition that refuses a write in the slave's idle state
  at 1 in the logic of ``bresp_next`` alone (``drx_axi_slave.sv`` line
  120). The mutant sets ``axi_bresp`` to SLVERR in the cycle in which a
  write is passed to the core, while ``axi_bvalid`` stays low, and the
  core's answer overwrites it before ``axi_bvalid`` rises. ``axi_bresp``
  has no meaning while ``axi_bvalid`` is low, so no test of the interface
  can see it. This rests on reasoning; no proof was run.
- 109 holds coil 2's direct load of the resampler window off
  (``drx_farrow.sv`` line 260), so every output of coil 2 goes through the
  queue. This is the same case as top 108's, whose proof
  (``tile_queue_delay``) shows that the queue's five cycles always end
  before the window is frozen; that proof models 108's mutant, not 109's,
  so 109 rests on reasoning.

The repair's own code drew only 106.

The draw of run ``rel17`` holds no mutant of the flag's own logic. Six changes of the
flag made by hand in scratch copies of the patched RTL (a clear that wins
over a loss in its cycle, the bit set a cycle early or late, no clear at a
core reset, bit 3 never read out, a clear by any read) each failed run
``overflow``. These copies are not in the repository and no target runs
them.

The specification leaves some points to the testbench, which measures or
avoids them: the port cycle at which ``LOST`` counts a loss (the bench
measures the gate check plus 3), the frame phase after a core reset (the
bench moves the frame markers by one cycle inside a core reset so that
reads meet both parities), a read behind a write (kept away from losses),
and the early end of the slave-reset window (``h + 2`` to ``h + 3``), which
a master that drops its valids at the reset cannot reach. A core reset
that meets a loss counted in its first cycles is not tested.

Release 1.3's top is a new layout of the patched RTL, so the project's
own checks of the top (scan shift, floorplan and scan, spares, four-state
reset, equivalence with the patched RTL) run on it as on any layout.

Running the testbench
---------------------

Sign-off builds the testbench in Verilator and runs all eleven runs:

.. code-block:: text

   signoff run signoff/drx_top.toml --only design,bench --out build/signoff/bench_top

``drx_tile_tb`` is an extra bench of ``drx_tile`` in its sign-off
configuration. Sign-off runs it in the coverage and mutants checks only, and
not at a release:

.. code-block:: text

   signoff run signoff/drx_tile.toml --only coverage,mutants --out build/signoff/mutants_tile

The testbench also runs in the simulator, in four states. There every
register of the block starts from a random two-state value, so that no check
rests on the start state.

Mutants
-------

Sign-off's ``mutants`` check changes one bit of one operator, condition,
constant or register of the RTL at a time, and the testbench must fail on
it. The draw depends on the text of each expression, so it stays the same
from run to run while the RTL is unchanged. ``--seed N`` gives another draw.
The draws on this commit's bench gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - ``drx_tile``, default
     - 27 of 30
     - 18 of 20
   * - ``drx_tile``, ``--seed 2``
     - 26 of 30
     - 16 of 20 (1 more proved equivalent)
   * - ``drx_top``, default
     - 28 of 30 (2 more proved equivalent)
     - 16 of 20

Every survivor of the default draws is a mutant that no input at the block's
ports can make visible, within the programming rules and reset lengths of
the specification. Sign-off's own proof does not decide them on a design of
this size. The table gives the reason for each. Offsets are in cycles after
``rsm_valid`` reaches the lane's resampler. The resampler receives coil
``c``'s CIC outputs at ``11 + c + 4Rk``, freezes coil ``c``'s window until
``33 + 32c`` and then drains its queue, one output a cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Draw
     - Mutant
     - Why no port can see it
   * - tile 2
     - CIC, negative saturation of the Q rail never taken
     - A settled CIC output is at most ``4 * 53,968 = 215,872``, well inside
       the 20-bit range. Only the four outputs after a gate edge, which still
       hold the combs' old state, can saturate, and the settling time keeps
       them out of every issued window.
   * - tile 13
     - resampler, coil 0: entry 1 of the queue moves on only into an empty
       entry 2
     - The change matters only while entries 1 and 2 are both full. Coil 0
       is frozen for 33 cycles and queues at most one output.
   * - tile 22
     - resampler, ``word_valid`` and ``result_pending`` without reset
     - The tile's word port is empty in reset and takes the lane's word as
       soon as it is offered. The last Horner step ends about 8 cycles into
       the reset, so both registers are empty long before the 32-cycle
       minimum ends.
   * - tile 92, tile 105
     - resampler, ``horner_issue`` always high
     - The Horner pipeline then loads in every cycle and carries each step to
       the same result in the same cycle. The extra writes of a rail's term
       register fall on the edge at which the next step reads it, so that
       step still reads the value of the step before it. The mutant is
       equivalent.
   * - top 2
     - tile 4, ``shift_in`` not held at 10 in reset
     - Each lane takes ``s(R) - 10`` at every gate edge and passes it to its
       shifters at the readout's first tick, before the first dump reaches
       them. The value left by a reset is never used by a dump.
   * - top 24
     - resampler, coil 2: entry 1 moves into entry 2 even when entry 2 is full
       and staying
     - Coil 2 is frozen until 97 and its outputs come at 13, 45 and 77 at the
       most, so its queue never holds more than three outputs, and entry 1 is
       never full while entry 2 waits.
   * - top 91
     - lane, shifter copies not loaded in reset
     - As for top 2. Every dump follows a tick, which loads the copies.
       ``tile_shift_load`` proves that the CIC reads the copies only after a
       tick has loaded them since the lane's last reset, for any input after
       the reset at power-up.
   * - top 94
     - resampler, coil 3: a new output goes to the window while the queue
       still drains
     - Coil 3 drains from 129 for as many cycles as it holds outputs, and
       ``14 + 4Rk`` falls into that span for no R from 8 to 64, by one
       cycle at R = 29 (the output at 130 after the one queued output
       drains at 129) and by three or more at every other R. A copy with
       the mutant in all tiles passed run ``rates`` changed to R = 29. A gate edge
       during an instant moves the grid, but then the output lost is one of
       the first four of the new readout, which the settling time discards.
       The same change on coil 2 is caught by run ``rates`` at R = 21. No
       proof backs this row. The rules proved at the tile's pins also allow
       ticks off the grid, such as 0, 43, 80 and 115 cycles after an
       instant, and then an output does meet the draining queue.
   * - top 102
     - resampler, sum pipeline also issued in slots 128 to 131
     - These slots multiply zero taps into the accumulator. No term is
       resolved from them, and the next instant's first product starts the
       accumulator again from its start value. The mutant is equivalent.
       ``tile_sum_slots`` proves that no resolve follows these slots and
       that every stage register they write is written again by a product
       of the tile before a resolve reads it, for any input.
   * - top 108
     - resampler, coil 2: every output goes through the queue
     - The queue adds five cycles before an output reaches the window, and
       every output reaches the lane at least 19 cycles before the next
       instant freezes the window. ``tile_queue_delay`` models the queue
       flags of the mutant and proves that wherever coil 2's window is
       held, both queues agree and both windows have taken the same eight
       outputs since the last reset. It needs ticks at least 19 cycles
       apart (18 fails) and eight ticks out of reset before an instant.

Known weaknesses
----------------

The unit benches in ``tests/unit/top`` other than ``tb_loss_flag`` were
written for an earlier RTL and no make target runs them. ``tb_axi_regs``
no longer builds on release 1.2's RTL: it does not drive the coefficient
store's ``test_mode`` input, and its script leaves out the revision cells.

In the release 1.1 run ``rel13`` the sign-off's draws catch 90% of the
tile's mutants and 90% of its control mutants, and at the top 28 of 30
(93%) and 16 of 20 control mutants (80%). Two more of the top's draw were
proved equivalent: ``!write_here[bank]`` stuck at 1 in the coefficient
store's read select (``drx_coef_store.sv``, line 54), and the SRAM wrapper's
read register loaded after a write as well as after a read
(``drx_sram_256x64.sv``, line 38), which no port sees because nothing reads
that register after a write. Run ``rel11`` drew 26 of 30 at the top, with
the second of these among its survivors. The top's two survivors in
``rel13`` lie in tile logic, and neither can show at the block's ports for
inputs that the specification allows. Formal checks in ``tests/formal``
(``make formal-mutants``) prove it in two parts, each with
a cover and a case that must fail:

- The top, with its tiles, AXI4-Lite slave and SRAMs cut out, under frame
  markers every fourth cycle and resets of at least 32 cycles, keeps three
  rules at every tile's pins: ticks at least 32 cycles apart, a tick with
  every instant, and a gate apply before the first tick after a tile's
  reset. With frame markers at any time the first rule fails.
- A reset leaf stuck at 1 in the tile's input shift (``drx_tile.sv``,
  line 68) lets ``shift_in`` follow ``cic_rate_shift`` in reset, so the
  lanes leave reset with a rounding shift of 12. The CIC reads that shift
  only after a tick, and the gate apply ahead of it loads the right one
  first, so the tile with the mutant equals the tile without it wherever
  the shift is read.
- One resampler queue bit stuck at 0 in a coil's load (``drx_farrow.sv``,
  line 268) differs only with four outputs queued for coil 2. Coil 2's
  window of 96 cycles holds at most three CIC outputs, 13 cycles after
  ticks at least 28 cycles apart, which the proof bounds exactly (a gap of
  27 fails).

In run ``rel15`` the top's draw caught 27 of 30 (90%) and 16 of 20 control
mutants (80%). Its survivors are the two above and the SRAM wrapper's read
register loaded after a write (``drx_sram_256x64.sv``, line 38), which was
proved equivalent. The tile's draw caught 90% of both.

Both mutants would show only at a tile's own pins or under frame markers
that the specification forbids, so they need no further test and will
survive every draw of sign-off's, which knows no input rules. That uses 2
of the 4 misses that the bar of 85% of 30 allows.

The four control survivors of the top's draw in ``rel15`` and ``rel16``
are top 91, 94, 102 and 108 above, the rows written for the draw of
release 1.0. Three of them are proved, each by a check in ``tests/formal``
with a cover and a case that must fail, which ``make formal-mutants`` runs
with the others (15 to 25 minutes, as the machine is loaded):

- ``tile_shift_load`` (top 91) proves that the CIC reads the lane's
  shifter copies only after a tick has loaded them since the lane's reset.
  It needs no input rule. Started without a reset, it fails.
- ``tile_queue_delay`` (top 108) follows a model of the mutant's coil 2
  queue and proves that both queues agree, and both windows hold the same
  eight outputs, wherever the window is held. It takes ticks at least 19
  cycles apart and eight ticks out of reset before an instant. A gap of 18
  fails. The top keeps both rules at every tile's pins, the first through
  the spacing of 32 cycles above. ``top_tile_settle`` proves the second on
  the same cut of the top, with the output path and coefficient store also
  cut out, and counts the ticks from the tile's reset leaf, two registers
  behind its reset pin, exactly as the tile check does. The top gives 12
  ticks, because a readout's first instant is issued with the tick that
  ends period 12. With resets of 12 cycles, one short of what flushes the
  sequence timing's event lines, an instant from before the reset reaches
  the tiles and the rule fails.
- ``tile_sum_slots`` (top 102) proves that the products of slots 128 to 131
  start no resolve and that the next instant's first product clears the
  accumulator they leave. It needs no input rule. A case that takes the
  accumulator as read by every product fails.

Top 94 rests on reasoning only. Its reason holds on the decimation grid of
one readout, and a tile check that takes the grid as an input rule was
still undecided after 10 minutes, as was a check of that grid at the top's
tile pins, so neither is part of the make targets. The rules that the top
is proved to keep do not exclude the mutant, because ticks off the grid can
bring an output of coil 3 while its queue drains.

On the previous bench the draw with ``--seed 2`` caught 24 of 30 of the
tile's mutants, below the bar of 85%, and 16 of 20. Two of its survivors were
visible in principle, and the draw with ``--seed 2`` on this commit's bench
catches both:

- ``drx_cic.sv``, line 162: bit 2 of the constant 4 inverted in the loss mask
  of the I rail, so that bit 13 of the comb output counts as lost at R = 9
  to 16, where it is not. At R = 14 it is the rounding bit, so an exact tie
  with an even quotient rounds up. Run ``vectors`` meets such ties in its
  rounding cases and fails at the first word (I of 9608 for 9600).
- ``drx_word_port.sv``, line 55: bit 15 of ``word_data`` inverted. The top
  replaces bits 15:0 of every tile word, so no port of ``drx_top`` shows it.
  ``drx_tile_tb`` fails at the first word offered.

``drx_tile_tb`` does not count at a release, and the design's own bench
alone catches 25 of 30 of this draw. The other survivors of the draw are
these:

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Mutant
     - Change
     - Why no port can see it
   * - 1
     - resampler, coil 2: bit 1 of the queue flags is kept only when entry 1
       loads
     - Entry 1 holds an output only while entries 2 to 4 are full, and
       coil 2 queues at most three outputs (see top 24).
   * - 4
     - resampler, coil 1: clock of queue entry 1 inverted at its gate
     - Entry 1 then takes the word of entry 0 at the falling edge of ``clk``,
       half a cycle early. A word is lost only if entry 1 passes its old word
       on in the same cycle, which needs two outputs of the coil one cycle
       apart. They come ``4R`` cycles apart.
   * - 17
     - tile, ``rsm_valid`` input register without reset
     - ``rsm_valid`` comes from the sequence timing unit, which the same
       core reset holds idle, so the register follows a low input through
       the tile reset. A pulse already on its way when the reset starts
       reaches a lane that is held in reset itself.
   * - 22, 108
     - resampler, coil 1: entry 3 loads from entry 2 even when it is full and
       staying
     - Coil 1 is frozen until 65 and its outputs come at 12 and 44 at the
       most, so its queue holds at most two outputs, in entries 3 and 4.
       Entry 2 holds an output only in the cycle in which it passes, and
       entry 3 is then empty.
   * - 95
     - tile, ``test_mode`` stuck at 0 in the test enable of the CIC's clock
       gates
     - It changes the gates only while ``test_mode`` is high and ``scan_en``
       low, which is the capture cycle of a scan test. The functional
       testbenches hold ``test_mode`` low.
   * - 105
     - CIC, tick delay, output window and coil count without reset
     - The lane's tick is low for the whole reset, so these registers are
       empty 14 cycles into it, well inside the minimum length of 32.
   * - 109
     - lane, shifter copies not loaded in reset
     - As for top 2 and top 91.

At the top's level a mutant changes one tile, and each tile's lane meets only
four of the rounding cases at each rate, two on each rail. A loss-mask mutant
of the top's draw is caught only if its case falls on that tile.

The simulator runs the bench from a random start state only
through a script outside the repository; the project's make targets run it
in Verilator through the sign-off.
