// Round-robin output arbiter in the programmable-priority-encoder form, with claims that go
// ahead of it. A claim is a head for a kept output VC whose turn it is, a request from an
// input whose earlier request here was rolled back, or the rest of a packet granted ahead of
// the round robin. Claims are taken in the order of their inputs' roll-back marks, oldest
// first, so a request that comes back only now and then cannot lose to the same pattern at
// every presentation. Only the kept VC's head may pass an input that has been waiting since
// the claiming input's last grant; every other claim, and an input's return to the round
// robin, waits for such inputs, so an input that requests in every cycle is passed by each
// other input at most once per its own grant.
module gwf_arbiter
  import gwf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_PORTS-1:0] request,
  input  logic [NUM_PORTS-1:0] request_head,
  input  logic [NUM_PORTS-1:0] claim,
  input  logic [NUM_PORTS-1:0] mark,
  output logic [NUM_PORTS-1:0] grant
);

  logic [NUM_PORTS-1:0] priority_mask;
  logic [NUM_PORTS-1:0] round_request;
  logic [NUM_PORTS-1:0] masked_request;
  logic [NUM_PORTS-1:0] masked_grant;
  logic [NUM_PORTS-1:0] unmasked_grant;
  logic [NUM_PORTS-1:0] round_grant;
  logic [NUM_PORTS-1:0] next_mask;

  // Grant history and marks are kept a cycle behind and brought up to date
  // from the registered grant and requests, so the grant and request nets
  // drive no state beyond these two registers.
  logic [NUM_PORTS-1:0]           last_grant;
  logic [NUM_PORTS-1:0]           last_request;
  logic [NUM_PORTS-1:0]           last_mark;

  // passed[r*NUM_PORTS+c]: r granted while c waited, and c neither granted nor idle since
  logic [NUM_PORTS*NUM_PORTS-1:0] passed_kept;
  logic [NUM_PORTS*NUM_PORTS-1:0] passed;
  logic [NUM_PORTS-1:0]           may_claim;
  logic [NUM_PORTS-1:0]           off_pointer;

  // roll-back marks and their order
  logic [NUM_PORTS-1:0]           marked_kept;
  logic [NUM_PORTS-1:0]           marked;
  logic [NUM_PORTS-1:0]           fresh;
  logic [NUM_PORTS*NUM_PORTS-1:0] older_kept;
  logic [NUM_PORTS*NUM_PORTS-1:0] older;
  logic [NUM_PORTS*NUM_PORTS-1:0] ahead;

  logic [NUM_PORTS-1:0] claim_request;
  logic [NUM_PORTS-1:0] claim_grant;
  logic                 claimed;
  logic                 out_of_turn;

  function automatic logic [NUM_PORTS-1:0] lowest_set(input logic [NUM_PORTS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      lowest_set[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
  endfunction

  // history and marks after the last cycle's grant
  always_comb begin
    for (int r = 0; r < NUM_PORTS; r++) begin
      for (int c = 0; c < NUM_PORTS; c++) begin
        if (c == r || last_grant[c] || !last_request[c]) begin
          passed[r*NUM_PORTS+c] = 1'b0;
        end else if (last_grant[r]) begin
          passed[r*NUM_PORTS+c] = 1'b1;
        end else begin
          passed[r*NUM_PORTS+c] = passed_kept[r*NUM_PORTS+c];
        end
      end
    end
    marked = last_mark | (marked_kept & ~last_grant);
  end

  // A new mark is the youngest, and marks of one cycle are ordered by input number. A mark
  // that is set again before its input is granted keeps its age.
  assign fresh = last_mark & ~(marked_kept & ~last_grant);

  always_comb begin
    for (int r = 0; r < NUM_PORTS; r++) begin
      for (int c = 0; c < NUM_PORTS; c++) begin
        if (c == r) begin
          older[r*NUM_PORTS+c] = 1'b0;
        end else if (fresh[r] && fresh[c]) begin
          older[r*NUM_PORTS+c] = (r < c);
        end else if (fresh[r]) begin
          older[r*NUM_PORTS+c] = 1'b0;
        end else if (fresh[c]) begin
          older[r*NUM_PORTS+c] = 1'b1;
        end else begin
          older[r*NUM_PORTS+c] = older_kept[r*NUM_PORTS+c];
        end
      end
    end
  end

  // claim order from registers: marked inputs by age, then the rest by number
  always_comb begin
    for (int r = 0; r < NUM_PORTS; r++) begin
      may_claim[r] = ~|passed[r*NUM_PORTS +: NUM_PORTS];
      for (int c = 0; c < NUM_PORTS; c++) begin
        if (c == r) begin
          ahead[c*NUM_PORTS+r] = 1'b0;
        end else if (marked[c] != marked[r]) begin
          ahead[c*NUM_PORTS+r] = marked[c];
        end else if (marked[c]) begin
          ahead[c*NUM_PORTS+r] = older[c*NUM_PORTS+r];
        end else begin
          ahead[c*NUM_PORTS+r] = (c < r);
        end
      end
    end
  end

  // claims first, then the round robin over inputs on the pointer
  assign claim_request = request & (claim | (may_claim & (marked | (off_pointer & ~request_head))));
  assign claimed = |claim_request;

  always_comb begin
    for (int r = 0; r < NUM_PORTS; r++) begin
      logic beaten;
      beaten = 1'b0;
      for (int c = 0; c < NUM_PORTS; c++) begin
        beaten = beaten | (claim_request[c] & ahead[c*NUM_PORTS+r]);
      end
      claim_grant[r] = claim_request[r] & ~beaten;
    end
  end

  assign round_request = request & ~(off_pointer & ~may_claim);
  assign masked_request = round_request & priority_mask;
  assign masked_grant = lowest_set(masked_request);
  assign unmasked_grant = lowest_set(round_request);
  assign round_grant = (|masked_request) ? masked_grant : unmasked_grant;
  assign grant = claimed ? claim_grant : round_grant;
  assign out_of_turn = claimed && (grant != round_grant);

  // inputs above the granted one
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      next_mask[i] = seen;
      seen = seen | round_grant[i];
    end
  end

  // An all-zero mask leaves only the unmasked encoder, which is the pointer at input 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (!out_of_turn && (|round_request)) begin
      priority_mask <= next_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      last_request <= '0;
      last_mark <= '0;
      passed_kept <= '0;
      marked_kept <= '0;
      older_kept <= '0;
      off_pointer <= '0;
    end else begin
      last_grant <= grant;
      last_request <= request;
      last_mark <= mark;
      passed_kept <= passed;
      marked_kept <= marked;
      older_kept <= older;
      off_pointer <= (out_of_turn ? grant : '0) | (off_pointer & ~may_claim);
    end
  end

endmodule
