Top-eco-19: the timing ECO of 991684f on top-route-18's routed database
=======================================================================

This record holds the timing ECO of commit 991684f run on the routed
database of top-route-18 (flow of 4b60da3, slice of slice-signoff-9),
up to its detailed route. It is the trial that decided the ECO of the
clean-checkout run release-1.0 (runs/release-1.0.rst); its own detailed
route did not finish, so it has no sign-off of its own. Figures marked "probe" come from uncommitted
probe scripts run through OpenROAD on this run's databases and on
top-route-18's sign-off folder.

Causes read before the change
-----------------------------

**Hold at FF (-2.5 ps, 17 host entry registers).** The ECO of 92d8085 read
its constraints from the flow's written SDC (5_route.sdc). That file
states each input budget with the reference register that at_mean_arrival
chose after the clock tree (``gen_output[2].u_output_port.select_pipe[4]``
for ``host_in_data``); on the routed top that register no longer sits at
the mean of the registers' clock arrivals. Timed against the routed mean,
with the same extraction and both corners loaded as in the ECO, the
routed database of top-route-18 had 144 hold endpoints under 5 ps (probe);
the ECO had read 37 and mended those. The same probe gives the same
-2.15 ps on ``u_host_port.gen_entry[0].stored_data[174]_reg`` for the
flow's extraction and for sign-off's parasitics, and -2.52 ps with
sign-off's one corner loaded, so extraction and corners were not the cause.

**Slew (14 pins at SS).** The ECO of 92d8085 repaired setup and hold only.
Three of the pins (``place37214/A``, ``place37197/A``, ``place35302/A``)
are driven straight by a slice's output: slice 1's ``xbar_out_data[48]``
drives a buffer 100 um west of its pin.

**Flat hold on host_in_data (-42.6 ps slow, -26.9 ps fast).** The input
budgets count from the mean clock arrival of the registers. Sign-off takes
the mean over the top's own registers, since the slices are blocks there;
flat timing counts the slices' registers too, and its mean came 49.5 ps
(slow) and 24.4 ps (fast) earlier. The ECO now gives the input ports 35 ps
of hold where their setup allows it, which covers both.

**Flat setup top to slice (-26.1 ps).** On the worst path,
``gen_output[4].u_output_port.select[19]_reg`` into slice 4's
``u_tx.c10_data[95]_reg``, sign-off reads +10.1 ps (probe): the slice's
timing view gives the pin ``xbar_in_data[95]`` a setup of -100.8 ps, a
scalar. Flat timing reads the same path at -26.1 ps, 36.2 ps worse. The
driver into the pin, an OR3x1, gives it a 216 ps slew, and the slice's
input buffer behind it (BUFx2 at 11 fF) is about 26 ps slower at that slew
than at 5 ps (SS table: 45.8 ps at 5 ps, 60.5 at 80, 68.2 at 160). A view
written from the same final database with a 150 ps input transition on
every input but clk (probe) gives the pin a setup of -77.3 ps instead of
-100.8 ps, and a hold of 108.1 ps instead of 131.6 ps: the committed views
are characterized at no input slew, so they pass a top that drives the
slice's inputs slowly. The rest of the 36.2 ps is about the 5% early
derate on the slice's internal capture clock (181.3 ps in flat timing);
that part was not separated further. No change for this class is in
991684f: it needs the slice's views written at the slew that the top
delivers, and the top closed again against them.

What changed (commit 991684f)
-----------------------------

- flow/top/eco.tcl reads constraints/gwf_top.sdc (flow mode) through a
  small wrapper that it writes into the results folder, so that
  at_mean_arrival chooses the references on the routed layout. The flow's
  DONT_USE_CELLS apply in its repair too.
- flow/top/eco_slew.tcl: each pin over 300 ps has its driver sized up to
  the next master of the same function and threshold voltage (up to four
  rounds); a pin driven by a slice or a port gets a BUFx4 halfway from its
  driver.
- Hold at the input ports: a delay cell ahead of all of a port's loads for
  each port under 35 ps, where its setup slack covers twice the miss and
  30 ps more (two rounds); then a delay cell for each other endpoint under
  10 ps, on the pin nearest the path's start whose setup allows it; then
  setup once more by sizing.
- Detailed routing's last round (20) is set in flow/top/route.mk.
- make signoff runs the top's sign-off beside the scripts that read only
  the layouts, and flat timing at slow and fast side by side.

A first trial also put cells deeper in, on the loads of the ports whose
own setup was too short (``host_in_valid``), where each load's setup
allowed one: the ECO's own timing then read -12.3 ps of setup (TNS
-74.2 ps) against +0.6 ps without them, so 991684f puts none there.

Tool lines
----------

::

    make TOP_CORES=12 top-eco      # route.key as in top-route-18

ECO
---

In the ECO's own timing, on its extraction of the routed wires with both
corners loaded:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - slew over 320 ps
   * - before
     - -22.4 (TNS -31.7)
     - -13.4
     - 14 pins, worst 366.2 ps
   * - after sizing, slew, hold cells and sizing again (before the route)
     - +0.6
     - +7.3
     - none

The slew step sized 35 drivers (5 of them again in three more rounds) and
put in 3 split buffers; 6 pins stayed between 300 and 320 ps. The port
step gave 333 ports a delay cell and 106 of them a second one;
``host_in_valid`` (10.6 ps, setup 12.0 ps), ``host_in_head`` (11.3 ps),
``host_in_tail`` (19.2 ps) and ``host_in_data[18]`` (6.5 ps) were left
for their setup, and ``host_in_data[218]`` stayed at 33.7 ps after one
cell. Other endpoints under 10 ps: 20, with 17 delay cells. 1,506 nets
were routed again.

ECO route
---------

The ECO's detailed route (12 threads) went from 2,893 violations after its
first pass to 148 and then 60, and was killed by the kernel's out-of-memory
killer in its fourth pass, about 25 minutes in, at 40.8 GB resident, while
the slice stage of release-1.0 ran beside it. The full route and the ECO's
route of top-route-18 (188 nets) each peaked near 36 GB on 12 threads;
this ECO routes 1,506 nets and needed more, so the machine's 47 GB leave
room for one such route and little else. It was not started again: the
clean-checkout run release-1.0 runs the same ECO on its own routed top, and
a second route of 36 GB beside that run's detailed routing would not fit.
So this trial gives the ECO's own timing only, and no sign-off figure.
