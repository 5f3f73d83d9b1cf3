Layout-mends-3: the mended top's timing ECO with the scan inputs at sign-off's budget
=====================================================================================

This record holds the second complete layout of the RTL of c47118e. It
starts from the same routed top as layout-mends-2 and changes only the
timing ECO (commit 0c27a8c), for the three misses that layout-mends-2's
sign-off read: setup from ``scan_in[15]`` into an hclk register, setup
from slices 4 and 5 into the output ports, and hold from
``host_in_head``.

Tool lines
----------

A second clone at 0c27a8c, whose build/ (linked to a folder under
/var/cache) started with copies of layout-mends-2's slice and top build
folders, the sign-off folders left out::

    make TOP_CORES=8 SLICE_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff
                                                    # at 0c27a8c, 01:53 to 04:29 UTC

The slice views and the top's routed database matched their stage keys
and were reused; the timing ECO, the final views and every sign-off step
ran. The slice's sign-off ran again on the same views: SIGNOFF PASS with
the same figures (setup +0.16 ps, hold +4.2 ps). The detailed route ran
on 8 threads instead of 12, since layout-mends-2's top sign-off was still
running beside it.

ECO
---

Commit 0c27a8c adds three things to flow/top/eco.tcl: the scan inputs get
func's outside delay (10% of the period, counted from the mean clock
arrival on the extracted wires), both sizing rounds size to a 10 ps
setup margin, and endpoints under 5 ps of hold after the last sizing get
a delay cell where the setup on their path covers it.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-mends-3 (0c27a8c)
     - layout-mends-2 (ef451bb)
   * - ECO's own setup, before / after the repair
     - -29.6 ps (TNS -160.7 ps) / +10.1 ps
     - -16.2 ps (TNS -131.1 ps) / +1.4 ps
   * - ECO's own hold, before / after
     - -12.3 ps / -1.9 ps
     - -12.3 ps / -1.9 ps
   * - delay cells at the ports / elsewhere / after the last sizing
     - 368 / 225 / 1
     - 346 / 225 / -
   * - cells held, nets routed again
     - 45,524, 1,243
     - 45,532, 1,166

With the scan inputs' budget, the ECO saw the ``scan_in[15]`` path
(-29.6 ps before its repair, where layout-mends-2's ECO saw none of it).

The ECO's route took three sessions again, on the same two pins:
DRT-1231 on ``gen_output[3].u_output_port.select[26]_reg/SI`` in the first
(01:56 to 02:05), on ``gen_output[4].u_output_port.select[31]_reg/SE`` in
the second (02:05 to 02:20), and the third routed to no violation after
its seventh pass (1,600, 136, 90, 24, 23, 23, 0), in 42 min 19 s
on 8 threads with 38.1 GB at most.

Top sign-off
------------

**SIGNOFF FAIL** on slack alone (40 of its 45 items pass); every other
check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-mends-3
     - layout-mends-2
   * - setup, SS, func and bist
     - -7.5 ps, 13 endpoints, 34.5 ps in all
     - -29.8 ps, 19 endpoints, 92.7 ps in all
   * - setup, TT / FF / shift at SS
     - +116.1 / +161.7 / +869.7 ps
     - the same
   * - hold, SS / TT / FF
     - +19.4 / +10.2 / -0.7 ps (2 endpoints in every mode)
     - +19.3 / +10.3 / -0.7 ps
   * - ``scan_in[15]`` into the host reset synchronizer
     - setup +16.2 ps at SS, hold +38.3 ps at FF in shift
     - -29.8 ps, +49.6 ps

The 13 setup misses all start at ``u_slice5/req_dependent`` and end in
output ports 0, 1 and 5 (select pipes, credit counters, one discard
flag); slice 4's ``link_up`` paths now pass. The worst, into
``gen_output[1].u_output_port.select_pipe[4]_reg``, read -7.9 ps on the
routed top before the ECO, timed with the project's constraints on that
database's extraction, and -7.5 ps at sign-off, through 22 cells, 15 of
them SLVT. The ECO's own timing read +10.1 ps as its worst after the
sizing, so it did not time this path on the extracted wires after its
repair. Which parasitics its figures after the repair use (the
incremental global route's estimates are the likely source) was not
read.

The hold misses are ``host_in_head`` into ``u_host_port.entry[5]_reg``
(-0.7 ps) and ``entry[7]_reg`` (-0.1 ps) at FF. The hold round after the
last sizing put in one delay cell, and these two still miss; the ECO still leaves
``host_in_head`` at the port for its setup.

The project's checks
--------------------

All pass except flat timing: SRAM setup margin 81.9 ps, SLVT share 4.57%
of the top's own cells and 1.19% assembled, widest channel 10.152 um, the
slice's floorplan, scan shift of 32 chains of 734 to 737 flops (801
cycles), the reset check, the IR sum (1.927% on VDD, 1.811% on VSS) and
the hand-off views.

Flat timing fails in every mode, in the classes of layout-mends-2:

.. list-table::
   :header-rows: 1

   * - class
     - func and bist, slow
     - func and bist, fast
   * - top to slice, setup
     - -35.2 ps (TNS -501.1 ps; ``cfg_addr[1]_reg`` into slice 2, ``slice_grant_valid[4]_reg`` into slice 4 at -33.4 ps)
     - +285.7 ps
   * - slice to slice, setup
     - -1.7 ps
     - passes
   * - slice to top, setup
     - +1.7 ps (the endpoint that sign-off reads at -7.5 ps)
     - passes
   * - inside the top, hold
     - -27.0 ps (``host_in_head``)
     - -24.0 ps
   * - slice to top, hold
     - passes
     - -1.1 ps

Not run
-------

- ``--release`` runs of either level.
