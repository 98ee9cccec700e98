Mutants: survivors of four draws
================================

Sign-off's mutation check passed at release 1.0 with one survivor in the
default draw, and a second draw (``--seed 11``) left one more. We ran two
further draws, ``--seed 12`` and ``--seed 13``, to see how much the bench
leaves open. Seed 13 failed the bar of 26 of 30, and seed 12 passed with six
survivors. Every draw was run with ``signoff run signoff/ercolano.toml
--only mutants [--seed N]``, first on commit ``854437b`` and again after the
bench changes on commit ``083be28``. Later the interface specification got
the outcome of both resets during a configuration transfer, and the bench
checks it (commit ``19469c9``, section *Both resets*). The RTL was not
changed.

Draws
-----

.. list-table::
   :header-rows: 1

   * - Draw
     - ``854437b`` all
     - ``854437b`` control
     - ``083be28`` all
     - ``083be28`` control
     - Left open
   * - default
     - 29 of 30, PASS
     - 20 of 20
     - 29 of 30, PASS
     - 20 of 20
     - 26
   * - ``--seed 11``
     - 29 of 30, PASS
     - 20 of 20
     - 29 of 30, PASS
     - 20 of 20
     - 5
   * - ``--seed 12``
     - 27 of 30, PASS
     - 17 of 20
     - 30 of 30, PASS
     - 19 of 20
     - 97
   * - ``--seed 13``
     - 25 of 30, FAIL
     - 20 of 20
     - 29 of 30, PASS
     - 20 of 20
     - 30

The lines of seed 13 before and after::

  FAIL  mutants      1 of 2 items passed, 236 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

  PASS  mutants      2 of 2 items passed, 146 s
          note: survivor 30 (all): rtl/cax_lookup.sv:114: u_lookup.decide_valid stuck at 1 in '~decide_valid', in the logic of u_lookup.decide_free

and of seed 12 after::

  PASS  mutants      2 of 2 items passed, 136 s
          note: survivor 97 (control): rtl/cax_cdc.sv:104: u_ahb.hrst_n stuck at 1 in '!hrst_n', in the logic of u_cdc.config_request

