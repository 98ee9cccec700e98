First complete sign-off run
===========================

``make signoff`` rebuilt the block from a clean work folder (synthesis to
GDS in 72 minutes on eight threads, about half of it in detailed routing),
wrote the hand-off views and ran ``signoff run signoff/ercolano.toml --out
build/signoff-full`` whole, which took seven minutes. The verdict was::

  SIGNOFF FAIL ercolano (not signed off): 25 passed; failed: ir, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Figures by stage, as the flow sees them (both corners, ``scan_en`` and
``test_mode`` free):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow, markers
     - Cells
     - Cell area (um²)
   * - placement
     - +41.2 ps
     - +0.10 ps
     -
     - 41,426
     - 5,907
   * - clock tree and repair
     - +1.3 ps
     - +9.7 ps
     -
     - 47,859
     - 6,548
   * - global routing and repair
     - +1.3 ps
     - +10.0 ps
     - 0
     - 48,024
     - 6,560
   * - detailed routing
     -
     -
     - 12,261 after the first pass, 0 after the seventh
     -
     -
   * - final (extracted)
     - +6.5 ps
     - +0.4 ps
     -
     - 48,024
     - 6,560

The tree took 1,295 buffers, 606 dummy loads, 35 buffers ahead of clock
gates and 9 SRAM clock buffers, and repair added 4,460 hold buffers after
the tree and 165 after global routing.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional mode, SS, TT, FF
     - +10.7, +112.1, +167.2 ps
   * - hold slack, functional mode, SS, TT, FF
     - +15.7, +6.6, +1.6 ps
   * - ``clk`` latency and skew at SS
     - 256 ps, 35.9 ps
   * - port register skew
     - 21.1 ps
   * - clock pin slew at TT
     - 62.2 ps (limit 60)
   * - placed cells, cell area, utilization
     - 48,024, 6,560 um², 59.1%
   * - wire length, vias
     - 247.8 mm, 452,351
   * - router and DRC markers
     - 0 and 0 (18,173 markers of rules that stock blocks also break)
   * - power at the workload
     - 51.7 mW, of which 38.4 mW in the SRAMs
   * - static IR drop
     - 3.62% (VDD), 3.35% (VSS)

Our own clock check on the routed block (``make check-clock``, with the
flow's SPEF) gives 278 ps of insertion and 35.9 ps of skew at SS, the chain
registers within 13.2 ps of each other, and every port register within
8.8 ps of its clock's mean at SS and FF.

What failed
-----------

``electrical``: 28 pins over the 320 ps slew limit at SS and TT, 39 at FF::

  fail slew/func/SS: 28 pins over; worst u_emitter/_08874_/A 0.3336 ns (at most 0.32), u_emitter/_08875_/A1 0.3335 ns (at most 0.32)

All of them hang on one net, ``u_emitter/net4886``, which has 85 loads on a
``BUFx10`` that placement repair inserted. The flow's estimate put its slew
just under the limit, and extraction just over. Slew repair now aims 20%
under the limit (``SLEW_MARGIN = 20``).

``clocks``: 16 clock pins at 62.2 ps of slew at TT, against 60::

  fail slew/func/TT: 62.187 ps (at most 60), u_lookup/g_slot[1].word[71]$_DFF_P_/CLK; 16 of 7430 pins over

The slot words of the lookup lie all over the unit, and the builder ends
each gated slot subtree in leaves of nine registers spread over 50 to 64 um
(31 leaves of the tree span more than 30 um). The post-tree hook now splits
such a leaf in two, each half driven from its own centre.

``ir``: 3.62% on VDD and 3.35% on VSS, both at ``u_tag1``, against 3%::

  fail drop/VDD: 3.6197 % (at most 3), 22.8 mV at u_tag1/g_macro.u_macro (60.178, 44.736)

The standard cells see at most 1.4% (8.6 mV, next to the register files).
Each ``fakeregfile_64x64`` draws 6.1 mW by its Liberty view at the
workload, and sign-off adds the 1.5 mW of the specification on top, so the
pair of register files draws 15 mW at the centre of the block. Only one VDD
and one VSS strap of the 5.4 um M5 grid cross ``u_tag1`` (two cross
``u_tag0``, which reads 3.1%). A finer M5 grid over the register files
would carry that current. It was not tried, because the grid is part of
the floorplan and a change there needs another full run with DRC.

``record``: ``runs/signoff.csv`` had no row yet. It is written by a run with
``--record``.

The project's own checks ran after sign-off. Scan shift (eight chains,
7,410 flops), reset, clock tree, SLVT share (17.2%) and abutment (setup
+483.5 ps at SS, hold +94.7 ps at FF across the seam) passed. The boundary
check failed at every corner::

  FAIL boundary at SS: 1992 arcs of 577 ports, 998 beyond 10 ps; worst setup -27.6 ps (shot_tkeep[21] setup rise), worst hold +50.3 ps (shot_tkeep[23] hold rise)

