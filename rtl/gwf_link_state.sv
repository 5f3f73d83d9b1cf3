// Receiver ready and link-up state of one link.
// The receiver comes up once the slice is enabled, its buffer has drained and it has been down
// for at least 16 cycles. It goes down when the enable clears, in BIST and when the partner's
// ready falls. The link is up only while both readys are high, so that a quick disable and
// enable can never reload credits while an old flit is still on its way.
// link_up drives the slice pin alone; link_up_local is an equal register for the slice's own
// logic, so the pin's register can sit at the pin.
module gwf_link_state
  import gwf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,
  input  logic            bist_active,
  input  logic            link_in_ready,
  input  logic            link_in_credit_valid,
  input  logic [VC_W-1:0] link_in_credit_vc,
  input  logic            buffer_idle,
  output logic            receiver_ready,
  output logic            partner_ready,
  output logic            link_up,
  output logic            link_up_local,
  output logic            tx_credit_valid,
  output logic [VC_W-1:0] tx_credit_vc
);

  localparam int LOW_CYCLES = 16;

  logic                            partner_fall;
  logic                            allowed;
  logic [$clog2(LOW_CYCLES+1)-1:0] low_count;
  logic                            low_done;

  assign allowed = enable & ~bist_active;
  assign partner_fall = partner_ready & ~link_in_ready;
  assign low_done = (low_count == ($clog2(LOW_CYCLES+1))'(LOW_CYCLES));

  // receiver ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiver_ready <= 1'b0;
    end else if (receiver_ready) begin
      receiver_ready <= allowed & ~partner_fall;
    end else begin
      receiver_ready <= allowed & buffer_idle & low_done;
    end
  end

  // minimum low time
  always_ff @(posedge clk) begin
    if (!rst_n || receiver_ready) begin
      low_count <= '0;
    end else if (!low_done) begin
      low_count <= low_count + 1'b1;
    end
  end

  // partner state and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_ready <= 1'b0;
      link_up <= 1'b0;
      link_up_local <= 1'b0;
      tx_credit_valid <= 1'b0;
      tx_credit_vc <= '0;
    end else begin
      partner_ready <= link_in_ready & ~bist_active;
      link_up <= allowed & receiver_ready & link_in_ready;
      link_up_local <= allowed & receiver_ready & link_in_ready;
      tx_credit_valid <= link_in_credit_valid & ~bist_active;
      tx_credit_vc <= link_in_credit_vc;
    end
  end

endmodule
