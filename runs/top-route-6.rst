Sixth routed top: select copies, a signed-off slice and the clock leaves
========================================================================

Run top-route-6 is the top's chain from synthesis to GDS with the RTL of
commit 1cf5423, which adds the crossbar select copies, against the slice of
run slice-signoff-8, which signs off. Its changes answer the path tables of
top-route-5 (runs/top-path-classes.rst).

Slice: slice-signoff-8
----------------------

The slice was built from an empty folder (``make slice-views
SLICE_CORES=7``, 33 min to the views) with three changes:

- Every path into an SRAM is timed in the flow with 48 ps more setup
  uncertainty, set on the SRAMs' clock pins. In slice-signoff-6 the route
  table's address had 35.3 ps against the 48 ps that the specification
  asks of functional SRAM paths, because hold repair had put a 124.6 ps
  delay cell (HB4xp67) on ``addr_in[6]``.
- Repair keeps 20% under the slew limit and 10% under the capacitance
  limit. The 11 scan enable pins read 324.9 ps at FF, on nets repaired to
  the limit itself.
- The outputs carry the loads that the top gives them: 15 fF on
  ``xbar_out_*`` (the first repeater of a crossbar bit sat behind 15.5 fF in
  top-route-5) and 30 fF on ``req_*``.

Its first sign-off run failed only on the pending row of the slice's slew,
under which nothing failed any more. With the row removed, the whole run
(``make slice-signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``, 53 min)
reads::

   SIGNOFF PASS gwf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-6
     - slice-signoff-8
   * - setup at SS (ps)
     - +13.5
     - +15.3
   * - hold at FF (ps)
     - +8.7
     - +4.5
   * - electrical
     - 11 pins over the slew limit at FF
     - pass
   * - SRAM setup margin, scripts/check_sram_margin.tcl (ps)
     - 35.3 (fail)
     - 101.4 (pass)
   * - IR drop (VDD)
     - 0.73%
     - 0.73%
   * - cell area (um2)
     - 2,969.2
     - 2,969.5
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The slice's pins moved in this build: 1,299 of its 1,373 pins stand
elsewhere in its abstract than in slice-signoff-6, because the pin placer
follows the new placement. A first top run, started on the views of
slice-signoff-6 to save time, was therefore stopped after its clock tree,
since its routing would not have met the new slice's pins.

Top: changes
------------

- **Select copies** (RTL 1cf5423). Each output port's last select stage has
  nine copies a bit, one for each 32-bit segment of its band and one for
  valid, head and tail. Synthesis keeps them apart (``SYNTH_KEEP_REGISTERS``
  names ``select``), and after the first global placement
  ``crossbar_preplace`` puts each data copy among its 32 loads in the band::

     Crossbar band of u_slice0: 56 select registers

  for each of the seven bands. A first trial placed none, because each copy
  also drives the next flop of its scan chain, which lies outside the band.
  Scan inputs are now passed over when a register's loads are counted.
- **Clock leaves.** Leaves more than 40 ps ahead of the mean register
  clock get delay buffers (none was, in this run), and a register on a
  branch net joins the nearest ungated leaf (17 registers, slice 2's reset
  register among them on the first trial).
- **Global route.** Setup repair keeps 30 ps in hand
  (``TOP_GRT_SETUP_MARGIN``), and the delay cells aim 15 ps over zero
  hold.

Top: clock tree and global route
--------------------------------

``make top-final TOP_BUILD=build/gwf_top_r6 TOP_CORES=8
TOP_GRT_SETUP_FLOOR=-30`` from an empty folder:

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-5
     - top-route-6
   * - detailed placement, setup (ps)
     - -0.34
     - -0.29
   * - after the tree, setup / TNS / hold
     - -13.2 / -1.1 ns / +6.1
     - -38.7 / -7.3 ns / +8.1
   * - global route before repair, setup
     - -142.4
     - -122.8
   * - global route judge, setup / TNS / hold
     - -39.8 / -14.7 ns / -0.0
     - -71.2 / -33.4 ns / +12.7
   * - delay cells at global route
     - 259
     - 1,199
   * - slice clk pins at global route, after balance (slow)
     - 13.8 ps apart
     - 14.1 ps apart (386.9 to 401.0)

