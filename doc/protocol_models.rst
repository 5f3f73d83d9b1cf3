Protocol models
===============

Two Murphi models check the parts of the design where requests meet on one
resource: the link protocol between two NICs, and the switch allocation
pipeline of the top. Both are explicit-state models for Rumur, at the
smallest size at which requests collide. ``make model`` builds and runs
them (``model/run_models.sh``). It is not part of CI.

Link protocol
-------------

``model/link.m`` holds two NICs, each with a sender and a receiver, joined
by one message queue per direction. The queue keeps order because every
link wire has the same pipeline depth, so a flit, a credit and a change of
ready sent in that order also land in that order. Time is abstracted away:
a message may land after any delay.

The sender keeps a credit counter per VC, the ownership of each output VC by
the packet in flight and the discard state of the specification, section
Link protocol. It loads the full depth when the link comes up and zeroes the
counters when it goes down. The receiver keeps a buffer per VC, the open
packet of each VC, the cut that ends open packets when the partner's ready
falls, and the credit return as its buffer drains. Software may enable or
disable either NIC and either NIC may be reset at any time. A message that a
state does not expect is an error.

The minimum low time of ``out_ready`` is modelled by what it must
guarantee. Ready may rise again only when its fall has reached the partner
and everything the partner sent up to and including its reaction has landed.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - NICs
     - 2
   * - VCs, depth per VC
     - 2, 2 flits
   * - data packets
     - 2 of 2 flits, NIC 0 to NIC 1
   * - control flits
     - 1, NIC 1 to NIC 0
   * - disturbances (disable or reset) per run
     - at most 3

The properties are checked in every reachable state:

* no receive buffer overrun, no credit above the depth, and credit
  conservation (while the link is up, credits, flits and credits in flight
  and flits buffered at the partner add up to the depth of each VC);
* ownership (no head on a VC with an open packet, no body without its head,
  at the receiver and where the switch takes flits out of the buffer);
* order (flits of a packet arrive and leave in order);
* deadlock freedom, as a liveness property: once disturbances stop, both
  links come up again, every packet is delivered or discarded, every
  delivered packet has its tail and every credit is back.

Data traffic runs in one direction only, because the two directions use
separate counters and buffers and meet only on the ready wires, which the
reverse direction still carries with its credits and control flit. BIST
mode drops ready like a disable and is not modelled apart. The spacing of
control flits is not modelled.

Allocation pipeline
-------------------

``model/allocation.m`` advances one clock cycle per step. It holds two
input slices and one output with two output VCs, and follows the
specification, sections Switch requests and arbitration and Credit loop:
the request register (C6), the top's round-robin grant with its credit and
ownership checks (C7), the grant seen by the slice a cycle later and the
staging buffer read (C8). A head grant takes the output VC and a tail grant
releases it. A grant spends a credit at once, and a returned credit is
usable from the next cycle. The link delivers a flit to each input, and the
downstream frees one entry of each output VC, or not, in any cycle. No other
stall or bypass is modelled.

Each input receives a three-flit packet and then a two-flit packet on one
input VC, and every choice of output VC for the four packets is a start
state. The slice requests the next flit that is in its buffer. While a
request is still waiting for its grant, the next request names the flit
after it and is marked dependent. The top holds each input's effective
request, the one it arbitrated in the previous cycle. A dependent request
that follows a refusal is replaced by the held request, so the refused flit
is arbitrated again at once. The slice keeps its own copy of the effective
request, learns of the refusal in the same cycle and asks next for the flit
after the held one. When a refused request is followed by no request, the
slice asks for the refused flit again, not dependent.

The model checks ownership (no head inside an open packet and no body
without its head on an output VC, no two packets interleaved), data (each
flit read once and in order, the granted request names the flit that the
buffer read returns, the slice's and the top's effective requests name the
same flit, no grant for a flit that has not arrived), credit
(never below zero or above the depth) and, as liveness, that every flit
leaves and every credit and output VC comes back.

One output is enough for both kinds of collision: two heads for one output
VC, and a body that loses the arbiter to another input's flit on the other
output VC. The head queue and decision stages (C1 to C5) are abstracted to a
route known when the head arrives, the crossbar and link after C8 to the
free choice of credit return, and host control flits are not modelled.