The default draw and seed 11 print the same survivor before and after::

  note: survivor 26 (all): rtl/cax_emitter.sv:366: u_emitter.data_dose_row[161] inverted in 'data_dose_row[k][fill_slot[3:0]] <= fill_dose[k];', in the logic of u_emitter.data_dose_row (Yosys's $mux, pin A, bit 33 of 128)
  note: survivor 5 (all): rtl/cax_cdc.sv:105: '!hrst_n && !core_running' stuck at 0 as the condition of 'config_request <= 1'b0;', in the logic of u_cdc.config_request

Survivors killed
----------------

Each of these now fails the run named, which is the evidence that the new
check can fail.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Why no run saw it
     - Test added
     - Caught by
   * - 12, 3: bit 0 of lane 1's product for tap 7 stuck at 0
     - The LSB of one product moves the correction index only when the
       weighted sum is a multiple of 256 and that product is odd, which the
       random tables never hit.
     - Case ``dose``: odd taps, and weights that put the sum of classes 0
       and 1 exactly on 256 and 512, so any lost product LSB selects the
       factor below. Both lanes see both classes.
     - ``test=cases``
   * - 12, 14: a header taken as a data word while a burst is open
     - Every burst in the cases ended with its ``last`` word, so no header
       ever met an open burst.
     - Case ``chain``: a directory burst for cells 0 and 1 that the next
       header ends. The mutant writes the header into cell 2's entry.
     - ``test=chain``
   * - 12, 24: address bit 1 of directory entry 51's decoder stuck at 1
     - Entry 49 then also writes entry 51, but every load wrote 51 after 49.
     - Case ``cells``: the directory written once more, one entry a burst
       from cell 63 down to 0, and every cell sent again.
     - ``test=cases``
   * - 12, 94 and 98: the stripe in ``CORE_CONFIG`` (94) or in the core
       (98) taken ahead of the other fields
     - The CORE_CONFIG check wrote ``STRIPE`` first, so a leading stripe was
       one of the allowed values.
     - Odd rounds write ``CTRL``, ``TILE_SHIFT``, ``STRIPE`` in that order,
       so the last two share a transfer, and the rounds step through the clk
       phases of the snapshots (48 rounds instead of 20).
     - ``test=registers``
   * - 13, 1: ``test_mode`` inverted in the core's port reset
     - No run set ``test_mode``, and in functional mode the mutant only
       drops the ports two cycles early.
     - A core reset and a fabric reset in test mode. The port assertions
       then require the ports quiet from the first edge that sees the reset
       (interface specification, section *Resets*).
     - ``test=core_reset``
   * - 13, 3: bit 5 of the left neighbour's word column stuck at 0
     - The mutant points into the window only for tile columns 66 to 96, and
       the cases went no further than two tiles outside.
     - Case ``window``: placements at tiles :math:`2^n - 1` and
       :math:`2^n + 2` for n = 5 to 23 on both axes.
     - ``test=cases``
   * - 13, 4: bit 7 of the x pitch stuck at 0
     - No reference used a pitch with bit 7 set.
     - Case ``window``: pitches of ``0xFFFF``, ``0xAAAA`` and ``0x5555``.
     - ``test=cases``
   * - 13, 21: ``snapshot_clean`` stuck at 1
     - The only error event near a fabric reset was raised during the
       reset, where the core keeps it anyway.
     - A ``bad_table`` event at 15 clk offsets, from 17 ns to 4 ns ahead of
       the point where the core sees the fabric reset, always less than one
       snapshot. It must show in ``ERRORS`` after the reset (interface
       specification, section *Where requests meet*).
     - ``test=fabric_reset``

One-line fault outside the draws
--------------------------------

A one-line fault that no draw made passed every test of CI at commit
``9ff35b6``: the fabric reset no longer clears the miss counter that the
slave holds (``rtl/cax_cdc.sv``, line 307, ``snapshot_misses <= 32'd0;``
taken out). ``MISSES`` then keeps its count from before the fabric reset
until the first snapshot after it has arrived, where the interface
specification (section *Fabric reset alone*) has it read 0.

No run saw it. The bench's first reads after each fabric reset are of the
configuration registers and ``ERRORS``, and it reads the counters only a
snapshot time later, when a snapshot has written them again. After a fabric
reset alone the core's counts are also those of the last snapshot before it
unless the core counted during the reset, so an early read could not have
told the values apart.

The bench's files must equal their locked copies (sign-off check
``lock``), so the test is in the project's four-state reset check instead
(``make check-reset``, ``signoff/checks/reset_counters_tb.sv``), which CI
now runs on the RTL. It runs test case ``dose`` in three rounds. In each,
``HITS``, ``MISSES`` and ``SHOTS`` must first show the case's counts (4, 2
and 42). Then a core reset falls and ends inside a fabric reset, so the
counts since the last core reset are 0 and every read after the resets
must give 0. Eleven reads, one of each register with the counters first,
wait in their address phase across the release of ``hresetn``. At the
nominal clocks the slave takes the first at the second ``hclk`` edge after
its reset ends, and the first snapshot writes the counters at the third,
so the first two reads show what the reset left. The counters take turns in
front, so each is among the first two in two rounds. The counters are then
read for 128 ``hclk`` cycles. The rounds release ``hresetn`` 0, 300 and 600
ps after a ``clk`` edge.

The sign-off configurations of all four parts carry the fault as
``fabric_reset_misses`` (``signoff/faults/fabric_reset_misses.patch``), and
``make check-reset`` must print ``FAIL reset`` on it. ``signoff run
--only faults`` of each of the four configurations, each into a folder of
its own, from the working checkout with the files of the commit that added
the check, printed ``PASS faults 4 of 4 items passed``, with the item line::

  fabric_reset_misses: the command exited with 2 and printed 'FAIL reset'

The check's runs on copies of ``rtl/cax_cdc.sv`` with one line taken out
(``python3 signoff/checks/reset_check.py --rtl ...``), from the same files:

.. list-table::
   :header-rows: 1

   * - Line taken out
     - Reads wrong
     - Where
   * - none (the RTL)
     - 0 of 231
     -
   * - 307, ``snapshot_misses <= 32'd0;``
     - 2 of 231
     - ``MISSES`` reads 2, first read of round 0 and second of round 1
   * - 306, ``snapshot_hits <= 32'd0;``
     - 2 of 231
     - ``HITS`` reads 4, first read of round 1 and second of round 2
   * - 308, ``snapshot_shots <= 32'd0;``
     - 2 of 231
     - ``SHOTS`` reads 42, second read of round 0 and first of round 2

The check was run on the RTL only. It also runs on a netlist
(``RESET_NETLIST``), which was not done for the new simulation.

