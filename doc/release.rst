==========================
Ercolano-CAX release notes
==========================

Release 1.0 is the routed ``ercolano`` block of run ``full-4`` and its
hand-off views. Release 1.1 is an ECO on release 1.0's routed database, with
views of its own; it is the release to integrate (section *Release 1.1*).
Compact 1.0 is the same RTL in a smaller outline, level
``ercolano_compact`` (section *Compact 1.0*).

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

The figures of the release are the README's targets table and
``runs/signoff-full.rst`` (run ``full-4``).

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

How to read them is in the integration notes, section Views.

Open items and limits of the release
------------------------------------

No target is open and ``signoff/pending`` is empty. What the release does
not cover, or covers only as an estimate:

* The SRAMs are the platform's fake macros with typical timing only, so
  paths that touch them, their power and the IR drop at them are estimates.
* Hold inside the block keeps 4.5 ps at FF in sign-off; flat timing at the
  chip may read a few picoseconds worse (integration notes, Estimates and
  what was not run).
* No dynamic IR drop, electromigration or ATPG was run; the scan chains were
  checked for shift only.
* The Liberty views have no arcs on ``scan_en`` and ``test_mode`` and no
  ``pg_pin`` groups.
* Mutant 26 of the sign-off run (an inverted dose row bit in the emitter's
  fill) survives the bench.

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

From sign-off of ``signoff/ercolano_eco1.toml``; the README's targets table
has every target with release 1.0's figure beside it.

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
integration notes, sections *Which views to integrate* and *Views*.

Open items and limits of the release
------------------------------------

``signoff/pending`` is empty. Known and left open:

* Mutant 26 of the default draw (an inverted dose row bit in the emitter's
  fill) survives. ``make formal-emitter`` proves that it changes no port of
  the emitter, so no bench at the ports can catch it.
* Mutant 5 of the draw with seed 11 (97 of seed 12 is the same fault)
  survives. The clear that it removes only chooses between two outcomes of
  both resets during a configuration transfer, which the interface
  specification allows and the RTL itself gives (run record *Mutants:
  survivors of four draws*,
  section *Both resets*).
* Mutant 30 of the draw with seed 13 survives: the lookup holds one
  placement fewer while ``shot_tready`` is low, a capacity that the
  specification does not give.
* The SRAMs are the platform's fake macros with typical timing only, so
  paths that touch them, their power and the IR drop at them are estimates.
  Sign-off's worst hold of release 1.1 is such a path (``u_chain`` into the
  west shot bank's write data).
* No dynamic IR drop, electromigration or ATPG was run; the scan chains were
  checked for shift only. The Liberty views have no arc on ``test_mode`` and
  no ``pg_pin`` groups.
* The views check (``make check-views``) reads the functional Liberty views
  alone; the boundary and abutment checks read the shift views too, and
  their 11 bad-input cases were caught on the ECO's views.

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
-s release-inputs)`` is empty), and ``make signoff`` from an empty build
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
``build/views-eco1/``, from the compact database: GDS, LEF of the compact
outline (104.112 by 166.050 um, 601 pins), early and late Liberty at SS, TT
and FF in func and in shift, netlist, SPEF, ``ercolano_func.sdc``,
``ercolano_shift.sdc`` and the chain pin order. The macro keeps the name
``ercolano``.

Open items and limits of the release
------------------------------------

``signoff/pending`` is empty: sign-off and the own checks pass. Known and
left open:

* The limits of release 1.1 that this note lists under *Release 1.1* (the
  three surviving mutants, the fake SRAMs with typical timing only, no
  dynamic IR drop, electromigration or ATPG, views without ``pg_pin``
  groups) hold for the compact part too.
* The views keep the macro name ``ercolano``.
* The last fix (``flow/compact/eco.tcl``) may slow a register and so raise
  that register's own hold requirement, and it reads each mode over the
  flow's constraints; a probe on a trial database showed both (README,
  section *Status*). It swapped nothing in runs ``compact-2`` and
  ``compact-3``.
* Setup at SS keeps +6.1 ps. Run ``compact-2``, from the same placement
  with a slightly different tree, kept +19.5 ps, so routing alone moves
  this figure by about 13 ps; the worst path lies inside lane 0's dose
  pipeline.
