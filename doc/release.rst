=============================
Ercolano-CAX release 1.0
=============================

Release 1.0 is the routed ``ercolano`` block of run ``full-4`` and its
hand-off views.

Commit and run
==============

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
===========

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
====================================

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

The ECO slows three cells by one threshold-voltage flavour (``L`` to ``R``)
and puts a ``BUFx2_ASAP7_75t_R`` on each of the port nets of ``scan_en``
and ``scan_in[5]``, in the places of filler cells. The router could not
route into 1.0's wires (run record *Release 1.1 hold ECO*), so every signal
net was routed again from its guides.

Release 1.1 is not signed off yet. The ECO routed clean in run
``eco1-full`` with hold at +7.3 ps at FF in both modes and setup at
+24.2 ps at SS in the ECO session, but its final report stopped on a
missing SDC copy (now fixed in the Makefile), so the GDS, the views, the
sign-off of ``signoff/ercolano_eco1.toml``, its own checks and the release
verdicts were not run.
