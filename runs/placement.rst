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
the SRAMs and the full uncertainty. The flow's own report, which leaves
``scan_en`` and ``test_mode`` free, gives the same worst slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core, die
     - 110.970 x 177.660 um, 112.050 x 178.740 um
   * - utilization at the floorplan
     - 55.99%
   * - placed standard cells (taps aside)
     - 41,453, of which 7,410 scan flops and 175 clock gates
   * - standard cell area (taps aside)
     - 5,908 um²
   * - SLVT share of placed cells
     - 15.5% (6,428)
   * - setup WNS, TNS at SS, functional mode
     - +32.5 ps, 0
   * - hold WNS at FF, functional mode
     - +0.02 ps (72 hold buffers)
   * - setup and hold WNS, shift mode
     - +6,386 ps, +0.02 ps
   * - scan chains
     - seven of 1,019 or 1,020 flops in ``clk``, one of 272 in ``hclk``
   * - ``signoff run --early``
     - SIGNOFF PARTIAL (lock, placement, exceptions, constrained, sdc pass)

``make check-floorplan`` and ``make ci-place`` pass on this database. Runs
with identical inputs have differed by up to 5 ps in the worst slack, and
the synthesized area by 0.4 um², so figures within that spread are equal.

Worst paths
-----------

All paths meet at placement. The worst groups, each from one register
family to another:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Between them
   * - +32.5 ps
     - ``u_emitter/lane_weight_class``
     - ``u_lane[0].u_dose_lane/product``
     - 389 ps to reach the weight select (SDFHx1 106 ps, two inverters,
       BUFx5 to 43 loads, the select's OA211 at 126 ps), then the 8 by 6
       multiply (430 ps)
   * - +63.9 ps
     - ``u_lookup/queue_valid``
     - ``u_lookup/read_pointer``, ``head_word``
     - out to the emitter's take logic (five gates) and back into the
       lookup, then BUFx10 to 67 loads and the queue read mux
   * - +74.5 ps
     - ``u_lookup/tag0_write_address`` (``decide_set``)
     - ``u_lookup/decide_tag0``, ``lru``
     - BUFx10 to 63 loads, the compare with ``read_set``, and BUFx5 to 60
       loads into the merge of the allocated key
   * - +79.0 ps
     - ``u_lane[0].u_dose_lane/partial``
     - ``u_lane[0].u_dose_lane/index``
     - the last adder of the 9-tap sum, the shift by 8 and the clamp to 63
   * - +82.2 ps
     - ``shot_tready`` (410 ps outside)
     - ``u_emitter/shot_tdata``
     - the output register enables, fed straight from the port as the
       protocol requires

The RTL causes, for the designers:

* ``lane_weight_class`` is the class field (bits 61:60) of the emitter's
  registered shot-table word ``data_shot``, which sits in the north band
  (centre at y = 144 um), while both lanes were placed near y = 72 to
  79 um. Each class bit selects 72 bits of weights in its lane, so almost
  half of the stage goes into wire and buffering before the multiply
  starts. A copy of the class in each lane, registered there, or weights
  selected one stage earlier, would move that fan-out out of the multiply
  stage.
* The placement queue's pointer update waits for the emitter's take
  decision, which depends on ``queue_valid`` again, a combinational round
  trip between two units. A registered take, or a read pointer that
  advances from the emitter's own registered state, would cut it.
* The netlist names ``decide_set`` after the tag write address that it
  drives. It fans out to 63 loads, is compared with ``read_set``, and the
  match steers the merge of ``decide_key`` into all 60 bits of
  ``next_tag0`` and ``next_tag1``. The set match could be registered when
  the read stage is loaded, since both sets are known a cycle earlier.
  Together with the one-cycle hit decision and LRU update, which the
  specification requires, this is the lookup path to watch when the clock
  tree adds skew.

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
     - 56
     - 83
   * - ``u_lane[0]``
     - 71
     - 72
   * - ``u_lane[1]``
     - 77
     - 79
   * - ``u_chain``
     - 50
     - 80
   * - ``u_emitter``
     - 52
     - 144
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
