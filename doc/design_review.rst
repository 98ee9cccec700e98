=============
Design review
=============

The plan was reviewed before any design work by reviewers who saw only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. A second reading of the plan and the
requirements later added cases S1 to S5. The table keeps each finding with its
failing case, the fix that the specification and RTL now carry, and the test
or run that covers it. Bench runs are named by their plusargs (``test=...``).

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hits on a 13-shot cell take seven beats from bank 0, so odd counts
       give 1.86 shots a cycle instead of two.
     - high
     - The emitter packs shots across placements and references with a swap
       between the beat halves, and the last shot of an odd cell has a copy
       in the bank-1 padding slot (``pad_copy``).
     - ``test=workload`` throughput part with 13-, 33- and 63-shot cells,
       ``bench_hit_shots_per_kcycle`` at least 2000
   * - R2
     - In one set B misses into way 1, C into way 0, D into way 1 again and H
       hits D's key in way 1. With one busy bit per entry H reads way 1 after
       B's fill and before D's, and gets B's doses.
     - high
     - One fill at a time, in stream order, and a hit on the entry of the fill
       in progress waits until its last row is written.
     - Murphi message and pipeline models (planted fault without the hold),
       ``test=cache`` with the ``r2`` case, sign-off planted fault
       ``emitter_fill_hold``
   * - R3
     - With the queue full a placement holds its registered tags for several
       cycles. A placement to the same set decided later sees tags from before
       an allocation and hits a stale key or allocates a duplicate.
     - high
     - Every allocation also writes its key into the tag data held by the read
       and register stages when the set matches.
     - Murphi pipeline model (planted faults without either merge),
       ``test=cache`` with the ``r3`` case, a full queue and ``shot_tready``
       held low
   * - R4
     - Registering the last window word at the end of cycle 7 puts
       ``shot_tvalid`` in cycle 15 instead of 14.
     - medium
     - The first placement's tiles and first window address are computed in
       cycle 1 from the registered beat.
     - ``bench_hit_latency_cycles`` at most 16 from ``test=workload``
   * - R5
     - A core reset of one instance in a broadcast burst clears its chain
       registers, so the instances east of it write a shifted tail.
     - high
     - The two chain register stages have no reset and always forward. Only
       the decoder is reset, and it waits for the next header.
     - ``test=chain`` core reset in mid-burst, chain latency assertion in
       every run
   * - R6
     - One-sided resets leave the core's configuration different from the
       registers: a fabric reset makes a spurious request edge, and a core
       reset loses the configuration.
     - high
     - Four-phase handshake with capture on a rising request only, a held
       data word without reset, and the whole configuration sent again
       whenever the core is out of reset and unconfigured. ``ref_tready``
       waits for it.
     - ``test=core_reset`` and ``test=fabric_reset``, with an access in the
       first cycle after each reset ends and a read-back of ``CORE_CONFIG``
   * - R7
     - ``ref_tready`` stays high for the rest of the cycle in which a core
       reset takes effect, so the source retires a beat that is dropped.
     - medium
     - Superseded by S2: the reset is synchronized for assertion too, the port
       registers clear one cycle before the logic behind them.
     - ``test=core_reset``
   * - R8
     - A registered ``shot_tready`` tells the emitter of a taken beat one cycle
       late, and AHB-Lite needs ``hreadyout`` in the first data-phase cycle.
     - high
     - ``shot_tready`` drives the output and skid register enables directly,
       and the AHB address phase is decoded into the ``hreadyout`` register.
     - both ``test=stall`` runs with random ``shot_tready``, ``shot_tready`` paths in
       the placement run's timing
   * - R9
     - Macro clock pins on a leaf next to the chain registers, and port
       registers spread over the die, break the 30 ps windows.
     - medium
     - Each macro clock pin gets its own balanced buffer, never on a port
       register's leaf.
     - Clock tree script report and sign-off ``clocks`` (first full pass)
   * - R10
     - ``set_driving_cell`` on the clock adds about 25 ps to every arc of the
       Liberty views.
     - medium
     - Each corner's view is written in its own session from an SDC without
       ``set_driving_cell``.
     - Boundary and abutment checks (first full pass)
   * - R11
     - Seven SRAMs fed along every M7 pin give a drop well under 1%, while the
       chip grid adds its own.
     - medium
     - Drop is fed at the points where the chip's M8 straps cross the M7
       pins, and the block aims at 2% of its 3%.
     - Sign-off ``ir`` with those sources (first full pass)

