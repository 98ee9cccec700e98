====================================
Ercolano-CAX interface specification
====================================

The ``ercolano`` block takes array references on one AXI4-Stream port and
sends shots on another, passes the load chain from its west neighbour to its
east neighbour, and is controlled through an AHB-Lite slave. The two streams
and the chain run on ``clk``. The AHB-Lite slave runs on ``hclk``, which is
asynchronous to ``clk``, and the configuration and status cross between the
two clocks inside the block. Every output comes from a register, so no input
reaches an output in the same cycle.

The field formats of the reference beat, the output shot, the load chain word
and the tables are those of the *Ercolano-CAX block plan*, which is the
block's specification. They are cited here by section and not repeated.

Ports
=====

Budgets are the external input and output delays in ``func``, counted from
the mean arrival of the clock at the port registers, with minimum delays of
0. Inputs are driven by a ``BUFx2_ASAP7_75t_L``. Outputs drive 2 fF on
``chain_out``, which is the input buffer of the abutted neighbour, and 10 fF
elsewhere. Inputs are registered at the edge of the block, with two
exceptions. ``shot_tready`` drives the enables of the output register and its
skid buffer directly, and the AHB-Lite address phase is decoded straight into
the ``ahb_hreadyout`` register.

.. list-table::
   :header-rows: 1
   :widths: 16 6 9 9 12 8 40

   * - Port
     - Width
     - Direction
     - Clock
     - Side
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - south
     -
     - core clock, 909 ps in ``func``
   * - ``hclk``
     - 1
     - in
     -
     - south
     -
     - fabric clock, 4.0 ns in ``func``, asynchronous to ``clk``, at any
       ratio of the two periods
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - south
     - none
     - core reset, active low
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - south
     - none
     - fabric reset, active low
   * - ``ref_tdata``
     - 128
     - in
     - ``clk``
     - south
     - 455 ps
     - one reference a beat
   * - ``ref_tvalid``
     - 1
     - in
     - ``clk``
     - south
     - 455 ps
     - a reference is offered
   * - ``ref_tready``
     - 1
     - out
     - ``clk``
     - south
     - 455 ps
     - the block takes a reference
   * - ``shot_tdata``
     - 192
     - out
     - ``clk``
     - north
     - 410 ps
     - shot 0 in bits 95:0, shot 1 in bits 191:96
   * - ``shot_tkeep``
     - 24
     - out
     - ``clk``
     - north
     - 410 ps
     - which shots the beat carries
   * - ``shot_tlast``
     - 1
     - out
     - ``clk``
     - north
     - 410 ps
     - the beat holds the last shot of a reference
   * - ``shot_tvalid``
     - 1
     - out
     - ``clk``
     - north
     - 410 ps
     - a beat is offered
   * - ``shot_tready``
     - 1
     - in
     - ``clk``
     - north
     - 410 ps
     - the receiver takes the beat
   * - ``chain_in``
     - 71
     - in
     - ``clk``
     - west
     - 320 ps
     - load chain word from the west neighbour
   * - ``chain_out``
     - 71
     - out
     - ``clk``
     - east, at the offsets of ``chain_in``
     - 320 ps
     - load chain word to the east neighbour
   * - ``ahb_hsel``
     - 1
     - in
     - ``hclk``
     - south
     - 1.6 ns
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``hclk``
     - south
     - 1.6 ns
     - byte address, bits 11:2 used
   * - ``ahb_htrans``
     - 2
     - in
     - ``hclk``
     - south
     - 1.6 ns
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - ``hclk``
     - south
     - 1.6 ns
     - write transfer
   * - ``ahb_hsize``
     - 3
     - in
     - ``hclk``
     - south
     - 1.6 ns
     - ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - ``hclk``
     - south
     - 1.6 ns
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - ``hclk``
     - south
     - 1.6 ns
     - the bus's previous transfer has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``hclk``
     - south
     - 1.6 ns
     - the slave ends its data phase
   * - ``ahb_hresp``
     - 1
     - out
     - ``hclk``
     - south
     - 1.6 ns
     - always 0 (OKAY)
   * - ``ahb_hrdata``
     - 32
     - out
     - ``hclk``
     - south
     - 1.6 ns
     - read data
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - shift
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - 1
     - in
     -
     - south
     - shift
     - test mode, 0 in ``func``
   * - ``scan_in``
     - 8
     - in
     - see text
     - south
     - shift
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - see text
     - south
     - shift
     - scan chain outputs

