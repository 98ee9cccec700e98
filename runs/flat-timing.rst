Flat timing of two abutted copies
=================================

The chip places twelve copies of the block in a row, each copy's
``chain_out`` on the next copy's ``chain_in``, with ``clk`` and ``hclk`` from
the chip's tree. Sign-off times one copy alone, with a BUFx2 driving cell on
every input and the port budgets of the interface specification. The
*Ercolano-CAX integration notes* (section *Estimates and what was not run*)
assume that flat timing at the chip can read hold 4 to 6 ps worse inside a
copy than the block alone, and that it may find misses of up to 1.5 ps
there. That figure had not been measured. The flat check (``make
check-flat``) measures it, and this record gives its figures for release
1.0: the routed netlist and SPEF of run ``full-4`` (commit ``60c9f21``).

How the pair is timed
---------------------

The check writes a top netlist, ``flat_pair``, with two instances of the
routed netlist (``6_final.v``):

.. list-table::
   :header-rows: 1

   * - Net of the pair
     - Connects
   * - ``seam[70:0]``
     - ``u_west/chain_out`` to ``u_east/chain_in``, abutted, no wire between
   * - ``clk_copies``, ``hclk_copies``
     - the output of one ``BUFx12f_ASAP7_75t_SL`` each (``u_clk_driver``,
       ``u_hclk_driver``) to the ``clk`` or ``hclk`` pin of both copies
   * - ``west_*``, ``east_*``
     - every other port of each copy, as a port of the pair

The chip's clock driver is ``BUFx12f_ASAP7_75t_SL`` because it is the
largest buffer of the block's own clock tree list (``CTS_BUF_LIST``: BUFx4,
BUFx8 and BUFx12f in SLVT), so it is the cell that a tree built with the
same settings would put at this level. It drives both copies' clock port
wires (23 fF for ``clk``) and four BUFx8 inputs with a 17 ps edge at FF. The
pair's ``clk`` and ``hclk`` ports ahead of it keep the BUFx2 driving cell of
the block's SDC. ``FLAT_DRIVER`` names another cell.

Each copy reads its own parasitics from ``6_final.spef`` with ``read_spef
-path u_west`` and ``-path u_east``. OpenSTA looks parasitics up on the
top-level net, so a net that leaves a copy through a port keeps none of
them that way (1,045 nets of the pair, among them the seam and the clock
pins). The check therefore writes those nets again in a top-level SPEF, with
both halves joined where the ports were: the seam bits at the abutment,
``clk`` and ``hclk`` at the driver's output, every other port at the pair's
own port. Coupling capacitance is grounded, as ``read_spef`` does by default.
Each session lists its drivers without parasitics, and the pair must miss
exactly the block's own 622 unconnected drivers in each copy and the chip's
two nets into the clock drivers, which have no wire here.

The block alone reads ``func.sdc`` or ``shift.sdc`` ahead of
``ercolano.sdc``, as sign-off does. In the pair each copy reads the same two
files with its port names mapped to the pair's ports, so the budgets,
drivers, loads, uncertainties, derates, case analysis and exceptions are the
block's own on both copies. The clocks are created once, each copy's budgets
count from its own register nearest the mean clock arrival, and both copies'
case analysis is set before that arrival is measured. The outer chain ports
(``west_chain_in``, ``east_chain_out``) keep their 320 ps budget, while the
seam is a path like any other. Both views are timed with propagated clocks,
on-chip variation, recovery, removal and clock gating checks, and the
parasitics read again after the constraints, as sign-off does.

The kit's clock gates give their falling ``CLK`` to ``GCLK`` arc a condition
on ``ENA`` and ``SE``. With ``scan_en`` at 1 OpenSTA then drops the arc's
default, and every register behind a gate loses its clock: in shift the
block alone timed 16,943 endpoints instead of 32,865, and its hold read
+6.9 ps where sign-off has +4.5 ps. Sign-off reads a copy of the Liberty
without that condition, and the check now writes and reads the same copy
(three SEQ files a corner).

A path is counted as ``internal`` when it starts at a register or SRAM of
one copy and ends at a register, SRAM or clock gate of the same copy, as
``seam`` when it starts
in ``u_west`` and ends in ``u_east``, and as ``ports`` when it starts or ends
at a budgeted port. Each kind is searched from its own startpoints, so a
worse path of another kind cannot hide it at a shared endpoint, and the
worst of the kinds must equal the worst slack of the whole session. Every
endpoint's slack is also compared between the pair and the block alone.

