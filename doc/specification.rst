Rufisque-GWF specification
==========================

Rufisque-GWF is the group gateway forwarder of the Dragonfly cluster NIC.
It switches 32-byte flits between four local links (group mates), two global
links and the host engine, and chooses minimal or non-minimal (UGAL) routes
from congestion estimates that group mates send as control flits. It runs at
960 ps (1.0417 GHz) at SS in ASAP7, as six identical hardened port slices
(``gwf_slice``, instances ``u_slice0`` to ``u_slice5``) around the top level
``gwf_top``. Ports, formats and registers are in the interface document.

Each slice holds the receive pipeline of one link, a staging buffer of four
64x64 two-port SRAMs, a 256x32 route table and two copies of a 64x28
congestion history. The top holds the 7x7 crossbar (six slices and the host
port), one arbiter per output, the credit counters, the AHB-Lite register
port and the BIST controller.

Sizes
-----

``NUM_VC`` is 4, with 16 flits per VC in the 64-entry staging buffer.
Four VCs are needed for deadlock freedom (see Output VC rule), so the VC
count is not a size parameter. Four is also the most that a single VC's
depth allows: one VC must cover the 16-cycle credit loop with 16 entries
(see Credit loop), and five VCs would leave 12 entries, so one VC would
carry only 12/16 = 0.75 flit per cycle.

Slice pipeline
--------------

Cycles of one head flit at an idle input. A register at Ck is loaded at the
end of cycle k.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - C0
     - slice
     - link input register; control flits are taken out here
   * - C1
     - slice
     - flit written to the staging buffer at its VC's tail; route table read at ``dest`` (or ``inter`` when ``nonmin``)
   * - C2
     - slice
     - route entry gives minimal port, hops and global link; history copy A read at that link; route table read at a random endpoint
   * - C3
     - slice
     - history copy B read at the candidate's global link; copy A data merged with pending updates
   * - C4
     - slice
     - copy B data merged with pending updates; estimate times hops for both paths
   * - C5
     - slice
     - compare with the bias; output port and output VC registered
   * - C6
     - slice
     - switch request register at the spine edge
   * - C7
     - top
     - output arbiter grant, with credit and ownership checked; grant register
   * - C8
     - slice
     - staging buffer read at the VC's head
   * - C9
     - slice
     - crossbar output register, with the head rewrite
   * - C10
     - top to slice
     - crossbar into the destination slice's crossbar input register
   * - C11
     - slice
     - link output register

A head on the input pins in cycle T leaves on the output pins in cycle T+12.
It is in C0 at the end of T and in the link output register at the end of
T+11, so the latency without contention is 12 cycles against the limit of
15, with 3 cycles in hand. No alignment cycle is added at an idle input,
because a decision may start in any cycle (see Decision scheduling). The
one exception is a route-table register access that holds the route table
in the head's C1 cycle, which delays the decision by one cycle (13 cycles).
An access takes a cycle that a decision wants only after waiting 64 cycles
behind earlier decisions, so this can happen only to the first head after
such a wait. When no decision has started in the two cycles before the
head's C1, the latency is always 12 cycles.

Body flits follow their head's recorded decision and pass C6 to C11 only.
Nothing may be added to the pipeline without taking it from the 3 cycles
of latency margin, and every register added on the grant, flit or credit
path also lengthens the credit loop, which has no spare cycle.

Decision scheduling
-------------------

A decision occupies the route table in its cycles C1 and C2, history copy A
in C2 and copy B in C3. A decision may start in any cycle that is at least
two cycles after the previous start and in which the route table is not
used by a register access. Each history copy is written by pending updates
in any cycle in which it is not read. Every head takes a decision, also
when it is already decided (one route read at ``dest`` or ``inter``). A
discarded head takes no decision and does not step the LFSR.

Heads wait in a per-VC packet queue of 9 entries (36 in all), which covers
every packet the staging buffer can hold. Packets are at least two flits,
but a packet whose head has been granted has already returned that head's
credit while its record stays until the tail is granted. A VC of 16
entries can therefore hold the tail of one such packet, seven whole
packets and the head of a ninth. Decisions are taken oldest VC queue first among VCs with an
undecided head (round robin on ties). Each queue entry keeps the packet's
decision (port, output VC, ``inter``, ``nonmin``) until its tail is
granted.

One decision every two cycles keeps up with a flit per cycle, since every
data packet is at least two flits long. Decisions are not tied to even or
odd cycles, because a fixed slot pattern would delay every second head of a
stream of odd-length packets by one cycle and stretch the credit loop of
that VC to 17 cycles (16/17 = 0.94 flit per cycle).

A route-table register access waits for a cycle in which no decision uses
the route table. If none comes within 64 cycles, the access takes the next
cycle and the following decision starts one cycle later. Under full load
with two-flit packets the route table is busy in every cycle, so each
access waits its 64 cycles and then costs one decision slot. The decision
stream of that input stays one cycle late, which costs one flit cycle on
its output. With longer packets the route table has free cycles and an
access costs nothing. The heads that arrive meanwhile wait in the packet
queues.

Route entries and the UGAL choice
---------------------------------

A route entry gives the minimal output ``port``, the hop count ``hops`` to
the endpoint, the ``global`` link index on the minimal path and ``remote``
(the endpoint is in another group).

* ``decided`` set: route to ``dest``, or to ``inter`` while ``nonmin``.
* ``decided`` clear and ``dest`` not remote: minimal.
* ``decided`` clear and ``dest`` remote: candidate X from the LFSR. X is
  rejected (minimal chosen) if X is not remote or X's global link equals the
  destination's. Otherwise cost_min = est(global(dest)) x hops(dest) and
  cost_nonmin = est(global(X)) x (hops(X) + hops(dest)). The packet goes
  non-minimal through X when cost_min > cost_nonmin + BIAS. The packet
  leaves decided either way.

The random endpoint comes from a 16-bit Fibonacci LFSR (x^16 + x^14 +
x^13 + x^11 + 1, shifting toward bit 15, with bit 0 taking the XOR of bits
15, 13, 12 and 10). It steps once at each decision start, and the decision's
candidate X is bits 7:0 of the value before the step. All products and sums
are unsigned: cost_min is 15 bits, cost_nonmin 16 bits, compared at 17 bits
with the 16-bit ``BIAS``.

An estimate that was never written, or whose age exceeds ``AGE_LIMIT``,
reads as zero for the minimal path and rejects the candidate.

The head rewrite at C9 writes ``decided`` = 1, ``inter`` and ``nonmin``.
``nonmin`` is cleared when the chosen output is a global link, so that the
intermediate phase ends on the first global hop and the packet passes
through the intermediate group, not the endpoint.

Output VC rule
--------------

With ``in_vc`` the VC on which the packet arrived:

* local output (0 to 3): ``min(in_vc + 1, 3)``
* global output (4, 5): ``in_vc`` from a local input, ``min(in_vc + 1, 3)``
  from a global input
* host output (6): ``in_vc``

Channels are ordered L0 < G0 < L1 < G1 < L2 < G2 < L3, and every hop rises
in this order. The longest path (host to mate, mate to the global owner,
global, one local hop in the intermediate group, global, one local hop to
the destination) uses L0, L1, G1, L2, G2, L3, so 4 VCs suffice and 3 do not.

Switch requests and arbitration
-------------------------------

The slice presents one request per cycle, taking the VCs round robin among
those whose next flit is in the buffer and whose packet is decided. A head
request needs the output VC free and a credit; a body or tail request needs
the output VC owned by this input and a credit. A head grant takes
ownership and a tail grant releases it. Control flits from the host need
neither credit nor ownership.

A grant is known one cycle after its request, so the slice makes each
request assuming that the previous one is granted. A request that is
correct only if the previous cycle's request was granted (a body or tail
after a head or body of the same packet, and a head after a tail) is marked
dependent. The top keeps each input's request of the previous cycle as it
arbitrated it. When a dependent request arrives and the previous one was
refused, the top arbitrates the previous request again in its place, and
the slice, which learns of the refusal in the same cycle, counts that grant
for the previous flit. So a stream on one VC that loses the arbiter to
another input or to a control flit loses only that cycle, and two two-flit
packets on one VC leave back to back (H, T, H, T).

A refused request that no dependent request follows is rolled back, and its
VC waits until one of its requests is granted. VCs that are not waiting go
first in the round robin. A waiting VC is presented when no VC that is not
waiting has a flit ready, and otherwise at a retry turn. A free-running
5-bit counter, cleared by the core reset, gives one retry turn every 32
cycles (when it reads 31), and the waiting VCs take these turns in round
robin. The refused request is therefore presented again, not dependent,
three cycles after it was first presented if no VC that is not waiting is
ready then, and otherwise when none is or at its retry turn.

