Layout-mends-1: both levels laid out again with the RTL of c47118e
==================================================================

This record holds the layout of the RTL that mends the host port, the
refused-VC request order and the owed credits (commit c47118e, design
review rows R26 to R29). The port slice was built and signed off; the top
was built to its timing ECO, whose detailed route did not finish, so the
top has no final views, no sign-off run and no flat timing on this RTL.

Tool lines
----------

Everything ran in one fresh clone with build/ linked to an empty folder
under /var/cache. The later steps ran at later commits, whose changes to
the stages' inputs are listed, so each stage ran once on the content it
was keyed on::

    make SLICE_CORES=6 slice-views                  # at c47118e, 18:46 to 19:32 UTC
    make TOP_CORES=12 top-cts                       # at c47118e, 19:33 to 19:54
    make TOP_CORES=12 SLICE_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff
                                                    # at 02f84a3, from 20:18; ended FAIL at 22:39
    make TOP_CORES=12 SLICE_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff
                                                    # at 4704cf7, from 22:40; stopped at 23:36

Commit 02f84a3 adds testbench and documents to c47118e, so the slice and
the top through their clock tree were reused. During the first
``make signoff`` the checkout was moved to 7e889d2 (21:51) and to e5e44c6
(22:23), which change only tb/gwf_tb.sv, to shorten the sign-off's
testbench builds. The second run at 4704cf7 changes flow/top/eco_route.tcl
only, so it reused both levels up to the top's detailed route and ran the
slice's sign-off again with the final testbench.

Slice
-----

The slice took 47 minutes to its views on 6 threads. Both ``make
signoff`` runs gave its sign-off **SIGNOFF PASS** with 28 checks passed
and the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - layout-mends-1 (c47118e)
     - release-1.0 (e906b84)
   * - setup, SS (func, bist)
     - +0.16 ps
     - +14.5 ps
   * - hold, FF
     - +4.2 ps
     - +1.0 ps
   * - synthesized cells / cell area
     - 18,339 / 3,000.0 um2
     - 18,232 / 2,956.4 um2
   * - die
     - 7,569.5 um2
     - 7,550.8 um2
   * - power, IR drop
     - 47.6 mW, 0.70%
     - 47.6 mW, 0.73%
   * - coverage, mutants
     - 100% lines and branches, 28 of 30 (the two known survivors), control 100%
     - the same

The refused-VC logic (a waiting mask, a 5-bit retry counter and a second
round-robin base) sits on the request path from ``grant_valid``. Setup
still passes, with 0.16 ps to spare; the path was not read further.

Top
---

Global route read no overflow, setup -16.5 ps (TNS -107.8 ps) and hold
+7.6 ps, against -27.9 ps (TNS -871.6 ps) and +12.3 ps in release-1.0;
the slices' clock pins came at 360.8 to 372.7 ps at slow. Detailed
routing took 4,804 s (80 min) on 12 threads and ended its 20 rounds with
2 violations.

The timing ECO (its legalization locking every kept cell, commit e6e08a7)
read setup -16.2 ps and hold -12.3 ps, and left setup +1.4 ps and hold
-1.9 ps in its own timing. It put 346 delay cells at input ports (two
rounds) and 225 elsewhere, left ``host_in_head``, ``host_in_tail``,
``host_in_valid``, ``host_in_data[18]`` and ``host_out_ready`` for their
setup, held 45,532 cells in place, legalized 210 with a largest move of
19.5 um, and unrouted 1,166 nets. Both runs read these figures to the
digit.

Its detailed route stopped in the first ``make signoff``, 2 min 45 s into
its first pass::

    [ERROR DRT-1231] Pin gen_output\[3\].u_output_port.select\[26\]_reg/SI does not have access point

The scan net of that pin was not among the unrouted nets. Commit 4704cf7
makes eco_route.tcl read the pin from the router's output, remove the
wires of its net and route again. In the second run that worked
mechanically::

    ECO route: pin gen_output\[3\].u_output_port.select\[26\]_reg/SI had no access point, net net38711 routed again (attempt 1)
    ECO route: pin gen_output\[4\].u_output_port.select\[31\]_reg/SE had no access point, net net39212 routed again (attempt 2)

but the third route did not converge: 2,904 violations after its first
pass, 1,624, 1,586, then 1,528 from the seventh pass to the twenty-third,
mostly shorts (386 on M2, 190 on M3, 150 on M4 in pass 3) and end-of-line
keep-outs. The run was stopped at 23:36. Whether the markers sit on the
net of the scan enable pin (net39212), whose wires the second retry
removed, or follow from routing again in the same session after a failed
route, was not read.

Not run
-------

- The top's final views, its sign-off run, flat timing, the project's
  layout scripts and ``make handoff`` on this RTL. signoff/pending and
  the README keep release-1.0's top figures, which are of the RTL before
  c47118e.
- The top's ``--release`` run and the slice's ``--release`` run.
