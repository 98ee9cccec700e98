Compact derivative: full runs
=============================

Each run is ``make signoff-compact`` from a clean clone with a build folder
of its own, eight threads: synthesis (release 1.0's netlist, the same bytes),
the compact flow to GDS, the views in both modes, sign-off of
``signoff/ercolano_compact.toml``, the own checks on the compact database and
its views, and the floorplan check. The clones lie under ``/var/cache`` and
not beside the working checkout, so ``lock`` reads N/A there; the verdicts
with ``lock`` come from a clean clone beside it (``--record`` and
``--release`` below).

Run compact-1
-------------

Commit ``b4136e6``, started 22:59 UTC, 1 h 54 min, exit status 2 (the own
clock check failed). Stage times, in seconds: floorplan 116, global
placement 295, placement and repair 244, tree and repair 265, global route
297, detailed route 3,448, fill and final report 138. Detailed routing
ended with 0 violations. The last fix on the routed database
(``flow/compact/eco.tcl``) read hold +6.2 ps at FF in both modes, one
endpoint under its 7 ps target, and swapped one cell: +9.9 ps after.

Hold buffers: 168 at placement, 2,387 after the tree and 11 more for
``scan_en``, and 109 at global route, 2,675 in all, where release 1.0 put
1,652; the repair margin is 15 ps, against 10 ps in release 1.0.

The flow's own report (``flow/compact/report.tcl``, one corner a session,
each reading the SPEF for itself) against sign-off's ``slack`` on the same
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's report
     - Sign-off
   * - setup at SS, func
     - +21.6 ps
     - +21.6 ps (0.021646 ns)
   * - hold at SS, func and shift
     - +12.0 ps
     - +12.0 ps (0.01202 ns)
   * - hold at FF, func and shift
     - +9.9 ps
     - +9.9 ps (0.009882 ns)

They agree to a tenth of a picosecond; the specification's bar is 2 ps.

Sign-off in the run: ``SIGNOFF FAIL ercolano_compact: 28 passed; failed:
record``, since ``runs/signoff.csv`` had no row of the derivative yet.
``goals`` passed all six: hit throughput 2,000, miss cost 9, hit latency
14, die 17,288 um² (at most 17,300), IR drop 1.557% (at most 2), hold
+9.882 ps (at least 6).

From a clean clone of ``7398034`` beside the working checkout, on this
run's build (no stage input differs from ``b4136e6``), ``signoff run
signoff/ercolano_compact.toml --record`` wrote the derivative's rows and
gave ``SIGNOFF PASS ercolano_compact: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, record``, with ``lock`` passing.
Those rows were not committed; the rows in ``runs/signoff.csv`` are run
compact-2's.

Own checks, 7 of 8:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 8 of 8 chains, 7,410 flops
   * - four-state reset
     - pass: 0 of 622 samples unknown
   * - clock
     - **fail**: insertion 271.2 ps and skew 44.9 ps at SS pass; the chain
       registers spread over 35.5 ps at SS and 34.0 ps at FF (at most 30),
       and the east ones reach +31.0 ps at SS and +34.8 ps at FF from the
       ``clk`` mean (at most 30); west +14.6 and +19.7 ps
   * - SLVT share
     - pass: 18.1% (8,479 of 46,761)
   * - views
     - pass: LEF 104.112 x 166.050 um, 601 pins, 6 Liberty views, 0 misses
   * - boundary
     - pass: within 3.2, 2.8 and 2.6 ps at SS, TT and FF, func and shift
   * - abutment
     - pass: seam setup +472.9 ps at SS, hold +192.1 ps at SS and +97.1 ps
       at FF
   * - flat timing of two abutted copies
     - pass: no miss; hold inside a copy +10.4 ps at SS and +9.9 ps at FF,
       both modes

The floorplan check on the final database passed, 0 failures.