Cases of the second reading
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset alone the decoder ran with the reset stripe ID
       before the configuration had been sent again, so it could take another
       stripe's burst into its own tables.
     - high
     - The decoder stays off until the configuration has landed, then waits
       for a header. A valid chain word in that interval sets
       ``chain_early``.
     - ``test=chain``
   * - S2
     - An asynchronously asserted reset gating ``ref_tready`` and
       ``shot_tvalid`` changes them at any point of the cycle, into live
       neighbours, and no timing check covers it.
     - high
     - Reset assertion is synchronized too. Port registers clear first and
       the logic behind them one cycle later. No asynchronous gating remains.
     - ``test=core_reset``, and the reset paths timed as synchronous paths
   * - S3
     - Rewriting one even shot also wrote its copy into bank 1 and destroyed
       the odd shot beside it.
     - high
     - The bank-1 copy is written only for an even word with ``pad_copy``
       set, which marks the last shot of an odd cell.
     - ``test=reload``
   * - S4
     - A directory load during a reference let placements decoded with the
       old entry allocate and fill after the invalidation, leaving wrong doses
       valid for later references.
     - medium
     - Placements of a reference decoded before a table write are stale. They
       never hit and leave their victim invalid.
     - ``test=load_traffic``
   * - S5
     - With ``hreadyout`` high in reset, a write in the first cycle after a
       fabric reset completes with OKAY and is lost.
     - medium
     - ``ahb_hreadyout`` is low from the cycle before the slave logic enters
       reset until the cycle after it leaves.
     - ``test=fabric_reset``

Cases found by model checking
=============================

The two Murphi models of the dose cache (Dose cache protocol, section
Counterexamples and bench tests) settled three details that the plan left
open. Each planted fault gives a counterexample in ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Two placements of key K in consecutive cycles, cache empty. The first
       allocates way 0 at the edge that registers the second's tags, so the
       second misses K and puts it in way 1 as well.
     - high
     - The allocation of the decision cycle is merged into the tags being
       registered.
     - ``lookup_pipeline`` planted fault 2, ``test=held``, sign-off planted
       fault ``lookup_same_cycle_merge``
   * - M2
     - Three placements of key K in consecutive cycles. The first allocates
       at the edge that reads the third's tags, and a read and a write of one
       word at one edge return the old word, so the third misses K.
     - high
     - A register keeps the previous cycle's allocation and merges it too,
       and a held read stage reads its set again every cycle.
     - ``lookup_pipeline`` planted fault 1, ``test=held``, sign-off planted
       fault ``lookup_previous_merge``
   * - M3
     - A placement hits the entry that the placement before it is filling,
       and is emitted before the last row is written.
     - high
     - Same as R2. The emitter holds every placement after a miss until the
       fill has written its last row.
     - ``cache_messages`` planted fault 1, ``lookup_pipeline`` planted
       fault 3, ``test=cache``

