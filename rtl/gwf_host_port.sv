// Host engine port. Ingress is a 4-flit FIFO whose entries carry their packet's output port and
// VC from the head. The request shows the oldest flit not known to be granted, or its successor
// when the previous cycle's request was granted, so the host input needs no dependent request
// and sustains a flit per cycle. An entry is freed when it loads the crossbar source register,
// two cycles after its grant is seen. Bodies and tails that arrive with no host packet open are
// taken and discarded. Egress has the slice's C10 and C11 registers, and comes up again only
// after host_out_ready has been low since it last went down.
module gwf_host_port
  import gwf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ingress
  input  logic                in_valid,
  input  logic                in_head,
  input  logic                in_tail,
  input  logic [FLIT_W-1:0]   in_data,
  output logic                in_ready,

  output logic                request_valid,
  output logic [PORT_W-1:0]   request_port,
  output logic [VC_W-1:0]     request_vc,
  output logic                request_head,
  output logic                request_tail,
  output logic                request_control,
  input  logic                grant_valid,

  output logic                source_valid,
  output logic                source_head,
  output logic                source_tail,
  output logic [FLIT_W-1:0]   source_data,

  // egress
  input  logic                egress_valid,
  input  logic                egress_head,
  input  logic                egress_tail,
  input  logic [VC_W-1:0]     egress_vc,
  input  logic [FLIT_W-1:0]   egress_data,
  input  logic                out_ready,
  input  logic                out_enable,
  input  logic                out_credit_valid,
  input  logic [VC_W-1:0]     out_credit_vc,
  output logic                up,
  output logic                credit_valid,
  output logic [VC_W-1:0]     credit_vc,
  output logic                out_valid,
  output logic                out_head,
  output logic                out_tail,
  output logic [VC_W-1:0]     out_vc,
  output logic [FLIT_W-1:0]   out_data
);

  localparam int DEPTH = 4;
  localparam int INDEX_W = 2;

  typedef struct packed {
    logic              head;
    logic              tail;
    logic              control;
    logic [PORT_W-1:0] port;
    logic [VC_W-1:0]   vc;
  } entry_t;

  logic [DEPTH-1:0][FLIT_W-1:0] entry_data;
  entry_t [DEPTH-1:0]           entry;
  logic [INDEX_W-1:0]           write_index;
  logic [INDEX_W-1:0]           request_index;
  logic [INDEX_W-1:0]           pop_index;
  logic [INDEX_W:0]             held;
  logic [INDEX_W:0]             ungranted;
  logic [PORT_W-1:0]            packet_port;
  logic [VC_W-1:0]              packet_vc;
  logic                         packet_open;
  logic                         pop;
  logic                         push;
  logic                         store;
  logic                         egress_armed;
  logic [INDEX_W:0]             next_held;
  entry_t                       pushed;
  entry_t                       oldest;
  entry_t                       successor;
  entry_t                       requested;
  logic                         egress_stage_valid;
  logic                         egress_stage_head;
  logic                         egress_stage_tail;
  logic [VC_W-1:0]              egress_stage_vc;
  logic [FLIT_W-1:0]            egress_stage_data;
  logic                         source_clock;
  logic                         egress_stage_clock;
  logic                         out_clock;

  assign push = in_valid & in_ready;
  assign store = push & (in_head | packet_open);

  // route fields of the pushed flit
  always_comb begin
    pushed.head = in_head;
    pushed.tail = in_tail;
    pushed.control = in_head & in_tail & in_data[F_CONTROL];
    if (in_head) begin
      pushed.port = in_data[F_PORT_LO +: PORT_W];
      pushed.vc = in_data[F_OUTVC_LO +: VC_W];
    end else begin
      pushed.port = packet_port;
      pushed.vc = packet_vc;
    end
  end

  // Entries load through an enable rather than a clock gate. The enable
  // follows host_in_valid, which arrives 528 ps into the cycle, and a gate's
  // CLK pin runs about 200 ps ahead of its registers, so the gate's enable
  // check failed by 80 ps after the clock tree. Every accepted flit is
  // written into the free entry at write_index, and a discarded one is just
  // not counted, which keeps host_in_head off the wide load enable.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [FLIT_W-1:0] stored_data;
    entry_t            stored;

    always_ff @(posedge clk) begin
      if (push & (write_index == INDEX_W'(e))) begin
        stored_data <= in_data;
        stored <= pushed;
      end
    end

    assign entry_data[e] = stored_data;
    assign entry[e] = stored;
  end

  // A control flit may sit inside a host packet, so only data heads open a packet and set its
  // route. A core reset in mid-packet leaves the packet's other flits with no head, and they
  // are dropped here rather than requested on a route that the host input does not own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_port <= '0;
      packet_vc <= '0;
      packet_open <= 1'b0;
    end else if (push & in_head & ~pushed.control) begin
      packet_port <= pushed.port;
      packet_vc <= pushed.vc;
      packet_open <= ~in_tail;
    end else if (push & ~in_head & in_tail) begin
      packet_open <= 1'b0;
    end
  end

  // request: the oldest ungranted flit, or the next one after a grant
  assign oldest = entry[request_index];
  assign successor = entry[request_index + INDEX_W'(1)];
  assign requested = grant_valid ? successor : oldest;

  assign request_valid = grant_valid ? (ungranted > (INDEX_W+1)'(1)) : (ungranted != '0);
  assign request_port = requested.port;
  assign request_vc = requested.vc;
  assign request_head = requested.head;
  assign request_tail = requested.tail;
  assign request_control = requested.control;

  // grant seen in t1, flit into the source register at the end of t2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= grant_valid;
    end
  end

  assign next_held = held + (INDEX_W+1)'(store) - (INDEX_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      request_index <= '0;
      pop_index <= '0;
      held <= '0;
      ungranted <= '0;
      in_ready <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_W'(store);
      request_index <= request_index + INDEX_W'(grant_valid);
      pop_index <= pop_index + INDEX_W'(pop);
      held <= next_held;
      ungranted <= ungranted + (INDEX_W+1)'(store) - (INDEX_W+1)'(grant_valid);
      in_ready <= next_held < (INDEX_W+1)'(DEPTH);
    end
  end

  // C9 equivalent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_head <= 1'b0;
      source_tail <= 1'b0;
    end else begin
      source_valid <= pop;
      source_head <= pop & entry[pop_index].head;
      source_tail <= pop & entry[pop_index].tail;
    end
  end

  gwf_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (source_clock)
  );

  always_ff @(posedge source_clock) begin
    source_data <= entry_data[pop_index];
  end

  // Egress loads 16 credits per VC when it comes up, which is right only if the host engine
  // has emptied its entries since egress last went down. The host engine shows that by
  // dropping host_out_ready, so egress comes up only after a low ready since it went down.
  // A core reset counts as going down in each of its cycles.
  always_ff @(posedge clk) begin
    if (!out_ready) begin
      egress_armed <= 1'b1;
    end else if (!rst_n || (up & ~out_enable)) begin
      egress_armed <= 1'b0;
    end
  end

  // egress link state and credits, registered like a slice's
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
      credit_valid <= 1'b0;
      credit_vc <= '0;
    end else begin
      up <= out_ready & out_enable & egress_armed;
      credit_valid <= out_credit_valid;
      credit_vc <= out_credit_vc;
    end
  end

  // C10 and C11 equivalents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_stage_valid <= 1'b0;
      egress_stage_head <= 1'b0;
      egress_stage_tail <= 1'b0;
      egress_stage_vc <= '0;
      out_valid <= 1'b0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
      out_vc <= '0;
    end else begin
      egress_stage_valid <= egress_valid;
      egress_stage_head <= egress_head;
      egress_stage_tail <= egress_tail;
      egress_stage_vc <= egress_vc;
      out_valid <= egress_stage_valid;
      out_head <= egress_stage_head;
      out_tail <= egress_stage_tail;
      out_vc <= egress_stage_vc;
    end
  end

  gwf_clock_gate u_egress_stage_gate (
    .clk         (clk),
    .enable      (egress_valid),
    .test_enable (scan_en),
    .gated_clk   (egress_stage_clock)
  );

  always_ff @(posedge egress_stage_clock) begin
    egress_stage_data <= egress_data;
  end

  gwf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (egress_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= egress_stage_data;
  end

endmodule
