First routed top and its sign-off run
=====================================

Run top-route-1 is the detailed route of top-place-7 (RTL 8b37628, route
stage aefe401), started from the global route at -102.8 ps with the setup
floor lowered for this first pass. It took 1 h 30 min on six threads and
peaked at 34.6 GB. The router's violation count fell in twelve rounds:

::

   33345 13143 10991 1503 451 228 88 18 18 1 1 0

The GDS was written by the finish step of the same flow (``make
top-final``), and the routed top is in gwf_top_layout.png (M4 green, M6
blue, M7 orange).

Timing after routing
--------------------

The flow's own extraction of the routed database read setup -166.6 ps
(TNS -57,598) and hold -43.4 ps, against -102.8 ps and -0.1 ps at global
route. The setup misses are the crossbar source bits and selects into the
east slices, the configuration read data into the control block, and the
host input into the entry registers. Most hold misses are the slices'
update outputs into the top's broadcast registers, and the host data input
into the entry registers, where the route stage's delay cells were left off
because the timer gave their D pins no usable setup slack:

::

   Hold mend: u_host_port.gen_entry[3].stored_data[99]_reg/D misses by -0.3 ps with -30914715000000.0 ps of setup, left

Setup ECO
---------

flow/top/eco.tcl repairs setup on the extracted wires of the routed
database, legalizes, and routes again only the nets of changed cells. With
buffering allowed the resizer stopped on a net it could not rebuild from
the global route:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place37981/Y' and net 'net37980' ...

With sizing, pin swaps and Vt swaps alone it took setup from -166.6 ps to
-77.1 ps (TNS -57,598 to -22,762; 1,573 cells resized, 532 of them to a
faster Vt), and 3,977 nets were to be routed again. That detailed route ran
beside the sign-off run and was killed by the kernel at 30.7 GB:

::

   Out of memory: Killed process 5977 (openroad.bin) total-vm:31245140kB, anon-rss:30685480kB

Run again alone on six threads, the same detailed route read 3,361,570
violations at 60% of its first round after 16 minutes, and was stopped:

::

   Completing 60% with 3361570 violations.
   elapsed time = 00:16:07, memory = 34254.96 (MB).

The script makes the global route again for every net before the repair,
and the detailed router then seems to treat far more than the 3,977
touched nets as open; this was not diagnosed further. So the ECO is not
part of the chain to GDS, and the sign-off figures below are of the routed
database without it.

Sign-off run
------------

``signoff run signoff/gwf_top.toml`` ran every check but drc in one run
(build/signoff_top) and drc in a run of its own (build/signoff_top_drc), on
the layout of top-route-1. Three checks failed on listings that the
configuration lacked, which were added and passed in runs of their own
(signoff_top_fix and signoff_top_fix2): structure (three AHB inputs the
design never reads), crossings (the AHB handshake in shift) and equiv (the
slices' scan inputs, which stitching rewires).

.. list-table:: Sign-off runs of top-route-1
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench (16 of 16), coverage, mutants, size, placement, macros, grid, routing, lvs, power, parasitics, corners, clocks, sdc, constrained, exceptions, goals
     - pass
   * - drc (its own run, signoff_top_drc, 72 min)
     - pass on 207 of the die's 1,035 windows; 93,854 markers in 20 rules that stock blocks break too, not judged
   * - structure, crossings, equiv
     - fail on missing listings; pass once listed (signoff_top_fix, signoff_top_fix2)
   * - slack
     - func and bist setup -235.7 ps at SS (1,829 endpoints), hold -43.4 ps at FF (194), shift hold -409.2 ps at SS
   * - electrical
     - 323 pins over the 320 ps slew limit at SS, worst 473.8 ps
   * - ir
     - VDD 4.41% at slice 2, VSS 7.06% at slice 5 (limit 1.75%)
   * - rtl
     - 168 registers of the AHB, configuration and BIST control differ, behind state machines that synthesis re-encodes one-hot; slices 0 and 3's scan inputs, and five slices' rst_n, whose six equal reset registers synthesis merges; with those registers listed as retimed and the scan inputs held, rtl passes (signoff_top_rtl)
   * - gatesim
     - 18 of 24: the three BIST stuck-bit runs flag nothing on either netlist, because the flattened top names a slice ``\u_u_slice1`` and the SRAM models looked for ``u_slice1``; with the models fixed, 24 of 24 (signoff_top_gatesim)
   * - levels
     - the slice's passing run predates the host port's RTL change, which its design file lists; the slice's whole run was repeated on the current RTL and testbench and passes (slice-signoff-3, 28 checks)
   * - record
     - no recorded row for the top in runs/signoff.csv

The worst setup path is a test input into the head of an hclk scan
segment, timed against clk in func mode. Among the core paths the
configuration read data into the control block (-166.6 ps) comes first,
then the crossbar sources and selects into slices 2 and 5. The run's
figures: 27,601 synthesized cells in the top, 5,054 um2 of the top's own
cells, 1,580 mm of wire and 302 mW at the workload.
