Layout-pins-1 and layout-pins-2: the slices' request pins on registers of their own
===================================================================================

This record holds two slice layouts and the top's placement on each, for
the change that gives ``req_dependent``, ``req_port``, ``req_vc``,
``req_head`` and ``link_up`` registers that drive only the slice's pins
(specification, Slice port budgets). Neither top layout got past its
clock tree, so the top's sign-off figures in the README stay those of
layout-mends-3.

Cause
-----

On 023fea9's placement (layout-marks-1b) the top read -92.6 ps of setup,
and its worst paths started at the slices' request and link-state pins.
A report on that placed database gave the arrival of every output pin of
slice 3 at SS, counted from the top's clock: ``req_vc`` 165 ps,
``req_port`` 167 ps, ``req_dependent`` 170 ps, ``req_head`` 180 ps and
``link_up`` 203 ps, against 143 ps for ``req_valid``, although each is a
register in the slice. Each register also fed the slice's own logic (the
request's resend multiplexers and the substitution, or the link's
receive and transmit units), so the placer kept it there, away from the
pin, and the slice's budget (25% of the period for the requests, 35% for
``link_up``) let it. The top's own logic on these paths was the same
about 20 cells as before.

Change
------

gwf_switch_request.sv keeps ``request_dependent``, ``request_port``,
``request_vc`` and ``request_head`` for its own logic and the ``req_``
registers for the pins alone; gwf_link_state.sv gives ``link_up_local``
to the slice's logic and ``link_up`` to the pin. Each pair is loaded in
the same statement with the same value. flow/slice/config.mk keeps both
registers of each pair, by their names in their own modules, since the
keep comes before the flatten: with only the pins' names kept, synthesis
merged the switch request's pairs back into one flop each (3,342 flops
instead of 3,349). The slice's constraints hold the five pins to 15%
(layout-pins-1), then 20% (layout-pins-2).

Yosys (equiv_make, equiv_simple and equiv_induct over two cycles) proved
the new gwf_switch_request equal to the old one at its ports (283
signals, the four new registers paired with the pins' registers) and the
new gwf_link_state equal to the old one with ``link_up_local`` compared
against the old ``link_up`` (15 signals). The twelve runs of the top
bench printed the same lines on the old and the new RTL, and the slice's
mutation run kept the same two survivors (9 and 28) as CI at 3b65e13.

Tool lines
----------

Each run ran in a fresh clone whose build/ was linked to a folder under
/var/cache. layout-pins-2 ran on the RTL, flow and constraints of ff4d6aa,
whose slice constraints differ from that clone's only in a comment;
layout-pins-1 differs from it only in the five pins' budget (15%)::

    make SLICE_CORES=8 slice-views      # 15%: 03:35 to 04:48 UTC
    make TOP_CORES=8 top-place          # on those views, 04:49 to 05:36 UTC
    make TOP_CORES=2 top-report
    make TOP_CORES=4 top-cts            # 05:46 to 06:27 UTC, stopped in the tree's repair
    make SLICE_CORES=7 slice-views      # 20%: 04:49 to 05:53 UTC
    make TOP_CORES=7 top-place          # on those views, 05:54 to 06:25 UTC
    make TOP_CORES=2 top-report
    make slice-signoff SIGNOFF_JOBS=4   # 20%, 05:54 to 07:28 UTC
    make TOP_CORES=8 top-cts            # 20%, 06:27 to 06:45 UTC, stopped in the tree's repair

Slice
-----

.. list-table::
   :header-rows: 1

   * - figure
     - slice of layout-mends-1 (RTL c47118e), views rebuilt at a9482bf
     - layout-pins-1 (15%)
     - layout-pins-2 (20%)
   * - flops
     - 3,341
     - 3,349
     - 3,349
   * - pins' clock-to-output arc at SS, least load, from the views (ps): ``req_dependent``, ``req_vc[0]``, ``req_head``, ``req_port[2]``, ``link_up``, ``req_valid``
     - 388, 368, 390, 384, 392, 365
     - 330, 331, 328, 336, 301, 361
     - 334, 341, 337, 337, 310, 372
   * - setup after the global route's repair
     - -
     - -28.3 ps (TNS -165.6 ps), all on the five pins: clock latency 258 ps against the mean 251 ps, clock-to-output 61 ps and 75 ps to the pin
     - 0.0 ps
   * - sign-off
     - SIGNOFF PASS (layout-mends-3)
     - not run
     - SIGNOFF PASS, 29 checks: setup +9.2 ps at SS (``grant_valid`` into ``req_tail_reg``), hold +3.2 ps at FF; 100% of 692 lines and 279 branches, 28 of 30 mutants and 20 of 20 control; IR drop 0.68% on VDD and 0.65% on VSS

Top placement
-------------

Setup at SS after the placement's repair, from ``make top-report``:

.. list-table::
   :header-rows: 1

   * - figure
     - 023fea9 (layout-marks-1b)
     - layout-pins-1
     - layout-pins-2
   * - synthesized cells
     - 37,191
     - 37,789
     - 37,789
   * - placed setup, before the placement's repair
     - -271.8 ps, 1,033 endpoints
     - -226.6 ps, 980 endpoints
     - -261.8 ps, 1,004 endpoints
   * - placed setup
     - -92.6 ps (TNS -48.0 ns, 865 endpoints)
     - -0.8 ps (TNS -2.4 ps, 6 endpoints)
     - -17.0 ps (TNS -1.08 ns, 205 endpoints)
   * - clock tree, setup
     - -133.2 ps at the start of the repair, -111.6 ps when stopped
     - -70.2 ps (TNS -54.7 ns, 1,793 endpoints) at the start of the repair; the repair reached -36.9 ps (TNS -18.4 ns) by pass 600 and then cycled between -36.9 and -71.6 ps; stopped after 860 passes
     - -78.4 ps (TNS -64.2 ns, 1,802 endpoints) at the start of the repair, worst in the host port's entries; -31.8 ps (TNS -14.0 ns) after 370 passes, when stopped to free the cores for CI

The worst placed paths of layout-pins-2 run from ``u_slice5/req_dependent``
into output 3's turn masks and owners, 160 to 190 um away, and from
``u_slice0/link_up`` into output 0's select pipe, 130 um away. At
layout-pins-1's clock tree the worst endpoint at the start of the repair
was in the host port's entries (``u_host_port.gen_entry[2].stored_*``).

What failed or went unchecked
-----------------------------

- Neither top layout reached the global route, so no timing ECO, top
  sign-off or flat timing ran on this RTL, and none of release 1.0's
  figures is measured on it.
- layout-pins-1's slice misses its own 15% budget by 28.3 ps on the five
  pins, and was not signed off; its top placement is the better of the
  two (-0.8 ps against -17.0 ps), with pins 4 to 17 ps earlier.
- The tree's setup repair of layout-pins-1 did not converge and was
  stopped; the tree of layout-pins-2 was stopped when the work was
  landed.