VCs that are blocked at outputs without credit or with another owner cost
the input at most one cycle in 32, so a free VC of the same input keeps 31
flits in 32 cycles. The price is that while other VCs keep the input busy,
a waiting VC is presented only at its retry turns, up to 32 cycles per
waiting VC of its input apart (128 cycles with all four waiting).

A request that is rolled back reaches the arbiter again only at times set
by its own input, often at its retry turns, which come in the same cycle at
every slice. Left to the round robin, it can meet the same phase of the
other inputs' grants at each presentation and lose every time. So each
output remembers such requests. An input is marked at an output when its
request there is refused and the input does not present a dependent request
in its place in the next cycle. The host input presents a refused flit again
in the next cycle and is never marked. The mark is cleared when the input is
next granted at that output. A mark that is set again before then keeps its
age.

For the same reason the output keeps a freed VC for a head that waits for
it. Each output holds a waiting mark per input and output VC. A head
request that is refused for its VC (owned, without a credit, or kept for
another input) marks its input as waiting for that VC, and the grant of a
head from that input on that VC clears the mark. While any input waits for
an output VC, only the waiting input whose turn it is may take it, and
heads of other inputs are refused that VC. The turn goes round robin over
the waiting inputs, starting after the input whose head took the VC last.
When a VC with waiting inputs is free and has a credit (or the output is
down), the input in turn claims it, and its requests on the output's other
VCs are refused until its head on that VC is granted, so that its own
traffic cannot keep it from claiming.

Three kinds of request are claims and go ahead of the round robin: the head
of the input in turn for a free kept VC, any request of a marked input, and
the body and tail of a packet whose head was granted ahead of the round
robin. Claims are granted in the order of their inputs' marks, oldest first,
and claims of unmarked inputs come after them, lowest input first. An input
waits at an output while it is eligible in every cycle and not granted. A
claim other than the kept VC's head is granted only if no input has waited
since the claiming input's last grant at this output. If the round robin
would have granted the same input, the pointer moves as for any grant.
Otherwise the pointer stays, so the other inputs keep their round-robin
order, and the claiming input goes off the pointer until it may take such a
claim again. So an input on the pointer that is eligible in every cycle sees
no other input granted twice between two of its own grants, except once
more for each kept VC's head granted in that time, and it is served after
at most six such grants to other inputs plus one for each of those heads.

A claim loses its presentation only to a claim that comes first in the
same cycle or, if it is not the kept VC's head, to an input that has waited
since the claiming input's last grant. An input ahead in the order of marks
can come first only once, because its next mark is younger. An input that
waits is granted within a few cycles, so the wait rule can cost a claim a
presentation only when it comes right after the claiming input's own grant.

The bounds follow. A request that is rolled back after losing the arbiter is
presented again at its input's next retry turn, or sooner, so with one
waiting VC at its input and no other claim at the output each of its flits
is granted within 35 cycles of its refusal (a retry turn and the three
cycles of the request pipeline). A two-flit packet of such a VC leaves
within 85 cycles of its head's arrival (the 15-cycle latency and 35 cycles
per flit), however long the other inputs stream. With four waiting VCs at
the input the retry turns are 128 cycles apart, and each claim ahead of it
costs one more presentation.

After a head is first refused for its VC, at most seven packets of other
inputs take that VC before it: one whose head won the VC in the arbiter
before the mark was set, and one for each other input ahead of it in the
turn. Each time the VC is free with a credit, the input in turn presents
its head within 131 cycles (four retry turns and the three cycles of the
request pipeline). The bound of a hand-over is 131 cycles with one VC of
the output claimed and 524 cycles with all four, since each of the other
three heads can come first once. The head is granted at that presentation
unless a claim with an older mark comes first, so the design meets the
bound only while no input that does not wait for a VC holds an older mark
at the output; each such mark can cost the head one more presentation, up
to 131 cycles, and the design then misses the bound. A stream of packets
on the VC from another input pauses for at most one hand-over per waiting
head, whatever the length of its packets.

Each output has a round-robin arbiter over the seven inputs in the
programmable-priority-encoder form: a one-hot priority pointer, a thermometer
mask, two priority encoders (masked and unmasked) and a select. The pointer
moves to the input after the granted one. Neither a refused request nor a
grant ahead of the round robin to another input than the one it would
grant moves it. Each grant is decided in one cycle.
The equivalence of a round-robin arbiter and a programmable priority encoder
with a pointer register is described in the paper on scheduling algorithms
for network-on-chip arbiters, section III.A (Arbiters).

Credit loop
-----------

A grant at t0 reads the buffer at t1, loads the crossbar output register at
t2 and the destination's crossbar input register at t3, the link output
register at t4, and the partner's C0 at t5. The partner's grant at t12 loads
its credit output register at t13; the credit is in this slice's link input
register at t14 and in the top's counter at t15, so the entry is used again
at t16. The link partner's share is 9 cycles, from the flit on our output
pins (t5) to its credit on our input pins (t14). The loop is 16 cycles and
one VC of 16 flits sustains a flit per cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded
     - side
   * - t0
     - grant (C7)
     - top
   * - t1
     - staging buffer read (C8)
     - sending slice
   * - t2
     - crossbar output register (C9)
     - sending slice
   * - t3
     - crossbar input register (C10)
     - destination slice
   * - t4
     - link output register (C11)
     - destination slice
   * - t5 to t13
     - partner C0 to its grant (t12) and credit output register (t13)
     - link partner
   * - t14
     - credit in the link input register
     - destination slice
   * - t15
     - credit counter
     - top
   * - t16
     - the freed entry can be granted again
     - top

Each VC entry is therefore busy for 16 cycles per flit. With 16 entries a
VC carries 16/16 = 1 flit per cycle. A partner that takes d cycles instead
of 9 gives a single VC min(1, 16 / (7 + d)) flit per cycle.

Congestion estimates
--------------------

The top keeps one filter per link output: ``q += ((inuse << 5) - q) >>> w``,
where ``w`` is ``FILTER``. ``inuse`` is 64 minus the sum of the link's
credit counters while the link is up. It is 0 while the link is not up and
in the cycle in which the counters are loaded, so a down link's estimate
decays toward zero. The filter takes ``inuse`` of cycle t, and
``host_qest`` and ``QEST`` show the result from cycle t+2.

A control flit absorbed by slice k at C0 (cycle a) is in the
slice's ``ctrl_*`` register at a+1, in lane k of the top's broadcast at a+2,
in every slice's lane input register at a+3 and in the pending register at
a+4, stamped with the current ``stamp``. Lane 6 carries the own global
outputs' estimates at their ``OWN_GLOBAL`` indices, one update every 16
cycles. It is loaded into the broadcast at the end of each cycle in which
``stamp`` bits 3:0 are 15, with link 4's estimate when ``stamp`` bit 4 is 0
and link 5's when it is 1, so each is renewed every 32 cycles.

Each slice holds one pending register per lane and writes each pending
update into both copies. Both decision reads are merged with the pending
registers: the newest matching lane wins, the lower lane on a tie. A second
update on a lane that is still pending waits in a one-entry holding register
and is counted in ``ERR_RATE``; a third replaces it and is counted too.

The requirement is that an estimate governs every decision that starts 6
cycles after it arrives. The pending register is loaded at the end of a+4.
A decision starting at a+6 reads copy A at a+7 and merges it at a+8, and
reads copy B at a+8 and merges it at a+9. The update is either already in
the copy or still in the pending register at those merges, so the decision
sees it. The pending register holds the update from a+5, three cycles
before the first merge that needs it. Whether a decision that starts before
a+6 sees the update is free.

Seven lanes at one write per copy every two cycles drain in 14 cycles,
inside the 16-cycle spacing of control flits on one link, so a lane is free
again before its next regular update.

A 64-bit valid vector and a 64-bit epoch vector sit beside the histories.
An entry's age is ``stamp - entry stamp``, plus 65536 when its epoch bit
differs from ``stamp_epoch``. When ``stamp`` wraps, every valid entry whose
epoch bit differs from the epoch that just ended is invalidated, so no entry
ever looks younger than it is. With a single epoch bit and no invalidation,
an entry written two wraps ago (131,072 cycles) would carry the current
epoch and read as fresh.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - bist
     - shift
     - domain
   * - ``clk``
     - 960 ps
     - 960 ps
     - 10 ns
     - slices, crossbar, BIST controller, all configuration registers
   * - ``hclk``
     - 2.0 ns
     - 2.0 ns
     - 10 ns
     - AHB-Lite interface only; asynchronous to ``clk`` in func and bist