Every output arc of the views was about 5% slower than flat timing (27 ps
at SS, 18 at TT, 13 at FF for ``ref_tready``). The views had been written
with the SDC's OCV derates in force and with its output loads, and
``write_timing_model`` folds both into the arcs. ``flow/views_liberty.tcl``
now removes the derates after reading the SDC and leaves ``set_load`` out of
its copy. Views written again from this database agree within 3.1 ps on
setup, and output hold stays up to 23.0 ps optimistic (record *Liberty views
against flat timing*).

Second run
----------

With ``SLEW_MARGIN = 20``, the leaf split in ``flow/cts_post.tcl`` and the
views written without derates, ``make views`` rebuilt the block from
synthesis (``flow/config.mk`` is an input of every stage), and
``signoff run signoff/ercolano.toml --out build/signoff-full --record``
followed. It wrote ``runs/signoff.csv`` and gave::

  SIGNOFF OPEN ercolano (not signed off): 25 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack at SS, hold slack at FF
     - +10.7 ps, +1.6 ps
     - +6.2 ps, +1.3 ps
   * - pins over the 320 ps slew limit
     - 28 at SS and TT, 39 at FF
     - 12 at FF only (worst 330.3 ps)
   * - clock pin slew at TT
     - 62.2 ps on 16 pins
     - 60.8 ps on 8 pins
   * - IR drop
     - 3.62%
     - 3.62%
   * - boundary check, worst setup and hold
     - -27.6 ps, +50.3 ps
     - +3.0 ps, +22.9 ps
   * - placed cells, cell area
     - 48,024, 6,560 um²
     - 48,045, 6,563 um²

Both fixes helped and neither was enough. The hook split only one leaf, so
the rule (half perimeter over 30 um) misses the slot leaves as the builder
leaves them, and ``u_emitter/net4886`` is still one net of 85 loads, whose
slew the repair estimate puts under the margin. What remains stands in
``signoff/pending``. The boundary check's hold misses come from the model
writer, which gives each output one arc for setup and hold alike.

Run ``full-3``
--------------

``make signoff`` from a clean checkout of ``80beef0``, on a newly built
machine, with every fix of the closure work: fixed outline, clock gates
cloned by location, a fanout bound of 32 in repair, scan chains stitched by
clock gate, the SRAM power grids, and the ECO stage with a 6 ps hold target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree
     - 1,523 hold buffers; 57 more after global route
   * - global route
     - setup +0.1 ps, hold +10.0 ps (flow's estimate)
   * - detailed route
     - 0 violations after the last iteration
   * - ECO, before
     - setup +24.6 ps, hold +0.8 ps, 0 slew violations (extracted, both
       corners)

The ECO stage stopped with ``STA-2200``: a hold path that ends on an output
port gave the top instance, which has no name, as a cell to slow down.
Commit ``022d217`` skips it, and the stage was run again on the same routed
database: 3 swaps, hold +6.9 ps. In that session the setup figure after the
swaps read -664.2 ps on one endpoint. A new session on the written database,
with the same extracted parasitics, reads setup +24.6 ps at SS with the
worst path ``u_lookup/decide_key[48]`` to ``u_lookup/lru[32]``, so the
figure in the ECO session is stale timing after ``replace_cell``; the ECO
script's own figures after a swap are therefore not trusted, and the stage
is judged by the sign-off run that follows it. This is an open weakness of
``flow/eco.tcl``.

Sign-off of ``full-3``: ``SIGNOFF FAIL``, 24 passed; failed ``routing``
(Min_Area M2 13,296, Corner_Spacing M2 360, M3 2,362, M4 348 and more,
although the router ended with 0 violations), ``drc`` (V1.M2.EN.2 11,257,
M3.S.6 699, M2.S.6 121, V1.S.3 3, 17 wires missing from the GDS), ``lvs``
(the same 17 wires), ``ir`` (only because the pending rows were no longer
needed: the drop now passes) and ``record`` (figures changed). ``clocks``
and ``electrical`` pass. The cause of the routing and DRC markers was not
found. Own checks all pass: insertion 294.0 ps, skew 32.4 ps, chain spread
19.5 ps at SS; boundary within 2.6 ps at SS, TT and FF; abutment hold
+86.4 ps at FF; SLVT 18.9%.

Cause of the routing and DRC markers. ``flow/eco.tcl`` extracted the
parasitics and then wrote ``5_route.odb`` from the same session, and
``extract_parasitics`` drops the router's patches (the small shapes that
meet minimum area and via enclosure) from the database in memory. On the
flow's stock ``gcd`` design for the same platform, routed at four threads on
this machine, the DEF written from ``5_route.odb`` held 566 ``RECT`` patches,
and the DEF written from the same database after ``extract_parasitics``
held 59. Min_Area, corner spacing and ``V1.M2.EN.2`` are the rules that
those patches meet, and runs ``full-1`` and ``full-2``, whose final database
was written before any extraction, had none of these markers. Commit
``60c9f21`` moves the extraction into ``flow/eco_spef.tcl``, a session that
writes only the SPEF; the ECO session reads it and writes the database.
Whether the 17 wires missing from the GDS have the same cause is decided by
the next run.