The scan ports are budgeted for ``shift``, where ``scan_in`` and ``scan_out``
have input and output delays of a third of the 10 ns shift period. Chains 0 to
6 are clocked by ``clk`` and chain 7 by ``hclk``. The chains are stitched
after placement, and until then ``scan_out`` is tied low, which is what the
RTL shows.

Reference input
===============

Each beat on ``ref_*`` is one reference in the format of the block plan,
section *Reference beat*. A beat is accepted at a rising edge of ``clk`` at
which ``ref_tvalid`` and ``ref_tready`` are both high. The source must hold
the beat until it is accepted, as AXI4-Stream requires, while the block may
hold ``ref_tready`` low for any number of cycles. The port has no ``tlast``
and no ``tkeep``, and reserved bits are ignored.

``ref_tready`` is high when the block's two-entry skid buffer has room, the
core's configuration has ``enable`` set, the core has received its
configuration since its last reset, and the core is not in reset. Clearing
``enable`` stops acceptance but lets the accepted references run to their last
shot.

Each reference reads the directory entry of its cell once, when it is
decoded, and makes its placements in the order of the block plan. Each
placement sends the number of shots that the entry gives, so the shot count
of a reference is fixed when it is decoded. The tables (shot table, directory,
density window, weights and correction) have no reset. Their contents are not
specified until they are loaded, and a core reset leaves them as they are.

Shot output
===========

The block sends the shots of the accepted references in acceptance order,
placement by placement, and within a placement in shot-table order. Each shot
has the format of the block plan, section *Output shot*. A beat carries two
shots, and shot 0 comes before shot 1 in the stream.

Shots follow each other without a gap across placements and references, so
one beat can hold shots of two placements or of two references. Each shot
carries its own ``last`` bit, set on the last shot of its reference, and
``shot_tlast`` is high on any beat that holds a shot with ``last`` set. A
receiver that needs the reference boundaries must therefore look at the
``last`` bit of each shot, not at ``shot_tlast``, which only says that the
beat contains a boundary.

When the block has a shot for shot 0 but the next shot is not yet ready, it
sends a half beat with ``shot_tkeep`` = ``0x000FFF``. Bits 191:96 of a half
beat carry no shot and are not specified. All other beats are full, with
``shot_tkeep`` all ones. Shot 1 is not sent alone. Which shots share a beat
therefore depends on timing, but the order and contents of the shots do not,
so a testbench should unpack the beats and compare shot by shot.

As an example, take three references offered back to back, all hitting: A is
one placement of a 3-shot cell (shots ``a0`` to ``a2``), B one placement of a
2-shot cell (``b0``, ``b1``) and C one placement of a 1-shot cell (``c0``).
The block sends three full beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Shot 0
     - Shot 1
     - ``shot_tlast``
   * - 0
     - ``a0``
     - ``a1``
     - 0
   * - 1
     - ``a2`` (``last`` set)
     - ``b0``
     - 1
   * - 2
     - ``b1`` (``last`` set)
     - ``c0`` (``last`` set)
     - 1

Beat 2 holds the ends of two references. If ``c0`` were not ready when
``b1`` was, the block would send ``b1`` alone in a half beat, and ``c0``
would start a later beat.

Once ``shot_tvalid`` is high, the beat and its ``shot_tkeep`` and
``shot_tlast`` stay unchanged until a rising edge at which ``shot_tready`` is
high, as AXI4-Stream requires, even if the missing half of a half beat
becomes ready in the meantime. The only exception is a core reset, described
under *Resets*. The receiver may hold ``shot_tready`` low for any number of
cycles.

