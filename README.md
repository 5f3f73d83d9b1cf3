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

![Routed top level of top-route-18, no routing violation: M4 green, M6 blue, M7 orange](runs/gwf_top_layout.png)

The port slice is signed off: its whole sign-off run reads SIGNOFF PASS
(run slice-signoff-9, commit ef7e475). The top is not signed off. Its
latest routed top, run top-route-18 (flow of commits 4b60da3 and 92d8085,
slice of slice-signoff-9), was routed without violations, timing ECO
included, and one whole sign-off run with every check reads SIGNOFF FAIL
with 24 checks passed (runs/top-route-18.rst). Setup passes in every mode
and corner (+0.6 ps at SS), and routing, lvs, drc and IR drop pass. What
fails on the design is hold at FF by 2.5 ps (17 host port entry registers
from ``host_in_data``) and 14 pins over the slew limit at SS; the other
failed items were pending rows with no miss left under them, which are
removed. Flat timing still fails: setup -26.1 ps top to slice at slow and
hold -42.6 ps on the same host entry class. The design is therefore not
signed off. The table below gives each target against the latest measured
figure, with the run and the commit that produced it; signoff/pending
lists every open item with its figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, slice, SS and FF, 5% OCV | 960 ps, 29 ps setup and 8 ps hold uncertainty | setup +14.5 ps, hold +1.0 ps in func, bist and shift; SIGNOFF PASS, 28 checks | slice-signoff-9, ef7e475 |
| core clock, slice placed | within 48 ps before the tree | setup +23.8 ps at SS | slice-ci, 9f8546a |
| core clock, top | as above | routed without violations, ECO included, sign-off parasitics: setup +0.6 ps at SS (every mode), +110.2 ps at TT, +165.1 ps at FF; hold -2.5 ps at FF in every mode (17 of 11,551 endpoints, host_in_data into the host port entry registers), +1.1 ps at TT, +6.8 ps at SS; see signoff/pending. Global route read -27.9 ps (TNS -0.87 ns), hold +12.3 ps, no overflow; top-route-17: setup -43.7 ps, hold -16.9 ps | top-route-18: 4b60da3, ECO 92d8085 |
| sustained throughput, worst of 7 outputs | at least 995 permille | 1000 permille | bench `+test=workload`, CI run at 9f8546a |
| latency at an idle input | at most 15 cycles | 12 cycles | bench `+test=latency`, 9f8546a |
| congestion estimate used 6 cycles after arrival | every decision | all checks pass | bench `+test=congestion`, 9f8546a |
| BIST of 42 SRAMs | under 4,000 cycles, one flag per SRAM | 2,568 cycles; a stuck bit flags its SRAM alone (route table, history, buffer) | bench `+test=bist` runs, 9f8546a |
| slice utilization from the scan-inserted netlist | 56% | 56.4% | scripts/check_floorplan.tcl in CI, 9f8546a |
| outline and channels | 2:1, channels at most 12 um, die at most 101,950 um2 | 449.28 x 224.64 um (100,926 um2) with an 81 um spine, widest channel 9.99 um | scripts/check_channels.tcl and the goals of the sign-off run, top-route-18 |
| SLVT share | at most 25% | slice 0%, top 3.19%, assembled 0.83% | scripts/check_vt_share.py on the final netlists, top-route-18 |
| static IR drop per rail | 2.5% (slice 0.75%, top 1.75%) | slice 0.73% on VDD, 0.63% on VSS (slice-signoff-9); top 1.22% on VDD, 1.21% on VSS (top-route-18; top-route-17: 1.29% and 1.77%); sum 1.95% and 1.84% (scripts/check_ir_sum.py on top-route-18 and slice-signoff-9) | top-route-18, slice-signoff-9 |
| scan | 32 chains of at most 1,100 flops within 5% | 733 to 734 flops, 0.14% apart, the select copies included; shift simulation of 32 chains passes (798 cycles) | scripts/scan_table.py and scripts/scan_shift.sh on top-route-18 |
| SRAM setup margin with BIST multiplexers | at least 48 ps | 121.3 ps, on the route table address (35.3 ps on slice-signoff-6) | scripts/check_sram_margin.tcl on the slice of slice-signoff-9, ef7e475 |
| slice routing layers | M1 to M5 | met (routing check) | slice-signoff-9, ef7e475 |
| slice DRC and LVS | no error class beyond a stock block's | pass | slice-signoff-9, ef7e475 |
| top routing, DRC and LVS | no error class beyond a stock block's, routing to M7 | pass: no routing violation after the ECO's route, lvs without short or open, the deck on 207 of 1,035 windows with 116,152 markers in 19 rules that stock blocks break too | top-route-18 |
| coverage and mutants | 90% of lines and branches; 85% of mutants, 70% of control mutants | slice 100% lines and branches, 28 of 30 mutants, 20 of 20 control; top 100% lines and branches (1,092 and 423), 29 of 30, 20 of 20 control | slice-signoff-9; top: `make bench-top coverage-top mutants-top` on 1cf5423 |
| control outputs known after reset | none unknown | pass | scripts/xcheck.sh in CI, efefb92 (it failed to compile the crossbar at d23c9fc) |
| flat timing across both levels | every mode closes | fails: func and bist setup -26.1 ps at slow, top to slice only (output port 4's select into slice 4, the slices' grant copy into slice 1); hold -42.6 ps (slow) and -26.9 ps (fast) in every mode on host_in_data into the host port entry registers only, where the flat run clocks the input budgets' reference earlier than sign-off; every other class passes | scripts/flat_timing.tcl, top-route-18 |

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the design: pipeline, decisions, credit loop, estimates, BIST, resets, scan, floorplan and clocking, sizes and margins |
| doc/interface.rst | ports, flit formats, link and host protocol, slice boundary, register map |
| doc/integration.rst | notes for the chip integrator: hand-off views, clocks and resets, link partners, bring-up, BIST |
| doc/scan.rst | scan chains, shift and capture, BIST registers and the map of the 42 flags; its chain table doc/scan_chains.rst is generated by scripts/scan_table.py |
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

