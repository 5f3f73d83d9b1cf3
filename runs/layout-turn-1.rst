Layout-turn-1: the top with the output VC turn for waiting heads
================================================================

This record holds the runs of the top on the RTL of 2cbc569, which keeps a
freed output VC for a refused head (design review row R30; 7ec518d writes
the same logic in a form that Icarus reads), and the trial
of the timing ECO that goes with it. The slice's RTL is unchanged since
c47118e, so every run reused copies of layout-mends-3's slice build, whose
stage keys matched. No run on this RTL reached the detailed route's end, a
final layout or a sign-off run, so the README and signoff/pending keep
layout-mends-3's figures.

Tool lines
----------

Each top run ran in a fresh clone whose build/ was linked to a folder
under /var/cache that held only the copied slice build::

    make TOP_CORES=12 SLICE_CORES=6 top-route   # earlier form of the mend, 14:41 to 15:21 UTC, stopped
    make TOP_CORES=12 SLICE_CORES=6 top-route   # RTL and constraints of b4494cb, 15:22 to 17:20 UTC, refused
    make TOP_CORES=12 SLICE_CORES=6 top-route   # at 42e204f, 17:21 to 19:24 UTC, stopped
    make TOP_CORES=10 SLICE_CORES=6 top-route   # at 7ec518d, 19:25 to 20:04 UTC, stopped

The second run started from the working tree before b4494cb was committed,
with the same RTL and constraints; it stopped before the ECO, whose script
changed afterwards.

The first run carried an earlier form of the mend, which also marked heads
that only lost the arbiter. The testbench's ``arbitration`` run failed on
it (input 0's tail on output 5 starved for 2,409 cycles), so the run was
stopped in its global route and is not described further.

ECO trial on layout-mends-3
---------------------------

The repair part of flow/top/eco.tcl (up to the incremental global route's
end) ran through ORFS on a copy of layout-mends-3's routed top and its
extraction, with 40 ps more setup uncertainty at the slices' clock pins,
on 3 threads. It read:

.. list-table::
   :header-rows: 1

   * - figure
     - this trial
     - layout-mends-3's ECO
   * - setup before the repair
     - -51.6 ps (TNS -507.8 ps), worst into u_slice0/xbar_in_data[135]
     - -29.6 ps (TNS -160.7 ps)
   * - setup after the first sizing pass, extraction read again
     - -9.7 ps (TNS -34.1 ps), worst at u_slice2/link_in_valid
     - +10.1 ps after the repair, not on the extraction
   * - host_in_head, hold / setup at the port
     - 25.2 / 23.3 ps (HB1; HB2 left 6.3 ps of setup and was taken down)
     - 13.0 / 50.5 ps, left
   * - delay cells for endpoints from the slices
     - 328 under 15 ps (1,207 under 25 ps in an earlier trial)
     - none

The worst after the sizing is the extra margin itself at the slices'
``link_in_valid`` pins, which are driven from the link input ports through
buffers that sizing cannot speed up. Sign-off does not take that margin.
In the first trials the repair swapped pins on up to 26 cells although its
sequence named no swap, and the SPEF read again then missed those pins
(536 STA-1651 warnings); with ``-skip_pin_swap`` there were none. The trial
was not routed, so none of its figures is of a routed or signed-off
layout.

The margin in the constraints (b4494cb)
---------------------------------------

With the 40 ps in constraints/gwf_top.sdc for every stage, the top read
-7.3 ps (TNS -130.6 ps) and hold +7.1 ps after its clock tree. The global
route took 2,874 s to clear its overflow, its repair found 1,949 failing
endpoints (-45.6 ps, TNS -13.4 ns), and after the hold mend and the new
routes the judge read::

    Top global route: overflow 0, setup -170.1 ps (TNS -25310.1), hold 3.1 ps
    Top global route is not ready for detailed routing

The worst path ran from ``u_slice3/xbar_out_data[90]`` into slice 2 through
a BUFx2 that drove 54.5 fF with a 268 ps slew and 269.5 ps of wire behind
it. The margin was moved into the ECO's sizing alone (42e204f), as in the
trial above, and the top was started again from synthesis.

Layout-turn-1 (42e204f) and its restart (7ec518d)
-------------------------------------------------

The run at 42e204f went through synthesis, placement and the clock tree
(-18.5 ps, TNS -778.4 ps, hold +7.0 ps after the tree; slice clock pins at
353.0 ps and top registers at 619.7 ps at slow). Its global route again ran
extra rounds against overflow (round 21 of 30 at 18:28) and was in its
repair when the run was stopped at 19:24, because the reset check
(scripts/xcheck.sh, Icarus) failed on the output port's RTL, and the
rewrite of 7ec518d for Icarus changes the top's synthesis key. Its log was
overwritten by the restart, so only the figures above are kept.

The restart at 7ec518d (same logic, TOP_CORES=10) began at 19:25 and
reached the clock tree (-24.7 ps, TNS -341.3 ps, hold +7.1 ps; slice clock
pins at 357.6 ps and top registers at 627.0 ps at slow). It was stopped at
20:04, at the start of its global route, so no stage of the top on this
RTL has a routed database. Its databases up to the clock tree were left
in its build folder outside the repository.

Not run
-------

- The detailed route, the timing ECO with its route, the final views, the
  sign-off runs of both levels, flat timing and the hand-off, on this RTL.
- The reworked ECO on a routed top of its own.
