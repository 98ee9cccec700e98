CI placement checks
===================

``make ci-place`` runs the flow through global placement and scan
stitching, then ``flow/check_place.tcl`` once in each mode. The check reads
the mode file and ``flow/ercolano.sdc`` as sign-off does, counts every
warning while reading (a name that matches nothing only warns), runs
OpenSTA's ``check_setup``, and checks that the macros are fixed, on the
manufacturing grid, inside the core and apart, and that every supply pin is
on its net and each grid is in one piece.

First run
---------

The functional mode failed with 3,891 items::

  FAIL supply pin u_emitter/place4191/VDD is not on a supply net
  FAIL supply pin scan_port_buffer_scan_out_0/VDD is not on a supply net
  FAIL check_setup found unconstrained or badly clocked points
    u_core_reset/first_stage$_DFF_P_/D
    u_fabric_reset/first_stage$_DFF_P_/D

The buffers that timing-driven global placement inserts, and the scan port
buffers of ``flow/scan_stitch.tcl``, had no supply connection, because the
stock flow runs ``global_connect`` only in its final report. The stitch
hook now ends with ``global_connect``.

The two reset synchronizer inputs are timed: OpenSTA reports the path from
``rst_n`` against its ``set_max_delay`` (646 ps of slack at placement), but
``check_setup`` still lists the endpoint because the port has no clock. The
check accepts an unconstrained endpoint only where the reset port drives it
through buffers alone, and prints a note for it.

The shift mode listed 4,717 unconstrained endpoints, every register behind
a clock gate among them. With ``scan_en`` held at 1, OpenSTA passes no
clock edge through an ICG whose SE is high, so those registers look
unclocked. Sign-off times them its own way, so in shift mode the check
leaves the endpoints to ``signoff run --early``, which CI runs next on the
same database, and still checks warnings, macros and supplies.

.. list-table::
   :header-rows: 1

   * - Mode
     - First run
     - After the fixes
   * - ``func``
     - 3,891 failures (supplies, two reset inputs)
     - pass, two notes for the reset inputs
   * - ``shift``
     - 4,717 unconstrained endpoints
     - pass, endpoints left to the early sign-off run

Floorplan check on a bad input
------------------------------

``flow/check_floorplan.tcl`` was run on a DEF of the globally placed block in
which ``chain_out[5]`` had been moved from the east edge to the north edge
(a scratch copy under ``build/``, read through ``CHECK_DEF``). It failed as it
should, with exit status 2::

  FAIL every port on its edge {chain_out[5] (north)}
  1 checks failed
  Error: check_floorplan.tcl, 317 floorplan check failed

On the unchanged database every check passes. Standard cells are not held
against the macros until the placement is legal, and the check prints
``NOT CHECKED`` for them on a globally placed database.
