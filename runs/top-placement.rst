Top placement: requests into the arbiters
=========================================

Run top-place-1 placed ``gwf_top`` on the real slice abstract of 01:18 and
the RTL before the dependent-rule change (commit 1cb297b), with scan flops,
the seven clock gates, 5% OCV and 29 ps of setup uncertainty, in func mode
at SS. The die is 388.8 x 194.4 um: twice (1.08 margin + 1.62 outer strip +
69.12 slice) + 50 spine = 193.6 um, snapped up to the 1.08 um grid, and
twice that wide. The west column takes the 25.7 um that remain, wider than
the planned 20 um because the slice came out narrower than planned.

After global placement the worst paths were the slices' request outputs
into the arbiters:

::

   -106.1 ps  u_slice?/req_dependent -> gen_output[*].u_output_port ...

``place_repair.tcl`` runs ``repair_timing`` after detailed placement, which
the stock flow does not, with LVT, RVT and SLVT available. After it:

::

   -12.1 ps  231 um  u_slice2/req_valid -> gen_output[*].u_output_port.credit / select registers
   +141 ps            crossbar
   +102 ps            grants
   +308 ps            register reads (384 um)
   +352 ps            update lanes, credits

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - global placement
     - -106.1
     - -61,600
     - 983
   * - detailed placement and repair
     - -12.1
     - -1,160
     - 227

The placed figure is within the 48 ps allowed at this stage. The slice's
``req_*`` and ``link_up`` outputs take about 314 ps inside the slice, more
than the 240 ps that the slice's own budget gives them, so the slice's
request register needs to sit nearer its spine edge. The fast corner had
+240 ps of setup. Hold was not judged before the clock tree. The placer's
routing-overflow estimate settled near 270 and was not mapped.

Run top-place-2: clock trunk, hold and spine congestion
-------------------------------------------------------

Run top-place-2 placed the top again on commit 1cb297b's RTL, the slice
views of 02:18 and the committed scripts, and took it through the clock
tree. In func mode at SS with ideal clocks the scan_out ports, whose chain
ends return from the east edge of slices 2 and 5 across the whole die,
missed by up to 105 ps against a test-output budget of half the period.
scan_out is sampled only in shift, so its func and bist budget became the
pin's 10% (commit of this record). The same placed database then read:

::

   corner slow: setup WNS -0.2 ps, TNS -0.2 ps, 1 failing endpoints
   -0.2   211.1  u_slice5/link_up -> gen_output[5].u_output_port.credit[12]_reg/D

The trunk taps each slice's clk pin early by the slice's insertion delay
from its Liberty (228.3 ps at SS): slice pins at 530.2 ps against 528.5 ps
for the top's registers. Hold then failed on 2,761 endpoints, worst
-147.0 ps, at ``source_data`` registers behind the host port's clock gate,
whose subtree came out about 160 ps late; repair gave up (RSZ-0064). Global
route on the placed database overflowed by 6,427 (M2 1,822, M4 1,481, M6
3,115): the crossbar cells bunch between x 160 and 260 um and the spine east
of 260 um is nearly empty (gwf_top_layout.png). Fencing each output
multiplexer under its destination slice raised the overflow to 149,829 and
was dropped. Routing was not started.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - detailed placement, func at SS, ideal clock
     - -0.2
     - -0.2
     - -
     - 6,427 at global route
   * - clock tree
     - -51.3
     - -168.8
     - -147.0 (TNS -5,230)
     - -

Runs top-place-3 to top-place-5: crossbar bands and the spine's height
----------------------------------------------------------------------

The global route of top-place-2 showed why the spine overflowed: left to
the placer, the seven output multiplexers of the crossbar gather in the
middle of the spine, because each input bit's net is shortest when the
seven gates that read it sit together. Every input bus then runs into the
middle and every output bus back out. The same run's clock-tree hold
misses came from the host port's source clock gate, which was a member of
the west column while its 256 registers sat in the spine. It drove its
first tree buffer 116 um away (slew 285 ps):

::

   150.7  507.8 ^ u_host_port.u_source_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   126.5  634.4 ^ clkbuf_0_u_host_port.source_clock/Y (BUFx12_ASAP7_75t_L)

A clock gate now joins the west column only when most of its registers do,
and the source gate's registers came out 18 to 22 ps early instead of
160 ps late.