Run ``full-4``
--------------

``make signoff`` from a clean checkout of ``60c9f21`` on this machine, with
NUM_CORES = 8. Every stage up to the ECO repeated ``full-3`` figure for
figure (1,523 and 57 hold buffers, global route +0.1 ps and +10.0 ps, 0
detailed-route violations after 1 h 47 min, the same 3 ECO swaps), as a run
at a fixed thread count should. The ECO session again printed -664.2 ps of
setup after its swaps, and sign-off read +24.6 ps on the written database.

Sign-off (``signoff run signoff/ercolano.toml --out build/signoff-full``)
gave ``SIGNOFF FAIL``: 28 passed, and only ``record`` failed, on the figures
that had moved since ``full-2`` (miss cost 9 cycles against 6, now measured
over the whole stream; setup +24.6 ps against +6.2 ps; wire length
256,947 um against 247,932 um). ``routing`` (0 violations, 0 opens, 0
shorts), ``drc`` (0 markers outside the 17 rules that stock blocks break; no
wire of the database missing from the GDS) and ``lvs`` pass, so the 17
missing wires of ``full-3`` had the same cause as its markers. ``--record``
on the same build wrote ``runs/signoff.csv`` and gave::

  SIGNOFF PASS ercolano: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` reads not applicable in that checkout only because the clean clone
has no locked copy beside it to compare; ``signoff lock`` in the working
checkout gives ``LOCK PASS``. The project's own checks (``make own-checks``)
gave 7 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-2``
     - ``full-4``
   * - setup slack at SS, hold slack at FF
     - +6.2 ps, +1.3 ps
     - +24.6 ps, +4.5 ps
   * - static IR drop, VDD and VSS
     - 3.62%, 3.35%
     - 1.76%, 1.73%
   * - clock pin slew at TT
     - 60.8 ps
     - 19.6 ps
   * - worst signal slew
     - 330.3 ps at FF
     - 250.5 ps at SS, 212.9 ps at FF
   * - boundary check, worst difference at SS (early and late views)
     - 22.9 ps (hold, late view only)
     - 2.6 ps
   * - hold buffers, post-tree repair and routing
     - 4,463 and 170
     - 1,523 and 57
   * - placed cells, cell area, utilization
     - 48,045, 6,563 um²
     - 46,001, 6,439 um², 58.5%
   * - power at the workload, SRAMs in it
     - 51.7 mW, 38.4 mW
     - 52.2 mW, 38.4 mW
   * - ``clk`` insertion and skew at SS (own check)
     - 278.1 ps, 35.9 ps
     - 294.0 ps, 32.4 ps
   * - SLVT share (own check)
     - 17.2%
     - 18.9%

Cause of the ECO session's stale figures
----------------------------------------

The ECO stage of ``full-3`` and ``full-4`` printed setup -664.2 ps and hold
+6.9 ps after its three swaps, where sign-off read +24.6 ps and +4.5 ps. We
repeated the session on ``full-4``'s ``5_4_routed.odb`` and its SPEF. The
same three swaps done one at a time, with ``worst_slack`` read after each,
gave setup +24.6 ps and hold +4.3 ps, so the swaps and the parasitics are
not the cause: ``replace_cell`` keeps each swapped instance's nets and their
SPEF networks, as a flavour swap changes no pin. In the stage's own order
(``find_timing_paths`` and ``slack_max`` on pins, then the swaps) the
figures went stale. ``sta::worst_slack_vertex max`` then named
``u_chain/g_directory[60].row[4]/SI`` at -664.2 ps, while
``report_checks -to`` that pin read +432.7 ps, and ``find_timing_paths``
found no endpoint under zero. After ``sta::arrivals_invalid`` the same
session read setup +24.6 ps and hold +4.3 ps. OpenSTA's incremental
worst-slack tracker had kept an endpoint slack from before the swaps. The
session reads both corners from the one SPEF, as sign-off does with its own
extraction, and its hold figure then lies 0.2 ps from sign-off's.

``flow/eco.tcl`` stays as released. The release 1.1 ECO
(``flow/eco1.tcl``) recomputes arrivals before every figure it steers by or
prints.
