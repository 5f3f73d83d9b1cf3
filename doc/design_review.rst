Design review
=============

The first plan was reviewed against the requirements before any design
work. Every finding below was shown with a failing case, and each fix is
now part of the specification. No requirement was eased. Testbench runs
are named by their plusarg, and every one of them passed in the bench
runs of both levels in CI at ff4d6aa. Other rows name the run in runs/ or the model
that covers them, with its result.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The top spent a credit on every grant, but a receiver drops a control flit at C0 and returns nothing. At one control flit in 16 cycles a VC loses all 16 credits within 256 cycles and stops.
     - serious
     - Control flits need no credit and no output-VC ownership, and the top spaces them at least 16 cycles apart on each output.
     - ``+test=workload`` (a control flit every 16 cycles on each of outputs 0 to 3 under sustained data for 3,000 cycles, 1000 permille on every output, then a credit probe of every output VC)
   * - R2
     - A 4-cycle ``rst_n`` in mid-stream costs the partner 4 credits for good. Restoring full credits while the partner still holds our flits overruns its buffer, and the first head after reset reads an unprogrammed route table.
     - serious
     - A ``ready`` each way per link, counters held at zero while the partner is not ready, full credits when ready rises, and links enabled by software after the route table is written.
     - ``+test=resets``, ``+test=linkreset`` (credit conservation at every port), scripts/xcheck.sh (no control output unknown after reset), and the link model (Protocol models, section Link protocol)
   * - R3
     - ``scan_en`` was held at one value in every mode, which sign-off fails for an inserted enable. With the test enable held at 1, no edge passes the clock gates in the timer, so gated registers went untimed in shift.
     - serious
     - ``scan_en`` is free in the shift mode, so shift and capture are both timed and repaired.
     - ``signoff run --early`` on both levels in CI, shift mode included (run ci-parallel-1). At sign-off the slice meets setup and hold in shift (slice-signoff-9, release-1.0), and the top of release-1.0 meets setup (+862.2 ps) and hold (+3.0 ps at FF) in shift
   * - R4
     - The credit loop is 16 cycles. Five VCs leave 12 flits per VC (0.75 flit per cycle) and six leave 10 (0.63), and a single VC is the normal case because the route fixes the output VC.
     - serious
     - The loop is budgeted at 16 cycles stage by stage, with the partner's share of 9, and ``NUM_VC`` is 4.
     - ``+test=workload`` (output 1 carries a single-VC stream at 1000 permille), specification section Credit loop
   * - R5
     - A route-table access waiting on the ``clk`` side outlived ``hresetn``, and its acknowledge completed the next access. Under ``rst_n`` alone a raised request could write after the reset, and in BIST a route-table read returned BIST data with OKAY.
     - serious
     - ``hresetn`` clears both sides of the handshake, a core reset ends an outstanding access with ERROR on the ``clk`` side, route-table accesses answer ERROR in BIST, and the minimum ``hresetn`` covers the 64-cycle wait.
     - ``+test=resets`` (each reset at its minimum length in each cycle of a route-table write, an access in the first cycle after each reset), ``+test=registers`` (reads through a core reset), ``+test=bist`` (route-table read and write answer ERROR in BIST)
   * - R6
     - The grant is known a cycle after the request, so after a tail the slice could not request the next head's output. Back-to-back two-flit packets on one VC ran H, T, gap, which is 2/3 flit per cycle.
     - serious
     - The first request after a tail is marked dependent, and so is every request that assumes the previous grant. When the previous request was refused, the top arbitrates it again in place of the dependent one, so no cycle beyond the lost one is wasted.
     - ``+test=workload`` (back-to-back two-flit packets on VC 0 of link 0, against host control flits), runs bench-968 and bench-1000, and the allocation model (Protocol models, section Allocation pipeline)
   * - R7
     - Host packets had no route lookup. Borrowing a slice's route table breaks the 15-cycle bound, a 43rd SRAM breaks the macro count, and a flop copy costs 8,192 flops.
     - serious
     - The host engine supplies output port, output VC and decided fields in every head.
     - ``+test=latency`` (a host packet to each of outputs 0 to 5) and ``+test=workload`` (host streams to outputs 4, 5 and 6), with every host head checked for its port, VC and unchanged fields
   * - R8
     - The decision is made at C5 but the head was written at C1, so a non-minimal head left still undecided and the next forwarder could route it again, breaking the rising-VC order.
     - serious
     - The head's ``inter``, ``decided`` and ``nonmin`` fields are rewritten at C9 from the VC's recorded decision.
     - Every testbench run checks each outgoing head's fields against the model. ``+test=congestion`` takes non-minimal decisions and ``+test=workload`` carries decided non-minimal packets
   * - R9
     - Only mates' control flits fed the histories, so a decision whose minimal path leaves on this NIC's own global link read an entry that was never written.
     - serious
     - A seventh update lane carries the own two global outputs' filtered estimates.
     - ``+test=congestion`` (own global output congested, decision turns non-minimal)
   * - R10
     - Six control flits in one cycle leave three writes to copy B pending past the 6-cycle bound, and only copy A was merged with pending updates.
     - serious
     - Both history reads are merged with the pending lanes before the multiply, inside the existing stages.
     - ``+test=congestion`` (six simultaneous control flits, then decisions at exactly 6 cycles whose candidate link is each of the six)
   * - R11
     - A two-entry host skid buffer turns each entry round in 3 cycles (request, grant, read), so host ingress reached 2/3 flit per cycle at best.
     - serious
     - A host FIFO of 4 flits with ``ready`` from its free count.
     - ``+test=workload`` (a host stream that never runs dry). It shares its two outputs with links, so host ingress reads 650 permille, and a flit per cycle on host ingress alone is not measured
   * - R12
     - With one feed point per bump on a 50 um pitch, the top's drop read 2.7% at 1.6 W/mm2, and the slices' SRAM power alone nearly spends the top's 1.75%.
     - serious
     - Sign-off feeds each 16 um pad at several points, and the split of 0.75% and 1.75% is confirmed from the power estimate after placement.
     - release-1.0: top ``ir`` check 1.22% on VDD and 1.21% on VSS against 1.75%, and scripts/check_ir_sum.py 1.95% against 2.5% with the slice's 0.73%
   * - R13
     - Heads on different VCs can arrive on consecutive cycles while decisions start at most every two cycles.
     - minor
     - Heads wait in per-VC packet queues (sized by R23).
     - ``+test=arbitration`` and ``+test=headqueue`` (interleaved heads on all VCs)
   * - R14
     - One 256-address March stream aliases on the 64-deep SRAMs, so all of them would flag.
     - minor
     - Writes and compares beyond each SRAM's depth are gated off.
     - ``+test=registers`` (a clean run flags nothing in 2,568 cycles) and ``+test=bist`` (a stuck bit in a buffer, route table or history SRAM flags that SRAM alone)
   * - R15
     - A mate that stops sending looks fresh again once the age stamp wraps.
     - minor
     - An epoch bit per history entry.
     - ``+test=stampwrap`` (an entry idle for one and for two wraps)
   * - R16
     - Above the control-flit rate, a second update on a lane could replace the first after only one copy was written, and the copies would disagree.
     - minor
     - The second update waits for both writes and is counted in ``ERR_RATE``.
     - ``+test=congestion`` (both copies compared after rate violations) and ``+test=registers`` (``ERR_RATE`` saturation and clear)
   * - R17
     - Every route-table register access steals decision slots under full traffic.
     - minor
     - Accesses wait for a free cycle and take one after 64 cycles, and the cost is stated (one decision slot).
     - ``+test=workload`` (route-table accesses under traffic) and ``+test=headqueue``
   * - R18
     - The synchronizer and the slice's reset register delay every reset promise by 3 to 4 cycles after the pin.
     - minor
     - Promises are stated from the pin with their latency in edges.
     - ``+test=resets`` (checked at the stated latency)
   * - R19
     - About 63 ps of hold at FF on 682 SRAM inputs per slice takes up to 3,000 delay cells in the densest spot.
     - minor
     - The cells are counted in the slice's size and fit in the area that 56% utilization leaves, with a placement strip in front of each SRAM pin edge.
     - slice-signoff-6: hold +8.7 ps at FF in every mode, with 2,339 HB delay cells (238.7 um2) in its routed database
   * - R20
     - About 1,830 crossbar wires cross every vertical cut of the spine, which is about all of its M4 and M6 tracks at 50 um.
     - minor
     - M6 over the slice rows is kept for crossbar signals, supply joins use M7 straps with short M6 stubs, and the spine's height comes from the global route.
     - The top's global route overflowed by 6,427 with the 50 um spine (top-place-2) and not at all with the 81 um spine from top-place-6 on. top-route-18 and release-1.0 routed with no overflow and, after their ECO, no routing violations