Results
-------

Both models pass with the rules described in the specification and the
interface document. Each counterexample below was found with an earlier
reading of the rules; it can be reproduced by setting the constant named in
the model to 0.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time (4 threads)
   * - link
     - no error found
     - 1,268,000
     - 6,170,660
     - 26 s
   * - allocation
     - no error found
     - 294,552
     - 4,712,832
     - 50 s

From ``make model``::

  link: pass, 1268000 states, 6170660 rules fired in 26s. (wall 26 s, 4 threads)
  allocation: pass, 294552 states, 4712832 rules fired in 50s. (wall 50 s, 4 threads)

Counterexamples
---------------

**A sender came up while its own ready was low** (``UP_NEEDS_OWN_READY``).
With the link up taken as own enable and partner's ready, two traces fail.
In the first, NIC 0 sends a head on VC 1, is disabled and enabled again
before NIC 1's reaction (its ready falling) has reached it. NIC 0 still sees
NIC 1 ready, so it loads the full depth while its earlier flit is still in
flight, and credit conservation fails (three credits' worth on a VC of
two). In the second, NIC 1 is ready but NIC 0's ready is still low. NIC 0
sends a head, is disabled and drops the rest of the packet, but its ready
never falls, so NIC 1 never cuts the packet. NIC 0's next head on that VC
lands on an open packet. The fix is that a sender is up only while its own
slice is enabled and both its own and its partner's ready are high. Own
ready already waits out the partner's reaction, and every end of a sending
session is now a fall of a ready, which the partner sees after the last
flit.

**A head discarded on a down link left its body behind**
(``DISCARD_FROM_HEAD``). The discard state was set only for VCs that were
owned when the link went down. A head granted while the link is down takes
the output VC and is discarded. If the link comes up before the body is
granted, the body goes out with a credit, the partner drops it as a body
without a head and never returns that credit. The fix is that a head
discarded on a down output puts its output VC in discard until the tail is
granted.

**Only the first request after a tail was dependent**
(``DEPENDENT_ALWAYS``). Input 1's head wins its output VC. In the next cycle
its body request loses the arbiter to input 0's head on the other output VC.
Its tail request in the following cycle is not dependent, so the top grants
it and releases the output VC, while the buffer read returns the body. The
fix is the general rule: every request that assumes the grant of the
previous cycle's request is dependent, which covers a body after a head or
a body as well as a head after a tail.

Rules the models depend on
--------------------------

The models pass only with these rules, some of which the specification
leaves open:

* the link is up (credits loaded, flits sent) only while the slice is
  enabled and both ``out_ready`` and ``in_ready`` are high;
* the minimum low time of ``out_ready`` covers the round trip from its fall
  to the partner's dropping of its own ready, and the last flit that the
  partner sent before that;
* a head granted to a down output puts the output VC in discard until its
  tail;
* a credit that arrives while the link is down, or in the cycle in which it
  comes up, is ignored, because the load of the full depth wins;
* a receiver whose ready is low but which is not in reset still takes
  arriving flits into its buffer. The model returns their credits and the
  sender ignores them while the link is down, where the design returns
  none;
* flits that arrive during a reset are dropped, and the bodies that follow
  are counted in ``ERR_DROP``;
* an appended all-zero tail returns no credit;
* a cut that finds only the head of a packet in the buffer sets its tail
  bit, so a one-flit data packet leaves, which the next receiver discards
  and counts in ``ERR_DROP``;
* the model discards a control flit that arrives while the link is not up,
  and the design discards it only while the receiver's own ready is low
  (interface, Link protocol);
* a dependent request that follows a refused one is replaced in the top by
  the refused request, which is held per input, and the slice keeps that
  request pending in its place;
* a refused request that no dependent request follows is asked for again by
  the slice, not dependent. The model has one VC per input, so nothing goes
  ahead of it and the slice asks as soon as it learns of the refusal, two
  cycles after the request was first presented. The design rolls the VC
  back first and presents the request three cycles after it was first
  presented when no other VC of the input is ready (specification, section
  Switch requests and arbitration).