Run top-place-3 held each slice's multiplexer (about 1,500 cells) in a
region beside the slice. The global placer's region mode did not settle:
the first attempt diverged at 19.6% overflow and left a register in the
1.46 um strip east of the slices, which the legalizer could not bring back
(DPL-0036), and the second stalled near 82% after 3,900 iterations while
the routability mode inflated cells round after round. The strip is now
blocked between its end caps.

Run top-place-4 places the multiplexers itself after the first global
placement (each bit's cells under its xbar_in_data pin, the output gate
nearest the slice) and holds them FIRM, so the timing-driven placement
arranges the rest around them. Before detailed placement each band becomes
a region for the legalizer. The routability mode is off, because it reads
each crossbar net as spread over a bounding box the length of the spine.
It placed at +0.04 ps (func, SS). After the tree, hold failed by 20.9 ps
on scan-in pins in the west column where repair_timing stopped adding
useful buffers (RSZ-0064); a delay cell at each failing pin
(flow/top/hold_mend.tcl) cleared all 27 in one round on that database.
Global route of the 50 um spine overflowed more than before, 39,429 after
five rounds and 18,763 after ten, most where all 1,792 input bits came
down into the 50 um under each slice's pins.

Run top-place-5 spreads each band over its slice's whole width and raises
the spine to 70 um. The die stays 2:1 at 427.68 x 213.84 um, so the west
column grew to 65.8 um. It placed at -0.05 ps. After the tree setup was
-36.6 ps (TNS -1,687) and hold +4.3 ps. The worst setup paths run from an
output port's select register through the synthesized BUFx2 chain that
fans the select out to 256 gates, and from host_in_valid to the enables of
the host port's entry clock gates, whose CLK pins sit 206 ps ahead of
their registers. With the platform's layer adjustment of 0.25 the global
route still overflowed by 22,288 after five rounds. The platform sets that
adjustment at the floorplan, so the route stage now sets its own before
global routing: 0.25 on M2, 0.20 on M3 and 0.05 on M4 to M7.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - setup after placement (ps)
     - after the tree, setup / hold (ps)
     - global route overflow
   * - top-place-2
     - 50
     - -0.2
     - -51.3 / -147.0
     - 6,427 (final)
   * - top-place-4
     - 50
     - +0.04
     - -0.8 / -20.9
     - 39,429 after 5 rounds, 18,763 after 10 (stopped)
   * - top-place-5
     - 70
     - -0.05
     - -36.6 / +4.3
     - 22,288 after 5 rounds at 0.25 (stopped); 9,083 after 5 and 1,247 after 10 at 0.05 on M4 to M7

Global route of top-place-5 with the route stage's adjustments (0.25 on
M2, 0.20 on M3, 0.05 on M4 to M7) cut the overflow to 9,082 after five
rounds, 1,247 after ten, 295 after fifteen, 492 after twenty and 291 after
twenty-five. A second global route of the same database with 0.15, 0.15 and
0.02 read 2,656, 480, 279, 47 and 42 at the same points. What is
left is horizontal, in the spine between x 150 and 275 um, most of it west
of the channel between the first and second slice columns. Each round took
two to twelve minutes by then, and neither route had reached zero when
this record was written, so detailed routing was not started. The next
step is to find what crowds that channel's mouth from the congestion map,
rather than to lower the adjustments further. In the overflowed tiles
between x 140 and 200 um after fifteen rounds (178 of them), the nets
named most are buffered source-bus nets, then the host's own crossbar
source (source_data, 144) and the host output multiplexer's data
(u_crossbar.data, 144). The host's multiplexer has no band and the host
port's source registers sit in the spine, so both are the first candidates.

Run top-place-6: supply strap columns, the host band and an 80 um spine
------------------------------------------------------------------------

A global route of top-place-5's clock-tree database with 0.15, 0.15 and
0.02 and the clock nets' non-default rule taken off, stopped after five
rounds, read 1,629 of overflow, all of it horizontal. The overflowed
gcells stand in single columns at x 153.9, 164.7, 175.6, 218.9, 229.7,
240.5, 251.4, 262.2 and 273.0 um, which are the columns of the top's M5
supply straps (every 10.8 um). There the M2 to M5 via stacks at every rail
leave about 25 horizontal tracks a gcell. Between x 161 and 175 um, where
the unbanded host multiplexer sat, the capacity was 16 to 22. Over the
slices, gcells with an M6 supply strap keep 1 to 3 tracks, and those
overflowed at the same x:

