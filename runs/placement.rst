Placement at 1.1 GHz
====================

``make place`` took the block from RTL to a legal placement with timing
repair in about ten minutes on eight threads: synthesis, floorplan with the
scan swap, macro and pin placement, taps and grid, global placement with
scan stitching, repair of slew and load, detailed placement and a last
setup and hold repair on the legal placement. The database is
``build/flow/results/asap7/ercolano/base/3_place.odb``.

Results
-------

Timing was read with the sign-off mode files in front of the block's
constraints, at SS with placement parasitics, ideal clocks, 5% OCV, 10% on
the SRAMs and the full uncertainty. The flow itself times with ``scan_en``
and ``test_mode`` free, without the case analysis of the mode files, and
reports +12.6 ps for the same family of paths. Its repair therefore works
with about 30 ps of margin against the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core, die
     - 110.970 x 177.660 um, 112.050 x 178.740 um
   * - utilization at the floorplan
     - 55.99%
   * - placed standard cells (taps aside)
     - 41,421, of which 7,410 scan flops and 175 clock gates
   * - standard cell area (taps aside)
     - 5,909 um²
   * - SLVT share of placed cells
     - 15.8% (6,545)
   * - setup WNS, TNS at SS, functional mode
     - +43.2 ps, 0
   * - the same, as the flow sees it
     - +12.6 ps, 0
   * - hold WNS at FF, functional mode
     - +0.18 ps (68 hold buffers)
   * - setup and hold WNS, shift mode
     - +6,394 ps, +0.08 ps
   * - scan chains
     - seven of 1,019 or 1,020 flops in ``clk``, one of 272 in ``hclk``
   * - ``signoff run --early``
     - SIGNOFF PARTIAL (lock, placement, exceptions, constrained, sdc pass)

``make check-floorplan`` and ``make ci-place`` pass on this database.

Worst paths
-----------

All paths meet at placement. The five worst groups, each from one register
family to another:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Between them
   * - +43.2 ps
     - ``u_emitter/lane_weight_class``
     - ``u_lane[0].u_dose_lane/product``
     - 266 ps of fan-out (SDFHx1, INVx4, BUFx6f to 10 loads, BUFx3 to 31),
       then the 4:1 weight select and the 8 by 6 multiply (540 ps)
   * - +80.7 ps
     - ``u_lane[0].u_dose_lane/partial``
     - ``u_lane[0].u_dose_lane/index``
     - the last adder of the 9-tap sum, the shift by 8 and the clamp to 63
       (650 ps of MAJ, OA and OR gates)
   * - +88.2 ps
     - ``u_lookup/queue_valid``
     - ``u_lookup/read_pointer``, ``head_word``
     - through the emitter's take logic and back into the lookup, then a
       fan-out of 53 to the queue read mux
   * - +96.9 ps
     - ``u_lookup/decide_key``
     - ``u_lookup/valid0``, ``valid1``, ``lru``
     - the 60-bit key compare (XNOR and AND tree, 280 ps), hit and victim,
       and a fan-out of 29 to the valid update of the set
   * - +99.3 ps
     - ``shot_tready`` (410 ps outside)
     - ``u_emitter/shot_tdata``, ``skid_shot``
     - the output register enables, fed straight from the port as the
       protocol requires

The RTL causes, for the designers:

* The lanes' weight select is driven by ``lane_weight_class`` in the
  emitter, which sits in the north band (centre at y = 143 um) while both
  lanes were placed near y = 72 to 80 um. One register bit selects 72 bits
  of weights in each lane, so a third of the stage goes into buffering
  before the multiply starts. A copy of the class register in each lane,
  or the selected weights registered one stage earlier, would move that
  fan-out out of the multiply stage.
* The placement queue's pointer update waits for the emitter's take
  decision, which depends on ``queue_valid`` again, a combinational round
  trip between two units. A registered take, or a read pointer that
  advances from the emitter's own registered state, would cut it.
* The key compare and the valid, LRU and victim update in one cycle is the
  specification's (requirement 4). It meets with 97 ps to spare, and it is
  the path to watch when the clock tree adds skew.

Layout
------

``runs/placed.png`` shows the placed block (supply nets hidden). The units
settled where the floorplan intended, apart from the lanes:

.. list-table:: Centre of each unit's cells
   :header-rows: 1

   * - Unit
     - x (um)
     - y (um)
   * - ``u_walker``
     - 31
     - 48
   * - ``u_context``
     - 37
     - 34
   * - ``u_lookup``
     - 57
     - 82
   * - ``u_lane[0]``
     - 71
     - 72
   * - ``u_lane[1]``
     - 77
     - 80
   * - ``u_chain``
     - 50
     - 79
   * - ``u_emitter``
     - 52
     - 143
   * - ``u_cdc``, ``u_ahb``
     - 84 to 87
     - 5 to 11

The floorplan table puts lane 0 towards ``u_shot0`` in the west; the placer
put both lanes east of the centre. Nothing is fenced yet, and timing does
not ask for it at placement.

What was not checked
--------------------

There is no clock tree yet, so every figure above uses ideal clocks. The
SRAM clock pins, the port register latencies and the 80 ps skew budget are
for the clock tree step. Routing, parasitics from extraction, IR drop and
sign-off slack were not run.