Every shot carries the dose of its own placement's key, as the block plan
defines it in section *Dose computation*. The dose cache is not visible in
the shots, only in the timing and in the ``HITS`` and ``MISSES`` counters.
Lookups behave as if each placement looked up and allocated alone, in
placement order, so those counters match the reference model for any timing
at the ports, as long as no table, configuration or flush changes the cache
while references are in flight.

Performance
-----------

The testbench measures these at the ports, with ``shot_tready`` held high:

* Hit latency: when a reference is accepted in cycle 0 by an idle block and
  its first placement hits, ``shot_tvalid`` is high with its first shot no
  later than cycle 16.
* Hit throughput: when references are offered without gaps and all
  placements hit, cells of 12 to 64 shots, odd or even, leave at two shots a
  cycle.
* Miss cost: a placement of a 64-shot cell that misses delays the stream by
  at most 44 cycles against the same placement hitting.

Load chain
==========

The block passes ``chain_in`` to ``chain_out`` exactly two ``clk`` cycles
later, all 71 bits and whatever their value, whether the core is in reset,
idle or busy. The two register stages on the way have no reset, so
``chain_out`` is unknown until two cycles after ``chain_in`` is first driven.
The chain never waits, so the west side must drive a word, valid or idle,
in every cycle.

Words and bursts
----------------

Chain words have the format of the block plan, section *Load chain word*. The
block's decoder takes a word when its ``valid`` bit is set and its stripe is
either 15 or the stripe in the core's configuration. It ignores all other
words, so bursts for other stripes may be interleaved with this stripe's
bursts word by word, and idle words may appear anywhere in a burst.

A header opens a burst at the table and start address that it names, and the
start address is taken modulo the table's size. A header that arrives while a
burst is open ends that burst and opens its own. A data word writes the
current address of the open burst, and a data word that arrives with no burst
open is ignored. A burst for a table other than 0 to 4 writes nothing and
sets ``bad_table``.

The decoder works whether ``enable`` is set or not. It is switched off while
the core is in reset and until the configuration has landed after it, as
described under *Resets*.

Shot-table writes and the pad copy
----------------------------------

A shot-table word at index ``i`` is written into bank ``i mod 2`` at address
``i div 2``. When ``i`` is even and the word has ``pad_copy`` set, the same
word is also written into bank 1 at that address. That slot would otherwise
be padding behind the last shot of a cell with an odd count, and the block
reads the copy from there when the cell's last shot falls into the first half
of a beat. In the example under *Shot output*, ``a2`` is read from its pad
copy, which leaves bank 0 free to supply ``b0`` in the same beat.
Software must set ``pad_copy`` on the last shot of each cell with an odd
count and on no other word.

We tie the copy to the bit rather than to the order of the words, so any
shot can be rewritten alone. An even shot with ``pad_copy`` clear is written
into bank 0 only and leaves its odd neighbour in bank 1 untouched. For
example, to rewrite the last shot of a 13-shot cell that starts at index 40
for stripe 3, the chain carries a header word ``0x63_0000_0000_0000_0034``
(table 0, address 52) followed by a data word ``0x53`` in bits 70:64 and the
new entry, with ``pad_copy`` set, in bits 63:0. Both bank 0 and the pad slot
in bank 1 receive the new shot, so it comes out the same in either half of a
beat. Had ``pad_copy`` been left clear, the pad slot would keep the old shot
and the output would depend on the timing.

Loads during traffic
--------------------

Tables are normally loaded while the block is idle (``STATUS`` bit 2 low and
no reference offered). A load that arrives while references are in flight is
still written, and each data word written for this stripe while the core is
busy sets ``busy_load``. For a word that enters ``chain_in`` within two cycles
of the core becoming busy or idle, the order is free.

A write into the shot table, the directory, the weights or the correction
table clears every valid bit of the dose cache and leaves the LRU bits. A
write into the density window clears nothing, because the key already holds
the quantized densities that a placement read.