The same fault on the other registers that this reset clears is still seen
by no test. With line 302 (``snapshot_busy``, ``STATUS`` bit 2), 303, 304
or 305 (the ``enable``, stripe and tile shift of ``CORE_CONFIG``) or 309
(``errors_arrived``) taken out, all twelve bench runs of ``design.json``
passed in scratch Verilator builds, and the check above passed too:
``CORE_CONFIG`` and ``STATUS`` are its fourth and fifth reads, after the
first snapshot has written them. These are listed in the release note,
section *Known weaknesses*.

Survivors left open
-------------------

**Default, 26.** The mutant flips bit 1 of byte 4 of bank 1's dose row
register in every cycle that is neither frozen nor a load nor a fill. A hit
reads byte ``b`` of a row exactly ``b`` advancing cycles after loading it, so
byte 4 has always flipped an even number of times. A fill writes its bytes in
consecutive cycles and the row is written out in the next one. The flip can
therefore only reach the dose bank in byte 4 of a row whose cell has no slot
4 there (cells of at most 8 shots), which no hit ever reads.

``make formal-emitter`` checks both halves on the emitter alone
(``tests/formal/``). It places the emitter beside a copy in which Yosys's
``mutate`` inverts bit 33 of pin A of the fill mux of line 366, found by its
net ``data_dose_row[161]``. Both get the same free inputs, and SymbiYosys
(``abc pdr`` after ``scorr``) proves three things. The kept shots of every
valid beat are the same in both. Bank 1's write data differ at most in byte
4, and at a write only in a row that has no slot 4 for the cell last taken.
Every other output is the same in every cycle. Two more tasks show that the
check is not empty. With bit 25 (byte 3) inverted instead, a kept shot
differs at step 6, and a cover reaches the write of a changed byte 4 at
step 10. Registers without a reset start at zero in both copies, and the gated
clock of the fill geometry is taken as an enable (``formalff -declockgate``).
The last step, that a later hit never reads such a byte from the bank, is
argued and not proved, because the emitter's dose read data are free inputs
here. With the files of commit ``f96f9f9`` the target took 3 minutes 6
seconds on one thread and printed::

  byte4: PASS after 169 s, expected PASS
  byte3: FAIL after 14 s, expected FAIL
    failed assertion emitter_miter._witness_.check_assert_emitter_miter_sv_213_466 at emitter_miter.sv:213.7-213.68 step 6
  reach: PASS after 2 s, expected PASS
    reached cover statement emitter_miter._witness_.check_cover_emitter_miter_sv_225_423 at emitter_miter.sv:225.5-225.56 step 10
  formal: PASS

No bench can see this mutant, so it stays a survivor.

**Seed 11, 5, and seed 12, 97.** Both remove the clear of
``config_request`` that the slave makes when it sees both resets at once. The
interface specification now gives the outcome of both resets during a
configuration transfer (section *Where requests meet*), and
``test=fabric_reset`` checks it, but neither mutant can fail that check. The
clear only decides between two outcomes that the RTL gives anyway, so we left
both mutants open. See *Both resets* below for the sweeps and the runs.

**Seed 13, 30.** The decision stage no longer takes a placement while the
queue is full, so the lookup holds one placement fewer while ``shot_tready``
is low (the ``test=cache`` hold takes 14 references instead of 15). The queue
still holds eight, so the emitter is never starved and the shots, their
timing with ``shot_tready`` high and the counters do not change. The
specification does not give the number of references that the block holds,
so we added no check.

Both resets
-----------

The specification says what each reset does alone, and the interface
specification's rows for a core reset and for a fabric reset during a
configuration transfer gave two outcomes when both meet. We settled it as a
power-up wherever the RTL gives that at every clock ratio, which is when
``rst_n`` rises together with ``hresetn`` or after it, and left the order free
when ``rst_n`` rises first.

The clear of mutants 5 and 97 matters only in that second case. A short core
reset has ended at ``rst_n``, the slave has not seen it yet and starts a
transfer (here the second of two writes in a row), and the fabric reset then
takes effect while the slave's view of the core is still in reset. If no
``clk`` edge samples the request in the one ``hclk`` cycle that it is up, the
RTL abandons the transfer and the core gets the reset configuration, while
the mutant keeps the request up and the core lands the configuration being
sent. That needs ``clk`` slower than ``hclk`` just after the core reset. At
the nominal clocks the RTL already ends neighbouring offsets either way, so
no rule that the RTL meets can catch the mutant.

