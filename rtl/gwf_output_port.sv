// Switch state of one output: credit counters and VC ownership, the arbiter over the seven
// inputs, and the delayed crossbar select, whose last stage has one copy for each segment of
// the multiplexer band. Eligibility per VC is formed from registers only,
// so the request path is a VC multiplexer, one priority encoder and the grant register.
// While the output is down, or an owned VC is still in discard, flits are granted without
// credit and their crossbar select is cleared.
// A head that is refused waits here for its output VC: while any input waits for a VC, only
// the first waiting input in that VC's turn may take it. Once the VC is free with a credit, that
// input's head claims it past the round robin, and the input's requests on other VCs of this
// output are refused until then, so its own traffic cannot keep it from claiming. A request
// that is refused here and rolled back marks its input, and the arbiter serves marked inputs
// first, in the order of their marks.
module gwf_output_port
  import gwf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         up,
  input  logic                         credit_valid,
  input  logic [VC_W-1:0]              credit_vc,
  input  logic [NUM_PORTS-1:0]         request,
  input  logic [NUM_PORTS-1:0]         request_head,
  input  logic [NUM_PORTS-1:0]         request_tail,
  input  logic [NUM_PORTS-1:0]         request_control,
  input  logic [NUM_PORTS*VC_W-1:0]    request_vc,
  input  logic [NUM_PORTS-1:0]         request_repeat,
  output logic [NUM_PORTS-1:0]         grant,
  output logic [SELECT_COPIES-1:0][NUM_PORTS-1:0] select,
  output logic [VC_W-1:0]              select_vc,
  output logic [6:0]                   in_use
);

  localparam int CREDIT_W = $clog2(VC_DEPTH + 1);
  localparam int SELECT_STAGES = 3;

  logic                                up_loaded;
  logic [NUM_VC-1:0][CREDIT_W-1:0]     credit;
  logic [NUM_VC-1:0]                   credit_available;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    owner;
  logic [NUM_VC-1:0]                   discard;
  logic [3:0]                          control_wait;

  logic [NUM_VC-1:0]                   owned;
  logic [NUM_VC-1:0]                   credit_ok;
  logic [NUM_VC-1:0]                   head_ok;
  logic                                control_idle;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    data_on_vc;
  logic [NUM_PORTS-1:0]                eligible;

  // waiting heads and their turns
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    waiting;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    turn_mask;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    first_waiting;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    head_allowed;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    claim_input;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    refused_input;
  logic [NUM_PORTS-1:0]                claiming;
  logic [NUM_PORTS-1:0]                claim;
  logic [NUM_PORTS-1:0]                vc_refused;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    waiting_next;
  logic [NUM_VC-1:0][NUM_PORTS-1:0]    turn_next;
  logic [NUM_PORTS-1:0]                above_grant;
  logic [NUM_VC-1:0]                   claim_ready;

  // last cycle's data requests and grant, and the requests rolled back
  logic [NUM_PORTS-1:0]                last_data_request;
  logic [NUM_PORTS-1:0]                last_grant;
  logic [NUM_PORTS-1:0]                rolled_back;

  logic                                granted_head;
  logic                                granted_tail;
  logic [NUM_VC-1:0]                   take;
  logic [NUM_VC-1:0]                   spend;
  logic [VC_W-1:0]                     granted_vc;
  logic                                granted_dropped;

  logic [SELECT_STAGES-2:0][NUM_PORTS-1:0] select_pipe;
  logic [SELECT_COPIES-1:0][NUM_PORTS-1:0] select_copy;
  logic [SELECT_STAGES-1:0][VC_W-1:0]      vc_pipe;

  function automatic logic [NUM_PORTS-1:0] lowest_set(input logic [NUM_PORTS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      lowest_set[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
  endfunction

  // per-VC eligibility from registers
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic [NUM_PORTS-1:0] in_turn;
      owned[v] = |owner[v];
      credit_ok[v] = credit_available[v] | ~up | discard[v];
      head_ok[v] = ~owned[v] & credit_ok[v];
      // the waiting input whose turn it is, round robin after the last head granted the VC
      in_turn = waiting[v] & turn_mask[v];
      first_waiting[v] = (|in_turn) ? lowest_set(in_turn) : lowest_set(waiting[v]);
      head_allowed[v] = (|waiting[v]) ? first_waiting[v] : '1;
      claim_ready[v] = (|waiting[v]) & head_ok[v];
      claim_input[v] = claim_ready[v] ? first_waiting[v] : '0;
    end
  end

  // inputs in turn for a free VC, and their requests on other VCs
  always_comb begin
    claiming = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      claiming = claiming | claim_input[v];
    end
    for (int v = 0; v < NUM_VC; v++) begin
      refused_input[v] = claiming & ~claim_input[v];
    end
  end

  assign control_idle = (control_wait == '0);

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      logic [VC_W-1:0]      vc;
      logic [NUM_PORTS-1:0] owner_row;
      logic [NUM_PORTS-1:0] allowed_row;
      logic [NUM_PORTS-1:0] refused_row;
      logic                 data_ok;
      vc = request_vc[i*VC_W +: VC_W];
      owner_row = owner[vc];
      allowed_row = head_allowed[vc];
      refused_row = refused_input[vc];
      if (request_head[i]) begin
        data_ok = head_ok[vc] & allowed_row[i];
      end else begin
        data_ok = credit_ok[vc] & owner_row[i];
      end
      vc_refused[i] = request_head[i] & ~request_control[i] & ~data_ok;
      eligible[i] = request[i] & (request_control[i] ? control_idle : (data_ok & ~refused_row[i]));
      claim[i] = claiming[i] & ~request_control[i];
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : gen_vc_decode
    for (genvar i = 0; i < NUM_PORTS; i++) begin : gen_input
      assign data_on_vc[v][i] = ~request_control[i] & (request_vc[i*VC_W +: VC_W] == VC_W'(v));
    end
  end

  gwf_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (eligible),
    .request_head (request_head),
    .claim        (claim),
    .mark         (rolled_back),
    .grant        (grant)
  );

  // A refused request that its input does not repeat in the next cycle is rolled back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_data_request <= '0;
      last_grant <= '0;
    end else begin
      last_data_request <= request & ~request_control;
      last_grant <= grant;
    end
  end

  assign rolled_back = last_data_request & ~last_grant & ~request_repeat;

  // The VC decode is done on the requests, so the grant only passes an AND-OR to the state.
  always_comb begin
    granted_vc = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      granted_vc = granted_vc | (request_vc[i*VC_W +: VC_W] & {VC_W{grant[i]}});
    end
    for (int v = 0; v < NUM_VC; v++) begin
      take[v] = |(grant & data_on_vc[v]);
      spend[v] = take[v] & ~discard[v];
    end
  end

  assign granted_head = |(grant & request_head);
  assign granted_tail = |(grant & request_tail);
  assign granted_dropped = ~up | (|(take & discard));

  // credits, ownership and discard per VC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_loaded <= 1'b0;
      credit <= '0;
      credit_available <= '0;
      owner <= '0;
      discard <= '0;
    end else begin
      up_loaded <= up;
      for (int v = 0; v < NUM_VC; v++) begin
        logic [CREDIT_W-1:0] kept;
        logic [NUM_PORTS-1:0] next_owner;
        kept = credit[v] + CREDIT_W'(credit_valid & (credit_vc == VC_W'(v)));
        if (!up) begin
          credit[v] <= '0;
          credit_available[v] <= 1'b0;
        end else if (!up_loaded) begin
          credit[v] <= CREDIT_W'(VC_DEPTH);
          credit_available[v] <= 1'b1;
        end else if (spend[v]) begin
          credit[v] <= kept - CREDIT_W'(1);
          credit_available[v] <= kept > CREDIT_W'(1);
        end else begin
          credit[v] <= kept;
          credit_available[v] <= kept != '0;
        end
        next_owner = owner[v];
        if (take[v] & granted_tail) begin
          next_owner = '0;
        end else if (take[v] & granted_head) begin
          next_owner = grant;
        end
        owner[v] <= next_owner;
        discard[v] <= (|next_owner) & (discard[v] | ~up);
      end
    end
  end

  // Waiting heads. A head request refused for its VC (owned, without credit or kept for another
  // input) marks its input waiting, and its grant clears the mark. A head that only loses the
  // arbiter, or is refused while its input claims another VC, is not marked.
  // A grant of a head moves that VC's turn past its input. Each VC's row is copied out before
  // its bits are read or set, because Icarus takes no variable index on both dimensions.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      above_grant[i] = |(grant & NUM_PORTS'((1 << i) - 1));
    end
    for (int v = 0; v < NUM_VC; v++) begin
      logic [NUM_PORTS-1:0] row;
      logic [NUM_PORTS-1:0] on_vc;
      row = waiting[v];
      on_vc = data_on_vc[v];
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (request[i] && request_head[i] && on_vc[i]) begin
          if (grant[i]) begin
            row[i] = 1'b0;
          end else if (vc_refused[i]) begin
            row[i] = 1'b1;
          end
        end
      end
      waiting_next[v] = row;
      turn_next[v] = (take[v] && granted_head) ? above_grant : turn_mask[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      turn_mask <= '0;
    end else begin
      waiting <= waiting_next;
      turn_mask <= turn_next;
    end
  end

  // control flit spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_wait <= '0;
    end else if (|(grant & request_control)) begin
      control_wait <= 4'd15;
    end else if (!control_idle) begin
      control_wait <= control_wait - 4'd1;
    end
  end

  // crossbar select, used three cycles after the grant
  // One register drove the whole 259-bit band of its output, and that was the worst setup
  // path of the top (run top-route-5). Each copy drives one segment of the band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_pipe <= '0;
      select_copy <= '0;
      vc_pipe <= '0;
    end else begin
      select_pipe[0] <= granted_dropped ? '0 : grant;
      vc_pipe[0] <= granted_vc;
      for (int s = 1; s < SELECT_STAGES - 1; s++) begin
        select_pipe[s] <= select_pipe[s-1];
      end
      for (int s = 1; s < SELECT_STAGES; s++) begin
        vc_pipe[s] <= vc_pipe[s-1];
      end
      for (int c = 0; c < SELECT_COPIES; c++) begin
        select_copy[c] <= select_pipe[SELECT_STAGES-2];
      end
    end
  end

  assign select = select_copy;
  assign select_vc = vc_pipe[SELECT_STAGES-1];

  // credits in use for the queue filter
  always_comb begin
    logic [6:0] free;
    free = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      free = free + 7'(credit[v]);
    end
    in_use = (up & up_loaded) ? 7'(NUM_VC * VC_DEPTH) - free : '0;
  end

endmodule