Uncertainty is 29 ps setup and 8 ps hold on every clock in every mode. OCV
is 5% early and late, and 10% on the SRAMs, which have only a typical
model.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - operation
   * - func
     - 0
     - 0
     - 0
     - forwarding; the BIST multiplexers select the functional path
   * - bist
     - 0
     - 0
     - 1
     - the BIST controller owns all 42 SRAMs at full clock; links report not ready and their inputs are ignored
   * - shift
     - 1
     - free
     - 0
     - the tester drives ``clk`` and ``hclk`` at 100 MHz from one source; shift and capture are both timed

``scan_en`` is left free in the shift mode, as an input with a delay on the
shift clock. An enable that keeps one value in every mode fails sign-off,
and a clock gate whose test enable is held at 1 passes no edge in the
timer, which would leave the gated registers untimed. In the shift mode the
paths from ``hclk`` to ``clk`` registers through the synchronizers are real
hold paths between the two trees. The flow runs without a mode, with the
clocks of func, so it keeps a minimum delay of zero between the two clocks'
edges in both directions, which is shift's hold check, and repairs these
paths like any other. It gives ``scan_en``, ``test_mode`` and
``bist_mode`` five core periods, shift's budget, into ``clk`` and ``hclk``
registers alike; the bound on the clock crossing would otherwise replace
their budget into ``hclk`` registers (``test_mode`` into the AHB read data
drew repair at -15.5 ps in run top-route-8).
``bist_mode`` is changed only while the synchronized core reset is
active, from 3 ``clk`` cycles after ``rst_n`` falls until ``rst_n`` rises.

Resets
------

``rst_n`` and ``hresetn`` each pass a two-flop synchronizer at the top, and
``test_mode`` forces both synchronized resets inactive at every register
that they reset, so that scan controls every flop. The AHB side's copy of
the core reset state is not forced: with ``test_mode`` high and ``rst_n``
low the AHB port still answers ERROR, which is harmless because the port is
not used in test mode. The top registers the core reset once more for
each slice, in a register of its own that stands at that slice's ``rst_n``
pin, so each slice's reset tree starts beside it. Synthesis would merge
the six equal registers into one, so the flow keeps them apart. All state
is reset synchronously,
since no ASAP7 scan flop has an asynchronous reset. Both pins are
asynchronous, and both clocks run during either reset.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - cleared
     - kept
   * - ``rst_n``
     - every ``clk`` register: link ready, staging buffer pointers, packet queues, decisions, history valid and epoch vectors, LFSR and configuration registers (to their reset values), credit counters (to zero), output-VC ownership, arbiter pointers, filters, host FIFO and BIST controller
     - SRAM contents (route table, histories, staging buffer), the ``hclk`` registers and the ``clk`` side of the AHB request handshake, which is on the AHB reset
   * - ``hresetn``
     - the AHB interface, both sides of the request handshake (the ``clk`` side through its own synchronizer of the pin), and the AHB side's copy of the core reset state (reset to "in reset", then following the core)
     - all forwarding state and every configuration register

While ``rst_n`` is in effect every link drops its ready, host egress goes
down (see the interface document, section Host port), the top zeroes its
credit counters, and the AHB side answers ERROR to a transfer that it
samples while its copy shows the core in reset. The ``clk`` side of the
handshake watches the core reset itself and ends with ERROR an access
that finds the core in reset or is waiting on a slice when the reset
arrives, even if the AHB side never sees a short core reset. An access
that reaches the ``clk`` side after the core reset has ended is performed
and answered OKAY. While ``hresetn`` is in effect a transfer is answered ERROR and not
performed, and no acknowledge from before the reset can complete an access
after it.

Latency from the pins
~~~~~~~~~~~~~~~~~~~~~

Edge n below is the n-th rising edge of the named clock that samples the
pin in its new state. In an RTL simulation it is the first edge after the
change. In silicon a change inside an edge's sampling window can take one
more edge, so every figure below can grow by one cycle of the pin's clock.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - ``rst_n`` synchronized (asserted or released)
     - ``clk`` edge 2
   * - top registers at reset values, slice reset registers loaded
     - ``clk`` edge 3
   * - slice registers at reset values (``link<k>_out_ready`` and ``link<k>_out_valid`` low after it)
     - ``clk`` edge 4
   * - first ``clk`` edge at which the top runs after release
     - ``clk`` edge 3
   * - first ``clk`` edge at which the slices run after release
     - ``clk`` edge 4
   * - AHB side's copy of the core reset state changes
     - ``hclk`` edge 2 after ``clk`` edge 2
   * - ``hresetn`` synchronized, AHB interface at reset values after it
     - ``hclk`` edge 2
   * - ``clk`` side of the handshake cleared (or released)
     - ``clk`` edge 2 after ``hresetn`` changes
   * - AHB side accepts transfers again after ``hresetn``
     - ``hclk`` edge 5 after release (the copy of the core state changes at edge 4)

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be long enough for every clock, pipeline and handshake that
it clears. The figures follow from the structure above: two synchronizer
stages on each pin, one slice reset register, and a request and acknowledge
handshake with two synchronizer stages each way.

``rst_n``: 8 ``clk`` cycles (7.7 ns).

* The ``clk`` registers need one sampled low edge. The synchronizers and the
  slice register delay the reset but do not shorten it, and one cycle can be
  lost at the pin, so 2 cycles clear the core. The ``clk`` side of the
  handshake sees the same synchronized reset, so an access waiting on a
  slice ends with ERROR within that time.
* The AHB side must see the core reset, so that it answers ERROR for the
  whole reset. The core reset state crosses through two ``hclk`` stages and
  must be low at one ``hclk`` sampling edge and stay there for the next,
  which takes up to 3 ``hclk`` edges (6.0 ns).
* 1 cycle lost at the pin plus 6.0 ns gives 7.0 ns (7.25 cycles), rounded
  up to 8 cycles.

``hresetn``: 41 ``hclk`` cycles (82 ns).

* The ``clk`` side of the handshake must stay cleared until the last
  acknowledge of any core access that it may have issued has arrived, so
  that the acknowledge is dropped. We allow a slice 80 ``clk`` cycles from
  ``cfg_valid`` to ``cfg_ack``. A route-table access takes about 69 (1 to
  register the request, up to 64 waiting for the route table, 1 to read it
  and the slice's and top's registers), so 11 cycles are spare.
* The ``clk`` side's reset can start as late as the 4th ``clk`` edge after
  the pin falls and end as early as the 2nd edge after it rises, and it must
  still be active one edge after the last acknowledge. That gives
  (80 + 4) x 0.96 ns = 80.6 ns, rounded up to 41 ``hclk`` cycles.
* Every register added to the configuration bus later adds one ``clk``
  cycle to this figure.

The testbench applies each reset at exactly its minimum length, alone and
together, from a random state and in each cycle of an AHB transfer.

Ordering rules
--------------

Where two requests meet on one resource, the outcome is as follows. Where
the order is free, either outcome is correct and the testbench must accept
both.

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - route table
     - register access and decisions
     - decisions first; the access takes a cycle that no decision uses, or the next cycle after 64 cycles of waiting, and the next decision starts one cycle later
   * - route table
     - register write and a head whose decision has not started
     - the order is free; a decision reads the entry either before or after the write, never a mix
   * - history copy
     - decision read and update write
     - the read wins and the write takes a later free cycle; the read is merged with every pending update, so the result does not depend on whether the write has happened
   * - history entry
     - two updates to one global link on different lanes
     - the newer stamp wins, the lower lane on equal stamps; once both are written the entry holds that same value
   * - history entry
     - a second update on a lane whose first is still pending
     - it waits in the holding register and is counted in ``ERR_RATE``; a third replaces it and is counted too
   * - output arbiter
     - requests from several inputs in one cycle
     - a claim that may be granted ahead of the round robin wins, the input with the oldest roll-back mark first and then the lowest-numbered unmarked input, and the pointer stays unless the round robin would have granted the same input; otherwise the first requesting input at or after the pointer wins and the pointer moves to the input after it; after reset the pointer is at input 0 and no input is marked
   * - output arbiter
     - a dependent request
     - stands for itself when the previous request was granted, and for the previous request when it was refused
   * - output VC
     - two heads for one free output VC in one cycle
     - one is granted and takes ownership; the other waits until the tail of the granted packet is granted
   * - link output
     - control flit and data flits
     - they compete in the same arbiter; the control flit needs no credit and no ownership, and is held until 16 cycles have passed since the previous control flit on that output
   * - credit counter
     - a returned credit and a grant on one output VC in one cycle
     - both count, and the counter is unchanged
   * - credit counter
     - a returned credit while the counters are held at zero
     - ignored
   * - link
     - own enable and partner's ready
     - the counters are loaded with 16 per VC in the cycle after both are high; there are no initial credit pulses
   * - link
     - partner's ready falls during a packet
     - open packets are ended with a tail and counted in ``ERR_CUT``; an owned output VC stays in discard until its tail has been granted
   * - packet queues
     - undecided heads on several VCs
     - the oldest VC queue first, round robin on ties
   * - AHB port
     - access during BIST
     - a route-table access answers ERROR; every other register answers normally
   * - AHB port
     - access while the core is in reset
     - ERROR if sampled while the AHB side's copy shows the reset, or if it finds the core in reset or waits on a slice when the reset arrives; OKAY and performed if it reaches the ``clk`` side after the reset has ended; whether a write that ends with ERROR reached the route table is free
   * - AHB port
     - access while ``hresetn`` is in effect
     - answered ERROR and not performed; a core access already issued completes in the slice and its acknowledge is dropped, and whether such a write reaches the route table is free
   * - AHB port
     - access in the first cycle after a reset ends
     - it answers ERROR until the AHB side's copy shows the core out of reset (see Latency from the pins), and normally after
   * - counters
     - a counted event and a clearing write in one cycle
     - the order is free
   * - configuration registers
     - a write to ``BIAS``, ``AGE_LIMIT``, ``LFSR``, ``FILTER`` or ``OWN_GLOBAL`` and decisions or updates in flight
     - those that start after the write's acknowledge use the new value; for those in flight the order is free

