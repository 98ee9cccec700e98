==============================
Ercolano-CAX block plan
==============================

Ercolano-CAX expands hierarchical cell-array references into shots for one
writing stripe of the VSB mask writer. A reference names a cell, an origin, a
pitch and a count in x and in y. The walker turns it into placements, the
context unit reads the proximity density around each placement and forms a
60-bit key, and a two-way dose cache returns the doses of that cell in that
neighbourhood. On a miss two dose lanes compute the doses and fill the entry.
The emitter adds the placement origin to each shot and sends two 96-bit shots
a beat. The chip arrays twelve copies of the hardened block in a row, joined
west to east by the load chain, and each copy serves one stripe.

This document is the block's specification. Ports and registers, and what
happens when requests meet, are in the *Ercolano-CAX interface
specification*. The Python reference model under ``model/`` follows this
document bit for bit.

Level, clocks, modes and resets
===============================

There is one hardened level, ``ercolano``, timed and signed off flat.

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk``
     - clock
     - 909 ps in ``func``, 10 ns in ``shift``
     - core domain: everything but the AHB-Lite slave
   * - ``hclk``
     - clock
     - 4.0 ns in ``func``, 10 ns in ``shift``
     - fabric domain, asynchronous to ``clk``
   * - ``rst_n``
     - reset, active low
     -
     - core reset
   * - ``hresetn``
     - reset, active low
     -
     - fabric reset
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0
     - main mode
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan shift, both clocks at 100 MHz

Each reset goes through a two-flop synchronizer in its own domain, for
assertion as well as release. We do this because an asynchronously asserted
reset that gates ``ref_tready`` or ``shot_tvalid`` would change those outputs at
any point of the cycle, into neighbours that are not in reset. The synchronized
reset first clears the port registers (``ref_tready``, ``shot_tvalid``,
``ahb_hreadyout``), and the logic behind them enters reset one cycle later
from a second, delayed copy. So no beat is accepted or offered by logic that
is in reset: a beat taken in the last cycle before the port register clears
is dropped with the rest of the pipeline, which is what a core reset does to
work in flight. On release the logic leaves reset first and the port
registers follow one cycle later. With ``test_mode`` high each synchronizer
passes its reset port straight through, so the tester controls reset
directly. The synchronizer flops are not scanned.

A reset input must be held low for at least four cycles of its clock, and the
clock must run while it is low. The port registers follow the reset input
within five cycles of either edge. For example, when ``rst_n`` falls in
cycle 0, the two synchronizer flops take it at the ends of cycles 0 and 1,
and ``ref_tready`` is low from cycle 3. A synchronizer flop that resolves late
adds one cycle.

All other flops use a synchronous reset, or none, because no ASAP7 scan flop
has an asynchronous reset. Tables in flops (directory, weights, correction)
and the two chain register stages have no reset.

At power-up both resets are asserted together. After their release the slave
sees the core out of reset and unconfigured and sends its reset
configuration, so the core starts disabled and its decoder takes stripe 0
(and stripe 15) until ``STRIPE`` has been written and the transfer that
carries it has landed.

A reset of one domain alone:

* Core reset (``rst_n`` low, ``hresetn`` high): the walker, context, lookup,
  lanes and emitter pipelines are cleared, every valid and LRU bit of the dose
  cache is cleared, the load decoder is switched off, and ``ref_tready`` and
  ``shot_tvalid`` are low. Shot tables, density window, directory, weights and
  correction table keep their contents. The chain register stages keep
  forwarding. The core's copy of the configuration returns to its reset
  values and the core counts itself unconfigured. The AHB-Lite slave keeps
  answering, and while the core is in reset the registers that show the
  core's own values read zero: ``STATUS`` bits 1 and 2, ``CORE_CONFIG``,
  ``HITS``, ``MISSES`` and ``SHOTS``. When the core leaves reset the slave
  sends the whole configuration again. ``ref_tready`` stays low and the load
  decoder stays off until that transfer has landed, and the decoder then
  waits for the next header. A valid chain word that arrives while the
  decoder is off sets the sticky error ``chain_early``, whatever its stripe
  field, because the core does not know its stripe before the configuration
  has landed.
* Fabric reset (``hresetn`` low, ``rst_n`` high): the AHB-Lite registers
  return to their reset values, except ``STATUS`` bits 0 and 1, which show the
  core's state, and ``ahb_hreadyout`` is low from the cycle before the slave
  logic enters reset until the cycle after it leaves. The core keeps its
  configuration and goes on working. A configuration transfer that has started
  always completes, so the core ends with the configuration it was being sent,
  never with the reset values. After that the core takes no transfer from the
  slave until software writes a configuration register. Counter snapshots and
  error events resume once the slave is out of reset. Error events raised in
  the core while the slave is in reset are kept by the core and delivered
  afterwards.

Field formats
=============

Bit numbers count from the least significant bit. Reserved bits, and bits that
no table of this section lists, are written as zero and ignored on input.
Positions and offsets are in the writer's grid units and wrap modulo
:math:`2^{24}`.

