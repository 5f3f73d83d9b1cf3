Scan and memory BIST
====================

Every flop of the block is a scan flop (SDFH, with QN only) on one of 32
chains from ``scan_in[31:0]`` to ``scan_out[31:0]``. The 42 SRAMs sit
behind BIST collars driven by the March C- controller in the top's west
column. Scan runs on a single 100 MHz tester clock. BIST
runs at the full core clock and leaves a pass or fail flag per SRAM in
four registers on the AHB port.

Scan chains
-----------

Chain k (0 to 15) runs from ``scan_in[k]`` through top segment k and then
through chain k of ``u_slice0``, ``u_slice1`` and ``u_slice2`` in turn,
and leaves on ``scan_out[k]``. Chain 16+k takes the same path through top
segment 16+k and chain k of ``u_slice3``, ``u_slice4`` and ``u_slice5``.
Inside a slice, chain k runs from the slice's ``scan_in[k]`` on its west
edge to its ``scan_out[k]`` on its east edge, so a chain crosses its row
from west to east.

.. list-table:: Test pins, all on the west edge
   :header-rows: 1

   * - pin
     - dir
     - width
     - use
   * - ``scan_in``
     - in
     - 32
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - chain outputs
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan flop and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - high for the whole scan test, holds both synchronized resets inactive
   * - ``bist_mode``
     - in
     - 1
     - low for the whole scan test
   * - ``clk``, ``hclk``
     - in
     - 1 each
     - both driven from the tester clock

Shifting
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``bist_mode``
     - 0
     - 0
   * - ``clk`` and ``hclk``
     - one source, 100 MHz
     - one source, 100 MHz

A pattern is loaded with ``scan_en`` high for as many cycles as the
longest chain has flops, captured with ``scan_en`` low for one cycle, and
unloaded while the next pattern is loaded. Because ``scan_en`` is also the
test enable of every clock gate, every flop shifts on every edge. Data on
``scan_in[k]`` is taken on the rising edge of the tester clock. A bit taken
at edge 1 appears on ``scan_out[k]`` after edge n, where n is the chain's
length, and is inverted when n is odd, because every SDFH stage shifts
through QN and the lockup latches do not invert. For the same reason,
after a load, flop i of a chain (counting from 1 at ``scan_in``) holds the
bit shifted in for it when i is odd and its complement when i is even, so
the pattern generator must take the order of the flops from the chain
lists. The flow writes no test patterns.

Chain lengths
~~~~~~~~~~~~~

A chain holds its top segment and three slice chains. The table below is
written by ``scripts/scan_table.py`` from a build's chain lists
(``scan_chains.txt`` in the flow's results folder of each level) and final
netlists. The script follows each chain in the netlists from its
``scan_in`` pin through buffers, flops, latches and slices to its
``scan_out`` pin, and it stops with SCAN TABLE FAIL when

* a stage differs from the chain list,
* a stage is clocked from neither ``clk`` nor ``hclk``,
* the ``hclk`` flops of a segment are not followed by one ``hclk`` lockup
  latch,
* a scan enable or clock-gate test enable does not come from ``scan_en``,
* or a chain misses 1,100 flops or the 5% balance.

We saw it fail on four broken copies of the top-route-5 inputs: a chain
list with two flops swapped, a slice flop whose scan input was moved to
its data input, a lockup latch moved onto ``clk`` and a flop whose scan
enable was moved to a data net.

The table comes from top-route-18, whose RTL holds the nine copies of
each output port's crossbar select register (the top's scan flops went from
3,120 in top-route-5 to 3,518, and the chains from 721 and 722 flops to
733 and 734).
It is renewed after every layout run with

::

   python3 scripts/scan_table.py --run <top run> --slice-run <slice run>

The inputs default to ``build/gwf_top`` and ``build/gwf_slice`` and can be
set with ``--top-netlist``, ``--top-chains``, ``--slice-netlist`` and
``--slice-chains``.

.. include:: scan_chains.rst

Top segments
~~~~~~~~~~~~

The top's flops are swapped for scan flops after the floorplan and
stitched after the first global placement by ``flow/top/scan_stitch.tcl``.
The script sorts them from north to south and cuts them into 32 bands
whose counts differ by one at most. The northern 16 bands feed
``u_slice0`` and the southern 16 ``u_slice3``, each band paired with the
slice pin at the same height, so the band order is not the chain order.
Inside a band the ``hclk`` flops come first, from west to east, then a
lockup latch, then the ``clk`` flops, east along the upper half of the
band and back west along its lower half. The segment thus ends close to
the slice's west edge. The RTL ties ``scan_out`` low and leaves the ends
of slices 2 and 5 open, and the script replaces the ties with those ends.