Further cases
-------------

Five more faults were found by working cases through the plan after the
review. Their fixes are in the specification as well.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - Three VCs were taken as enough for non-minimal routing. The longest non-minimal path (host to mate, mate to the global owner, global, a local hop in the intermediate group, global, a local hop to the destination) rises through L0, L1, G1, L2, G2, L3, so with 3 VCs a level repeats and the channel dependency graph has a cycle. A candidate in our own group, or an intermediate phase kept past the first global hop, adds further local hops.
     - serious
     - Candidates are taken only in other groups, ``nonmin`` is cleared on the first global hop, and ``NUM_VC`` is fixed at 4.
     - Every testbench run checks each head's output VC against the model's Output VC rule. ``+test=workload`` carries decided non-minimal packets and ``+test=congestion`` takes non-minimal decisions
   * - R22
     - When one NIC alone is reset in mid-packet, its partner keeps a received packet that will never get its tail and an output VC owned by a packet whose remaining flits wait for credits that never come. Both VCs stay owned, and the link never comes back.
     - serious
     - The sender discards cut packets, the receiver ends partly received packets with a tail, both drain, and full credits are loaded whenever own enable and the partner's ready are both high.
     - ``+test=linkreset`` (the partner resets with packets open both ways), and the link model (Protocol models, section Link protocol)
   * - R23
     - Under full load with two-flit packets, route-table accesses delay decisions while heads keep arriving, and a head queue of ``NUM_VC`` entries overflows.
     - serious
     - A queue entry for every head the staging buffer can hold (9 per VC, 36 in all).
     - ``+test=headqueue`` (head queues under route-table access)
   * - R24
     - With a fixed two-cycle slot pattern, every second head of a stream of odd-length packets waits one cycle for its slot, which stretches that VC's credit loop to 17 cycles (0.94 flit per cycle).
     - serious
     - A decision starts in any cycle at least two after the previous one, and history writes take any free cycle.
     - ``+test=workload`` (link 2 sends three-flit packets on VC 1 alone, at 1000 permille) and ``+test=headqueue`` (lengths 3 and 5 mixed on one VC)
   * - R25
     - With one epoch bit, an entry not written for two wraps of the stamp carries the current epoch again and reads as fresh.
     - minor
     - At each wrap, every valid entry whose epoch differs from the period just ended is invalidated.
     - ``+test=stampwrap`` (an entry idle for two wraps)

