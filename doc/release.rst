==========================
Ercolano-CAX release notes
==========================

Release 1.0 is the routed ``ercolano`` block of run ``full-4`` and its
hand-off views. Release 1.1 is an ECO on release 1.0's routed database, with
views of its own; it is the release to integrate (section *Release 1.1*).
Compact 1.0 is the same RTL in a smaller outline, level
``ercolano_compact`` (section *Compact 1.0*). The 1.2 GHz speed grade,
level ``ercolano_fast``, is a drop-in for release 1.1 that is being built
(section *Speed grade 1.0*). What is known and left open in each part is
listed at the end, under *Known weaknesses*.

Release 1.0
===========

Commit and run
--------------

* The block was built by ``make signoff`` from a clean checkout of commit
  ``60c9f21`` with eight threads (``NUM_CORES = 8``): synthesis to GDS, the
  ECO stage and ``make views``, then the whole sign-off run and the project's
  own checks. The commits after ``60c9f21`` change only documents and run
  records (``runs/``, ``doc/``, ``README.rst``); no input of the flow, the
  bench or the sign-off configuration.
* ``signoff run signoff/ercolano.toml --record --out build/signoff-record``
  on that build wrote ``runs/signoff.csv`` (commit ``5593eb7``) and gave
  ``SIGNOFF PASS``: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, record.
* ``signoff run signoff/ercolano.toml --release --out
  build/signoff-release`` on the same build, from a checkout of ``5593eb7``,
  gave::

    SIGNOFF PASS ercolano: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

  ``lock`` is not applicable in the build's checkout, which has no locked
  copy beside it to compare with; ``signoff lock`` in the working checkout
  gives ``LOCK PASS``. ``frozen`` and ``rebuilt`` have no entries in the
  configuration, ``antenna`` has no rule on this kit, and ``levels`` has no
  hardened block inside.
* The project's own checks (``make own-checks``) passed, 7 of 7: scan shift
  of all 8 chains, four-state reset, clock tree, SLVT share, views, boundary
  arcs at SS, TT and FF, and two abutted instances from the views.

Figures
-------

The figures of run ``full-4`` (run record *First complete sign-off run*)
that differ from release 1.1's, in the order of the README's targets table.
Every other target reads as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Release 1.1
   * - RTL coverage, lines and branches
     - 100% and 99.4% (bench of 1.0)
     - 100% and 100%
   * - Setup at SS
     - +24.6 ps
     - +24.2 ps
   * - Hold at SS, TT and FF, both modes
     - +14.6, +9.4 and +4.5 ps
     - +24.5, +15.6 and +7.3 ps
   * - Hold inside a copy in flat timing of two abutted copies
     - +2.8 ps at FF, no miss
     - +23.3 and +6.6 ps at SS and FF, no miss
   * - Scan shift at 100 MHz
     - setup +6,332 ps with ``scan_en`` held at 1, hold +4.5 ps
     - setup +3,052 ps at SS with ``scan_en`` timed, hold +7.3 ps at FF
   * - ``clk`` insertion and skew at SS
     - 294.0 ps and 32.4 ps
     - 294.2 ps and 33.0 ps
   * - Chain register latencies, spread at SS and FF
     - 19.5 ps and 18.3 ps
     - 19.2 ps and 18.2 ps
   * - Port registers against their clock's mean, sign-off and own check
     - 21.3 ps and 17.1 ps
     - 26.6 ps and 17.3 ps
   * - Clock pin slew at TT
     - 19.6 ps
     - 19.8 ps
   * - Signal slew at SS and FF
     - 250.5 ps and 212.9 ps
     - 253.1 ps and 214.4 ps
   * - SLVT share of cells
     - 18.9% (8,660 of 45,826)
     - 18.9% (8,660 of 45,828)
   * - Placed cells
     - 46,001
     - 46,003
   * - Liberty views against the block's own timing at SS, TT and FF
     - within 2.6, 2.3 and 2.2 ps, func only
     - within 2.4, 2.2 and 2.0 ps, func and shift
   * - Two abutted instances from the views
     - setup +515.2 ps, hold +174.8 and +86.4 ps
     - setup +518.8 ps at SS, hold +176.6 ps at SS and +87.2 ps at FF

