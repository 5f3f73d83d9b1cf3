Top-route-18: crossbar bands for their own cells, nets of at most 32 loads
========================================================================

This record holds the top's run on the flow of commit 4b60da3, on the
slice of slice-signoff-9 (constraints of ef7e475), with the tool lines,
the causes found and what stays open. Figures marked "probe" come from
uncommitted probe scripts on this run's databases, run through OpenROAD
on the flow's own databases.

What changed
------------

Two causes were read from top-route-17 before this run.

**Bands.** Global placement counts a fixed cell's area at its target
density (0.33), so a band whose own gates cover 12% of it still took
other cells up to that density, and region_adopt.tcl then made them
members of the band's region. At top-route-17's placement (probe on
placed.odb), cells that were not a band's own covered more of most bands
than the band's own gates:

.. list-table::
   :header-rows: 1

   * - band
     - own cells, um2
     - taken in, um2
     - registers among them
   * - u_slice0
     - 188.9
     - 275.8
     - 189
   * - u_slice1
     - 172.5
     - 179.1
     - 19
   * - u_slice2
     - 182.5
     - 77.2
     - 19
   * - u_slice3
     - 185.8
     - 149.0
     - 137
   * - u_slice4
     - 173.7
     - 156.7
     - 18
   * - u_slice5
     - 178.1
     - 85.1
     - 19
   * - host
     - 169.9
     - 255.7
     - 147

