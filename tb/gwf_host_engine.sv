`timescale 1ns/1ps

// Host engine: ingress on valid/ready, egress under credits through gwf_link_receiver
module gwf_host_engine
  import gwf_pkg::*;
  import gwf_model_pkg::*;
(
  input  logic         clk,
  input  logic         judge,
  input  logic         core_reset_n,

  output logic         in_valid,
  output logic         in_head,
  output logic         in_tail,
  output logic [255:0] in_data,
  input  logic         in_ready,

  input  logic         out_valid,
  input  logic         out_head,
  input  logic         out_tail,
  input  logic [1:0]   out_vc,
  input  logic [255:0] out_data,
  output logic         out_credit_valid,
  output logic [1:0]   out_credit_vc,
  output logic         out_ready
);

  // test controls, set by the bench
  bit          enable = 1'b1;
  bit          nic_reset = 1'b0;
  bit          follow_reset = 1'b1;

  flit_t       queue [$];

  // flit offered in the next cycle; the pins follow at the falling edge
  logic         drive_valid = 1'b0;
  logic         drive_head = 1'b0;
  logic         drive_tail = 1'b0;
  logic [255:0] drive_data = '0;

  // Egress holds its ready low through a core reset of the forwarder and 3
  // cycles past it, unless follow_reset is cleared.
  int          reset_hold = 0;
  always @(posedge clk) begin
    if (!core_reset_n) begin
      reset_hold <= 4;
    end else if (reset_hold > 0) begin
      reset_hold <= reset_hold - 1;
    end
  end

  function automatic void push(flit_t f);
    queue.push_back(f);
  endfunction

  function automatic int queued();
    return queue.size() + (drive_valid ? 1 : 0);
  endfunction

  gwf_link_receiver #(.NAME("host egress")) u_receiver (
    .clk          (clk),
    .judge        (judge),
    .nic_reset    (nic_reset),
    .enable       (enable && !(follow_reset && reset_hold != 0)),
    .peer_ready   (1'b1),
    .flit_valid   (out_valid),
    .flit_head    (out_head),
    .flit_tail    (out_tail),
    .flit_vc      (out_vc),
    .flit_data    (out_data),
    .credit_valid (out_credit_valid),
    .credit_vc    (out_credit_vc),
    .ready        (out_ready)
  );

  initial begin
    in_valid = 1'b0;
    in_head = 1'b0;
    in_tail = 1'b0;
    in_data = '0;
  end

  // a flit moves when valid and ready are both high
  always @(posedge clk) begin
    bit moved;
    moved = drive_valid && in_ready;
    if (nic_reset) begin
      drive_valid <= 1'b0;
    end else if (moved || !drive_valid) begin
      if (queue.size() > 0) begin
        flit_t f;
        f = queue[0];
        queue.delete(0);
        drive_valid <= 1'b1;
        drive_head <= f.head;
        drive_tail <= f.tail;
        drive_data <= f.data;
      end else begin
        drive_valid <= 1'b0;
      end
    end
  end

  // Inputs of the forwarder change away from its rising edge, so that its
  // gated registers and the plain ones see the same value.
  always @(negedge clk) begin
    in_valid = drive_valid;
    in_head = drive_head;
    in_tail = drive_tail;
    in_data = drive_data;
  end

endmodule
