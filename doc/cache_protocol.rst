Dose cache protocol
===================

The lookup decides every placement in stream order from tags that it keeps
current, and the emitter fills entries in the same order. A placement reads
the tags of its set from both register files in cycle 8, the read data are
registered at the end of cycle 9, and cycle 10 decides hit or miss, updates
valid and LRU, writes the key of an allocation into the register file of the
victim way and pushes the placement into the queue. The emitter takes
placements from the queue in order. A miss starts its fill when the emitter
reaches it, only one fill runs at a time, and a hit on the entry of the fill
in progress waits until that fill has written its last row. An entry can
therefore be allocated again before its earlier fill has run, and every
placement still reads the doses of its own key.

Both parts of this protocol were model-checked in Murphi (with Rumur) before
the RTL of ``cax_lookup`` was written. The models are in ``model/murphi/``.

Tag merges
----------

Three rules keep the tag data that a decision uses equal to the register
files, however long the stages are held:

* The allocation of the decision cycle is merged into the tags registered
  for the placement behind it when the sets match. This multiplexer sits last
  in front of the tag register, so the decision itself starts from flops.
* A read and a write of one word at one edge return the old word, so a read
  issued in the cycle of an allocation misses it. A register keeps the
  allocation of the cycle before (way, set and key) and it is merged as well.
* A held read stage reads its set again in every cycle, because the register
  file output is undefined after a cycle without a read. The read address is
  the held set while the read stage waits, else ``key_set``.

The decision stage needs no merge while it is held, because it is the only
place that allocates. As an example, P1, P2 and P3 carry one key K of set 9,
the cache is empty and they reach the lookup in consecutive cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Tag read issued
     - Read stage
     - Decision stage
   * - 8
     - P1
     -
     -
   * - 9
     - P2
     - P1
     -
   * - 10
     - P3, at the edge that writes P1's tag
     - P2, registered with P1's allocation merged
     - P1 misses, K into way 0
   * - 11
     -
     - P3, old word, registered with the kept allocation merged
     - P2 hits way 0
   * - 12
     -
     -
     - P3 hits way 0

Without the first merge P2 misses, without the second P3 misses, and either
way K ends up valid in both ways.

The tag write enable comes straight from the decision, with address and data
from the decision stage's flops. Registering it would leave one more
allocation in flight for the read stage to merge and cost a second 68-bit
register. In a trial synthesis of ``cax_lookup`` alone the longest path, from
``decide_set`` through the valid multiplexer and the victim choice to the
tag merge, was estimated at 465 ps at SS without wires, against about 830 ps
available.

Lookup registers
----------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Contents
   * - read stage
     - 132
     - key, set, x, y, base, count, last and stale of the placement whose tag
       data are on the register file outputs
   * - decision stage
     - 132 + 120
     - the same fields and the registered tags of both ways
   * - last allocation
     - 68
     - way (one bit a way), set and key of the allocation of the cycle before
   * - valid, LRU
     - 128, 64
     - flops read and written in the decision cycle
   * - queue
     - 8 x 132
     - head register and seven slots of ``{entry, miss, key, x, y, base,
       count, last}``, each behind its own clock gate

The queue head drives ``queue_*`` straight from flops. A push into an empty
queue, or into a queue whose head leaves in the same cycle with no slot
filled, loads the head register directly, so a placement decided in cycle 10
is offered to the emitter in cycle 11. The decision stage pushes only when
fewer than eight placements were queued at the start of the cycle. A pop in
the same cycle does not make room, which keeps ``queue_ready`` out of
``key_ready`` and the tag read address. When the queue is full the decision
stage holds, the read stage holds behind it, and ``key_ready`` falls.

Decisions
---------

These points are not fixed by the rest of the specification:

* A clear by a table load or a flush in the cycle of an allocation wins, and
  the allocated way stays invalid.
* The decision uses the registered stale bit. A load in the decision cycle
  itself does not make that placement stale. If it allocates, the clear
  leaves its way invalid, and if it hits, it is a placement in flight at a
  load, whose doses are not specified.
* A stale placement writes its key into the register file and points the LRU
  bit at the other way, like any allocation. Only its valid bit stays clear.
* Bits 63 to 60 of a tag word are written as zero and not compared.
* The register files are read in every cycle with ``key_valid`` high or the
  read stage held.
* ``count_hit`` and ``count_miss`` are registered and pulse one cycle after
  the decision. A stale placement counts as a miss.
* The emitter starts a fill only when no fill runs, and a placement has read
  its last dose row before any later fill writes its first. The second holds
  because a fill writes its first row at least a lane latency after the
  emitter reaches its placement, and every earlier placement has read all its
  rows by then. Both models take these two points as given.

What the models check
---------------------