Commit 4b60da3 puts a hard placement blockage over each band for global
placement (the band's own cells are fixed by then), takes the blockages
off before the first legalization, and no longer lets a band region take
in other cells, so every later step legalizes them out of the bands.

**Setup class.** Every setup miss of top-route-17 at sign-off was a host
port entry register from ``host_in_valid``. The worst path's last stage
ran from a BUFx24 driving 62 loads (net27659, 64.5 fF, its pins within
12.3 x 28.1 um) to an AO21x2 input. The sign-off SPEF of that net (probe)
holds 200 resistors, 6.67 kOhm in all, and 3.0 kOhm on the path from
the driver to the farthest load: the route runs as a chain through the
loads. At SS the wire alone took 75.1 ps to the AO21x2 input and left a
226.6 ps slew there, and the gate then took 67.9 ps. The same commit
gives the flow (the constraints' flow mode only) a fanout limit of 32, so
the repair splits such a net into local groups behind buffers of their
own. Sign-off checks no fanout.

Placement
---------

``make TOP_CORES=8 build/gwf_top/global_routed.odb``, from synthesis,
since the constraints are a synthesis input (the netlist is the same).
Global placement left only well taps in the bands (100 to 126 cells of
2.9 to 3.7 um2 each band, probe on 3_3_place_gp.odb), so the blockages
held. After detailed placement (probe on placed.odb, the same probe as
top-route-17's):

.. list-table::
   :header-rows: 1

   * - band
     - covered, top-route-17
     - covered, top-route-18
     - 3 x 5 um windows over half covered, top-route-17
     - top-route-18
   * - u_slice0
     - 32%
     - 13%
     - 7.2%
     - 1.6%
   * - u_slice1
     - 24%
     - 13%
     - 6.4%
     - 1.8%
   * - u_slice2
     - 18%
     - 13%
     - 2.6%
     - 1.2%
   * - u_slice3
     - 23%
     - 13%
     - 6.2%
     - 1.7%
   * - u_slice4
     - 23%
     - 13%
     - 3.6%
     - 1.8%
   * - u_slice5
     - 18%
     - 13%
     - 3.5%
     - 1.9%
   * - host
     - 29%
     - 12%
     - 7.3%
     - 1.1%

Pins per um2 in the bands fell from 9.1 to 15.1 to 6.3 to 6.9. The
repair after legalization inserted 1,074 buffers in 636 nets (top-route-17:
538 in 301), with 416 slew and 472 long-wire violations found (82 and 280),
since the cells that used to sit in the bands now stand at their edges.

After the tree: setup -1.5 ps (TNS -3.6 ps), hold +8.1 ps (top-route-17:
-3.2 ps and +7.3 ps).

Global route
------------

Global routing ended with no overflow after 10 extra rounds, 1,799,258 um
of wire (top-route-17: 1,808,004 um), and the largest net degree was 33.
Its last overflow before that (round 10 report) was 1 on each of three
gcells in the middle of the spine (x 219 to 230 um, y 101 to 120 um). The
repair on the routed estimate inserted 590 buffers in 353 nets, and the
hold mend 295, 7 and 2 delay cells in three rounds. The stage took
29 min 51 s on 8 threads, peak 3.2 GB. The flow's judge read
**-27.9 ps (TNS -0.87 ns), hold +12.3 ps** (top-route-17: -45.2 ps,
-7.90 ns, +3.1 ps). The five worst endpoints are still host port entry
registers from ``host_in_valid``, all in entry 0, within the 30 ps of the
rule for routing.

Detailed route
--------------

``make TOP_CORES=12 DETAILED_ROUTE_END_ITERATION=20
build/gwf_top/routed.odb``, started at -27.9 ps, within the 30 ps of the
rule. It took 1 h 9 min and peaked at 35.6 GB. Violations after each
round (0 to 20):

::

   35576 13143 11411 1559 718 424 319 200 148 91 42 30 29 28 28 24 24 40 16 10 9

(top-route-17 after rounds 0 to 10: 51,193 29,941 31,126 13,409 8,910
6,673 5,710 4,783 3,889 3,105 1,702). From round 5 on a round took one
to two minutes. The 9 markers left (4 metal spacing, 5 shorts, on M2 to
M6) all lie at x 219 to 230 um, y 103 to 121 um, the three gcells where
global routing's last overflow stood before its final round; none is in
a crossbar band.

Timing ECO on the routed database
---------------------------------

The ECO (flow/top/eco.tcl) ran on this routed database in three tries.

1. As committed before, with the extraction, the repair and the
   detailed route in one session (``make TOP_CORES=12 top-final``, which
   now runs the ECO between detailed routing and the final views). Its
   timing before the repair, on the extracted wires, read setup -22.4 ps
   (TNS -0.12 ns, the flow's mode) and hold -12.8 ps. Sizing took setup to
   +0.6 ps (3 cells sized up, 2 pin swaps), the hold mend put 37 delay
   cells on the 37 endpoints under 5 ps, and 188 nets were routed again.
   Its detailed route passed 47 GB on 12 threads in its first pass (the
   full route peaked at 35.6 GB) and was stopped.
2. With the detailed route in a session of its own (eco_route.tcl). It
   read the database that the first session wrote, and its first pass
   went from no violations at 10% of the die to 1,943,457 at 20% and
   2,948,242 at 30%. This is the ECO's million markers of top-route-3,
   whose cause had stayed open. The extraction orders each net's wires
   again, and that rewrite does not keep their geometry (the OpenROAD
   issue "extract_parasitics corrupts the routing it measures"); the
   session had extracted before it wrote the database.
3. With the extraction in a session of its own (eco_extract.tcl), which
   writes only the SPEF, so eco.tcl reads it on a database that no
   extraction has touched. The repair and the mend did the same as in the
   first try, and its session took about 2 minutes after the 1 minute
   extraction. The detailed route took 55 minutes on 12 threads and
   peaked at 35.7 GB. Violations after each pass (0 to 25):

   ::

      259 32 12 8 8 3 3 3 3 3 3 3 3 3 3 3 1 1 1 1 1 1 1 1 1 0

   The first two passes, which keep every routed net, took about 11
   minutes each, the later ones 15 s to 7 min. The routed top has no
   violation left; the 9 of the full route went with them.

``make TOP_CORES=12 top-eco`` ran the third try; the chain now runs it
between detailed routing and the final views. The incremental global
route in the ECO keeps ten rounds against overflow and leaves the rest to
the detailed route: with the router's default of 50, a trial of the first
try's script on top-route-17's routed database (4,310 nets, before the
threshold swaps were left out of the nets to route again) ran on one
thread for 55 minutes without finishing; with ten rounds the same trial
routed its 3,831 nets in about 9 minutes, with an overflow of 149. That
trial's detailed route was not run, for lack of memory beside this run.
A threshold swap keeps a cell's size and pins (the platform's LEF views
of the three threshold voltages differ only in their implant layers), so
the ECO no longer routes a swapped cell's nets again.

Final views and sign-off
------------------------

``make TOP_CORES=12 top-final`` (do-finish and do-gds on the ECO's
database, the slice's GDS of slice-signoff-9 merged), then one whole run
of the sign-off command with every check::

   signoff run signoff/gwf_top.toml -j 12 --record --out build/signoff_top

It took 44 minutes (drc 2,610 s on 207 of the 1,035 windows) and reads
**SIGNOFF FAIL (not signed off), 24 checks passed**; failed routing, ir,
lvs and slack, open electrical. Routing, ir and lvs fail only because
their pending rows of top-route-17 no longer have a miss under them, and
setup likewise; those rows are removed. What fails on the design is hold
at FF by 2.5 ps and the slew of 14 pins at SS. drc, bench, coverage,
mutants (the one known top survivor), gatesim, rtl, equiv, power, levels
and goals pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-17 (no drc, no RTL checks)
     - top-route-18
   * - setup at SS, worst of func, bist and shift
     - -43.7 ps, 109 endpoints, TNS -1.59 ns
     - +0.6 ps (host_qest_3[11]_reg from the queue filter)
   * - setup at TT and FF
     - +41.9 ps and +81.3 ps
     - +110.2 ps and +165.1 ps
   * - hold at FF
     - -13.4 ps (184 endpoints) in func and bist, -16.9 ps (220) in shift
     - -2.5 ps, 17 endpoints (21.3 ps in all), in every mode, host_in_data into the host port's entry registers
   * - hold at TT and SS
     - -6.2 ps (20) and -1.2 ps (3)
     - +1.1 ps and +6.8 ps
   * - slew over 320 ps, SS / TT / FF
     - 48 / 8 / 11 pins, worst 370.6 ps
     - 14 / 7 / 3 pins, worst 366.3 ps on _32759_/A2
   * - IR drop, VDD / VSS (top at most 1.75%)
     - 1.29% / 1.77%
     - 1.22% / 1.21%, both at slice pins
   * - routing, lvs, drc
     - 174 violations, 27 shorts, drc not run
     - pass, pass (no short, no open), pass
   * - top cell area, wire, power
     - 5,407.9 um2, 1,729,900 um, 304.4 mW
     - 5,511.8 um2, 1,721,280 um, 304.3 mW

The global route's judge read -27.9 ps on the host entry class, and
sign-off reads +4.2 ps on it at SS, after the ECO's sizing; the worst
setup endpoint is now a host queue estimate register (+0.6 ps).

Project scripts on this top (each run by hand with the command that
``make signoff`` gives it): check_vt_share.py passes (top 3.19% SLVT,
assembled 0.83%), check_channels.tcl passes (widest channel 9.99 um),
check_ir_sum.py passes (1.951% on VDD, 1.841% on VSS, against 2.5%),
check_sram_margin.tcl passes (121.3 ps), scan_shift.sh passes (32 chains
of 733 to 734 flops, 798 shift cycles). xcheck.sh and check_floorplan.tcl
were not run here: they read the RTL and the slice, which are those of
CI. ``make handoff`` then built the 23 hand-off views of both levels and
their manifest (build/handoff) from this top and the slice of
slice-signoff-9. Read back on the final layout with the SS parasitics
(probe), the top's hand-off func SDC gives a worst setup slack of
+0.57 ps, the sign-off figure. doc/scan_chains.rst was generated again
from this top (scripts/scan_table.py, 733 to 734 flops, one lockup latch).

Flat timing
-----------

scripts/flat_timing.tcl in each mode and corner (``FLAT_MODE=... 
FLAT_CORNER=... sta -no_init -no_splash -threads 3 -exit
scripts/flat_timing.tcl``) fails in all six runs:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - top-route-5, setup / hold
   * - func and bist
     - slow
     - -26.1 (TNS -0.37 ns)
     - -42.6
     - -155.6 / -37.8
   * - func and bist
     - fast
     - +167.2
     - -26.9
     - passes / -39.9
   * - shift
     - slow
     - +869.1
     - -42.6
     - 
   * - shift
     - fast
     - +912.6
     - -26.9
     - 

Every class passes but two. Setup fails only top to slice at slow:
gen_output[4].u_output_port.select[19]_reg into slice 4's
u_tx.c10_data[95]_reg (-26.1 ps) and slice_grant_valid[1]_reg into
slice 1's request registers (-22.2 ps), which the slice's timing view
passes at sign-off. Hold fails only on host_in_data into the host port's
entry registers, where the flat run clocks the port budgets' reference at
521.7 ps at slow (sign-off: 571.2 ps, u_control.response_rdata[17]_reg)
and at 329.1 ps at fast (sign-off: 353.5 ps), so the input arrives 49.5
and 24.4 ps earlier than sign-off counts it. Which of the two references
is right for the host port is not settled here.

Path classes at sign-off
------------------------

scripts/path_split.tcl at SS (``SPLIT_CORNER=slow openroad -no_init
-no_splash -threads 3 -exit scripts/path_split.tcl``) on this sign-off's
database and parasitics, func mode, in ps:

::

   Worst setup paths, 10 per class, in ps
   
   crossbar, slice xbar_out to slice xbar_in
   ==========================  ===========================  ============  ============  =====  =============  =============  ====  ===========  =====
   endpoint                    startpoint                   launch clock  slice launch    top  slice capture  capture clock  CRPR  uncertainty  slack
   ==========================  ===========================  ============  ============  =====  =============  =============  ====  ===========  =====
   u_slice2/xbar_in_data[20]   u_slice0/xbar_out_data[20]          375.3         395.4  609.4         -115.5          315.5  23.4         29.0    5.3
   u_slice2/xbar_in_data[124]  u_slice0/xbar_out_data[124]         375.3         417.2  591.9         -120.2          315.5  23.4         29.0    5.7
   u_slice2/xbar_in_data[228]  u_slice3/xbar_out_data[228]         380.8         390.7  528.6          -44.1          315.5  23.4         29.0   13.8
   u_slice2/xbar_in_data[58]   u_slice0/xbar_out_data[58]          375.3         434.4  561.0         -115.7          315.5  23.4         29.0   14.9
   u_slice5/xbar_in_data[43]   u_slice0/xbar_out_data[43]          375.3         397.3  617.5         -131.1          320.3  23.4         29.0   15.6
   u_slice5/xbar_in_data[80]   u_slice3/xbar_out_data[80]          380.8         407.4  570.2         -101.9          320.3  23.4         29.0   18.1
   u_slice5/xbar_in_data[72]   u_slice3/xbar_out_data[72]          380.8         412.2  577.5         -115.1          320.3  23.4         29.0   19.3
   u_slice2/xbar_in_data[204]  u_slice0/xbar_out_data[204]         375.3         447.4  543.8         -117.7          315.5  23.4         29.0   21.0
   u_slice2/xbar_in_data[80]   u_slice3/xbar_out_data[80]          380.8         407.4  561.6         -101.9          315.5  23.4         29.0   22.0
   u_slice2/xbar_in_data[118]  u_slice0/xbar_out_data[118]         375.3         364.7  571.7          -65.5          315.5  23.4         29.0   23.6
   ==========================  ===========================  ============  ============  =====  =============  =============  ====  ===========  =====
   
   other slice to slice and slice to top boundary paths
   ============================================  ======================  ============  ============  =====  =============  =============  ====  ===========  =====
   endpoint                                      startpoint              launch clock  slice launch    top  slice capture  capture clock  CRPR  uncertainty  slack
   ============================================  ======================  ============  ============  =====  =============  =============  ====  ===========  =====
   gen_output[0].u_output_port.credit[9]_reg/D   u_slice0/link_up               375.3         389.1  729.5           18.4          583.6   0.0         29.0    2.3
   gen_output[1].u_output_port.credit[19]_reg/D  u_slice4/req_dependent         373.3         402.5  717.4           18.6          583.9   0.0         29.0    3.2
   u_host_port.grant_valid_reg/D                 u_slice0/req_dependent         375.3         403.2  706.0           21.4          578.8   0.0         29.0    3.9
   gen_output[0].u_output_port.credit[8]_reg/D   u_slice0/link_up               375.3         389.1  727.5           18.9          584.1   0.0         29.0    4.3
   gen_output[0].u_output_port.credit[6]_reg/D   u_slice0/link_up               375.3         389.1  723.2           23.0          585.9   0.0         29.0    6.3
   gen_output[4].u_output_port.credit[9]_reg/D   u_slice2/req_vc[0]             354.4         400.6  743.3           18.3          592.8   0.0         29.0    7.1
   gen_output[4].u_output_port.owner[2]_reg/D    u_slice2/req_vc[0]             354.4         400.6  715.3           24.4          571.3   0.0         29.0    7.6
   gen_output[4].u_output_port.discard[0]_reg/D  u_slice2/req_vc[0]             354.4         400.6  710.3           28.4          570.5   0.0         29.0    7.8
   gen_output[4].u_output_port.credit[11]_reg/D  u_slice0/req_dependent         375.3         403.2  700.5           18.2          574.5   0.0         29.0    8.3
   gen_output[4].u_output_port.credit[1]_reg/D   u_slice2/req_vc[0]             354.4         400.6  742.2           17.7          593.0   0.0         29.0    9.0
   ============================================  ======================  ============  ============  =====  =============  =============  ====  ===========  =====
   
   host, AHB and reset ports
   ===============================================  =============  ============  ============  =====  =============  =============  ====  ===========  =====
   endpoint                                         startpoint     launch clock  slice launch    top  slice capture  capture clock  CRPR  uncertainty  slack
   ===============================================  =============  ============  ============  =====  =============  =============  ====  ===========  =====
   u_host_port.gen_entry[0].stored_data[131]_reg/D  host_in_valid        1175.6           0.0  297.8           20.3          566.9   0.0         29.0    4.2
   u_host_port.gen_entry[0].stored_data[98]_reg/D   host_in_valid        1175.6           0.0  295.1           20.6          566.3   0.0         29.0    6.0
   u_host_port.gen_entry[0].stored_data[99]_reg/D   host_in_valid        1175.6           0.0  295.3           20.6          566.8   0.0         29.0    6.2
   u_host_port.gen_entry[0].stored_data[107]_reg/D  host_in_valid        1175.6           0.0  296.5           19.9          571.7   0.0         29.0   10.7
   u_host_port.gen_entry[0].stored_data[150]_reg/D  host_in_valid        1175.6           0.0  291.1           19.8          566.4   0.0         29.0   10.8
   u_host_port.gen_entry[0].stored_data[106]_reg/D  host_in_valid        1175.6           0.0  296.3           19.8          571.8   0.0         29.0   11.1
   u_host_port.gen_entry[0].stored_data[108]_reg/D  host_in_valid        1175.6           0.0  296.9           19.3          572.3   0.0         29.0   11.5
   u_host_port.gen_entry[0].stored_data[134]_reg/D  host_in_valid        1175.6           0.0  295.0           19.4          570.6   0.0         29.0   11.6
   u_host_port.gen_entry[0].stored_data[140]_reg/D  host_in_valid        1175.6           0.0  290.7           19.6          566.6   0.0         29.0   11.8
   u_host_port.gen_entry[0].stored_data[101]_reg/D  host_in_valid        1175.6           0.0  293.1           20.0          569.8   0.0         29.0   12.0
   ===============================================  =============  ============  ============  =====  =============  =============  ====  ===========  =====
   
   scan and test ports
   ========================================  =====================  ============  ============  =====  =============  =============  ====  ===========  =====
   endpoint                                  startpoint             launch clock  slice launch    top  slice capture  capture clock  CRPR  uncertainty  slack
   ========================================  =====================  ============  ============  =====  =============  =============  ====  ===========  =====
   u_control.u_host_reset_sync.first_reg/SI  scan_in[15]                   743.6           0.0  193.3           12.4            0.0   0.0          0.0   10.7
   scan_out[14]                              u_slice2/scan_out[14]         354.4         330.6  592.5           96.0          647.6   0.0         29.0  205.1
   scan_out[29]                              u_slice5/scan_out[13]         360.0         342.4  574.4           96.0          647.6   0.0         29.0  205.8
   scan_out[12]                              u_slice2/scan_out[12]         354.4         325.6  580.6           96.0          647.6   0.0         29.0  222.0
   scan_out[1]                               u_slice2/scan_out[1]          354.4         402.8  451.1           96.0          647.6   0.0         29.0  274.2
   scan_out[8]                               u_slice2/scan_out[8]          354.4         433.2  415.3           96.0          647.6   0.0         29.0  279.7
   scan_out[11]                              u_slice2/scan_out[11]         354.4         322.5  522.6           96.0          647.6   0.0         29.0  283.1
   scan_out[24]                              u_slice5/scan_out[8]          360.0         429.9  404.0           96.0          647.6   0.0         29.0  288.6
   scan_out[18]                              u_slice5/scan_out[2]          360.0         421.9  392.0           96.0          647.6   0.0         29.0  308.6
   scan_out[16]                              u_slice5/scan_out[0]          360.0         365.5  445.7           96.0          647.6   0.0         29.0  311.3
   ========================================  =====================  ============  ============  =====  =============  =============  ====  ===========  =====
   
   inside the top
   ================================================  ====================================================  ============  ============  =====  =============  =============  ====  ===========  =====
   endpoint                                          startpoint                                            launch clock  slice launch    top  slice capture  capture clock  CRPR  uncertainty  slack
   ================================================  ====================================================  ============  ============  =====  =============  =============  ====  ===========  =====
   host_qest_3[11]_reg/D                             gen_filter[3].u_queue_filter.in_use_sample[0]_reg/QN         658.4           0.0  865.5           26.4          574.5  45.4         29.0    0.6
   host_qest_1[11]_reg/D                             gen_filter[1].u_queue_filter.in_use_sample[0]_reg/QN         658.4           0.0  859.4           34.8          580.2  45.4         29.0    3.9
   host_qest_1[10]_reg/D                             gen_filter[1].u_queue_filter.in_use_sample[0]_reg/QN         658.4           0.0  853.5           38.7          580.6  45.4         29.0    6.4
   host_qest_2[9]_reg/D                              gen_filter[2].u_queue_filter.in_use_sample[0]_reg/QN         659.1           0.0  833.9           33.3          573.7  45.4         29.0   23.8
   host_qest_3[10]_reg/D                             gen_filter[3].u_queue_filter.in_use_sample[0]_reg/QN         658.4           0.0  836.8           29.6          574.6  45.4         29.0   26.1
   host_qest_2[10]_reg/D                             gen_filter[2].u_queue_filter.in_use_sample[0]_reg/QN         659.1           0.0  842.9           26.5          580.8  45.4         29.0   28.7
   host_qest_2[11]_reg/D                             gen_filter[2].u_queue_filter.in_use_sample[0]_reg/QN         659.1           0.0  832.4           36.2          580.6  45.4         29.0   29.4
   gen_output[3].u_output_port.select_pipe[2]_reg/D  u_host_port.entry[24]_reg/QN                                 656.7           0.0  843.1           18.9          573.9  45.4         29.0   31.5
   gen_output[1].u_output_port.credit[19]_reg/D      u_host_port.entry[25]_reg/QN                                 656.4           0.0  852.3           18.6          583.9  45.4         29.0   33.1
   gen_output[4].u_output_port.owner[2]_reg/D        u_host_port.entry[25]_reg/QN                                 656.4           0.0  833.4           24.4          571.3  45.4         29.0   33.5
   ================================================  ====================================================  ============  ============  =====  =============  =============  ====  ===========  =====
   

What stays open
---------------

- Hold at FF (-2.5 ps, 17 endpoints) and the slew of 14 pins at SS. The
  ECO put delay cells on the 37 endpoints that its own extraction read
  under 5 ps, and none on these host port entry paths; it repairs no
  slew.
- Flat timing, as above.
- The detailed route's last markers and the global route's last
  overflow sat at x 219 to 230 um in the middle of the spine, where the
  layout picture shows the densest M7; the cause was not read.