Lockup latches
~~~~~~~~~~~~~~

Where a segment passes from the ``hclk`` tree to the ``clk`` tree it has a
DLLx1 lockup latch named ``scan_lockup_<chain>``, clocked by ``hclk`` and
open while ``hclk`` is low. The last ``hclk`` flop launches on the rising
edge and the latch passes its value half a cycle later, so the first
``clk`` flop keeps half a shift cycle of hold margin whatever the skew
between the trees. The latch adds no shift cycle. The ``hclk`` flops (the
AHB interface) sit together in the west column, so only the one or two
bands that reach them have a latch.

No latch is needed anywhere else. A top segment and the three slice chains
behind it are all on ``clk``, and the trunk taps each slice early by its
own insertion delay, so slice and top flops are clocked together. The
paths from a segment's last flop into a slice, and from one slice into the
next, are ordinary ``clk`` paths that the shift mode times and repairs for
hold like any other.

One such path misses in top-route-5. The reset register of slice 2
(``slice_rst_n[2]_reg``, chain 10) stands alone at the slice's ``rst_n``
pin and is clocked 179 ps after its scan predecessor
(``u_update_broadcast.upd_estimate[26]_reg``), and its scan input reads
-32.9 ps of hold at FF in the shift mode. The shift simulation below uses
ideal clocks and does not see it. The miss is listed in
``signoff/pending``.

Synchronizers
~~~~~~~~~~~~~

A synchronizer's first stage may feed nothing but its second stage. Its
scan output into the next flop is a scan path and is allowed, but the same
output into a latch or a slice pin is not taken as one. The script
therefore never ends the ``hclk`` group or the segment on a first stage. It
swaps such a flop with the nearest earlier flop of the same group, and it
stops with an error if there is none.

Shift simulation
~~~~~~~~~~~~~~~~

``scripts/scan_shift.sh`` checks every chain in gates. It assembles the
top's stitched netlist with the slice's final netlist and the SRAM models
of the testbench, and simulates them in Icarus with the PDK's cell models
(copied at run time for each threshold voltage, with 0.1 ns on flop and
latch outputs, because the clock trees are zero-delay buffers in the
simulation). With ``test_mode`` and ``scan_en`` at 1 it shifts a random
pattern through all 32 chains for 64 cycles more than the longest one.
Each ``scan_out`` must stay unknown until exactly the chain's length from
the chain lists and then show the pattern, inverted for odd lengths. The
script prints the measured lengths and their spread and exits non-zero on
any mismatch. The inputs default to the build folders and can be set with
``SCAN_TOP_NETLIST`` (a netlist or a placed database),
``SCAN_TOP_CHAINS``, ``SCAN_SLICE_NETLIST`` and ``SCAN_SLICE_CHAINS``.

.. list-table::
   :header-rows: 1

   * - inputs
     - result
   * - top-route-5 final netlist and chain lists, slice-signoff-6 final netlist and chain lists
     - SCAN SHIFT PASS: 32 chains of 721 to 722 flops, 786 shift cycles, 222 s on one core
   * - first stitched placed top (commit 456432d), one flop of chain 5 left on its placeholder (SI from its own D)
     - chain 5 fails, exit status 1

Memory BIST
-----------

The controller (``u_control.u_bist_controller``) runs March C- over
addresses 0 to 255 on all 42 SRAMs in parallel, one operation per cycle:
up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. Every bit of a
word is written with the same background value. Its bus is registered at
the controller and once more at each slice's input. A collar per SRAM
multiplexes the bus onto the SRAM's pins while ``bist_active`` is high,
registers the comparison of the read data with the expected bit in the
cycle after each read, and sets a sticky fail flag on a mismatch. The
64-deep SRAMs take no write and no compare at addresses 64 and above, so
the 256-address stream does not alias onto them.

The March is 10 operations per address, 2,560 cycles in all. A drain of
8 cycles follows, which lets the last compare reach the flags through the
slice input register and the collar's compare and flag registers, so the
run takes 2,568 cycles at 960 ps (2.47 us) against the limit of 4,000.

Start and completion
~~~~~~~~~~~~~~~~~~~~

1. Hold ``rst_n`` low and set ``bist_mode`` to 1. ``bist_mode`` may change
   only while the synchronized core reset is active, which is from 3
   ``clk`` cycles after ``rst_n`` falls until it rises.
2. Release ``rst_n``. In the first cycle after the synchronized core reset
   ends, the controller clears the fail flags and starts the March, and
   bit 1 (running) of ``BIST_STATUS`` is set.
