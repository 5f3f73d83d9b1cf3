Release-1.0: make signoff from a clean checkout of e906b84
=========================================================

This record holds the one ``make signoff`` run of release 1.0: a fresh
clone of commit e906b84 (the flow of 991684f; e906b84 changes only
signoff/pending), with build/ linked to an empty folder under /var/cache,
run once from start to end, and the slice's ``--release`` sign-off run
beside it.
Nothing was copied in from an earlier build.

Tool lines
----------

::

    git clone /work/main rel1; mkdir /var/cache/gwf-rel1; ln -s /var/cache/gwf-rel1 rel1/build
    make TOP_CORES=12 SLICE_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff
    signoff run signoff/gwf_slice.toml --release -j 4 --out build/signoff_slice_release

The run started at 00:27:33 UTC and ended at 05:03:33 UTC, 4 h 36 min.

Slice
-----

The slice was built again from its RTL (43 minutes on 6 threads, with CI
running beside it for 13 of them) and came out with the figures of
slice-signoff-9: its sign-off reads **SIGNOFF PASS** with 28 checks passed,
setup +14.5 ps and hold +1.0 ps, 2,956.4 um2 of cells on a 7,550.8 um2 die,
47.6 mW, and its record equals the committed one (runs/signoff.csv did not
change).

The slice's ``--release`` run reads **SIGNOFF PASS** with 29 checks passed,
the record among them (19 of 19 figures as recorded), in 63 minutes on 4
threads. It was started 14 minutes before ``make signoff``'s slice sign-off
had finished and written its record; that record came out equal to the
committed one, so the comparison is the same as after it.

Top
---

Global route, judged before detailed routing, read the figures of
top-route-18 to the digit: no overflow, setup -27.9 ps (TNS -871.6 ps),
hold +12.3 ps, slice clk pins 360.1 to 370.0 ps at slow before the repair.
Detailed routing (12 threads, end round 20) went from 35,576 violations to
9, as in top-route-18, in 21 rounds and 1 h 10 min, with a peak of 37.3 GB.

The timing ECO of 991684f then read and did what it did on top-route-18's
database in the trial top-eco-19, figure for figure: setup -22.4 ps to
+0.6 ps and hold -13.4 ps to +7.3 ps in its own timing, no pin left over
the slew limit (35 drivers sized up, 3 split buffers), 439 delay cells at
333 input ports and 17 elsewhere, 1,506 nets to route again;
``host_in_valid``, ``host_in_head``, ``host_in_tail`` and
``host_in_data[18]`` were left for their setup. Its detailed route took the
9 markers of the full route and the changed nets to no violation in 14
passes and about 34 minutes (03:21 to 03:55), with nothing else running
beside it. The final views were written at 04:03.

The top's whole sign-off run (``-j 8 --record``, 04:03 to 04:55) reads
**SIGNOFF FAIL** with 28 checks passed and slack failed:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - top-route-18 (ECO of 92d8085)
   * - setup, SS (func, bist)
     - -20.9 ps, 108 of 11,556 endpoints, 0.73 ns in all
     - +0.6 ps
   * - setup, TT / FF
     - +111.4 ps / +165.6 ps
     - +110.2 ps / +165.1 ps
   * - setup, shift, SS
     - +862.2 ps
     - +869.1 ps
   * - hold, SS / TT / FF (every mode)
     - +20.7 ps / +12.3 ps / +3.0 ps
     - +6.8 ps / +1.1 ps / -2.5 ps
   * - pins over the slew limit, SS / TT / FF
     - 0 / 0 / 0
     - 14 / 7 / 3
   * - routing, lvs, drc
     - pass; the deck on 207 of 1,035 windows, 116,219 markers in 19 rules that stock blocks break too
     - pass; 116,152 markers
   * - IR drop, VDD / VSS
     - 1.22% / 1.21%
     - 1.22% / 1.21%
   * - cells, placed / area
     - 45,961 / 5,545.1 um2
     - 45,539 / 5,511.8 um2
   * - wire
     - 1,721,849 um, 813,366 vias
     - 1,721,281 um, 810,569 vias
   * - power
     - 304.3 mW
     - 304.3 mW

Hold and slew, the two failing classes of top-route-18, pass. Setup at SS
fails on paths launched from the slices: the worst, ``u_slice0/link_up``
into ``gen_output[0].u_output_port.credit[9]_reg``, has the same data path
to the picosecond as in top-route-18 (probe on top-route-18's sign-off),
and its launch clock at slice 0's clk pin came 23.6 ps later (398.9 ps
against 375.3 ps). The difference sits on one trunk net: ``clktrunk_1``
took 90.2 ps against 66.7 ps, because the net ``clknet_clktrunk_0`` into it
carries 28.3 fF against 18.2 fF in sign-off's extraction. Its ground
capacitance is the same; its coupling to ``net364`` grew from 2.4 fF to
15.1 fF. ``net364`` is the output of the input buffer ``input365``
(``host_out_credit_vc[0]``), which the ECO's legalization had moved one row
(from y 119.34 um to 119.61 um) to make room for the port delay cells
beside it; the ECO then routed all of that cell's nets again, and the
router laid the 143 um net beside the trunk. The trunk buffers themselves
did not move (probe on the routed and final databases).

The project's scripts, run by ``make signoff``: sram-margin (121.3 ps),
vt-share (top 3.16%, assembled 0.83%), channels (9.99 um), the slice's
floorplan check, scan-shift (32 chains, 798 cycles), xcheck and ir-sum
(1.951%) pass. Flat timing fails in func and bist:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - top-route-18: setup / hold
   * - func and bist
     - slow
     - -18.7 (TNS -317.3), slices into the top; -5.5 top into slice 4
     - -9.5 (TNS -35.1), ``host_in_head`` into the host entries
     - -26.1 / -42.6
   * - func and bist
     - fast
     - +175.8
     - -6.2 (TNS -30.8), the same class
     - passes / -26.9
   * - shift
     - slow
     - +862.2
     - -9.5, the same class
     - passes / -42.6
   * - shift
     - fast
     - +908.7
     - -6.2, the same class
     - passes / -26.9

Every other class passes in every run. ``make signoff`` ended at 05:03:33
UTC after 16,560 s (4 h 36 min) with ``make signoff FAIL: top-signoff``
and the six flat timing runs; every other step passed, ``make handoff``
included (23 views and the manifest, which marks the commit dirty because
the run's ``--record`` had rewritten runs/signoff.csv by then).

After the run
-------------

The ECO of commit e6e08a7 locks every placed cell that kept its size for
its legalization and routes again only the nets of new, resized or moved
cells and the nets that changed on a pin. Run on release-1.0's routed
database in a scratch results folder (run top-eco-20, 4 threads), it read
the same timing as before (setup +0.6 ps, hold +7.3 ps in its own timing,
no slew miss), held 45,464 cells in place, legalized the new and resized
cells with a largest move of 7.3 um, and left 907 nets to route again
instead of 1,506, with no overflow in its incremental route. Its detailed
route, the final views and sign-off have not been run: the route needs
about 37 GB, which the run's sign-off, flat timing and hand-off left no
room for while they ran.

Not run
-------

- The top's ``--release`` run. It compares its figures with the record
  that ``make signoff`` writes at its end (``--record`` and ``--release``
  do not go together), and the top fails setup with a pending row, which
  a release run counts as a failure; there was no time left after the
  run to make it.
