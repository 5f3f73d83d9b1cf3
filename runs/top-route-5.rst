Fifth routed top: slice budgets and a global route that sees sign-off
=====================================================================

Run top-route-5 is the top's chain from synthesis to GDS on the frozen RTL
(e2c6c2e) with the flow of commit 85ef5ac, against the slice of run
slice-signoff-6. The path tables of runs/top-path-classes.rst, taken on
top-route-3, set its changes.

Why top-route-3 missed
----------------------

The worst path of top-route-3, from slice 2 into slice 1, read -174.1 ps at
SS. Its slice launch took 345.4 ps from the clk pin, its top part 759.4 ps
and the slice capture arc -34.8 ps. Inside the slice that capture arc held
an HB4 delay cell of 114 ps, put there because the slice's constraints
gave its crossbar inputs a minimum delay of zero. In the top part, an
INVx3 drove 42.8 fF in 152 ps.

The route judge had read the same path at -46.5 ps. Re-timing the
global-route database of top-route-3 with the per-layer resistance and
capacitance fitted from sign-off's SPEF on 16,740 routed nets of 20 um or
more shows why:

.. list-table::
   :header-rows: 1

   * - layer
     - platform R (ohm/um)
     - extracted R
     - platform C (fF/um)
     - extracted C
   * - M2
     - 46.2
     - 33.8
     - 0.185
     - 0.215
   * - M3
     - 36.3
     - 33.9
     - 0.154
     - 0.196
   * - M4
     - 20.3
     - 20.1
     - 0.189
     - 0.222
   * - M5
     - 19.3
     - 19.1
     - 0.172
     - 0.192 to 0.208
   * - M6
     - 11.9
     - 11.6
     - 0.176
     - 0.227
   * - M7
     - 12.5
     - 14.0
     - 0.147
     - 0.171

On the 52 long nets of the ten worst paths the estimate had 988 fF against
1,229 fF extracted, most of it coupling between crossbar wires. Layer
assignment, detours and cell changes were ruled out: 94% of the routed
length lay on the layers that global route chose, the estimate already had
the detours, and none of the 570 points of those paths changed between the
global-route and the final database. With the extracted capacitance the
judge would have read -135.3 ps and the worst path -129.1 ps, against
-174.1 ps at sign-off. About 40 ps stays optimistic on the worst crossbar
paths, from the vias that detailed routing adds (638 on those nets at
global route, 1,642 routed) and from where the extraction puts the
coupling.

Changes
-------

- The slice's crossbar budgets leave the top half the cycle, and its spine
  inputs take minimum delays from the top's shortest paths at FF
  (specification, Slice port budgets). The slice's ``xbar_in_data`` setup
  arc went from -38.7 to -114.4 ps at SS and ``xbar_in_head`` from +12.4 to
  -113.0 ps, since their delay cells are gone.
- Global route estimates the signal layers with the extracted values above.
- Repair at placement and at global route keeps every wire under 160 um.
- The six slice clk pins are made equal again on global-route parasitics.
- A register that the tree builder left on a branch net gets a leaf buffer
  of its own.
- Synthesis keeps the six slice reset registers apart, and each stands at
  its slice's ``rst_n`` pin.
- The flow gives ``scan_en``, ``test_mode`` and ``bist_mode`` shift's
  budget.

Slice runs
----------

slice-route-6 stopped at its route judge. ``xbar_in_valid`` also enables
the receive stage's clock gate, whose CLK pin comes about 170 ps before the
registers, and at 72% outside it read -33.6 ps:

::

   Slice global route: overflow 0, setup -33.6 ps (TNS -33.6), hold 10.0 ps

With 65% outside, slice-signoff-6 routed and read setup +13.5 ps and hold
+8.7 ps. Its sign-off failed on slew alone: 11 scan enable pins at 324.9 ps
at FF against 320 ps, on nets that the flow had repaired to the limit
itself (319.0 ps at SS, 314.3 ps at TT). The slice's backend now repairs
slew with a 20% margin.

Trials before the run
---------------------

The tree and route scripts were first run on top-route-3's placement
against the old slice views. The tree script moved one register off
``clknet_4_6_0_clk_regs`` and eight off a leaf net of the host port's gated
clock. Global route then stopped twice with EST-0104 (inconsistent
parasitics state), because the tap buffers were made directly in the
database; they now go in through ``insert_buffer``.

The ECO script (flow/top/eco.tcl with slew repair added) ran on
top-route-3's routed database in a scratch folder, at four threads with a
memory limit of 26 GB:

::

   ECO: timing before the repair: worst slack max -174.1, worst slack min -25.6
   [INFO RSZ-0038] Inserted 669 buffers in 795 nets.
   repair_timing sizing, swaps, Vt: -136.3 ps to -46.8 ps, 1,448 to 661 endpoints
   Hold mend round 1: 622 endpoints, 525 delay cells
   ECO: 11982 nets to route again

The incremental global route of those nets then ran on one thread for
about 47 minutes. Detailed routing had reached 10% of its first pass with
no violations, at 21.8 GB, when the memory limit stopped it after an hour
in all. The million violations of the old script did not come back, but
on the top each ECO costs about as much time as a full route, so it stays
outside the chain to GDS.

A second slice run with a 20% slew margin in its repair (slice-route-7)
reached detailed routing beside the top's route. Its first attempt at six
threads passed 14 GB and was stopped to keep the top's route alive, and a
second at two threads was stopped at 11 GB in its second round, so the
slice of this run stays slice-signoff-6 and its slew miss stays open.

CI
--

CI's eight parts now run side by side (mk/ci.mk). Run ci-parallel-1, from
a fresh clone with the parts held to 8 threads beside other jobs, passed in
881 s against about 55 minutes when they ran one after another:

::

   ci mutants-top: pass, 880 s
   ci mutants-slice: pass, 881 s
   ci: 8 passed, 0 failed

About half of each bench, coverage and mutants run is one C++ compile of
the testbench, which takes a single thread.