Views built
-----------

``make views`` wrote these from ``6_final.odb`` of the run into
``build/views/``. None of them is committed; the command above rebuilds
them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ercolano.gds``
     - layout (64.2 MB)
   * - ``ercolano.lef``
     - abstract, 112.050 by 178.740 um, 601 pins, supply pins on M7,
       obstructions on M1 to M7
   * - ``ercolano_SS_late.lib``, ``ercolano_SS_early.lib``, and the same for
       TT and FF
     - Liberty views, each corner written in a session of its own; late for
       max paths, early for min paths
   * - ``ercolano.v``
     - netlist
   * - ``ercolano.spef``
     - parasitics of the routed block
   * - ``ercolano_func.sdc``, ``ercolano_shift.sdc``
     - constraints in each mode
   * - ``ercolano_chain_pins.txt``
     - layer and height of every ``chain_in`` and ``chain_out`` pin

How to read them is in the integration notes, section Views. These views
keep the names and the plain supply pins they were released with. The
views revision of release 1.1 and Compact 1.0 does not touch them.

Release 1.1
===========

Release 1.1 is release 1.0 with hold inside the block repaired to the 6 ps
that flat timing of two abutted copies calls for, ``scan_en`` timed in the
shift mode, and scan shift views. It is an ECO on 1.0's routed database
(``make eco1``, ``flow/eco1.tcl``, run ``eco1-full``), so the RTL, the
netlist's logic, placement, the clock tree, the pins and the outline are
1.0's. Release 1.0, its flow scripts, constraints and
``signoff/ercolano.toml`` stay as released, and ``make signoff`` still
builds it first.

The ECO slows three cells by one threshold-voltage flavour (``L`` to ``R``:
the ``scan_en`` port buffer and the two registers that launch the worst SRAM
inputs) and puts a ``BUFx2_ASAP7_75t_R`` on each of the port nets of
``scan_en`` and ``scan_in[5]``, in the places of filler cells. The router
could not route into 1.0's wires (run record *Release 1.1 hold ECO*), so
every signal net was routed again from its guides. No RTL or test change
was needed, so ``eco/`` holds no patch.

Commit and runs
---------------

* Run ``eco1-full`` built the ECO with ``make eco1`` from a clean clone of
  commit ``9ce8251`` on release 1.0's build (eight threads), and stopped in
  the final report on a missing SDC copy. The rest of the recipe, as
  committed in ``d4bd8dd`` (the copy, the final report and the GDS), was
  run by hand on its results, since no input of the stage had changed, and
  ``make views-eco1`` wrote the views.
* ``signoff run signoff/ercolano_eco1.toml --out build/signoff-eco1-a`` at
  ``d4bd8dd`` failed ``crossings`` (the resets in the shift mode, where
  ``test_mode`` bypasses their synchronizers and ``scan_en`` is now free,
  had no entry), ``frozen`` (an exception for filler cells that matched no
  change) and ``record``. Commit ``3f93163`` mends the configuration.
* ``signoff run signoff/ercolano_eco1.toml --record`` from a clean clone of
  ``3f93163`` beside the working checkout wrote the rows of
  ``ercolano-eco1`` in ``runs/signoff.csv`` (commit ``dc63841``) and gave
  ``SIGNOFF PASS ercolano-eco1: 30 passed; not applicable: antenna,
  rebuilt, levels, record``.
* ``--release`` from the same clone at ``dc63841`` gave::

    SIGNOFF PASS ercolano-eco1: 31 passed; not applicable: antenna, rebuilt, levels

  with ``lock``, ``record``, ``frozen`` and ``goals`` passing.
* ``make signoff`` from that clone at ``dc63841`` (run ``release-11``)
  found every stage built, since their inputs had not changed, and ran both
  sign-off configurations and the own checks of both databases, in
  69 minutes on eight threads, and ended with exit status 0::

    SIGNOFF PASS ercolano: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own checks: 8 passed, 0 failed
    SIGNOFF PASS ercolano-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    own checks: 8 passed, 0 failed

  Release 1.0's figures in it repeat run ``full-4``. It rebuilt no stage,
  so it shows that the committed files sign the built databases off, not
  that a build from nothing repeats them.