The judge stopped the make. The worst paths at global route were::

   u_slice5/xbar_out_data[74] to u_slice2/xbar_in_data[74]   -71.2 ps
   u_slice2/req_dependent to gen_output[6].u_output_port.credit[19]_reg   -66.3 ps

The crossbar path spends 736 ps in the top between slices 5 and 2, which
share a column, through a BUFx2 that drives 14.9 fF in 140 ps, and the
request path spends 751 ps of logic between the slice's request and the
output port's credit. After the tree, timed the same way with placement
parasitics outside the flow, the request class read -56.0 ps in
top-route-5 and -69.9 ps here, so this run starts about 14 ps behind on it.
The select class, worst at sign-off in top-route-5, is not among the
global route's worst paths.

A second global route of the same tree without the 30 ps margin (in a copy
of the folder) stopped inside the repair's incremental routing::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (552, 260) usage=65534 limit=3400

A usage of 65534 is an unsigned underflow of the router's edge count, the
kind reported for incremental global routing during repair_timing in the
OpenROAD tracker, not congestion. That trial gave no figure.

Detailed routing was started from the route judged at -71.2 ps, with the
ORFS targets of the routing rule, to measure what the select copies and
the clock changes do at sign-off. It converged more slowly than
top-route-5:

.. list-table::
   :header-rows: 1

   * - round
     - top-route-5 violations
     - top-route-6 violations
   * - 0
     - 37,959
     - 48,425
   * - 1
     - 16,826
     - 26,767
   * - 2
     - 14,434
     - 24,490
   * - 3
     - 3,349
     - 10,479
   * - 4
     - 1,572
     - 7,130

In its fifth round, after 1 h 17 min, the kernel killed it for memory
(``Out of memory: Killed process ... (openroad.bin) anon-rss:29907120kB``),
because two CI runs had been started beside it, one on top of the other.
There was then too little of the session left for a full detailed route
(2 h 41 min in top-route-5), so the top was not routed to completion.

A fault in the branch-net change
--------------------------------

The log of the tree shows that six of the host port's source data
registers were moved too::

   Top CTS: source_data\[1672\]_reg moved off branch net clknet_leaf_6_u_host_port.source_clock onto clkbuf_leaf_125_clk_regs, 2.9 um away