BIST
----

The controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0) over addresses 0 to 255 on all 42 SRAMs in parallel, one
operation per cycle. As seen at the collar, ``bist_compare`` is high in the
cycle after the ``bist_read`` of the same operation, when the read data is
at the SRAM outputs, and the collar registers the comparison before it sets
the sticky flag. Writes and compares of the 64-deep SRAMs are gated off
for addresses of 64 and above. It starts in the first cycle after the core
reset when ``bist_mode`` is high.

The run is 1 + 2 + 2 + 2 + 2 + 1 = 10 operations per address, so 10 x 256 =
2,560 operation cycles. The read, compare and flag registers add 8 more,
so ``BIST_CYCLES`` reads 2,568 against the limit of 4,000 (testbench runs
``+test=bist`` and ``+test=registers``).
Without the gating, the 64-deep SRAMs would see addresses 64 to 255 alias
onto 0 to 63, and every one of them would flag.

Scan
----

There are 32 top-level chains, ``scan_in[31:0]`` to ``scan_out[31:0]`` on
the west edge. Each slice has 16 chains, ``scan_in[15:0]`` on its west edge
and ``scan_out[15:0]`` on its east edge. Top chain k (0 to 15) runs through
top segment k and then slice chain k of slices 0, 1 and 2 in turn. Chain
16+k does the same through slices 3, 4 and 5. The top's flops are spread
evenly over the 32 top segments, and every clock gate's test enable is
``scan_en``.

Every chain then holds 3 x F_slice / 16 + F_top / 32 flops, where F_slice
and F_top are the flop counts of one slice and of the top's own logic. All
chains are equal within a few flops, well inside the 5% balance limit. The
limit of 1,100 flops per chain gives F_slice <= (16 / 3) x (1,100 - F_top /
32). With F_top = 0 that is 5,866, and each 1,000 top flops take 167 from
it. The built slice has F_slice = 3,328 (final netlist of slice-signoff-6)
and the top F_top = 3,120 (final netlist of top-route-5), so every chain
holds 3 x 208 + 97 or 98 = 721 or 722 flops, and a slice could grow to
(16 / 3) x (1,100 - 97.5) = 5,346 flops before the limit. The chain lists
and segment lengths are in the scan chains document, section Chain lengths.

``hclk`` flops sit at the head of their segments, followed by a lockup
latch. Shifting 1,100 flops at 100 MHz takes 11 us per pattern.

Floorplan and clocking
----------------------

The die is a 2:1 rectangle of 449.28 x 224.64 um (100,926 um2 in run
top-route-5), against the goals of at most 101,950 um2 and an aspect of 1.99
to 2.01. The slices' size comes from the scan-inserted netlist at 56% slice
utilization (see Slice and die area), and the spine's height from the
global route of the crossbar. A west column holds the top's pin logic, the
spine runs east from it between two rows of three slices, and every slice's
flit flows from its outer edge to its spine edge.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - west column
     - 87.37 x 222.48 (core height)
     - host port, AHB interface, BIST controller, reset synchronizers, clock entry
   * - spine
     - 81 high, east of the west column
     - crossbar multiplexers in bands, arbiters, credit counters, update broadcast, filters, configuration and BIST buses
   * - north row
     - 3 slices (see Slice and die area)
     - slices 0, 1, 2, orientation R0
   * - south row
     - 3 slices
     - slices 3, 4, 5, mirrored about the x axis (MX)
   * - channels
     - 9.99 (at most 12)
     - between neighbouring slices of a row

The height is 2 x (1.08 + 1.62 + 69.12) + 80 = 223.64 um, snapped up to
224.64 um on the 1.08 um grid (1.08 um core margin and a 1.62 um outer strip
for the link port buffers on each side), which makes the spine 81 um. The
width is twice that, and the west column takes what the three slices, their
channels and margins leave (see Slice shape and the west column).

The spine was first planned at 50 um. With the crossbar's multiplexers
gathered in the middle of that spine, global routing overflowed by 6,427,
and with each multiplexer in a band beside its slice by over 39,000 in the
first rounds, so the spine was raised to 70 um. There the global route
still overflowed in the gcell columns of the M5 supply straps, whose M2 to
M5 via stacks at every rail take horizontal tracks, and around the host's
multiplexer, so the host's multiplexer got a band of its own and the spine
was raised to 80 um (runs top-place-2 to top-place-6).

.. list-table:: Pins
   :header-rows: 1

   * - die edge
     - pins
     - count
   * - north
     - links 0, 1, 2, each over its slice's outer edge
     - 3 x 530
   * - south
     - links 3, 4, 5, each over its slice's outer edge
     - 3 x 530
   * - west
     - host port (525), host estimates (72), AHB-Lite (90), scan (64), clocks, resets and modes (7)
     - 758

A link has 265 pins each way (256 data, ``valid``, ``head``, ``tail``, 2 VC
bits, 3 credit bits and ``ready``). The 530 pins of one link over the
slice's 109.2 um need one pin every 0.21 um, against the M5 pitch of
0.048 um. Each link pin sits directly over the matching slice pin, so the
connection is a straight wire. A slice's crossbar, arbitration, update,
configuration and BIST ports sit on its spine edge, and its scan ports on
its west and east edges.

Inside a slice the staging buffer SRAMs stand along the slice's sides with
their pins (all on one edge, M4) turned toward the datapath. The route
table and the two history copies stand together with their pins facing one
small logic region, which holds the BIST multiplexers and the decision
logic, to keep the SRAM-to-SRAM path short. A placement strip is kept in
front of each SRAM pin edge for the hold buffers.

.. list-table:: Layers
   :header-rows: 1

   * - level
     - signals
     - supply
   * - slice
     - M1 to M5
     - pins on M5
   * - top
     - M1 to M7
     - M8 and M9, with M7 straps over each slice and fifteen M6 rows per rail that cross its M5 pins

Supply enters at flip-chip bumps, each rail's bumps on a 50 um pitch with
16 um pads. The two rails share five bump rows centred on the die, with the
VSS bumps halfway between the VDD bumps along each row, so both rails have
bumps within 13 um of the north and south edges. Sign-off feeds the grid at
several points on the M9 straps under each pad, because one point per bump
reads about twice the drop.

Nearly all of the current is the slices', 47.5 mW each, so the top's grid
is built for it. M9 straps are 2 um wide on a 6 um pitch per pair over the
whole die. Over each slice row the M8 pairs are as wide and dense, and over
the spine they are 1.6 um wide on about 12 um, because each M5 to M8 via
stack there takes M6 and M7 tracks from the crossbar. Over each slice, M7
straps (0.544 um) run every 2.7 um per pair, and M6 rows of 0.288 um, wide
enough for the wide power vias, cross the slice's M5 pins: fourteen pairs
4.94 um apart, at the points where the slice's own sign-off is fed, and one
pair at the slice's middle, where the sign-off draws each M5 pin's current.