* Two later runs of ``make signoff`` at ``4a9454f``, each from a clean clone
  with a build folder of its own, show that (run record *Both releases
  rebuilt by make*). Run ``fresh-1`` built release 1.0 from an empty build
  folder to a ``6_final.odb`` with the same bytes as the one signed off
  above, with ``SIGNOFF PASS`` (29 passed, ``record`` passing; ``lock``
  N/A there) and the own checks 8 of 8. Run ``eco1-make`` started from
  release 1.0's built stages and built the ECO by make, its whole recipe
  for the first time, to a ``6_final.odb`` with the same bytes as run
  ``eco1-full``'s, with ``SIGNOFF PASS ercolano-eco1: 30 passed`` (``record``
  and ``goals`` passing, ``lock`` N/A there) and the own checks 8 of 8, in
  3 h 18 min. Run ``fresh-1`` went on
  to build the ECO from its own release 1.0 database, to a ``6_final.odb``
  with the same bytes as run ``eco1-full``'s, 5 h 27 min after it started;
  its sign-off gave ``SIGNOFF PASS ercolano-eco1: 30 passed`` (``record``
  and ``goals`` passing, ``lock`` N/A) 5 h 46 min after the start. So one
  ``make signoff`` from nothing has built and signed off both releases; its
  own checks of the ECO had not ended when this note was written.
* ``signoff run signoff/ercolano.toml --release`` from the same clone at
  ``dc63841`` gave ``SIGNOFF PASS ercolano: 30 passed; not applicable:
  frozen, antenna, rebuilt, levels``, with ``lock`` passing.
* Own checks of the ECO's database and views (``make own-checks`` with the
  ECO's results, ``VIEW_MODES="func shift"``): 8 of 8, with flat timing of
  two abutted copies reading hold +6.6 ps inside a copy at FF in both
  modes, no miss.

Figures
-------

From sign-off of ``signoff/ercolano_eco1.toml``. The README's targets table
has every target, and section *Release 1.0* the figures of 1.0 that differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold at FF, func and shift
     - +4.5 ps (1.1's shift mode on 1.0's database: -2.7 ps)
     - +7.3 ps (goal at least +6 ps)
   * - Setup at SS, func
     - +24.6 ps
     - +24.2 ps (goal at least +19.6 ps)
   * - Hold inside a copy, flat timing of two abutted copies at FF
     - +2.8 ps
     - +6.6 ps
   * - Cells added, resized, moved, removed
     -
     - 2, 3, 0, 0
   * - Clock pin slew at TT, signal slew at SS
     - 19.6 ps, 250.5 ps
     - 19.8 ps, 253.1 ps
   * - Static IR drop, VDD
     - 1.76%
     - 1.76%

Views built
-----------

``make views-eco1`` writes into ``build/views-eco1/`` the same files as
release 1.0's ``build/views/``, from the ECO's database, and beside them
``ercolano_shift_SS_late.lib``, ``ercolano_shift_SS_early.lib`` and the same
for TT and FF: the scan shift views, with the arcs of ``scan_in``,
``scan_out`` and ``scan_en`` against ``clk`` and ``hclk`` at 100 MHz.
``ercolano_shift.sdc`` is the matching mode. How to read them is in the
integration notes, sections *Which views to integrate* and *Views*. Since
the views revision below, every Liberty view has ``pg_pin`` groups for
``VDD`` and ``VSS``.

Views revision
--------------

The views were written again from the signed-off database of run
``eco1-full``, in a build folder of their own, with ``flow/views_name.py``
of commit ``92e4713``. Release 1.1 keeps the cell name ``ercolano``, so its
file names, Liberty library and cell, LEF macro, netlist module and GDS top
cell are as before. Every Liberty view now has a ``voltage_map``,
``pg_pin`` groups ``VDD`` and ``VSS``, and ``related_power_pin`` and
``related_ground_pin`` on every signal pin and bus. The GDS library is
named ``ercolano`` instead of ``LIB``, and the via cells that the layout
generated carry the prefix ``ercolano_`` (``ercolano_VIA_VIA12``). First
twelve characters of ``sha1sum``:

