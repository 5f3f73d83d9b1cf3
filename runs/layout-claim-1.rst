Layout-claim-1: the top with the waiting head's claim
=====================================================

This record holds the testbench runs that decided the RTL of ebfcd1e, in
which a head that waits for a kept output VC claims it ahead of the round
robin (design review rows R30 and R31), and the layout runs on it. No run
on this RTL reached the detailed route: the top's global route ended far
from timing, so the run was stopped there, and three restructured forms
of the request path, tried to placement or the clock tree, were worse. The README and
signoff/pending keep layout-mends-3's layout figures.

Tool lines
----------

Each run ran in a fresh clone whose build/ was linked to a folder under
/var/cache that held a copy of layout-mends-3's slice build, whose stage
keys matched, since the slice's RTL is unchanged since c47118e::

    make TOP_CORES=12 SLICE_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff   # first form, 22:10 to 22:38 UTC, stopped
    make TOP_CORES=12 SLICE_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff   # ebfcd1e, 22:54 to 02:08 UTC, stopped after global route
    make TOP_CORES=8 SLICE_CORES=6 top-cts                                          # restructured form, uncommitted, 02:00 to 02:25 UTC, stopped
    make TOP_CORES=7 SLICE_CORES=6 top-place                                        # two smaller forms side by side, uncommitted, 02:25 to 02:51 UTC, stopped

The first run carried the first form of the arbiter (below), which failed
``waitinghead``, and was stopped during the top's placement. In the second
the slice's sign-off run passed (SIGNOFF PASS), since its bench runs the
top's RTL too; the top was stopped at the end of its global-route stage,
before detailed routing.

RTL and testbench
-----------------

The pointer hold of R30 set the arbiter's pointer at the waiting input in
every cycle in which the kept VC was free with a credit, so every request
of the output was ranked from that input. In ``waitingshare`` on 7286409
(seeds 1 to 3), link 1, the next input after links 0 and 4, got 1,085 to
1,088 of output 3's flits in 1,200 cycles, link 2 got 37 or 38, and link 2
was passed over by up to 31 grants in a row.

The mend grants the waiting head's claim ahead of the round robin and
moves the pointer only when the round robin would have granted the same
input. A grant ahead of the round robin needs every input eligible in the
cycle before to have been granted since the input's own last grant. The
first form let an input that had claimed take all of its later requests
ahead of the round robin until it was idle. Link 1 in ``waitinghead``,
which claims the VC after each of link 0's packets and streams without a
gap, then stayed off the pointer for good and won the tie against link 0's
next head, which waited up to 84 cycles against a bound of 51 to 53. In the form
of ebfcd1e only the body and tail of the claimed packet go ahead, and the
input rejoins the round robin as soon as it may take such a grant.

.. list-table::
   :header-rows: 1

   * - run, seeds 1 to 3
     - 7286409
     - first form
     - ebfcd1e
   * - ``waitingshare``: flits of links 1 / 2 in 1,200 cycles
     - 1,085 to 1,088 / 37 or 38
     - 561 to 563 / 562 or 563 (stream of 500 packets)
     - 561 or 562 / 562 or 563
   * - ``waitingshare``: most grants to others between two of a stream's
     - 31 (fail)
     - 2
     - 2
   * - ``waitinghead``: wait of link 0's heads (bound 51 to 53)
     - 12 to 47 cycles
     - 12 to 84 cycles (fail)
     - 12 to 47 cycles
   * - turn checks, out of turn
     - 0
     - 0
     - 0
   * - ``blockedvc``
     - 968 permille
     - 968 permille
     - 968 permille

The mutation run at ebfcd1e (``make mutants-top``) caught 29 of 30 mutants
and 20 of 20 control mutants; the survivor is the one the README lists.
``make coverage-top`` at ebfcd1e read 100% of 1,201 lines and 464
branches, and CI at ebfcd1e (fresh clone, empty HOME) passed 8 of 8 parts.

Top layout of ebfcd1e
---------------------

The top's timing at each stage, at SS with the flow's constraints, against
the last runs on the two RTLs before it:

.. list-table::
   :header-rows: 1

   * - figure
     - c47118e (layout-mends-1's build, reused by layout-mends-2 and -3)
     - layout-turn-1 (7ec518d)
     - this run (ebfcd1e)
   * - synthesized cells
     - 28,108
     - 31,889
     - 34,546
   * - clock tree, setup / hold
     - -9.4 ps / +5.3 ps
     - -24.7 ps / +7.1 ps
     - -54.8 ps / +7.9 ps
   * - global route, overflowing cells listed at iteration 5
     - 24
     - 450
     - 524
   * - global route, run time
     - 24 minutes
     - stopped
     - 74 minutes, no overflow at the end
   * - global route, setup after repair
     - -17.7 ps (TNS -5.1 ns, 516 endpoints), -16.5 ps at the judge
     - stopped
     - -84.6 ps (TNS -5.9 ns, 1,585 endpoints)

The worst paths at the clock tree run from ``u_slice3/req_dependent``
through 21 cells into output port 1's select pipe (-54.8 ps) and from
``u_slice5`` into output port 5's credit counters (-47.2 ps), the request
path from a slice's dependent-request select through the eligibility
tables, the arbiter and the grant's state updates. The claim adds a third
grant source after the round robin's select, and the grant now also loads
the grant-history matrix and the off-pointer flags; the waiting marks and
the turn among waiting inputs, and the refusals of a claiming input's other
requests, add cells beside the arbiters, where the global route found
more overflow than before. The post-route repair made the setup worse,
not better, while it buffered long wires and slew. The layout of c47118e went
from -17.7 ps at this point to -7.5 ps at sign-off (layout-mends-3); -84.6 ps is beyond
what the timing ECO recovered in any run (42 ps in its trial), so the run
was stopped before detailed routing, at 02:08 UTC.

One restructuring was tried: the claiming input's refusals and the
off-pointer hold folded into the per-VC tables that the request's VC
selects, and the three grant sources in one one-hot select. It passed the
bench (seeds 1 to 3, the same figures as ebfcd1e) but placed at -91.4 ps
against -29.6 ps for ebfcd1e, and its clock tree's repair stood at
-119.9 ps when it was stopped. The table logic depends on the arbiter's
registers through the grant history, so the register paths into the
grant grew. It was not committed.

Two smaller changes of ebfcd1e were then placed side by side (make
top-place, TOP_CORES=7 each), both logically the same as ebfcd1e: the
one-hot three-way grant select alone (34,358 cells) placed at -76.2 ps,
and the claiming input's refusals folded into the per-VC tables alone
(34,893 cells) at -91.6 ps, both worst into output port 2's credit
counters, against -29.6 ps for ebfcd1e. Neither was committed. Changes
that leave the logic the same move the placed setup by 45 to 60 ps here,
so placement alone does not rank such changes of this top; ebfcd1e's own
placement at -29.6 ps still led to -84.6 ps at the global route.

No ECO script or metal patch outside the flow exists for an earlier
layout; the timing ECO in flow/top is the one every layout runs.

What is open
------------

- No layout of the mended RTL has reached a detailed route, a final
  layout or a sign-off run; every layout figure in the README is still
  layout-mends-3's.
- The request path needs its depth back before the next layout: with
  the claim the top reaches its clock tree 30 ps worse than with the RTL
  of 7ec518d (45 ps worse than c47118e), and its global route 67 ps worse
  than c47118e's.