A placement whose reference was decoded before the most recent write into the
shot table, directory, weights or correction table is stale. It never hits,
it allocates as a miss, and it leaves its victim invalid, so doses computed
partly from old tables are never kept in the cache. As an example, suppose
reference R is halfway through its 40 placements when a directory burst
arrives. The remaining placements of R are stale. They all miss, the lanes
compute their doses from whatever tables are in place when they run, and none
of their entries stay valid. The next reference finds all entries invalid and
gets doses from the new tables only.

At the ports, a reference accepted at least four cycles after the last word
of a burst has entered ``chain_in`` gets the shots that the new tables give.
A reference that is in flight while a word of the burst is written keeps its
shot count, its order, the ``cell`` and ``last`` bits of its shots and the
stream rules, but the position, size and dose of its shots are not
specified. The exception is a burst that writes into each table the words it
already holds. Every shot then stays exactly as it would have been, because
stale placements compute their doses again from the same tables, and only
the timing changes.

Control registers
=================

The AHB-Lite slave answers each transfer with zero wait states and an OKAY
response. It ignores ``ahb_hsize`` and ``ahb_haddr[1:0]``, so any access is
taken as a 32-bit word at ``ahb_haddr[11:2]``, and a byte or halfword write
writes the whole word from ``ahb_hwdata``. An offset that is not in the
table below reads zero and ignores writes, as do the bits not listed.
``ahb_hrdata`` is defined only in the data phase of a read.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 6 6 52

   * - Offset
     - Register
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - read/write
     - 0
     - 0
     - ``enable``: the core accepts references
   * - 0x00
     - ``CTRL``
     - write 1, reads 0
     - 1
     - 0
     - ``flush``: clears every valid bit of the dose cache when it lands
   * - 0x04
     - ``STRIPE``
     - read/write
     - 3:0
     - 0
     - stripe ID that the load decoder takes, besides 15
   * - 0x08
     - ``WINDOW_X``
     - read/write
     - 23:0
     - 0
     - density window origin in x
   * - 0x0C
     - ``WINDOW_Y``
     - read/write
     - 23:0
     - 0
     - density window origin in y
   * - 0x10
     - ``TILE_SHIFT``
     - read/write
     - 3:0
     - 0
     - tiles are :math:`2^n` grid units on a side
   * - 0x14
     - ``STATUS``
     - read
     - 0
     - 0
     - the core is in reset
   * - 0x14
     - ``STATUS``
     - read
     - 1
     - 0
     - the core is configured and no configuration transfer is pending
   * - 0x14
     - ``STATUS``
     - read
     - 2
     - 0
     - the core is busy: a reference has been accepted and not all of its
       shots have been sent
   * - 0x18
     - ``ERRORS``
     - read, write 1 to clear
     - 0
     - 0
     - ``busy_load``: a table word was written while the core was busy
   * - 0x18
     - ``ERRORS``
     - read, write 1 to clear
     - 1
     - 0
     - ``outside``: a placement's own tile was outside the density window
   * - 0x18
     - ``ERRORS``
     - read, write 1 to clear
     - 2
     - 0
     - ``bad_table``: a header for this stripe named a table above 4
   * - 0x18
     - ``ERRORS``
     - read, write 1 to clear
     - 3
     - 0
     - ``chain_early``: a valid chain word arrived after a core reset and
       before the configuration landed
   * - 0x1C
     - ``CORE_CONFIG``
     - read
     - 0
     - 0
     - ``enable`` in the core's own copy of the configuration
   * - 0x1C
     - ``CORE_CONFIG``
     - read
     - 7:4
     - 0
     - stripe in the core's copy
   * - 0x1C
     - ``CORE_CONFIG``
     - read
     - 11:8
     - 0
     - tile shift in the core's copy
   * - 0x20
     - ``HITS``
     - read
     - 31:0
     - 0
     - placements that hit since the last core reset, modulo :math:`2^{32}`
   * - 0x24
     - ``MISSES``
     - read
     - 31:0
     - 0
     - placements that missed, stale ones included, likewise
   * - 0x28
     - ``SHOTS``
     - read
     - 31:0
     - 0
     - shots transferred on ``shot_*``, likewise (a half beat counts one)

