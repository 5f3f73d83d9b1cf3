Rufisque-GWF interface
======================

This document gives everything that is seen at the pins and registers of
``gwf_top`` and at the boundary of the hardened port slice ``gwf_slice``.
Times are in ``clk`` cycles unless a unit is given. A register "at cycle t"
is loaded by the edge that ends cycle t, and its output is seen during
cycle t+1.

Flits and packets
-----------------

A flit is 256 data bits with ``valid``, ``head``, ``tail`` and a 2-bit
``vc``. ``NUM_VC`` is 4, and each VC of a receiver holds 16 flits.
A data packet is at least two flits long. A control flit is a single flit
with ``head`` and ``tail`` both set and the control bit set in its data.

.. list-table:: Head flit fields (data bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``dest``
     - destination endpoint
   * - 15:8
     - ``inter``
     - intermediate endpoint, meaningful when ``nonmin`` is set
   * - 16
     - ``decided``
     - the UGAL choice has been made; later forwarders route minimally
   * - 17
     - ``nonmin``
     - the packet is in its intermediate phase and is routed toward ``inter``
   * - 18
     - ``control``
     - the flit is a control flit (see below)
   * - 22:20
     - ``port``
     - output port, read only from host ingress heads (0 to 5 links, 6 host)
   * - 25:24
     - ``out_vc``
     - output VC, read only from host ingress heads

.. list-table:: Control flit fields (data bits, with ``control`` = 1)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 37:32
     - ``index``
     - global link index (0 to 63) that the estimate describes
   * - 51:40
     - ``estimate``
     - filtered queue estimate, unsigned, 7 integer and 5 fraction bits

Other data bits are payload and pass unchanged, except that a head flit
leaving a slice has ``inter``, ``decided`` and ``nonmin`` rewritten from its
VC's recorded decision.

Ports of ``gwf_top``
--------------------

Link ports exist for ``k`` = 0 to 5. Links 0 to 3 are local (group mates),
links 4 and 5 are global. All link and host ports are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 960 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous at the pin, active low
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, asynchronous at the pin, active low
   * - ``test_mode``
     - in
     - 1
     - scan test; forces both synchronized resets inactive
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of every clock gate
   * - ``bist_mode``
     - in
     - 1
     - memory BIST mode; changed only while the synchronized core reset is active (from 3 ``clk`` cycles after ``rst_n`` falls until it rises)
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs
   * - ``link<k>_in_valid``, ``_in_head``, ``_in_tail``
     - in
     - 1 each
     - flit from the link partner
   * - ``link<k>_in_vc``
     - in
     - 2
     - VC of that flit
   * - ``link<k>_in_data``
     - in
     - 256
     - data of that flit
   * - ``link<k>_in_credit_valid``
     - in
     - 1
     - the partner frees one entry of VC ``link<k>_in_credit_vc``
   * - ``link<k>_in_credit_vc``
     - in
     - 2
     - VC of the returned credit
   * - ``link<k>_in_ready``
     - in
     - 1
     - the partner's receiver is up
   * - ``link<k>_out_valid``, ``_out_head``, ``_out_tail``
     - out
     - 1 each
     - flit to the link partner
   * - ``link<k>_out_vc``
     - out
     - 2
     - VC of that flit
   * - ``link<k>_out_data``
     - out
     - 256
     - data of that flit
   * - ``link<k>_out_credit_valid``
     - out
     - 1
     - this receiver frees one entry of VC ``link<k>_out_credit_vc``
   * - ``link<k>_out_credit_vc``
     - out
     - 2
     - VC of that credit
   * - ``link<k>_out_ready``
     - out
     - 1
     - this receiver is up
   * - ``host_in_valid``, ``host_in_head``, ``host_in_tail``
     - in
     - 1 each
     - flit from the host engine (valid/ready)
   * - ``host_in_data``
     - in
     - 256
     - data; a head carries ``port``, ``out_vc`` and ``decided``
   * - ``host_in_ready``
     - out
     - 1
     - the host ingress FIFO accepts a flit in this cycle
   * - ``host_out_valid``, ``host_out_head``, ``host_out_tail``
     - out
     - 1 each
     - flit to the host engine
   * - ``host_out_vc``
     - out
     - 2
     - VC of that flit
   * - ``host_out_data``
     - out
     - 256
     - data of that flit
   * - ``host_out_credit_valid``
     - in
     - 1
     - the host engine frees one entry of VC ``host_out_credit_vc``
   * - ``host_out_credit_vc``
     - in
     - 2
     - VC of that credit
   * - ``host_out_ready``
     - in
     - 1
     - the host engine's receiver is up (16 entries per VC)
   * - ``host_qest_0`` .. ``host_qest_5``
     - out
     - 12 each
     - filtered queue estimate of link output 0 to 5 (7.5 fixed point)
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - AHB-Lite slave select, write, bus ready
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; only 32-bit (2) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - slave ready and error response

Link protocol
-------------

A receiver raises ``out_ready`` when its slice is enabled, its staging
buffer for the link is empty and at least 16 cycles have passed since
``out_ready`` last fell. It drops ``out_ready`` when software clears the
enable, in BIST mode, in reset, and when the partner's ``in_ready`` falls.
The link is up (``link_up``) while the slice is enabled and both its own
``out_ready`` and the partner's ``in_ready`` are high. A sender's credit
counters are zero while the link is not up, and are loaded with 16 for
every VC in the cycle after it comes up. There are no initial credit
pulses: ready high grants the full depth. A credit that arrives while the
link is down, or in the cycle it comes up, is ignored. The 16 cycles of
minimum low time cover the round trip in which the partner sees our ready
fall, drops its own and its last flits land.

While a link output is not up, the top keeps granting flits to it without
credit, and the output discards them. An output VC that was owned when its
link went down, or whose head was granted while it was down, stays in
discard until the packet's tail has been granted, so the partner never sees
body flits without a head. When the
link goes down (``link_up`` falls, because the partner's ready fell or the
own enable was cleared), each VC of the receiver that holds an open packet
(head received, tail not yet) ends it: the last received flit still in the
buffer gets its tail bit set, or an all-zero tail flit is appended if that
flit has already left. These are counted in ``ERR_CUT``. Flits that arrive while the receiver is
out of reset are stored whatever the state of its own ready, since the
partner sent them under credit. A body flit on a
VC with no open packet, and a one-flit data packet, are discarded and
counted in ``ERR_DROP``, and so is a head on a VC that already holds an
open packet. A discarded data flit returns its credit to the partner, since the
partner spent one on it. An appended tail returns no credit to the partner. Flits that
arrive while the receiver is in reset are lost.

The credit output carries at most one credit a cycle. A discarded flit's
credit is owed on its VC. Owed credits leave round robin over the VCs,
starting from the VC after the last owed credit sent, at the earliest 3
cycles after the discarded flit was on the input pins. When an owed credit
and a granted flit's credit are due in the same cycle they take turns,
starting with the granted flit's credit each time the link comes up, and a
granted flit's credit that gives way is owed in its turn. With nothing else
owed, a discarded flit's credit therefore leaves 3 or 4 cycles after the
flit, even while a granted flit returns a credit in every cycle. With other
VCs owed it waits for at most one owed credit of each other VC, so it
leaves at most 10 cycles after the flit, whatever the other VCs do. A
receiver returns no credits, and owes none, while its own ready is low,
because the partner's link is down then and its counters are loaded with
16 when the link comes up.

Control flits need no credit and no output-VC ownership. The receiving
slice absorbs them at C0 while its own ready is high. A control flit that
arrives while it is low is dropped and not counted. The top spaces control
flits on each output at least 16 cycles apart.

Host port
---------

Host ingress is valid/ready into a FIFO of 4 flits in the top; a flit
moves in each cycle in which ``host_in_valid`` and ``host_in_ready`` are
both high. The host engine routes its own packets: the head gives the
output port and output VC, which hold for the whole packet, and a control
flit gives its output port. The first hop of a packet must use VC 0.

A data head opens a host packet and its tail closes it. A data head with
its tail bit set opens none. A control flit may come between the flits of a
data packet. It goes to its own port, and the data packet keeps its port
and VC. A body or tail that arrives while no host packet is open is taken
as usual and discarded, and is not counted. This happens, for example, to
the rest of a packet whose head came before a core reset. The next data
head is forwarded normally.

Host egress is credit based with 16 entries per VC, with the top's
``CTRL`` bit 0 as its enable and ``host_out_ready`` in the role of the
partner's ready. It comes up, loading 16 credits per VC, in the cycle after
``CTRL`` bit 0 and ``host_out_ready`` are both high, but only if
``host_out_ready`` has been low in at least one ``clk`` cycle since host
egress last went down. It goes down when ``CTRL`` bit 0 is cleared or
``host_out_ready`` falls. Every cycle of the core reset counts as going
down, so a low ``host_out_ready`` counts only if it is low in the last
cycle of the synchronized core reset or later. While host egress is down,
flits for the host are discarded, as for any output that is not up.

The host engine therefore holds ``host_out_ready`` low while ``rst_n`` is
low and for at least 3 ``clk`` cycles after ``rst_n`` rises. After software
clears ``CTRL`` bit 0, the host engine drops ``host_out_ready`` and raises
it again only when all its entries are free. This is the rule of a link
partner, which raises its ready only when its receiver is empty, and it is
how the block and the host engine agree that every entry is free when the
credits are loaded. While the host engine keeps ``host_out_ready`` high
across a disable or a reset, host egress stays down.

Boundary of ``gwf_slice``
-------------------------

Every output of the slice comes from a register. Inputs on the spine edge
are registered inside the slice unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; synchronous reset registered once more by the top
   * - ``slice_id``
     - in
     - 3
     - the slice's link number, tied at the top (0 to 3 local, 4 and 5 global)
   * - ``scan_en``
     - in
     - 1
     - scan enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - slice scan chains (stitched after synthesis)
   * - ``link_in_*``, ``link_out_*``
     - in, out
     - as the top's ``link<k>_*``
     - the link, on the slice's outer edge
   * - ``req_valid``, ``req_head``, ``req_tail``, ``req_dependent``
     - out
     - 1 each
     - switch request (C6 register); a dependent request after a refused one stands for the refused one (specification, Switch requests and arbitration)
   * - ``req_port``
     - out
     - 3
     - requested output (0 to 5 links, 6 host)
   * - ``req_vc``
     - out
     - 2
     - requested output VC
   * - ``grant_valid``
     - in
     - 1
     - the effective request that the top arbitrated in the previous cycle was granted (the slice's copy of the top's C7 register)
   * - ``xbar_out_valid``, ``xbar_out_head``, ``xbar_out_tail``
     - out
     - 1 each
     - granted flit leaving the slice (C9 register)
   * - ``xbar_out_data``
     - out
     - 256
     - its data, head fields rewritten
   * - ``xbar_in_valid``, ``xbar_in_head``, ``xbar_in_tail``
     - in
     - 1 each
     - flit from the crossbar for this slice's link output (registered at C10 in the slice)
   * - ``xbar_in_vc``
     - in
     - 2
     - its output VC
   * - ``xbar_in_data``
     - in
     - 256
     - its data
   * - ``link_up``
     - out
     - 1
     - own enable and partner's ready, both high (registered)
   * - ``tx_credit_valid``, ``tx_credit_vc``
     - out
     - 1, 2
     - credit from the partner for this link output, registered once
   * - ``ctrl_valid``
     - out
     - 1
     - a control flit was absorbed
   * - ``ctrl_index``, ``ctrl_estimate``
     - out
     - 6, 12
     - its fields
   * - ``upd_valid``
     - in
     - 7
     - update lanes 0 to 6 (lane k < 6 from slice k, lane 6 the own global outputs)
   * - ``upd_index``
     - in
     - 7 x 6
     - global link index of each lane, lane k in bits 6k+5:6k
   * - ``upd_estimate``
     - in
     - 7 x 12
     - estimate of each lane, lane k in bits 12k+11:12k
   * - ``stamp``, ``stamp_epoch``
     - in
     - 16, 1
     - current time stamp and its epoch bit (toggles when ``stamp`` wraps)
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1 each
     - one-cycle register access request
   * - ``cfg_addr``
     - in
     - 10
     - word address in the slice
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``, ``cfg_error``
     - out
     - 1 each
     - one-cycle completion, with error
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``bist_active``
     - in
     - 1
     - the BIST controller owns the SRAMs
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags (pulse at BIST start)
   * - ``bist_write``, ``bist_read``
     - in
     - 1 each
     - March operation in this cycle
   * - ``bist_addr``
     - in
     - 8
     - March address
   * - ``bist_data``
     - in
     - 1
     - background bit written (all bits equal)
   * - ``bist_compare``, ``bist_expect``
     - in
     - 1 each
     - compare strobe for the read data now at the SRAM outputs, and the expected bit
   * - ``bist_fail``
     - out
     - 7
     - sticky flags: 3:0 staging buffer macros (data bits 63:0 upward), 4 route table, 5 history A, 6 history B

Register map
------------

The AHB port is a 32-bit slave. Byte address bits 14:12 select slice 0 to
5, or 6 for the top's registers; 7 is unmapped. In a slice, bits 11:2 are
the word address ``cfg_addr``. An address with bit 15 set is unmapped.
Register bits that the tables do not name read as zero. Only word
transfers (``hsize`` = 2) are accepted. An unmapped address, another size, any access while the core is
in reset, an outstanding access when the core enters reset, and a
route-table access in BIST mode answer ERROR (two cycles). Writes to
read-only registers are ignored. The error counters (access ``RW0``)
saturate at 0xFFFF and clear on any write. ``ERR_RATE`` counts the
violations that the slice itself sees on any of the seven lanes.

.. list-table:: Slice registers (``cfg_addr``)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000 - 0x0FF
     - ``ROUTE[i]``
     - RW
     - none
     - route entry for endpoint i: 2:0 port, 5:3 hops, 11:6 global link, 12 remote (endpoint in another group); other bits stored
   * - 0x100
     - ``CTRL``
     - RW
     - 0
     - 0 enable
   * - 0x101
     - ``BIAS``
     - RW
     - 0
     - 15:0 UGAL bias
   * - 0x102
     - ``AGE_LIMIT``
     - RW
     - 0x0400
     - 15:0 stale age in cycles
   * - 0x103
     - ``LFSR``
     - RW
     - 0xACE1
     - 15:0 random state; writing 0 loads 1
   * - 0x104
     - ``STATUS``
     - RO
     - -
     - 0 partner ready, 1 own ready, 2 link up, 7:4 VC holds flits
   * - 0x105
     - ``ERR_RATE``
     - RW0
     - 0
     - control-flit rate violations
   * - 0x106
     - ``ERR_CUT``
     - RW0
     - 0
     - packets ended by a partner's loss of ready
   * - 0x107
     - ``ERR_DROP``
     - RW0
     - 0
     - discarded flits

.. list-table:: Top registers (byte address)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x6000
     - ``ID``
     - RO
     - 0x47574601
     - identification
   * - 0x6004
     - ``CTRL``
     - RW
     - 0
     - 0 host egress enable
   * - 0x6008
     - ``FILTER``
     - RW
     - 3
     - 2:0 weight shift of the queue filters
   * - 0x600C
     - ``OWN_GLOBAL``
     - RW
     - 0
     - 5:0 global index of link 4, 13:8 of link 5, 16 lane 6 enable
   * - 0x6010
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 done, 1 running, 2 any fail
   * - 0x6014
     - ``BIST_CYCLES``
     - RO
     - 0
     - 11:0 cycles from start to done, counting while the run is in progress and keeping the final count after done
   * - 0x6018
     - ``BIST_FAIL0``
     - RO
     - 0
     - flags 31:0 (slice k, SRAM j is flag 7k+j)
   * - 0x601C
     - ``BIST_FAIL1``
     - RO
     - 0
     - 9:0 flags 41:32
   * - 0x6020
     - ``STAMP``
     - RO
     - 0
     - 15:0 current time stamp
   * - 0x6024 - 0x6038
     - ``QEST0`` - ``QEST5``
     - RO
     - 0
     - 11:0 filtered estimates of link outputs 0 to 5