::

   violation type: Horizontal congestion
     comment: capacity:28 usage:29 overflow:1
     bbox = (164.7300, 98.0400) - (165.3000, 98.6100) on Layer -

With the rule left on, the router ended its 30 rounds with overflow and
then took the rule off one clock net and started its rounds again:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/30

Run top-place-6 (commit 2f0de1b) gave the host's multiplexer a band of its
own in the middle of the spine under the first slice column, each bit at
the x of the same bit in that column's bands, so the six slice buses end
where they already ended. Buffers are no longer held in the bands, so the
select fan-out chains that synthesis built are removed and rebuilt by the
placer's repair. The spine is 81 um (80 asked, snapped on the 1.08 um
grid), the die 449.28 x 224.64 um and the west column 87.37 um. The route
stage takes the clock rule off before global routing.

Each band held 1,285 or 1,286 cells. Placement ended at -0.04 ps (func,
SS). A trial global route of the placed database with the route stage's
settings had no overflow after its first pass (1 min 5 s):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1757568        597149           33.98%             0 /  0 /  0
   M4             1828799        634143           34.68%             0 /  0 /  0
   M6             1692833        368514           21.77%             0 /  0 /  0
   Total         11527168       2696705           23.39%             0 /  0 /  0

During the clock tree's setup repair the worst endpoint stayed at the
enable of a host port entry clock gate:

::

   550* | ... |  -80.838 |    -3866.4 |   -26352.1 |    707 | u_host_port.gen_entry\[3\].u_entry_gate.u_icg/ENA

host_in_valid arrives 528 ps into the cycle, and each entry gate's CLK pin
runs about 200 ps ahead of its 270 registers, which leaves the gate's
enable about 120 ps for the input buffer and three gates. The run was
stopped there, and the entries now load through an enable instead of a
clock gate (commit 8b37628), which puts the same input on multiplexers
clocked with the other registers.

Run top-place-7: first routed top
---------------------------------

Run top-place-7 is top-place-6 with the entry registers loaded through an
enable (commit 8b37628). The bands held 1,285 or 1,286 cells each.
Placement ended at -28.3 ps (TNS -2,698), the worst paths being the east
slices' requests into the output ports, which the placer put between x 155
and 175 um, about 250 um from slices 2 and 5:

::

   -28.3   248.2  u_slice2/req_dependent (370 153) -> gen_output[1].u_output_port.owner[8]_reg/D (158 116)
   -17.5   103.9  host_in_valid (0 99) -> u_host_port.gen_entry[0].stored_data[30]_reg/D (81 76)

The trunk put the slices' registers at 574.8 ps and the top's at 576.2 ps
(slow; 371.7 and 370.4 ps fast). After the tree, setup was -23.7 ps (TNS
-2,736) and hold +8.4 ps. Global routing had no overflow after its first
pass (1 min 30 s, M2 35%, M4 33%, M6 23%).

Global-route parasitics made the spine's long nets much slower than the
placement estimate. The stock repair inside the global route step took
setup from -202.7 ps to -76.6 ps in 47 rounds, then held there for 1,500
rounds on the crossbar valid inputs of slices 2 and 5, and its hold buffers
could not be legalized:

::

   [ERROR DPL-0036] Detailed placement failed.

Without that repair the global route read -265.6 ps. The route stage now
runs repair_design, 150 rounds of setup repair and the hold delay cells in
its own hook, which legalizes with the regions. It read -102.8 ps (TNS
-48,683) and hold -0.1 ps. The worst path is a slice 2 output bit into the
band of slice 5 through the bit's buffer tree, whose stages under the
Liberty's 320 ps slew limit reach 296 ps:

::

   2   23.1  223.7  296.2 1151.4 ^ _28580_/Y (INVx3_ASAP7_75t_SL)
                            -102.8   slack (VIOLATED)

Most of the 1,231 hold delay cells went to the host port's entry registers,
whose data comes straight from host_in_data with no budget at the fast
corner. Repair with repeaters every 80 um and a 112 ps slew target had not
finished its first thousand nets after 30 minutes and was stopped.
Detailed routing was started from the -102.8 ps database, below the
route stage's usual -30 ps floor, so that the first routed pass of the top
lists every miss.