Cause of the chain miss. The tree builder gave the south-east corner no
level-5 buffer of its own: the east chain registers' leaves (x = 93 to 95
um, y = 3 to 30 um) hang on level-5 buffers at (81, 75) and (72, 65) um,
some 70 um north, so each leaf sits at the end of a long wire. On the
placed tree with estimated wires the east chain reads 24.5 ps after the
west one. The west chain's leaves hang on level-5 buffers 25 to 35 um
away. The seam itself is not at risk (its hold is +97.1 ps at FF from the
views, because the east registers launch late), but the specification holds
the chain registers to 30 ps of each other and every port register to
30 ps of its clock's mean.

Fix, commit ``511a3d2`` (``flow/compact/cts_post.tcl``, before release
1.0's hook): the east chain registers' 12 leaves move to one new
``BUFx12f`` in the middle of the band, fed from the net above their level-5
buffers, so the branch keeps its depth and loses the long wires; then delay
buffers go in front of the new branch or of every west chain leaf until the
two sides lie within 4 ps of each other on estimated wires, at most four
rounds. On run compact-1's placement the stage printed::

    East chain: 12 leaves, 24.5 ps after the west chain on estimated wires before
    East chain: +15.0 ps against the west chain on estimated wires, round 0
    East chain: +1.8 ps against the west chain on estimated wires, round 1

that is, the new branch took 9.5 ps off and one delay stage in front of the
west leaves the rest.

Run compact-2
-------------

Commit ``511a3d2`` (the fix above), started 00:59 UTC from a clean clone,
eight threads. Synthesis, floorplan and placement came out as the same bytes
as in run compact-1 (``3_place.odb`` sha1 ``0fcd20d67aa8`` in both), so the
two runs differ from the tree on. Stage times, in seconds: tree and repair
345, global route 374, detailed route 3,181, fill and final report 115.
Global route: 0 overflow, setup +1.6 ps, hold +15.0 ps on the flow's
estimate. Detailed routing ended with 0 violations. The last fix found no
endpoint under 7 ps and swapped nothing. Hold buffers: 168 at placement,
2,489 after the tree and 14 for ``scan_en``, 69 at global route: 2,740.

The tree step printed::

    East chain: 12 leaves, 24.5 ps after the west chain on estimated wires before
    East chain: +15.0 ps against the west chain on estimated wires, round 0
    East chain: +1.8 ps against the west chain on estimated wires, round 1

The flow's own report against sign-off on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's report
     - Sign-off
   * - setup at SS, func
     - +19.5 ps
     - +19.5 ps (0.019515 ns)
   * - hold at SS, func and shift
     - +8.2 ps
     - +8.2 ps (0.008223 ns)
   * - hold at FF, func and shift
     - +9.6 ps
     - +9.6 ps (0.009595 ns)

Sign-off in the run: ``SIGNOFF FAIL ercolano_compact: 28 passed; failed:
record`` (``runs/signoff.csv`` had no row of the derivative at that
commit), with
``goals`` passing all six (hold +8.223 ps against 6, IR drop 1.557% against
2, die 17,288 um² against 17,300). The ``--record`` and ``--release``
verdicts on this run's build are in the release note, section *Compact
1.0*.

Own checks: 7 of 8. The clock check now holds the chain registers within
23.6 ps of each other at SS and 19.3 ps at FF, and the east ones within
+14.4 and +18.4 ps of the ``clk`` mean, but the delay stage that the
balancing put in front of the west chain leaves took the west registers to
+33.8 ps from the mean at SS (``u_chain/chain_west[69]``, the latest
register of the block) and +29.0 ps at FF, against 30 ps. That item is
listed in ``signoff/pending``. The balancing aims the two sides at each
other, not at the clock's mean; aiming both at the mean, with the east side
fed from higher in the tree and delayed up to it, is the next step. The
other checks pass: scan shift (8 chains, 7,410 flops), four-state reset,
SLVT 18.2% (8,507 of 46,858), views (0 misses), boundary within 3.3, 2.8
and 2.7 ps at SS, TT and FF in both modes, abutment (seam setup +477.6 ps
at SS, hold +197.6 ps at SS and +98.5 ps at FF), and flat timing of two
abutted copies (figures in the table below). The floorplan check on the
final database passed.

Run compact-3
-------------

Commit ``0c35667``, started 03:38 UTC from a clean clone, eight threads,
1 h 58 min, exit status 0, while a rebuild of release 1.0 at eight threads
shared the machine. The only stage input changed from compact-2 is
``flow/compact/cts_post.tcl``: each chain side's mean is now brought to the
mean of every ``clk`` register on estimated wires, with a delay stage only
for a side more than 6 ps early, in place of aiming the two sides at each
other. Synthesis, floorplan and placement came out as the same bytes as in
compact-2 (``3_place.odb`` sha1 ``0fcd20d67aa8``). Stage times, in seconds:
tree and repair 296, global route 353, detailed route 3,749, fill and final
report 164. Global route: 0 overflow. Detailed routing ended with 0
violations. The last fix found no endpoint under 7 ps and swapped nothing.
Hold buffers: 168 at placement, 2,421 after the tree and 12 for
``scan_en``, 105 at global route: 2,706.

The tree step printed::

    East chain: 12 leaves, 24.5 ps after the west chain on estimated wires before
    Chain sides against the clk mean of 254.7 ps on estimated wires, round 0: east +23.9 ps, west +8.9 ps

so no side was early and no delay stage went in. A trial of the tree step
alone on compact-2's placement, four threads, gave the same database bytes
(``4_1_cts.odb`` sha1 ``ab8af354e1fd``) as this run at eight.

The flow's own report against sign-off on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's report
     - Sign-off
   * - setup at SS, func
     - +6.1 ps
     - +6.1 ps (0.006055 ns)
   * - hold at SS, func and shift
     - +12.1 ps
     - +12.1 ps (0.012083 ns)
   * - hold at FF, func and shift
     - +11.2 ps
     - +11.2 ps (0.011231 ns)

Setup is 13.4 ps less than in compact-2 and stays met; its worst path lies
inside lane 0's dose pipeline (``u_lane[0].u_dose_lane/partial[0][35]`` to
``index[0]``), away from the chain registers whose clocks moved.

