Seventh routed top: crossbar source inverters and port registers at the slice pins
=================================================================================

Run top-route-7 is the top's chain from synthesis with the RTL of commit
1cf5423 (efefb92 in its Icarus form) and the flow of commit 8cf6f4d,
against the slice of run slice-signoff-8. It is the first top built with
the clock-leaf fix of 84317da, so no netlist of it has the gated-register
fault of top-route-6. Its changes answer the paths of top-route-6's
partial-route evaluation (runs/top-route-6.rst).

A clean-checkout ``make signoff``, stopped
-----------------------------------------

A ``make signoff SIGNOFF_FLAGS=--record SLICE_CORES=7 TOP_CORES=10
SIGNOFF_JOBS=5`` was started first from a fresh clone of a6a9c29, with
build/ linked to an empty folder. Its slice stage rebuilt the slice from
nothing in 33 min. It was then stopped, while the top was in placement
and the slice's sign-off was running, so that the machine went to this
run's new placement instead: the top of a6a9c29 places the crossbar as
top-route-6 did. The slice's sign-off, stopped with it, reported the same
figures as slice-signoff-8 (setup +15.3 ps, hold +4.5 ps, cell area
2,969.5 um2), and failed power, ir and drc, whose tools were killed
mid-run. That run is no sign-off and is not recorded in runs/signoff.csv.

Changes
-------

- **Crossbar source inverters.** Some bands read a slice's output bit
  inverted, and synthesis gives those bands one inverter. The placer put
  it at the middle of its loads, so in top-route-6 the worst crossbar path
  ran from slice 5's pin at x 351 um west to its inverter at x 187 um and
  back east to slice 2's band at x 422 um, 770 ps in the top.
  ``crossbar_source_preplace`` puts each such inverter at its source pin,
  in the source slice's band::

     Crossbar source cells: 869 placed at their slices' output pins

- **Single-slice port registers.** ``slice_port_register_preplace`` puts
  each register that drives only one slice's input pins at its first pin
  (the select VC and cfg_valid of each slice)::

     Slice port registers: 18 placed at their slices' pins

  A grant_valid register also feeds its arbiter, so it stayed free.

Both run after the first global placement, with the crossbar bands. The
trial ran the code before the refactor of 8cf6f4d, which shares one load
traversal between the register procs; both versions find the same 412
registers of 32 loads or more and the same 24 single-slice registers on
this run's floorplan.

Clock tree and global route
---------------------------

``make build/gwf_top_t9/global_routed.odb TOP_BUILD=build/gwf_top_t9
TOP_CORES=4``:

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-6
     - top-route-7
   * - detailed placement, setup / TNS (ps, ideal clocks)
     - -0.56 / -1.53
     - -1.14 / -6.58
   * - after the tree, setup / TNS / hold
     - -38.7 / -7.3 ns / +8.1
     - -15.3 / -1.2 ns / +9.0
   * - global route before repair, setup
     - -122.8
     - -108.4
   * - global route judge, setup / TNS / hold
     - -71.2 / -33.4 ns / +12.7
     - -71.8 / -28.2 ns / -8.6
   * - delay cells at global route
     - 1,199
     - 1,302
   * - slice clk pins at global route, after balance (slow)
     - 14.1 ps apart
     - 14.3 ps apart (397.2 to 411.5)

The worst class at each stage, timed outside the flow on the same
database at SS with the SDC read as the flow reads it (placement
parasitics after the tree, global-route parasitics after global route),
by a probe script that is not committed:

.. list-table::
   :header-rows: 1

   * - class
     - top-route-6, tree
     - top-route-7, tree
     - top-route-6, global route
     - top-route-7, global route
   * - crossbar into the slices
     - -11.2
     - +18.0
     - -41.6
     - +19.3
   * - grant_valid into the slices
     - -24.1
     - -10.2
     - -25.9
     - -70.8
   * - slice requests into the top
     - -69.9
     - -56.2
     - -51.5
     - -40.9
   * - slices into the host egress registers
     - -64.8
     - -34.9
     - +44.9
     - +65.8

The crossbar class is gone at global route. grant_valid is now the worst:
slice 5's grant register stands at x 174.5 um, beside the arbiters that
also read it, about 200 um from the slice's pin at x 369.6 um (about
150 um in top-route-6), and the wire and its three repeaters take 215 ps.

The judge's hold floor is -5 ps, and this route read -8.6 ps. Detailed
routing was started by hand all the same, with the ORFS targets of the
routing rule at 12 threads, to measure the placement change at
sign-off; the hold figure is the global route's estimate, and the
sign-off's hold check below judges the routed design.

The next run: grant copy and hold mend (top-route-8, to global route)
--------------------------------------------------------------------

