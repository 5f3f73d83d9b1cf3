# Rufisque-GWF

Rufisque-GWF is the group gateway forwarder of a Dragonfly cluster NIC. It
switches 32-byte flits between four local links, two global links and the
host engine at one flit per cycle on every port, and chooses minimal or
non-minimal (UGAL) routes from congestion estimates that group mates send
as control flits. It is built in ASAP7 at 960 ps (1.0417 GHz at SS, 0.63 V,
100 C) as six identical hardened port slices (`gwf_slice`) around a top
level (`gwf_top`) that holds the 7x7 crossbar, the arbiters, the credit
counters, the AHB-Lite register port and the March C- BIST controller of
all 42 SRAMs.

![Routed port slice](runs/gwf_slice_layout.png)

![Placed top level, crossbar bands in red](runs/gwf_top_placement.png)

The port slice passes its whole sign-off run (SIGNOFF PASS, run
slice-signoff-2). The top is not routed, so the design is not signed off.
The table below gives each target against
the latest measured figure, with the run and the commit that produced it;
signoff/pending lists every open item with its figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, slice, SS and FF, 5% OCV | 960 ps, 29 ps setup and 8 ps hold uncertainty | setup +9.6 ps, hold +7.9 ps in func, bist and shift; the slice's whole sign-off run reads SIGNOFF PASS | slice-signoff-2 on the backend-2 layout, dab5b4a |
| core clock, slice placed | within 48 ps before the tree | setup +23.8 ps at SS | slice-ci, 9f8546a |
| core clock, top | as above | placed: setup -0.05 ps in func at SS; after the tree setup -36.6 ps (TNS -1,687), hold +4.3 ps; global route still overflowing (291 after 25 rounds; 42 at lower adjustments), so the top is not routed | top-place-5, b5c7f34 with the route settings of ecfce16 |
| sustained throughput, worst of 7 outputs | at least 995 permille | 1000 permille | bench `+test=workload`, CI run at 9f8546a |
| latency at an idle input | at most 15 cycles | 12 cycles | bench `+test=latency`, 9f8546a |
| congestion estimate used 6 cycles after arrival | every decision | all checks pass | bench `+test=congestion`, 9f8546a |
| BIST of 42 SRAMs | under 4,000 cycles, one flag per SRAM | 2,568 cycles; a stuck bit flags its SRAM alone (route table, history, buffer) | bench `+test=bist` runs, 9f8546a |
| slice utilization from the scan-inserted netlist | 56% | 56.4% | scripts/check_floorplan.tcl in CI, 9f8546a |
| outline and channels | 2:1, channels at most 12 um | 427.68 x 213.84 um with a 70 um spine, widest channel 9.99 um | scripts/check_channels.tcl on the placed top, top-place-5 |
| SLVT share | at most 25% | slice 0%, top 2.2%, assembled 0.47% (clock-tree netlist of the top) | scripts/check_vt_share.py, 91af514 |
| static IR drop per rail | 2.5% (slice 0.75%, top 1.75%) | slice 0.73% on VDD, 0.63% on VSS, fed at fourteen M6 rows per rail; top and sum not run | slice-signoff-2, dab5b4a |
| scan | 32 chains of at most 1,100 flops within 5% | 721 to 722 flops, 0.14% apart; shift simulation of 32 chains passes (786 cycles) | scripts/scan_report.py and scripts/scan_shift.sh on the clock-tree netlist of top-place-5 |
| SRAM setup margin with BIST multiplexers | at least 48 ps | worst 51.3 ps (route table to history address 486 ps) | scripts/check_sram_margin.tcl on backend-2, c398d45 |
| slice routing layers | M1 to M5 | met (routing check) | slice sign-off backend-2, c398d45 |
| slice DRC and LVS | no error class beyond a stock block's | pass | slice sign-off backend-2, c398d45 |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% of control mutants | slice 100% lines and branches, 28 of 30 mutants, 20 of 20 control; top coverage pass, 29 of 30, 18 of 20 | slice-signoff-2 and `make mutants`, dab5b4a |
| control outputs known after reset | none unknown | pass | scripts/xcheck.sh in CI, 9f8546a |
| flat timing across both levels | every mode closes | not run: the top has no routed layout yet | - |

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the design: pipeline, decisions, credit loop, estimates, BIST, resets, scan, floorplan and clocking, sizes and margins |
| doc/interface.rst | ports, flit formats, link and host protocol, slice boundary, register map |
| doc/integration.rst | notes for the chip integrator: views, clocks and resets, link partners, bring-up, BIST |
| doc/design_review.rst | review findings on the plan, their fixes and the runs that cover them |
| doc/protocol_models.rst | the Murphi models of the link protocol and the allocation pipeline |
| runs/ | run table and a record of each run that decided something |

