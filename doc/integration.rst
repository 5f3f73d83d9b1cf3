Integration notes
=================

Rufisque-GWF is delivered as one hardened block, ``gwf_top``, of 449.28
x 224.64 um. It contains six copies of the hardened port slice ``gwf_slice``
and needs nothing from the chip but its clocks, resets, supply, the six
link partners, the host engine and an AHB-Lite master. Ports, flit formats
and registers are in the interface document, and the rules behind them in
the specification.

The block is not signed off: release 1.0 misses setup at SS by 20.9 ps at
the top (README, Release 1.0). Its views were built by the last step of
the clean ``make signoff`` of run release-1.0 (commit e906b84); the
figures below name their run. A later ``make signoff`` renews every view,
because its last step is ``make handoff``.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``,
one folder a level. It reads the final database of each level, the
slice's own timing views and the top's sign-off parasitics, and stops
with a ``make handoff FAIL`` line when any of them is missing. The views
are built again only when the content of an input changes, as with the
flow's stages. The input folders can be moved with ``HANDOFF_SLICE_BUILD``,
``HANDOFF_TOP_BUILD``, ``HANDOFF_TOP_SIGNOFF`` and ``HANDOFF_OUT``.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff``
     - use
   * - GDS
     - ``gwf_top/gwf_top.gds`` (with the six slices merged), ``gwf_slice/gwf_slice.gds``
     - chip assembly
   * - LEF abstract
     - ``gwf_top/gwf_top.lef``, ``gwf_slice/gwf_slice.lef``
     - floorplan and routing around the block
   * - Liberty timing model
     - ``gwf_top/gwf_top_slow.lib`` and ``_fast.lib``, ``gwf_slice/gwf_slice_slow.lib``, ``_typical.lib`` and ``_fast.lib``
     - chip timing in func
   * - netlist
     - ``gwf_top/gwf_top.v`` (instances ``u_slice0`` to ``u_slice5``), ``gwf_slice/gwf_slice.v``
     - equivalence, gate simulation, flat timing
   * - SPEF
     - ``gwf_top/gwf_top_slow.spef``, ``_typical.spef`` and ``_fast.spef``, the same three for the slice
     - flat timing with extracted parasitics
   * - SDC
     - ``gwf_top/gwf_top_func.sdc``, ``_bist.sdc`` and ``_shift.sdc``, the same three for the slice
     - the block's own constraints and port budgets
   * - manifest
     - ``manifest.csv``
     - what each file is and where it came from

Both netlists are taken after scan insertion and routing. The top's GDS
is the flow's own stream, into which the slice's GDS is merged, and the
target fails unless the top places the slice cell six times with the same
shapes as the slice's GDS beside it. The slice's abstract obstructs M1 to
M5, which leaves M6 and above to the top. The top's abstract obstructs M1
to M9, so the chip routes nothing over the block. ASAP7 has a single set
of extraction rules, so the three SPEF files of a level hold the same
parasitics under the corners' names. The top's parasitics are the ones
its sign-off run extracted.

The Liberty views time the func mode. Each is written by
``write_timing_model`` in a session that loads one corner alone, because
with several corners loaded the fast view gets the slow clock-to-output.
The top's view is written with the slice's view of the same corner in
place of each slice. Neither level's constraints keep their driving cells
for the views, because ``write_timing_model`` would add the driver's delay
to every arc.

Each SDC is written by ``write_sdc`` from the level's final layout with its
constraints read in that mode, so it is plain SDC that needs neither the
sign-off command nor the flow. Every port delay counts from the register
nearest the mean clock arrival, named with ``-reference_pin``, which is
chosen with the slow and fast parasitics both loaded. The settings that
only the flow uses (the top's mode ``flow``, and the slice's extra SRAM
setup uncertainty) are not in these files. The slice has no mode pins, so
its func and bist files are the same. Times are in ps and loads in fF,
and each file says so in its first line. Read back on the top's final
layout with its SS parasitics (run top-route-18), the top's func file
gives a worst setup slack of +0.57 ps, the figure of the top's sign-off
run.

``manifest.csv`` has one row a file, with its sha256 and size, the input
files it was made from, the stage key of the build that made them and the
commit of the checkout, marked ``dirty`` where the working tree had
changes. Before it is written, the target checks that the top's sign-off
run read the same top database, slice GDS, abstract and Liberty views as
those handed off, so views of two different runs are never mixed.

The SRAMs inside the slices have only a typical Liberty model. Every
Liberty view of either level at slow or fast therefore times its SRAM
arcs from that model and is an estimate, and so is any figure that the
SDCs give on a path through an SRAM. The ``sram_models`` column of the
manifest marks these views. The slice's typical view uses the model at
its own corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - func and bist
     - shift
     - notes
   * - ``clk``
     - 960 ps
     - 10 ns
     - core clock of the slices, crossbar, BIST controller and every configuration register
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite fabric clock, asynchronous to ``clk`` outside the shift mode

Both clocks enter on the west edge. In the shift mode the tester drives
``clk`` and ``hclk`` from one source at 100 MHz, because the paths through
the synchronizers are timed and repaired as ordinary hold paths there. The
block is constrained with 29 ps setup and 8 ps hold uncertainty on every
clock and 5% OCV.

Resets and bring-up
-------------------

``rst_n`` (``clk``) and ``hresetn`` (``hclk``) are active low and
asynchronous at the pins. Each is synchronized inside the block, so the
chip need not align them to a clock. Both clocks must run during either
reset.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
     - takes effect in the slices
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 4 ``clk`` edges after the pin is sampled
   * - ``hresetn``
     - 41 ``hclk`` cycles
     - not used in the slices