Configuration transfer
----------------------

``CTRL``, ``STRIPE``, ``WINDOW_X``, ``WINDOW_Y`` and ``TILE_SHIFT`` form the
configuration. A write to any of them, even of the value it already holds,
starts a transfer that carries all five, as they stand when the transfer
starts, to the core. The core applies them together in one ``clk`` cycle, so
a placement always sees one whole configuration. A flush is carried once, by
the transfer after the write that set it. Note that ``CTRL`` holds
``enable`` and ``flush`` together, so a flush that must not stop the block is
written as ``0x3``.

``STATUS`` bit 1 reads 0 from the first read after a configuration write
until the transfer that carries the write has landed. Software that changes
the configuration between two jobs therefore waits for ``STATUS`` bit 2 to
read 0, writes the registers, and polls ``STATUS`` until bit 1 reads 1. The
references accepted after that run with the new values.

Status, counters and errors
---------------------------

The core sends its status, its configuration, its counters and its new error
events back to the slave as snapshots, one after another, so ``STATUS`` bit
2, ``CORE_CONFIG``, the counters and new ``ERRORS`` bits show values a few
``hclk`` cycles old. With both clocks at their nominal periods, a change
in the core shows in these registers, and a configuration transfer lands,
within 64 ``hclk`` cycles. A testbench can use that as its time-out, and it
should read the counters only after the output has drained and a fresh
snapshot has arrived. Each snapshot is taken in one core cycle, so
``CORE_CONFIG`` always shows one configuration that the core has held, never
fields from different moments.

An error event sets its bit in ``ERRORS``, and the bit stays set until
software writes 1 to it. ``STATUS`` bits 0 and 1 do not wait for a snapshot.
Bit 0 is the core's reset state through a two-flop synchronizer in ``hclk``,
so a core reset shorter than three ``hclk`` cycles may not show in it.
``STATUS`` bit 1 follows bit 0 at once, and bit 2, ``CORE_CONFIG`` and the
counters one ``hclk`` cycle later.

Resets
======

``rst_n`` and ``hresetn`` are asynchronous inputs. Each is synchronized in its
own clock domain for assertion and for release, and its clock must run while
it is low. A reset must be held low for at least four cycles of its clock.
The port registers of the domain (``ref_tready`` and ``shot_tvalid`` for the
core, ``ahb_hreadyout`` for the slave) go low one cycle before the logic
behind them enters reset and are released one cycle after it leaves, so no
port accepts or offers a transfer while the logic behind it is in reset. Both
steps reach the port within five cycles of the edge on the reset input. With
``test_mode`` high the synchronizers pass the reset inputs straight through.

At power-up both resets are asserted together. When they are released, the
slave sees the core out of reset and unconfigured, and sends its reset
configuration, so the core starts disabled, with stripe 0. Its decoder then
takes bursts for stripe 0 and 15, so the chain should carry no stripe-0 burst
until every instance has its stripe. Software writes ``STRIPE``,
``WINDOW_X``, ``WINDOW_Y`` and ``TILE_SHIFT``, waits for ``STATUS`` bit 1,
loads the tables over the chain and then sets ``enable``.

Core reset alone
----------------

While ``rst_n`` is low and ``hresetn`` is high, the following holds at the
ports:

* ``ref_tready`` and ``shot_tvalid`` are low. A beat that was offered on
  ``shot_*`` and not yet taken is withdrawn, which is the one case in which
  ``shot_tvalid`` falls without a transfer.
* A reference accepted before the reset whose shots have not all been
  sent is lost, including one accepted in the last cycle before
  ``ref_tready`` fell. The shot stream may end within a reference, without a
  shot whose ``last`` bit is set, and a source that needs the lost references
  must send them again.