## Tools

The flow needs the machine's installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog and KLayout. `make model` also needs rumur from Debian.

## Use

The test command, which CI runs at every landing, is

    make ci

It runs the lock, design and bench checks of both levels, the testbench
mutants, the slice flow through placement with its floorplan and scan
check, and `signoff run --early` on both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | lock, design and testbench checks of both levels |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make model` | both Murphi models (outside CI) |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make signoff` | both levels to GDS, hand-off views, a full sign-off run of each and the project's own checks |

Stages keep their databases under build/ and run again only when the
content of their inputs changes. build/ is not part of the repository.

## Open items

Every failing sign-off item stands in signoff/pending with its figure.
Beyond those:

- The top has been through the clock tree but not routed. With the
  crossbar's multiplexers in bands beside their slices and the spine raised
  to 70 um, global route overflow fell from 6,427 (50 um, multiplexers in
  the middle) to 291 after 25 rounds, and to 42 with lower layer
  adjustments (0.15, 0.15, 0.02), but each round takes minutes and
  neither had reached zero, so detailed routing was not started
  (runs/top-placement.rst). There is no top GDS, no top sign-off run, no
  flat timing across both levels and no IR sum; the scripts for them
  (scripts/flat_timing.tcl, scripts/check_ir_sum.py) fail for want of the
  top's layout.
- After the top's clock tree, setup misses by 36.6 ps: an output port's
  select fans out to 256 gates through the BUFx2 chain that synthesis built,
  and host_in_valid reaches the host port's entry clock-gate enables, whose
  CLK pins sit 206 ps ahead of their registers.
- The die grew to 427.68 x 213.84 um to keep 2:1 with the taller spine, so
  the west column is 65.8 um wide, mostly empty.
- Two slice mutants survive. The history SRAM's write enable stuck at 1 in
  BIST only causes extra reads that are never compared, and the packet
  queue's full guard cannot fire while the partner keeps to its credits (16
  credits allow at most 9 records a VC), so no test reaches it.
- The locked limits plan 44,000 cells for a slice and 36,000 for the top,
  twice the requirements' 22,000 and 18,000 (runs/cell-count.rst). The
  measured design is about 139,000 placed cells against the planned
  150,000, and nothing was added to reach it.
- Three mutants survive at the top: a lost reset of a register that no
  output shows, the turn order of owed and grant credits, which the
  specification leaves free, and a packet slot's decided bit that needs a
  head to wait two cycles in the order queue.
- The workload figure is measured in two parts of 1,500 cycles, because
  seven inputs cannot overload all seven outputs at once while the host
  also sends control flits; in each part every measured output is offered
  more than a flit per cycle, and the host's data stream then shares two
  outputs (650 permille of host ingress).
- With ``test_mode`` high and ``rst_n`` low the AHB port answers ERROR,
  because the AHB side's copy of the core reset state is not forced by
  ``test_mode``; the specification states this.
- `make signoff` has been written and checked with stubbed tools but not
  run end to end.
- RTL freeze is not declared. The top has not been routed, and its two
  setup misses after the tree (the select fan-out and the host port's
  clock-gate enables) may call for RTL changes: a registered copy of each
  select per band, or an earlier enable for the entry gates.
