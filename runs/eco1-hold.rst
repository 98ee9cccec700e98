Release 1.1 hold ECO
====================

Release 1.0 (run ``full-4``, commit ``60c9f21``) closes hold inside the block
at +4.5 ps at FF. Flat timing of two abutted copies (run record *Flat timing
of two abutted copies*) reads hold at most 1.7 ps worse than the block alone
at FF and 2.6 ps worse at one endpoint at SS, so the hold target inside the
block is the specification's floor of 6 ps. Release 1.1 also times
``scan_en`` in the shift mode (run record *scan_en in scan shift, and the
shift views*), and there ``scan_en`` misses hold by 2.7 ps at FF on scan
enables next to its port buffer. ``flow/eco1.tcl`` repairs both on 1.0's
routed database, and ``make eco1`` runs it as the flow variant ``eco1``.
The run that routed the ECO is ``eco1-full``.

How the ECO works
-----------------

The stage reads 1.0's ``6_final.odb`` and ``6_final.spef``, the parasitics
ahead of the constraints, as sign-off reads them. The port budgets count
from the register at the mean clock arrival, which the SDC picks from the
timing that it finds, so with the constraints read first the budgets counted
from another register and every port path moved by about 6 ps. The stage
switches between the two sign-off modes by reading each mode's files again
(``func.sdc`` and ``ercolano.sdc``, or ``eco1_shift.sdc``, ``ercolano.sdc``
and ``eco1_scan_en.sdc``). A first version that timed one merged mode with
``scan_en`` and ``test_mode`` free read -8.6 ps of hold at FF where sign-off
reads -2.7 ps, because the reset bypass paths of ``test_mode`` and the
functional paths met in one mode. Arrivals are recomputed before every
figure that the stage prints or steers by, since OpenSTA's worst-slack
tracker kept a stale endpoint slack after ``replace_cell`` in release 1.0's
ECO (run record *First complete sign-off run*, section *Cause of the ECO
session's stale figures*).

Every endpoint under 7 ps at SS or FF in either mode gets one change a round.
The data cell with the most setup slack (at least 40 ps at its output) goes
one threshold-voltage flavour slower. Where no cell can be slowed, a
``BUFx2_ASAP7_75t_R`` goes in front of the endpoint, or, on a path from an
input port, on the port's own net ahead of the port buffer, so that the
tree behind the port buffer keeps its wires. A buffer takes the place of
the nearest filler or decap cell that is wide enough, so no placed cell
moves. The stage repairs to 7 ps, 1 ps above the target, for the step from
its own figures to sign-off's.

Changes
-------

Endpoints under 7 ps before the changes, by class, as the ECO session reads
them on 1.0's database:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Port paths
     - Scan hops
     - SRAM inputs
     - Functional
   * - func, FF
     - 1, +4.5 ps (``scan_in[5]`` to ``u_chain/g_directory[60].row[4]/SI``)
     - 0
     - 2, +6.9 ps
     - 0
   * - shift, FF
     - 12, -2.7 ps (``scan_en`` to scan enables)
     - 0
     - 2, +6.9 ps
     - 0
   * - shift, SS
     - 2, +5.8 ps
     - 0
     - 0
     - 0

No scan hop and no functional path lies under 7 ps at SS or FF in either
mode. One round fixed every class at its cause:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Class
   * - ``L`` to ``R``
     - ``u_emitter/issue_dose_address[1]`` and ``[4]`` (``SDFHx1``), the
       launching registers of the two SRAM inputs
     - SRAM inputs
   * - ``L`` to ``R``
     - ``input398`` (``BUFx2``), the port buffer of ``scan_en``
     - port paths
   * - new ``BUFx2_ASAP7_75t_R``
     - ``eco1_hold_0`` on the net of port ``scan_in[5]``, 0.3 um from its
       port buffer at (49.032, 0.810) um
     - port paths
   * - new ``BUFx2_ASAP7_75t_R``
     - ``eco1_hold_1`` on the net of port ``scan_en``, 0.3 um from
       ``input398`` at (57.996, 0.540) um
     - port paths

The first versions of the stage buffered each scan enable under the target
instead, 20 buffers on the ``scan_en`` branches. Both put about the same
delay in front of the same pins, but the port net has one load and the
branches have up to 33.

Why the block is routed again
-----------------------------

The detailed router routes every net that has a global-route guide. On
release 1.0's database it could not route a few nets into the wires that
were there. Every run that kept 1.0's wires read markers over the whole die
in its first iteration (about 520, 850 and 1,160 at 30, 60 and 80%), and
then stopped with::

  [ERROR DRT-1231] Pin u_lookup/last_key\[44\]$_DFF_P_/SE does not have access point

The pin is a load of ``net6940``, a ``scan_en`` branch, 16 um from the
nearest change of the first versions and 20 um from those of the last. The
same stop came with the changed nets' wires kept (``eco1-x``), with the
fillers and decaps taken out, as they were when 1.0 was routed
(``eco1-y``), and on 1.0's database with nothing changed and one untouched
net guided (``eco1-z``, 517, 842 and 1,158 markers). It is therefore a
property of routing into 1.0's wires with this router, not of any change.

The stage now takes every signal wire out and routes the whole block again
from its guides: 1.0's guides for the nets that did not change and new ones
from incremental global routing for the four changed nets. Fillers and
decaps come out before detailed routing and go back after it, as in the
flow. Placement, the clock tree and every cell but the five above stay as
1.0 had them.

Figures
-------

The ECO session's figures after routing, from the SPEF that it extracted,
against sign-off of each configuration (``signoff run`` of
``signoff/ercolano.toml`` on 1.0's database and of
``signoff/ercolano_eco1.toml`` on the ECO's, ``--record``, from a clean
clone of commit ``3f93163``; ``report.json`` of each):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1.0's database)
     - After the changes, 1.0's parasitics
     - After routing, ECO session
     - After routing, sign-off
   * - setup at SS, func
     - +24.6 ps
     - +24.6 ps
     - +24.2 ps
     - +24.2 ps
   * - hold at FF, func
     - +4.5 ps
     - +7.4 ps
     - +7.3 ps
     - +7.3 ps
   * - hold at FF, shift
     - -2.7 ps
     - +7.4 ps
     - +7.3 ps
     - +7.3 ps
   * - hold at SS, func and shift
     - +16.0 and +5.8 ps
     - +24.7 ps
     - +24.9 ps
     - +24.5 ps in both

Sign-off's hold at FF now ends on an SRAM input,
``u_chain/shot_load_data[12]`` to ``u_shot0`` pin ``wd_in[12]``, at +7.3 ps
in both modes; 1.0's ended on ``scan_in[5]`` to
``u_chain/g_directory[60].row[4]/SI`` at +4.5 ps. No endpoint lies under
7 ps in the ECO session after routing, in any class. The router ended with
0 markers after its fourth iteration (18 after the third).

The flow's own final report of the ECO (``6_report``, commit ``d4bd8dd``)
reads hold +4.3 ps on the same SRAM input and setup +24.2 ps. It reads
one SPEF for both corners, which leaves fast-corner hold a few picoseconds
off; sign-off, and the ECO session with a SPEF read for each corner, read
+7.3 ps. The stage is judged by sign-off's figure only.

Before and after, by class and figure, with sign-off's figures unless the
row says otherwise. "Before" is release 1.0 (run ``full-4``, and the
1.1 shift mode on its database where the row says shift):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold at FF, port paths (ECO session)
     - +4.5 ps func (``scan_in[5]``), -2.7 ps shift (``scan_en``)
     - over 7 ps
   * - Hold at FF, SRAM inputs (ECO session)
     - +6.9 ps (2 endpoints)
     - +7.3 ps (sign-off's worst endpoint)
   * - Hold at FF, scan hops and functional paths (ECO session)
     - over 7 ps
     - over 7 ps
   * - Hold at FF inside a copy, flat timing of two abutted copies
     - +2.8 ps (own checks of 1.0 from a clean clone)
     - +6.6 ps in func and in shift, no miss
   * - Cells added, resized, moved, removed (sign-off ``frozen``)
     - 
     - 2, 3, 0, 0
   * - Placed cells
     - 46,001
     - 46,003
   * - Setup at SS, func
     - +24.6 ps
     - +24.2 ps
   * - Setup at SS, shift
     - +6,332 ps (``scan_en`` held)
     - +3,052 ps (``scan_en`` free with its budget)
   * - Clock pin slew at TT
     - 19.6 ps
     - 19.8 ps
   * - Signal slew at SS and FF
     - 250.5 and 212.9 ps
     - 253.1 and 214.4 ps
   * - Static IR drop, VDD and VSS
     - 1.76% and 1.73%
     - 1.76% and 1.73%
   * - ``clk`` insertion and skew at SS (own clock check)
     - 294.0 and 32.4 ps
     - 294.2 and 33.0 ps
   * - Power at the workload
     - 52.2 mW
     - 52.2 mW
   * - Wire length, vias
     - 256,947 um, 450,812
     - 256,938 um, 451,474

Routing every signal net again moved clock pin and signal slew by less than
3 ps, and left the IR drop where it was.

Sign-off
--------

Each run from a clean clone beside the working checkout, on the same build
folder:

.. list-table::
   :header-rows: 1

   * - Run, commit
     - Verdict
   * - ``signoff run signoff/ercolano_eco1.toml``, ``d4bd8dd``
     - ``SIGNOFF FAIL``: 28 passed; failed crossings (818 reset crossings
       in the shift mode with no entry), frozen (the ``FILLER_*`` exception
       matched no change) and record (no rows yet)
   * - the same with ``--record``, ``3f93163``
     - ``SIGNOFF PASS ercolano-eco1: 30 passed; not applicable: antenna,
       rebuilt, levels, record``
   * - the same with ``--release``, ``dc63841``
     - ``SIGNOFF PASS ercolano-eco1: 31 passed; not applicable: antenna,
       rebuilt, levels``
   * - ``make signoff`` (run ``release-11``), ``dc63841``
     - 1.0 ``SIGNOFF PASS`` (30 passed), own checks 8 of 8; ECO ``SIGNOFF
       PASS`` (31 passed), own checks 8 of 8; 69 min, no stage rebuilt
   * - ``make signoff`` (run ``eco1-make``), ``4a9454f``, a clone with
       release 1.0's built stages only
     - the ECO built by make, to the same ``6_final.odb`` bytes as
       ``eco1-full``; 1.0 ``SIGNOFF PASS`` (29 passed), own checks 8 of 8;
       ECO ``SIGNOFF PASS`` (30 passed, ``record`` passing), own checks 8
       of 8; ``lock`` N/A in both, as the clone had no locked copy beside
       it; 3 h 18 min (run record *Both releases rebuilt by make*)

From ``report.json`` of the ECO's ``--record`` run, the items of
``goals`` and ``frozen`` and the worst hold at FF (``slack``)::

  goals     hold_slack_ns 0.007268 (at least 0.006)
  goals     setup_slack_ns 0.024216 (at least 0.0196)
  frozen    ports 0 changes
  frozen    logic 0 changes
  frozen    clock_tree 0 changes
  frozen    pins 0 changes
  frozen    pin_order 0 changes
  frozen    outline 0 changes
  frozen    placement 0 changes
  slack     hold/func/FF 0.007268 ns (at least 0), u_chain/shot_load_data[12]$_DFFE_PP_/QN to u_shot0/g_macro.u_macro/wd_in[12]
  slack     hold/shift/FF 0.007268 ns (at least 0), u_chain/shot_load_data[12]$_DFFE_PP_/QN to u_shot0/g_macro.u_macro/wd_in[12]

Its figures ``cells_added``, ``cells_resized``, ``cells_moved`` and
``cells_removed`` are 2, 3, 0 and 0.

Runs
----

Each run used eight threads. The first iteration of detailed routing took
25 to 30 minutes in every run that kept 1.0's wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or change
     - Guides kept
     - Detailed routing
   * - ``eco1-dev``
     - target 8 ps, one merged mode, 2 buffers
     - every net, wires kept
     - 20% of the first iteration after 9 min 38 s; stopped by hand
   * - ``eco1-a``
     - ``d2c0bfe``, 20 buffers on scan enables
     - changed nets and every net with a pin within 5 um of a new buffer
       (813 nets)
     - ``DRT-1231`` after 25 min
   * - ``eco1-b``
     - ``4a8e9fc``
     - changed nets and the short signal nets wholly within 5 um of a new
       buffer (369 nets)
     - ``DRT-1231`` after 25 min
   * - ``eco1-x``
     - ``4a8e9fc``, changed nets' wires kept
     - as ``eco1-b``
     - ``DRT-1231`` after 25 min
   * - ``eco1-y``
     - ``4a8e9fc``, fillers and decaps out
     - as ``eco1-b``
     - ``DRT-1231`` at 80% of the first iteration
   * - ``eco1-z``
     - 1.0's database unchanged, fillers out, four threads
     - one untouched net
     - ``DRT-1231`` at 80% of the first iteration, after 60 min
   * - ``eco1-p``
     - ``934aaa6``, buffers on the port nets
     - changed nets and their short neighbours (131 nets)
     - stopped by hand at 80% of the first iteration (1,158 markers), once
       ``eco1-z`` had shown the stop
   * - ``eco1-full``
     - ``9ce8251``
     - every net, every signal wire taken out
     - 0 markers after the fourth iteration, about 3 h 10 min in all beside
       other runs; stopped in ``do-6_final.sdc``, on the missing
       ``5_route.sdc``. The rest of the recipe at ``d4bd8dd`` (the copy to
       ``5_route.sdc``, ``do-6_final.sdc``, ``do-6_report`` and
       ``do-gds``) was then run by hand on these results, about 20 minutes,
       and the stage's stamp written, since its inputs had not changed.