Each corner runs in four sessions of its own (alone and pair, func and
shift), side by side with one thread each. They leave their logs, the worst
path of each kind in full and every endpoint's slack in
``build/checks/flat/``. A corner took 206 s (SS) and 214 s (FF),
and ``make check-flat`` for both 7 min 34 s.

Figures of release 1.0
----------------------

The block alone gives exactly sign-off's figures of run ``full-4`` at both
corners and in both modes, to 0.01 ps. The two copies of the pair give the
same figures as each other, so the table shows them once. Slacks are in
ps. For the seam, the sign-off columns hold the abutment check's figures
from the Liberty views of the same run, and the alone columns the chain
ports against their 320 ps budget.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Paths
     - Setup, sign-off
     - Setup, alone
     - Setup, pair
     - Hold, sign-off
     - Hold, alone
     - Hold, pair
   * - SS func
     - inside a copy
     - +24.65
     - +24.65
     - +24.65
     - +27.29
     - +27.29
     - +27.29
   * -
     - ports
     - +37.41
     - +37.41
     - +37.05
     - +14.63
     - +14.63
     - +14.30
   * -
     - seam
     - +515.2 (views)
     - +330.04 (chain budget)
     - +487.18
     - +174.8 (views)
     - +32.89 (chain budget)
     - +163.89
   * - SS shift
     - inside a copy
     - +9115.65
     - +9115.65
     - +9115.65
     - +27.29
     - +27.29
     - +27.29
   * -
     - ports
     - +6331.86
     - +6331.86
     - +6331.97
     - +14.63
     - +14.63
     - +14.30
   * -
     - seam
     - +9606.2 (views)
     - +9421.04 (chain budget)
     - +9578.18
     - +174.8 (views)
     - +32.89 (chain budget)
     - +163.89
   * - FF func
     - inside a copy
     - +381.51
     - +381.51
     - +383.74
     - +6.90
     - +6.90
     - +6.90
   * -
     - ports
     - +218.53
     - +218.53
     - +216.84
     - +4.48
     - +4.48
     - +2.82
   * -
     - seam
     - +695.9 (views)
     - +447.11 (chain budget)
     - +680.36
     - +86.4 (views)
     - +7.31 (chain budget)
     - +79.22
   * - FF shift
     - inside a copy
     - +9472.51
     - +9472.51
     - +9474.74
     - +6.90
     - +6.90
     - +6.90
   * -
     - ports
     - +6458.54
     - +6458.54
     - +6458.54
     - +4.48
     - +4.48
     - +2.82
   * -
     - seam
     - +9786.9 (views)
     - +9538.11 (chain budget)
     - +9771.36
     - +86.4 (views)
     - +7.31 (chain budget)
     - +79.22

No path misses in either copy or at the seam, and the check passes at both
corners in both modes::

  PASS flat at SS in func: 0 misses inside the copies or at the seam, 0 check errors; worst hold +14.3 ps inside a copy, +163.9 ps at the seam
  PASS flat at SS in shift: 0 misses inside the copies or at the seam, 0 check errors; worst hold +14.3 ps inside a copy, +163.9 ps at the seam
  PASS flat at FF in func: 0 misses inside the copies or at the seam, 0 check errors; worst hold +2.8 ps inside a copy, +79.2 ps at the seam
  PASS flat at FF in shift: 0 misses inside the copies or at the seam, 0 check errors; worst hold +2.8 ps inside a copy, +79.2 ps at the seam

