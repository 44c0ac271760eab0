Verification plan
=================

``drx_top`` and ``drx_tile`` are verified at the block's ports by one
self-checking testbench, ``drx_tb``. It holds the block as ``dut``, drives the
converter inputs, the sequence event port and AXI4-Lite like a scanner would,
and checks every output word against a model of its own that follows the
specification bit for bit. The tile has no testbench of its own. It is tested
where it stands, as ``dut.g_tile[0].u_tile`` and its fifteen copies, so every
tile input that you see in the tables below is driven by the top's RTL.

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
- The AXI4-Lite slave accepts no transfer while it or the core is in reset.
- A watchdog fails a run that goes past its cycle limit.

Runs
----

A run is chosen with ``+test=NAME``. The whole set takes about 9 s in
Verilator, and each run passes when its last line is ``BENCH PASS``.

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
     - the reference model's unit vectors, then its unit-gain coefficient sets
       through the block
     - agreement of the two models, unit gain at R = 8 and R = 64

Running the testbench
---------------------

Sign-off builds the testbench in Verilator and runs all eleven runs:

.. code-block:: text

   signoff run signoff/drx_top.toml --only design,bench --out build/signoff/bench_top

The testbench also runs in the simulator, in four states. There every
register of the block starts from a random two-state value, so that no check
rests on the start state.

Mutants
-------

Sign-off's ``mutants`` check changes one bit of one operator, condition,
constant or register of the RTL at a time, and the testbench must fail on
it. The draw depends on the text of each expression, so it stays the same
from run to run while the RTL is unchanged. The last runs gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``drx_tile``
     - 27 of 30
     - 18 of 20
   * - ``drx_top``
     - 28 of 30 (2 more proved equivalent)
     - 16 of 20

Every survivor of these draws is a mutant that no input at the block's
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
   * - top 94
     - resampler, coil 3: a new output goes to the window while the queue
       still drains
     - Coil 3 drains from 129 for as many cycles as it holds outputs, and
       ``14 + 4Rk`` falls into that span for no R from 8 to 64. A gate edge
       during an instant moves the grid, but then the output lost is one of
       the first four of the new readout, which the settling time discards.
       The same change on coil 2 is caught by run ``rates`` at R = 21.
   * - top 102
     - resampler, sum pipeline also issued in slots 128 to 131
     - These slots multiply zero taps into the accumulator. No term is
       resolved from them, and the next instant's first product starts the
       accumulator again from its start value. The mutant is equivalent.
   * - top 108
     - resampler, coil 2: every output goes through the queue
     - The queue adds five cycles before an output reaches the window, and
       every output reaches the lane at least 19 cycles before the next
       instant freezes the window.

Known weaknesses
----------------

Another draw of the tile's mutants (``--seed 2``, run once by hand) caught
24 of 30, below the bar of 85%, and 16 of 20. Two of its survivors are not
shown to be invisible and need a better test:

- ``drx_cic.sv``, line 162: the loss mask that decides rounding ties of the
  I rail. No run makes an exact tie at the rounding step.
- ``drx_word_port.sv``, line 55: bit 15 of ``word_data`` inverted. Whether
  the top overwrites that bit before the output stream has not been
  checked.

The rest of that draw changes reset, test-mode or queue logic of the kinds
listed above. The simulator runs the bench from a random start state only
through a script outside the repository; the project's make targets run it
in Verilator through the sign-off.
