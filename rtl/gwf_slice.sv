// Hardened port slice: one link's receive pipeline, staging buffer, routing decisions and
// transmit registers. Flits enter at C0, wait in the staging buffer while the route unit decides
// their output, and leave toward the crossbar on a grant from the top. Flits from the crossbar
// pass through C10 and C11 to the link.
module gwf_slice
  import gwf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 slice_id,

  // scan
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out,

  // link, outer edge
  input  logic                       link_in_valid,
  input  logic                       link_in_head,
  input  logic                       link_in_tail,
  input  logic [VC_W-1:0]            link_in_vc,
  input  logic [FLIT_W-1:0]          link_in_data,
  input  logic                       link_in_credit_valid,
  input  logic [VC_W-1:0]            link_in_credit_vc,
  input  logic                       link_in_ready,
  output logic                       link_out_valid,
  output logic                       link_out_head,
  output logic                       link_out_tail,
  output logic [VC_W-1:0]            link_out_vc,
  output logic [FLIT_W-1:0]          link_out_data,
  output logic                       link_out_credit_valid,
  output logic [VC_W-1:0]            link_out_credit_vc,
  output logic                       link_out_ready,

  // switch request and grant
  output logic                       req_valid,
  output logic [PORT_W-1:0]          req_port,
  output logic [VC_W-1:0]            req_vc,
  output logic                       req_head,
  output logic                       req_tail,
  output logic                       req_dependent,
  input  logic                       grant_valid,

  // crossbar
  output logic                       xbar_out_valid,
  output logic                       xbar_out_head,
  output logic                       xbar_out_tail,
  output logic [FLIT_W-1:0]          xbar_out_data,
  input  logic                       xbar_in_valid,
  input  logic                       xbar_in_head,
  input  logic                       xbar_in_tail,
  input  logic [VC_W-1:0]            xbar_in_vc,
  input  logic [FLIT_W-1:0]          xbar_in_data,

  // link state and credits toward the top
  output logic                       link_up,
  output logic                       tx_credit_valid,
  output logic [VC_W-1:0]            tx_credit_vc,

  // congestion updates
  output logic                       ctrl_valid,
  output logic [GIDX_W-1:0]          ctrl_index,
  output logic [EST_W-1:0]           ctrl_estimate,
  input  logic [NUM_LANES-1:0]       upd_valid,
  input  logic [NUM_LANES*GIDX_W-1:0] upd_index,
  input  logic [NUM_LANES*EST_W-1:0] upd_estimate,
  input  logic [STAMP_W-1:0]         stamp,
  input  logic                       stamp_epoch,

  // register access
  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [9:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic                       cfg_ack,
  output logic                       cfg_error,
  output logic [31:0]                cfg_rdata,

  // memory BIST
  input  logic                       bist_active,
  input  logic                       bist_clear,
  input  logic                       bist_write,
  input  logic                       bist_read,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_data,
  input  logic                       bist_compare,
  input  logic                       bist_expect,
  output logic [BIST_FLAGS_PER_SLICE-1:0] bist_fail
);

  // receive side
  logic                               receiver_ready;
  logic                               link_up_local;
  logic                               partner_ready;
  logic                               buffer_idle;
  logic                               receive_busy;
  logic                               head_valid;
  logic [VC_W-1:0]                    head_vc;
  logic [7:0]                         head_dest;
  logic [7:0]                         head_inter;
  logic                               head_decided;
  logic                               head_nonmin;
  logic [NUM_VC-1:0]                  queue_full;
  logic                               write_enable;
  logic [5:0]                         write_address;
  logic [FLIT_W-1:0]                  write_data;
  logic [NUM_VC-1:0][PTR_W:0]         tail_pointer;
  logic [NUM_VC-1:0][PTR_W:0]         request_pointer;
  logic [NUM_VC-1:0]                  request_busy;
  logic [NUM_VC*VC_DEPTH-1:0]         entry_head;
  logic [NUM_VC*VC_DEPTH-1:0]         entry_tail;
  logic [NUM_VC-1:0]                  cut_hold;
  logic                               drop_event;
  logic [VC_W-1:0]                    drop_vc;
  logic                               cut_event;

  // packet records
  logic [NUM_VC-1:0][1:0]             unused_pkt_valid;
  logic [NUM_VC-1:0][1:0]             pkt_ready;
  logic [NUM_VC-1:0][1:0][PORT_W-1:0] pkt_port;
  logic [NUM_VC-1:0][1:0][VC_W-1:0]   pkt_out_vc;
  logic [NUM_VC-1:0][1:0][7:0]        pkt_inter;
  logic [NUM_VC-1:0][1:0]             pkt_nonmin;
  logic [NUM_VC-1:0]                  pkt_pop;
  logic [NUM_VC-1:0]                  vc_holds;

  // staging buffer read
  logic                               read_enable;
  logic [5:0]                         read_address;
  logic [FLIT_W-1:0]                  read_data;
  logic                               read_valid;
  logic                               read_head;
  logic                               read_tail;
  logic [7:0]                         read_inter;
  logic                               read_nonmin;

  // registers
  logic                               enable;
  logic [15:0]                        bias;
  logic [15:0]                        age_limit;
  logic                               lfsr_load;
  logic [15:0]                        lfsr_value;
  logic [15:0]                        lfsr_state;
  logic [2:0]                         rate_events;
  logic                               rt_req;
  logic                               rt_write;
  logic [7:0]                         rt_addr;
  logic [31:0]                        rt_wdata;
  logic                               rt_ack;
  logic [31:0]                        rt_rdata;

  // BIST bus input register
  logic                               bist_active_q;
  logic                               bist_clear_q;
  logic                               bist_write_q;
  logic                               bist_read_q;
  logic [7:0]                         bist_addr_q;
  logic                               bist_data_q;
  logic                               bist_compare_q;
  logic                               bist_expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_expect_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_clear_q <= bist_clear;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_compare_q <= bist_compare;
      bist_expect_q <= bist_expect;
    end
  end

  // Chains are stitched after synthesis, so scan_in has no load here.
  logic [15:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  assign buffer_idle = ~receive_busy & ~(|vc_holds);

  gwf_link_state u_link_state (
    .clk                  (clk),
    .rst_n                (rst_n),
    .enable               (enable),
    .bist_active          (bist_active_q),
    .link_in_ready        (link_in_ready),
    .link_in_credit_valid (link_in_credit_valid),
    .link_in_credit_vc    (link_in_credit_vc),
    .buffer_idle          (buffer_idle),
    .receiver_ready       (receiver_ready),
    .partner_ready        (partner_ready),
    .link_up              (link_up),
    .link_up_local        (link_up_local),
    .tx_credit_valid      (tx_credit_valid),
    .tx_credit_vc         (tx_credit_vc)
  );

  assign link_out_ready = receiver_ready;

  gwf_slice_rx u_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_in_valid   (link_in_valid),
    .link_in_head    (link_in_head),
    .link_in_tail    (link_in_tail),
    .link_in_vc      (link_in_vc),
    .link_in_data    (link_in_data),
    .receiver_ready  (receiver_ready),
    .bist_active     (bist_active_q),
    .ctrl_valid      (ctrl_valid),
    .ctrl_index      (ctrl_index),
    .ctrl_estimate   (ctrl_estimate),
    .head_valid      (head_valid),
    .head_vc         (head_vc),
    .head_dest       (head_dest),
    .head_inter      (head_inter),
    .head_decided    (head_decided),
    .head_nonmin     (head_nonmin),
    .queue_full      (queue_full),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .tail_pointer    (tail_pointer),
    .entry_head      (entry_head),
    .entry_tail      (entry_tail),
    .request_pointer (request_pointer),
    .request_busy    (request_busy),
    .cut_hold        (cut_hold),
    .receive_busy    (receive_busy),
    .drop_event      (drop_event),
    .drop_vc         (drop_vc),
    .cut_event       (cut_event)
  );

  gwf_mem_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_en        (write_enable),
    .wr_addr      (write_address),
    .wr_data      (write_data),
    .rd_en        (read_enable),
    .rd_addr      (read_address),
    .rd_data      (read_data),
    .bist_active  (bist_active_q),
    .bist_clear   (bist_clear_q),
    .bist_write   (bist_write_q),
    .bist_read    (bist_read_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_compare (bist_compare_q),
    .bist_expect  (bist_expect_q),
    .bist_fail    (bist_fail[3:0])
  );

  // Every packet is ended by the receive side, so the packet queue never needs a flush.
  gwf_route_unit u_route_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_id       (slice_id),
    .head_valid     (head_valid),
    .head_vc        (head_vc),
    .head_dest      (head_dest),
    .head_inter     (head_inter),
    .head_decided   (head_decided),
    .head_nonmin    (head_nonmin),
    .queue_full     (queue_full),
    .pkt_valid      (unused_pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_port       (pkt_port),
    .pkt_out_vc     (pkt_out_vc),
    .pkt_inter      (pkt_inter),
    .pkt_nonmin     (pkt_nonmin),
    .pkt_pop        (pkt_pop),
    .flush          (1'b0),
    .rt_req         (rt_req),
    .rt_write       (rt_write),
    .rt_addr        (rt_addr),
    .rt_wdata       (rt_wdata),
    .rt_ack         (rt_ack),
    .rt_rdata       (rt_rdata),
    .upd_valid      (upd_valid),
    .upd_index      (upd_index),
    .upd_estimate   (upd_estimate),
    .stamp          (stamp),
    .stamp_epoch    (stamp_epoch),
    .bias           (bias),
    .age_limit      (age_limit),
    .lfsr_load      (lfsr_load),
    .lfsr_value     (lfsr_value),
    .lfsr_state     (lfsr_state),
    .err_rate_count (rate_events),
    .bist_active    (bist_active_q),
    .bist_clear     (bist_clear_q),
    .bist_write     (bist_write_q),
    .bist_read      (bist_read_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_compare   (bist_compare_q),
    .bist_expect    (bist_expect_q),
    .bist_fail      (bist_fail[6:4])
  );

  gwf_switch_request u_switch_request (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .tail_pointer          (tail_pointer),
    .entry_head            (entry_head),
    .entry_tail            (entry_tail),
    .cut_hold              (cut_hold),
    .request_pointer       (request_pointer),
    .request_busy          (request_busy),
    .vc_holds              (vc_holds),
    .pkt_ready             (pkt_ready),
    .pkt_port              (pkt_port),
    .pkt_out_vc            (pkt_out_vc),
    .pkt_inter             (pkt_inter),
    .pkt_nonmin            (pkt_nonmin),
    .pkt_pop               (pkt_pop),
    .req_valid             (req_valid),
    .req_port              (req_port),
    .req_vc                (req_vc),
    .req_head              (req_head),
    .req_tail              (req_tail),
    .req_dependent         (req_dependent),
    .grant_valid           (grant_valid),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .read_valid            (read_valid),
    .read_head             (read_head),
    .read_tail             (read_tail),
    .read_inter            (read_inter),
    .read_nonmin           (read_nonmin),
    .receiver_ready        (receiver_ready),
    .drop_event            (drop_event),
    .drop_vc               (drop_vc),
    .link_out_credit_valid (link_out_credit_valid),
    .link_out_credit_vc    (link_out_credit_vc)
  );

  gwf_slice_tx u_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_head      (read_head),
    .read_tail      (read_tail),
    .read_inter     (read_inter),
    .read_nonmin    (read_nonmin),
    .read_data      (read_data),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_head  (xbar_out_head),
    .xbar_out_tail  (xbar_out_tail),
    .xbar_out_data  (xbar_out_data),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_head   (xbar_in_head),
    .xbar_in_tail   (xbar_in_tail),
    .xbar_in_vc     (xbar_in_vc),
    .xbar_in_data   (xbar_in_data),
    .link_up        (link_up_local),
    .link_out_valid (link_out_valid),
    .link_out_head  (link_out_head),
    .link_out_tail  (link_out_tail),
    .link_out_vc    (link_out_vc),
    .link_out_data  (link_out_data)
  );

  gwf_slice_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .rt_req         (rt_req),
    .rt_write       (rt_write),
    .rt_addr        (rt_addr),
    .rt_wdata       (rt_wdata),
    .rt_ack         (rt_ack),
    .rt_rdata       (rt_rdata),
    .bist_active    (bist_active_q),
    .enable         (enable),
    .bias           (bias),
    .age_limit      (age_limit),
    .lfsr_load      (lfsr_load),
    .lfsr_value     (lfsr_value),
    .lfsr_state     (lfsr_state),
    .partner_ready  (partner_ready),
    .receiver_ready (receiver_ready),
    .link_up        (link_up_local),
    .vc_holds       (vc_holds),
    .rate_events    (rate_events),
    .cut_event      (cut_event),
    .drop_event     (drop_event)
  );

endmodule
