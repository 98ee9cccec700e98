scan_en in scan shift, and the shift views
==========================================

Release 1.0 holds ``scan_en`` at 0 in func and at 1 in shift, so its tree to
the scan flops and the clock gates was timed in neither mode, and the views
had no arc for it. The chip could not time the switch from shift to capture.
Holding it at 1 had a second effect in OpenSTA with the kit's Liberty files:
an ASAP7 clock gate whose ``SE`` is held at 1 passes no rising edge, so the
3,978 registers behind the 284 clock gates went untimed in shift. Sign-off
reads its own copies of the sequential Liberty files and timed them, but the
flow, the view writer and our own checks did not.

For release 1.1 the shift mode reads three files: ``flow/eco1_shift.sdc``
(both periods 10 ns, ``test_mode`` at 1, no case analysis on ``scan_en``),
``flow/ercolano.sdc``, and ``flow/eco1_scan_en.sdc``, which gives ``scan_en``
the scan ports' budget, a third of the shift period (3.333 ns), against
``clk`` and ``hclk``. The budget has to come after ``ercolano.sdc``, because
it counts from the clocks and reference registers set there. ``make
views-eco1`` writes the shift views from this mode beside the functional
ones.

All figures below come from run ``scan-views``, on the routed database of
run ``full-4`` (release 1.0) with its SPEF, since the ECO's database does not
exist yet.

What the shift mode times now
-----------------------------

Sign-off's timing group (``signoff run --only timing``) on a scratch
configuration equal to the release 1.0 one except for the shift mode and
the ``scan_en`` port entry, against run ``full-4``'s own sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 shift mode
     - Shift mode with ``scan_en`` free
   * - Timed endpoints, both modes
     - 32,064
     - 39,758
   * - Setup slack, SS
     - 6,331.9 ps
     - 3,111.4 ps
   * - Setup slack, FF
     - 6,458.5 ps
     - 4,764.3 ps
   * - Hold slack, SS
     - 14.6 ps
     - 4.4 ps
   * - Hold slack, TT
     - 9.4 ps
     - 2.6 ps
   * - Hold slack, FF
     - 4.5 ps
     - -2.7 ps
   * - Excepted endpoints
     - 2,340
     - 17,728

The 7,694 new endpoints are the ``SE`` pins of the 7,410 scan flops and the
284 clock gates. The excepted count grows because ``scan_en`` launched
against ``hclk`` reaches the ``clk`` registers too, and the clock crossing
bound of ``ercolano.sdc`` (10 ns, no hold) covers those paths. They are timed
against ``clk`` in full all the same. The functional mode is unchanged.

The same database in OpenSTA with the kit's Liberty files, as the views are
written, counts the shift mode's endpoints at SS:

.. list-table::
   :header-rows: 1

   * - Pins with a setup check
     - ``shift.sdc``
     - ``eco1_shift.sdc``
   * - ``D`` of the registers
     - 3,452
     - 7,430
   * - ``SI``
     - 3,431
     - 7,410
   * - ``SE``
     - 0
     - 7,410
   * - ``SE`` of the clock gates
     - 0
     - 284
   * - Scan ports timed
     - 8 of 17
     - 17 of 17

The ``scan_en`` tree is a chain of 31 buffers from the port buffer to the
farthest scan flop, 3.4 ns at SS with the derates. Worst paths through
``scan_en``::

  SS setup  scan_en (clk)  -> u_emitter/shot_tdata[127]$_DFFE_PP_/SE       3142.1 ps
  SS setup  scan_en (hclk) -> u_emitter/shot_tdata[145]$_DFFE_PP_/SE       3111.4 ps (crossing bound)
  SS setup  scan_en (hclk) -> u_cdc/snapshot_misses[26]$_SDFFE_PN0P_/SE    5372.4 ps
  SS hold   scan_en (clk)  -> u_cdc/cfg_window_y[13]$_SDFFE_PN0P_/SE          4.4 ps
  SS hold   scan_en (hclk) -> u_cdc/config_word_window_y[10]$_DFFE_PP_/SE    33.0 ps
  FF setup  scan_en (clk)  -> u_emitter/shot_tdata[177]$_DFFE_PP_/SE       4776.6 ps
  FF hold   scan_en (clk)  -> u_cdc/cfg_window_y[13]$_SDFFE_PN0P_/SE         -2.7 ps
  FF hold   scan_en (clk)  -> u_cdc/cfg_window_x[9]$_SDFFE_PN0P_/SE          -2.7 ps
  FF hold   scan_en (clk)  -> u_cdc/cfg_window_y[19]$_SDFFE_PN0P_/SE         -1.3 ps
  FF hold   scan_en (hclk) -> u_cdc/config_word_window_y[21]$_DFFE_PP_/SE    16.1 ps

The scan ports keep their margins: ``scan_in`` has 14.6 ps of hold at SS and
4.5 ps at FF (``scan_in[5]``), ``scan_out`` 120.4 ps and 61.6 ps
(``scan_out[3]``), and setup is above 6.3 ns at both corners.