The sign-off planted faults each remove one of these rules from the RTL, and
the bench must fail on each. ``test=held`` runs the sequences of *Dose cache
protocol*, section *Counterexamples and bench tests*. It holds
``shot_tready`` low while hits on a 2-shot cell fill the pipeline and K1,
(B,) K0 wait behind them. Once ``shot_tready`` rises the emitter takes one
placement a cycle, so the held placements decide in consecutive cycles.
Which stage each of them waits in cannot be seen at the ports, so the number
of hits ahead of them is swept from 6 to 16. ``HITS`` and ``MISSES`` are
compared with an in-order model of the cache, and every shot with its dose.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Removes
     - Runs that fail
   * - ``lookup_same_cycle_merge``
     - the merge of the allocation of the decision cycle (M1)
     - ``test=held`` and eight other runs
   * - ``lookup_previous_merge``
     - the merge of the allocation of the cycle before (M2)
     - ``test=held``, and the first ``test=stall`` run through its random
       stalls
   * - ``emitter_fill_hold``
     - the wait of the next read for the last dose row of a fill (R2)
     - every run, stopped by the emitter's assertion that a fill row and a
       read never meet on a dose port, and with that assertion taken out,
       by wrong doses

Findings on the compact derivative
==================================

The block plan's subsection *Compact derivative* (section *Floorplan*) was
reviewed against the requirements, the locked limits of ``ercolano_compact``
and release 1.0's scripts and run records, before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Nothing built the 6 ps hold margin. Release 1.0's flow repaired
       against constraints that left ``scan_en`` untimed and ended at
       +4.5 ps at FF; with ``scan_en`` timed as release 1.1 times it the same
       database read -2.7 ps in shift. The compact limits ask only for a
       slack of 0, and flat timing of two copies reads up to 1.7 ps worse.
     - serious
     - The flow's constraints add ``scan_en``'s hold budget against both
       clocks (``flow/compact/repair.sdc``), the tree and global route repair
       to 15 ps on estimated wires, the last fix reads release 1.1's mode
       files in both modes and holds 7 ps at SS and FF on extracted wires
       (``flow/compact/eco.tcl``), and the configuration carries a goal of
       ``hold_slack_ns`` at least 0.006.
     - sign-off ``goals`` on the compact database; the flat check of two
       abutted compact copies (``make signoff-compact``)
   * - D2
     - Both first places for ``u_density`` fail: turned by 90 degrees its M4
       rails run parallel to the narrow-SRAM grid's M5 straps and get no
       via; upright beside ``u_tag0`` it leaves about 2 um for three pin
       fronts.
     - serious
     - ``u_density`` stands upright on the core bottom, set in from the west
       edge past ``u_shot0``'s keep-out and a 3 um channel; the tag pair
       stands above it, and every pin edge has a stated channel (block plan,
       *Compact derivative*, *Macros*).
     - ``make check-floorplan CHECK_VARIANT=compact`` with the derivative's
       macro table and a supply check, seen to fail on a turned
       ``u_density`` (``make check-floorplan-bad``); the placement supply
       check in CI; the trials at global route (``runs/compact-floorplan.rst``)
   * - D3
     - The block may take the whole 3% IR allowance and leave the chip grid
       less than release 1.0 did.
     - serious
     - The configuration holds the block to 2% with a goal on sign-off's
       ``ir_drop_pct`` (sign-off refuses a second ``[limits]`` value for a
       key that the locked limits set), and the integration notes give the
       chip grid 1%.
     - sign-off ``ir`` and ``goals`` on the compact database
   * - D4
     - The outline goal leaves no room: one row or two sites more fail it,
       and a 65% check with half a point of tolerance passes such outlines.
     - minor
     - The outline is fixed at 1,908 sites by 611 rows in
       ``flow/compact/floorplan.tcl``; trials move macros, pins and channels
       only.
     - the compact floorplan check holds the exact sites, rows, origin and
       die, seen to fail on an outline one row taller
       (``make check-floorplan-bad``); sign-off ``goals`` on
       ``die_area_um2``

Findings on the speed grade
===========================

