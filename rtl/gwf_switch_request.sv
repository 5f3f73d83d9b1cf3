// Switch requests and grants of a slice (C6 to C8).
// One request per cycle is chosen round robin among VCs whose next flit is in the buffer and
// whose packet is decided. A VC whose request was refused waits behind the other VCs until it
// is granted, and gets one retry in every 32 cycles while they keep the input busy. The grant comes a cycle after the top sees the request, so the choice
// assumes the effective request will be granted, and a request on the same VC as the visible one
// is marked dependent. When the request before a dependent one is refused, the top arbitrates it
// again in its place, so we keep it pending and hand the dependent flit back to its VC. Any other
// refused request rolls its VC back to the refused flit. After a tail the next packet's decision
// is taken from packet entry 1, before the pop reaches the queue.
// Credits of discarded flits are owed per VC, leave round robin over the VCs, and share the
// credit port with the grants.
module gwf_switch_request
  import gwf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // ring state from the receive side
  input  logic [NUM_VC-1:0][PTR_W:0]          tail_pointer,
  input  logic [NUM_VC*VC_DEPTH-1:0]          entry_head,
  input  logic [NUM_VC*VC_DEPTH-1:0]          entry_tail,
  input  logic [NUM_VC-1:0]                   cut_hold,
  output logic [NUM_VC-1:0][PTR_W:0]          request_pointer,
  output logic [NUM_VC-1:0]                   request_busy,
  output logic [NUM_VC-1:0]                   vc_holds,

  // packet records
  input  logic [NUM_VC-1:0][1:0]              pkt_ready,
  input  logic [NUM_VC-1:0][1:0][PORT_W-1:0]  pkt_port,
  input  logic [NUM_VC-1:0][1:0][VC_W-1:0]    pkt_out_vc,
  input  logic [NUM_VC-1:0][1:0][7:0]         pkt_inter,
  input  logic [NUM_VC-1:0][1:0]              pkt_nonmin,
  output logic [NUM_VC-1:0]                   pkt_pop,

  // request to the top and its grant
  output logic                                req_valid,
  output logic [PORT_W-1:0]                   req_port,
  output logic [VC_W-1:0]                     req_vc,
  output logic                                req_head,
  output logic                                req_tail,
  output logic                                req_dependent,
  input  logic                                grant_valid,

  // staging buffer read (C8) and the flit's fields for C9
  output logic                                read_enable,
  output logic [5:0]                          read_address,
  output logic                                read_valid,
  output logic                                read_head,
  output logic                                read_tail,
  output logic [7:0]                          read_inter,
  output logic                                read_nonmin,

  // credit to the link partner
  input  logic                                receiver_ready,
  input  logic                                drop_event,
  input  logic [VC_W-1:0]                     drop_vc,
  output logic                                link_out_credit_valid,
  output logic [VC_W-1:0]                     link_out_credit_vc
);

  // visible request (C6). req_dependent, req_port, req_vc and req_head drive the slice pins
  // alone; the request_ registers are equal copies for this unit's own logic, so the pins'
  // registers can sit at the pins.
  logic              request_dependent;
  logic [PORT_W-1:0] request_port;
  logic [VC_W-1:0]   request_vc;
  logic              request_head;
  logic [VC_W-1:0]   request_source;
  logic [PTR_W:0]    request_slot;

  // request awaiting its grant (C7)
  logic              pending_valid;
  logic [VC_W-1:0]   pending_source;
  logic [PTR_W:0]    pending_slot;
  logic              pending_head;
  logic              pending_tail;

  logic [NUM_VC-1:0][PTR_W:0] head_pointer;
  logic [VC_W-1:0]            last_source;

  logic                          granted;
  logic                          refused;
  logic                          substitute;
  logic                          roll_back;
  logic [NUM_VC-1:0]             eligible;
  logic [NUM_VC-1:0]             next_packet;
  logic [NUM_VC-1:0][PTR_W:0]    next_slot;
  logic [NUM_VC-1:0][PORT_W-1:0] next_port;
  logic [NUM_VC-1:0][VC_W-1:0]   next_out_vc;
  logic [NUM_VC-1:0]             next_head;
  logic [NUM_VC-1:0]             next_tail;
  logic [NUM_VC-1:0][7:0]        front_inter;
  logic [NUM_VC-1:0]             front_nonmin;
  logic                          select_valid;
  logic [VC_W-1:0]               select;

  // refused VCs and their retry
  logic [NUM_VC-1:0]             waiting;
  logic [NUM_VC-1:0]             preferred;
  logic [NUM_VC-1:0]             candidates;
  logic [4:0]                    retry_count;
  logic                          retry;
  logic [VC_W-1:0]               last_retry;
  logic [VC_W-1:0]               rotate_base;

  // owed credits, at most the 16 of a VC's depth each
  localparam int OWED_W = $clog2(VC_DEPTH + 1);
  logic [NUM_VC-1:0][OWED_W-1:0] owed;
  logic                          owed_valid;
  logic [VC_W-1:0]               owed_vc;
  logic [VC_W-1:0]               owed_last;
  logic                          owed_turn;
  logic                          grant_credit;
  logic                          send_owed;
  logic                          defer_grant;

  assign granted = pending_valid & grant_valid;
  assign refused = pending_valid & ~grant_valid;
  assign substitute = req_valid & request_dependent & ~grant_valid;
  assign roll_back = refused & ~substitute;

  // Next flit of each VC and its packet. On a substitution the visible request's flit is next
  // again on its VC, with the same fields, because the pending request is still the one assumed
  // granted.
  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [PTR_W:0] slot;
    logic           resend;
    assign slot = request_pointer[v];
    assign resend = substitute & (request_source == VC_W'(v));
    assign next_slot[v] = resend ? request_slot : slot;
    assign next_packet[v] = (pending_valid & (pending_source == VC_W'(v)) & pending_tail)
                          | (req_valid & (request_source == VC_W'(v)) & req_tail);
    assign next_port[v] = resend ? request_port : pkt_port[v][next_packet[v]];
    assign next_out_vc[v] = resend ? request_vc : pkt_out_vc[v][next_packet[v]];
    assign next_head[v] = resend ? request_head : entry_head[{VC_W'(v), slot[PTR_W-1:0]}];
    assign next_tail[v] = resend ? req_tail : entry_tail[{VC_W'(v), slot[PTR_W-1:0]}];
    assign eligible[v] = ~cut_hold[v]
                       & (resend | ((slot != tail_pointer[v])
                                  & pkt_ready[v][next_packet[v]]
                                  & ~(roll_back & (pending_source == VC_W'(v)))));
    assign vc_holds[v] = (head_pointer[v] != tail_pointer[v]);
    assign request_busy[v] = (req_valid & (request_source == VC_W'(v)))
                           | (pending_valid & (pending_source == VC_W'(v)));
    assign front_inter[v] = pkt_inter[v][0];
    assign front_nonmin[v] = pkt_nonmin[v][0];
  end

  // A refused VC would be refused again while its output has no credit or another owner, and
  // each refusal costs the input a cycle. So VCs that were not refused go first, and a waiting
  // VC is presented when none of them is ready or, in turn, once in every 32 cycles.
  assign preferred = eligible & ~waiting;
  assign retry = (retry_count == '1) & (|(eligible & waiting));

  always_comb begin
    if (retry) begin
      candidates = eligible & waiting;
      rotate_base = last_retry;
    end else if (|preferred) begin
      candidates = preferred;
      rotate_base = last_source;
    end else begin
      candidates = eligible;
      rotate_base = last_source;
    end
  end

  // round robin from the VC after the last one chosen
  always_comb begin
    select_valid = 1'b0;
    select = '0;
    for (int k = NUM_VC; k >= 1; k--) begin
      logic [VC_W-1:0] v;
      v = rotate_base + VC_W'(k);
      if (candidates[v]) begin
        select_valid = 1'b1;
        select = v;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      retry_count <= '0;
      last_retry <= '0;
    end else begin
      retry_count <= retry_count + 5'd1;
      if (retry) begin
        last_retry <= select;
      end
      for (int v = 0; v < NUM_VC; v++) begin
        if (granted && (pending_source == VC_W'(v))) begin
          waiting[v] <= 1'b0;
        end else if (roll_back && (pending_source == VC_W'(v))) begin
          waiting[v] <= 1'b1;
        end
      end
    end
  end

  // request register (C6)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_dependent <= 1'b0;
      req_port <= '0;
      req_vc <= '0;
      req_head <= 1'b0;
      req_tail <= 1'b0;
      request_dependent <= 1'b0;
      request_port <= '0;
      request_vc <= '0;
      request_head <= 1'b0;
      request_source <= '0;
      request_slot <= '0;
      last_source <= '0;
    end else begin
      req_valid <= select_valid;
      if (select_valid) begin
        req_dependent <= req_valid & (request_source == select);
        req_port <= next_port[select];
        req_vc <= next_out_vc[select];
        req_head <= next_head[select];
        req_tail <= next_tail[select];
        request_dependent <= req_valid & (request_source == select);
        request_port <= next_port[select];
        request_vc <= next_out_vc[select];
        request_head <= next_head[select];
        request_source <= select;
        request_slot <= next_slot[select];
        last_source <= select;
      end
    end
  end

  // effective request, as the top arbitrates it (C7)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_source <= '0;
      pending_slot <= '0;
      pending_head <= 1'b0;
      pending_tail <= 1'b0;
    end else if (!substitute) begin
      pending_valid <= req_valid;
      pending_source <= request_source;
      pending_slot <= request_slot;
      pending_head <= request_head;
      pending_tail <= req_tail;
    end
  end

  // request pointers, with roll back on refusal and substitution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pointer <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (select_valid && (select == VC_W'(v))) begin
          request_pointer[v] <= next_slot[v] + 1'b1;
        end else if (substitute && (request_source == VC_W'(v))) begin
          request_pointer[v] <= request_slot;
        end else if (roll_back && (pending_source == VC_W'(v))) begin
          request_pointer[v] <= pending_slot;
        end
      end
    end
  end

  // grant (C8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
    end else if (granted) begin
      head_pointer[pending_source] <= head_pointer[pending_source] + 1'b1;
    end
  end

  always_comb begin
    pkt_pop = '0;
    pkt_pop[pending_source] = granted & pending_tail;
  end

  assign read_enable = granted;
  assign read_address = {pending_source, pending_slot[PTR_W-1:0]};

  // The packet of a granted flit is always entry 0, since the pop of the tail before it
  // has reached the queue by now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_head <= 1'b0;
      read_tail <= 1'b0;
      read_inter <= '0;
      read_nonmin <= 1'b0;
    end else begin
      read_valid <= granted;
      if (granted) begin
        read_head <= pending_head;
        read_tail <= pending_tail;
        read_inter <= front_inter[pending_source];
        read_nonmin <= front_nonmin[pending_source];
      end
    end
  end

  // Owed credits leave round robin from the VC after the last one sent, so the deferred
  // credits of a stream on one VC cannot hold back the owed credits of the others.
  always_comb begin
    owed_valid = 1'b0;
    owed_vc = '0;
    for (int k = NUM_VC; k >= 1; k--) begin
      logic [VC_W-1:0] v;
      v = owed_last + VC_W'(k);
      if (owed[v] != '0) begin
        owed_valid = 1'b1;
        owed_vc = v;
      end
    end
  end

  // A grant's credit goes out directly unless an owed credit has its turn. On a clash the turn
  // alternates and the grant's credit joins the owed count, so a stream of grants cannot starve
  // a discard's credit.
  assign grant_credit = granted & receiver_ready;
  assign send_owed = owed_valid & (~grant_credit | owed_turn);
  assign defer_grant = grant_credit & send_owed;

  // The partner's counters restart at full depth when this receiver comes up, so no credit
  // is returned or owed while it is down.
  always_ff @(posedge clk) begin
    if (!rst_n || !receiver_ready) begin
      owed <= '0;
      owed_turn <= 1'b0;
      owed_last <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        owed[v] <= owed[v]
                 + OWED_W'(drop_event && (drop_vc == VC_W'(v)))
                 + OWED_W'(defer_grant && (pending_source == VC_W'(v)))
                 - OWED_W'(send_owed && (owed_vc == VC_W'(v)));
      end
      if (grant_credit && owed_valid) begin
        owed_turn <= ~owed_turn;
      end
      if (send_owed) begin
        owed_last <= owed_vc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_out_credit_valid <= 1'b0;
      link_out_credit_vc <= '0;
    end else begin
      link_out_credit_valid <= grant_credit | send_owed;
      link_out_credit_vc <= send_owed ? owed_vc : pending_source;
    end
  end

endmodule