It runs eight parts side by side, each with sign-off and build folders of
its own: the lock, design and bench checks, the coverage and the testbench
mutants of each level, the four-state reset check, and the slice flow
through placement with its floorplan and scan check, followed by
`signoff run --early` on both levels. Every part runs to its end, and CI
fails when any of them fails. mk/ci.mk sets the threads of each part, 12
in all. With the parts held to 8 threads, a run from a fresh clone took
15 minutes (run ci-parallel-1) while other jobs kept the machine's load
average near 15. The mutants of both levels are the longest parts, and
about half of their time is one C++ compile of the testbench. Other
targets:

| target | what it does |
|---|---|
| `make bench` | lock, design and testbench checks of both levels |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make model` | both Murphi models (outside CI) |
| `make slice-place`, `make top-place` | each level through detailed placement |
| `make top-eco` | the timing ECO on the routed top, which `make top-final` and `make signoff` run between detailed routing and the final views: extraction in a session of its own, setup repair by sizing and hold delay cells on the extracted wires, the touched nets routed again (flow/top/eco_extract.tcl, eco.tcl, eco_route.tcl; top-route-18) |
| `make top-route-resume` | detailed routing taken up again on the routed top for `TOP_RESUME_ROUNDS` more passes, then filled (for a route ended at `DETAILED_ROUTE_END_ITERATION`; top-route-17) |
| `make signoff` | both levels to GDS, a full sign-off run of each, the project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff` | the hand-off views of both levels and their manifest, into build/handoff (doc/integration.rst); last run on top-route-18 and slice-signoff-9 |

Stages keep their databases under build/ and run again only when the
content of their inputs changes. build/ is not part of the repository.

## Open items

Every failing sign-off item stands in signoff/pending with its figure.
Beyond those:

- The top of top-route-18 misses hold at FF by 2.5 ps on 17 host port
  entry registers from ``host_in_data``, whose paths have no delay cell:
  the ECO put delay cells on the 37 endpoints that its own extraction
  read under 5 ps, and none on these. 14 pins stay over the slew limit at
  SS (worst 366.3 ps); the ECO repairs no slew.
- Flat timing fails at slow by 26.1 ps top to slice, on output port 4's
  select into slice 4 and on the slices' grant copy into slice 1, which
  the slice's timing view passes; and on ``host_in_data`` hold into the
  host entries, where the flat run clocks the input budgets' reference
  49.5 ps earlier than sign-off at slow. Which reference is right for the
  host port is not settled.
- The crossbar bands now hold only their own cells (a placement blockage
  over each band in global placement, and regions that take no other
  cell): at placement they are 12 to 13% covered against 18 to 32% in
  top-route-17, and detailed routing went to 9 violations in 21 rounds
  (1 h 9 min) where top-route-17 needed 25 rounds and a resumed route to
  reach 174. The last markers and the global route's last overflow sat
  at x 219 to 230 um in the middle of the spine, where the layout picture
  shows the densest M7; that spot was not read further.