Those registers sit behind the host port's source clock gate, and joining
an ungated leaf takes them out from behind it, which changes the
function. The flow now keeps a gated register on its own net with a leaf
buffer of its own, as in top-route-5, and moves only ungated registers.
An ungated register on a net that a leaf buffer drives stays where it is:
eleven such registers had been "moved" onto the net they were already on.
The clock tree stage alone was run again with both fixes on this run's
placement (3 threads, stopped after the tree's own script)::

   Top CTS: 6 gated registers on branch net clknet_leaf_6_u_host_port.source_clock get a leaf buffer
   Top CTS: 0 registers moved off branch nets

Every netlist of top-route-6 has the fault, so its figures do not stand
for the design, and its database is not handed off.

Evaluation on a partial route
-----------------------------

To see at sign-off what the select copies and the clock changes do, the
detailed route was run again on the same global route with 12 threads and
``DETAILED_ROUTE_END_ITERATION=3``, which stops it after four rounds with
10,479 violations left. Final views were written from it, and sign-off ran
its timing checks alone (``signoff run signoff/gwf_top.toml --only
lock,parasitics,slack,corners,electrical,clocks,ir -j 8``, not recorded).
The wires are a router's unfinished work, and the netlist has the fault
above, so these figures are estimates for the next run and stand for no
layout::

   fail setup/func/SS: -0.11004 ns (at least 0), u_slice5/xbar_out_data[74] to u_slice2/xbar_in_data[74]; 510 of 11545 endpoints miss, by 7.367 ns in all
   fail hold/func/FF: -0.017974 ns (at least 0), gen_output[2].u_output_port.select[15]_reg/QN to gen_output[4].u_output_port.select_vc[1]_reg/SI; 597 of 11538 endpoints miss, by 3.369 ns in all
   fail slew/func/TT: 121.04 ps (at most 60), slice_rst_n[2]_reg/CLK; 2 of 3514 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5, routed
     - top-route-6, partial route
   * - setup at SS
     - -122.5 ps, 744 endpoints, TNS -20.7 ns
     - -110.0 ps, 510 endpoints, TNS -7.4 ns
   * - setup at TT
     - +77.2 ps
     - +56.4 ps
   * - hold at FF
     - -32.9 ps, 198 endpoints (func)
     - -18.0 ps, 597 endpoints, TNS -3.4 ns (func); -23.4 ps in shift
   * - hold at TT
     - -4.1 ps
     - -3.3 ps
   * - slew over the limit at SS
     - 48 pins, worst 435.2 ps
     - 18 pins, worst 347.5 ps
   * - clock pin slew at TT
     - met
     - 121.0 ps on slice 2's reset register (limit 60)
   * - IR drop, worst rail
     - 1.59%
     - 1.64%

scripts/path_split.tcl on these parasitics gives the classes at SS (ps):

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - top part
     - slack
   * - crossbar
     - u_slice5/xbar_out_data[74] to u_slice2/xbar_in_data[74]
     - 770.4
     - -110.0
   * - grant to slice
     - grant_valid[1]_reg to u_slice1/grant_valid
     - 298.6
     - -85.8
   * - slice to host egress
     - u_slice3/xbar_out_data[102] to u_host_port.egress_stage_data[102]_reg
     - 749.4
     - -67.5
   * - host input
     - host_in_valid to u_host_port.gen_entry[1].stored_data[123]_reg
     - 348.0
     - -40.8
   * - request to output port
     - u_slice2/req_dependent to gen_output[6].u_output_port.credit_available[2]_reg
     - 746.8
     - -37.1
   * - inside the top
     - u_host_port.request_index[0]_reg to gen_output[2].u_output_port.select_pipe[6]_reg
     - 882.2
     - -15.0

No select copy is among the worst setup paths any more; the class that led
top-route-5 at -122.5 ps is gone. The crossbar's top part is still 700 to
770 ps, through weak buffers on the bits' fan-out to all seven bands. The
grant registers (one a slice) drive their slice's ``grant_valid`` over up
to 300 ps of wire, where the slice leaves the top 25% of the cycle. The
worst hold is now the scan path from the select copies in the bands back
to the arbiter's registers, and the reset register of slice 2, now on an
ordinary leaf, slews 121 ps at its clock pin on this route.

Flat timing (scripts/flat_timing.tcl, func) on the same parasitics::

   FLAT TIMING FAIL func slow: setup WNS -143.3 ps TNS -17110.9 ps, hold WNS -31.5 ps TNS -8651.8 ps
   FLAT TIMING FAIL func fast: setup WNS 136.8 ps TNS 0.0 ps, hold WNS -49.8 ps TNS -34476.6 ps

The worst flat setup is ``grant_valid[1]_reg`` into slice 1's request VC
register (-143.3 ps), slice to slice -93.7 ps, and inside slice 2 -58.3 ps
from its crossbar output register into its own transmit stage, whose
register also drives the top's long wire. The worst hold is
``host_in_data`` into the host port's entry registers (-49.8 ps at fast).

What is left
------------

- Run the top's chain again from synthesis with the fixed clock leaves,
  early in a session and with nothing large beside its detailed route.
- The crossbar bits' fan-out from each slice to the seven bands: a planned
  repeater tree per bit, since repair leaves BUFx2 cells on 15 fF wires.
- Place each slice's grant register beside that slice's ``grant_valid``
  pin, as the reset registers are.
- Keep the select copies' scan chain inside their band, or give its hold
  a margin, and find why slice 2's reset register slews on its new leaf.
- The request path from the slices into the output ports' credit and
  select registers (about 750 ps of logic and wire).
