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
happens when requests meet, are in the interface specification
(``doc/interface.rst``). The Python reference model under ``model/`` follows
this document bit for bit.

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

All other flops use a synchronous reset, or none, because no ASAP7 scan flop
has an asynchronous reset. Tables in flops (directory, weights, correction)
and the two chain register stages have no reset.

A reset of one domain alone:

* Core reset (``rst_n`` low, ``hresetn`` high): the walker, context, lookup,
  lanes and emitter pipelines are cleared, every valid and LRU bit of the dose
  cache is cleared, the load decoder is switched off, and ``ref_tready`` and
  ``shot_tvalid`` are low. Shot tables, density window, directory, weights and
  correction table keep their contents. The chain register stages keep
  forwarding. The core's copy of the configuration returns to its reset
  values and the core counts itself unconfigured. The AHB-Lite slave keeps
  answering. When the core leaves reset the slave sends the whole
  configuration again. ``ref_tready`` stays low and the load decoder stays off
  until that transfer has landed, and the decoder then waits for the next
  header. A valid chain word that arrives while the decoder is off sets the
  sticky error ``chain_early`` (it may belong to a burst that this stripe
  would have taken).
* Fabric reset (``hresetn`` low, ``rst_n`` high): the AHB-Lite registers
  return to their reset values and ``ahb_hreadyout`` is low from the cycle
  before the slave logic enters reset until the cycle after it leaves. The
  core keeps its last configuration and goes on working, and it takes no
  transfer from the slave until software writes a configuration register.
  Counter snapshots and error events resume once the slave is out of reset.
  Error events raised in the core while the slave is in reset are kept by the
  core and delivered afterwards.

Field formats
=============

Bit numbers count from the least significant bit. Reserved bits are written
as zero and ignored on input. Positions and offsets are in the writer's grid
units and wrap modulo :math:`2^{24}`.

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
address ``i div 2``.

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
``last`` set is an empty burst.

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
     - ``16 * c + t`` for class ``c`` and tap ``t``; taps 9 to 15 are not stored
     - bits 7:0
   * - 4
     - correction
     - 0 to 63
     - bits 9:0

A burst for any other table is ignored and raises the sticky error
``bad_table``.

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

Context
-------

For each placement the context unit computes the tiles, reads the four
window words (one a cycle, so four cycles a placement), quantizes the taps,
forms the key and its set index, and passes the placement to the lookup. The
first placement of a reference sits at the origin, so its tiles and first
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
  the shot table, directory, weights or correction table is stale: it never
  hits, it allocates as a miss, and it leaves its victim invalid. This keeps
  doses computed from old tables out of the cache.

Tags are read two cycles before the decision and registered. Every
allocation also writes its key into the tag data held by the read and
register stages when their set matches, however long those stages are held.
The hit decision and the LRU and valid update close in one cycle.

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
placement so that placements follow without a bubble. On a miss the lanes
start when the emitter reaches the placement, and their doses flow to the
output with the shot geometry. A hit on the entry of the fill in progress
waits until that fill has written its last row.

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
     - lookup, walker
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

.. include:: cache_protocol.rst