The clock enters on the west edge and runs along the spine on a trunk that
taps each slice's ``clk`` pin early by that slice's own insertion delay,
taken from the built slice's timing model, and by a lead of 30 ps at SS,
so the slices' registers are clocked 30 ps before the mean of the top's.
The lead moves time from the paths out of top registers into the slices
to the paths out of the slices into top registers. On the global route of
run top-route-11, without a lead, the worst slice-to-top paths read
-76.7 ps (requests into the arbiters' registers) and -29.1 ps (``link_up``
into the credit counters), and the worst top-to-slice path +39.6 ps (the
grant copy into ``grant_valid``); a slice-to-slice crossbar path keeps its
time. The die's link inputs, which count from the top's clock, lose the
lead, and the slice takes them with a narrower hold window in return (see
Slice port budgets). SRAM clock pins hang on the register tree, not on a
separate macro tree. The tree builder reaches the few top registers beside
the east columns about 100 ps late, so a leaf buffer whose registers are
more than 40 ps late is fed from its column's branch of the trunk instead,
through a feed buffer beside the column's taps and delay buffers that put
its registers with the slices'. Hung on the tap net itself, such leaves
load it enough to clock the column's slices late. The target for the six
slice ``clk`` pins is 10 ps apart at SS. The taps are made equal on
placement parasitics after the tree, and again on global-route
parasitics, where a slice more than three quarters of a buffer early gets
one more buffer ahead of its tap. Run top-route-5 had them 13.8 ps apart on
global-route parasitics but about 28 ps between slices 0 and 2 at
sign-off, so the target is not met yet. A leaf whose registers come
more than 40 ps before the mean gets delay buffers ahead of it, because the
input budgets count from the mean register clock. A register that the
tree builder hangs on a net that also drives leaf buffers joins the net of
the nearest ungated leaf buffer, since its clock pin otherwise sees the
branch's slew. A leaf buffer of its own, at the end of the branch's wire,
clocked slice 2's reset register 179 ps after its scan predecessor in
top-route-5. ``hclk``
serves only the AHB interface in the west column. Its tree gets buffers at
its root up to the mean of the top's ``clk`` registers, because in shift
both clocks come from one tester source and the AHB request words reach
``clk`` registers as ordinary paths. At most 25% of cells are SLVT.

Hold misses left after the tree's own repair, at the slow or the fast
corner, get delay cells sized by the miss. Each goes on the first pin of the failing path, counted back from the
endpoint, whose setup slack is at least twice the miss plus 30 ps, because
an HB cell is about 1.8 times slower at SS than at FF. At global route
the cells aim 15 ps over zero, because sign-off read hold up to 16 ps under
what the global-route estimate left at zero (top-route-5). The mend repeats
until a round finds no miss, up to ten rounds: held to four, the mend of
top-route-11 still put in three cells in its last round and the judge
read -10.6 ps. The legalization and the routes of the new cells move wires
again, so at global route a miss left on the final routes gets one more
incremental pass.
The host's entry registers load ``host_in_data`` under an enable from
``host_in_valid``, whose setup is short, so their delay cells sit ahead of
the load multiplexers' data inputs. Slice pins are passed over, because a
cell there lands in the crowded strips at the die's edge.

Crossbar tracks across the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the seven crossbar inputs (six slices and the host FIFO) drives a
259-bit bus (256 data, ``valid``, ``head``, ``tail``) along the spine to the
output multiplexers, so every vertical cut of the spine is crossed by 7 x
259 = 1,813 wires, about 1,830 with the output VC and grant lines. The
update lanes (7 x 19 = 133 bits), the stamp (17), and the configuration and
BIST buses add about 250 more, with the configuration read data merged in
the spine.

The wires run east to west, on the horizontal layers. From the technology
LEF (asap7_tech_1x_201209), M4 has a pitch of 0.048 um and M6 of 0.064 um.
M2 (0.036 um) is left to the cells in the spine.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks in 81 um
   * - M4
     - 0.048
     - 1,687
   * - M6
     - 0.064
     - 1,265
   * - M4 and M6
     -
     - 2,952

Each slice's output multiplexer is placed in a band of the spine beside
that slice, 13.5 um deep and as wide as the slice, so each input bus runs
the spine's length once and each output drops straight into its slice.
Within a band the bits stand in their pins' order at an even pitch, and
each of a bit's four levels of gates takes three rows, the output gate
nearest the slice. With the bits spread in proportion to their pins' x,
the gates followed the clusters of the slice's pins (up to 27 pins in
3 um), and detailed routing's markers followed the gates: in run
top-route-15 (10.8 um bands) 98% of the markers left after five rounds
lay in the bands, and in slice 0's band 80% of them lay in the 3 um
columns where cells covered over half the area. With the even pitch and
the deeper band, the share of 3 x 5 um windows in a band over half
covered fell from 9 to 23% to 3 to 7% at placement (run top-route-17).
Global placement counts a fixed cell's area at its target density, so it
still filled each band with other cells up to that density, and the
legalizer then took them into the band's region: in run top-route-17 the
cells that were not a band's own (registers that feed it, repair buffers,
output port registers) covered more of most bands than the band's own
gates, 276 um2 against 189 um2 in slice 0's band. A placement blockage
over each band during global placement, and regions that take no other
cell afterwards, leave each band to its own gates, source inverters and
select copies: in run top-route-18 the bands were 12 to 13% covered at
placement against 18 to 32%, and the 3 x 5 um windows over half covered
fell to 1.1 to 1.9%.
Left to the placer, the seven multiplexers gather in the middle of the
spine, where every input bus runs in and every output bus back out. The
host's multiplexer feeds the host port's egress registers in the west
column, and its band lies in the middle of the spine under the first slice
column, with each bit at the x of the same bit in that column's bands. M6
over the slice rows is kept for crossbar signals, which adds 2 x 69.12 /
0.064 = 2,160 tracks less the supply straps, and brings the demand of about
2,100 wires to under half of the 5,100 tracks. The global router keeps
15% of M2 and M3 for cell pins, and 2% of M4 to M7.

Each select bit of an output drives 256 AND terms across its band, 109 um
wide. With one register a bit, kept beside the output's arbiter in the
west of the spine, the register drove a buffer tree from 160 to 270 um
away, and in run top-route-5 that was the worst setup path (-122.5 ps at
SS, 837 ps from the register to the slice pin). The select's last stage
therefore has nine copies a bit, one for each 32-bit segment of the flit
and one for valid, head and tail, so each copy drives 32 terms over about
14 um. Synthesis keeps the copies apart, and the flow places each data
copy among its loads in the band, where it is one of the band's own cells. The
path into the copies, from the select's second stage beside the arbiter,
has the whole cycle for the distance. This adds 392 flops to the top.

Some bands read a slice's output bit inverted, and synthesis gives those
bands one inverter for the bit. Left to the placer, the inverter went to
the middle of its loads, so a bit could run along the spine to it and back
again: in run top-route-6 the worst crossbar path went from slice 5's pin
at x 351 um west to its inverter at x 187 um and back east to slice 2's
band at x 422 um, 770 ps in the top. The flow places every such inverter
at its source pin, in the source slice's band (869 inverters), so each
band's branch starts at the pin.

A top register that drives only input pins of one slice (the select VC,
cfg_valid and the grant copy below, 24 registers) is placed at its first
pin, beside the slice's band, as the slice's reset register is.