Reference beat (``ref_tdata``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``cell``
     - cell ID, 0 to 63
   * - 7:6
     -
     - reserved
   * - 31:8
     - ``origin_x``
     - origin of the first placement in x
   * - 55:32
     - ``origin_y``
     - origin of the first placement in y
   * - 71:56
     - ``pitch_x``
     - unsigned step between columns
   * - 87:72
     - ``pitch_y``
     - unsigned step between rows
   * - 95:88
     - ``count_x``
     - columns minus one (1 to 256 columns)
   * - 103:96
     - ``count_y``
     - rows minus one (1 to 256 rows)
   * - 127:104
     -
     - reserved

Placements are made row by row, x fastest: placement ``(i, j)`` for
``j = 0 .. count_y`` and ``i = 0 .. count_x`` sits at
``x = origin_x + i * pitch_x`` and ``y = origin_y + j * pitch_y``, each modulo
:math:`2^{24}`. A reference makes 1 to 65,536 placements.

Cell directory entry
--------------------

64 entries in flops, one for each cell ID.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``base``
     - shot-table index of the cell's first shot, even (bit 0 is ignored)
   * - 21:16
     - ``count``
     - shots in the cell minus one (1 to 64 shots)

Shot-table entry
----------------

512 entries of 64 bits. Entry ``i`` lives in shot-table bank ``i mod 2`` at
address ``i div 2``. Shot ``s`` of a cell with base ``b`` is read from bank
``s mod 2`` at address ``(b / 2 + s div 2) mod 256``, so a cell that runs past
entry 511 wraps to slot 0 of each bank. A 6-shot cell with base 508, for
example, has entries 508 to 511 and then 0 and 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``offset_x``
     - unsigned offset from the placement position
   * - 31:16
     - ``offset_y``
     -
   * - 41:32
     - ``width``
     - shot width
   * - 51:42
     - ``height``
     - shot height
   * - 59:52
     - ``base_dose``
     - dose before proximity correction
   * - 61:60
     - ``class``
     - weight class, selects one of four 9-tap weight sets
   * - 62
     -
     - reserved
   * - 63
     - ``pad_copy``
     - set on the last shot of a cell with an odd count, and nowhere else

Output shot
-----------

Shot 0 of a beat is ``shot_tdata[95:0]``, shot 1 is ``shot_tdata[191:96]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``x``
     - placement x plus ``offset_x``, modulo :math:`2^{24}`
   * - 47:24
     - ``y``
     - placement y plus ``offset_y``, modulo :math:`2^{24}`
   * - 57:48
     - ``width``
     - from the shot-table entry
   * - 67:58
     - ``height``
     - from the shot-table entry
   * - 75:68
     - ``dose``
     - corrected dose
   * - 81:76
     - ``cell``
     - cell ID of the reference
   * - 82
     - ``last``
     - last shot of its reference
   * - 95:83
     -
     - zero

Density window
--------------

The window covers 32 by 32 tiles of 8 bits. Tile ``(a, b)`` (column ``a``, row
``b``, both 0 to 31) is in window word ``(b div 2) * 16 + (a div 2)``, byte
``2 * (b mod 2) + (a mod 2)`` (byte 0 is bits 7:0). The four tiles of a 2 by 2
square therefore share one 32-bit word.

A placement at ``(x, y)`` lies in tile
``tx = (x - window_x) >> tile_shift`` and ``ty = (y - window_y) >> tile_shift``,
where the differences are 25-bit two's-complement numbers and the shift is
arithmetic, so positions left of or below the window give negative tiles.
The nine taps are the tiles ``(tx + dx, ty + dy)`` for ``dy, dx`` in -1, 0, 1,
numbered ``t = 3 * (dy + 1) + (dx + 1)``, so tap 4 is the placement's own tile.
A tap outside 0 to 31 in either coordinate reads as zero. A placement whose
own tile is outside the window still runs, and raises the sticky error
``outside``. The nine taps always lie in at most four window words, which the
context unit reads one a cycle.

Each tap density ``d`` is quantized to six bits, ``q = d >> 2``.

Key and set index
-----------------

The key is 60 bits: ``key[59:54] = cell`` and tap ``t`` in
``key[53 - 6t : 48 - 6t]``, so tap 0 follows the cell ID and tap 8 is in
``key[5:0]``.

The set index is bits 5:0 of the CRC-32C (Castagnoli, reflected polynomial
``0x82F63B78``) of the key taken as a 64-bit number with bits 63:60 zero, fed
least significant bit first, with initial value ``0xFFFFFFFF`` and a final
XOR with ``0xFFFFFFFF``. This equals the common CRC-32C of the key's eight
bytes in little-endian order, so ``crc32c(b"123456789") = 0xE3069283`` checks
an implementation of the same function.

Dose computation
----------------

For a shot with base dose ``B`` and class ``c`` in a placement with taps
``q[0..8]``:

* ``S = sum over t of w[c][t] * q[t]``, where ``w`` is the 4 by 9 weight
  table of 8-bit unsigned weights (``S`` fits in 18 bits);
* ``k = min(63, S >> 8)``;
* ``C = corr[k]``, a 10-bit unsigned factor in units of 1/256 (256 is 1.0);
* ``dose = min(255, (B * C + 128) >> 8)``, the product rounded half up and
  saturated to 8 bits.

The dose depends only on the key and the loaded tables, so a cache entry is
valid for every placement of that cell with the same nine quantized taps.

Load chain word
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 70
     - ``valid``
     -
   * - 69
     - ``header``
     - the word is a header
   * - 68
     - ``last``
     - last word of a burst
   * - 67:64
     - ``stripe``
     - destination stripe; 15 reaches every stripe
   * - 63:0
     - ``payload``
     - header fields or one table word

A header payload holds the table in bits 63:60 and the start address in bits
8:0. Each data word that follows is written at the current address, which
then increments by one, modulo the table's size. A word with ``last`` set
ends the burst, and the decoder waits for the next header. A header with
``last`` set is an empty burst. A header that arrives while a burst is open
ends that burst and starts its own. A data word that arrives with no burst
open is ignored.

.. list-table::
   :header-rows: 1

   * - Table
     - Name
     - Addresses
     - Data word
   * - 0
     - shot table
     - 0 to 511, shot index
     - the 64-bit entry
   * - 1
     - cell directory
     - 0 to 63, cell ID
     - the entry, bits 21:0
   * - 2
     - density window
     - 0 to 255, window word
     - bits 31:0
   * - 3
     - weights
     - 0 to 63, ``16 * c + t`` for class ``c`` and tap ``t``
     - bits 7:0
   * - 4
     - correction
     - 0 to 63
     - bits 9:0

Weight words for taps 9 to 15 store nothing, but they still count as writes
into the weights. Like any other weight word they raise ``tables_changed``,
clear the valid bits of the dose cache and make the placements in flight
stale.

A header for any other table raises the sticky error ``bad_table``, also when
it has ``last`` set. It ends any open burst and opens none, so the data words
behind it are ignored.

Shot-table writes go to the bank of the index: an odd index to bank 1, an even
index to bank 0, and an even index whose ``pad_copy`` bit is set to bank 0 and
also to the same address of bank 1. That copy fills the bank-1 slot that an
odd cell would otherwise leave as padding, so both banks can be read every
cycle whatever the count. Cells start at even indices. A single even shot can
be rewritten on its own without touching its odd neighbour.

Pipeline
========

Walker
------

The walker takes reference beats into a two-entry skid buffer. ``ref_tready``
is a register and is high only when the skid buffer has room, the block is
enabled, the core is configured, and no reset is pending. The walker decodes
the beat, reads the directory entry of the cell once, and produces placements
in order by adding the pitch. The directory entry read at decode serves every
placement of that reference.

The first placement of a reference is offered straight from the head of the
skid buffer, with its directory entry read in the same cycle, so the context
unit can take it in the cycle after the beat was accepted. The later
placements come from a register that holds the position of the next one.
This sets only the timing.

Context
-------

For each placement the context unit computes its tiles in one stage, from the
placement position and the window origin. It then reads four window words,
one a cycle: first the word that holds the placement's own tile, then the
word beside it in x, the word beside it in y, and the diagonal word. A word
outside the window is read like any other, at the address that the low four
bits of its word row and column give, and its taps are zeroed afterwards. The
unit quantizes the taps, forms the key and its set index, and passes the
placement to the lookup.

As an example, a placement in tile (5, 8) lies in word row 4 and word column
2 and reads word 66 first. Tile column 5 is odd, so its neighbour 6 is in
word column 3 (word 67). Tile row 8 is even, so its neighbour 7 is in word
row 3 (word 50). The diagonal is word 51.

The unit takes a new placement only when the one before has issued its last
read and the key register is free, so the placements of a reference follow
one every four cycles at best. A chain write into the density window takes
the SRAM port, and the read due in that cycle waits one cycle. Both rules
set only the timing.

The first placement of a reference sits at the origin, so its tiles and first
window address are computed in cycle 1 straight from the registered beat.

Lookup and dose cache
---------------------

The dose cache has 64 sets of two ways. Entry ``e = 2 * set + way`` holds 64
doses. Each way has a tag register file of 64 words that holds the 60-bit key.
Valid and LRU bits are flops.

The cache behaves exactly as if each placement looked up and allocated alone,
in placement order:

* A placement hits when a valid way of its set holds its key.
* On a hit the LRU bit of the set points to the other way.
* On a miss the victim is way 0 if it is invalid, else way 1 if it is invalid,
  else the way that the LRU bit names. The victim's tag takes the key, its
  valid bit is set, and the LRU bit points to the other way. The placement is
  queued as a miss, and its doses are computed when the emitter reaches it.
* A core reset clears every valid and LRU bit. A write into the shot table,
  the directory, the weights or the correction table, or a flush from the
  control registers, clears every valid bit and leaves the LRU bits.
* A placement whose reference was decoded before the most recent write into
  the shot table, directory, weights or correction table is stale. It never
  hits and counts as a miss. It allocates like any miss, writing its key into
  the victim's tag and pointing the LRU bit at the other way, but the
  victim's valid bit stays clear. This keeps doses computed from old tables
  out of the cache.

Tags are read two cycles before the decision and registered. Every
allocation also writes its key into the tag data held by the read and
register stages when their set matches, however long those stages are held.
The hit decision and the LRU and valid update close in one cycle. The
cycle-by-cycle rules (a valid clear that meets an allocation, the unused tag
bits, the timing of the hit and miss counts) are given in *Dose cache
protocol* below, section *Decisions*.

The placement queue holds eight placements between the lookup and the
emitter.

Dose lanes
----------

Lane ``k`` (``k`` = 0, 1) computes the doses of the shots that shot-table bank
``k`` holds for a missing placement: for a cell of ``n`` shots, slots 0 to
``ceil(n/2) - 1`` of each bank, including the pad copy in bank 1 for an odd
``n``. A lane takes one slot a cycle and writes its doses, sixteen to a row,
into dose bank ``k``. The dose of slot ``s`` of entry ``e`` lives in dose bank
``k``, row ``2e + (s div 16)``, byte ``s mod 16``. A partly filled row is
written whole.

Both lanes run for ``ceil(n/2)`` slots. For an odd ``n`` lane 1 therefore
computes the dose of the pad copy, which the miss itself does not send but a
later hit on the entry can read. Each lane is a pipeline of six stages on a
gated clock that runs only while the emitter feeds it, and it gives the dose
of a slot six enabled clocks after its inputs. The stages set only the
timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - weights of the shot's class selected, nine products ``w[c][t] * q[t]``
   * - 2
     - three partial sums of three products each
   * - 3
     - final sum ``S``, index ``k = min(63, S >> 8)``
   * - 4
     - correction lookup ``C = corr[k]``
   * - 5
     - product ``B * C``
   * - 6
     - rounded half up and saturated to 255

The top's parameter ``LANES`` is 2 in every part. ``LANES`` = 1 is also
supported, and a 64-shot miss then costs at most 88 cycles. No other value is
supported.

Emitter
-------

The emitter takes placements from the queue in order and sends their shots in
order, two a beat. Shot 0 of a beat always comes before shot 1 in the stream.
Shots of one placement follow those of the one before without a gap, across
placements and references, so a beat can carry the last shot of one placement
and the first of the next. Each beat half reads one shot-table bank and the
dose bank of the same number, at the same slot:

* In the aligned phase beat ``j`` of a placement takes shot ``2j`` from bank 0
  and shot ``2j + 1`` from bank 1.
* The last shot of an odd placement in the aligned phase comes from the pad
  copy in bank 1, which leaves bank 0 free for the first shot of the next
  placement in the same beat. The next placement then runs in the swapped
  phase, with the bank-1 half in shot 0 and the bank-0 half in shot 1, until
  another placement ends with its beat full.

When the emitter has a shot for shot 0 but the next shot is not yet available,
it sends a half beat: shot 0 alone, ``shot_tkeep`` = ``0x000FFF``. Otherwise
``shot_tkeep`` is all ones. ``shot_tlast`` is high on a beat that carries a
shot whose ``last`` bit is set. Which shots share a beat therefore depends on
timing, while the order and contents of the shots do not.

On a hit the emitter reads both shot-table banks every cycle and one dose row
per bank when a placement starts or crosses a row, and prefetches the next
placement so that placements follow without a bubble. The SRAM addresses
come straight from the queue head in the cycle in which ``queue_valid`` is
high, so a placement decided in cycle 10 is read in cycle 11. This affects
only the timing.

On a miss the emitter reads the slots of the placement once, into the lanes,
and the doses flow to the output with the shot geometry as the lanes deliver
them. Misses are serialized. After a missing placement nothing, hit or miss,
is read until the last dose row of its fill has been written, so only one
fill runs at a time and a hit on the entry being filled reads the new doses.
A miss always starts in the aligned phase. A bank-1 shot that waits for
shot 0 ahead of it goes out as a half beat, and the last shot of an odd
missing placement goes out as a half beat as well. For example, a hit H of
three shots, a miss M of five and a hit J of two leave in six beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - Shot 0
     - Shot 1
   * - 0
     - ``h0``
     - ``h1``
   * - 1
     - ``h2`` (pad copy)
     -
   * - 2
     - ``m0``
     - ``m1``
   * - 3
     - ``m2``
     - ``m3``
   * - 4
     - ``m4``
     -
   * - 5
     - ``j0``
     - ``j1``

Beat 2 waits for the lanes, and beat 5 waits until M's last row is written.
These rules change only the timing and the way shots share beats, never the
order or contents of the shots.

The whole emitter holds while its skid buffer is full. It also holds in the
cycle of a chain write into either shot-table bank and in the cycle after,
when the reads that the write displaced are repeated, so a shot-table word
written during traffic costs two output cycles. Both holds are timing only.

``count_shots`` is registered and pulses one cycle after the beat is taken.
``emitter_busy`` stays high until the last beat has been taken, which keeps
the core busy (``STATUS`` bit 2) until then.

Load chain
----------

Every chain word is registered at the west edge and again at the east edge,
and it leaves on ``chain_out`` two cycles after it arrived, whatever its value
and whatever the core is doing. Neither register has a reset.

The decoder looks at the word in the west register. It takes a word whose
``valid`` bit is set and whose stripe is 15 or the stripe of the core's
configuration, and it ignores every other word. It works whether or not
``enable`` is set. It is off during a core reset and until the configuration
has landed after it, as described under *Level, clocks, modes and resets*.

A word decoded in one cycle becomes a write request in the next. For a word
on ``chain_in`` in cycle ``c``, the write requests to the SRAM owners and
``tables_changed`` are high in cycle ``c + 2``, and the flop tables hold the
new word from cycle ``c + 3``. These cycles matter only for loads during
traffic.

Latency
-------

Counting from the cycle in which a reference beat is accepted (cycle 0), the
first shot of a hit is valid in cycle 14 without backpressure. The budget is
16.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - walker
     - beat accepted into the skid buffer
   * - 1
     - walker, context
     - fields decoded, directory read, first tiles and first window address
       registered
   * - 2 to 5
     - context
     - four window reads
   * - 3 to 6
     - context
     - read data registered
   * - 7
     - context
     - last word quantized, set index registered
   * - 8
     - lookup
     - tag read of both ways
   * - 9
     - lookup
     - tag data registered
   * - 10
     - lookup
     - hit decision, LRU and valid update, placement queued
   * - 11
     - emitter
     - first dose row and first two shot-table entries read
   * - 12
     - emitter
     - read data registered
   * - 13
     - emitter
     - origin added into the output register
   * - 14
     - emitter
     - ``shot_tvalid`` high

The testbench run ``test=workload`` measured the following figures with
``LANES`` = 2 and ``shot_tready`` held high. They are results of that run,
not design rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Specification's limit
   * - hit latency
     - 14 cycles
     - 16 cycles at most
   * - hit throughput, cells of 12 to 64 shots
     - 2,000 shots per kilocycle
     - 2,000 at least
   * - miss cost of a 64-shot placement, whole stream
     - 9 cycles
     - 44 cycles at most
   * - miss cost of a 64-shot placement, the placement alone
     - 6 cycles
     -

The miss cost is the delay that one missing 64-shot placement adds to the
stream behind it. The run sends that placement followed by the hit section
(6,186 shots) twice, first with the placement missing and all the others
hitting, then with every placement hitting, and takes the difference in
cycles from its acceptance to the last shot of the stream. Counted to the
placement's own last shot, a miss costs 6 cycles. The stream loses 3 more,
because the placement behind the miss is read only once the fill has written
its last dose row.

Unit boundaries
===============

The units meet at these interfaces. Every interface with a ``valid`` has a
``ready`` (or ``stall``) from the receiver, and a transfer happens in a cycle
with both high. Names are those of the top module's wires.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Wires
   * - ``cax_walker``
     - ``cax_context``
     - placement: ``plc_valid``, ``plc_ready``, ``plc_x[23:0]``,
       ``plc_y[23:0]``, ``plc_cell[5:0]``, ``plc_base[8:0]``,
       ``plc_count[5:0]``, ``plc_last``, ``plc_stale``; the walker and context
       unit are one design team's and may add wires between them
   * - ``cax_context``
     - ``cax_lookup``
     - keyed placement: ``key_valid``, ``key_ready``, ``key_value[59:0]``,
       ``key_set[5:0]``, ``key_x``, ``key_y``, ``key_base``, ``key_count``,
       ``key_last``, ``key_stale``
   * - ``cax_lookup``
     - ``cax_emitter``
     - queued placement: ``queue_valid``, ``queue_ready``,
       ``queue_entry[6:0]``, ``queue_miss``, ``queue_key[59:0]``,
       ``queue_x``, ``queue_y``, ``queue_base``, ``queue_count``,
       ``queue_last``
   * - ``cax_emitter``
     - ``cax_lane`` (each)
     - slot request and dose result, by the emitter's design
   * - ``cax_chain``
     - walker, lanes
     - flop tables as flat buses: ``dir_table[64*15-1:0]`` (``{count, base}`` per cell),
       ``weight_table[4*9*8-1:0]``, ``corr_table[64*10-1:0]``
   * - ``cax_chain``
     - context, emitter
     - SRAM writes: ``density_load``, ``density_load_address[7:0]``,
       ``density_load_data[31:0]``; ``shot_load[1:0]`` (one bit a bank),
       ``shot_load_address[7:0]``, ``shot_load_data[63:0]``; the owner's
       read of that memory waits in a cycle with a write
   * - ``cax_chain``
     - walker, context, lookup
     - ``tables_changed`` (a write into the shot table, directory, weights
       or correction table)
   * - ``cax_cdc``
     - core units
     - configuration: ``cfg_enable``, ``cfg_stripe[3:0]``,
       ``cfg_window_x[23:0]``, ``cfg_window_y[23:0]``,
       ``cfg_tile_shift[3:0]``, ``cfg_flush`` (one-cycle pulse),
       ``cfg_landed``
   * - core units
     - ``cax_cdc``
     - counter events ``count_hit``, ``count_miss``, ``count_shots[1:0]``,
       error events ``error_busy_load``, ``error_outside``,
       ``error_bad_table``, ``error_chain_early``, and ``core_busy``

Control and crossings
=====================

The AHB-Lite slave runs in ``hclk`` with zero wait states and always answers
OKAY. Only word accesses are meant; ``ahb_hsize`` is ignored and every access
is taken as a 32-bit word at ``ahb_haddr[11:2]``. A read in the cycle after a
write to the same register returns the written value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Bits
   * - 0x00
     - ``CTRL``
     - read/write
     - 0 ``enable``; 1 ``flush`` (write 1 to clear every valid bit, reads 0)
   * - 0x04
     - ``STRIPE``
     - read/write
     - 3:0 stripe ID
   * - 0x08
     - ``WINDOW_X``
     - read/write
     - 23:0 window origin in x
   * - 0x0C
     - ``WINDOW_Y``
     - read/write
     - 23:0 window origin in y
   * - 0x10
     - ``TILE_SHIFT``
     - read/write
     - 3:0 tile size as a power of two
   * - 0x14
     - ``STATUS``
     - read
     - 0 core in reset; 1 core configured and no transfer pending; 2 core busy
   * - 0x18
     - ``ERRORS``
     - read, write 1 to clear
     - 0 ``busy_load``; 1 ``outside``; 2 ``bad_table``; 3 ``chain_early``
   * - 0x1C
     - ``CORE_CONFIG``
     - read
     - the core's own copy: 0 enable; 7:4 stripe; 11:8 tile shift
   * - 0x20
     - ``HITS``
     - read
     - placements that hit, since the last core reset, modulo :math:`2^{32}`
   * - 0x24
     - ``MISSES``
     - read
     - placements that missed
   * - 0x28
     - ``SHOTS``
     - read
     - shots sent

Every other offset reads zero and ignores writes. Reset values are zero.

The configuration (enable, stripe, window origin, tile shift and a flush
request) crosses to ``clk`` whole, through a four-phase request and
acknowledge handshake with two-flop synchronizers. The slave starts a transfer
after any write to a configuration register, and whenever it sees the core
out of reset and unconfigured. The held data register has no reset, so a
fabric reset never changes data that the core may be sampling, and the core
captures only on a rising request, so the request falling in a fabric reset
is no transfer. Writes that arrive during a transfer are sent in the next one.

The core sends a snapshot of its counters, its error events since the last
snapshot, its configuration and its status back the same way, one after
another, so a register read shows values a few ``hclk`` cycles old. Each
domain's reset state reaches the other through a two-flop synchronizer, and no
handshake waits on a domain in reset.

Test and clock gating
=====================

All functional flops are scanned, except the reset synchronizers and the
two-flop synchronizers of the crossings. Synthesis maps to plain flops, and a
flow script swaps them for ``SDFH`` cells and stitches eight chains by
location after global placement: seven in ``clk`` (``scan_in[6:0]`` to
``scan_out[6:0]``) and one in ``hclk`` (bit 7). The scan ports stand in the
RTL, with the outputs tied low until the chains are stitched. Clock gates are
the ICG cell, with ``SE`` on ``scan_en``. The flop tables, whose enables come
from the load decoder, the lane pipelines, which idle on hits, and the
placement queue are gated.

Floorplan
=========

The floorplan follows the data flow from south to north. References and the
AHB-Lite bus come in on the south edge. The walker and the context unit sit
behind them beside the density window in the south-west corner, the AHB-Lite
slave in the south-east, and the lookup around the tag pair. The lanes and
the emitter fill the north half between the shot and dose banks, and the
shots leave on the north edge. The load chain crosses from west to east
between the density window and shot bank 0.

Core size
---------

The outline was derived once, from the netlist frozen with the RTL, and the
floorplan script now sets it as fixed numbers. Standard cells and macros
fill 56% of the core, with the height 1.6 times the width. Each flop counts
as the ``SDFH`` cell that replaces it right after the floorplan, so the 56%
holds for the cells that are really placed. The width is rounded to whole
sites (0.054 um) and the height to whole rows (0.270 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - standard cells
     - synthesized at RTL freeze, flops as ``SDFH``
     - 6,005.7 um²
   * - macros
     - seven SRAMs
     - 5,032.7 um²
   * - core area
     - (6,005.7 + 5,032.7) / 0.56
     - 19,711 um²
   * - core width
     - sqrt(19,711 / 1.6), 2,055 sites
     - 110.970 um
   * - core height
     - 1.6 times the width, 658 rows
     - 177.660 um
   * - die
     - core plus two rows (0.540 um) on every side
     - 112.050 x 178.740 um (20,027.8 um²)

Because the outline is fixed, a later netlist changes the starting
utilization instead of the outline. ``make check-floorplan`` reports that
utilization as a figure against 56%.

Macros
------

The fakeram models have all their signal pins on the west edge, on M4, in
orientation R0, so ``MY`` turns them east. Each macro faces the logic that
uses it. They block M1 to M4 only, and signals cross over them on M5 to M7.
Positions are lower-left corners in the run above.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Place (um)
     - Orientation
     - Pins face
   * - ``u_dose0``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 0.540, 94.230
     - ``MY``
     - east
   * - ``u_dose1``
     - ``fakeram_256x128``
     - 16.72 x 84.00
     - 94.986, 94.230
     - ``R0``
     - west
   * - ``u_shot0``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 0.540, 51.570
     - ``MY``
     - east
   * - ``u_shot1``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 94.986, 51.570
     - ``R0``
     - west
   * - ``u_density``
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 0.540, 0.540
     - ``MY``
     - east
   * - ``u_tag0``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 47.736, 30.780
     - ``R0``
     - west
   * - ``u_tag1``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 56.106, 30.780
     - ``MY``
     - east

The dose banks sit in the north corners, flush with the top and the sides.
The shot banks sit below them with a gap of two rows (0.66 um after rounding)
to keep the edge rails of the stacked macros apart. The density window takes
the south-west corner. The tag register files stand back to back on the
core's centre line, a quarter of the way up, with the lookup on both sides.

Every macro has a placement keep-out of 4 um. The power grid's own halo
around the macros is 2 um, inside the keep-out, so the rails reach the end of
every row.

Chain band
----------

The chain band is the gap on the west edge between the top of ``u_density``
(y = 42.540 um) and the bottom of ``u_shot0`` (y = 51.570 um), which is
9.03 um high. The 71 ``chain_in`` pins are on M4, two tracks (0.096 um)
apart, so they need about 6.8 um and leave about 1.1 um at each end of the
band. ``chain_out`` uses the same heights on the east edge, so abutted copies
line up bit for bit.

At the west edge the keep-outs of the two macros leave three rows of the band
(y = 46.71 to 47.52 um) for cells. East of x = 12.9 um, the end of
``u_density``'s keep-out, the band is open below, and east of x = 21.3 um,
the end of ``u_shot0``'s, it is open above as well. The west chain registers
are placed there. The platform's default keep-out of 10 um would close the
band up to x = 27.3 um.

The band is narrow. Its height moves one for one with the core height, so a
netlist about 270 um² (4.5%) smaller would leave less than the 6.8 um that
the pins need. The pin script stops with an error in that case.

Pins
----

The pins of each group are spread evenly over their span, a whole number of
tracks apart. Spans and spacings are from the run above.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span (um)
     - Spacing
   * - west
     - ``chain_in``
     - M4
     - y = 42.54 to 51.57, the chain band
     - 2 tracks, 0.096 um
   * - east
     - ``chain_out``
     - M4
     - the heights of ``chain_in``
     - 2 tracks, 0.096 um
   * - north, west half
     - ``shot_tdata[95:0]``, ``shot_tkeep[11:0]``
     - M5
     - x = 21.3 to 53.1
     - 6 tracks, 0.288 um
   * - north, centre
     - ``shot_tlast``, ``shot_tvalid``, ``shot_tready``
     - M5
     - x = 53.1 to 59.1
     - about 2 um
   * - north, east half
     - ``shot_tdata[191:96]``, ``shot_tkeep[23:12]``
     - M5
     - x = 59.1 to 91.0
     - 6 tracks, 0.288 um
   * - south, west
     - ``ref_*``
     - M5
     - x = 12.9 to 44.1
     - 5 tracks, 0.240 um
   * - south, centre
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - M5
     - x = 44.1 to 68.1
     - 1.2 um
   * - south, east
     - ``hclk``, ``hresetn``, ``ahb_*``
     - M5
     - x = 68.1 to 107.7
     - 9 tracks, 0.432 um

The north spans stay 4 um clear of the dose banks, and shot 0 of each beat
leaves on the west half of the north edge, shot 1 on the east half. The
``ref_*`` span starts 4 um east of ``u_density``. Note that its 130 pins fill
it closely, at 5.005 M5 tracks each, so a slightly narrower core packs them
4 tracks (0.192 um) apart.

Power grid and routing layers
-----------------------------

Signals route on M2 to M7. M8 and M9 are left to the chip's grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also over the macros
     - 0.120
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps, the block's supply pins
     - 0.544
     - 10.8

The rails connect to the M5 straps through a via stack from M2, and the
macros' M4 supply pins connect to the M5 straps that cross them. The M6 to
M7 vias are placed at a cut pitch of 0.08 um, because the cut arrays that
the grid generator makes by default stand 34 nm apart and the DRC deck wants
45 nm.

Compact derivative
------------------

The compact derivative, level ``ercolano_compact``, is the same frozen RTL
and the same synthesized netlist in a smaller outline, at 65% starting
utilization instead of 56%. Function, ports, port budgets, clocks, modes,
scan chains and every target of this plan stay as they are; the figures of
this subsection are the ones that change. The flow variant is ``compact``
(``flow/compact/``), and ``make check-floorplan CHECK_VARIANT=compact``
holds the numbers below.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - standard cells and macros
     - as for release 1.0, flops as ``SDFH``
     - 6,005.7 + 5,032.7 um²
   * - core
     - 65% starting utilization, 1.6 times as tall as wide: 1,908 sites by
       611 rows
     - 103.032 x 164.970 um (64.94%)
   * - die
     - core plus 0.540 um on every side
     - 104.112 x 166.050 um, 17,287.8 um²

The outline is fixed, not derived. The sign-off goal on die area is
17,300 um², and one row more (17,317 um²) or two sites more (17,306 um²)
already fail it, while half a point of utilization spans outlines on both
sides of it. The floorplan check therefore holds the exact numbers of sites,
rows, core origin and die, and is seen to fail on an outline one row taller.

Macros
~~~~~~

Release 1.0's west column does not fit: the dose bank (84 um), the two-row
gap, the shot bank (42 um) and the density window (42 um) need 168.5 um of a
165 um core, before the chain pins. The dose and shot banks keep their corners
and edges. ``u_density`` leaves the west edge and stands upright on the core
bottom in the south-west quarter, pins east to the context unit. Upright, its
M4 rails cross the narrow-SRAM grid's M5 straps as in release 1.0, so the
grid needs no change; turned by 90 degrees, the rails would run parallel to
those straps and get no via (the floorplan check fails on that case). Every
macro keeps its 4 um keep-out, and every pin edge has a channel of rows in
front of it for its hold buffers.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place (um)
     - Orientation
     - Pins face
   * - ``u_dose0``
     - 0.540, 81.312
     - ``MY``
     - east
   * - ``u_dose1``
     - 86.832, 81.312
     - ``R0``
     - west
   * - ``u_shot0``
     - 0.540, 38.640
     - ``MY``
     - east
   * - ``u_shot1``
     - 86.832, 38.640
     - ``R0``
     - west
   * - ``u_density``
     - 28.296, 0.576
     - ``MY``
     - east
   * - ``u_tag0``
     - 43.686, 46.752
     - ``R0``
     - west
   * - ``u_tag1``
     - 52.056, 46.752
     - ``MY``
     - east

The x budget of the south-west quarter, from the core's west edge. The
channel widths are rows between two keep-outs.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Width (um)
     - Use
   * - 0.540 to 17.260
     - 16.72
     - ``u_shot0`` (above y = 38.640); below it, the chain band
   * - 17.260 to 21.260
     - 4.00
     - ``u_shot0``'s keep-out, in front of its pin edge
   * - 21.260 to 24.296
     - 3.04
     - channel for ``u_shot0``'s hold buffers in the rows that it shares
       with ``u_density`` (y = 38.640 to 42.576); 3 um rounded up to a site
   * - 24.296 to 28.296
     - 4.00
     - ``u_density``'s keep-out on its back edge
   * - 28.296 to 36.656
     - 8.36
     - ``u_density``
   * - 36.656 to 40.656
     - 4.00
     - ``u_density``'s keep-out, in front of its pin edge
   * - 40.656 to 82.832
     - 42.18
     - channel in front of ``u_density``'s pins, up to ``u_shot1``'s
       keep-out in the rows that both share; open to the core's east edge
       below y = 38.640

The y budget of the west edge, from the core bottom: the chain band from
0.540 to 38.640 um (38.10 um, below ``u_shot0``), ``u_shot0`` to 80.640, the
two-row gap (0.672 um after rounding onto the M4 tracks), ``u_dose0`` from
81.312 to 165.312, and 0.198 um to the core top. ``u_density`` takes y =
0.576 to 42.576 (one M4 track above the core bottom, as every macro sits on
the tracks), so it shares 3.9 um of rows with ``u_shot0``.

The tag pair stands back to back on the core's centre line with its bottom
one keep-out above ``u_density``'s top, so the two never share rows and
``u_density``'s pin channel stays open. Each tag file's pin edge faces a
channel of 18.4 um: ``u_tag0`` to ``u_shot0``'s keep-out (x = 21.260 to
39.686), ``u_tag1`` to ``u_shot1``'s (x = 64.416 to 82.832). The dose banks'
pin edges face the north band between them, 61.6 um of rows after the
keep-outs.

Chain band and pins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span (um)
     - Spacing
   * - west
     - ``chain_in``
     - M4
     - y = 0.780 to 34.380, below ``u_shot0``'s keep-out
     - 10 tracks, 0.480 um
   * - east
     - ``chain_out``
     - M4
     - the heights of ``chain_in``
     - 10 tracks, 0.480 um
   * - north
     - ``shot_*``
     - M5
     - x = 21.3 to 82.8, shot 0 west of x = 49.1, shot 1 east of 55.1
     - 5 tracks, 0.240 um
   * - south, west
     - ``ref_*``
     - M5
     - x = 5.1 to 23.7, west of ``u_density``'s keep-out
     - 3 tracks, 0.144 um
   * - south, centre
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - M5
     - x = 46.1 to 58.1
     - 0.576 um
   * - south, east
     - ``hclk``, ``hresetn``, ``ahb_*``
     - M5
     - x = 60.0 to 97.6
     - 9 tracks, 0.432 um

No south pin stands under ``u_density`` or its keep-out. The chain crosses
on M6 as in release 1.0; its band is four times as tall as release 1.0's,
and the pins stand ten M4 tracks apart instead of two.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts from the same south-centre pin (x = 52.332 um) and
keeps every target of the section *Clock tree*. In the compact core the
tree builder gives the south-east corner no level-5 buffer of its own, so
the east chain registers (x = 93 to 95 um) would hang on buffers some 70 um
north of them and arrive after the west ones by more than the 30 ps
allowed. Their leaves therefore get a branch buffer of their own in the
middle of the chain band, fed from the net above their level-5 buffers.
Each side's mean is then brought to the mean of every ``clk`` register on
estimated wires, since each port register must lie within 30 ps of that
mean: a delay buffer goes in front of the branch, or of every west chain
leaf, only for a side more than 6 ps early (``flow/compact/cts_post.tcl``).
Aiming the two sides at each other instead put the west chain 33.8 ps after
the mean at SS (run record *Compact derivative: full runs*).

Power grid
~~~~~~~~~~

The grid keeps release 1.0's layers, pitches and macro grids
(``flow/pdn.tcl``). In the compact core the M7 straps, the block's supply
pins, lie at x = 3.564 + 10.8 k um for VDD and 2.540 + 10.8 k um for VSS,
ten of each. The chip's M8 straps are taken as in release 1.0, a VDD and VSS
pair every 21.6 um, VDD at y = 5.4 + 21.6 k and VSS at y = 16.2 + 21.6 k;
in the 166.05 um die that gives eight VDD rows and seven VSS rows, so static
IR drop is fed at 80 VDD and 70 VSS crossings. Drops of the chip grid and
the block add, and the same 52 mW at SS now flows through 14% less area, so
the block keeps at most 2% of the 3% limit (a sign-off goal of the
derivative) and the integration notes give the chip grid 1%.


Speed grade 1.2 GHz
-------------------

The speed grade, level ``ercolano_fast``, is the frozen RTL at 833 ps as a
drop-in for release 1.1. Its outline, every signal pin's layer, position and
order and the M7 supply pins are release 1.1's, so the chip can place either
grade in the same row, and ``make check-dropin-fast`` compares its LEF with
release 1.1's (only the macro name may differ). Everything else in this
plan holds, except ``clk``'s period in ``func`` and the scan ports'
functional budget, a third of the period, 278 ps. The flow variant is
``fast`` (``flow/fast/``), and ``make check-floorplan CHECK_VARIANT=fast``
holds the outline exactly and the starting utilization to at most 58%.

What moved inside the outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis with ABC's delay target at 833 ps gave release 1.0's netlist byte
for byte, so the starting utilization stays at 55.99%. The macros, the grid
below M7 and the chain band stay where release 1.0 put them: the trials
(run record *Speed grade trials at 833 ps*) met every family at global
route without moving them, and the lookup must stay between the tag pair
and the emitter for the queue round trip. Two things differ. The clock tree
hook is the compact derivative's, which aims each chain side at the mean of
every ``clk`` register, run at 833 ps. Repair on the built tree then runs
once more in a session of its own (``flow/fast/cts_repair.tcl``), because
the session that built the tree repaired on timing that no longer matched
two rebuilt leaves, and the saved database read -40.1 ps where that session
had reported +1.4 ps.

Path families at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

The budgets are those of the plan, with the period 76 ps shorter. Port
budgets are absolute, so the ports lose the whole 76 ps.

.. list-table::
   :header-rows: 1

   * - Family
     - At 909 ps, release 1.0 or 1.1
     - Same cells at 833 ps
     - Trial 2, global route
   * - Tag loop, ``decide_key`` to ``lru``, ``decide_tag0/1``, ``head_word``,
       the slot words and the tag write enables
     - +24.2 ps (routed)
     - about -52 ps
     - +9.5 ps
   * - Ports at their absolute budgets (``shot_tready`` into ``out_open``,
       ``ref_tvalid`` into the skid buffer)
     - +37.4 ps (routed)
     - about -39 ps
     - +1.9 ps
   * - Lane multiply, ``lane_weight_class`` to ``product``
     - +32.5 ps (placed)
     - about -44 ps
     - +0.7 ps
   * - Queue round trip, ``queue_valid`` to ``head_word``
     - +63.9 ps (placed)
     - about -12 ps
     - +42.6 ps
   * - Chain ports, 320 ps outside
     - 562 ps inside
     - 486 ps inside
     - +98.5 ps slack

SLVT plan
~~~~~~~~~

SLVT cells are allowed up to 35% of the cells and are kept for the failing
families. Release 1.1 used 18.9%, so about 7,400 cells of the allowance
were left. Repair chooses the flavour per cell on the failing paths, and
at global route the grade used 18.2%. The last fix on the routed database
swaps flavours of data cells only, never registers, clock gates or clock
tree cells, and undoes a swap that makes hold at FF worse than before it
below a 15 ps reserve. Hold is built to 7 ps at FF after routing in both
modes, for the 6 ps goal.


Clock tree
==========

The ``clk`` tree starts at the clock pin in the middle of the south edge and
reaches the core's flops, about 7,150 of them, and nine macro clock pins:
one on each fakeram and a read and a write clock on each tag register file,
25 fF each. Its sinks span the whole core, up to 178 um north of the pin
(the shot output registers) and 56 um to either side. The ``hclk`` tree
reaches the AHB-Lite slave and the fabric side of the crossings, about 280
flops. They are placed in the south-east behind the AHB-Lite pins, and the
``hclk`` tree stays there.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - ``clk`` insertion delay at SS
     - 350 ps at most
   * - ``clk`` skew at SS
     - 80 ps at most
   * - every port register (``ref_*``, ``shot_*``, chain, AHB-Lite)
     - within 30 ps of its clock's mean arrival at the port registers, at
       every corner
   * - west and east chain registers
     - within 30 ps of each other

Each macro clock pin is driven by a buffer of its own, balanced against the
registers, and never hangs on a leaf that also drives port registers. A
25 fF pin would more than double the load of a typical leaf of about 15 fF
and delay every register on it by roughly the whole 30 ps window at SS. The
*Design review* covers this case as finding R9.

The port registers need their own balancing because they lie at the four
edges. The external delays of the interface specification are counted from
the clock's mean arrival at the port registers, so a port register that is
early on an input, or late on an output, loses that much of the time inside
the block. With the setup uncertainty of 27 ps (``clk``) and 120 ps
(``hclk``):

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Inside, register at the mean
     - Inside, register 30 ps off
   * - ``ref_*``
     - 455 ps
     - 427 ps
     - 397 ps
   * - ``shot_*``
     - 410 ps
     - 472 ps
     - 442 ps
   * - ``chain_in``, ``chain_out``
     - 320 ps
     - 562 ps
     - 532 ps
   * - ``ahb_*``
     - 1.6 ns
     - 2,280 ps
     - 2,250 ps

Two abutted copies have the same tree, so across the seam an east chain
register and its neighbour's west register differ by at most the 30 ps
spread of the chain registers, plus whatever the chip's own tree adds
between the two instances. On hold, the path from an east chain register
through the seam to the neighbour's west register must therefore be longer
than the flop's hold time at FF by at least 38 ps, the 30 ps spread plus the
8 ps hold uncertainty.

Inside the block, 80 ps of skew and 27 ps of uncertainty leave 802 ps of the
909 ps cycle for the worst pair of registers, so a stage of about 600 ps of
logic keeps some 200 ps for clock-to-output, setup and wires. The insertion
limit also bounds the cost of on-chip variation. With sign-off's derate of
5% either way, two clock paths of 350 ps that share nothing can differ by
about 35 ps.

.. include:: cache_protocol.rst
