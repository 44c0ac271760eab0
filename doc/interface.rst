dotterel-drx interface specification
====================================

This document gives what is seen at the ports and in the registers of
``drx_top`` and ``drx_tile``, fully enough to verify the block from. Cycle
numbers count ``clk`` cycles. The datapath and its arithmetic are in the
specification (dotterel-drx specification, all sections).

Ports of drx_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     - north, centre
     - core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     - north, centre
     - asynchronous reset of the ``clk`` domain, low active
   * - ``arst_n``
     - in
     - 1
     - west
     - asynchronous reset of the ``aclk`` domain, low active
   * - ``adc_data``
     - in
     - ``256*LANES``
     - south, under each lane's tile
     - lane ``l`` in bits ``16l+15`` to ``16l``
   * - ``adc_frame``
     - in
     - ``16*LANES``
     - south, under each lane's tile
     - high in the cycle that carries coil 0 of lane ``l``
   * - ``seq_strobe``
     - in
     - 1
     - west
     - a rising edge loads the NCO shadow words
   * - ``seq_gate``
     - in
     - 1
     - west
     - readout gate level
   * - ``seq_tag``
     - in
     - 7
     - west
     - readout tag, taken at the gate's rising edge
   * - ``aclk_out``
     - out
     - 1
     - west
     - ``aclk`` for the AXI4-Lite master
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - west
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - west
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - west
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     - 1, 1, 16
     - west
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - west
     - read data
   * - ``out_valid``, ``out_data[63:0]``
     - out
     - 1, 64
     - north, centre
     - output word stream
   * - ``out_ready``
     - in
     - 1
     - north, centre
     - the receiver takes the word
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 536, 536
     - south (bits 0 to 511, 32 a tile), north (512 to 535)
     - scan chains

The AXI4-Lite ports are on ``aclk``, all others on ``clk``. AXI4-Lite has
16-bit byte addresses and 32-bit data, with no protection bits.

Ports of drx_tile
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Side
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - core clock, synchronous reset
   * - ``adc_data``, ``adc_frame``
     - in
     - ``16*LANES``, ``LANES``
     - south
     - converter samples
   * - ``strobe``
     - in
     - 1
     - north
     - load the NCO shadow words
   * - ``gate_apply``, ``cic_rate_shift``
     - in
     - 1, 5
     - north
     - start of a readout, and the CIC shift it applies
   * - ``cic_rate_tick``
     - in
     - 1
     - north
     - end of a decimated period
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 5, 32
     - north
     - shadow-word write
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - the word that ``cfg_addr`` selects
   * - ``rsm_valid``, ``rsm_frac``
     - in
     - 1, 16
     - north
     - output instant and its fraction
   * - ``coef_valid``, ``coef_addr``, ``coef_data``
     - in
     - 1, 3, 64
     - north
     - coefficient word of tap ``coef_addr``
   * - ``word_valid``, ``word_data``
     - out
     - 1, 64
     - north
     - output word
   * - ``word_ready``
     - in
     - 1
     - north
     - the top takes the word
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 32, 32
     - south
     - scan

``cfg_addr`` is ``{lane, coil[1:0], word[1:0]}``. Word 0 is the shadow
frequency, 1 the shadow phase, 2 the active frequency and 3 the active phase.
With one lane, bit 4 is ignored.

The branch of an instant selects the coefficient words that the top
broadcasts, so the tile needs no branch input.

Tile timing
~~~~~~~~~~~

A cycle ``p`` below is the cycle in which the signal is on the tile's pins.

.. list-table::
   :header-rows: 1

   * - Input
     - Effect
   * - ``strobe`` in cycle ``p``
     - contexts loaded in cycle ``p + 2``, the words switched at the next
       frame start of the NCO read (see Strobe in the specification)
   * - ``gate_apply`` in cycle ``p``
     - coil 0 of the first frame of period 0 is in the CIC input register in
       cycle ``p + 2``; ``cic_rate_shift`` is taken with it
   * - ``cic_rate_tick`` in cycle ``p``
     - coil 0 of the last frame of the period is in the CIC input register
       in cycle ``p + 2``
   * - ``rsm_valid`` in cycle ``p``
     - comes with a ``cic_rate_tick``; the window of each coil and rail is its
       eight newest CIC outputs, which do not yet include the period that
       this tick ends
   * - ``coef_valid`` in cycle ``p``
     - word ``coef_addr`` of the held set is replaced; a burst of the eight
       taps ends at least one cycle before the ``rsm_valid`` it serves and
       begins after the previous instant's last product
   * - ``cfg_valid`` in cycle ``p``
     - the addressed shadow word holds ``cfg_data`` from cycle ``p + 2``
   * - ``cfg_addr`` in cycle ``p``
     - the addressed word is on ``cfg_rdata`` in cycle ``p + 2``