The block plan's subsection *Speed grade 1.2 GHz* (section *Floorplan*) was
reviewed against the requirements, the locked limits of ``ercolano_fast``
and the scripts, RTL and run records of releases 1.0, 1.1 and Compact 1.0,
before any work on it. Its items are numbered S1 to S8 within this section,
apart from the S items of the second reading above.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The worst port path of release 1.0 has +37.4 ps at SS. The budgets of
       ``ref_*``, ``shot_*`` and ``chain_*`` are absolute, so at 833 ps it
       reads about -38.6 ps, and the plan's table had no port family.
       ``shot_tready`` reaches about 340 output enables with no register
       between, and the port registers are already 26.6 ps from the clock's
       mean, so useful skew is out.
     - serious
     - A port family in the plan's table and in every trial record, with
       repair on its enable and select trees before any other lever.
     - the port rows of ``runs/fast-trials.rst``; sign-off ``slack`` and
       ``clocks`` (port registers) at SS on the grade's database
       (``runs/fast-full.rst``)
   * - S2
     - The worst tag-loop path runs from ``decide_key`` through the compare,
       ``hit`` and ``way`` into ``lru``. A registered set match or useful
       skew on ``lru`` and ``decide_tag0/1`` together leaves it where it
       was, and the same logic ends at ``head_word``, the slot words and
       the tag write enables.
     - serious
     - The tag-loop family is judged on all its endpoints, useful skew only
       where launch and capture differ, and an RTL fix, if needed, moves the
       key match a stage earlier and keeps the one-cycle decision.
     - the tag-loop rows of ``runs/fast-trials.rst`` (every endpoint
       group); sign-off ``slack``
   * - S3
     - A region around the tag pair would stretch the queue round trip from
       ``queue_valid`` through the emitter's take to ``head_word``, already
       about -12 ps at 833 ps with release 1.0's cells.
     - serious
     - The lookup stays between the tag pair and the emitter, as release 1.0
       placed it, and fan-out nets are buffered with their loads kept
       together.
     - the queue row of ``runs/fast-trials.rst``; sign-off ``slack``
   * - S4
     - The chip grid's drop scales with the copies' current (57 / 52.2 =
       1.09), so a chip grid at 1% with release 1.1 reads 1.09% with the
       grade, and a block at 2.0% gives 3.09%.
     - serious
     - The grade's configuration holds IR drop to 1.9% with a goal, and the
       integration notes ask the chip to analyse its grid again at the
       grade's current.
     - sign-off ``ir`` and ``goals`` on the grade's database
   * - S5
     - ``flow/ercolano.sdc`` gives the scan ports a third of the period,
       278 ps at 833 ps, where release 1.1's configuration states 303 ps.
     - minor
     - ``signoff/ercolano_fast.toml`` states 278 ps.
     - sign-off ``sdc`` and ``ports`` on the grade's database
   * - S6
     - Release 1.1 and Compact 1.0 were both named ``ercolano``, so renaming
       the grade alone does not let a chip library hold every part.
     - minor
     - Each part's views carry its own cell name (``ercolano``,
       ``ercolano_compact``, ``ercolano_fast``) in every file, generated GDS
       via cells included, and every Liberty view has ``pg_pin`` groups.
     - ``make check-view-parts`` on the three parts' views, seen to fail on
       a missing ``pg_pin`` and on a clash (``make check-views-bad``)
   * - S7
     - The floorplan check holds the netlist to 56% within half a point,
       which leaves about 99 um² for a netlist mapped at 833 ps.
     - minor
     - The outline stays, the starting utilization is a figure, and the
       grade's floorplan check allows at most 58%.
     - ``make check-floorplan CHECK_VARIANT=fast`` in CI and in
       ``make signoff-fast`` (55.99%: synthesis at 833 ps gave release
       1.0's netlist)
   * - S8
     - The abutment and boundary checks set ``clk`` to 909 ps, so the
       grade's seam would be judged at the old period.
     - minor
     - The abutment check reads the period from the part's views, the
       boundary and flat checks from the part's mode files.
     - the grade's own checks in ``make signoff-fast``; each seen to fail
       with a period too short for the seam (``make check-seam-short``)