- The flow's repair splits nets of more than 32 loads (the constraints'
  flow mode only). The host entries' write enable, one BUFx24 driving 62
  loads in top-route-17 (-43.7 ps at sign-off), no longer fails.
- Giving the slice's requests and ``link_up`` 22% of the cycle instead of
  25% and 35% made their clock-to-pin arcs about 41 ps faster, but the
  slice then missed setup by 1.0 ps on ``grant_valid`` into a request
  register (slice-signoff-10), so the slice keeps its earlier shares.
- Detailed routing of the top peaks at about 36 GB on 12 threads
  (top-route-17, top-route-18), so nothing that needs much memory may run
  beside it.
- A one-off trial gave the slice 22 fF on ``link_up`` alone
  (slice-trial-11): its repair kept the same driver and the arc at 23 fF
  came out 9.8 ps slower, so it was not taken further.
- A global route without the 30 ps setup margin stopped on GRT-0229 (an
  edge usage of 65534, an underflow in the router's incremental mode),
  so the margin's effect was not measured.
- The timing ECO (`make top-eco`) runs in the chain since top-route-18:
  on that run it took setup from -22.4 ps to +0.6 ps by sizing on the
  extracted wires, put in 37 hold delay cells, and its detailed route took
  the 9 markers of the full route to none in 55 minutes (35.7 GB). Its
  million markers of top-route-3 came from an extraction in the same
  session, which rewrites the wires it measures (the OpenROAD issue
  "extract_parasitics corrupts the routing it measures"), so the
  extraction now runs in a session of its own.
- Synthesis re-encodes the AHB slave's and the BIST controller's state
  machines; sign-off lists those registers as retimed.
- The die grew to 449.28 x 224.64 um to keep 2:1 with the 81 um spine, so
  the west column is 87.4 um wide, mostly empty. The specification weighs a
  lower, wider slice (Slice shape and the west column).
- Two slice mutants survive. The history SRAM's write enable stuck at 1 in
  BIST only causes extra reads that are never compared, and the packet
  queue's full guard cannot fire while the partner keeps to its credits (16
  credits allow at most 9 records a VC), so no test reaches it.
- The locked limits plan 44,000 cells for a slice and 36,000 for the top,
  twice the requirements' 22,000 and 18,000 (runs/cell-count.rst). The
  measured design is about 139,000 placed cells against the planned
  150,000, and nothing was added to reach it.
- One mutant survives at the top, a lost reset of a slice's switch
  request slot: every reader of that register is enabled only after a
  write, so no output can show it.
- Owed credits leave lowest VC first, so a discard's credit on a VC above
  a granted stream can wait until that stream pauses. This was found by
  reading the RTL and was not simulated.
- The workload figure is measured in two parts of 1,500 cycles, because
  seven inputs cannot overload all seven outputs at once while the host
  also sends control flits; in each part every measured output is offered
  more than a flit per cycle, and the host's data stream then shares two
  outputs (650 permille of host ingress).
- With ``test_mode`` high and ``rst_n`` low the AHB port answers ERROR,
  because the AHB side's copy of the core reset state is not forced by
  ``test_mode``; the specification states this.
- `make signoff` ran end to end once (top-route-3, 3 h 6 min) and reads
  FAIL on the top's sign-off and flat timing. A rebuild from a clean
  checkout of a6a9c29 was started once and stopped after its slice stage
  (33 min, the same figures as slice-signoff-8) for top-route-7's
  placement, so it gave no verdict, and release 1.0 is not cut. The slice of
  slice-signoff-8 was built from an empty folder; the top runs since were
  started stage by stage.
- `make handoff` ran on top-route-18 and the slice of slice-signoff-9:
  23 views and their manifest in build/handoff. Its manifest marks the
  commit dirty, because document edits were not yet committed when it
  ran; none of its inputs had changed.

## RTL freeze

RTL freeze is declared at commit e2c6c2e (specification, RTL freeze). Its
last change makes the configuration bridge load its read data on every
cycle of the wait, so the slices' acknowledge no longer drives the 32 data
registers' enables. A later RTL change needs a reason from a report, a
review or a failing test. Two have been made since: the output ports'
crossbar select copies (1cf5423, written as a flat vector for Icarus in
efefb92), for the worst setup path of top-route-5, and the slices' own
copy of the grant register (618fd80), for the worst class at global route
of the trial top-route-7. On the latest the top testbench passes 16 of 16,
coverage is 100% of lines and branches, mutants are 29 of 30 and control
mutants 20 of 20, and xcheck passes.