A coefficient burst may start 129 cycles after the previous ``rsm_valid``
on the pins, because the resampler reads the held words from 1 to 128 cycles
after it. A burst may come without an ``rsm_valid`` (for an instant that was
dropped or whose gate fell), and the tile then only keeps the words. Coil
``c``'s word of an instant is offered ``44 + 32c`` cycles after ``rsm_valid``
reaches the lane register. The port must take a lane's word within 60 cycles,
or the next word of that lane replaces it.

Each lane hands its four words of an instant to the word port in coil order
and holds a finished word until the port takes it. The port offers lane 0's
words before lane 1's where both wait. ``word_valid`` and ``word_data`` come
from registers and do not depend on ``word_ready`` in the same cycle. A word
is transferred in each cycle in which ``word_valid`` and ``word_ready`` are
both high. Bits 11 to 9 of a tile's word hold ``4*L + c`` and bits 15:12 and
8:0 are zero; the top fills in the tile number and the rest of the tag. A
lane finishes its instant within 150 cycles of ``rsm_valid`` while its words
are taken as they are offered.

Register map
------------

Registers are 32 bits wide. ``WSTRB`` must be all ones. An access that the map
does not allow (an address outside it, a write to a read-only word, a read of
a write-only word, a write with any strobe low) gets SLVERR and has no
effect, and a read then returns 0. A write with a strobe low is answered at
its handshake edge without reaching the core, and every other refused access
8 cycles after its handshake, as a register access.

The revision in bits 7:0 of ``ID`` counts changes of the top. It reads 0x01
in release 1.2 and 0x02 in release 1.3, which adds the loss flag in
``STATUS`` bit 3 (see Loss flag below). Each bit is driven by one of two tie
cells, one of each value, placed side by side, so that a change made in the
metal layers alone moves the bit's wire from one cell to the other.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - read
     - 0x44525801 (1.2), 0x44525802 (1.3)
     - bits 31:8 block name 0x445258, bits 7:0 revision (0x01 in
       release 1.2, 0x02 in release 1.3)
   * - 0x0004
     - ``STATUS``
     - read
     - 0
     - bit 0 readout open, bit 1 active bank, bit 2 swap pending; bit 3 an
       instant was lost since the last ``STATUS`` read (release 1.3, reads 0
       in release 1.2)
   * - 0x0008
     - ``LOST``
     - read
     - 0
     - instants lost to full sample buffers, saturating
   * - 0x000C
     - ``ISSUED``
     - read
     - 0
     - instants issued, wrapping
   * - 0x0010
     - ``RATE``
     - read, write
     - 64
     - bits 6:0, the CIC rate for the next readout; values outside 8 to 64
       are clamped when written
   * - 0x0014
     - ``STEP``
     - read, write
     - 0x00258000
     - output step for the next readout, 11 integer and 21 fraction bits
   * - 0x0018
     - ``BANK``
     - read, write
     - 0
     - write bit 0 as 1 to swap the coefficient banks at the next gate; read
       bit 0 swap pending, bit 1 active bank
   * - 0x1000 + 8w
     - ``COEF_LO[w]``
     - write
     - none
     - coefficients ``c1:c0`` of word ``w`` (0 to 255), to the holding register
   * - 0x1004 + 8w
     - ``COEF_HI[w]``
     - write
     - none
     - coefficients ``c3:c2``; writes ``{c3:c2, holding}`` to word ``w`` of the
       standby bank
   * - 0x4000 + 16n
     - ``FREQ[n]``
     - read, write
     - 0
     - shadow frequency of coil ``n``
   * - 0x4004 + 16n
     - ``PHASE[n]``
     - read, write
     - 0
     - shadow phase offset of coil ``n``
   * - 0x4008 + 16n
     - ``FREQ_ACTIVE[n]``
     - read
     - 0
     - active frequency of coil ``n``
   * - 0x400C + 16n
     - ``PHASE_ACTIVE[n]``
     - read
     - 0
     - active phase offset of coil ``n``

An address whose bits 1:0 are not zero is outside the map. In the
coefficient window, address bits 10:3 give the word and bit 2 selects the
high half. ``RATE`` clamps the whole written value to 8 to 64. Writing
``BANK`` bit 0 as 0 does nothing, and a swap requested in the cycle of a gate
apply waits for the next gate. ``STATUS`` bit 0 is set at the gate apply's
``clk`` edge, and a pending swap is made at that same edge, where ``BANK``
bit 0 and ``STATUS`` bit 2 clear and the active bank (``BANK`` bit 1,
``STATUS`` bit 1) changes. ``STATUS`` bit 0 is cleared at the ``clk`` edge
three cycles after the first cycle in which the gate is low at the port. A
new rising edge clears it likewise, unless its own apply falls on that edge.
``ISSUED`` counts admitted and lost instants. ``LOST`` and ``ISSUED`` change
at the ``clk`` edge ``t + 19``, with ``t`` as in the issue rule of the
specification (Output instants).