* ``chain_out`` keeps forwarding. Words that arrive during the reset are not
  written and raise no error.
* The tables keep their contents. Every valid and LRU bit of the dose cache is
  cleared, the counters restart at 0, and the core's configuration returns to
  its reset values, with the core unconfigured.
* ``STATUS`` bit 0 reads 1, and ``STATUS`` bits 1 and 2, ``CORE_CONFIG``,
  ``HITS``, ``MISSES`` and ``SHOTS`` read 0, which are the core's own values
  in reset.
* An error event that the core raised after its last snapshot before the
  reset is lost. The error events of a snapshot that has already started
  still arrive.

When ``rst_n`` rises, the slave sends the whole configuration again, as its
registers stand. Until that transfer has landed, ``ref_tready`` stays low and
the decoder stays off. A valid chain word that arrives in that interval is
forwarded and not written, and it sets ``chain_early`` whatever its stripe
field, because the core does not know its stripe until the configuration has
landed. After the landing the decoder waits for the next header, and data
words that come before it are ignored. A burst whose header passed during
this interval is therefore lost to this instance, and ``chain_early`` tells
software that it must be sent again.

Fabric reset alone
------------------

While ``hresetn`` is low and ``rst_n`` is high, ``ahb_hreadyout`` is low, and
``ahb_hresp`` stays 0. The registers return to their reset values, except
``STATUS`` bits 0 and 1, which go on showing the core's state, so bit 1 reads
1 while the core holds its configuration. The core keeps its configuration and
goes on working, so the streams and the chain are not affected.

After the reset the core takes no transfer until software writes a
configuration register, and that write sends all five registers as they then
stand, most of them still zero. Software should therefore hold the
reference source, wait until ``STATUS`` bit 2 reads 0, and then write
``STRIPE``, ``WINDOW_X``, ``WINDOW_Y`` and ``TILE_SHIFT`` and finally
``CTRL``, so the core runs no placement with a half-written configuration.
Until then ``CORE_CONFIG`` shows the configuration the core is still using,
while the configuration registers read 0. The counters read 0 until the
first snapshot arrives and then show the counts since the last core reset
again. Error events raised in the core during the fabric reset are kept by
the core and set their bits after it.

Where requests meet
===================

These are the cases in which two requests meet on one address, table or
register, or a request meets a reset. Where the outcome says that the order
is free, the testbench must accept either result.

Tables and the dose cache
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - A chain write and a shot-table or density-window read in the same
       cycle
     - The write is made first, and the read is repeated after it and
       returns the new word. The chain is not delayed. At the ports only the
       timing changes.
   * - A chain write and a dose-bank read
     - They do not meet, because the chain does not write the dose banks. A
       shot-table, directory, weight or correction write clears the valid
       bits instead, and the stale rule keeps old doses out of the cache.
   * - A hit on the entry whose fill is in progress
     - The hit waits until the fill has written its last row and then reads
       the new doses, which belong to the same key. Only timing changes.
   * - Placements to one set back to back, including while the pipeline is
       held by a full placement queue or by ``shot_tready`` low
     - The result is as if each placement looked up and allocated alone, in
       order.
   * - A table write and the decode of a reference in the same cycle
     - The order is free, so the reference's placements may or may not be
       stale.
   * - A directory write and the decode of a reference to that cell
     - The reference uses the old or the new entry, whole. The order is free.
   * - A density-window write and the context reads of that word
     - Each word read gives the old or the new value. The key is formed from
       what was read, and the doses are exact for that key.
   * - Two writes to one table address, including an odd shot ``i + 1`` and
       the pad copy of shot ``i``
     - The later word in chain order wins. An odd write into a pad slot
       replaces the pad copy, after which the odd cell's last shot depends on
       the timing.
   * - A flush or table write and an allocation in the same cycle
     - The clear wins, and the allocated entry is left invalid. Which cycle
       the two meet in depends on timing, so at the ports the shots do not
       change and only the split between ``HITS`` and ``MISSES`` can differ.