The worst hold of a copy is the same path as in sign-off, from ``scan_in[5]``
to ``u_chain/g_directory[60].row[4]$_DFF_P_/SI``, at +14.30 ps at SS and
+2.82 ps at FF in the pair. The worst hold that stays inside a copy is the
same in both views: +27.29 ps at SS (``u_chain/shot_load_data[1]`` to
``u_context/key_value[2]``'s ``SI``) and +6.90 ps at FF
(``u_emitter/issue_dose_address[1]`` into ``addr_in[1]`` of the dose SRAM).

Where flat and alone differ
---------------------------

Endpoint by endpoint, flat minus alone in func (shift gives the same
ranges within 0.01 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Endpoints inside a copy
     - Endpoints at ports
     - Largest drop
   * - SS
     - hold
     - -0.11 to +5.49 ps
     - -2.59 to +0.52 ps
     - -2.6 ps, ``u_ahb/window_y[9]$_SDFF_PN0_/D`` (+51.2 to +48.6 ps)
   * - SS
     - setup
     - -0.11 to +5.49 ps
     - -2.60 to +0.49 ps
     - -2.6 ps, ``u_ahb/errors[0]$_SDFF_PN0_/D``
   * - FF
     - hold
     - -0.00 to +2.25 ps
     - -1.67 to +0.98 ps
     - -1.7 ps, ``u_emitter/fill_geometry[489]$_DFF_P_/SI`` (+21.4 to +19.7 ps)
   * - FF
     - setup
     - -0.00 to +2.25 ps
     - -1.69 to +1.06 ps
     - -1.7 ps, ``u_walker/head[65]$_DFFE_PP_/D``

The differences have three causes.

*Port budgets and the chip's driver.* A budgeted path starts at the
reference register's early clock arrival and is captured at the late
arrival of another register. OpenSTA gives a reference pin no
reconvergence credit, so every delay ahead of the split of the two clock
paths counts early on one side and late on the other. In the pair these
are the chip's driver and the pair's clock port ahead of it. At SS the
early arrival at the copy's ``hclk`` pin moves from 9.6 ps to 21.0 ps and
the late one from 11.2 ps to 25.4 ps, so the window between the
reference register ``u_ahb/window_y[6]`` and the capturing
``u_ahb/window_y[9]`` grows by 2.6 ps. From the path reports at SS:

.. list-table::
   :header-rows: 1

   * - Clock arrival
     - Alone
     - Pair
   * - ``window_y[6]/CLK``, reference, early
     - 86.71 ps
     - 96.11 ps
   * - ``window_y[9]/CLK``, capture, late
     - 100.79 ps
     - 112.78 ps
   * - Hold slack
     - +51.19 ps
     - +48.60 ps

Every budgeted port of a clock moves by about the same amount, which is why
the worst hold of a copy (``scan_in[5]``) drops by 1.66 ps at FF and by
0.33 ps at SS. The drop follows the driver's delay. We ran the check once
more with ``FLAT_DRIVER=BUFx4_ASAP7_75t_SL``, the smallest buffer of the
list: the ``clk`` arrival moves 11.4 ps later at FF, the largest hold drop
at one endpoint is 2.3 ps at FF and 2.5 ps at SS, and the worst hold of a
copy is +2.3 ps at FF and +13.9 ps at SS.

*Reconvergence inside a copy.* A path that starts and ends in one copy
shares the chip's driver on both sides, and its reconvergence credit takes
the driver's derate back out, so no such path reads worse by more than
0.11 ps. Several read better: the block's ``clk`` port net feeds two root
buffers (``clkbuf_0_clk`` and ``delaybuf_15_clk``), and alone the BUFx2
driving cell gives that net an 86 ps edge at SS. The BUFx12f gives it 31 ps,
both roots get faster, and the 5% derates after the split act on smaller
delays. The hold from ``u_lookup/head_word[22]`` to
``u_emitter/current_y[6]`` gains 5.5 ps that way at SS.

*The seam.* A seam path starts on ``u_west``'s tree and ends on
``u_east``'s, and the two share only the chip's driver (2.4 ps of
reconvergence credit at FF). The whole insertion delay of both trees is
therefore derated apart, which the views' abutment check, with both copies
clocked from one ideal point, does not do. The pair keeps 79.2 ps of seam
hold at FF and 163.9 ps at SS, 7.2 ps and 10.9 ps less than the views give.
The seam's load is both copies' port wires joined at the edge (3.1 fF on
bit 5) and the east copy's input buffer, and its driver is the west copy's
own output buffer. The outer chain ports keep their budgets and move like
the other ports (``chain_in`` hold +0.5 ps at SS and -1.1 ps at FF).

SPEF coupling makes no difference between the two views. Each copy's
coupling capacitance is grounded in both, and the copies do not overlap, so
there is no coupling between them. OpenSTA does not time crosstalk.

Hold target of the ECO
----------------------

The largest hold difference, at one endpoint, is 2.6 ps (SS), and the worst
hold of a copy drops by 1.66 ps (FF). The ECO's hold target is the larger
of that difference plus 2 ps and 6 ps, so it stays at 6 ps. The BUFx4
driver (2.5 ps at most) leaves it there as well.

Figures of release 1.1
----------------------

The same check on the ECO's database and views (``make own-checks`` with
the ECO's results, views and shift constraints, in ``build/checks-eco1``
of a clean clone; it started at commit ``d4bd8dd``, and the clone moved to
``3f93163`` during the run, which changed only the ECO's sign-off
configuration, a file that no own check reads), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Hold inside a copy, flat
     - Hold, block alone
     - Hold at the seam
     - Largest hold drop, flat minus alone
   * - SS, func
     - +23.3
     - +24.5
     - +165.8
     - -2.6 at ``u_east/u_ahb/ahb_hrdata[5]/D``
   * - SS, shift
     - +23.3
     - +24.5
     - +165.8
     - -2.6 at ``u_east/u_ahb/ahb_hrdata[5]/D``
   * - FF, func
     - +6.6
     - +7.3
     - +78.9
     - -1.5 at ``u_east/u_emitter/fill_geometry[489]/SI``
   * - FF, shift
     - +6.6
     - +7.3
     - +78.9
     - -1.5 at ``u_east/u_emitter/fill_geometry[493]/SE``

The worst flat hold inside a copy at FF, +6.6 ps, is on the west copy's
chain register ``u_chain/chain_west[62]``, a path from
``chain_in``, so the loss is again on a budgeted port; paths that stay
inside a copy read at most 0.01 ps worse at FF and 0.10 ps at SS. The check
passed in all four, with no miss inside a copy or at the seam, and the
block alone gives the same figures as sign-off (+7.3 ps at FF, +24.5 ps at
SS).

Bad inputs
----------

The check was run at FF on the same database with each of the two faults
that ``FLAT_BAD`` plants (``make check-flat FLAT_CORNERS=FF FLAT_BAD=spef``,
and likewise ``seam``). With ``FLAT_BAD=spef`` the pair reads no
parasitics inside ``u_east``::

  FF func parasitics: 45631 drivers of the pair without them beyond the block's own (u_east/_01_/Y, u_east/clkbuf_0_clk/Y, u_east/clkbuf_0_clk_regs/Y), 0 and 0 partly annotated alone and flat
  FF func east internal hold -19.1 ps at u_east/u_tag0/g_macro.u_macro/wdata_in[23] from u_east/u_lookup/decide_key[23]$_DFFE_PP_/QN, 315 endpoints below 0
  FF func east ports hold -19.9 ps at u_east/u_emitter/fill_geometry[489]$_DFF_P_/SI from east_scan_in[6], 2 endpoints below 0
  FAIL flat at FF in func: 2 misses inside the copies or at the seam, 1 check errors; worst hold -19.9 ps inside a copy, +114.6 ps at the seam

With ``FLAT_BAD=seam`` the wire of seam bit 0 gets 12 ns by
``set_assigned_delay`` (this OpenSTA has no ``set_annotated_delay``), beyond
the period of either mode::

  FF func seam setup -11878.4 ps at u_east/u_chain/chain_west[0]$_DFF_P_/D from u_west/u_chain/chain_out[0]$_DFF_P_/QN, 1 endpoints below 0
  FAIL flat at FF in func: 1 misses inside the copies or at the seam, 0 check errors; worst hold +2.8 ps inside a copy, +79.2 ps at the seam
  FF shift seam setup -2787.4 ps at u_east/u_chain/chain_west[0]$_DFF_P_/D from u_west/u_chain/chain_out[0]$_DFF_P_/QN, 1 endpoints below 0
  FAIL flat at FF in shift: 1 misses inside the copies or at the seam, 0 check errors; worst hold +2.8 ps inside a copy, +79.2 ps at the seam

Both runs end in ``make: *** [signoff/checks/checks.mk:92: check-flat] Error 1``
and took 3 min 8 s and 3 min 35 s. The first also shows
what a copy without its parasitics does to hold: it reads 24 ps worse, with
315 misses inside ``u_east``.

What was not timed
------------------

* TT. The check can time it (``FLAT_CORNERS=TT``), but hold binds at FF and
  setup at SS.
* More than two copies. Every seam of the row is the same pair of copies.
* The chip's tree between its driver and the copies. Both copies hang on one
  driver output without wire, so there is no skew between their ``clk``
  pins, and the seam's hold slack above is what the chip may spend on it.
  The wire from the driver to the pins and the chip's net into the driver
  carry no parasitics.
* The chip's logic behind the other ports, which keep their budgets, and
  its M8 and M9 routing over the block.
* Crosstalk, and the SRAMs beyond their typical view with twice the derate,
  as in sign-off.