Each output's arbiter takes a request from all seven inputs and sends its
grant back to all of them, so it belongs where the farthest input is
nearest. Left to the placer, the registers of all seven arbiters, with
their credit counters and VC owners, sit at x 140 to 190 um, west of the
spine's middle and beside the host's band: slice 5's request runs about
190 um along the spine to them, and the requests are the worst class
(-79.4 ps after the tree in run top-route-8). The flow can keep those 698
registers in a box in the middle of the spine during global placement,
centred on the mean x of the seven request sources (each slice's
``req_*`` pins and the west column's east edge, 233.9 um). With a box of
48 x 32 um (run top-route-10) the requests read -62.2 ps after the tree,
but global routing ended with an overflow of 31, over the north slice row
by the channel between slices 0 and 1, where the crossbar buses pushed out
of the spine pass, so the box is off (width 0) until the spine's routing
leaves room for it. The box only guides global placement: kept through
legalization, the placement improver moved 53 cells across its edges.

The outside driver of an input (the constraints' BUFx4) is weak for the
87 um across the west column. Global placement draws each west-edge input's
port buffer to its loads, so that driver drove the whole wire: 55 ps from
``host_in_valid``'s pin to its buffer in run top-route-8. The flow puts
each such buffer at its pin after the first legalization, where the resizer
sizes it for the wire (28 ps less on that path after the tree in run
top-route-10). A cell that the resizer puts on a port's net stands at the
port, outside the core; the regions count it at the nearest core point,
so it joins the west column instead of being legalized out of it.

The top's movable cells take about 3,100 um2 of the 31,700 um2 that the
slices, the bands and the west column leave free. At a placement density
of 0.45 global placement packed them at 40 to 58% into 10 um bins over the
west half of the spine (x 100 to 190 um, up to 1.6 pins per um2) while the
spine east of x 200 um stayed under 10%, and detailed routing's last
violations gather there. The flow places at 0.33, which brings the densest
bins to about 42% and 1.4 pins per um2 (run top-route-12). At that density
the placer leaves a few cells over the slices, and a link's port buffers
are pushed along the outer strips and over the slices; so each cell over a
slice goes to the slice's nearest edge before legalization, which may take
it up to 108 um and 162 um (2,000 sites, 600 rows) away, and each link
port's buffer goes back to its pin's x in the strip's outer row.

Repeaters and layers
~~~~~~~~~~~~~~~~~~~~

The crossbar's input buses run east and west along the spine on the
horizontal layers M4 and M6, and over the slice rows on M6. M8 and M9
carry the supply, so M6 is the upper layer that the buses can use, with
11.9 ohm/um against 20.3 ohm/um on M4. The router picks the layer within
that plan; global routing put 94% of the crossbar's length on the layers
that detailed routing used (run top-route-3).

Long wires get a repeater at least every 160 um. A repeater of intrinsic
delay t and drive resistance R into its own input capacitance C gives the
least delay per um over a segment of sqrt(2 (t + R C) / (r c)), with r
and c the wire's resistance and capacitance per um. On M6 as extracted
(11.9 ohm and 0.227 fF per um) that is about 110 um for a BUFx6f at SS
(t + R C about 16 ps) and about 130 um for a BUFx12 (about 23 ps), at
about 0.5 ps/um, and on M4 about 20% shorter. The resizer's own estimate
for its buffers is 151 um, and below that it warns that the wires get
slower, so the flow sets 160 um as the longest unbuffered wire at
placement and again at global route. Global
route estimates the wires with the extracted capacitance per um of each
layer, 17 to 29% above the platform's values, so that its repair sees the
loads that sign-off will see.

The flow's repair splits every net of more than 32 loads into local groups,
each behind a buffer of its own (the constraints' flow mode sets the fanout
limit; sign-off has none). The host port's entry write enables had come out
of placement with one buffer driving up to 62 loads. Routed, such a net ran
as a chain through its loads, 3.0 kOhm from its driver to the far end, and
its wire alone took 75 ps and left a 227 ps slew at SS on the worst setup
paths of run top-route-17 (-43.7 ps at sign-off). With the limit, global
route read -27.9 ps on the same class against -45.2 ps (run top-route-18).

Global routing runs resistance-aware on the tenth of the nets with the
least slack, which moves their long wires to the upper layers where
capacity allows. On the same clock tree (runs top-route-15 and
top-route-16) it shortened the wire from 1,854,485 um to 1,806,784 um,
kept the six slice clock pins within 11 ps of each other where the
default layer assignment spread them over 64 ps, and left the setup
repair a start of -48.2 ps instead of -146.2 ps.

After detailed routing the flow runs a timing ECO on the routed database,
before the final views. The wires are extracted in a session of their own,
since the extraction rewrites the wires that it measures and a database
written after it carried millions of routing markers (runs top-route-3 and
top-route-18). The repair session then reads the project's constraints
again rather than the flow's written SDC: that file keeps the input
budgets' reference register that at_mean_arrival chose after the tree,
and on the routed top that register no longer sits at the mean, so the
ECO of run top-route-18 read 37 hold endpoints under 5 ps where sign-off,
timing against the routed mean, had 144 before the repair. The ECO then
works in this order:

- setup by sizing and threshold swaps alone, with pin swaps off, to a
  10 ps margin and with 40 ps more setup uncertainty at the slices' clock
  pins (see the slice's timing views below), in up to four passes. The
  repair times a net that it has changed on the global route's estimate,
  so after each pass the extraction is read again, which stays true of
  every net because a resized cell keeps its wires and pin names. The
  passes stop when the margin is met or the TNS stops improving;
- slew: every pin over 300 ps (the Liberty limit of 320 ps less 20 ps) has
  its driver sized up to the next master of the same function and
  threshold voltage, in up to four rounds; a pin driven by a slice or a
  port, which sizing can't help, gets a BUFx4 halfway along the straight
  line from its driver;
- hold at the input ports: each port under 35 ps of hold at either corner
  gets a delay cell between it and all its loads, sized by the miss, in up
  to two rounds. The ports' minimum input delay of 0 counts from the mean
  clock arrival of the registers. Sign-off takes that mean over the top's
  own registers; flat timing, which sees the slices' registers too, found
  it 49.5 ps earlier at slow and 24.4 ps earlier at fast (run
  top-route-18). The 35 ps cover the fast offset with about 10 ps to
  spare, and a delay cell is about 1.8 times slower at SS than at FF,
  which covers the slow one. Where the port's setup is short, the next
  smaller cell is taken whose delay at SS (24, 35, 47 and 60 ps for HB1 to
  HB4 at a light load) leaves 15 ps; after the insertion a cell that
  leaves under 10 ps goes down a size, and below HB1 the port is left
  and named;
- hold elsewhere: each endpoint under 10 ps gets a delay cell on the pin
  nearest the start of its path whose setup slack covers it, so that one
  cell serves every endpoint behind that pin;
- hold from the slices: each endpoint in the top whose worst hold path
  starts at a slice output and has under 15 ps gets a delay cell in the
  same way, since the views read these paths about 11 ps better than
  flat timing (``u_slice1/ctrl_estimate[4]`` into the update broadcast,
  +10.0 ps at FF in sign-off and -1.1 ps flat, run layout-mends-3);
- setup once more by sizing, for what the cells took;
- hold once more: an endpoint under 5 ps after that sizing gets a delay
  cell where the setup on its path covers it.

The new and resized cells are legalized with every other cell locked in
place, and only the nets of new, resized or moved cells are routed again,
together with any net that changed on a pin of a cell that kept its master
and place. A threshold swap keeps a cell's size and pins, so its wires
stay. Both rules come from run release-1.0, whose ECO still legalized with
every cell free and routed every net of a changed cell again: the
legalization moved the input buffer input365 one row to make room for the
port delay cells, its 143 um output net was routed anew beside the clock
trunk to the slices and put 10 fF more on it, slice 0's clock pin came
23.6 ps later, and setup missed at SS by 20.9 ps on 108 endpoints launched
from the slices. With the lock, the same ECO on the same routed database
legalized with a largest move of 7.3 um and has 907 nets to route again
instead of 1,506 (run top-eco-20, not routed yet). On top-route-18's routed database (run
top-eco-19) the ECO took setup from -22.4 ps to +0.6 ps and hold from
-13.4 ps to +7.3 ps in its own timing before its route, with no pin over
the slew limit: 35 drivers sized up (5 of them in three more rounds),
3 split buffers, 439 delay cells at 333 input ports and 17 elsewhere, and
1,506 nets routed again.
``host_in_valid``, ``host_in_head``, ``host_in_tail`` and
``host_in_data[18]`` kept under 35 ps, since their setup slack is shorter
than their cells would take.

Slice port budgets
~~~~~~~~~~~~~~~~~~

A crossbar transfer runs from a port register at one slice's spine edge,
through the spine and a 7:1 multiplexer, into a port register at another
slice's spine edge, in one cycle. The slice's constraints give each side
its share of the period, counted from the slice's mean register clock, and
its 29 ps of setup uncertainty comes out of that share. What the two slices
leave is the top's, for its wires, repeaters and multiplexer.

The first budgets left the top a quarter of the cycle (the slice kept 35%
on its outputs and 40% on its inputs). In run top-route-3 the worst path,
from slice 2 to slice 1, read -174.1 ps at SS. Its slice launch took
345.4 ps from the clk pin, about 235 ps of it the slice's own clock
latency, and its top part took 759.4 ps.
Inside the slices the output side is the register's QN, an inverter and
the pin buffer (193 ps in slice-signoff-5), and the input side held an
HB4 delay cell of 114 ps ahead of the input buffer. That cell was there
only because the minimum input delay was zero.

The budgets now follow what the port registers need:

.. list-table::
   :header-rows: 1

   * - ports
     - slice keeps (SS)
     - outside
     - minimum input delay (ps)
   * - ``xbar_out_*``
     - 22% (211 ps)
     - 78%
     - -
   * - ``xbar_in_data``
     - 28% (269 ps)
     - 72%
     - 20
   * - ``xbar_in_vc``
     - 28%
     - 72%
     - 30
   * - ``xbar_in_valid``
     - 35%
     - 65%
     - 70
   * - ``xbar_in_head``, ``xbar_in_tail``
     - 28%
     - 72%
     - 95
   * - ``req_dependent``, ``req_port``, ``req_vc``, ``req_head``, ``link_up``
     - 20% (192 ps)
     - 80%
     - -
   * - ``req_valid``, ``req_tail``
     - 25%
     - 75%
     - -
   * - ``grant_valid``
     - 75%
     - 25%
     - 50
   * - ``bist_*`` inputs
     - 40%
     - 60%
     - 15
   * - ``link_in_*``
     - 60%
     - 40%
     - -30
   * - every other input
     - as before
     - as before
     - 0

The output share is the measured 193 ps less a gate upsize, plus the
uncertainty. The input share is an input buffer, a gate and setup with no
delay cell. ``xbar_in_valid`` also enables the receive stage's clock gate,
whose CLK pin runs about 170 ps ahead of the registers, and at 28% it
missed by 33.6 ps at global route (run slice-route-6), so it keeps 35%. Together they leave the top 480 ps for the spine and the
multiplexer, against 240 ps before.

``grant_valid`` leaves the top 25% of the cycle, about 240 ps from its
register's clock to the slice's pin. The grant register also feeds the
held-request select beside the arbiters, so the placer keeps it there:
slice 5's register stood about 150 um from its pin in run top-route-6
(-25.9 ps at global route) and about 200 um in the trial top-route-7
(-70.8 ps), with 120 to 170 ps of wire and repeaters between. The slices
therefore have a copy of the grant register of their own,
``slice_grant_valid``, which drives only the slice's pin, and which the
flow places at that pin as it does the other single-slice registers. The
top's register keeps feeding the arbiters. This adds six flops.

The top's arbiters read ``req_dependent``, ``req_port``, ``req_vc``,
``req_head`` and ``link_up`` first: the request's fields pass the
eligibility tables, the claims and the arbiter into the grant's state in
the same cycle. With 25% and 35% kept in the slice they reached the top
165 to 203 ps after its clock, although each came from a register, because
each register also fed the slice's own logic and stood beside it (run
layout-marks-1b, where the top placed at -92.6 ps). Each of these pins
now has a register of its own that drives only the pin, beside an equal
register for the slice's logic, and the slice keeps 20% for them, which is
the register's clock latency and clock-to-output and the pin's driver.
This adds eight flops to each slice; the flow keeps both registers of each
pair, since synthesis would merge them. At 15% the slice missed by 28 ps
on these pins (run layout-pins-1). At 20% their clock-to-output arcs in
the slice's view fell by 27 to 82 ps, and the top placed at -17.0 ps
against -92.6 ps (run layout-pins-2).

Each minimum input delay is the earliest arrival at that pin in
top-route-3 at FF, counted from the slice's clk pin, less the slice's mean
register latency at FF (120.2 ps), less 20 ps. The 20 ps covers the 5%
derate on about 250 ps of the top's clock path to the pin, which the slice
alone does not see, and the 4 to 6 ps by which hold inside a block reads
worse in flat timing. The earliest ``xbar_in_data`` arrival (141.1 ps) comes
from the host's source registers in the top, while the slices' own outputs
arrive no earlier than 164.5 ps. The budget takes the slices' figure, so
the top's hold repair delays the host's paths, whose setup has room, rather
than every crossbar bit inside each slice. The update lanes, the stamp and
the configuration bus arrive within 20 ps of the mean register clock and
keep a minimum of zero, and so do the reset and scan inputs, whose
earliest paths differ by mode.

The link inputs come straight from the die's pins, whose budget counts from
the top's mean register clock. The top balances the slices' registers with
its own at SS alone, and at FF they come about 40 ps later, with the 5%
derate on the top's part of their clock path on top of that. Flat timing
of top-route-3 read -27.0 ps at FF on link 3's inputs, where the slice
alone read +13.0 ps. The slice therefore takes its link inputs as arriving
up to 50 ps before its own mean register clock, and delays them itself.
Their setup inside the slice had 185.9 ps to spare. Those delays are paid
at the top: at -50 ps the slice's hold repair put three HB4 cells of 78 to
92 ps at SS on ``link_in_valid``, and the top read that input at -14.6 ps
of setup (global route of top-route-11). With the top's clock lead of
30 ps at SS (about 20 ps at FF) the slices' registers come that much
earlier against the top's, so the slice takes its link inputs as arriving
up to 30 ps before its mean register clock.

The slice's timing views give each input a scalar setup and hold check,
written by write_timing_model with no transition on the inputs. The top
drives some of the crossbar inputs slowly: on the worst flat setup path of
top-route-18, an OR3x1 gives slice 4's ``xbar_in_data[95]`` a 216 ps slew,
and the slice's input buffer behind the pin is about 26 ps slower at that
slew than at 5 ps. A view written from the same layout with 150 ps on every
input but clk moves that pin's setup from -100.8 ps to -77.3 ps and its hold
from 131.6 ps to 108.1 ps (probe, run top-eco-19). Sign-off, which reads the
view, passed the path at +10.1 ps where flat timing read -26.1 ps, and the
input slew is most of the difference. write_timing_model also leaves out
the slice's own 5% derate: views written with derates of 1.0, 1.05 and
1.10 are identical. In layout-mends-3 flat timing read the top's paths
into slice inputs 36 to 55 ps worse than sign-off through the views
(``cfg_addr[1]`` into slice 2 at -35.2 ps against +19.8 ps). The timing
ECO sizes these paths with 40 ps more setup uncertainty at the slices'
clock pins. Set in the constraints for every stage, the same margin left
1,949 crossbar endpoints failing at global route and its repair ended at
-170.1 ps (run layout-turn-1). The remedy, not built yet, is to write the
views at the slew that the top delivers at the slice's pins and with the
derate counted in, with that slew made a limit of the top's flow, and to
close the top against them.

The slice's outputs are loaded as the top loads them. The top's first
repeater of a crossbar output bit sat behind 15.5 fF of wire in
top-route-5, and a request bit, which reaches all seven arbiters, carried
about 30 fF, where the slice had been built for 5 fF on every output and
its crossbar drivers slewed 104 ps at the pin. The slice's constraints now
put 15 fF on ``xbar_out_*`` and 30 fF on ``req_*``, and 5 fF on the rest.

Main sizes and margins
----------------------

Slice and die area
~~~~~~~~~~~~~~~~~~

.. list-table:: SRAMs in one slice (sizes from their LEF abstracts)
   :header-rows: 1

   * - SRAM
     - count
     - size (um)
     - area (um2)
   * - fakeregfile_64x64 (staging buffer)
     - 4
     - 8.36 x 28.00
     - 936.3
   * - fakeram7_256x32 (route table)
     - 1
     - 8.36 x 42.00
     - 351.1
   * - fakeram7_64x28 (history copies)
     - 2
     - 14.63 x 6.00
     - 175.6
   * - total
     - 7
     -
     - 1,463.0

Utilization is 56% of the slice's core area, counting standard cells and
SRAMs, from the scan-inserted netlist. The slice area is therefore (1,463 +
A_cells) / 0.56, where A_cells is the standard-cell area of one slice's
scan-inserted netlist with every flop counted at the area of its scan twin.
Hold buffers, the clock tree and repair come later and go into the
remaining 44%.

In run slice-signoff-6 the netlist counts 4,034.7 um2 with its SRAMs, so
A_cells is 2,571.7 um2 and the core needs 7,204.8 um2. The flow keeps the
plan's aspect of 113:71, rounds the width to the 0.054 um site and the
height to the nearest 2.16 um, where the rows and the M4 tracks meet. That
gives a core of 107.082 x 66.96 um (7,170.2 um2, 56.3% full) and, with a
1.08 um margin on each side, a slice of 109.242 x 69.12 um (7,550.8 um2)
against the goal of at most 7,630 um2. After routing the slice holds
2,969.2 um2 of standard cells, and with its SRAMs and taps fills 62.3% of
its core.

The die follows from the slice as given in Floorplan and clocking. Its area
divides as follows (top-route-5):

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - share of the die
   * - six slices
     - 45,305
     - 44.9%
   * - spine, under the slice rows
     - 28,164
     - 27.9%
   * - west column
     - 19,439
     - 19.3%
   * - channels, outer strips and margins
     - 8,019
     - 7.9%

Slice shape and the west column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west column is about a fifth of the die but holds only 857.6 um2 of
cells (4,074 instances in top-route-5), 4.4% of its area. It is that wide
because the outline is set by its height. Two slice rows, their strips and
the 81 um spine make the die 224.64 um high, the 2:1 aspect makes it
449.28 um wide, and a row of three slices with its channels, strips and
margins needs only 2 x 2.70 + 3 x 109.242 + 3 x 10 = 363.1 um of that. The
other 86.2 um, with the west outer strip, make up the west column, where the
plan had about 20 um.

A wider, lower slice of the same area would fill the row instead. We
worked the rules of flow/slice/floorplan_size.tcl and flow/top/floorplan.tcl
through for each slice height on the 2.16 um core grid. The core width is
7,170.2 um2 over the core height, rounded to the site. The die height is
2 x (2.70 + slice height) + 80, snapped up to 1.08 um, and the die is twice
as wide unless the row needs more, in which case the row sets the width and
the spine grows. The spine length below is the length of the slice rows,
which the crossbar bands span. The crossbar wire counts the 1,813 input bus
wires (see Crossbar tracks across the spine), each running that length. It
is an estimate, to be set against the 1,593 mm of wire that top-route-5
routed in all. The last column is the 809 pins on a slice's spine edge over
its width.

.. list-table::
   :header-rows: 1

   * - slice (um)
     - die (um)
     - die area (um2)
     - west column (um)
     - spine length (um)
     - crossbar wire (mm)
     - spine-edge pins per um
   * - 109.242 x 69.12 (built)
     - 449.28 x 224.64
     - 100,926
     - 87.4
     - 347.7
     - 630
     - 7.41
   * - 112.806 x 66.96
     - 440.64 x 220.32
     - 97,082
     - 68.4
     - 358.2
     - 649
     - 7.17
   * - 116.640 x 64.80
     - 432.00 x 216.00
     - 93,312
     - 48.1
     - 369.8
     - 670
     - 6.94
   * - 120.690 x 62.64
     - 423.36 x 211.68
     - 89,617
     - 27.3
     - 382.1
     - 693
     - 6.70
   * - 125.118 x 60.48
     - 432.00 x 216.00 (spine 89.6 um)
     - 93,312
     - 22.6
     - 395.6
     - 717
     - 6.47

The best of these is the 120.690 x 62.64 um slice. It meets the slice's goal
(7,560 um2), keeps the spine at 81 um and the die at 2:1, and saves 11,309
um2 (11.2%) of die as the west column drops to 27.3 um. Its core, 60.48 um
high, still has room for the 42 um route table. The spine-edge pins spread
from 7.41 to 6.70 per um, and the link pins on the outer edge from 4.85 to
4.39 per um, but neither edge is short of tracks in the built slice (809
pins on the 2,276 M5 tracks of the spine edge). Any lower, and the row no
longer fits in a die twice as wide as it is high, so the row sets the width
and the spine grows instead.

The cost lands on the crossbar. The slice rows grow by 34.3 um (9.9%), and
every input bus and every band with them, about 63 mm more wire in the
spine. At about 0.5 ps/um for repeated wire (see Repeaters and layers), the
longest crossbar paths gain about 17 ps, and those are the paths that miss
setup today (top-route-5 reads -122.5 ps into the slices' crossbar inputs).
The saving, on the other hand, is empty area, and the die already meets its
goal with 1,024 um2 in hand.

The present shape therefore stays. The outline was frozen at RTL freeze, and
both levels have been built on it and taken through their sign-off runs
(slice-signoff-6, top-route-5). A lower slice would need a new macro and pin
placement in the slice, new supply feed rows (the M6 rows, 4.94 um apart,
that hold the slice's drop at 0.73% against its 0.75% share are spaced over
its present height), and a new top floorplan, grid and bump table, all to be
closed again for a gain in area that no target asks for.

SRAM-to-SRAM path
~~~~~~~~~~~~~~~~~

The route table read supplies the history address directly (C1 to C2 to
C3), so the decision runs from the 256x32 SRAM's outputs through the BIST
multiplexers to the 64x28 SRAMs' address pins. The Liberty models of both
(fakeram7_256x32, fakeram7_64x28) give a flat clock-to-output of 218 ps and
a setup and hold of 50 ps, for a typical corner only, so they take 10% OCV.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 960
   * - setup uncertainty
     - -29
   * - SRAM clock-to-output, 218 + 10%
     - -240
   * - SRAM setup, 50 + 10%
     - -55
   * - setup margin with the BIST multiplexers in place
     - -48
   * - left for the multiplexer, address logic and wire
     - 588

Nothing else may sit on that path. These figures rest on the typical-only
SRAM models and are estimates.

The slice's flow times every path into an SRAM with 29 + 48 = 77 ps of
setup uncertainty, set on the SRAMs' clock pins, so that its repair leaves
the 48 ps margin. Sign-off and the timing views keep 29 ps, and
scripts/check_sram_margin.tcl reads the margin on the routed slice. In run
slice-signoff-6, without this, the route table's address had 35.3 ps,
behind a hold delay cell of 124.6 ps. With it, the worst functional SRAM
input has 101.4 ps (run slice-signoff-8).

IR drop
~~~~~~~

The static drop limit of 2.5% per rail is shared between the levels, since
their drops add: 0.75% inside a slice and 1.75% in the top (4.7 and 11.0 mV
of 0.63 V at SS). SRAM power for the drop is 1 mW per 64x64, 1.5 mW per
256x32 and 0.8 mW per 64x28 SRAM.

.. list-table::
   :header-rows: 1

   * - SRAM
     - count per slice
     - mW each
     - mW per slice
   * - 64x64
     - 4
     - 1.0
     - 4.0
   * - 256x32
     - 1
     - 1.5
     - 1.5
   * - 64x28
     - 2
     - 0.8
     - 1.6
   * - total
     - 7
     -
     - 7.1

The six slices draw 42.6 mW in their SRAMs alone (about 68 mA at 0.63 V),
all of it through the top's M8 and M9 grid.

The built design keeps the split:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - run
   * - slice
     - 0.73%
     - 0.63%
     - 0.75%
     - slice-signoff-6
   * - top
     - 1.50%
     - 1.59%
     - 1.75%
     - top-route-5
   * - sum (scripts/check_ir_sum.py)
     - 2.23%
     - 2.22%
     - 2.5%
     - both

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM input needs 50 + 10% + 8 = 63 ps of hold at the fast corner. A
slice has 682 flop-driven SRAM inputs:

.. list-table::
   :header-rows: 1

   * - SRAM
     - inputs each
     - count
     - inputs
   * - 64x64 (write and read enable, two 6-bit addresses, 64 data, 64 mask)
     - 142
     - 4
     - 568
   * - 256x32 (write and chip enable, 8 address, 32 data)
     - 42
     - 1
     - 42
   * - 64x28 (write and chip enable, 6 address, 28 data)
     - 36
     - 2
     - 72

From the FF Liberty tables at light load, the launching flop (DFFHQNx1)
gives 34 to 43 ps of clock-to-output,
so 20 to 30 ps must come from delay cells when the SRAM clock pin is not
late. HB1xp67 gives 12 to 16 ps and HB4xp67 34 to 41 ps at FF. That is one
or two cells per input (680 to 1,360 cells, about 40 to 140 um2), and up to
about 3,000 cells if the SRAM clock pins lag the flops by 30 ps. These
cells count in the slice's size, and their area comes out of the 44% that
the scan-inserted netlist leaves free (see Slice and die area). They are
placed in the strip kept in front of each SRAM pin edge. The routed slice of
slice-signoff-6 holds 2,339 HB delay cells (238.7 um2) for all of its hold
repair, SRAM inputs included, and its hold at FF reads +8.7 ps.

RTL freeze
----------

The RTL is frozen as of commit e2c6c2e, whose last change makes the
configuration bridge load its read data on every cycle of the wait. At that
commit the top testbench passes 16 of 16 runs with 100% of lines and
branches covered, 29 of 30 mutants and 18 of 20 control mutants are caught,
and the four-state reset check passes. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit.

One change has been made since, at commit 1cf5423: the output ports'
crossbar select copies (Crossbar tracks across the spine), for the worst
setup path of run top-route-5. It changes no function. Commit efefb92
writes the crossbar's select as one flat vector, because Icarus did not
elaborate the three-dimensional one, and Yosys proves the two crossbars
equal. On it the top
testbench passes 16 of 16, lines and branches are 100% covered (1,092 and
423), and 29 of 30 mutants and 20 of 20 control mutants are caught.

A second change, at commit 618fd80, gives the slices a copy of the grant
register of their own (``slice_grant_valid``, Floorplan and clocking), for
the worst class at global route of the trial top-route-7, where the one
grant register stood by the arbiters about 200 um from slice 5's pin. It
changes no function: the copy loads what the grant register loads. On it
the top testbench passes 16 of 16, lines and branches are 100% covered
(1,097 and 425), 29 of 30 mutants and 20 of 20 control mutants are caught,
and the four-state reset check passes.