.. list-table::
   :header-rows: 1

   * - File
     - sha1
   * - ``ercolano.gds``
     - ``e453e220fe74``
   * - ``ercolano.lef``
     - ``138bf673d2fb``
   * - ``ercolano.v``
     - ``2cc554da8498``
   * - ``ercolano.spef``
     - ``6e49fe730810``
   * - ``ercolano_func.sdc``
     - ``0587019318c4``
   * - ``ercolano_SS_late.lib``
     - ``5587924db25a``

The database is unchanged. ``git diff --stat 0c35667 -- $(make -s
release-inputs)`` is empty, and so is the same diff against ``012f7cb``,
the commit of run ``rebuild-3``. The timing of the views is unchanged too.
``report_dcalc`` gives the same on six arcs, and the texts are equal once
the renaming is undone, except that the shift Liberty views order their
pins and arcs differently from run to run, as they did before. The views
check passes with 0 misses, and read together with Compact 1.0's views
(``make check-view-parts``) they have 65 names of their own and 0 misses.
``make check-views-bad`` caught its 9 cases.

Compact 1.0
===========

Compact 1.0 is the first release of the compact part, level
``ercolano_compact``: the frozen RTL (``aad97f0``, ``LANES = 2``) and release
1.0's synthesized netlist, the same bytes, in a die of 104.112 by 166.050 um
(17,287.8 um², 13.7% less than release 1.1's) at 65% starting utilization.
It is a flow variant of its own (``FLOW_VARIANT = compact``, hook scripts
in ``flow/compact/`` where they differ from release 1.0's) with its own
configuration, ``signoff/ercolano_compact.toml``, which includes the locked
limits of ``ercolano_compact`` and adds goals of hold at least 6 ps and
static IR drop at most 2%. Its function, ports, port budgets, clocks, modes,
scan chains and software are release 1.1's; its floorplan is the block
plan's subsection *Compact derivative*, and the integration notes have a
section *Compact part*. Releases 1.0 and 1.1 are untouched: no file that a
stage of theirs hashes, nor their sign-off configurations, checks, bench or
RTL, differs from commit ``4a9454f`` (``git diff --stat 4a9454f -- $(make
-s release-inputs)`` was empty at ``1cbd49c``, when the list held releases
1.0 and 1.1 alone), and ``make signoff`` from an empty build
folder at ``012f7cb`` (run ``rebuild-3``) built both to the same database
bytes and signed both off again, with ``record`` passing and own checks 8
of 8 for each.

Commit and runs
---------------

* Run ``compact-3``: ``make signoff-compact`` from a clean clone of commit
  ``0c35667`` with a build folder of its own, eight threads, 1 h 58 min,
  from synthesis to views, sign-off, own checks and the floorplan check,
  exit status 0. Its synthesized netlist is release 1.0's, the same bytes,
  and its placement the same bytes as runs ``compact-1`` and
  ``compact-2``. Its own sign-off run gave ``SIGNOFF PASS
  ercolano_compact: 29 passed``, with ``record`` passing against the rows
  of ``compact-2``.
* ``signoff run signoff/ercolano_compact.toml --record`` from a clean clone
  of ``012f7cb`` beside the working checkout, on that build, wrote the rows
  of ``ercolano_compact`` in ``runs/signoff.csv`` and gave ``SIGNOFF PASS
  ercolano_compact: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, record``, with ``lock`` passing.
* ``--release`` from the same clone at ``1cbd49c``, which adds those rows, gave::

    SIGNOFF PASS ercolano_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  with ``lock``, ``record`` and ``goals`` passing.
* Own checks of the compact database and views: 8 of 8. Scan shift of all
  8 chains, four-state reset, the clock check (insertion 271.2 ps and skew
  43.8 ps at SS, chain registers within 25.0 ps of each other, every port
  register within 20.7 ps of its clock's mean), SLVT share, views,
  boundary arcs at SS, TT and FF in both modes, two abutted compact copies
  from the views, and flat timing of two abutted compact copies (no hold
  miss inside a copy: +11.2 ps at SS and at FF, both modes).
* The compact floorplan check (``make check-floorplan CHECK_VARIANT=compact``)
  passes on the final database, 0 failures, and fails on its two bad
  inputs as it must.
* Runs ``compact-1`` (commit ``b4136e6``) and ``compact-2`` (commit
  ``511a3d2``) came first. Each missed one item of the own clock check:
  compact-1 had the chain registers 35.5 ps apart, and compact-2 the west
  chain port registers +33.8 ps from the ``clk`` mean at SS. Their records
  and the two fixes of the tree are in ``runs/compact-full.rst``.

Figures
-------

From sign-off of ``signoff/ercolano_compact.toml`` (run ``compact-3``) and the
own checks on its database and views, beside release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Compact 1.0
   * - Die
     - 112.050 x 178.740 um, 20,027.8 um²
     - 104.112 x 166.050 um, 17,287.8 um² (goal at most 17,300)
   * - Placed cells
     - 46,003
     - 46,974
   * - Setup at SS, func
     - +24.2 ps
     - +6.1 ps
   * - Hold at SS, TT and FF, func and shift
     - +24.5, +15.6 and +7.3 ps
     - +12.1, +13.0 and +11.2 ps (goal at least 6)
   * - Hold inside a copy, flat timing of two abutted copies
     - +23.3 ps at SS, +6.6 ps at FF
     - +11.2 ps at SS, +11.2 ps at FF
   * - Static IR drop
     - 1.76% VDD, 1.73% VSS
     - 1.33% VDD, 1.56% VSS (goal at most 2%)
   * - clk insertion and skew at SS
     - 294.2 ps, 33.0 ps
     - 271.2 ps, 43.8 ps
   * - Chain registers, spread at SS
     - 19.2 ps
     - 25.0 ps
   * - Port registers from the clk mean, worst at SS
     - 17.3 ps
     - +20.1 ps (west chain)
   * - Clock pin slew at TT, signal slew at SS
     - 19.8 ps, 253.1 ps
     - 22.0 ps, 249.9 ps
   * - SLVT share
     - 18.9%
     - 18.1%
   * - Wire length
     - 256,938 um
     - 261,618 um
   * - Power at the workload
     - 52.2 mW
     - 52.2 mW

Views built
-----------

``make compact-views`` (part of ``make signoff-compact``) writes into
``build/views-compact/`` the same files as release 1.1's
``build/views-eco1/``, from the compact database, named after the part:
GDS (``ercolano_compact.gds``), LEF of the compact outline (104.112 by
166.050 um, 601 pins), early and late Liberty at SS, TT and FF in func and
in shift (``ercolano_compact_SS_late.lib``,
``ercolano_compact_shift_SS_late.lib`` and so on), netlist, SPEF,
``ercolano_compact_func.sdc``, ``ercolano_compact_shift.sdc`` and the chain
pin order. The LEF macro, the Liberty library and cell, the netlist module
and the GDS top cell are all ``ercolano_compact``, so a chip can hold this
part beside release 1.1.

Views revision
--------------

Compact 1.0 was released with views under release 1.1's names, macro
``ercolano`` and plain supply pins. The views were written again from the
signed-off database of run ``compact-3``, in a build folder of their own,
with ``flow/views_name.py`` of commit ``92e4713``. Every file and the
names inside it now carry the cell name ``ercolano_compact``, including the
SDC's ``current_design`` and the SPEF's ``*DESIGN``. The GDS library is
named ``ercolano_compact`` instead of ``LIB``, and the via cells that the
layout generated carry the prefix ``ercolano_compact_``. Every Liberty view
has a ``voltage_map``, ``pg_pin`` groups ``VDD`` and ``VSS``, and
``related_power_pin`` and ``related_ground_pin`` on every signal pin and
bus. First twelve characters of ``sha1sum``:

.. list-table::
   :header-rows: 1

   * - File
     - sha1
   * - ``ercolano_compact.gds``
     - ``eb23f4f8e622``
   * - ``ercolano_compact.lef``
     - ``7174eb2b36ff``
   * - ``ercolano_compact.v``
     - ``f072510a04ec``
   * - ``ercolano_compact.spef``
     - ``0b0f5781a84a``
   * - ``ercolano_compact_func.sdc``
     - ``f18fa29c8a0b``
   * - ``ercolano_compact_SS_late.lib``
     - ``6cf476a427b1``

The database is unchanged. ``git diff --stat 0c35667 -- $(make -s
release-inputs)`` is empty, and so is the same diff against ``012f7cb``.
The timing of the views is unchanged as well, as for release 1.1
(``report_dcalc`` on six arcs, texts equal once the renaming is undone,
but for the order of pins and arcs in the shift Liberty views). The views
check passes with 0 misses, and ``make check-view-parts`` on this part and
release 1.1 passes with 65 names of their own and 0 misses.

Speed grade 1.0
===============

Speed grade 1.0 is the routed ``ercolano_fast`` block of run ``fast-1``: the
frozen RTL at 833 ps (1.2 GHz) in release 1.1's outline, with release 1.1's
signal pins and M7 supply pins, so that the chip can place either grade in
the same row. ``make signoff-fast`` built it from a clean clone of
``92e4713`` in 2 h 5 min (detailed routing 57 min); the clone was brought to
``60704af`` before its last-fix stage, and the files that changed are inputs
of that stage alone. Sign-off with ``--record`` gave SIGNOFF PASS (28
passed), and ``--release`` from a clean clone beside the working checkout at
``2934387`` gave ``SIGNOFF PASS ercolano_fast: 30 passed``, with lock, goals
and record passing. The own checks passed 8 of 8, and so did the drop-in check and the
floorplan check.

Setup at SS is +3.3 ps (``ref_tdata[11]`` into the walker), hold +19.6,
+18.6 and +8.9 ps at SS, TT and FF in both modes, and the flow's own report
reads the same figures (picture ``runs/routed-fast.png``, run ``fast-1``). Power at the workload is 55.9 mW, and static IR
drop 1.887% on VDD and 1.853% on VSS at ``u_tag0``, under the grade's 1.9%
goal by 0.013 points. The power check needed the workload to run at the
grade's period (``power.workload`` with ``+period_ns=0.833``), since the
bench otherwise runs the first clock of the design file at 909 ps.

The grade's weaknesses are its thin margins: +3.3 ps of setup on a port
path and 0.013 points of IR drop. The last fix found nothing to do on the
routed database (setup +4.6 ps, hold +8.9 ps as it read them), so its
rounds were exercised only by the probe at global route. Its hook scripts
repeat parts of the compact derivative's (``flow/fast/modes.tcl``, the
flavour procedures of ``flow/fast/eco.tcl``).

Known weaknesses
================

``signoff/pending`` is empty, and sign-off and the own checks pass for
every released part. What follows is known and left open, part by part.

Every released part
-------------------

These hold for releases 1.0 and 1.1 and for Compact 1.0, which share the
RTL, the bench and the SRAM models.

* Mutant 26 of the default draw (an inverted dose row bit in the emitter's
  fill, ``rtl/cax_emitter.sv`` line 366) survives. No test at the ports can
  see it. A hit reads that byte an even number of flips after loading it,
  and a fill can only write the flipped bit into a byte that no hit reads.
  ``make formal-emitter`` proves both halves at the emitter's ports against
  a copy with the mutant, and shows that the same flip in byte 3 is caught
  (run record *Mutants: survivors of four draws*). That no later hit reads
  such a byte from the bank is still argued, not proved.
* Mutant 5 of the draw with seed 11 (and 97 of seed 12, the same fault) in
  ``rtl/cax_cdc.sv`` line 105 survives. The interface specification gives
  the outcome of both resets during a configuration transfer, and
  ``test=fabric_reset`` checks it at ``clk`` periods up to 12 ns. The clear
  that the mutant removes only matters when ``rst_n`` rises before
  ``hresetn``, and there it picks between the two outcomes that the
  specification allows and that the RTL itself gives at nominal clocks
  (same run record, section *Both resets*).
* Mutant 30 of the draw with seed 13 survives. The lookup holds one
  placement fewer while ``shot_tready`` is low, a capacity that the
  specification does not give.
* A build with ``LANES`` = 1, which the block plan allows, is not made by
  the flow and not run by the bench or by CI.
* The fabric reset's clears of ``STATUS`` bit 2 and of the ``CORE_CONFIG``
  fields as the slave holds them (``rtl/cax_cdc.sv`` lines 302 to 305), and
  of the error events just arrived (line 309), are each seen by no test:
  with any one of them taken out, the twelve bench runs and ``make
  check-reset`` still pass. Whether an output can show the last one was not
  worked out. The four-state reset check catches the same fault on
  ``HITS``, ``MISSES`` and ``SHOTS`` (lines 306 to 308).
* The SRAMs are the platform's fake macros with typical timing only, so
  paths that touch them, their power and the IR drop at them are estimates.
* No dynamic IR drop, electromigration or ATPG was run, and the scan chains
  were checked for shift only.
* No Liberty view has an arc on ``test_mode``, and the functional views
  have none on ``scan_en``. The shift views of release 1.1 and Compact 1.0
  carry the ``scan_en`` arcs.

Release 1.0
-----------

* Hold inside the block keeps 4.5 ps at FF, under the 6 ps target, and flat
  timing at the chip may read a few picoseconds worse (integration notes,
  section *Estimates and what was not run*). Release 1.1 has +7.3 ps.
* Its views have no ``pg_pin`` groups and no shift views. They keep the
  names and supply pins they were released with, and ``make check-views``
  leaves their names and supply pins out and says so.

Release 1.1
-----------

* Its worst hold, +7.3 ps at FF, is an SRAM input (``u_chain`` into the
  west shot bank's write data), whose timing is the fake macro's typical
  view.
* The views check holds the pins, the area and the early against the late
  tables for the functional Liberty views. The shift views it only reads
  in OpenSTA and Yosys, and their names and supply pins are checked with
  the rest. The boundary and abutment checks time the shift views too, and
  their 11 bad-input cases were caught on the ECO's views.

Compact 1.0
-----------

* The last fix on the routed database (``flow/compact/eco.tcl``) has two
  weaknesses that a probe on a trial's global-route database with
  estimated wires showed, and that the routed runs did not meet (one swap
  in ``compact-1``, none in ``compact-2`` and ``compact-3``). It reads the
  flow's constraints and then each mode's files over them, and such a
  session once stopped in OpenSTA (``ORD-2018``, and a crash with two
  threads) in a later timing update. Its hold rounds may slow a register,
  which then needs more hold time at its own inputs. With 582 endpoints
  under target on the probe, the rounds made hold worse (-66.7 to
  -79.9 ps at FF). A version that leaves registers and clock cells alone
  and reads the modes alone was tried on the probe, but it was not
  committed for the compact part, since it would have changed the stage of
  the signed-off run. The speed grade's last fix (``flow/fast/eco.tcl``)
  works that way.
* Setup at SS keeps +6.1 ps in run ``compact-3``, where run ``compact-2``
  kept +19.5 ps from the same placement with a slightly different tree.
  The worst path lies inside lane 0's dose pipeline, away from the
  registers whose clocks moved, so routing alone moves this figure by
  about 13 ps.
* ``signoff run`` refuses a second ``[limits]`` value for a key that the
  included locked limits set, even a tighter one, so the 2% on IR drop is
  a ``[[goal]]`` on sign-off's ``ir_drop_pct`` figure.
* The part's hook scripts repeat parts of release 1.0's
  (``flow/compact/pins.tcl``, ``macros.tcl``, ``eco.tcl``, and the
  ``slow_latency`` procedure of ``cts_post.tcl``), because the released
  scripts stay byte for byte as they were.

Views of every part
-------------------

These come with the views revision of release 1.1 and Compact 1.0, and the
speed grade's views are written the same way.

* The shift Liberty views do not rebuild to the same bytes, because
  ``write_timing_model`` orders their pins and arcs differently from run to
  run, as before the revision. Their timing is the same.
* The prefixed GDS names reach 49 characters
  (``ercolano_compact_VIA_via1_2_42120_18_1_1170_36_36``), over the 32 of
  classic GDSII. The flow's own via names already reach 32. A reader that
  holds to the classic limit would cut or refuse them.
* The GDS library is named after the cell instead of ``LIB``, the name
  that the flow writes.

Two weaknesses of the released views are closed by the revision. The
Liberty views of release 1.1 and Compact 1.0 had no ``pg_pin`` groups, and
the compact part's views kept the macro name ``ercolano``, so a chip could
not hold both parts without renaming one set.
