Layout-marks-1: the top with roll-back marks
============================================

This record holds the testbench runs that decided the RTL of 46d0046 and
023fea9, in which each output serves a request that was refused and rolled
back ahead of the round robin, oldest mark first (design review rows R32
and R33), and the top's placement on both. Neither layout got through its
clock tree, so no sign-off figure of this RTL exists. The README and
signoff/pending keep layout-mends-3's layout figures (top RTL c47118e).

Tool lines
----------

Each run ran in a fresh clone whose build/ was linked to a folder under
/var/cache. The slice's build was made in the first clone and copied to
the second, whose stage keys matched, since the slice's RTL is unchanged
since c47118e::

    make SLICE_CORES=8 slice-views     # a9482bf, 18:42 to 20:08 UTC, to the slice's views
    make TOP_CORES=10 top-cts          # 46d0046, 20:19 UTC, placed at 20:52, stopped in the tree
    make TOP_CORES=8 top-place         # 023fea9, 21:06 to 21:44 UTC
    make TOP_CORES=8 top-cts           # 023fea9, 21:48 to 22:41 UTC, stopped in the tree's repair

The slice's sign-off was not run. Its RTL and flow are those of its last
passing sign-off (slice-signoff-9 and layout-mends-3).

RTL and testbench
-----------------

A request that only lost an output's arbiter was rolled back like any
refused request, its VC waited in the slice, and it came back only at its
input's retry turns. The retry counters of all slices run in step, and two
inputs that stream into the output alternate, so each presentation met the
pointer after the same input and lost again. Nothing at the output
remembered the request. The mend marks an input at an output when its
request there is refused and is not repeated in the next cycle by a
dependent request, and the arbiter serves marked inputs first, in the order
of their marks. The claim of a kept VC's head also no longer waits for
inputs that were eligible in the cycle before; the rest of a packet ahead
of the round robin, and any other claim, waits only for inputs that have
been eligible in every cycle since the claiming input's last grant.

``lostarbiter`` and ``handover`` are the two directed tests, in the runs
``+test=congestion,lostarbiter`` and ``+test=headqueue,handover`` (each run
of the top bench has one main test, and the bench has at most twelve
runs). Both start each trial at a whole number of retry periods after the
core reset: without that the 640-trial sweep of ``handover``'s scenario
failed no trial on seeds 1 to 3. ``handover``'s 256 trials sweep link 4's
head over cycles 171 to 202. ``lostarbiter`` runs 16 trials with link 0
waiting beside links 1 and 2, then 16 with link 1 waiting beside links 0
and 2. Its first form, 8 trials with link 0 alone, let a mutant of the top
survive (mutant 11 of the mutation run at 023fea9: ``request_substitute[1]``
inverted in output 0's ``request_repeat``), since link 1 never waited in
it; the second pass fails on that mutant in 8 of 32 trials, worst
1,333 / 1,337 cycles, on the default seed and seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - run, default seed and seeds 1 to 3
     - a9482bf
     - 46d0046, 023fea9 and 3b65e13
   * - ``lostarbiter``: trials over 85 cycles, of 32
     - 16 on every seed
     - 0
   * - ``lostarbiter``: worst head / tail wait
     - 1,333 / 1,340
     - 46 / 49
   * - ``handover``: worst hand-over (bound 131)
     - 191 cycles (2-flit packets, streams 3 cycles late, link 4 at cycle 187), 1 of 256 late
     - 96 cycles (2-flit packets, streams 2 cycles late, link 4 at cycle 171)
   * - ``waitingshare``: most grants to others between two of a stream's
     - 2
     - 2
   * - ``waitinghead``, turn checks, ``blockedvc``
     - pass
     - pass, the same figures

023fea9 keeps the grant history, the marks and their order a cycle behind
and brings them up to date from the registered grant, eligibility and mark,
so that the grant and request nets no longer load about a hundred register
inputs per output. The 13 runs of the top bench gave the same output line
for line on 46d0046 and 023fea9 (seed 1), and so did the arbitration and
lost-arbiter runs on seeds 2 and 3. No formal equivalence was run between
them, since the registers differ.

The project's CI failed on 023fea9 in two parts. Icarus 13 takes no
variable index on both dimensions of a packed matrix, so scripts/xcheck.sh
did not compile the arbiter's grant-history and mark matrices (224
elaboration errors), and the top bench had 13 runs, one more than its
sign-off allows. The arbiter's matrices are now flat vectors indexed by
input times seven plus input; Yosys (equiv_make, equiv_simple and
equiv_induct over two cycles) proved all 373 compared signals of the two
forms equal, and the X check passes. The two directed tests joined runs
with a main test, as above.

Top placement
-------------

Setup at SS with the flow's constraints after the placement's repair,
against ebfcd1e's placement (layout-claim-1):

.. list-table::
   :header-rows: 1

   * - figure
     - ebfcd1e
     - 46d0046
     - 023fea9
   * - synthesized cells
     - 34,546
     - 36,603
     - 37,191
   * - placed setup, before the placement's repair
     - -
     - -333.1 ps, 1,870 endpoints
     - -271.8 ps, 1,033 endpoints
   * - placed setup
     - -29.6 ps (TNS -0.35 ns)
     - -114.2 ps (TNS -76.9 ns, 1,523 endpoints)
     - -92.6 ps (TNS -48.0 ns, 865 endpoints)
   * - clock tree, setup
     - -54.8 ps after the repair
     - stopped
     - -133.2 ps (TNS -122.1 ns, 1,953 endpoints) at the start of the repair, -111.6 ps (TNS -102.3 ns) after 2,610 of its passes, when stopped

The worst paths start at the slices' ``link_up`` and ``req_dependent``
pins and end in the output ports' credit counters, select pipes, owners and
turn masks. On 46d0046 the worst, from ``u_slice2/link_up`` into output
port 2's credit counter 280 um away, reached the port's logic at 359 ps
and then passed 20 cells, the grant's state included. ``req_dependent``
paths were as bad (-111.3 ps from slice 2), so registering ``link_up`` at
the top would not lift the worst figure alone. The arbiter's claim order
and mark state added to a request path that already missed at ebfcd1e.

What failed or went unchecked
-----------------------------

- The CI run of 023fea9 failed (X check and bench run count, above); the
  bench, coverage and mutant parts that ran passed, with two survivors.
- No layout of this RTL reached the global route, so neither the timing
  ECO nor sign-off was run on it, and none of release 1.0's figures is
  measured on it.
- 46d0046's run was stopped in the clock tree, once 023fea9 was placed.
  023fea9's was stopped in the tree's setup repair after 53 minutes, which
  had moved the worst figure by 21.6 ps.
- The bounds with several claims older than a given one at one output,
  with four waiting VCs at the claiming input, and with claims of several
  VCs of one output in the same cycle are reasoned in the specification,
  not measured.