``cache_messages.m`` has the messages lookup, allocate, fill, invalidate by
load and the emitter's read of an entry, each as a step of its own in any
order. The dose banks and the lanes are state machines, and a message that
their state does not expect is an error. ``lookup_pipeline.m`` steps the
lookup one clock cycle at a time with the register files (a read at the edge
of a write returns the old word, and the output is undefined after a cycle
without a read), the read and decision stages, the last-allocation register,
valid and LRU, the queue with its head register, and the emitter with its
fill in progress, the hold of a hit on that fill, and ``shot_tready`` low. The
inputs (a new key, ``shot_tready``, a table load, the end of the fill) are
chosen freely in every cycle.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - A fill starting on an entry that is filling, a last row for an entry
       that no fill owns, a second fill while one runs, and a read of an
       entry while its fill is in progress are errors. In the message model,
       every valid entry that no pending fill owns holds the doses of its tag.
   * - data
     - A hit of a placement decoded after the last load reads the doses of its
       own key, computed from the current tables. Placements in flight at a
       load are not checked, as their doses are not specified.
   * - tags
     - No two valid ways of a set hold one key. In the pipeline model the
       registered tags of the decision stage always equal the register files.
   * - order
     - Every placement carries the number of placements ahead of it, and the
       emitter must always take the one with none.
   * - deadlock
     - From every state the stream can drain (Rumur liveness), and no state
       is stuck.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
   * - ``cache_messages``
     - 2 sets, 2 ways, 4 keys (three in one set), 2 placements before the
       decision, queue of 2, 2 loads, 1 flush
     - 3,183,198
     - 32 s
   * - ``lookup_pipeline``
     - 2 sets, 2 ways, 3 keys (two in one set), up to 5 placements in flight,
       queue of 2 (head register and one slot), 1 load
     - 1,286,848
     - 77 s

Both models pass. They found no fault in the design as described here, and
each of the two tag merges is needed on its own: without either one, the tag
check fails within five cycles.

What the models leave out
-------------------------

The message model has no timing. The emitter's read of a hit is one step,
taken when the emitter reaches the placement, and a fill is two steps (start
and last row), which relies on the timing argument under *Decisions*.

The pipeline model leaves out the flush, whose valid clear is the same as
that of a load, because with it the liveness check ran 397 s. It has three
keys, so a clean placement never evicts a valid way and LRU eviction of a
valid way only happens after stale placements. With three keys in one set it
had not finished after ten minutes and 30 million states. The queue has two
places instead of eight, a placement takes the emitter one beat, and a fill
takes any number of cycles. The emitter takes a placement only when idle,
without the prefetch of the real emitter, and reset is not modelled beyond
the initial state.

Counterexamples and bench tests
-------------------------------

Each model has a constant ``PLANT`` that selects a planted fault (0, the
default, for none). ``make model`` runs ``model/murphi/run.sh``, which
installs Rumur if it is missing, builds each model with ``gcc -O2 -mcx16``,
runs it with a limit of 300 s, and then requires each planted fault to give
its counterexample. Logs and traces are written to ``build/murphi/``.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Counterexample
     - Bench test
   * - messages 1 and pipeline 3: no hold of a hit on the entry of the fill
       in progress
     - Two placements of one key K in set 0, cache empty. P1 misses and
       allocates way 0, P2 hits way 0 and is pushed one cycle later. The
       emitter starts P1's fill and takes P2 before the last row is written
       (error "read of an entry while its fill is in progress").
     - A reference of two placements of one 64-shot cell over flat density,
       cold cache, ``shot_tready`` high. The second placement hits the entry
       that the first is filling and must carry the first's doses. The
       ``r2`` case of ``test=cache`` is a longer form (B, C and D allocating
       ways 1, 0, 1 of one set, then H hitting D's key).
   * - pipeline 2: no merge of the allocation of the same cycle
     - P1 and P2 of one key K in set 0 in consecutive cycles, cache empty. P1
       misses and allocates way 0 in the cycle that registers P2's tags, and
       P2's tags miss K (error "decision sees current tags"). P2 would miss
       and put K in way 1 as well.
     - Fill the queue with hits on a 2-shot cell and hold ``shot_tready`` low
       until two single-placement references of a new cell A at one position
       wait in the decision and read stages. Raise ``shot_tready``, so the
       emitter takes a placement each cycle and the two decide in consecutive
       cycles. ``MISSES`` must grow by one. For a visible dose error take
       three keys K0, K1 and K2 of one set s (the reference model finds
       them), fill s with K0 in way 0 and K2 in way 1 with the LRU bit
       naming way 0, then hold K1 and K0 in the decision and read stages. K1
       evicts K0, and K0 must miss.
   * - pipeline 1: no merge of the allocation of the cycle before
     - P1, P2 and P3 of one key K in set 0 in consecutive cycles, cache
       empty. P1 allocates way 0 at the edge that reads P3's tags, P2 hits,
       and P3's registered tags miss K (error "decision sees current tags").
       P3 would miss and put K in way 1. The same happens when P2 is in
       another set.
     - As above with three held placements in the decision stage, read stage
       and context register: A (set s), B (another set) and A again. After
       ``shot_tready`` rises they decide in consecutive cycles, and the third
       must hit. For a visible dose error use K1, B and K0 in a set holding
       K0 and K2 with LRU naming K0's way. K0 must miss.

A scratch testbench of ``cax_lookup`` ran each of these sequences at the
lookup's ports, with an in-order reference of the cache, while the merges
were written. It is not kept. The top-level testbench's run ``test=held``
now holds the sequences at the block's ports: hits on a 2-shot cell fill the
pipeline with ``shot_tready`` low, K1, B and K0 follow with 6 to 16 hits
ahead of them, and every shot, dose and counter is checked against an
in-order model of the cache. Each merge removed is a planted fault of the
sign-off configuration that this run must catch.