Hold of ``scan_en`` at FF fails on the database of release 1.0, by 2.7 ps
on three ``SE`` pins, and nine pins have less than 6 ps there. All nine hang
directly on the port buffer, which drives 20 ``SE`` pins besides the four
buffers of the tree. The three that fail belong to ``u_cdc`` configuration
registers (``cfg_window_x`` and ``cfg_window_y``), which the ``clk`` tree
reaches 27 ps after the mean arrival that the budget counts from. The
release 1.0 flow never timed ``scan_en`` (the flow's constraints give it no
budget), so nothing repaired it. The ECO of release 1.1 has to repair hold
in this shift mode too, for example with a hold buffer between the port
buffer and those 20 pins, where setup has more than 3 ns to spare.

Shift views against the block
-----------------------------

The boundary check compares the shift views with flat timing of the same
database, now in both modes (``make check-boundary VIEW_MODES="func
shift"``). The shift mode adds 16 scan ports and the two ``scan_en`` arcs,
each taken against its own clock::

  PASS boundary at SS in shift: 2064 arcs of 595 ports, 0 beyond 10 ps; worst setup +2.6 ps (shot_tdata[77] setup rise), worst hold -2.6 ps (shot_tdata[77] hold rise)

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs beyond 10 ps, shift
     - Worst difference, all arcs
     - Worst difference, scan arcs
     - Abutment in shift, setup and hold
   * - SS
     - 0 of 2,064
     - +2.6 ps
     - 0.6 ps (``scan_out[4]``)
     - 9,606.2 ps, 174.8 ps
   * - TT
     - 0 of 2,064
     - +2.3 ps
     - 0.6 ps
     - 9,724.0 ps, 119.6 ps
   * - FF
     - 0 of 2,064
     - +2.2 ps
     - 0.6 ps
     - 9,786.9 ps, 86.4 ps

The ``scan_en`` arcs agree with flat timing to within 0.01 ps. The functional
views written by ``make views-eco1`` are the same files as release 1.0's,
and their boundary figures are run ``full-4``'s. The abutment check now times
the seam in shift from the shift views. Its hold slack equals the functional
one, since the seam's paths are the same at both periods.

Both extended checks were run on damaged copies of these views
(``python3 signoff/checks/views_bad_inputs.py --views build/views-eco1``),
and all 11 cases were caught. The four new ones:

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Verdict
   * - ``boundary_shift_scan_en``
     - ``scan_en`` setup arc against ``clk`` 20 ps later
     - FAIL boundary at SS in shift, worst setup -20.0 ps (``scan_en/clk``)
   * - ``boundary_shift_missing``
     - ``ercolano_shift_SS_early.lib`` removed
     - FAIL boundary: no shift Liberty view
   * - ``seam_shift_fast_arc``
     - ``chain_out[7]`` 250 ps sooner in the early shift view
     - FAIL abutment at SS in shift, hold -35.7 ps (bit 7)
   * - ``seam_shift_missing``
     - ``ercolano_shift_SS_late.lib`` removed
     - FAIL abutment at SS, no shift view

The views were written by ``make views-eco1`` with ``VIEWS_ECO1_RESULTS``
pointed at run ``full-4``'s results. Each session, Liberty or SDC, takes
about a minute (44 to 71 s with four threads on a shared machine), so a
corner takes about two minutes for its two modes and the whole target 8 to
9 minutes. A second ``make views-eco1`` after touching its scripts starts
nothing.

On a view folder without shift views (release 1.0's), the boundary check
checks func alone and says so in a note, the abutment check times the seam
in shift from the functional views as before, and the four shift cases of
the bad-input script are counted as skipped.

What was not run
----------------

This record's figures are from views written from release 1.0's database.
On the ECO's database (run ``eco1-full``), ``make views-eco1`` wrote the
views again, and the own checks with ``VIEW_MODES="func shift"`` passed:
2,064 arcs of 595 ports in the shift views at each corner, none beyond
10 ps, worst 2.4, 2.2 and 2.0 ps at SS, TT and FF, and the seam in shift
with hold +176.6 ps at SS and +87.2 ps at FF. Sign-off of the ECO reads worst hold
+7.3 ps at FF in shift, on an SRAM input, so every ``scan_en`` path has at
least that (release note, section *Release 1.1*).
The bad-input cases, run again on the ECO's views and database
(``python3 signoff/checks/views_bad_inputs.py --views build/views-eco1
--odb`` the ECO's ``6_final.odb``, four threads, from a clean clone of
commit ``1dd8424``), were all caught: ``11 passed, 0 failed, 0 skipped``.
The views check (``make check-views``) passes on ``build/views-eco1`` but was not
extended, so it still reads the functional Liberty views alone. No ATPG and
no at-speed capture were analysed: the ``scan_en`` tree alone is almost four
``clk`` periods deep.

Since the views revision the views check reads the shift views too, and
release 1.1's Liberty views have ``pg_pin`` groups (release note, section
*Release 1.1*, subsection *Views revision*).