Sign-off in the run: ``SIGNOFF PASS ercolano_compact: 29 passed; not
applicable: lock, frozen, antenna, rebuilt, levels``, with ``goals``
passing all six (hold +11.231 ps against 6, IR drop 1.557% against 2, die
17,288 um² against 17,300) and ``record`` passing against compact-2's rows.
From a clean clone of ``012f7cb`` beside the working checkout, on this
run's build (no stage input differs from ``0c35667``), ``signoff run
signoff/ercolano_compact.toml --record`` gave ``SIGNOFF PASS
ercolano_compact: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record``, with ``lock`` passing, and wrote the derivative's rows in
``runs/signoff.csv``, which replace compact-2's. The ``--release`` verdict
is in the release note, section *Compact 1.0*.

Own checks: 8 of 8. The clock check reads insertion 271.2 ps and skew
43.8 ps at SS; the chain registers within 25.0 ps of each other at SS and
20.1 ps at FF; every port register within 30 ps of its clock's mean, the
worst the west chain's ``u_chain/chain_west[69]`` at +20.1 ps at SS and
+20.7 ps at FF (east chain +14.2 and +18.2 ps). Scan shift (8 chains,
7,410 flops), four-state reset (0 of 622 samples unknown), SLVT 18.1%
(8,486 of 46,799), views (LEF 104.112 x 166.050 um, 601 pins, 0 misses),
boundary within 3.3, 2.9 and 2.7 ps at SS, TT and FF in both modes,
abutment (seam setup +490.1 ps at SS, hold +191.6 ps at SS and +97.2 ps at
FF) and flat timing of two abutted copies (hold +11.2 ps inside a copy at
SS and FF in both modes, +179.0 and +88.2 ps at the seam, no miss) pass.
The floorplan check on the final database passed.

Before and after
----------------

