// Round-robin output arbiter in the programmable-priority-encoder form.
// The pointer is kept as its thermometer mask (inputs at or above the pointer), so the
// masked and unmasked priority encoders both start from registers. The grant is
// combinational and the pointer moves to the input after the granted one, except while
// hold_valid asks for it to stand at the one-hot hold_input in the next cycle. Both come from
// registers, so the hold is a select on the pointer's next state and not on the grant path.
module gwf_arbiter
  import gwf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_PORTS-1:0] request,
  input  logic                 hold_valid,
  input  logic [NUM_PORTS-1:0] hold_input,
  output logic [NUM_PORTS-1:0] grant
);

  logic [NUM_PORTS-1:0] priority_mask;
  logic [NUM_PORTS-1:0] masked_request;
  logic [NUM_PORTS-1:0] masked_grant;
  logic [NUM_PORTS-1:0] unmasked_grant;
  logic [NUM_PORTS-1:0] next_mask;
  logic [NUM_PORTS-1:0] hold_mask;

  function automatic logic [NUM_PORTS-1:0] lowest_set(input logic [NUM_PORTS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      lowest_set[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
  endfunction

  // two priority encoders and the select
  assign masked_request = request & priority_mask;
  assign masked_grant = lowest_set(masked_request);
  assign unmasked_grant = lowest_set(request);
  assign grant = (|masked_request) ? masked_grant : unmasked_grant;

  // inputs above the granted one
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      next_mask[i] = seen;
      seen = seen | grant[i];
    end
  end

  // the held input and those above it
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      seen = seen | hold_input[i];
      hold_mask[i] = seen;
    end
  end

  // An all-zero mask leaves only the unmasked encoder, which is the pointer at input 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (hold_valid) begin
      priority_mask <= hold_mask;
    end else if (|request) begin
      priority_mask <= next_mask;
    end
  end

endmodule