Loss flag
~~~~~~~~~

In release 1.3, ``STATUS`` bit 3 tells the host that an instant was lost
since it last read ``STATUS``, so that one read a readout is enough to
poll. Release 1.2 reads the bit as 0, and the host compares ``LOST`` with
its last value instead.

The bit is set by every lost instant, in the cycle in which ``LOST``
counts it. It is also set once ``LOST`` has saturated at 0xFFFFFFFF and no
longer counts. A read of ``STATUS`` clears the bit in the cycle in which it
takes the register's value, and reads of other registers leave it as it
is. A core reset clears it, and a reset of the slave alone leaves it as it
is. Writes to ``STATUS`` get SLVERR as before and change nothing.

A register read takes its value at the ``clk`` edge ``h + 4``, where
``h`` is the edge of the address handshake at the port, so ``axi_rvalid``
rises at ``h + 8``. A read that waits behind a write in the core takes its
value later, at the edge at which the core serves it. The cycle is the same
as for a read of ``LOST``. With ``s`` the edge at which a ``STATUS`` read
takes its value:

.. list-table::
   :header-rows: 1

   * - Loss counted by ``LOST`` at edge ``e``
     - Reported by
   * - ``e < s``
     - this read
   * - ``e = s``
     - the next read of ``STATUS``; this read returns bit 3 as it was before
       the loss (as ``LOST`` read at ``s`` returns the value before it)
   * - ``e > s``
     - the next read of ``STATUS``

A read that the core has served clears the bit even when its answer does
not reach the port. This happens when the slave alone is reset while the
read is in the core: if the slave's reset takes effect at any ``aclk`` edge
from ``h + 2`` to ``h + 8`` (two to three ``aclk`` cycles after ``arst_n``
falls at the port), the core still serves the read at ``h + 4`` and clears
bit 3, and the slave drops the answer (see AXI4-Lite transfers). A loss
that only that answer would have reported is then not reported in
``STATUS``, although ``LOST`` counts it. After a reset of the slave alone,
read ``LOST`` once to catch such a loss.

Word ``w`` of a bank is tap ``w mod 8`` of branch ``w / 8``. Its bits 15:0 are
``c0``, 31:16 ``c1``, 47:32 ``c2`` and 63:48 ``c3``. The coefficient SRAMs are
not reset. The NCO window covers the coils that the block has, 0 to 63 with one
lane a tile; addresses of coils beyond them are outside the map.

AXI4-Lite transfers
-------------------

The slave has one write and one read outstanding. It takes a write's address
and data in either order or together, and raises ``axi_bvalid`` once the core
has done the write. It takes the next write address only after the response
handshake. Reads work alike, with ``axi_rvalid``. Below, ``h`` is the
``clk`` edge at which a transfer is taken, the later of a write's two
handshakes. At the port a register write or read takes 8 ``clk`` cycles
from ``h`` to ``axi_bvalid`` or ``axi_rvalid``, and a read of an NCO word
16. A read of an NCO word takes the tile's word at the ``clk`` edge
``h + 8``. The core serves requests strictly in arrival order, so a shadow
write that is held for a strobe delays a later read too. A write response
means that the write has reached its register or memory word, so a strobe
that follows a write response at the port copies that write.

``arst_n`` reaches the slave through a two-stage synchronizer of ``aclk``,
so it takes effect two to three ``aclk`` cycles after it falls at the port
and ends two to three cycles after it rises. After a reset of the slave
alone, it takes no new transfer until the core has finished the one passed
to it before the reset, and drops that transfer's answer.

The core reset reaches the registers in stages (Resets in the
specification). Let ``rst_n`` be low at the port from cycle ``F`` and high
again from cycle ``R``. The slave closes its ready outputs at the first
``aclk`` edge after the synchronizer's output falls, so its last handshake
can come at edge ``F + 3`` or ``F + 4`` by the phase of ``aclk``, and it
takes no transfer from edge ``F + 5`` on, where the register block takes
its reset. Its first
handshake after the reset can come at the first ``aclk`` edge 11 ``clk``
cycles or more after the core leaves reset (the synchronizer's output
rises), 13 to 15 ``clk`` cycles after ``rst_n`` rises at the pin (edge
``R + 13`` or ``R + 14``).

