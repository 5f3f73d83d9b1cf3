Layout-mends-2: the mended top to GDS and sign-off, with the ECO route in fresh sessions
========================================================================================

This record holds the first complete layout of the RTL of c47118e (the
four mends of design review rows R26 to R29) at both levels, with both
sign-off runs, the project's checks and flat timing. It reuses the
databases of layout-mends-1 up to the top's detailed route, and changes
only the timing ECO's detailed route (commit ef451bb).

Tool lines
----------

One clone, whose build/ holds the databases of layout-mends-1 (build/
linked to a folder under /var/cache), moved to ef451bb::

    make TOP_CORES=12 SLICE_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff
                                                    # at ef451bb, 00:16 to 02:19 UTC

Commit ef451bb changes flow/top/eco_route.tcl and flow/top/Makefile.inc
only. Every stage key up to the top's detailed route matched, so the slice
views and the top's routed database of layout-mends-1 were reused, and
the timing ECO, the final views and every sign-off step ran.

ECO route
---------

In layout-mends-1 the ECO's route, started again in the same session
after a DRT-1231, routed on top of the partial wires of the failed route
and did not converge. Commit ef451bb lists the pin and ends the session;
the make recipe starts a new session on the unchanged 5_4_eco_grt.odb,
which removes the wires of every listed pin's net before it routes:

.. list-table::
   :header-rows: 1

   * - session
     - listed pins
     - result
   * - 1 (00:19 to 00:25)
     - none
     - DRT-1231 on ``gen_output[3].u_output_port.select[26]_reg/SI`` at 30% of the first pass
   * - 2 (00:25 to 00:39)
     - that pin (net38711, 19 loads)
     - DRT-1231 on ``gen_output[4].u_output_port.select[31]_reg/SE`` at 90% of the first pass
   * - 3 (00:39 to 01:13)
     - both (net39212, 28 scan enable loads)
     - 1,467 violations after the first pass, then 99, 62, 14, 13, 13 and 0 after the seventh; 32 min 30 s on 12 threads, 37.4 GB at most

The ECO itself read setup -16.2 ps (TNS -131.1 ps) and hold -12.3 ps
before its repair and +1.4 ps and -1.9 ps after it, to the digit as in
layout-mends-1: 346 delay cells at the input ports, 225 elsewhere,
45,532 cells held, 1,166 nets routed again.

Slice
-----

SIGNOFF PASS, 28 checks, the same figures as layout-mends-1 (the same
views): setup +0.16 ps at SS, hold +4.2 ps at FF. Its worst setup path
was read this time: from ``drop_vc[1]_reg`` through 13 cells (AND, OR and
OA gates and one BUFx6f driving 15 loads) into
``u_route_unit.u_queue.entry_inter[133]_reg``, the drop decision of a VC
into the packet queue's entry write; the next endpoint is the same path
to ``entry_inter[132]``.

Top
---

**SIGNOFF FAIL** on slack alone; 28 checks passed, among them routing (no
router violation), drc (no marker beyond the stock rules, 123,567 stock
markers), lvs, ir, electrical, clocks, bench, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-mends-2 (RTL c47118e, flow ef451bb)
     - release-1.0 (e906b84)
   * - setup, SS, func and bist
     - -29.8 ps, 19 endpoints, 92.7 ps in all
     - -20.9 ps, 108 endpoints, 0.73 ns in all
   * - setup, TT / FF / shift at SS
     - +116.1 / +161.7 / +869.7 ps
     - +111.4 / +165.6 / +862.2 ps
   * - hold, SS / TT / FF, every mode
     - +19.3 / +10.3 / -0.7 ps (2 endpoints, 3 in shift)
     - +20.7 / +12.3 / +3.0 ps
   * - cells, cell area, wire
     - 46,125, 5,534.0 um2, 1,722,967 um
     - 5,545.1 um2, 1,721,850 um
   * - power, IR drop
     - 304.1 mW, 1.22%
     - 304.3 mW, 1.22%

The setup misses are two classes. The worst, -29.8 ps, runs from
``scan_in[15]`` through seven hold buffers (BUFx2, RVT, from the hold
repair before detailed routing) into the SI pin of
``u_control.u_host_reset_sync.first_reg``, an hclk register: func and bist
give the scan inputs 10% of the period outside, and the crossing bound of
960 ps counts the reference register's clock arrival (660 ps) into the
input delay. The project's constraints give the test ports no outside
delay in the flow, and the flow's timing of the same wires read this path
at +51.6 ps. The same pin's hold in shift is +49.6 ps at FF. The other 18
endpoints, -7.5 ps to 0, run from ``u_slice5/req_dependent`` and
``u_slice4/link_up`` into output ports 0, 1, 4 and 5 (select pipes and
credit counters), through about 18 cells already at SLVT. The ECO's own
timing read +1.4 ps after its sizing; the sign-off figure comes after the
resized cells' nets were routed again.

The hold misses are ``host_in_head`` into ``u_host_port.entry[5]_reg``
and ``entry[7]_reg``, -0.7 ps at FF: the ECO left that port for its
setup (13.0 ps of hold at the port, 50.5 ps of setup), and its own timing
ended at -1.9 ps of hold.

The project's checks
--------------------

All pass except flat timing: SRAM setup margin 81.9 ps (route table
address), SLVT share 4.56% of the top's own cells and 1.18% assembled,
widest channel 10.152 um, the slice's floorplan, scan shift of 32 chains
of 734 to 737 flops (0.41% apart, 801 cycles), the reset check, the IR
sum (1.927% on VDD, 1.811% on VSS), and the hand-off views.

Flat timing fails in every mode:

.. list-table::
   :header-rows: 1

   * - class
     - func and bist, slow
     - func and bist, fast
   * - top to slice, setup
     - -35.2 ps (``cfg_addr[1]_reg`` into slice 2's register address; ``slice_grant_valid[4]_reg`` into slice 4's request registers, -33.5 ps)
     - +285.7 ps
   * - slice to slice, setup
     - -1.8 ps (slice 0's crossbar data bit 39 into slice 5's transmitter)
     - +369.1 ps
   * - inside the top, hold
     - -27.1 ps (``host_in_head`` into the host port's entries)
     - -24.0 ps
   * - slice to top, hold
     - +19.5 ps
     - -1.1 ps (slice 1's ``ctrl_estimate`` into the update broadcast)

In shift only the hold misses of the table stand. The top-to-slice
setup class is the slice timing view's scalar checks, and the input
ports' hold counts from a mean clock arrival that includes the slices'
registers (see the README's open items).

Not run
-------

- ``--release`` runs of either level.

This run's routed top was drawn (flow/top/layout_image.py on
build/gwf_top/final.gds); runs/gwf_top_layout.png now holds
layout-mends-3's routed top.