3. Poll ``BIST_STATUS`` until bit 0 (done) is set. It reads 0x1 when every
   SRAM passed and 0x5 when any flag is set.
4. Read ``BIST_FAIL0`` and ``BIST_FAIL1``, and ``BIST_CYCLES`` for the
   length of the run.
5. Hold ``rst_n`` low for at least 3 ``clk`` cycles, then set
   ``bist_mode`` to 0 and release ``rst_n``.

The core reset in step 5 clears the results, so they must be read before
it. While ``bist_mode`` is high every link reports not ready, link inputs
are ignored and an AHB access to a route table answers ERROR. The other
registers, the BIST registers included, answer as usual. The run leaves
every SRAM at zero, so the route tables must be written again afterwards.

Registers
~~~~~~~~~

The BIST registers sit in the top's register block on the AHB port. They
are reset by the core reset, and writes to them are acknowledged and
ignored.

.. list-table:: BIST registers (byte address)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x6010
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 done, 1 running, 2 any fail flag set
   * - 0x6014
     - ``BIST_CYCLES``
     - RO
     - 0
     - 11:0 cycles from the start to done, counting while the run is in progress and keeping the final count after done (bits 15:12 read 0)
   * - 0x6018
     - ``BIST_FAIL0``
     - RO
     - 0
     - 31:0 flags 31 to 0
   * - 0x601C
     - ``BIST_FAIL1``
     - RO
     - 0
     - 9:0 flags 41 to 32

Flag 7k+j belongs to SRAM j of slice k. Flags 0 to 31 are bits 0 to 31 of
``BIST_FAIL0`` and flags 32 to 41 are bits 0 to 9 of ``BIST_FAIL1``. The
instance names below are those of the slice's netlist, under
``u_slice0`` to ``u_slice5`` in the assembled block.

.. list-table:: BIST flags
   :header-rows: 1

   * - j
     - SRAM instance
     - macro
     - slice 0
     - slice 1
     - slice 2
     - slice 3
     - slice 4
     - slice 5
   * - 0
     - ``u_buffer.g_macro[0].u_ram`` (staging buffer, flit bits 63:0)
     - fakeregfile_64x64
     - 0
     - 7
     - 14
     - 21
     - 28
     - 35
   * - 1
     - ``u_buffer.g_macro[1].u_ram`` (bits 127:64)
     - fakeregfile_64x64
     - 1
     - 8
     - 15
     - 22
     - 29
     - 36
   * - 2
     - ``u_buffer.g_macro[2].u_ram`` (bits 191:128)
     - fakeregfile_64x64
     - 2
     - 9
     - 16
     - 23
     - 30
     - 37
   * - 3
     - ``u_buffer.g_macro[3].u_ram`` (bits 255:192)
     - fakeregfile_64x64
     - 3
     - 10
     - 17
     - 24
     - 31
     - 38
   * - 4
     - ``u_route_unit.u_route_table.u_ram`` (route table)
     - fakeram7_256x32
     - 4
     - 11
     - 18
     - 25
     - 32
     - 39
   * - 5
     - ``u_route_unit.u_history_a.u_ram`` (history copy A)
     - fakeram7_64x28
     - 5
     - 12
     - 19
     - 26
     - 33
     - 40
   * - 6
     - ``u_route_unit.u_history_b.u_ram`` (history copy B)
     - fakeram7_64x28
     - 6
     - 13
     - 20
     - 27
     - 34
     - 41

Measured runs
~~~~~~~~~~~~~

The testbench reads ``BIST_CYCLES`` after a clean run and after runs with
a bit stuck in one SRAM model. It fails when the count is under 2,560 or
more than 20 above it, or when the flags are not that SRAM's flag alone.
The figures come from the sign-off run of top-route-5 (RTL e2c6c2e,
testbench b9a4906), which records ``bench_bist_cycles`` as 2,568.

.. list-table::
   :header-rows: 1

   * - run
     - stuck bit
     - ``BIST_CYCLES``
     - flags set
   * - bench, RTL, ``+test=registers``
     - none
     - 2,568
     - none
   * - gate-level bench, top-route-5 final netlist, ``+test=registers``, four start states
     - none
     - 2,568
     - none
   * - gate-level bench, top-route-5 final netlist, four start states each
     - ``u_slice1`` route table, bit 7 stuck at 1
     - 2,568
     - 11 alone
   * -
     - ``u_slice2`` buffer macro 2, bit 40 stuck at 1
     - 2,568
     - 16 alone
   * -
     - ``u_slice4`` history copy B, bit 20 stuck at 0
     - 2,568
     - 34 alone