Before writing the row we swept the handshake alone in Icarus (the CDC, the
AHB-Lite slave and both reset synchronizers, with and without the clear). The
scratch files are not kept in the repository. With ``rst_n`` released together
with ``hresetn`` or up to 3 ns later, all 19,200 runs (200 core reset offsets,
one or two writes, four ``hresetn`` offsets, ``clk`` at 0.909, 2, 5 and 12 ns)
ended with the reset configuration in both versions. With a four-cycle
``rst_n`` released first and two writes in a row, 33 of the 128 offsets in
which both resets overlapped ended with the configuration being sent at the
nominal clocks, the same with and without the clear. With ``clk`` at 12 ns
around the reset, 6 offsets differed, each with the reset configuration in
the RTL and the configuration being sent in the mutant.

The bench now runs these sequences at the end of ``test=fabric_reset``:

* An idle fabric reset, then two snapshot times in which ``CORE_CONFIG`` keeps
  the core's configuration and ``STATUS`` reads 0x2, four references on that
  configuration, and a first write that must land all five registers with
  ``enable`` clear, so that a waiting reference is not taken.
* Both resets at 23 delays after a ``STRIPE`` write, with ``clk`` at 0.909,
  2.5 and 10 ns and ``rst_n`` released with ``hresetn`` or 2.5 ``clk``
  cycles later. A read waits in the first ``hclk`` cycle after ``hresetn``
  rises and a reference in the first ``clk`` cycle after ``rst_n`` rises. The
  core must come up with ``CORE_CONFIG`` 0, the registers 0 and the reference
  waiting until software sets ``enable``.
* A five-cycle ``rst_n`` released first, at 16 offsets against ``hresetn``,
  after two writes in a row. ``CORE_CONFIG`` must then be 0 or one of the
  three configurations that the slave held around the writes.

The split of the last sweep, from the run logs of ``make bench`` and of the
two mutants:

.. list-table::
   :header-rows: 1

   * - ``clk`` around the reset
     - RTL
     - Seed 11, 5
     - Seed 12, 97
   * - 0.909 ns
     - 7 reset, 9 sent
     - 7 reset, 9 sent
     - 7 reset, 9 sent
   * - 2.5 ns
     - 16 reset, 0 sent
     - 16 reset, 0 sent
     - 16 reset, 0 sent
   * - 0.909 ns, then 12 ns once the core is out of reset
     - 11 reset, 5 sent
     - 7 reset, 9 sent
     - 7 reset, 9 sent

So the mutants change the outcome in at least 4 of the 16 offsets at the
slowed ``clk``, and both outcomes are allowed there. We ran ``make bench`` and the
three draws with ``signoff run signoff/ercolano.toml --only mutants [--seed
N]``, each into a folder of its own, from the working checkout at commit
``19469c9``:

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
   * - ``make bench``
     - 29 of 30, PASS
     - 20 of 20
     - 26
   * - default
     - 29 of 30, PASS
     - 20 of 20
     - 26
   * - ``--seed 11``
     - 29 of 30, PASS
     - 20 of 20
     - 5
   * - ``--seed 12``
     - 30 of 30, PASS
     - 19 of 20
     - 97

The lines of seeds 11 and 12::

  PASS  mutants      2 of 2 items passed, 136 s
          note: survivor 5 (all): rtl/cax_cdc.sv:105: '!hrst_n && !core_running' stuck at 0 as the condition of 'config_request <= 1'b0;', in the logic of u_cdc.config_request

  PASS  mutants      2 of 2 items passed, 141 s
          note: survivor 97 (control): rtl/cax_cdc.sv:104: u_ahb.hrst_n stuck at 1 in '!hrst_n', in the logic of u_cdc.config_request

Mutant 5 and 97 were not caught, and no bench check fails on them. Gate-level
simulation of the new sequences was not run.

Bench
-----

The run list is the same twelve runs, with ``dose`` added to the cases run.
The figures of ``test=workload`` are unchanged (``hit_shots_per_kcycle``
2000, ``hit_latency_cycles`` 14, ``miss_cost_cycles`` 9). The simulation
time of all runs was 4.03 s before and 4.22 s and 4.04 s in two runs after
(``rtl_simulation_s`` of ``signoff run --only design,bench,coverage``, which
passes with 100% of lines and branches covered). Gate-level simulation of the new runs was not run.
With the sequences of *Both resets*, ``test=fabric_reset`` ends at 52 us of
simulated time instead of 9 us, and ``make bench`` at ``19469c9`` gave
``rtl_simulation_s`` 4.67 s, with lines and branches still at 100%.
