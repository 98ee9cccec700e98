Release 1.1 hold ECO
====================

Release 1.0 (run ``full-4``, commit ``60c9f21``) closes hold inside the block
at +4.5 ps at FF. Flat timing of two abutted copies (run record *Flat timing
of two abutted copies*) reads hold at most 1.7 ps worse than the block alone
at FF and 2.6 ps worse at one endpoint at SS, so the hold target inside the
block is the specification's floor of 6 ps. Release 1.1 also times
``scan_en`` in the shift mode (run record *scan_en in scan shift, and the shift views*), and there
``scan_en`` misses hold by 2.7 ps at FF on scan enables next to its port
buffer. Both are to be repaired by an ECO on 1.0's routed database,
``flow/eco1.tcl``, which ``make eco1`` runs as the flow variant ``eco1``.
The stage does not finish yet: detailed routing stops with ``DRT-1231``.
Release 1.1 is therefore not built, and release 1.0 stays the signed-off
release.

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

Every endpoint under 7 ps at SS or FF in either mode gets one change a round:
the data cell with the most setup slack (at least 40 ps at its output) one
threshold-voltage flavour slower, or, where no cell can be slowed, a
``BUFx2_ASAP7_75t_R`` in front of the endpoint. A buffer takes the place of
the nearest filler or decap cell that is wide enough, so no placed cell
moves, and the gap left over is filled again. The stage repairs to 7 ps,
1 ps above the target, for the step from its own figures to sign-off's.

Figures of the ECO session
--------------------------

On 1.0's database the session reads what sign-off reads at FF, and 1.4 ps
more hold at SS (sign-off's shift figures are those of the scratch sign-off
run of the run record *scan_en in scan shift, and the shift views*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, 1.0's database
     - ECO session, before
     - ECO session, after the changes
   * - setup at SS, func
     - +24.6 ps
     - +24.6 ps
     - +24.6 ps
   * - hold at FF, func
     - +4.5 ps
     - +4.5 ps
     - +7.4 ps
   * - hold at SS, func
     - +14.6 ps
     - +16.0 ps
     - +24.7 ps
   * - hold at FF, shift with ``scan_en`` free
     - -2.7 ps
     - -2.7 ps
     - +7.0 ps
   * - hold at SS, shift with ``scan_en`` free
     - +4.4 ps
     - +5.8 ps
     - +22.0 ps

Endpoints under 7 ps before the changes, by class: in func at FF one port
path (``scan_in[5]`` to ``u_chain/g_directory[60].row[4]/SI``, +4.5 ps) and
two SRAM inputs (+6.9 ps); in shift at FF 12 port paths (``scan_en`` to
scan enables, worst -2.7 ps) and the same two SRAM inputs; in shift at SS two
port paths (worst +5.8 ps). No scan hop and no functional path lies under
7 ps. Three rounds made 3 flavour swaps and put in 20 buffers (14 on scan
enables of ``u_cdc/cfg_window_*`` and ``u_lookup/g_slot[*].word[*]``, the
rest on port paths of ``scan_in[5]`` and ``chain_in``), each within 1.5 um
of its endpoint. Setup did not move.

Why detailed routing stops
--------------------------

The detailed router routes every net that has a global-route guide. The
runs, each with eight threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Guides kept
     - Detailed routing
   * - ``eco1-dev``, target 8 ps, one merged mode, 2 buffers
     - every net (1.0's guides)
     - 20% of the first iteration after 9 min 38 s, the pace of routing
       the block from scratch (1 h 47 min in ``full-4``); stopped by hand
   * - ``eco1-a``, commit ``d2c0bfe``, 20 buffers
     - changed nets and every net with a pin within 5 um of a new buffer
       (813 nets)
     - 1,173 markers at 80% of the first iteration, then ``DRT-1231`` after
       25 min
   * - ``eco1-b``, commit ``4a8e9fc``, 20 buffers
     - changed nets and the short signal nets wholly within 5 um of a new
       buffer (369 nets)
     - 1,175 markers at 80% of the first iteration, then ``DRT-1231`` after
       25 min
   * - ``eco1-x``, ``4a8e9fc`` without destroying the changed nets' wires
     - as ``eco1-b``
     - as ``eco1-b``

All three stops name the same pin::

  [ERROR DRT-1231] Pin u_lookup/last_key\[44\]$_DFF_P_/SE does not have access point

The pin is one of the 33 loads of ``net6940``, a branch of the ``scan_en``
tree driven by ``place6952``. The ECO buffered the scan enables of the
``u_lookup/g_slot`` words on that branch, so the net is a changed net, and
the stage destroyed its whole wire. ``u_lookup/last_key[44]`` lies at
(58.644, 21.330) um, 16 um from the nearest new buffer. A fourth run,
``eco1-x``, was the stage of ``4a8e9fc`` with the line that destroys the
changed nets' wires left out, so the router had to cut only the branches to
the buffered pins. It stopped in the same way at the same pin after 25
minutes, with the same 1,175 markers at 80% of the first iteration. The
destroyed wire is therefore not the cause. What blocks the pin's access
points, and where the markers lie, was not found: the router writes its
marker report only after an iteration ends, and no first iteration ended.
On the stock ``gcd`` design, where one buffer went on a short net, the same
scheme routed clean in the third iteration.

What was not done and what comes next
-------------------------------------

No ECO database exists, so the ECO's sign-off configuration
(``signoff/ercolano_eco1.toml``), its views (``make views-eco1``), the flat
check on it and the release 1.1 verdicts were not run. The next attempt
reads the pin access of ``u_lookup/last_key[44]`` in a short session of its
own, locates the markers with a router limited to its first iteration, and
tries leaving the shared ``scan_en`` branches alone, with the capture
register one flavour slower (``R`` gave 4 ps more hold on these scan
enables in the ECO session) and a buffer only where that is not enough.