Faults found in simulation
--------------------------

Five faults were found by simulating the RTL from the pins of ``gwf_top``
after the layout of release 1.0. Their fixes changed the RTL, and the
rules are in the specification and the interface document.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - The host engine sends the head and first body of a 12-flit packet, and ``rst_n`` falls before the rest. The host port's packet route is reset to output 0 VC 0, which the host input does not own, so the other bodies are never granted, the 4-flit FIFO stays full and host ingress hangs.
     - serious
     - A data head opens a host packet and its tail closes it. A body or tail that arrives with no packet open is taken and discarded.
     - ``hostresume``, in the run ``+test=resets,hostresume``
   * - R27
     - The host engine holds 16 flits of a VC and keeps ``host_out_ready`` high while software clears and sets the top's ``CTRL`` bit 0, or while ``rst_n`` alone is applied. Host egress comes up again with 16 credits and sends a 17th flit into 16 full entries.
     - serious
     - Host egress comes up only after ``host_out_ready`` has been low since egress last went down, and the host engine raises it only with every entry free.
     - ``hostegress``, in the run ``+test=linkreset,hostegress``
   * - R28
     - An input's VCs wait at outputs whose partners return no credit, and its last VC streams to a free output. Each blocked head is refused in its round-robin turn and costs the input a cycle, so the free output ran at 666, 333 and 250 permille with one, two and three VCs blocked.
     - serious
     - A refused VC waits behind the other VCs until it is granted, with one retry turn every 32 cycles.
     - ``blockedvc``, in the run ``+test=arbitration,blockedvc,waitinghead,waitingshare``
   * - R29
     - A granted stream on VC 0 leaves a deferred credit owed on VC 0 in every owed turn, and owed credits left lowest VC first, so the credits of discarded flits on VCs 2 and 3 waited up to 683 cycles.
     - minor
     - Owed credits leave round robin from the VC after the last one sent.
     - ``owedcredit``, in the run ``+test=registers,owedcredit``
   * - R30
     - Link 0 keeps a backlog on VC 0 and sends one packet on VC 1 for output 3's VC 2, which link 1 holds with back-to-back packets. The waiting head reaches the arbiter only at its input's retry turns, at a fixed phase, and the other input's next head takes the VC in the cycle after each tail, so with 2- or 4-flit packets the head waited about 1,375 cycles, until link 0's VC 0 ran dry.
     - serious
     - The output marks a refused head's input as waiting for its VC and keeps the freed VC for the waiting input in turn, whose head then claims it ahead of the round robin (R31).
     - ``waitinghead``, in the run ``+test=arbitration,blockedvc,waitinghead,waitingshare``
   * - R31
     - Links 0 and 4 keep their inputs busy on VC 0 and queue packets for output 3's VC 2, which is kept for one of them most of the time, while links 1 and 2 stream back to back into output 3 on its VCs 1 and 3. The arbiter's pointer stood at the waiting input in every cycle in which the kept VC was free, so the arbiter ranked every other input from there. In 1,200 cycles link 1 got 1,085 to 1,088 flits and link 2 37 or 38, and link 2 was passed over by up to 31 grants in a row.
     - serious
     - The waiting head's claim is granted ahead of the round robin without moving the pointer, and the claiming input's other requests to the output are refused until then. The rest of its packet, and its return to the round robin, wait for every input that has waited since its grant (R33).
     - ``waitingshare``, in the run ``+test=arbitration,blockedvc,waitinghead,waitingshare``
   * - R32
     - Link 0 streams on VC 0 to output 2 and sends one packet on VC 1 to output 3, whose VC 2 is free, while links 1 and 2 stream back to back into output 3 on its VCs 1 and 3. The head, or the tail after its head, only lost the arbiter, was rolled back and came back at link 0's retry turns, where links 1 and 2's alternating grants left the pointer after link 1 each time. In 4 of 8 trials the packet waited 1,314 to 1,341 cycles, until link 0's VC 0 ran dry, owning output 3's VC 2 for that time when the head had left.
     - serious
     - An output marks an input whose request there is refused and rolled back, and serves marked inputs ahead of the round robin, oldest mark first, so such a request is granted at its next presentation unless an older claim comes first.
     - ``lostarbiter``, in the run ``+test=congestion,lostarbiter``
   * - R33
     - Link 0's head waits for output 5's VC 1 and is presented only at its retry turns, while links 1 to 3 stream into output 5. Link 4's head for output 5's VC 3 became eligible in the cycle before link 0's presentation. The claim waited for every input eligible in the cycle before to have been granted, fell back to the round robin and lost to link 4, so the hand-over took 187 cycles against the 131 stated.
     - serious
     - The kept VC's head is granted at its presentation unless a claim with an older mark comes first. Other claims wait only for inputs that have been eligible in every cycle since the claiming input's last grant without being granted.
     - ``handover``, in the run ``+test=headqueue,handover``
