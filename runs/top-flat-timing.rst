Flat timing of the routed top
=============================

scripts/flat_timing.tcl read the routed top's netlist and sign-off
parasitics with the slice's final netlist and its own parasitics on each of
the six instances, one mode and corner a session. Every run fails on
top-route-3, as on the runs before, which ``make signoff`` ran in its own
steps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps), top-route-3
     - hold WNS (ps), top-route-3
     - setup WNS (ps), top-route-2
     - hold WNS (ps), top-route-2
   * - func and bist
     - slow
     - -196.5 (TNS -92,280)
     - -40.0
     - -180.0 (TNS -103,598)
     - -12.7
   * - func and bist
     - fast
     - +165.4
     - -55.6
     - +108.6
     - -21.4
   * - shift
     - slow
     - +864.8
     - -40.0
     - +874.4
     - -14.6
   * - shift
     - fast
     - +905.0
     - -55.6
     - +913.8
     - -49.3

On top-route-3 the worst setup path across the boundary is the crossbar
from slice 2 into slice 1 (-196.5 ps), the same path that sign-off reads
at -174.1 ps with the slice's timing view; the configuration acknowledge
no longer appears. The worst listed hold paths across the boundary are link
inputs into slice 3's receive registers (-27.0 ps at fast). The script's
report then listed boundary paths only. It now names the worst endpoints
of every class and reads the parasitics before the constraints, as
sign-off does. Read so, top-route-3's hold at fast is -34.9 ps, on
``host_in_data`` into the host port's entry registers inside the top, and
the link inputs into slice 3 read -6.4 ps; about 20.6 ps of the old
-55.6 ps came from the reading order. The AHB request words no longer miss
hold in shift. The figures of top-route-5 are in runs/top-route-5.rst.

Second run (top-route-2)
------------------------

On top-route-2 the worst setup path across the boundary is slice 5's
configuration acknowledge into the control block's read data (-180.0 ps),
then link inputs of slice 5 through the route stage's delay cells
(-172.9 ps). The worst listed hold paths across the boundary are link
inputs into the slices' receive registers (-20.0 ps at fast). On top-route-1 the
runs read setup -190.4 ps and hold -53.9 ps in func and bist, and shift
hold -303.3 ps. The late top
registers beside the east columns, which gave the -53.9 ps of top-route-1,
now hang on the trunk and no longer appear. The shift-mode misses are the
AHB request words into the configuration registers at the fast corner,
where the ``hclk`` tree, balanced at the slow corner, runs 21 ps ahead of
the ``clk`` registers.

The rest of this record is the first run's.

First run (top-route-1)
-----------------------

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