A transfer in flight whose answer would reach the port at edge ``F + 5`` or
before is answered as usual. Every other one gets SLVERR at the first
``aclk`` edge after ``F + 4`` (``F + 5`` or ``F + 6``). The last usual
answer thus goes to a register access taken at ``F - 3`` and to a read of an
NCO word taken at ``F - 11``. A ``COEF_HI`` write refused in this way and
taken at ``F - 2`` or ``F - 1`` has still written its word, because the
coefficient SRAMs are not reset.

While the core is not ready (in reset, or leaving it), the slave still
takes the second half of a write of which it holds one half (address or
data). Such a write is refused with SLVERR at the handshake of its second
half, also when that half comes after the reset has ended, and no write is
made.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a write in flight together
     - the core serves them in the order in which they reach it. In the same
       core cycle the write comes first, so a read of the written register
       returns the new value, and the read takes its value two cycles later,
       at ``h + 6``, and is answered at ``h + 10``
   * - a strobe and a shadow-word write
     - a write is done in the core at the ``clk`` edge ``h + 4``, where a read
       takes its value, unless it waits for a strobe. A shadow write done
       before the strobe's decode cycle (port cycle plus 3) is copied by it.
       The core serves no shadow write from port cycle plus 2 to plus 13, so
       each such write goes to the next strobe
   * - rising edges of ``seq_strobe`` less than 13 cycles apart
     - the strobes' windows without shadow writes join, so a shadow write and
       the requests behind it wait until the strobes stop
   * - a second strobe before the first has switched the words
     - both load the same shadow words; the switch happens once
   * - a gate edge while an instant is in flight in the tiles
     - the instant completes with its own coefficients, fraction and tag and
       is admitted as decided at its issue; the new readout's first instant
       comes at least 11 periods later
   * - a gate edge while a coefficient burst is in progress
     - the instant of that burst belongs to the ended readout and is not
       issued
   * - ``RATE``, ``STEP`` or ``BANK`` written during a readout or near a
       gate apply
     - the value applies at the next rising edge of the gate. With ``t_f``
       the cycle in which coil 0 of the first frame of period 0 is on the
       pins, the apply is in the core's cycle ``t_f + 17`` and ``STATUS`` bit
       0 is set at edge ``t_f + 18``. A ``RATE`` or ``BANK`` write counts for
       this apply if it is taken at ``t_f + 12`` or before, a ``STEP`` write
       at ``t_f + 13`` or before, and a later one waits for the next gate
   * - a read of ``STATUS`` or ``BANK`` near a gate apply that swaps the
       banks
     - the swap's bits change at edge ``t_f + 18``, with ``STATUS`` bit 0. A
       read that takes its value at that edge or before shows the swap
       pending with the old bank, and one from ``t_f + 19`` on the new bank
       and no request
   * - a coefficient write near a gate apply that swaps the banks
     - the coefficient store swaps its banks at the end of the apply cycle.
       A ``COEF_HI`` write taken at ``t_f + 12`` or before goes to the bank
       that the swap makes active, and one taken from ``t_f + 13`` on, which
       reaches the store in the apply cycle or later, to the bank that is
       standby after the swap
   * - a ``COEF_HI`` write with no ``COEF_LO`` write before it
     - the holding register's present content is used; the holding register
       keeps its value after a commit
   * - two tiles and the gather on one sample buffer
     - one SRAM access a cycle: tile ``2k``'s write first, then tile
       ``2k+1``'s, then the gather's read. Each tile port has a one-word
       holding register and a registered ``word_ready``, so a tile delivers
       at most one word every other cycle
   * - a CIC output in the same cycle as ``rsm_valid``
     - it is newer than the instant and not in its window
   * - an instant that finds a buffer without a free block
     - the instant is dropped from all eight buffers, ``LOST`` counts it and
       the next admitted instant has the loss bit
   * - a read of ``LOST`` or ``ISSUED`` in a cycle that changes it
     - the read returns the value before the change
   * - a read of ``STATUS`` in the cycle in which a loss sets bit 3
       (release 1.3)
     - the read returns bit 3 as before the loss and the bit stays set, so
       the next read of ``STATUS`` reports the loss
   * - a reset of the slave alone while a ``STATUS`` read is in the core
       (release 1.3)
     - the core clears bit 3 and the answer is dropped; ``LOST`` still
       counts the loss

Output stream
-------------

The gather visits buffers 0 to 7 in order for each instant and waits for a
buffer's last word of the instant before it starts the next buffer. An
instant's blocks are freed when buffer 7's last word of it has been read,
and the gather reads at most 16 words ahead of ``out_data``. The loss bit
stays pending across readouts until the next admitted instant, and the
first-instant bit until the first admitted instant of the readout.

``out_valid`` and ``out_data`` come from registers. Once ``out_valid`` is high
it stays high with the same word until a cycle in which ``out_ready`` is
high, which transfers the word. The stream carries the admitted instants in
order, each as its ``64*LANES`` words in coil order.