Configuration and registers
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Configuration writes while a transfer is in progress
     - They are carried by the next transfer, and all such writes share it.
   * - A read in the cycle after a write to the same register
     - The read returns the written value (``CTRL`` bit 1 reads 0).
   * - A write of 1 to an ``ERRORS`` bit and a new event for that bit in the
       same ``hclk`` cycle
     - The event wins, and the bit stays set.
   * - A read of ``ERRORS`` and a new event in the same cycle
     - The read may or may not show the event, and the next read does.
   * - A configuration that lands while references are in flight
     - Each placement runs with the old or the new configuration, whole. The
       order is free.
   * - A new ``STRIPE`` that lands during a burst on the chain
     - Which words of the burst this instance takes is not specified.
   * - ``enable`` cleared while a reference is offered
     - The reference may or may not be accepted before ``ref_tready`` falls.

Requests and resets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - A reference offered in the cycle in which a core reset takes effect
       (the first cycle with ``ref_tready`` low)
     - It is not accepted. The source holds it, and it is accepted once the
       configuration has landed after the reset.
   * - A reference offered in the first cycle after ``rst_n`` rises
     - Likewise held by ``ref_tready`` low, and accepted after the landing if
       ``enable`` is set.
   * - A chain word in the cycle in which a core reset takes effect, or in
       the cycle in which the configuration lands
     - The order is free. The word may be written or not, and in the second
       case it may set ``chain_early`` or not.
   * - A chain word for this stripe after a core reset, before the
       configuration has landed
     - As under *Core reset alone*: it is forwarded, not written, and sets
       ``chain_early``.
   * - An AHB-Lite access while the core is in reset
     - Answered with zero wait states and OKAY. A configuration write is
       stored and sent with the whole configuration when the core leaves
       reset.
   * - An AHB-Lite write in the first cycle after ``rst_n`` rises
     - Answered normally. It is carried by the transfer that the slave sends
       after the reset, or by the one after it.
   * - An AHB-Lite write in the first cycle after ``hresetn`` rises
     - With ``ahb_hready`` driven from ``ahb_hreadyout``, as on a bus with
       the block alone, the address phase is held until ``ahb_hreadyout``
       rises, and the write is then taken normally. On a shared bus the
       first address phase that the slave takes is the one that the bus ends
       at the edge at which ``ahb_hreadyout`` rises. One ended earlier, while
       the slave logic is still in reset, is lost. Its data phase ends with
       OKAY when ``ahb_hreadyout`` rises, a write changes nothing and a read
       returns zero.
   * - A core reset during a configuration transfer
     - The transfer is abandoned. When the core leaves reset, the slave sends
       the whole configuration as its registers then stand.
   * - A fabric reset during a configuration transfer
     - A transfer that has started always completes, so the core ends with
       the configuration being sent, whole, and not with the reset values.
       It takes no further transfer until software writes a configuration
       register.
   * - Both resets during a configuration transfer (``rst_n`` and
       ``hresetn`` low at one time before the transfer has landed)
     - If ``rst_n`` rises together with ``hresetn`` or after it, the
       transfer is abandoned at any ratio of the clocks, and the slave then
       sends its registers as they stand, so the core starts as at power-up
       (disabled, stripe 0) unless software has written a register since. If
       ``rst_n`` rises first, a transfer can start in the few cycles before
       the slave sees the core reset, and the core ends with either the reset
       configuration or a configuration that the slave was sending, whole.
       The order is then free, so software writes the whole configuration
       after both resets, as after a fabric reset alone. The specification
       says only what each reset does alone, so this outcome is our choice.
   * - A fabric reset during a snapshot
     - The core sends the error events of its last snapshot before the reset
       again after it, so none is lost. An event that had already set its
       bit before the reset can therefore set it again afterwards.
   * - A core reset during a chain burst for this stripe
     - The rest of the burst is lost to this instance, as under *Core reset
       alone*, while the instances to the east receive all of it.
