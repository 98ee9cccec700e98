Liberty views against flat timing
=================================

The boundary check (``make check-boundary``) compares each port's setup and
hold slack in the Liberty views with flat timing of the routed block of run
``full-1``, at SS, TT and FF, and allows 10 ps. On the views that ``make
views`` wrote in that run it failed at every corner::

  FAIL boundary at SS: 1992 arcs of 577 ports, 998 beyond 10 ps; worst setup -27.6 ps (shot_tkeep[21] setup rise), worst hold +50.3 ps (shot_tkeep[23] hold rise)

The view script dropped ``set_driving_cell`` from its copy of the SDC but
kept ``set_load``. The model writer then adds each output's 10 fF to the
clock-to-output delay, and the user of the view adds it again through the
load index of the table. The script now drops ``set_load`` too. Views
written again from the same routed database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs beyond 10 ps, before
     - After
     - Worst setup, after
     - Worst hold, after
   * - SS
     - 998
     - 510
     - +3.1 ps (``shot_tvalid``)
     - +23.0 ps (``shot_tkeep[20]``)
   * - TT
     - 998
     - 41
     - +2.6 ps
     - +15.9 ps
   * - FF
     - 983
     - 24
     - +2.5 ps
     - +12.0 ps

Setup now agrees within 3.1 ps everywhere. The remaining misses are output
hold: ``write_timing_model`` writes one clock-to-output table for each arc,
from the late paths, so an output's earliest change is later in the view than
in the block, by up to 23 ps at SS and 12 ps at FF. The views are therefore
optimistic for hold at the outputs by that much. The abutment check, which
times the chain seam from the views, keeps 92.0 ps of hold slack at FF and
196.3 ps at SS on the new views, well above that error. The boundary check stays open in
``signoff/pending``.

Early and late views
--------------------

The views now come in pairs (``flow/views_liberty.tcl``): the late view as
the model writer gives it, and an early view whose clock-to-output tables
are moved down by the block's own difference between its late and its early
arrival at each output. The boundary check reads the early view for min
paths. Run ``full-4`` (``make signoff`` from a clean checkout of
``60c9f21``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs beyond 10 ps
     - Worst setup difference
     - Worst hold difference
     - Early before late, most
   * - SS
     - 0 of 1,992
     - +2.6 ps (``shot_tdata[77]``)
     - -2.6 ps
     - 22.7 ps
   * - TT
     - 0 of 1,992
     - +2.3 ps
     - -2.3 ps
     - 15.9 ps
   * - FF
     - 0 of 1,992
     - +2.2 ps
     - -2.2 ps
     - 11.9 ps

The boundary check passes at every corner. The abutment check reads the
same pair of views and keeps 174.8 ps of hold at the seam at SS and 86.4 ps
at FF.
