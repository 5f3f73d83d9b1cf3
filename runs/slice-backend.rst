Slice back end: SRAM clock pins on the register tree
====================================================

The clock-tree trial after run slice-3 spread clock latency from 166 to
394 ps and ran out of hold buffers. Two changes followed. The SRAM clock
pins are disconnected before the tree is built, and after it each of the
eleven SRAM clock pins gets a BUFx12 fed from the branch of the nearest
register leaf, with clock wires estimated on M5. The HB delay cells, which
the platform bars by name together with the weak logic cells, are freed for
hold repair only.

Run backend-1 (RTL before commit 1cb297b) hung the SRAM pins directly on a
register leaf. Each pin loads 25 fF, and that leaf's flops saw 59.4 ps of
clock slew at typical against the 60 ps limit, with 0.9 ps of setup and
4.7 ps of hold left at sign-off. Run backend-2 (commit c398d45) gave each
SRAM pin its own buffer and repaired with 20 ps of setup and 15 ps of hold
margin after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - backend-1
     - global route
     - -0.5
     - -1.3
     - +8.7
     - 0
     -
     -
   * - backend-1
     - sign-off
     - +0.9
     - 0
     - +4.7
     -
     - 0
     - 2,914 um2 of cells
   * - backend-2
     - global route
     - +0.8
     - 0
     - +10.3
     - 0
     -
     -
   * - backend-2
     - sign-off
     - +9.6
     - 0
     - +7.9
     - -
     - 0
     - 2,972 um2 of cells, 21,892 placed

Sign-off on backend-2 (``signoff run signoff/gwf_slice.toml``) passed
slack, clocks, electrical, sdc, constrained, exceptions, routing, drc, lvs,
equiv, rtl, gatesim, bench, structure, crossings and power:

::

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed      (clock slew 20.7 ps at typical, skew 32 ps)
   PASS  drc          3 of 3 items passed        (36 of 77 windows checked)
   FAIL  coverage     2 of 3 items passed        (branches 86.1%)
   FAIL  ir           0 of 2 items passed        (VDD 4.91%, VSS 4.78%)
   FAIL  mutants      0 of 2 items passed        (56.7% all, 60% control)
   ERROR record       0 of 1 items passed        (no runs/signoff.csv row yet)

The drop is worst at history SRAM ``u_history_a``, halfway between the two
M6 rails per supply where the top feeds the slice, at a quarter and three
quarters of its height; the run's power sources are those crossings. Note
also that the run counts 38.9 mW of SRAM power, the Liberty models' own
31.8 mW plus the specification's 7.1 mW per slice, of 47.5 mW in all. The
fix is denser feed rows from the top over each slice, and it was not made
in this pass. Coverage and mutants are testbench work.

A second full run on the same layout with the improved testbench and
``--record`` (commit of this record) gave 24 checks passed and wrote
runs/signoff.csv. Coverage (branches 86.1%), IR drop and the slice-level
mutants (17 of 30, 12 of 20, with the slice's bench running the workload
alone) stay open in signoff/pending.

Run slice-signoff-2: feed rows, slice bench and a passing run
-------------------------------------------------------------

The drop falls with the number of M6 rows over the slice at which the top
feeds it. ``signoff run --only ir`` on the same layout, with the feed table
written for each count by scripts/slice_feed_points.py:

.. list-table::
   :header-rows: 1

   * - M6 rows per rail
     - VDD drop
     - VSS drop
   * - 2
     - 4.91%
     - 4.78%
   * - 6
     - 1.47%
     - 1.43%
   * - 12
     - 0.78%
     - 0.69%
   * - 14
     - 0.73%
     - 0.63%

The top's grid (flow/top/pdn.tcl) now has fourteen 0.16 um M6 straps per
rail over every slice. The slice's bench list gained the nine functional
runs and three BIST runs with stuck bits in slice 0's SRAMs, which lifted
branch coverage to 100% and caught 28 of 30 mutants. Its first full run
then failed gatesim on those three BIST runs (18 of 24): the flattened
netlist names each SRAM with one escaped identifier, and the models did
not find their stuck bit. With the models fixed, the whole run on the
backend-2 layout (commit dab5b4a) read:

::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS gwf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The drop still counts the SRAM models' own Liberty power on top of the
specification's figures, and it assumes the top's feed rows, which no top
drop run has confirmed yet.