Release 1.1 (runs ``eco1-full`` and ``release-11``) against the compact part
(runs ``compact-2`` and ``compact-3``; Compact 1.0 is compact-3), from
sign-off unless the row says otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact, run compact-2
     - Compact, run compact-3
   * - die
     - 112.050 x 178.740 um, 20,027.8 um²
     - 104.112 x 166.050 um, 17,287.8 um² (-13.7%)
     - the same
   * - placed cells, cell area
     - 46,003, 6,439.2 um²
     - 47,033, 6,505.9 um²
     - 46,974, 6,501.6 um²
   * - utilization of the core at the end (sign-off)
     - 
     - 68.3%
     - 68.2%
   * - wire length
     - 256,938 um
     - 261,797 um
     - 261,618 um
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup at SS, func
     - +24.2 ps
     - +19.5 ps
     - +6.1 ps
   * - hold at SS, TT and FF, both modes
     - +24.5, +15.6 and +7.3 ps
     - +8.2, +11.3 and +9.6 ps
     - +12.1, +13.0 and +11.2 ps
   * - hold by class at FF (``make compact-hold-classes``)
     - port paths over 7 ps, SRAM inputs +7.3 ps, scan hops and
       functional paths over 7 ps
     - port paths +9.6 ps (``scan_in`` to
       ``u_lookup/g_slot[6].word[36]/SI``), SRAM inputs +9.6 ps (37
       endpoints under 15 ps; ``u_shot0`` ``wd_in[22]``), scan hops
       +10.7 ps (87), functional +14.5 ps (4); see the note below
     - port paths +13.0 ps (1 endpoint under
       15 ps), SRAM inputs +11.2 ps (32; ``u_dose0`` ``addr_in[1]``),
       scan hops +12.2 ps (84), functional +14.1 ps (4)
   * - hold inside a copy, flat timing of two abutted copies (own check)
     - +23.3 ps at SS, +6.6 ps at FF
     - +6.7 ps at SS, +8.7 ps at FF, both modes, no miss
     - +11.2 ps at SS and at FF, both modes, no miss
   * - static IR drop
     - 1.76% VDD, 1.73% VSS, at ``u_tag0``
     - 1.33% VDD, 1.56% VSS, at ``u_tag0`` (goal at most 2%)
     - 1.33% VDD, 1.56% VSS, at ``u_tag0``
   * - power at the workload
     - 52.2 mW
     - 52.2 mW
     - 52.2 mW
   * - ``clk`` insertion and skew at SS (own check)
     - 294.2 ps, 33.0 ps
     - 272.7 ps, 46.7 ps
     - 271.2 ps, 43.8 ps
   * - chain registers, spread at SS and FF (own check)
     - 19.2 ps, 18.2 ps
     - 23.6 ps, 19.3 ps
     - 25.0 ps, 20.1 ps
   * - port registers against the ``clk`` mean, worst (own check)
     - 17.3 ps
     - +33.8 ps at SS, west chain (over 30)
     - +20.1 ps at SS, +20.7 ps at FF, west chain
   * - clock pin slew at TT, signal slew at SS
     - 19.8 ps, 253.1 ps
     - 22.2 ps, 289.0 ps
     - 22.0 ps, 249.9 ps
   * - SLVT share (own check)
     - 18.9%
     - 18.2%
     - 18.1%

Note on the classes. ``make compact-hold-classes`` (one corner a session,
``HOLD_UNDER_PS=15``) first listed at FF the port paths from +14.7 ps and
the SRAM inputs from +10.9 ps, and missed both of sign-off's worst FF
endpoints at +9.6 ps. Cause: the script kept each class's worst as a pair
of slack and pin name and compared a new slack with the whole pair, which
Tcl does as text, so "9.6" never came before "14.7 ...". It now compares
with the slack alone. Read again on compact-2's database with the fixed
script, the FF classes are those in the table above, and the two +9.6 ps
endpoints are sign-off's (``u_shot0`` ``wd_in[22]`` from
``u_chain/shot_load_data[22]``, and ``scan_in[6]`` to
``u_lookup/g_slot[6].word[36]/SI``), to 0.1 ps.

In run compact-2, flat timing of two abutted copies (``make check-flat``) read
the worst hold inside a copy 1.5 ps below the block alone at SS (+8.2 to
+6.7 ps) and 0.9 ps below at FF (+9.6 to +8.7 ps), both on that scan input
path of the west copy, so the 6 ps target held inside a copy with 0.7 ps
to spare at SS. In run compact-3 it reads +11.2 ps inside a copy at SS
(0.9 ps below the block alone) and at FF (equal to the block alone), with
5.2 ps to spare.