``test_mode`` forces both synchronized resets inactive. ``bist_mode`` may
change only while the synchronized core reset is active, from 3 ``clk``
cycles after ``rst_n`` falls until ``rst_n`` rises.

After both resets a link stays down and no flit is forwarded. The host
engine holds ``host_out_ready`` low while ``rst_n`` is low and for at least
3 ``clk`` cycles after it rises. Software then brings the block up over AHB
in this order:

1. write the route table of every slice (``ROUTE[0]`` to ``ROUTE[255]``);
2. write ``OWN_GLOBAL`` with the global indices of links 4 and 5 and enable
   lane 6, and set ``BIAS``, ``AGE_LIMIT`` and ``FILTER`` if the reset
   values do not suit;
3. set ``CTRL`` bit 0 of the top to enable host egress, and ``CTRL`` bit 0
   of each slice to enable its link.

A link comes up when both of its ends are enabled, as described in the
next section. Host egress comes up in the cycle after ``CTRL`` bit 0 of the
top and ``host_out_ready`` are both high, once ``host_out_ready`` has been
low since the reset. An AHB access that reaches the block while the core is
in reset answers ERROR.

Link partners
-------------

A link partner must follow the link protocol of the interface document.
A partner of the same design does so. For any other partner:

* A data packet is at least two flits. A control flit is one flit, and a
  link carries at most one control flit in any 16 cycles.
* The partner sends a flit only against a credit. Our ``out_ready`` going
  high grants 16 entries on every VC, and no credit pulses are sent at
  start.
* The partner's receiver holds 16 flits per VC and returns its credits on
  ``link<k>_in_credit_*``. For one VC to carry a flit per cycle, each credit
  must be on our input pins at most 9 cycles after its flit was on our
  output pins. A partner that takes d cycles gives one VC min(1, 16 / (7 +
  d)) flit per cycle.
* The partner raises its ``ready`` only when its receiver is enabled and
  empty, and keeps it low for at least 16 cycles after it falls.
* Output VCs rise along a path as given in the specification, section
  Output VC rule. A partner that breaks the order can deadlock the network.
* Input and output delays of 384 ps are allowed outside the block at every
  link pin.

When either end drops its ready, packets that were cut are ended with a
tail flit or discarded and counted, and both ends drain before the link
comes up again with full credits.

Host engine
-----------

The host engine routes its own packets. A head gives the output port,
output VC and decided fields, the first hop of a packet uses VC 0, and a
control flit gives its output port. A control flit may come between the
flits of a data packet. Host ingress is valid/ready into a 4-flit FIFO.
Host egress is credit based with 16 entries per VC and ``host_out_ready``
in the role of the partner's ready. Host egress comes up again only after
a low ``host_out_ready``, so after software clears the top's ``CTRL`` bit 0
the host engine drops ``host_out_ready`` and raises it again only when all
its entries are free (interface document, section Host port). The block
presents the six filtered queue estimates on ``host_qest_0`` to
``host_qest_5``, from which the host engine builds the control flits for
its group mates. The host port's budget is 528 ps outside the block.

AHB-Lite
--------

The AHB port is a 32-bit slave on ``hclk`` with a budget of 1.0 ns outside
the block. Only word transfers are accepted. A route-table access waits up
to 64 ``clk`` cycles for a free cycle of the route table, so its wait
states depend on traffic.

Scan
----

The block has 32 chains, each of at most 1,100 flops and balanced within
5%. Chain k (0 to 15) runs from ``scan_in[k]`` through top segment k and
slice chain k of slices 0, 1 and 2 to ``scan_out[k]``. Chain 16+k runs
through top segment 16+k and slices 3, 4 and 5. The exact lengths are in
the scan and memory BIST notes, section Chain lengths.

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``bist_mode``
     - 0
     - 0
   * - ``clk``, ``hclk``
     - one source, 100 MHz
     - one source, 100 MHz

``scan_en`` is also the test enable of every clock gate. The ``hclk``
flops stand at the head of their segments and are followed by a lockup
latch, so the chains shift correctly from the single tester clock.

Memory BIST
-----------

The BIST controller tests all 42 SRAMs in parallel with March C- at full
core clock, in about 2,570 cycles. To run it:

1. hold ``rst_n`` low for at least 3 ``clk`` cycles, then set
   ``bist_mode`` to 1;
2. release ``rst_n``. The test starts in the first cycle after the core
   reset;
3. poll ``BIST_STATUS`` (0x6010) until bit 0 (done) is set;
4. read ``BIST_FAIL0`` and ``BIST_FAIL1``. Flag 7k+j is SRAM j of slice k
   (j = 0 to 3 the staging buffer SRAMs from data bits 63:0 upward, 4 the
   route table, 5 and 6 the history copies A and B). ``BIST_CYCLES`` gives
   the length of the run;
5. hold ``rst_n`` low for at least 3 ``clk`` cycles, then set
   ``bist_mode`` to 0, release ``rst_n`` and bring the block up as above.

The results are cleared by the reset in step 5, so they must be read
before it. During BIST every link reports not ready, link inputs are
ignored and a route-table access answers ERROR. The test leaves every SRAM
at zero, so the route tables must be written again afterwards.

Supply
------

The block's supply is on M8 and M9, fed from flip-chip bumps on a 50 um
pitch per rail with 16 um pads. Both rails share five bump rows centred on
the die, with the VSS bumps halfway between the VDD bumps along each row
(scripts/top_bump_points.py prints their positions). The static IR-drop limit of 2.5% per rail
is shared between the top (1.75%) and the slices (0.75%). It starts at
the bumps, so any drop in the package comes on top of it. The SRAMs alone
draw 42.6 mW (7.1 mW per slice).
