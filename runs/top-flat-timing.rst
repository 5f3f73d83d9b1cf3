Flat timing of the first routed top
===================================

scripts/flat_timing.tcl read the routed top's netlist and sign-off
parasitics (run top-route-1, build/signoff_top) with the slice's final
netlist and its own parasitics on each of the six instances, one mode and
corner a session. Every run fails:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - slow
     - -190.4
     - -75,904.3
     - -52.6
     - -6,531.2
   * - func
     - fast
     - +69.6
     - 0
     - -53.9
     - -25,390.2
   * - bist
     - slow
     - -190.4
     - -75,904.3
     - -52.6
     - -6,531.2
   * - bist
     - fast
     - +69.6
     - 0
     - -53.9
     - -25,390.2
   * - shift
     - slow
     - +913.5
     - 0
     - -303.3
     - -34,780.4
   * - shift
     - fast
     - +934.6
     - 0
     - -190.5
     - -48,997.8

The worst setup path across the slice boundary runs from an output port's
select register through its fan-out tree and the band's multiplexer into
slice 5, where the slice's own hold delay cell on ``xbar_in_head`` adds
145 ps:

::

   Startpoint: gen_output[5].u_output_port.select[5]_reg
   Endpoint: u_slice5/u_tx.c10_head_reg
     50   50.7  108.5  118.9 1070.7 ^ _36174_/Y (CKINVDCx10_ASAP7_75t_SL)
      1   21.1  240.0   94.3 1342.8 ^ _25087_/Y (OR3x1_ASAP7_75t_SL)
      1    0.9   37.1  144.8 1487.6 ^ u_slice5/hold5074/Y (HB4xp67_ASAP7_75t_L)
                              -190.4   slack (VIOLATED)

The worst hold path across the boundary is an update output of slice 5
into the top's broadcast register. At the fast corner the slice's register
is clocked at 341.2 ps and the top's, at the east end of its tree, at
519.0 ps:

::

   Startpoint: u_slice5/ctrl_valid_reg
   Endpoint: u_update_broadcast.upd_valid[5]_reg
                        341.2  341.2   clock network delay (propagated)
                        519.0  519.0   clock network delay (propagated)
                              -53.1   slack (VIOLATED)

The trunk balances the slices' registers against the mean of the top's,
so the top's registers at the far end of its tree, beside slices 2 and 5,
are about 150 ps later than the slices' there. The shift-mode hold misses
are the AHB request words into the clk-side configuration registers, which
only the func and bist constraints treat as a crossing.
