module gwf_top
  import gwf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                bist_mode,
  input  logic [31:0]         scan_in,
  output logic [31:0]         scan_out,

  input  logic                link0_in_valid,
  input  logic                link0_in_head,
  input  logic                link0_in_tail,
  input  logic [1:0]          link0_in_vc,
  input  logic [255:0]        link0_in_data,
  input  logic                link0_in_credit_valid,
  input  logic [1:0]          link0_in_credit_vc,
  input  logic                link0_in_ready,
  output logic                link0_out_valid,
  output logic                link0_out_head,
  output logic                link0_out_tail,
  output logic [1:0]          link0_out_vc,
  output logic [255:0]        link0_out_data,
  output logic                link0_out_credit_valid,
  output logic [1:0]          link0_out_credit_vc,
  output logic                link0_out_ready,

  input  logic                link1_in_valid,
  input  logic                link1_in_head,
  input  logic                link1_in_tail,
  input  logic [1:0]          link1_in_vc,
  input  logic [255:0]        link1_in_data,
  input  logic                link1_in_credit_valid,
  input  logic [1:0]          link1_in_credit_vc,
  input  logic                link1_in_ready,
  output logic                link1_out_valid,
  output logic                link1_out_head,
  output logic                link1_out_tail,
  output logic [1:0]          link1_out_vc,
  output logic [255:0]        link1_out_data,
  output logic                link1_out_credit_valid,
  output logic [1:0]          link1_out_credit_vc,
  output logic                link1_out_ready,

  input  logic                link2_in_valid,
  input  logic                link2_in_head,
  input  logic                link2_in_tail,
  input  logic [1:0]          link2_in_vc,
  input  logic [255:0]        link2_in_data,
  input  logic                link2_in_credit_valid,
  input  logic [1:0]          link2_in_credit_vc,
  input  logic                link2_in_ready,
  output logic                link2_out_valid,
  output logic                link2_out_head,
  output logic                link2_out_tail,
  output logic [1:0]          link2_out_vc,
  output logic [255:0]        link2_out_data,
  output logic                link2_out_credit_valid,
  output logic [1:0]          link2_out_credit_vc,
  output logic                link2_out_ready,

  input  logic                link3_in_valid,
  input  logic                link3_in_head,
  input  logic                link3_in_tail,
  input  logic [1:0]          link3_in_vc,
  input  logic [255:0]        link3_in_data,
  input  logic                link3_in_credit_valid,
  input  logic [1:0]          link3_in_credit_vc,
  input  logic                link3_in_ready,
  output logic                link3_out_valid,
  output logic                link3_out_head,
  output logic                link3_out_tail,
  output logic [1:0]          link3_out_vc,
  output logic [255:0]        link3_out_data,
  output logic                link3_out_credit_valid,
  output logic [1:0]          link3_out_credit_vc,
  output logic                link3_out_ready,

  input  logic                link4_in_valid,
  input  logic                link4_in_head,
  input  logic                link4_in_tail,
  input  logic [1:0]          link4_in_vc,
  input  logic [255:0]        link4_in_data,
  input  logic                link4_in_credit_valid,
  input  logic [1:0]          link4_in_credit_vc,
  input  logic                link4_in_ready,
  output logic                link4_out_valid,
  output logic                link4_out_head,
  output logic                link4_out_tail,
  output logic [1:0]          link4_out_vc,
  output logic [255:0]        link4_out_data,
  output logic                link4_out_credit_valid,
  output logic [1:0]          link4_out_credit_vc,
  output logic                link4_out_ready,

  input  logic                link5_in_valid,
  input  logic                link5_in_head,
  input  logic                link5_in_tail,
  input  logic [1:0]          link5_in_vc,
  input  logic [255:0]        link5_in_data,
  input  logic                link5_in_credit_valid,
  input  logic [1:0]          link5_in_credit_vc,
  input  logic                link5_in_ready,
  output logic                link5_out_valid,
  output logic                link5_out_head,
  output logic                link5_out_tail,
  output logic [1:0]          link5_out_vc,
  output logic [255:0]        link5_out_data,
  output logic                link5_out_credit_valid,
  output logic [1:0]          link5_out_credit_vc,
  output logic                link5_out_ready,

  input  logic                host_in_valid,
  input  logic                host_in_head,
  input  logic                host_in_tail,
  input  logic [255:0]        host_in_data,
  output logic                host_in_ready,
  output logic                host_out_valid,
  output logic                host_out_head,
  output logic                host_out_tail,
  output logic [1:0]          host_out_vc,
  output logic [255:0]        host_out_data,
  input  logic                host_out_credit_valid,
  input  logic [1:0]          host_out_credit_vc,
  input  logic                host_out_ready,
  output logic [11:0]         host_qest_0,
  output logic [11:0]         host_qest_1,
  output logic [11:0]         host_qest_2,
  output logic [11:0]         host_qest_3,
  output logic [11:0]         host_qest_4,
  output logic [11:0]         host_qest_5,

  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp
);

  // configuration, reset and BIST
  logic                           core_rst_n;
  logic [NUM_LINKS-1:0]           slice_rst_n;
  logic [NUM_LINKS-1:0]           cfg_valid;
  logic                           cfg_write;
  logic [9:0]                     cfg_addr;
  logic [31:0]                    cfg_wdata;
  logic [NUM_LINKS-1:0]           cfg_ack;
  logic [NUM_LINKS-1:0]           cfg_error;
  logic [NUM_LINKS*32-1:0]        cfg_rdata;
  logic                           host_enable;
  logic [2:0]                     filter_weight;
  logic [GIDX_W-1:0]              own_global4;
  logic [GIDX_W-1:0]              own_global5;
  logic                           lane6_enable;
  logic                           bist_active;
  logic                           bist_clear;
  logic                           bist_write;
  logic                           bist_read;
  logic [7:0]                     bist_addr;
  logic                           bist_data;
  logic                           bist_compare;
  logic                           bist_expect;
  logic [BIST_FLAGS-1:0]          bist_fail;

  // switch requests and grants, input 6 is the host
  logic [NUM_PORTS-1:0]           request_valid;
  logic [NUM_PORTS*PORT_W-1:0]    request_port;
  logic [NUM_PORTS*VC_W-1:0]      request_vc;
  logic [NUM_PORTS-1:0]           request_head;
  logic [NUM_PORTS-1:0]           request_tail;
  logic [NUM_LINKS-1:0]           request_dependent;
  logic [NUM_PORTS-1:0]           request_control;
  logic [NUM_LINKS-1:0]           request_substitute;
  logic [NUM_PORTS-1:0]           request_repeat;
  logic [NUM_LINKS*PORT_W-1:0]    held_port;
  logic [NUM_LINKS*VC_W-1:0]      held_vc;
  logic [NUM_LINKS-1:0]           held_head;
  logic [NUM_LINKS-1:0]           held_tail;
  logic [NUM_PORTS*PORT_W-1:0]    effective_port;
  logic [NUM_PORTS*VC_W-1:0]      effective_vc;
  logic [NUM_PORTS-1:0]           effective_head;
  logic [NUM_PORTS-1:0]           effective_tail;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request_for;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant;
  logic [NUM_PORTS-1:0]           grant_any;
  logic [NUM_PORTS-1:0]           grant_valid;
  logic [NUM_LINKS-1:0]           slice_grant_valid;

  // output state, output 6 is the host
  logic [NUM_PORTS-1:0]           output_up;
  logic [NUM_PORTS-1:0]           output_credit_valid;
  logic [NUM_PORTS*VC_W-1:0]      output_credit_vc;
  logic [NUM_PORTS*SELECT_COPIES*NUM_PORTS-1:0] select;
  logic [NUM_PORTS*VC_W-1:0]      select_vc;
  // The host output has no queue filter.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_PORTS*7-1:0]         in_use;
  /* verilator lint_on UNUSEDSIGNAL */

  // crossbar
  logic [NUM_PORTS-1:0]           source_valid;
  logic [NUM_PORTS-1:0]           source_head;
  logic [NUM_PORTS-1:0]           source_tail;
  logic [NUM_PORTS*FLIT_W-1:0]    source_data;
  logic [NUM_PORTS-1:0]           xbar_valid;
  logic [NUM_PORTS-1:0]           xbar_head;
  logic [NUM_PORTS-1:0]           xbar_tail;
  logic [NUM_PORTS*FLIT_W-1:0]    xbar_data;

  // congestion estimates
  logic [NUM_LINKS-1:0]           ctrl_valid;
  logic [NUM_LINKS*GIDX_W-1:0]    ctrl_index;
  logic [NUM_LINKS*EST_W-1:0]     ctrl_estimate;
  logic [NUM_LANES-1:0]           upd_valid;
  logic [NUM_LANES*GIDX_W-1:0]    upd_index;
  logic [NUM_LANES*EST_W-1:0]     upd_estimate;
  logic [STAMP_W-1:0]             stamp;
  logic                           stamp_epoch;
  logic [NUM_LINKS*EST_W-1:0]     queue_estimate;

  // Slice chains run 0 to 2 and 3 to 5. Their ends and the top segments are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LINKS*16-1:0]        slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  gwf_control u_control (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist_mode     (bist_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_rst_n    (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata),
    .host_enable   (host_enable),
    .filter_weight (filter_weight),
    .own_global4   (own_global4),
    .own_global5   (own_global5),
    .lane6_enable  (lane6_enable),
    .stamp         (stamp),
    .qest          (queue_estimate),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail)
  );

  // slice resets
  always_ff @(posedge clk) begin
    slice_rst_n <= {NUM_LINKS{core_rst_n}};
  end

  assign scan_out = '0;

  gwf_slice u_slice0 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[0]),
    .slice_id              (3'd0),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:0]),
    .scan_out              (slice_scan_out[15:0]),
    .link_in_valid         (link0_in_valid),
    .link_in_head          (link0_in_head),
    .link_in_tail          (link0_in_tail),
    .link_in_vc            (link0_in_vc),
    .link_in_data          (link0_in_data),
    .link_in_credit_valid  (link0_in_credit_valid),
    .link_in_credit_vc     (link0_in_credit_vc),
    .link_in_ready         (link0_in_ready),
    .link_out_valid        (link0_out_valid),
    .link_out_head         (link0_out_head),
    .link_out_tail         (link0_out_tail),
    .link_out_vc           (link0_out_vc),
    .link_out_data         (link0_out_data),
    .link_out_credit_valid (link0_out_credit_valid),
    .link_out_credit_vc    (link0_out_credit_vc),
    .link_out_ready        (link0_out_ready),
    .req_valid             (request_valid[0]),
    .req_port              (request_port[2:0]),
    .req_vc                (request_vc[1:0]),
    .req_head              (request_head[0]),
    .req_tail              (request_tail[0]),
    .req_dependent         (request_dependent[0]),
    .grant_valid           (slice_grant_valid[0]),
    .xbar_out_valid        (source_valid[0]),
    .xbar_out_head         (source_head[0]),
    .xbar_out_tail         (source_tail[0]),
    .xbar_out_data         (source_data[255:0]),
    .xbar_in_valid         (xbar_valid[0]),
    .xbar_in_head          (xbar_head[0]),
    .xbar_in_tail          (xbar_tail[0]),
    .xbar_in_vc            (select_vc[1:0]),
    .xbar_in_data          (xbar_data[255:0]),
    .link_up               (output_up[0]),
    .tx_credit_valid       (output_credit_valid[0]),
    .tx_credit_vc          (output_credit_vc[1:0]),
    .ctrl_valid            (ctrl_valid[0]),
    .ctrl_index            (ctrl_index[5:0]),
    .ctrl_estimate         (ctrl_estimate[11:0]),
    .upd_valid             (upd_valid),
    .upd_index             (upd_index),
    .upd_estimate          (upd_estimate),
    .stamp                 (stamp),
    .stamp_epoch           (stamp_epoch),
    .cfg_valid             (cfg_valid[0]),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack[0]),
    .cfg_error             (cfg_error[0]),
    .cfg_rdata             (cfg_rdata[31:0]),
    .bist_active           (bist_active),
    .bist_clear            (bist_clear),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_fail             (bist_fail[6:0])
  );

  gwf_slice u_slice1 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[1]),
    .slice_id              (3'd1),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[15:0]),
    .scan_out              (slice_scan_out[31:16]),
    .link_in_valid         (link1_in_valid),
    .link_in_head          (link1_in_head),
    .link_in_tail          (link1_in_tail),
    .link_in_vc            (link1_in_vc),
    .link_in_data          (link1_in_data),
    .link_in_credit_valid  (link1_in_credit_valid),
    .link_in_credit_vc     (link1_in_credit_vc),
    .link_in_ready         (link1_in_ready),
    .link_out_valid        (link1_out_valid),
    .link_out_head         (link1_out_head),
    .link_out_tail         (link1_out_tail),
    .link_out_vc           (link1_out_vc),
    .link_out_data         (link1_out_data),
    .link_out_credit_valid (link1_out_credit_valid),
    .link_out_credit_vc    (link1_out_credit_vc),
    .link_out_ready        (link1_out_ready),
    .req_valid             (request_valid[1]),
    .req_port              (request_port[5:3]),
    .req_vc                (request_vc[3:2]),
    .req_head              (request_head[1]),
    .req_tail              (request_tail[1]),
    .req_dependent         (request_dependent[1]),
    .grant_valid           (slice_grant_valid[1]),
    .xbar_out_valid        (source_valid[1]),
    .xbar_out_head         (source_head[1]),
    .xbar_out_tail         (source_tail[1]),
    .xbar_out_data         (source_data[511:256]),
    .xbar_in_valid         (xbar_valid[1]),
    .xbar_in_head          (xbar_head[1]),
    .xbar_in_tail          (xbar_tail[1]),
    .xbar_in_vc            (select_vc[3:2]),
    .xbar_in_data          (xbar_data[511:256]),
    .link_up               (output_up[1]),
    .tx_credit_valid       (output_credit_valid[1]),
    .tx_credit_vc          (output_credit_vc[3:2]),
    .ctrl_valid            (ctrl_valid[1]),
    .ctrl_index            (ctrl_index[11:6]),
    .ctrl_estimate         (ctrl_estimate[23:12]),
    .upd_valid             (upd_valid),
    .upd_index             (upd_index),
    .upd_estimate          (upd_estimate),
    .stamp                 (stamp),
    .stamp_epoch           (stamp_epoch),
    .cfg_valid             (cfg_valid[1]),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack[1]),
    .cfg_error             (cfg_error[1]),
    .cfg_rdata             (cfg_rdata[63:32]),
    .bist_active           (bist_active),
    .bist_clear            (bist_clear),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_fail             (bist_fail[13:7])
  );

  gwf_slice u_slice2 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[2]),
    .slice_id              (3'd2),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[31:16]),
    .scan_out              (slice_scan_out[47:32]),
    .link_in_valid         (link2_in_valid),
    .link_in_head          (link2_in_head),
    .link_in_tail          (link2_in_tail),
    .link_in_vc            (link2_in_vc),
    .link_in_data          (link2_in_data),
    .link_in_credit_valid  (link2_in_credit_valid),
    .link_in_credit_vc     (link2_in_credit_vc),
    .link_in_ready         (link2_in_ready),
    .link_out_valid        (link2_out_valid),
    .link_out_head         (link2_out_head),
    .link_out_tail         (link2_out_tail),
    .link_out_vc           (link2_out_vc),
    .link_out_data         (link2_out_data),
    .link_out_credit_valid (link2_out_credit_valid),
    .link_out_credit_vc    (link2_out_credit_vc),
    .link_out_ready        (link2_out_ready),
    .req_valid             (request_valid[2]),
    .req_port              (request_port[8:6]),
    .req_vc                (request_vc[5:4]),
    .req_head              (request_head[2]),
    .req_tail              (request_tail[2]),
    .req_dependent         (request_dependent[2]),
    .grant_valid           (slice_grant_valid[2]),
    .xbar_out_valid        (source_valid[2]),
    .xbar_out_head         (source_head[2]),
    .xbar_out_tail         (source_tail[2]),
    .xbar_out_data         (source_data[767:512]),
    .xbar_in_valid         (xbar_valid[2]),
    .xbar_in_head          (xbar_head[2]),
    .xbar_in_tail          (xbar_tail[2]),
    .xbar_in_vc            (select_vc[5:4]),
    .xbar_in_data          (xbar_data[767:512]),
    .link_up               (output_up[2]),
    .tx_credit_valid       (output_credit_valid[2]),
    .tx_credit_vc          (output_credit_vc[5:4]),
    .ctrl_valid            (ctrl_valid[2]),
    .ctrl_index            (ctrl_index[17:12]),
    .ctrl_estimate         (ctrl_estimate[35:24]),
    .upd_valid             (upd_valid),
    .upd_index             (upd_index),
    .upd_estimate          (upd_estimate),
    .stamp                 (stamp),
    .stamp_epoch           (stamp_epoch),
    .cfg_valid             (cfg_valid[2]),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack[2]),
    .cfg_error             (cfg_error[2]),
    .cfg_rdata             (cfg_rdata[95:64]),
    .bist_active           (bist_active),
    .bist_clear            (bist_clear),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_fail             (bist_fail[20:14])
  );

  gwf_slice u_slice3 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[3]),
    .slice_id              (3'd3),
    .scan_en               (scan_en),
    .scan_in               (scan_in[31:16]),
    .scan_out              (slice_scan_out[63:48]),
    .link_in_valid         (link3_in_valid),
    .link_in_head          (link3_in_head),
    .link_in_tail          (link3_in_tail),
    .link_in_vc            (link3_in_vc),
    .link_in_data          (link3_in_data),
    .link_in_credit_valid  (link3_in_credit_valid),
    .link_in_credit_vc     (link3_in_credit_vc),
    .link_in_ready         (link3_in_ready),
    .link_out_valid        (link3_out_valid),
    .link_out_head         (link3_out_head),
    .link_out_tail         (link3_out_tail),
    .link_out_vc           (link3_out_vc),
    .link_out_data         (link3_out_data),
    .link_out_credit_valid (link3_out_credit_valid),
    .link_out_credit_vc    (link3_out_credit_vc),
    .link_out_ready        (link3_out_ready),
    .req_valid             (request_valid[3]),
    .req_port              (request_port[11:9]),
    .req_vc                (request_vc[7:6]),
    .req_head              (request_head[3]),
    .req_tail              (request_tail[3]),
    .req_dependent         (request_dependent[3]),
    .grant_valid           (slice_grant_valid[3]),
    .xbar_out_valid        (source_valid[3]),
    .xbar_out_head         (source_head[3]),
    .xbar_out_tail         (source_tail[3]),
    .xbar_out_data         (source_data[1023:768]),
    .xbar_in_valid         (xbar_valid[3]),
    .xbar_in_head          (xbar_head[3]),
    .xbar_in_tail          (xbar_tail[3]),
    .xbar_in_vc            (select_vc[7:6]),
    .xbar_in_data          (xbar_data[1023:768]),
    .link_up               (output_up[3]),
    .tx_credit_valid       (output_credit_valid[3]),
    .tx_credit_vc          (output_credit_vc[7:6]),
    .ctrl_valid            (ctrl_valid[3]),
    .ctrl_index            (ctrl_index[23:18]),
    .ctrl_estimate         (ctrl_estimate[47:36]),
    .upd_valid             (upd_valid),
    .upd_index             (upd_index),
    .upd_estimate          (upd_estimate),
    .stamp                 (stamp),
    .stamp_epoch           (stamp_epoch),
    .cfg_valid             (cfg_valid[3]),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack[3]),
    .cfg_error             (cfg_error[3]),
    .cfg_rdata             (cfg_rdata[127:96]),
    .bist_active           (bist_active),
    .bist_clear            (bist_clear),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_fail             (bist_fail[27:21])
  );

  gwf_slice u_slice4 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[4]),
    .slice_id              (3'd4),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[63:48]),
    .scan_out              (slice_scan_out[79:64]),
    .link_in_valid         (link4_in_valid),
    .link_in_head          (link4_in_head),
    .link_in_tail          (link4_in_tail),
    .link_in_vc            (link4_in_vc),
    .link_in_data          (link4_in_data),
    .link_in_credit_valid  (link4_in_credit_valid),
    .link_in_credit_vc     (link4_in_credit_vc),
    .link_in_ready         (link4_in_ready),
    .link_out_valid        (link4_out_valid),
    .link_out_head         (link4_out_head),
    .link_out_tail         (link4_out_tail),
    .link_out_vc           (link4_out_vc),
    .link_out_data         (link4_out_data),
    .link_out_credit_valid (link4_out_credit_valid),
    .link_out_credit_vc    (link4_out_credit_vc),
    .link_out_ready        (link4_out_ready),
    .req_valid             (request_valid[4]),
    .req_port              (request_port[14:12]),
    .req_vc                (request_vc[9:8]),
    .req_head              (request_head[4]),
    .req_tail              (request_tail[4]),
    .req_dependent         (request_dependent[4]),
    .grant_valid           (slice_grant_valid[4]),
    .xbar_out_valid        (source_valid[4]),
    .xbar_out_head         (source_head[4]),
    .xbar_out_tail         (source_tail[4]),
    .xbar_out_data         (source_data[1279:1024]),
    .xbar_in_valid         (xbar_valid[4]),
    .xbar_in_head          (xbar_head[4]),
    .xbar_in_tail          (xbar_tail[4]),
    .xbar_in_vc            (select_vc[9:8]),
    .xbar_in_data          (xbar_data[1279:1024]),
    .link_up               (output_up[4]),
    .tx_credit_valid       (output_credit_valid[4]),
    .tx_credit_vc          (output_credit_vc[9:8]),
    .ctrl_valid            (ctrl_valid[4]),
    .ctrl_index            (ctrl_index[29:24]),
    .ctrl_estimate         (ctrl_estimate[59:48]),
    .upd_valid             (upd_valid),
    .upd_index             (upd_index),
    .upd_estimate          (upd_estimate),
    .stamp                 (stamp),
    .stamp_epoch           (stamp_epoch),
    .cfg_valid             (cfg_valid[4]),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack[4]),
    .cfg_error             (cfg_error[4]),
    .cfg_rdata             (cfg_rdata[159:128]),
    .bist_active           (bist_active),
    .bist_clear            (bist_clear),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_fail             (bist_fail[34:28])
  );

  gwf_slice u_slice5 (
    .clk                   (clk),
    .rst_n                 (slice_rst_n[5]),
    .slice_id              (3'd5),
    .scan_en               (scan_en),
    .scan_in               (slice_scan_out[79:64]),
    .scan_out              (slice_scan_out[95:80]),
    .link_in_valid         (link5_in_valid),
    .link_in_head          (link5_in_head),
    .link_in_tail          (link5_in_tail),
    .link_in_vc            (link5_in_vc),
    .link_in_data          (link5_in_data),
    .link_in_credit_valid  (link5_in_credit_valid),
    .link_in_credit_vc     (link5_in_credit_vc),
    .link_in_ready         (link5_in_ready),
    .link_out_valid        (link5_out_valid),
    .link_out_head         (link5_out_head),
    .link_out_tail         (link5_out_tail),
    .link_out_vc           (link5_out_vc),
    .link_out_data         (link5_out_data),
    .link_out_credit_valid (link5_out_credit_valid),
    .link_out_credit_vc    (link5_out_credit_vc),
    .link_out_ready        (link5_out_ready),
    .req_valid             (request_valid[5]),
    .req_port              (request_port[17:15]),
    .req_vc                (request_vc[11:10]),
    .req_head              (request_head[5]),
    .req_tail              (request_tail[5]),
    .req_dependent         (request_dependent[5]),
    .grant_valid           (slice_grant_valid[5]),
    .xbar_out_valid        (source_valid[5]),
    .xbar_out_head         (source_head[5]),
    .xbar_out_tail         (source_tail[5]),
    .xbar_out_data         (source_data[1535:1280]),
    .xbar_in_valid         (xbar_valid[5]),
    .xbar_in_head          (xbar_head[5]),
    .xbar_in_tail          (xbar_tail[5]),
    .xbar_in_vc            (select_vc[11:10]),
    .xbar_in_data          (xbar_data[1535:1280]),
    .link_up               (output_up[5]),
    .tx_credit_valid       (output_credit_valid[5]),
    .tx_credit_vc          (output_credit_vc[11:10]),
    .ctrl_valid            (ctrl_valid[5]),
    .ctrl_index            (ctrl_index[35:30]),
    .ctrl_estimate         (ctrl_estimate[71:60]),
    .upd_valid             (upd_valid),
    .upd_index             (upd_index),
    .upd_estimate          (upd_estimate),
    .stamp                 (stamp),
    .stamp_epoch           (stamp_epoch),
    .cfg_valid             (cfg_valid[5]),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack[5]),
    .cfg_error             (cfg_error[5]),
    .cfg_rdata             (cfg_rdata[191:160]),
    .bist_active           (bist_active),
    .bist_clear            (bist_clear),
    .bist_write            (bist_write),
    .bist_read             (bist_read),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_compare          (bist_compare),
    .bist_expect           (bist_expect),
    .bist_fail             (bist_fail[41:35])
  );

  // host engine port
  gwf_host_port u_host_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (host_in_valid),
    .in_head          (host_in_head),
    .in_tail          (host_in_tail),
    .in_data          (host_in_data),
    .in_ready         (host_in_ready),
    .request_valid    (request_valid[HOST_PORT]),
    .request_port     (request_port[HOST_PORT*PORT_W +: PORT_W]),
    .request_vc       (request_vc[HOST_PORT*VC_W +: VC_W]),
    .request_head     (request_head[HOST_PORT]),
    .request_tail     (request_tail[HOST_PORT]),
    .request_control  (request_control[HOST_PORT]),
    .grant_valid      (grant_valid[HOST_PORT]),
    .source_valid     (source_valid[HOST_PORT]),
    .source_head      (source_head[HOST_PORT]),
    .source_tail      (source_tail[HOST_PORT]),
    .source_data      (source_data[HOST_PORT*FLIT_W +: FLIT_W]),
    .egress_valid     (xbar_valid[HOST_PORT]),
    .egress_head      (xbar_head[HOST_PORT]),
    .egress_tail      (xbar_tail[HOST_PORT]),
    .egress_vc        (select_vc[HOST_PORT*VC_W +: VC_W]),
    .egress_data      (xbar_data[HOST_PORT*FLIT_W +: FLIT_W]),
    .out_ready        (host_out_ready),
    .out_enable       (host_enable),
    .out_credit_valid (host_out_credit_valid),
    .out_credit_vc    (host_out_credit_vc),
    .up               (output_up[HOST_PORT]),
    .credit_valid     (output_credit_valid[HOST_PORT]),
    .credit_vc        (output_credit_vc[HOST_PORT*VC_W +: VC_W]),
    .out_valid        (host_out_valid),
    .out_head         (host_out_head),
    .out_tail         (host_out_tail),
    .out_vc           (host_out_vc),
    .out_data         (host_out_data)
  );

  // Slices never send control flits, and the host input resolves its own dependency.
  assign request_control[NUM_LINKS-1:0] = '0;

  // Effective requests. A dependent request after a refusal is replaced by the held request
  // of the previous cycle, which the slice keeps pending as well. A dependent request always
  // follows a valid one, so the held request needs no valid bit. The select leaves out
  // request_valid to keep it at two register inputs, since the fields of an invalid request
  // are never used.
  for (genvar i = 0; i < NUM_LINKS; i++) begin : gen_effective
    assign request_substitute[i] = request_dependent[i] & ~grant_valid[i];
    assign request_repeat[i] = request_valid[i] & request_substitute[i];
    assign effective_port[i*PORT_W +: PORT_W] = request_substitute[i] ? held_port[i*PORT_W +: PORT_W] : request_port[i*PORT_W +: PORT_W];
    assign effective_vc[i*VC_W +: VC_W] = request_substitute[i] ? held_vc[i*VC_W +: VC_W] : request_vc[i*VC_W +: VC_W];
    assign effective_head[i] = request_substitute[i] ? held_head[i] : request_head[i];
    assign effective_tail[i] = request_substitute[i] ? held_tail[i] : request_tail[i];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        held_port[i*PORT_W +: PORT_W] <= '0;
        held_vc[i*VC_W +: VC_W] <= '0;
        held_head[i] <= 1'b0;
        held_tail[i] <= 1'b0;
      end else begin
        held_port[i*PORT_W +: PORT_W] <= effective_port[i*PORT_W +: PORT_W];
        held_vc[i*VC_W +: VC_W] <= effective_vc[i*VC_W +: VC_W];
        held_head[i] <= effective_head[i];
        held_tail[i] <= effective_tail[i];
      end
    end
  end

  assign effective_port[HOST_PORT*PORT_W +: PORT_W] = request_port[HOST_PORT*PORT_W +: PORT_W];
  assign effective_vc[HOST_PORT*VC_W +: VC_W] = request_vc[HOST_PORT*VC_W +: VC_W];
  assign effective_head[HOST_PORT] = request_head[HOST_PORT];
  assign effective_tail[HOST_PORT] = request_tail[HOST_PORT];

  // The host input presents a refused flit again in the next cycle.
  assign request_repeat[HOST_PORT] = 1'b1;

  // requests that stand in this cycle, by output
  for (genvar o = 0; o < NUM_PORTS; o++) begin : gen_request_decode
    for (genvar i = 0; i < NUM_PORTS; i++) begin : gen_input
      assign request_for[o][i] = request_valid[i] & (effective_port[i*PORT_W +: PORT_W] == PORT_W'(o));
    end
  end

  // output arbiters, credits and ownership
  for (genvar o = 0; o < NUM_PORTS; o++) begin : gen_output
    gwf_output_port u_output_port (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .up              (output_up[o]),
      .credit_valid    (output_credit_valid[o]),
      .credit_vc       (output_credit_vc[o*VC_W +: VC_W]),
      .request         (request_for[o]),
      .request_head    (effective_head),
      .request_tail    (effective_tail),
      .request_control (request_control),
      .request_vc      (effective_vc),
      .request_repeat  (request_repeat),
      .grant           (grant[o]),
      .select          (select[o*SELECT_COPIES*NUM_PORTS +: SELECT_COPIES*NUM_PORTS]),
      .select_vc       (select_vc[o*VC_W +: VC_W]),
      .in_use          (in_use[o*7 +: 7])
    );
  end

  // grant register (C7), one grant per input at most
  always_comb begin
    grant_any = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      grant_any = grant_any | grant[o];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= grant_any;
    end
  end

  // Copy of the grant register for the slices' grant_valid pins. The top's
  // own copy feeds the held-request select beside the arbiters, and this one
  // stands at the slice's pin, where the slice needs the grant early in the
  // cycle (Floorplan and clocking in the specification).
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_grant_valid <= '0;
    end else begin
      slice_grant_valid <= grant_any[NUM_LINKS-1:0];
    end
  end

  gwf_crossbar u_crossbar (
    .source_valid (source_valid),
    .source_head  (source_head),
    .source_tail  (source_tail),
    .source_data  (source_data),
    .select       (select),
    .valid        (xbar_valid),
    .head         (xbar_head),
    .tail         (xbar_tail),
    .data         (xbar_data)
  );

  // congestion estimates
  for (genvar k = 0; k < NUM_LINKS; k++) begin : gen_filter
    gwf_queue_filter u_queue_filter (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .in_use   (in_use[k*7 +: 7]),
      .weight   (filter_weight),
      .estimate (queue_estimate[k*EST_W +: EST_W])
    );
  end

  assign host_qest_0 = queue_estimate[0*EST_W +: EST_W];
  assign host_qest_1 = queue_estimate[1*EST_W +: EST_W];
  assign host_qest_2 = queue_estimate[2*EST_W +: EST_W];
  assign host_qest_3 = queue_estimate[3*EST_W +: EST_W];
  assign host_qest_4 = queue_estimate[4*EST_W +: EST_W];
  assign host_qest_5 = queue_estimate[5*EST_W +: EST_W];

  gwf_update_broadcast u_update_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ctrl_valid    (ctrl_valid),
    .ctrl_index    (ctrl_index),
    .ctrl_estimate (ctrl_estimate),
    .lane6_enable  (lane6_enable),
    .own_global4   (own_global4),
    .own_global5   (own_global5),
    .estimate4     (queue_estimate[4*EST_W +: EST_W]),
    .estimate5     (queue_estimate[5*EST_W +: EST_W]),
    .upd_valid     (upd_valid),
    .upd_index     (upd_index),
    .upd_estimate  (upd_estimate),
    .stamp         (stamp),
    .stamp_epoch   (stamp_epoch)
  );

endmodule