The grant class answers to a copy of the grant register for the slices'
pins (commit 618fd80, RTL; Floorplan and clocking in the specification),
which ``slice_port_register_preplace`` puts at the pin with the other
single-slice registers (24 now). ``make build/gwf_top_t10/global_routed.odb
TOP_BUILD=build/gwf_top_t10 TOP_CORES=2`` at 618fd80's RTL and flow (its
placement code differed from 618fd80 in comments only):

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-7
     - top-route-8, first pass
   * - detailed placement, setup / TNS (ps, ideal clocks)
     - -1.14 / -6.58
     - +1.14 / 0
   * - after the tree, setup / TNS / hold (flow)
     - -15.3 / -1.2 ns / +9.0
     - -29.2 / -11.7 ns / +7.7
   * - global route judge, setup / TNS / hold
     - -71.8 / -28.2 ns / -8.6
     - -81.0 / -45.8 ns / -10.0
   * - slice clk pins at global route, after balance (slow)
     - 14.3 ps apart
     - 19.9 ps apart (425.7 to 445.6)

By the probe's global-route estimate the classes read: crossbar +8.5,
grant_valid +31.2, slice requests -39.2, host egress +39.8 (TNS -36.7 ns
against -64.0 ns). The flow's own worst path is another class: host_in_valid
(a host input with 528 ps outside) through the host port's entry write
enables into ``u_host_port.gen_entry[0].stored_data[124]_reg``, -84.0 ps
after repair, with a BUFx2 left on a 60 um wire of the enable's tree. In
top-route-7 the same class was worst after repair at -58.8 ps. It is a
fan-out of one input to the data enables of every entry, and neither
change touched it.

The judge's hold figure (-10.0 ps) is one path, ``u_slice3/scan_in[4]``,
which the hold mend left with an empty figure::

   Hold mend: u_slice3/scan_in[4] misses by 11.1 ps, best setup on its path  ps, left

Its path is one slice's scan_out wired straight to the next slice's
scan_in, so its only top pin is a slice pin, which the mend passes over.
Commit dccb26f lets such a path take its delay cell at the slice pin. Tried
on this database with placement parasitics, the miss read -56.9 ps before
and -11.6 ps after one HB4 cell on the pin, which later rounds take
further. The folder was then run again from placement with dccb26f
(``TOP_CORES=3``). The mend now takes the path (704, 20 and 3 delay cells
in three rounds, with no miss left over), and the tree and global route
figures are otherwise the same as the first pass (after the tree -29.2 ps,
TNS -11.7 ns, hold +7.7 ps; judge -81.0 ps, TNS -45.8 ns). The judge still
reads -10.0 ps of hold, on one endpoint that the mend's report (fast
corner, the worst 1,000 endpoints within its 15 ps margin) does not list;
the global-route timing report's hold paths all pass (clk +8.5 ps, hclk
+16.2 ps). A fresh global route of the same database in a session of its
own (``global_route``, then global-route parasitics) reads a worst hold of
+1.4 ps, on scan_en into ``u_control.request_addr[3]_reg/SE`` (hclk) at
the slow corner, a corner that the mend does not check; at the fast
corner its worst is +4.5 ps. The flow's -10.0 ps is probably that
endpoint on the flow's own parasitics, which was not confirmed.

The same report shows that the flow times the mode inputs into the hclk
registers under the clock crossing's 960 ps bound, which takes precedence
over their multicycle: test_mode into ``ahb_hrdata[0]_reg`` reads -15.5 ps,
on a path that no sign-off mode has, since every mode holds test_mode
constant.

Detailed route
--------------

The ORFS targets of the routing rule were run by hand on the global route
above (``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, then
``do-finish do-gds``, ``NUM_CORES=12``), with nothing else of size beside
it. Violations after each round, and the round's wall time:

.. list-table::
   :header-rows: 1

   * - round
     - top-route-5
     - top-route-6
     - top-route-7
     - top-route-7 wall time
   * - 0
     - 37,959
     - 48,425
     - 58,003
     - 13 min 44 s
   * - 1
     - 16,826
     - 26,767
     - 35,627
     - 17 min 8 s
   * - 2
     - 14,434
     - 24,490
     - 34,452
     - 10 min 44 s
   * - 3
     - 3,349
     - 10,479
     - 18,319
     - 10 min 46 s
   * - 4
     - 1,572
     - 7,130
     - 13,341
     - 7 min 59 s
   * - 5
     - 1,039
     - -
     - 10,552
     - 7 min 8 s
   * - 9
     - 245
     - -
     - 5,909
     - 5 min 59 s
   * - 12
     - 51
     - -
     - 1,114
     - 7 min 47 s
   * - 16
     - 33
     - -
     - 328
     - 9 min 44 s
   * - 17
     - 33
     - -
     - 1,146
     - 6 min 32 s
   * - 18
     - 23
     - -
     - 340
     - 20 min 48 s
   * - 19
     - 18
     - -
     - 199
     - 12 min 27 s
   * - 20
     - 15
     - -
     - 136
     - -

After round 5, 10,552 markers were read from the router's report: 4,646
end-of-line keep-outs, 3,000 shorts, 1,103 end-of-line spacings, 904
metal spacings and 690 cut spacings. They gather in the middle of the
spine by the arbiters: 3,288 in x 150 to 200 um, y 100 to 125 um, and
1,834 in the same x at y 125 to 150 um. The cells there (x 140 to
200 um, y 95 to 130 um) fill 792 of 2,100 um2, 38%, so it is the nets,
not the cells, that crowd it: every slice's requests and credits meet
the seven arbiters there. The route had not finished when this record
was written, so no sign-off, flat-timing or project-script figure of
top-route-7 exists, and signoff/pending keeps top-route-5's figures.
