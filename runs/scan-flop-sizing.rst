Scan flops left to repair (reverted)
====================================

The platform lists ``SDF*`` among the cells that the flow must not use, so
that synthesis maps to plain flops. The scan swap puts an SDFHx1 in place
of every DFFHQNx1 after the floorplan, and with ``SDF*`` still barred,
repair can neither size a scan flop up nor down. At placement the worst
path of the lookup started at such a flop::

  u_lookup/tag0_write_address[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)  16.3 fF  211 ps slew  138.6 ps
  ...
  u_lookup/valid1[11]$_SDFFE_PP0P_/D                                  37.0 ps slack

Yosys' ``dfflibmap`` never picks a scan flop for a plain register, because
its next state depends on SE and SI, so we tried barring only the
negative-edge ``SDFL*`` cells. The list is hashed into the synthesis stamp,
so the change rebuilt every stage.

Repair then sized 33 scan flops (8 to SDFHx2, 5 to SDFHx3, 20 to SDFHx4),
and the lookup path above left the worst hundred. The worst slack did not
improve, though: the emitter's weight class into the lanes, which had
54.8 ps to spare before, came out at 12.6 ps, with its own start flop still
an SDFHx1. Two runs with the new list gave the same figure.

.. list-table:: Placement at SS, functional mode, ideal clocks
   :header-rows: 1

   * - Dont-use list
     - Setup WNS
     - Worst path
     - Hold WNS (FF)
     - Cell area (um²)
   * - ``SDF*`` barred
     - +37.0 ps
     - ``u_lookup/tag0_write_address`` to ``valid1``
     - +0.17 ps
     - 5,911
   * - ``SDFL*`` barred
     - +12.6 ps
     - ``u_emitter/lane_weight_class`` to ``u_lane[0]``
     - +0.08 ps
     - 5,909

The change moved the placement more than it sped up any path, so we went
back to the platform's ``SDF*``. The next run with it gave +32.5 ps (see
the placement record), within 5 ps of the first. A first reading of
+43.2 ps with the new list was taken while the run was still writing its
last database and is void. Sizing scan flops is better tried again after
the clock tree, where the tree's skew, not the placer's spread, decides the
worst paths.
