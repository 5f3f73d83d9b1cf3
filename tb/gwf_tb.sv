`timescale 1ns/1ps

// Self-checking top-level testbench of gwf_top
module gwf_tb;

  import gwf_pkg::*;
  import gwf_model_pkg::*;

  // clocks, resets and modes
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        bist_mode = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] scan_out;
  real         period_ns = 0.96;
  real         hclk_phase_ns = 0.0;

  // minimum reset lengths of the specification
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 41;

  // a discarded flit on the input pins to its credit on the output pins
  localparam int DISCARD_CREDIT_DELAY = 3;

  // link pins, indexed by link
  logic         link_in_valid [NUM_LINKS];
  logic         link_in_head [NUM_LINKS];
  logic         link_in_tail [NUM_LINKS];
  logic [1:0]   link_in_vc [NUM_LINKS];
  logic [255:0] link_in_data [NUM_LINKS];
  logic         link_in_credit_valid [NUM_LINKS];
  logic [1:0]   link_in_credit_vc [NUM_LINKS];
  logic         link_in_ready [NUM_LINKS];
  logic         link_out_valid [NUM_LINKS];
  logic         link_out_head [NUM_LINKS];
  logic         link_out_tail [NUM_LINKS];
  logic [1:0]   link_out_vc [NUM_LINKS];
  logic [255:0] link_out_data [NUM_LINKS];
  logic         link_out_credit_valid [NUM_LINKS];
  logic [1:0]   link_out_credit_vc [NUM_LINKS];
  logic         link_out_ready [NUM_LINKS];

  // host and AHB pins
  logic         host_in_valid;
  logic         host_in_head;
  logic         host_in_tail;
  logic [255:0] host_in_data;
  logic         host_in_ready;
  logic         host_out_valid;
  logic         host_out_head;
  logic         host_out_tail;
  logic [1:0]   host_out_vc;
  logic [255:0] host_out_data;
  logic         host_out_credit_valid;
  logic [1:0]   host_out_credit_vc;
  logic         host_out_ready;
  logic [11:0]  host_qest [NUM_LINKS];
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // judging starts once a reset has acted
  logic         judge = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  gwf_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .test_mode             (test_mode),
    .scan_en               (1'b0),
    .bist_mode             (bist_mode),
    .scan_in               (32'd0),
    .scan_out              (scan_out),
    .link0_in_valid         (link_in_valid[0]),
    .link0_in_head          (link_in_head[0]),
    .link0_in_tail          (link_in_tail[0]),
    .link0_in_vc            (link_in_vc[0]),
    .link0_in_data          (link_in_data[0]),
    .link0_in_credit_valid  (link_in_credit_valid[0]),
    .link0_in_credit_vc     (link_in_credit_vc[0]),
    .link0_in_ready         (link_in_ready[0]),
    .link0_out_valid        (link_out_valid[0]),
    .link0_out_head         (link_out_head[0]),
    .link0_out_tail         (link_out_tail[0]),
    .link0_out_vc           (link_out_vc[0]),
    .link0_out_data         (link_out_data[0]),
    .link0_out_credit_valid (link_out_credit_valid[0]),
    .link0_out_credit_vc    (link_out_credit_vc[0]),
    .link0_out_ready        (link_out_ready[0]),
    .link1_in_valid         (link_in_valid[1]),
    .link1_in_head          (link_in_head[1]),
    .link1_in_tail          (link_in_tail[1]),
    .link1_in_vc            (link_in_vc[1]),
    .link1_in_data          (link_in_data[1]),
    .link1_in_credit_valid  (link_in_credit_valid[1]),
    .link1_in_credit_vc     (link_in_credit_vc[1]),
    .link1_in_ready         (link_in_ready[1]),
    .link1_out_valid        (link_out_valid[1]),
    .link1_out_head         (link_out_head[1]),
    .link1_out_tail         (link_out_tail[1]),
    .link1_out_vc           (link_out_vc[1]),
    .link1_out_data         (link_out_data[1]),
    .link1_out_credit_valid (link_out_credit_valid[1]),
    .link1_out_credit_vc    (link_out_credit_vc[1]),
    .link1_out_ready        (link_out_ready[1]),
    .link2_in_valid         (link_in_valid[2]),
    .link2_in_head          (link_in_head[2]),
    .link2_in_tail          (link_in_tail[2]),
    .link2_in_vc            (link_in_vc[2]),
    .link2_in_data          (link_in_data[2]),
    .link2_in_credit_valid  (link_in_credit_valid[2]),
    .link2_in_credit_vc     (link_in_credit_vc[2]),
    .link2_in_ready         (link_in_ready[2]),
    .link2_out_valid        (link_out_valid[2]),
    .link2_out_head         (link_out_head[2]),
    .link2_out_tail         (link_out_tail[2]),
    .link2_out_vc           (link_out_vc[2]),
    .link2_out_data         (link_out_data[2]),
    .link2_out_credit_valid (link_out_credit_valid[2]),
    .link2_out_credit_vc    (link_out_credit_vc[2]),
    .link2_out_ready        (link_out_ready[2]),
    .link3_in_valid         (link_in_valid[3]),
    .link3_in_head          (link_in_head[3]),
    .link3_in_tail          (link_in_tail[3]),
    .link3_in_vc            (link_in_vc[3]),
    .link3_in_data          (link_in_data[3]),
    .link3_in_credit_valid  (link_in_credit_valid[3]),
    .link3_in_credit_vc     (link_in_credit_vc[3]),
    .link3_in_ready         (link_in_ready[3]),
    .link3_out_valid        (link_out_valid[3]),
    .link3_out_head         (link_out_head[3]),
    .link3_out_tail         (link_out_tail[3]),
    .link3_out_vc           (link_out_vc[3]),
    .link3_out_data         (link_out_data[3]),
    .link3_out_credit_valid (link_out_credit_valid[3]),
    .link3_out_credit_vc    (link_out_credit_vc[3]),
    .link3_out_ready        (link_out_ready[3]),
    .link4_in_valid         (link_in_valid[4]),
    .link4_in_head          (link_in_head[4]),
    .link4_in_tail          (link_in_tail[4]),
    .link4_in_vc            (link_in_vc[4]),
    .link4_in_data          (link_in_data[4]),
    .link4_in_credit_valid  (link_in_credit_valid[4]),
    .link4_in_credit_vc     (link_in_credit_vc[4]),
    .link4_in_ready         (link_in_ready[4]),
    .link4_out_valid        (link_out_valid[4]),
    .link4_out_head         (link_out_head[4]),
    .link4_out_tail         (link_out_tail[4]),
    .link4_out_vc           (link_out_vc[4]),
    .link4_out_data         (link_out_data[4]),
    .link4_out_credit_valid (link_out_credit_valid[4]),
    .link4_out_credit_vc    (link_out_credit_vc[4]),
    .link4_out_ready        (link_out_ready[4]),
    .link5_in_valid         (link_in_valid[5]),
    .link5_in_head          (link_in_head[5]),
    .link5_in_tail          (link_in_tail[5]),
    .link5_in_vc            (link_in_vc[5]),
    .link5_in_data          (link_in_data[5]),
    .link5_in_credit_valid  (link_in_credit_valid[5]),
    .link5_in_credit_vc     (link_in_credit_vc[5]),
    .link5_in_ready         (link_in_ready[5]),
    .link5_out_valid        (link_out_valid[5]),
    .link5_out_head         (link_out_head[5]),
    .link5_out_tail         (link_out_tail[5]),
    .link5_out_vc           (link_out_vc[5]),
    .link5_out_data         (link_out_data[5]),
    .link5_out_credit_valid (link_out_credit_valid[5]),
    .link5_out_credit_vc    (link_out_credit_vc[5]),
    .link5_out_ready        (link_out_ready[5]),
    .host_in_valid          (host_in_valid),
    .host_in_head           (host_in_head),
    .host_in_tail           (host_in_tail),
    .host_in_data           (host_in_data),
    .host_in_ready          (host_in_ready),
    .host_out_valid         (host_out_valid),
    .host_out_head          (host_out_head),
    .host_out_tail          (host_out_tail),
    .host_out_vc            (host_out_vc),
    .host_out_data          (host_out_data),
    .host_out_credit_valid  (host_out_credit_valid),
    .host_out_credit_vc     (host_out_credit_vc),
    .host_out_ready         (host_out_ready),
    .host_qest_0            (host_qest[0]),
    .host_qest_1            (host_qest[1]),
    .host_qest_2            (host_qest[2]),
    .host_qest_3            (host_qest[3]),
    .host_qest_4            (host_qest[4]),
    .host_qest_5            (host_qest[5]),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp)
  );

  // agents
  for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
    gwf_link_partner #(.LINK(k)) u_partner (
      .clk              (clk),
      .judge            (judge),
      .in_valid         (link_in_valid[k]),
      .in_head          (link_in_head[k]),
      .in_tail          (link_in_tail[k]),
      .in_vc            (link_in_vc[k]),
      .in_data          (link_in_data[k]),
      .in_credit_valid  (link_in_credit_valid[k]),
      .in_credit_vc     (link_in_credit_vc[k]),
      .in_ready         (link_in_ready[k]),
      .out_valid        (link_out_valid[k]),
      .out_head         (link_out_head[k]),
      .out_tail         (link_out_tail[k]),
      .out_vc           (link_out_vc[k]),
      .out_data         (link_out_data[k]),
      .out_credit_valid (link_out_credit_valid[k]),
      .out_credit_vc    (link_out_credit_vc[k]),
      .out_ready        (link_out_ready[k])
    );
  end

  gwf_host_engine u_host (
    .clk              (clk),
    .judge            (judge),
    .core_reset_n     (rst_n),
    .in_valid         (host_in_valid),
    .in_head          (host_in_head),
    .in_tail          (host_in_tail),
    .in_data          (host_in_data),
    .in_ready         (host_in_ready),
    .out_valid        (host_out_valid),
    .out_head         (host_out_head),
    .out_tail         (host_out_tail),
    .out_vc           (host_out_vc),
    .out_data         (host_out_data),
    .out_credit_valid (host_out_credit_valid),
    .out_credit_vc    (host_out_credit_vc),
    .out_ready        (host_out_ready)
  );

  // test_mode holds the slave out of reset, so the master goes on with it
  gwf_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn | test_mode),
    .judge     (judge),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // An odd number of tenths keeps every hclk edge off the clk edges (multiples
  // of 80 ps at 0.96 ns), so the edge counts of the latency table are exact.
  initial begin
    hclk_phase_ns = 0.1 * real'(2 * rand_below(9) + 1);
    #(hclk_phase_ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // cycle count; at a rising edge it numbers the cycle that just ended
  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // last cycle that ended with the core reset pin low
  longint core_reset_seen = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= cycle;
    end
  end

  //--------------------------------------------------------------------------
  // failures
  //--------------------------------------------------------------------------

  int bench_errors = 0;

  function automatic void fail(string what);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("BENCH FAIL %0t ns cycle %0d: %s", $time, cycle, what);
    end
  endfunction

  //--------------------------------------------------------------------------
  // deterministic stimulus random numbers
  //--------------------------------------------------------------------------

  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] mix64(logic [63:0] z);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int rand_below(int n);
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    return int'(mix64(rng_state) % 64'(n));
  endfunction

  //--------------------------------------------------------------------------
  // flit payloads: bits 95:64 packet id, 103:96 flit number, 111:104 length,
  // 115:112 source, 117:116 source VC; the rest is a pattern of id and number
  //--------------------------------------------------------------------------

  function automatic logic [255:0] pattern(int id, int seq);
    /*verilator no_inline_task*/
    logic [255:0] p;
    for (int w = 0; w < 4; w++) begin
      p[64*w +: 64] = mix64({32'(id), 24'(seq), 8'(w)});
    end
    return p;
  endfunction

  function automatic logic [255:0] body_data(int id, int seq, int len, int src, int vc);
    /*verilator no_inline_task*/
    logic [255:0] d;
    d = pattern(id, seq);
    d[95:64] = 32'(id);
    d[103:96] = 8'(seq);
    d[111:104] = 8'(len);
    d[115:112] = 4'(src);
    d[117:116] = 2'(vc);
    return d;
  endfunction

  function automatic logic [255:0] head_data(int id, int len, int src, int vc, int dest, int inter,
                                             bit decided, bit nonmin, int port, int out_vc);
    /*verilator no_inline_task*/
    logic [255:0] d;
    d = body_data(id, 0, len, src, vc);
    d[31:0] = 32'd0;
    d[F_DEST_LO +: 8] = 8'(dest);
    d[F_INTER_LO +: 8] = 8'(inter);
    d[F_DECIDED] = decided;
    d[F_NONMIN] = nonmin;
    d[F_PORT_LO +: 3] = 3'(port);
    d[F_OUTVC_LO +: 2] = 2'(out_vc);
    return d;
  endfunction

  function automatic logic [255:0] control_data(int id, int index, int estimate, int port);
    /*verilator no_inline_task*/
    logic [255:0] d;
    d = body_data(id, 0, 1, 7, 0);
    d[31:0] = 32'd0;
    d[F_CONTROL] = 1'b1;
    d[F_PORT_LO +: 3] = 3'(port);
    d[F_INDEX_LO +: 6] = 6'(index);
    d[39:38] = 2'd0;
    d[F_EST_LO +: 12] = 12'(estimate);
    return d;
  endfunction

  //--------------------------------------------------------------------------
  // route tables of the test network
  //--------------------------------------------------------------------------

  // endpoints 0 to 63 are in our group, the rest behind global link (e % 64)
  function automatic route_t test_route(int slice, int endpoint);
    /*verilator no_inline_task*/
    route_t r;
    int g;
    int local_ports [5] = '{0, 1, 2, 3, 6};
    if (endpoint < 64) begin
      r.port = 3'(local_ports[endpoint % 5]);
      r.hops = (r.port == 3'(HOST_PORT)) ? 3'd1 : 3'(1 + endpoint % 2);
      r.global_link = 6'(endpoint % 64);
      r.remote = 1'b0;
    end else begin
      g = endpoint % 64;
      r.global_link = 6'(g);
      r.remote = 1'b1;
      r.hops = 3'(2 + (endpoint / 64 + g) % 5);
      if (g % 8 == 4) begin
        r.port = 3'd4;
      end else if (g % 8 == 5) begin
        r.port = 3'd5;
      end else begin
        r.port = 3'(g % 4);
      end
    end
    if (int'(r.port) == slice) begin
      r.port = (slice < 4) ? 3'((slice + 1) % 4) : 3'(9 - slice);
    end
    return r;
  endfunction

  logic [31:0] route_word [NUM_LINKS][256];
  bit          route_known [NUM_LINKS][256];

  //--------------------------------------------------------------------------
  // register access
  //--------------------------------------------------------------------------

  localparam logic [15:0] TOP_ID = 16'h6000;
  localparam logic [15:0] TOP_CTRL = 16'h6004;
  localparam logic [15:0] TOP_FILTER = 16'h6008;
  localparam logic [15:0] TOP_OWN_GLOBAL = 16'h600C;
  localparam logic [15:0] TOP_BIST_STATUS = 16'h6010;
  localparam logic [15:0] TOP_BIST_CYCLES = 16'h6014;
  localparam logic [15:0] TOP_BIST_FAIL0 = 16'h6018;
  localparam logic [15:0] TOP_BIST_FAIL1 = 16'h601C;
  localparam logic [15:0] TOP_STAMP = 16'h6020;
  localparam logic [15:0] TOP_QEST0 = 16'h6024;

  function automatic logic [15:0] slice_address(int slice, logic [9:0] word);
    return 16'((slice << 12) | (int'(word) << 2));
  endfunction

  // shadow of configuration that the model needs
  logic [15:0] bias [NUM_LINKS];
  logic [15:0] age_limit [NUM_LINKS];
  logic [15:0] lfsr [NUM_LINKS];
  bit          lfsr_exact [NUM_LINKS];
  logic [5:0]  own_index [2];
  bit          own_enable = 1'b0;
  int          filter_weight = 3;

  bit last_error = 1'b0;

  task automatic reg_write(logic [15:0] address, logic [31:0] data, bit expect_error = 1'b0);
    bit error;
    bit aborted;
    logic [31:0] unused;
    ahb_access(1'b1, address, data, 3'd2, unused, error, aborted);
    last_error = error;
    if (error != expect_error) begin
      fail($sformatf("write 0x%08x to 0x%04x answered %s", data, address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, 32'd0, 3'd2, data, error, aborted);
    if (error != expect_error) begin
      fail($sformatf("read of 0x%04x answered %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s at 0x%04x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, address, data,
                     value, mask));
    end
  endtask

  task automatic write_route(int slice, int endpoint, logic [31:0] word);
    reg_write(slice_address(slice, 10'(endpoint)), word);
    if (!last_error) begin
      route_word[slice][endpoint] = word;
      route_known[slice][endpoint] = 1'b1;
    end
  endtask

  task automatic program_routes(int slice, int first, int last);
    for (int e = first; e <= last; e++) begin
      write_route(slice, e, route_encode(test_route(slice, e), 19'(mix64(64'(slice * 256 + e)))));
    end
  endtask

  task automatic set_bias(int slice, logic [15:0] value);
    reg_write(slice_address(slice, A_BIAS), 32'(value));
    bias[slice] = value;
  endtask

  task automatic set_age_limit(int slice, logic [15:0] value);
    reg_write(slice_address(slice, A_AGE_LIMIT), 32'(value));
    age_limit[slice] = value;
  endtask

  task automatic set_lfsr(int slice, logic [15:0] value);
    reg_write(slice_address(slice, A_LFSR), 32'(value));
    lfsr[slice] = lfsr_load(value);
    lfsr_exact[slice] = 1'b1;
  endtask

  task automatic set_enable(int slice, bit on);
    reg_write(slice_address(slice, A_CTRL), 32'(on));
  endtask

  task automatic set_own_global(logic [5:0] index4, logic [5:0] index5, bit on);
    reg_write(TOP_OWN_GLOBAL, {15'd0, on, 2'd0, index5, 2'd0, index4});
    own_index[0] = index4;
    own_index[1] = index5;
    own_enable = on;
  endtask

  function automatic void config_reset_values();
    for (int s = 0; s < NUM_LINKS; s++) begin
      bias[s] = 16'd0;
      age_limit[s] = 16'h0400;
      lfsr[s] = 16'hACE1;
      lfsr_exact[s] = 1'b1;
    end
    own_enable = 1'b0;
    own_index[0] = 6'd0;
    own_index[1] = 6'd0;
    filter_weight = 3;
  endfunction

  //--------------------------------------------------------------------------
  // scoreboard
  //--------------------------------------------------------------------------

  class packet_c;
    int           id;
    int           src;
    int           in_vc;
    int           len;
    int           received;
    int           uncertain;
    longint       arrival;
    logic [7:0]   x;
    logic [15:0]  bias;
    logic [15:0]  age_limit;
    logic [255:0] head;
    bit           control;
    bit           from_host;
    int           state;
    int           out_port;
    int           out_vc;
    int           out_seq;
    longint       out_time;
    longint       tail_time;
    bit           cut_ok;
    bit           lost_ok;
    int           lost_ports;
    bit           drop_expected;
    longint       flow_index;
    decision_t    decision;
  endclass

  packet_c packets [int];
  int      next_id = 1;
  int      live_packets = 0;
  int      in_open [NUM_PORTS][NUM_VC];
  int      out_open [NUM_PORTS][NUM_VC];
  longint  flow_count [NUM_PORTS][NUM_VC];
  longint  flow_last [longint];
  int      expected_drops [NUM_LINKS];
  longint  last_control_in [NUM_LINKS];
  int      unstable_ports = 0;
  longint  delivered_flits = 0;
  longint  delivered_packets = 0;

  // data flits that our receivers discard, as seen at the pins
  typedef struct {
    int     link;
    int     vc;
    longint at;
  } discard_t;
  discard_t discards [$];

  // per-output flit counts for throughput and shares
  bit      window_on = 1'b0;
  longint  window_flits [NUM_PORTS];
  longint  window_control [NUM_PORTS];
  int      expected_out_drops [NUM_PORTS];
  longint  window_share [NUM_PORTS][NUM_PORTS];
  int      order_port = -1;
  int      order_log [$];

  // congestion updates as seen at the pins
  typedef struct {
    int         index;
    longint     arrival;
    longint     due;
    int         lane;
    logic [11:0] value;
  } update_t;
  update_t history [$];

  typedef struct {
    int         which;
    longint     at;
    logic [11:0] value;
  } sample_t;
  sample_t qest_samples [$];
  logic [11:0] qest_last [2];

  function automatic void scoreboard_reset();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        in_open[p][v] = 0;
        out_open[p][v] = 0;
      end
    end
    history.delete();
    for (int k = 0; k < NUM_LINKS; k++) begin
      last_control_in[k] = -1000;
    end
  endfunction

  function automatic void forgive_in_flight(int ports);
    foreach (packets[id]) begin
      if (packets[id].state != 2) begin
        packets[id].lost_ports |= ports;
        if (ports == '1) begin
          packets[id].lost_ok = 1'b1;
        end
      end
    end
  endfunction

  function automatic int possible_ports(packet_c p);
    int mask;
    route_t r;
    if (p.from_host) begin
      return 1 << int'(p.head[F_PORT_LO +: 3]);
    end
    mask = 0;
    if (route_known[p.src][p.head[F_DEST_LO +: 8]]) begin
      mask |= 1 << int'(route_decode(route_word[p.src][p.head[F_DEST_LO +: 8]]).port);
    end
    if (route_known[p.src][p.head[F_INTER_LO +: 8]]) begin
      mask |= 1 << int'(route_decode(route_word[p.src][p.head[F_INTER_LO +: 8]]).port);
    end
    if (route_known[p.src][p.x]) begin
      mask |= 1 << int'(route_decode(route_word[p.src][p.x]).port);
    end
    return mask;
  endfunction

  function automatic bit excused(packet_c p);
    return p.lost_ok || p.drop_expected || ((possible_ports(p) & p.lost_ports) != 0);
  endfunction

  // estimate states a decision may see: ok=0 is never written or stale
  function automatic void estimate_states(int g, longint first, longint last, logic [15:0] limit,
                                          ref bit ok [$], ref logic [11:0] value [$]);
    int base;
    longint base_key;
    longint key;
    ok.delete();
    value.delete();
    base = -1;
    base_key = -1;
    for (int i = 0; i < history.size(); i++) begin
      key = history[i].arrival * 8 + 64'(7 - history[i].lane);
      if (history[i].index == g && history[i].due <= first && key > base_key) begin
        base = i;
        base_key = key;
      end
    end
    if (base < 0) begin
      ok.push_back(1'b0);
      value.push_back(12'd0);
    end
    for (int i = 0; i < history.size(); i++) begin
      key = history[i].arrival * 8 + 64'(7 - history[i].lane);
      if (history[i].index == g && (i == base || (key > base_key && history[i].arrival + 3 <= last))) begin
        longint young;
        longint old;
        young = first - history[i].arrival - 6;
        old = last - history[i].arrival;
        if (old > longint'(limit)) begin
          ok.push_back(1'b0);
          value.push_back(12'd0);
        end
        if (young <= longint'(limit)) begin
          ok.push_back(1'b1);
          value.push_back(history[i].value);
        end
      end
    end
    if (own_enable && (6'(g) == own_index[0] || 6'(g) == own_index[1])) begin
      int which;
      which = (6'(g) == own_index[0]) ? 0 : 1;
      for (int i = 0; i < qest_samples.size(); i++) begin
        if (qest_samples[i].which == which && qest_samples[i].at <= last && qest_samples[i].at + 64 >= first) begin
          ok.push_back(1'b1);
          value.push_back(qest_samples[i].value);
        end
      end
    end
  endfunction

  // every decision the model allows for a head leaving at cycle out_time
  function automatic void allowed_decisions(packet_c p, longint out_time, ref decision_t allowed [$]);
    route_t target;
    route_t dest_route;
    route_t x_route;
    logic [7:0] dest;
    logic [7:0] inter;
    bit dest_ok [$];
    logic [11:0] dest_value [$];
    bit x_ok [$];
    logic [11:0] x_value [$];
    longint first;
    longint last;
    allowed.delete();
    dest = p.head[F_DEST_LO +: 8];
    inter = p.head[F_INTER_LO +: 8];
    target = route_decode(route_word[p.src][(p.head[F_DECIDED] && p.head[F_NONMIN]) ? inter : dest]);
    dest_route = route_decode(route_word[p.src][dest]);
    x_route = route_decode(route_word[p.src][p.x]);
    if (!route_known[p.src][p.x]) begin
      x_route.remote = 1'b0;
    end
    first = p.arrival + 1;
    last = out_time - 11;
    estimate_states(int'(dest_route.global_link), first, last, p.age_limit, dest_ok, dest_value);
    estimate_states(int'(x_route.global_link), first, last, p.age_limit, x_ok, x_value);
    foreach (dest_ok[i]) begin
      foreach (x_ok[j]) begin
        allowed.push_back(decide(p.head, target, dest_route, x_route, p.x, dest_ok[i], dest_value[i],
                                 x_ok[j], x_value[j], p.bias));
      end
    end
  endfunction

  // flits into the forwarder
  // A flit sent in a cycle in which our receiver's ready is low may be taken or discarded.
  function automatic void ingress(int port, logic head, logic tail, logic [1:0] vc, logic [255:0] data,
                                  bit ready_low);
    packet_c p;
    int id;
    if (head && tail && data[F_CONTROL]) begin
      if (port == HOST_PORT) begin
        p = new();
        p.id = int'(data[95:64]);
        p.src = port;
        p.len = 1;
        p.received = 1;
        p.control = 1'b1;
        p.from_host = 1'b1;
        p.head = data;
        p.arrival = cycle;
        p.lost_ports = unstable_ports;
        packets[p.id] = p;
        live_packets++;
      end else begin
        update_t u;
        u.arrival = cycle;
        u.lane = port;
        u.value = data[F_EST_LO +: 12];
        u.due = cycle + UPDATE_VISIBLE;
        u.index = int'(data[F_INDEX_LO +: 6]);
        if (cycle - last_control_in[port] < CONTROL_SPACING) begin
          u.due = cycle + 64;
        end
        last_control_in[port] = cycle;
        history.push_back(u);
        if (history.size() > 4000) begin
          history.delete(0);
        end
      end
      return;
    end
    if (head) begin
      id = int'(data[95:64]);
      p = new();
      p.id = id;
      p.src = port;
      p.in_vc = (port == HOST_PORT) ? int'(data[F_OUTVC_LO +: 2]) : int'(vc);
      p.len = int'(data[111:104]);
      p.received = 1;
      p.arrival = cycle;
      p.head = data;
      p.from_host = (port == HOST_PORT);
      p.lost_ports = unstable_ports;
      p.lost_ok = ready_low;
      p.cut_ok = ready_low;
      p.flow_index = flow_count[port][p.in_vc]++;
      if (port != HOST_PORT) begin
        p.bias = bias[port];
        p.age_limit = age_limit[port];
        if (tail) begin
          p.drop_expected = 1'b1;
          expected_drops[port]++;
          discards.push_back('{link: port, vc: int'(vc), at: cycle});
          lfsr_exact[port] = 1'b0;
        end else begin
          p.x = lfsr[port][7:0];
          lfsr[port] = lfsr_next(lfsr[port]);
        end
      end
      if (packets.exists(id)) begin
        fail($sformatf("bench reused packet id %0d", id));
      end
      packets[id] = p;
      if (!p.drop_expected) begin
        live_packets++;
        in_open[port][p.in_vc] = tail ? 0 : id;
      end
      return;
    end
    id = in_open[port][(port == HOST_PORT) ? 0 : int'(vc)];
    if (port == HOST_PORT) begin
      id = int'(data[95:64]);
      if (!packets.exists(id)) begin
        fail("host body flit without a packet");
        return;
      end
    end
    if (id == 0) begin
      if (port != HOST_PORT) begin
        expected_drops[port]++;
        discards.push_back('{link: port, vc: int'(vc), at: cycle});
      end
      return;
    end
    p = packets[id];
    p.received++;
    if (ready_low) begin
      p.uncertain++;
    end
    if (tail) begin
      in_open[port][p.in_vc] = 0;
    end
  endfunction

  // packets whose input link went down with an open packet
  function automatic void cut_open_packets(int port);
    for (int v = 0; v < NUM_VC; v++) begin
      if (in_open[port][v] != 0) begin
        packets[in_open[port][v]].cut_ok = 1'b1;
        in_open[port][v] = 0;
      end
    end
  endfunction

  function automatic void finish_packet(packet_c p, int port);
    p.state = 2;
    p.tail_time = cycle;
    live_packets--;
    delivered_packets++;
  endfunction

  // flits out of the forwarder
  function automatic void egress(int port, logic head, logic tail, logic [1:0] vc, logic [255:0] data);
    packet_c p;
    int id;
    delivered_flits++;
    if (window_on) begin
      window_flits[port]++;
    end
    if (head && tail && data[F_CONTROL]) begin
      id = int'(data[95:64]);
      if (!packets.exists(id) || !packets[id].control) begin
        fail($sformatf("unknown control flit on output %0d", port));
        return;
      end
      p = packets[id];
      if (window_on) begin
        window_control[port]++;
      end
      if (p.state != 0) begin
        fail($sformatf("control flit %0d delivered twice", id));
      end else if (int'(p.head[F_PORT_LO +: 3]) != port) begin
        fail($sformatf("control flit %0d for output %0d left on %0d", id, p.head[F_PORT_LO +: 3], port));
      end else if (data != p.head) begin
        fail($sformatf("control flit %0d data changed", id));
      end
      if (p.state == 0) begin
        finish_packet(p, port);
      end
      return;
    end
    if (head) begin
      decision_t allowed [$];
      int expect_vc;
      bit matched;
      logic [255:0] expected;
      logic [255:0] mask;
      longint key;
      id = int'(data[95:64]);
      if (!packets.exists(id)) begin
        fail($sformatf("unknown head 0x%08x on output %0d VC %0d", id, port, vc));
        return;
      end
      p = packets[id];
      if (p.drop_expected) begin
        fail($sformatf("packet %0d should have been discarded but left on output %0d", id, port));
        return;
      end
      if (p.state != 0) begin
        fail($sformatf("packet %0d head delivered twice", id));
        return;
      end
      if (out_open[port][vc] != 0) begin
        fail($sformatf("head of %0d on output %0d VC %0d while packet %0d still owns it", id, port, vc,
                       out_open[port][vc]));
      end
      if (window_on) begin
        window_share[port][p.src]++;
        if (port == order_port) begin
          order_log.push_back(p.src);
        end
      end
      if (p.from_host) begin
        if (port != int'(p.head[F_PORT_LO +: 3]) || vc != p.head[F_OUTVC_LO +: 2]) begin
          fail($sformatf("host packet %0d for output %0d VC %0d left on %0d VC %0d", id,
                         p.head[F_PORT_LO +: 3], p.head[F_OUTVC_LO +: 2], port, vc));
        end
        if (data != p.head) begin
          fail($sformatf("host packet %0d head changed", id));
        end
        p.decision.port = port;
      end else begin
        allowed_decisions(p, cycle, allowed);
        matched = 1'b0;
        foreach (allowed[i]) begin
          if (!matched && allowed[i].port == port) begin
            expected = head_rewrite(p.head, allowed[i]);
            mask = head_compare_mask(allowed[i]);
            if ((expected & mask) == (data & mask)) begin
              matched = 1'b1;
              p.decision = allowed[i];
            end
          end
        end
        if (!matched) begin
          string options;
          options = "";
          foreach (allowed[i]) begin
            options = {options, $sformatf(" port %0d nonmin %0d inter %0d;", allowed[i].port,
                                          allowed[i].nonmin_field, allowed[i].inter)};
          end
          fail($sformatf("packet %0d from link %0d VC %0d (dest %0d, X %0d) left on output %0d with head bits 17:8 = 0x%03x; the model allows%s",
                         id, p.src, p.in_vc, p.head[7:0], p.x, port, data[17:8], options));
        end
        expect_vc = int'(output_vc(p.src, p.in_vc, port));
        if (int'(vc) != expect_vc) begin
          fail($sformatf("packet %0d from link %0d VC %0d left on output %0d VC %0d, expected VC %0d", id,
                         p.src, p.in_vc, port, vc, expect_vc));
        end
      end
      key = p.src * 64 + p.in_vc * 8 + port;
      if (flow_last.exists(key) && flow_last[key] >= p.flow_index) begin
        fail($sformatf("packet %0d from port %0d VC %0d overtook an earlier packet on output %0d", id,
                       p.src, p.in_vc, port));
      end
      flow_last[key] = p.flow_index;
      p.out_port = port;
      p.out_vc = int'(vc);
      p.out_time = cycle;
      p.out_seq = 1;
      p.state = 1;
      out_open[port][vc] = id;
      if (tail) begin
        if (!p.cut_ok || p.received != 1) begin
          fail($sformatf("packet %0d head left with its tail bit set", id));
        end
        expected_out_drops[port]++;
        out_open[port][vc] = 0;
        finish_packet(p, port);
      end
      return;
    end

    // body or tail
    id = out_open[port][vc];
    if (id == 0) begin
      fail($sformatf("body flit on output %0d VC %0d without an open packet", port, vc));
      return;
    end
    p = packets[id];
    if (window_on) begin
      window_share[port][p.src]++;
      if (port == order_port) begin
        order_log.push_back(p.src);
      end
    end
    if (data == '0 && tail && p.cut_ok && p.out_seq <= p.received && p.out_seq >= p.received - p.uncertain) begin
      out_open[port][vc] = 0;
      finish_packet(p, port);
      return;
    end
    if (data != body_data(id, p.out_seq, p.len, p.src == HOST_PORT ? 6 : p.src,
                          p.src == HOST_PORT ? 0 : p.in_vc)) begin
      fail($sformatf("packet %0d from port %0d VC %0d flit %0d data differs on output %0d (flit id %0d number %0d, tail %0d, received %0d, cut %0d)",
                     id, p.src, p.in_vc, p.out_seq, port, data[95:64], data[103:96], tail, p.received, p.cut_ok));
    end
    if (tail && p.out_seq != p.len - 1
        && !(p.cut_ok && p.out_seq <= p.received - 1 && p.out_seq >= p.received - 1 - p.uncertain)) begin
      fail($sformatf("packet %0d from port %0d VC %0d ended early on output %0d at flit %0d of %0d (received %0d, cut %0d)",
                     id, p.src, p.in_vc, port, p.out_seq, p.len, p.received, p.cut_ok));
    end
    if (!tail && p.out_seq == p.len - 1) begin
      fail($sformatf("packet %0d last flit without its tail bit", id));
    end
    p.out_seq++;
    if (tail) begin
      out_open[port][vc] = 0;
      finish_packet(p, port);
    end
  endfunction

  // A link that goes down cuts the packets open on its input and forgives
  // those in flight toward its output, until it has been up for 64 cycles.
  bit     link_was_up [NUM_LINKS];
  longint link_up_at [NUM_LINKS];

  function automatic void link_state(int k, bit up);
    if (link_was_up[k] && !up) begin
      cut_open_packets(k);
      forgive_in_flight(1 << k);
      foreach (packets[id]) begin
        if (packets[id].src == k && packets[id].arrival >= cycle - 3 && packets[id].state == 0) begin
          packets[id].lost_ok = 1'b1;
        end
      end
      for (int v = 0; v < NUM_VC; v++) begin
        out_open[k][v] = 0;
      end
      unstable_ports |= 1 << k;
    end
    if (!link_was_up[k] && up) begin
      link_up_at[k] = cycle;
    end
    if (up && cycle - link_up_at[k] == 64) begin
      unstable_ports &= ~(1 << k);
    end
    link_was_up[k] = up;
  endfunction

  // pin monitors
  int link_count = NUM_LINKS;
  longint host_accepted = 0;
  longint host_idle_cycles = 0;

  always @(posedge clk) begin
    if (judge) begin
      for (int k = 0; k < link_count; k++) begin
        if (link_in_valid[k]) begin
          ingress(k, link_in_head[k], link_in_tail[k], link_in_vc[k], link_in_data[k], !link_out_ready[k]);
        end
      end
      if (host_in_valid && host_in_ready) begin
        ingress(HOST_PORT, host_in_head, host_in_tail, 2'd0, host_in_data, 1'b0);
        host_accepted++;
      end
      if (window_on && !host_in_valid) begin
        host_idle_cycles++;
      end
      for (int k = 0; k < link_count; k++) begin
        if (link_out_valid[k] && link_in_ready[k]) begin
          egress(k, link_out_head[k], link_out_tail[k], link_out_vc[k], link_out_data[k]);
        end
      end
      if (host_out_valid && host_out_ready) begin
        egress(HOST_PORT, host_out_head, host_out_tail, host_out_vc, host_out_data);
      end
      for (int k = 0; k < link_count; k++) begin
        link_state(k, link_out_ready[k] && link_in_ready[k]);
      end
      for (int w = 0; w < 2; w++) begin
        if (qest_last[w] != host_qest[4 + w] || cycle % 32 == 0) begin
          qest_samples.push_back('{which: w, at: cycle, value: host_qest[4 + w]});
          if (qest_samples.size() > 512) begin
            qest_samples.delete(0);
          end
        end
        qest_last[w] = host_qest[4 + w];
      end
    end
  end

  // pin trace for debugging: +trace_from=<cycle> +trace_to=<cycle>
  longint trace_from = -1;
  longint trace_to = -1;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (link_in_valid[k]) begin
          $display("trace %0d in%0d  %s%s vc %0d id %0d flit %0d", cycle, k, link_in_head[k] ? "H" : "-",
                   link_in_tail[k] ? "T" : "-", link_in_vc[k], link_in_data[k][95:64], link_in_data[k][103:96]);
        end
        if (link_out_valid[k]) begin
          $display("trace %0d out%0d %s%s vc %0d id %0d flit %0d", cycle, k, link_out_head[k] ? "H" : "-",
                   link_out_tail[k] ? "T" : "-", link_out_vc[k], link_out_data[k][95:64], link_out_data[k][103:96]);
        end
        if (link_in_credit_valid[k]) begin
          $display("trace %0d credit to dut link %0d vc %0d", cycle, k, link_in_credit_vc[k]);
        end
        if (link_out_credit_valid[k]) begin
          $display("trace %0d credit from dut link %0d vc %0d", cycle, k, link_out_credit_vc[k]);
        end
      end
      if (host_in_valid && host_in_ready) begin
        $display("trace %0d in6  %s%s id %0d flit %0d", cycle, host_in_head ? "H" : "-", host_in_tail ? "T" : "-",
                 host_in_data[95:64], host_in_data[103:96]);
      end
      if (host_out_valid) begin
        $display("trace %0d out6 %s%s vc %0d id %0d flit %0d", cycle, host_out_head ? "H" : "-",
                 host_out_tail ? "T" : "-", host_out_vc, host_out_data[95:64], host_out_data[103:96]);
      end
      for (int k = 0; k < NUM_LINKS; k++) begin
        $write("%0d%0d ", link_in_ready[k], link_out_ready[k]);
      end
      $display("ready at %0d", cycle);
    end
  end

  // credit pulses on our link outputs, for the receive-side latency checks
  typedef struct {
    int     link;
    int     vc;
    longint at;
  } credit_event_t;
  credit_event_t credit_times [$];
  always @(posedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (link_out_credit_valid[k]) begin
        credit_times.push_back('{link: k, vc: int'(link_out_credit_vc[k]), at: cycle});
        if (credit_times.size() > 256) begin
          credit_times.delete(0);
        end
      end
    end
  end

  // a receiver raises ready no sooner than 16 cycles after it fell
  longint ready_fell [NUM_LINKS];
  logic   ready_seen [NUM_LINKS];
  always @(posedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (judge && ready_seen[k] && !link_out_ready[k]) begin
        ready_fell[k] <= cycle;
      end
      if (judge && !ready_seen[k] && link_out_ready[k] && cycle - ready_fell[k] < READY_HOLDOFF) begin
        fail($sformatf("link %0d ready rose %0d cycles after it fell", k, cycle - ready_fell[k]));
      end
      ready_seen[k] <= link_out_ready[k];
    end
  end

  // Once either ready of a link falls, its output sends nothing past a few
  // cycles of pipeline until the partner's ready has fallen and risen again
  // and our own ready is high.
  bit     link_quiet [NUM_LINKS];
  bit     partner_fell [NUM_LINKS];
  bit     pins_up [NUM_LINKS];
  longint quiet_from [NUM_LINKS];
  always @(posedge clk) begin
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (!judge) begin
        link_quiet[k] = 1'b0;
      end else if (link_quiet[k]) begin
        partner_fell[k] |= !link_in_ready[k];
        if (partner_fell[k] && link_in_ready[k] && link_out_ready[k]) begin
          link_quiet[k] = 1'b0;
        end else if (link_out_valid[k] && cycle - quiet_from[k] > 4) begin
          fail($sformatf("link %0d sent a flit before the partner's ready fell and rose again", k));
        end
      end else if (pins_up[k] && !(link_in_ready[k] && link_out_ready[k])) begin
        link_quiet[k] = 1'b1;
        partner_fell[k] = !link_in_ready[k];
        quiet_from[k] = cycle;
      end
      pins_up[k] = link_in_ready[k] && link_out_ready[k];
    end
  end

  //--------------------------------------------------------------------------
  // agents by index
  //--------------------------------------------------------------------------

  function automatic void partner_push(int k, int vc, flit_t f);
    case (k)
      0: g_link[0].u_partner.push(vc, f);
      1: g_link[1].u_partner.push(vc, f);
      2: g_link[2].u_partner.push(vc, f);
      3: g_link[3].u_partner.push(vc, f);
      4: g_link[4].u_partner.push(vc, f);
      default: g_link[5].u_partner.push(vc, f);
    endcase
  endfunction

  function automatic void partner_push_control(int k, flit_t f);
    case (k)
      0: g_link[0].u_partner.push_control(f);
      1: g_link[1].u_partner.push_control(f);
      2: g_link[2].u_partner.push_control(f);
      3: g_link[3].u_partner.push_control(f);
      4: g_link[4].u_partner.push_control(f);
      default: g_link[5].u_partner.push_control(f);
    endcase
  endfunction

  function automatic int source_queued(int k);
    case (k)
      0: return g_link[0].u_partner.queued();
      1: return g_link[1].u_partner.queued();
      2: return g_link[2].u_partner.queued();
      3: return g_link[3].u_partner.queued();
      4: return g_link[4].u_partner.queued();
      5: return g_link[5].u_partner.queued();
      default: return u_host.queued();
    endcase
  endfunction

  function automatic int source_vc_queued(int k, int vc);
    case (k)
      0: return g_link[0].u_partner.depth(vc);
      1: return g_link[1].u_partner.depth(vc);
      2: return g_link[2].u_partner.depth(vc);
      3: return g_link[3].u_partner.depth(vc);
      4: return g_link[4].u_partner.depth(vc);
      5: return g_link[5].u_partner.depth(vc);
      default: return u_host.queued();
    endcase
  endfunction

  function automatic void set_stall(int port, bit on);
    case (port)
      0: g_link[0].u_partner.u_receiver.stall = on;
      1: g_link[1].u_partner.u_receiver.stall = on;
      2: g_link[2].u_partner.u_receiver.stall = on;
      3: g_link[3].u_partner.u_receiver.stall = on;
      4: g_link[4].u_partner.u_receiver.stall = on;
      5: g_link[5].u_partner.u_receiver.stall = on;
      default: u_host.u_receiver.stall = on;
    endcase
  endfunction

  function automatic int held_flits(int port, int vc);
    case (port)
      0: return g_link[0].u_partner.u_receiver.occupancy[vc];
      1: return g_link[1].u_partner.u_receiver.occupancy[vc];
      2: return g_link[2].u_partner.u_receiver.occupancy[vc];
      3: return g_link[3].u_partner.u_receiver.occupancy[vc];
      4: return g_link[4].u_partner.u_receiver.occupancy[vc];
      5: return g_link[5].u_partner.u_receiver.occupancy[vc];
      default: return u_host.u_receiver.occupancy[vc];
    endcase
  endfunction

  function automatic bit sender_full(int k);
    case (k)
      0: return g_link[0].u_partner.full_credits();
      1: return g_link[1].u_partner.full_credits();
      2: return g_link[2].u_partner.full_credits();
      3: return g_link[3].u_partner.full_credits();
      4: return g_link[4].u_partner.full_credits();
      default: return g_link[5].u_partner.full_credits();
    endcase
  endfunction

  function automatic int partner_drops(int port);
    case (port)
      0: return g_link[0].u_partner.u_receiver.drops;
      1: return g_link[1].u_partner.u_receiver.drops;
      2: return g_link[2].u_partner.u_receiver.drops;
      3: return g_link[3].u_partner.u_receiver.drops;
      4: return g_link[4].u_partner.u_receiver.drops;
      5: return g_link[5].u_partner.u_receiver.drops;
      default: return u_host.u_receiver.drops;
    endcase
  endfunction

  function automatic void partner_enable(int k, bit on);
    case (k)
      0: g_link[0].u_partner.enable = on;
      1: g_link[1].u_partner.enable = on;
      2: g_link[2].u_partner.enable = on;
      3: g_link[3].u_partner.enable = on;
      4: g_link[4].u_partner.enable = on;
      default: g_link[5].u_partner.enable = on;
    endcase
  endfunction

  function automatic int partner_credits(int k, int vc);
    case (k)
      0: return g_link[0].u_partner.credits[vc];
      1: return g_link[1].u_partner.credits[vc];
      2: return g_link[2].u_partner.credits[vc];
      3: return g_link[3].u_partner.credits[vc];
      4: return g_link[4].u_partner.credits[vc];
      default: return g_link[5].u_partner.credits[vc];
    endcase
  endfunction

  function automatic int partner_cuts(int k);
    case (k)
      0: return g_link[0].u_partner.cut_packets;
      1: return g_link[1].u_partner.cut_packets;
      2: return g_link[2].u_partner.cut_packets;
      3: return g_link[3].u_partner.cut_packets;
      4: return g_link[4].u_partner.cut_packets;
      default: return g_link[5].u_partner.cut_packets;
    endcase
  endfunction

  function automatic void partner_reset(int k, bit on);
    case (k)
      0: g_link[0].u_partner.nic_reset = on;
      1: g_link[1].u_partner.nic_reset = on;
      2: g_link[2].u_partner.nic_reset = on;
      3: g_link[3].u_partner.nic_reset = on;
      4: g_link[4].u_partner.nic_reset = on;
      default: g_link[5].u_partner.nic_reset = on;
    endcase
  endfunction

  function automatic int agent_errors();
    return g_link[0].u_partner.errors + g_link[0].u_partner.u_receiver.errors
         + g_link[1].u_partner.errors + g_link[1].u_partner.u_receiver.errors
         + g_link[2].u_partner.errors + g_link[2].u_partner.u_receiver.errors
         + g_link[3].u_partner.errors + g_link[3].u_partner.u_receiver.errors
         + g_link[4].u_partner.errors + g_link[4].u_partner.u_receiver.errors
         + g_link[5].u_partner.errors + g_link[5].u_partner.u_receiver.errors
         + u_host.u_receiver.errors + u_ahb.errors;
  endfunction

  //--------------------------------------------------------------------------
  // packet generation
  //--------------------------------------------------------------------------

  // endpoints of slice s whose route leaves on port o
  int dests [NUM_LINKS][8][128];
  int dest_count [NUM_LINKS][8];

  function automatic void index_routes();
    for (int s = 0; s < NUM_LINKS; s++) begin
      for (int o = 0; o < 8; o++) begin
        dest_count[s][o] = 0;
      end
      for (int e = 0; e < 128; e++) begin
        if (route_known[s][e]) begin
          int o;
          o = int'(route_decode(route_word[s][e]).port);
          dests[s][o][dest_count[s][o]] = e;
          dest_count[s][o]++;
        end
      end
    end
  endfunction

  function automatic int pick_dest(int s, int o);
    if (dest_count[s][o] == 0) begin
      fail($sformatf("bench: no programmed endpoint of slice %0d leaves on port %0d", s, o));
      return 0;
    end
    return dests[s][o][rand_below(dest_count[s][o])];
  endfunction

  // kinds of head: 0 undecided, 1 decided minimal, 2 decided non-minimal through an intermediate
  function automatic int send_packet(int src, int vc, int len, int kind, int dest, int inter);
    int id;
    flit_t f;
    id = next_id++;
    for (int i = 0; i < len; i++) begin
      f.head = (i == 0);
      f.tail = (i == len - 1);
      f.vc = 2'(vc);
      if (i == 0) begin
        f.data = head_data(id, len, src, vc, dest, inter, kind != 0, kind == 2, 0, 0);
      end else begin
        f.data = body_data(id, i, len, src, vc);
      end
      partner_push(src, vc, f);
    end
    return id;
  endfunction

  function automatic int send_routed(int src, int vc, int len, int kind, int out);
    int dest;
    int inter;
    if (kind == 2) begin
      inter = pick_dest(src, out);
      dest = rand_below(256);
    end else begin
      dest = pick_dest(src, out);
      inter = rand_below(256);
    end
    return send_packet(src, vc, len, kind, dest, inter);
  endfunction

  function automatic int host_packet(int len, int port, int out_vc);
    int id;
    id = next_id++;
    for (int i = 0; i < len; i++) begin
      u_host.push(host_flit(id, i, len, port, out_vc));
    end
    return id;
  endfunction

  // one flit of a host packet, routed by the host engine
  function automatic flit_t host_flit(int id, int seq, int len, int port, int out_vc);
    flit_t f;
    f.head = (seq == 0);
    f.tail = (seq == len - 1);
    f.vc = 2'(out_vc);
    if (seq == 0) begin
      f.data = head_data(id, len, 6, 0, rand_below(256), rand_below(256), 1'b1, 1'b0, port, out_vc);
    end else begin
      f.data = body_data(id, seq, len, 6, 0);
    end
    return f;
  endfunction

  function automatic int host_control(int port, int index, int estimate);
    int id;
    flit_t f;
    id = next_id++;
    f.head = 1'b1;
    f.tail = 1'b1;
    f.vc = 2'd0;
    f.data = control_data(id, index, estimate, port);
    u_host.push(f);
    return id;
  endfunction

  function automatic void link_control(int k, int index, int estimate);
    flit_t f;
    f.head = 1'b1;
    f.tail = 1'b1;
    f.vc = 2'd0;
    f.data = control_data(0, index, estimate, 0);
    partner_push_control(k, f);
  endfunction

  // sustained streams: every source keeps its queues topped up
  typedef struct {
    bit on;
    int out;
    int vc_mask;
    int len_min;
    int len_max;
    int kind_mask;
    int control_period;
  } stream_t;
  stream_t streams [NUM_PORTS];
  int      control_rotation = 0;
  longint  control_next = 0;
  int      host_second_out = -1;
  bit      host_turn = 1'b0;

  function automatic void stop_streams();
    for (int s = 0; s < NUM_PORTS; s++) begin
      streams[s].on = 1'b0;
    end
    host_second_out = -1;
  endfunction

  function automatic void stream(int src, int out, int vc_mask, int len_min, int len_max, int kind_mask);
    streams[src] = '{on: 1'b1, out: out, vc_mask: vc_mask, len_min: len_min, len_max: len_max,
                     kind_mask: kind_mask, control_period: 0};
  endfunction

  function automatic int pick_kind(int mask);
    int kind;
    do begin
      kind = rand_below(3);
    end while (((mask >> kind) & 1) == 0);
    return kind;
  endfunction

  always @(posedge clk) begin
    if (judge) begin
      for (int s = 0; s < NUM_LINKS; s++) begin
        if (streams[s].on) begin
          for (int v = 0; v < NUM_VC; v++) begin
            if (((streams[s].vc_mask >> v) & 1) != 0 && source_vc_queued(s, v) < 24) begin
              void'(send_routed(s, v, streams[s].len_min + rand_below(streams[s].len_max - streams[s].len_min + 1),
                                pick_kind(streams[s].kind_mask), streams[s].out));
            end
          end
        end
      end
      if (streams[HOST_PORT].on) begin
        if (streams[HOST_PORT].control_period > 0 && cycle >= control_next) begin
          void'(host_control(control_rotation, rand_below(64), rand_below(4096)));
          control_rotation = (control_rotation + 1) % 4;
          control_next = cycle + streams[HOST_PORT].control_period / 4;
        end
        if (u_host.queued() < 8) begin
          void'(host_packet(streams[HOST_PORT].len_min
                            + rand_below(streams[HOST_PORT].len_max - streams[HOST_PORT].len_min + 1),
                            (host_second_out >= 0 && host_turn) ? host_second_out : streams[HOST_PORT].out, 0));
          host_turn = !host_turn;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // sequencing helpers
  //--------------------------------------------------------------------------

  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic at_negedge();
    @(negedge clk);
  endtask

  function automatic int traffic_left();
    int total;
    total = 0;
    for (int s = 0; s < NUM_PORTS; s++) begin
      total += source_queued(s);
    end
    return total;
  endfunction

  function automatic int unfinished();
    int count;
    count = 0;
    foreach (packets[id]) begin
      if (packets[id].state != 2 && !excused(packets[id])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while ((traffic_left() != 0 || unfinished() != 0) && waited < limit) begin
      clocks(16);
      waited += 16;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d packets left)", what, limit, unfinished()));
      report_unfinished(5);
    end
    clocks(32);
  endtask

  function automatic void report_unfinished(int limit);
    int shown;
    shown = 0;
    foreach (packets[id]) begin
      if (packets[id].state != 2 && !excused(packets[id]) && shown < limit) begin
        $display("  packet %0d from port %0d VC %0d len %0d received %0d state %0d out %0d seq %0d",
                 id, packets[id].src, packets[id].in_vc, packets[id].len, packets[id].received,
                 packets[id].state, packets[id].out_port, packets[id].out_seq);
        shown++;
      end
    end
  endfunction

  // every packet left must be delivered or excused, and every partner owed nothing
  task automatic check_settled(string what);
    if (unfinished() != 0) begin
      fail($sformatf("%s: %0d packets not delivered", what, unfinished()));
      report_unfinished(8);
    end
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (link_out_ready[k] && link_in_ready[k] && !sender_full(k)) begin
        fail($sformatf("%s: link %0d partner has not got all its credits back", what, k));
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (partner_drops(o) != expected_out_drops[o]) begin
        fail($sformatf("%s: the receiver on output %0d discarded %0d flits, expected %0d", what, o,
                       partner_drops(o), expected_out_drops[o]));
      end
    end
  endtask

  task automatic check_counters(int slice, int cut, int drop, int rate, string what);
    reg_expect(slice_address(slice, A_ERR_CUT), 32'hFFFF, 32'(cut), $sformatf("%s ERR_CUT of slice %0d", what, slice));
    reg_expect(slice_address(slice, A_ERR_DROP), 32'hFFFF, 32'(drop), $sformatf("%s ERR_DROP of slice %0d", what, slice));
    reg_expect(slice_address(slice, A_ERR_RATE), 32'hFFFF, 32'(rate), $sformatf("%s ERR_RATE of slice %0d", what, slice));
  endtask

  // core reset at its minimum length, with the NIC's host engine reset alongside
  task automatic core_reset();
    at_negedge();
    forgive_in_flight('1);
    rst_n = 1'b0;
    u_host.nic_reset = 1'b1;
    u_host.queue.delete();
    repeat (CORE_RESET_CYCLES / 2) at_negedge();
    if (host_in_ready) begin
      fail("host ingress ready while the core is in reset");
    end
    repeat (CORE_RESET_CYCLES - CORE_RESET_CYCLES / 2) at_negedge();
    rst_n = 1'b1;
    u_host.nic_reset = 1'b0;
    scoreboard_reset();
    config_reset_values();
    clocks(4);
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (link_out_ready[k] || link_out_valid[k]) begin
        fail($sformatf("link %0d ready or valid right after a core reset", k));
      end
    end
  endtask

  task automatic ahb_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // AHB answers around resets
  //--------------------------------------------------------------------------

  // The AHB side's view of the resets, from the latency table: two stages on
  // each pin, and two hclk stages for its copy of the core reset state, which
  // hresetn sets to "in reset". Edges are numbered by u_ahb.falls. test_mode
  // only changes while hresetn is high, so it can be folded in at the pin.
  logic   core_sync [2] = '{1'b0, 1'b0};
  logic   ahb_sync [2] = '{1'b0, 1'b0};
  logic   copy_out [2] = '{1'b0, 1'b0};
  bit     refused_at [64];
  bit     core_reset_at [64];

  always @(posedge clk) begin
    core_sync[0] <= rst_n;
    core_sync[1] <= core_sync[0];
  end

  always @(posedge hclk) begin
    refused_at[u_ahb.falls % 64] = !ahb_sync[1] || !copy_out[1];
    core_reset_at[u_ahb.falls % 64] = !rst_n || !core_sync[1];
    ahb_sync[0] <= hresetn | test_mode;
    ahb_sync[1] <= ahb_sync[0];
    if (!ahb_sync[1]) begin
      copy_out[0] <= 1'b0;
      copy_out[1] <= 1'b0;
    end else begin
      copy_out[0] <= core_sync[1];
      copy_out[1] <= copy_out[0];
    end
  end

  // A transfer sampled while the copy shows the core in reset (or while hresetn
  // is in effect) answers ERROR. With strict set, one sampled after that answers
  // OKAY unless the core went into reset while it was outstanding.
  function automatic void check_answer(string what, bit error, bit aborted, bit strict);
    longint sampled;
    longint done;
    bit core_hit;
    sampled = u_ahb.last_address_edge;
    done = u_ahb.falls;
    if (aborted || sampled < 0 || done - sampled > 60) begin
      return;
    end
    core_hit = 1'b0;
    for (longint e = sampled; e <= done; e++) begin
      core_hit |= core_reset_at[e % 64];
    end
    if (refused_at[sampled % 64] && !error) begin
      fail($sformatf("%s: answered OKAY at hclk edge %0d, while the AHB side's copy shows the core in reset", what, sampled));
    end
    if (strict && !refused_at[sampled % 64] && !core_hit && error) begin
      fail($sformatf("%s: answered ERROR at hclk edge %0d, after the AHB side's copy shows the core out of reset", what, sampled));
    end
  endfunction

  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input string what = "access", input bit strict = 1'b0);
    u_ahb.access(write, address, wdata, size, rdata, error, aborted);
    check_answer($sformatf("%s %s 0x%04x", what, write ? "write to" : "read of", address), error, aborted, strict);
  endtask

  // hclk edges since hresetn rose (1 is the first that samples it high)
  longint ahb_release_edge = 0;
  always @(posedge hresetn) begin
    @(posedge hclk);
    ahb_release_edge = u_ahb.falls;
  end

  // wait until the AHB side answers for the core again
  task automatic wait_core_up();
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      bit aborted;
      ahb_access(1'b0, TOP_ID, 32'd0, 3'd2, data, error, aborted, "wait for the core", 1'b1);
      tries++;
    end while (error && tries < 40);
    if (error) begin
      fail("the AHB side never saw the core out of reset");
    end else if (data != 32'h47574601) begin
      fail($sformatf("ID reads 0x%08x", data));
    end
  endtask

  // first bring-up, both resets at their minimum lengths from a random start
  task automatic power_on();
    clocks(3 + rand_below(5));
    fork
      begin
        repeat (1 + rand_below(60)) at_negedge();
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) at_negedge();
        rst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (AHB_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    config_reset_values();
    scoreboard_reset();
    clocks(6);
    judge = 1'b1;
    wait_core_up();
  endtask

  // the links come up once software enables each slice after its route table
  task automatic configure(int last_endpoint, logic [15:0] slice_bias, int slices = 6'h3F);
    for (int s = 0; s < NUM_LINKS; s++) begin
      if (((slices >> s) & 1) != 0) begin
        program_routes(s, 0, last_endpoint);
      end
    end
    index_routes();
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_bias(s, slice_bias);
      set_age_limit(s, 16'hFFFF);
    end
    reg_write(TOP_CTRL, 32'd1);
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_enable(s, 1'b1);
    end
    wait_links_up(200);
  endtask

  task automatic wait_links_up(int limit);
    int waited;
    bit all_up;
    waited = 0;
    do begin
      clocks(1);
      waited++;
      all_up = host_out_ready;
      for (int k = 0; k < NUM_LINKS; k++) begin
        all_up &= link_out_ready[k] && link_in_ready[k];
      end
    end while (!all_up && waited < limit);
    if (!all_up) begin
      fail("links did not come up after the slices were enabled");
    end
    clocks(4);
  endtask

  // throughput of every output over a window of n cycles
  task automatic measure(int n, output int worst, output int per_port [NUM_PORTS]);
    for (int o = 0; o < NUM_PORTS; o++) begin
      window_flits[o] = 0;
      for (int s = 0; s < NUM_PORTS; s++) begin
        window_share[o][s] = 0;
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      window_control[o] = 0;
    end
    window_on = 1'b1;
    clocks(n);
    window_on = 1'b0;
    worst = 1000;
    for (int o = 0; o < NUM_PORTS; o++) begin
      per_port[o] = int'(window_flits[o] * 1000 / longint'(n));
      if (per_port[o] < worst) begin
        worst = per_port[o];
      end
    end
  endtask

  // Credit probe: with credits withheld an output must deliver exactly 16 flits per VC.
  typedef struct {
    int src;
    int in_vc;
    int out;
  } probe_t;

  task automatic credit_probe(string what);
    probe_t round [$];
    int expect_vc;
    for (int r = 0; r < 2; r++) begin
      round.delete();
      if (r == 0) begin
        for (int v = 0; v < 4; v++) begin
          round.push_back('{src: 4, in_vc: v, out: 6});
          round.push_back('{src: 0, in_vc: v, out: 4});
          round.push_back('{src: 1, in_vc: v, out: 5});
        end
        for (int v = 0; v < 3; v++) begin
          round.push_back('{src: 2, in_vc: v, out: 0});
          round.push_back('{src: 3, in_vc: v, out: 1});
          round.push_back('{src: 5, in_vc: v, out: 2});
        end
      end else begin
        for (int v = 0; v < 3; v++) begin
          round.push_back('{src: 0, in_vc: v, out: 3});
        end
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        set_stall(o, 1'b1);
      end
      clocks(2);
      foreach (round[i]) begin
        for (int n = 0; n < 10; n++) begin
          void'(send_routed(round[i].src, round[i].in_vc, 2, 1, round[i].out));
        end
      end
      if (r == 1) begin
        for (int n = 0; n < 40; n++) begin
          void'(host_packet(2, n % 4, 0));
        end
      end
      clocks(160);
      foreach (round[i]) begin
        expect_vc = int'(output_vc(round[i].src, round[i].in_vc, round[i].out));
        if (held_flits(round[i].out, expect_vc) != VC_DEPTH) begin
          fail($sformatf("%s: output %0d VC %0d delivered %0d flits on 16 credits", what, round[i].out,
                         expect_vc, held_flits(round[i].out, expect_vc)));
        end
      end
      if (r == 1) begin
        for (int o = 0; o < 4; o++) begin
          if (held_flits(o, 0) != VC_DEPTH) begin
            fail($sformatf("%s: output %0d VC 0 delivered %0d flits on 16 credits", what, o, held_flits(o, 0)));
          end
        end
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        set_stall(o, 1'b0);
      end
      wait_idle(3000, what);
    end
    check_settled(what);
  endtask

  //--------------------------------------------------------------------------
  // runs
  //--------------------------------------------------------------------------

  // background traffic, one stream per output
  function automatic void background_streams();
    stream(HOST_PORT, 0, 1, 2, 2, 1);
    stream(0, 1, 4'b0001, 2, 2, 3'b001);
    stream(1, 2, 4'b0111, 2, 6, 3'b111);
    stream(2, 3, 4'b0010, 3, 3, 3'b011);
    stream(3, 4, 4'b1111, 2, 4, 3'b111);
    stream(4, 5, 4'b0111, 2, 5, 3'b110);
    stream(5, 6, 4'b1111, 2, 4, 3'b011);
  endfunction

  function automatic string port_list(int per_port [NUM_PORTS]);
    string text;
    text = "";
    for (int o = 0; o < NUM_PORTS; o++) begin
      text = {text, $sformatf(" %0d", per_port[o])};
    end
    return text;
  endfunction

  task automatic route_traffic(int cycles, int slice_mask, bit rewrite);
    longint stop;
    logic [31:0] data;
    int e;
    int s;
    stop = cycle + cycles;
    s = 0;
    while (cycle < stop) begin
      s = (s + 1) % NUM_LINKS;
      if (((slice_mask >> s) & 1) != 0) begin
        e = rand_below(128);
        reg_read(slice_address(s, 10'(e)), data);
        if (data != route_word[s][e]) begin
          fail($sformatf("route entry %0d of slice %0d reads 0x%08x, written 0x%08x", e, s, data, route_word[s][e]));
        end
        if (rewrite) begin
          write_route(s, e, route_word[s][e]);
        end
      end
    end
  endtask

  // Seven inputs of one flit per cycle can overload at most six outputs at
  // once, so the throughput window has two parts. Links 0 to 3 feed outputs
  // 1, 2, 3 and 0 throughout, and the host adds a control flit to each of these
  // outputs every 16 cycles, so each is offered 17 flits in 16 cycles. Link 0
  // sends back-to-back two-flit packets on VC 0 alone, so output 1 carries that
  // stream and control flits only. The host stream saturates and alternates
  // two-flit packets between two outputs that a link also feeds: 4 and 5 in
  // part A, 5 and 6 in part B. Output 6 is idle in part A and output 4 in
  // part B, so each output is measured over the parts in which it is offered
  // more than a flit per cycle. A control flit counts on the output it leaves
  // by and nowhere else.
  localparam int PART_CYCLES = 1500;
  localparam int SETTLE_CYCLES = 300;
  localparam int SINGLE_VC_OUTPUT = 1;

  function automatic void workload_streams(bit part_b);
    stream(0, 1, 4'b0001, 2, 2, 3'b001);
    stream(1, 2, 4'b0111, 2, 6, 3'b111);
    stream(2, 3, 4'b0010, 3, 3, 3'b011);
    stream(3, 0, 4'b0111, 2, 4, 3'b111);
    stream(4, 5, 4'b0111, 2, 5, 3'b110);
    if (part_b) begin
      stream(5, 6, 4'b1000, 2, 4, 3'b011);
      stream(HOST_PORT, 5, 1, 2, 2, 1);
      host_second_out = 6;
    end else begin
      stream(5, 4, 4'b0111, 2, 4, 3'b011);
      stream(HOST_PORT, 4, 1, 2, 2, 1);
      host_second_out = 5;
    end
    streams[HOST_PORT].control_period = 16;
  endfunction

  task automatic run_workload();
    int worst;
    int per_port [NUM_PORTS];
    int plain [NUM_PORTS];
    longint part_flits [2][NUM_PORTS];
    longint part_control [2][NUM_PORTS];
    longint host_in [2];
    longint host_dry [2];
    int part_permille [2][NUM_PORTS];
    int measured_cycles;
    real start_ns;
    real end_ns;
    power_on();
    configure(127, 16'hFFFF);
    workload_streams(1'b0);
    clocks(400);

    // throughput window
    start_ns = $realtime;
    for (int part = 0; part < 2; part++) begin
      if (part == 1) begin
        stop_streams();
        workload_streams(1'b1);
        clocks(SETTLE_CYCLES);
      end
      host_in[part] = host_accepted;
      host_dry[part] = host_idle_cycles;
      measure(PART_CYCLES, worst, part_permille[part]);
      host_in[part] = host_accepted - host_in[part];
      host_dry[part] = host_idle_cycles - host_dry[part];
      part_flits[part] = window_flits;
      part_control[part] = window_control;
    end
    end_ns = $realtime;

    worst = 1000;
    for (int o = 0; o < NUM_PORTS; o++) begin
      longint flits;
      flits = 0;
      measured_cycles = 0;
      if (o != 6) begin
        flits += part_flits[0][o];
        measured_cycles += PART_CYCLES;
      end
      if (o != 4) begin
        flits += part_flits[1][o];
        measured_cycles += PART_CYCLES;
      end
      per_port[o] = int'(flits * 1000 / longint'(measured_cycles));
      if (per_port[o] < worst) begin
        worst = per_port[o];
      end
    end
    $display("note: throughput window %0d to %0d ns: part A of %0d cycles, %0d cycles of change, part B of %0d cycles",
             longint'(start_ns), longint'(end_ns), PART_CYCLES, SETTLE_CYCLES, PART_CYCLES);
    $display("note: both parts: link 0 to output 1 (two-flit packets on VC 0 only), link 1 to 2, link 2 to 3 (three-flit packets on VC 1), link 3 to 0, link 4 to 5, host control flits to each of outputs 0 to 3 every 16 cycles");
    $display("note: part A: link 5 to output 4, host two-flit packets to outputs 4 and 5 in turn; output 6 idle");
    $display("note: part B: link 5 to output 6 on VC 3, host two-flit packets to outputs 5 and 6 in turn; output 4 idle");
    for (int part = 0; part < 2; part++) begin
      $display("note: part %s output permille ports 0-6:%s, control flits on outputs 0-3: %0d %0d %0d %0d, host ingress %0d permille with %0d idle cycles",
               part == 0 ? "A" : "B", port_list(part_permille[part]), part_control[part][0], part_control[part][1],
               part_control[part][2], part_control[part][3], host_in[part] * 1000 / PART_CYCLES, host_dry[part]);
    end
    $display("note: output throughput (permille, over the parts in which each output is overloaded) ports 0-6:%s",
             port_list(per_port));
    $display("note: single-VC output %0d carries %0d permille", SINGLE_VC_OUTPUT, per_port[SINGLE_VC_OUTPUT]);
    $display("FIGURE port_throughput_permille %0d", worst);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(end_ns));
    if (host_dry[0] + host_dry[1] != 0) begin
      fail($sformatf("bench: the host stream ran dry for %0d cycles of the window", host_dry[0] + host_dry[1]));
    end
    if (worst < 995) begin
      fail($sformatf("workload throughput %0d permille, below 995", worst));
    end

    // the same streams without control flits
    streams[HOST_PORT].control_period = 0;
    measure(2000, worst, plain);
    $display("note: without control flits:%s", port_list(plain));

    // route-table access under traffic
    fork
      measure(1500, worst, per_port);
      route_traffic(1500, 6'h3F, 1'b1);
    join
    $display("note: with route-table reads and writes on every slice:%s", port_list(per_port));
    for (int o = 0; o < NUM_PORTS; o++) begin
      $display("note: route-table access cost on output %0d: %0d permille", o, plain[o] - per_port[o]);
    end

    stop_streams();
    wait_idle(4000, "workload");
    check_settled("workload");
    credit_probe("workload credit probe");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "workload");
      if (!lfsr_exact[s]) begin
        continue;
      end
      reg_expect(slice_address(s, A_LFSR), 32'hFFFF, 32'(lfsr[s]), $sformatf("LFSR of slice %0d after the workload", s));
    end
  endtask

  // idle latency and the receive side's credit return
  task automatic run_latency();
    int id;
    int latency;
    int worst;
    int outs [3];
    worst = 0;
    power_on();
    configure(127, 16'hFFFF);
    for (int src = 0; src < NUM_LINKS; src++) begin
      outs = '{(src + 1) % NUM_PORTS, (src + 4) % NUM_PORTS, 6};
      if (outs[1] == src) outs[1] = (src + 2) % NUM_PORTS;
      for (int i = 0; i < 3; i++) begin
        for (int kind = 0; kind < 3; kind++) begin
          at_negedge();
          id = send_routed(src, (i + kind) % 3, 2, kind, outs[i]);
          clocks(40);
          if (packets[id].state != 2) begin
            fail($sformatf("latency packet %0d from link %0d not delivered", id, src));
            continue;
          end
          latency = int'(packets[id].out_time - packets[id].arrival);
          if (latency > worst) worst = latency;
          if (latency != IDLE_LATENCY) begin
            fail($sformatf("idle latency from link %0d to output %0d is %0d cycles, expected %0d", src,
                           packets[id].out_port, latency, IDLE_LATENCY));
          end
          begin
            longint first_credit;
            first_credit = -1;
            foreach (credit_times[i]) begin
              if (first_credit < 0 && credit_times[i].link == src && credit_times[i].at >= packets[id].arrival) begin
                first_credit = credit_times[i].at;
              end
            end
            if (first_credit != packets[id].arrival + PARTNER_CREDIT_DELAY) begin
              fail($sformatf("link %0d credit for a head at cycle %0d came at %0d, expected %0d", src,
                             packets[id].arrival, first_credit, packets[id].arrival + PARTNER_CREDIT_DELAY));
            end
          end
        end
      end
    end

    // host ingress
    for (int o = 0; o < NUM_LINKS; o++) begin
      at_negedge();
      id = host_packet(2, o, 0);
      clocks(40);
      if (packets[id].state != 2) begin
        fail($sformatf("host packet %0d to output %0d not delivered", id, o));
        continue;
      end
      latency = int'(packets[id].out_time - packets[id].arrival);
      $display("note: host ingress to output %0d takes %0d cycles", o, latency);
      if (latency > worst) worst = latency;
      if (latency > 15) begin
        fail($sformatf("host ingress latency %0d cycles to output %0d", latency, o));
      end
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    check_settled("latency");
  endtask

  // round-robin shares, output-VC ownership and interleaved heads
  task automatic run_arbitration();
    int worst;
    int per_port [NUM_PORTS];
    longint total;
    power_on();
    configure(127, 16'hFFFF);

    // four inputs, one VC each, into output 5
    for (int s = 0; s < 4; s++) begin
      stream(s, 5, 1 << s, 2, 2, 3'b010);
    end
    clocks(300);
    measure(2000, worst, per_port);
    total = 0;
    for (int s = 0; s < 4; s++) total += window_share[5][s];
    for (int s = 0; s < 4; s++) begin
      int share;
      share = int'(window_share[5][s] * 1000 / (total == 0 ? 1 : total));
      $display("note: input %0d share of output 5: %0d permille", s, share);
      if (share < 240 || share > 260) begin
        fail($sformatf("input %0d got %0d permille of output 5, expected 250", s, share));
      end
    end
    if (per_port[5] < 995) begin
      fail($sformatf("output 5 at %0d permille under four inputs", per_port[5]));
    end
    stop_streams();
    wait_idle(3000, "four inputs");

    // Four inputs into output 0, each on its own output VC, so all of them
    // request in every cycle. Each grant goes to the next requesting input
    // after the last one granted.
    for (int phase = 0; phase < 2; phase++) begin
      int sources [4];
      int skips;
      sources = (phase == 0) ? '{1, 2, 3, HOST_PORT} : '{3, 4, 5, HOST_PORT};
      stream(sources[0], 0, (phase == 0) ? 4'b0001 : 4'b0100, 2, 4, 3'b010);
      stream(sources[1], 0, (phase == 0) ? 4'b0010 : 4'b0001, 2, 4, 3'b010);
      stream(sources[2], 0, (phase == 0) ? 4'b0100 : 4'b0010, 2, 4, 3'b010);
      stream(HOST_PORT, 0, 1, 2, 4, 1);
      clocks(300);
      order_log.delete();
      order_port = 0;
      measure(1500, worst, per_port);
      order_port = -1;
      total = 0;
      for (int i = 0; i < 4; i++) total += window_share[0][sources[i]];
      for (int i = 0; i < 4; i++) begin
        int share;
        share = int'(window_share[0][sources[i]] * 1000 / (total == 0 ? 1 : total));
        if (share < 240 || share > 260) begin
          fail($sformatf("input %0d got %0d permille of output 0, expected 250", sources[i], share));
        end
      end
      if (per_port[0] < 995) begin
        fail($sformatf("output 0 at %0d permille under inputs %0d, %0d, %0d and %0d", per_port[0], sources[0],
                       sources[1], sources[2], sources[3]));
      end
      skips = 0;
      for (int i = 1; i < order_log.size(); i++) begin
        int want;
        want = -1;
        for (int j = 0; j < 4; j++) begin
          if (sources[j] == order_log[i - 1]) want = sources[(j + 1) % 4];
        end
        if (order_log[i] != want) begin
          skips++;
          if (skips <= 3) begin
            fail($sformatf("output 0 granted input %0d after input %0d, expected input %0d", order_log[i],
                           order_log[i - 1], want));
          end
        end
      end
      $display("note: output 0 round-robin order from inputs %0d, %0d, %0d, %0d: %0d flits, %0d out of turn",
               sources[0], sources[1], sources[2], sources[3], order_log.size(), skips);
      stop_streams();
      wait_idle(3000, "four inputs on output 0");
    end

    // Two inputs, three-flit packets, one output, two output VCs: a body that
    // loses the arbiter to the other input's head must still leave before its
    // tail, and the output VC stays owned until the real tail leaves.
    stream(0, 5, 4'b0001, 3, 3, 3'b010);
    stream(1, 5, 4'b0010, 3, 3, 3'b010);
    clocks(200);
    measure(2000, worst, per_port);
    total = window_share[5][0] + window_share[5][1];
    $display("note: three-flit packets from inputs 0 and 1 on output 5 VCs 0 and 1: %0d permille, shares %0d and %0d",
             per_port[5], window_share[5][0], window_share[5][1]);
    for (int s = 0; s < 2; s++) begin
      if (window_share[5][s] * 1000 < total * 400) begin
        fail($sformatf("input %0d starved on output 5 by three-flit packets (%0d of %0d flits)", s, window_share[5][s], total));
      end
    end
    stop_streams();
    wait_idle(3000, "bodies losing the arbiter");

    // two inputs on one output VC take turns by packet
    stream(0, 4, 4'b0001, 2, 4, 3'b010);
    stream(1, 4, 4'b0001, 2, 4, 3'b010);
    stream(2, 4, 4'b0001, 2, 4, 3'b010);
    stream(HOST_PORT, 4, 1, 2, 4, 1);
    clocks(200);
    measure(2000, worst, per_port);
    total = 0;
    foreach (window_share[4][s]) total += window_share[4][s];
    for (int s = 0; s < NUM_PORTS; s++) begin
      if (s == 0 || s == 1 || s == 2 || s == HOST_PORT) begin
        int share;
        share = int'(window_share[4][s] * 1000 / (total == 0 ? 1 : total));
        $display("note: input %0d share of output 4 VC 0: %0d permille", s, share);
        if (share < 150) begin
          fail($sformatf("input %0d starved on output 4 VC 0 (%0d permille)", s, share));
        end
      end
    end
    stop_streams();
    wait_idle(3000, "shared output VC");

    // heads on all four VCs of one input in consecutive cycles
    at_negedge();
    for (int n = 0; n < 60; n++) begin
      void'(send_routed(2, 0, 2, 0, 0));
      void'(send_routed(2, 1, 2, 1, 1));
      void'(send_routed(2, 2, 2, 0, 4));
      void'(send_routed(2, 3, 2, 2, 6));
    end
    wait_idle(3000, "interleaved heads");
    check_settled("arbitration");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "arbitration");
    end
  endtask

  // head queues under route-table access, and odd packet lengths on one VC
  task automatic run_headqueue();
    int worst;
    int per_port [NUM_PORTS];
    int quiet [NUM_PORTS];
    power_on();
    configure(127, 16'hFFFF);

    // undecided two-flit packets alternating between two VCs
    stream(3, 4, 4'b0011, 2, 2, 3'b001);
    clocks(300);
    measure(1000, worst, quiet);
    fork
      measure(2000, worst, per_port);
      route_traffic(2000, 1 << 3, 1'b0);
    join
    $display("note: output 4 at %0d permille without and %0d with route-table reads on slice 3", quiet[4], per_port[4]);
    if (quiet[4] < 995) begin
      fail($sformatf("two VCs of two-flit packets carry %0d permille", quiet[4]));
    end
    stop_streams();
    wait_idle(3000, "head queue");
    reg_expect(slice_address(3, A_LFSR), 32'hFFFF, 32'(lfsr[3]), "LFSR of slice 3 after the head-queue load");

    // three-flit packets on one VC, then lengths 3 and 5 mixed
    stream(1, 0, 4'b0100, 3, 3, 3'b011);
    stream(2, 3, 4'b0001, 3, 5, 3'b011);
    stream(5, 4, 4'b1000, 5, 5, 3'b010);
    clocks(300);
    measure(2000, worst, per_port);
    $display("note: one VC with three-flit packets %0d, with 3 to 5 flits %0d, with five %0d permille", per_port[0],
             per_port[3], per_port[4]);
    if (per_port[0] < 995 || per_port[3] < 995 || per_port[4] < 995) begin
      fail($sformatf("a single VC of odd-length packets falls below 995 permille (%0d, %0d, %0d)", per_port[0],
                     per_port[3], per_port[4]));
    end
    stop_streams();
    wait_idle(3000, "odd lengths");

    // Route-table reads on slice 0 under two VCs of undecided two-flit
    // packets, where every forced access puts the decisions a cycle further
    // behind the heads. Then the heads on VC 0 turn decided non-minimal, so
    // they wait two cycles and more in the order queue with an undecided head
    // behind them. Only the undecided phase builds up the delay, because a
    // decided head leaves the route table free for an access.
    fork
      route_traffic(1400, 1 << 0, 1'b0);
      begin
        longint start;
        start = cycle;
        while (cycle < start + 1400) begin
          if (source_vc_queued(0, 0) < 24) begin
            void'(send_routed(0, 0, 2, (cycle < start + 600) ? 0 : 2, 4));
          end
          if (source_vc_queued(0, 1) < 24) begin
            void'(send_routed(0, 1, 2, 0, 4));
          end
          clocks(1);
        end
      end
    join
    wait_idle(3000, "heads behind route-table reads");
    check_settled("headqueue");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "headqueue");
    end
  endtask

  //--------------------------------------------------------------------------
  // congestion estimates
  //--------------------------------------------------------------------------

  // fill every history entry through the six lanes, 17 cycles apart on a link
  task automatic seed_histories(int value);
    for (int g = 0; g < 64; g += NUM_LINKS) begin
      at_negedge();
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (g + k < 64) begin
          link_control(k, g + k, value);
        end
      end
      clocks(17);
    end
  endtask

  // one head at slice 0, undecided, with candidate x; returns its decision
  task automatic ugal_head(int dest, logic [7:0] x, output int id);
    set_lfsr(0, {8'h5A, x});
    clocks(2);
    at_negedge();
    id = send_packet(0, 0, 2, 0, dest, 0);
  endtask

  task automatic expect_route(int id, bit nonmin, string what);
    clocks(40);
    check_route(id, nonmin, what);
  endtask

  function automatic void check_route(int id, bit nonmin, string what);
    if (packets[id].state != 2) begin
      fail($sformatf("%s: packet %0d not delivered", what, id));
    end else if (packets[id].decision.nonmin_path != nonmin) begin
      fail($sformatf("%s: packet %0d went %s, expected %s", what, id,
                     packets[id].decision.nonmin_path ? "non-minimal" : "minimal", nonmin ? "non-minimal" : "minimal"));
    end
  endfunction

  // the same decision on every slice: candidate X loaded first, heads sent together
  task automatic lfsr_every(logic [7:0] x, int slices = 6'h3F);
    for (int s = 0; s < NUM_LINKS; s++) begin
      if (((slices >> s) & 1) != 0) begin
        set_lfsr(s, {8'h5A, x});
      end
    end
    clocks(2);
  endtask

  task automatic heads_every(int kind, int dest, output int ids [NUM_LINKS], input int slices = 6'h3F);
    at_negedge();
    for (int s = 0; s < NUM_LINKS; s++) begin
      ids[s] = (((slices >> s) & 1) != 0) ? send_packet(s, 0, 2, kind, dest, 0) : 0;
    end
  endtask

  task automatic expect_every(int ids [NUM_LINKS], bit nonmin, string what);
    clocks(40);
    for (int s = 0; s < NUM_LINKS; s++) begin
      if (ids[s] != 0) begin
        check_route(ids[s], nonmin, $sformatf("slice %0d, %s", s, what));
      end
    end
  endtask

  task automatic ugal_every(int kind, int dest, logic [7:0] x, bit nonmin, string what, int slices = 6'h3F);
    int ids [NUM_LINKS];
    lfsr_every(x, slices);
    heads_every(kind, dest, ids, slices);
    expect_every(ids, nonmin, what);
  endtask

  // six control flits in one cycle, then a head whose decision starts 6 cycles later
  task automatic six_then_head(int lane, int index, int value, int dest, logic [7:0] x, bit nonmin, string what);
    int id;
    set_lfsr(0, {8'h5A, x});
    clocks(2);
    at_negedge();
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (k == lane) begin
        link_control(k, index, value);
      end else begin
        link_control(k, 40 + k, rand_below(4096));
      end
    end
    repeat (UPDATE_VISIBLE - 1) at_negedge();
    id = send_packet(0, 0, 2, 0, dest, 0);
    expect_route(id, nonmin, what);
  endtask

  task automatic set_estimate(int lane, int index, int value);
    at_negedge();
    link_control(lane, index, value);
  endtask

  // Every slice holds pending registers for all lanes, so each counts the
  // violations of every lane; cleared after reading.
  task automatic check_rate_count(int low, int high, string what);
    logic [31:0] data;
    for (int s = 0; s < NUM_LINKS; s++) begin
      reg_read(slice_address(s, A_ERR_RATE), data);
      $display("note: %s counted %0d times in ERR_RATE of slice %0d", what, data[15:0], s);
      if (int'(data[15:0]) < low || int'(data[15:0]) > high) begin
        fail($sformatf("%s: ERR_RATE of slice %0d reads %0d, expected %0d to %0d", what, s, data[15:0], low, high));
      end
      reg_write(slice_address(s, A_ERR_RATE), 32'd0);
    end
  endtask

  // endpoints at slice 0: 68 is behind global link 4 (port 4, 2 hops); 64 + g behind link g
  localparam int DEST_G4 = 68;

  task automatic run_congestion();
    int id;
    int xs [6] = '{65, 66, 67, 69, 70, 71};
    logic [31:0] data;
    int ids [NUM_LINKS];
    power_on();
    configure(255, 16'hFFFF);
    set_bias(0, 16'd0);
    seed_histories(8);
    clocks(20);

    // R10: the candidate's estimate arrives on each lane 6 cycles cuts_before the decision
    for (int lane = 0; lane < NUM_LINKS; lane++) begin
      int gx;
      gx = xs[lane] % 64;
      set_estimate((lane + 1) % 6, 4, 100);
      set_estimate((lane + 2) % 6, gx, 4095);
      clocks(20);
      six_then_head(lane, gx, 0, DEST_G4, 8'(xs[lane]), 1'b1, $sformatf("candidate update on lane %0d", lane));
      clocks(20);
    end

    // R10: the destination's estimate arrives on each lane
    for (int lane = 0; lane < NUM_LINKS; lane++) begin
      int gx;
      gx = xs[lane] % 64;
      set_estimate((lane + 1) % 6, 4, 1);
      set_estimate((lane + 2) % 6, gx, 50);
      clocks(20);
      six_then_head(lane, 4, 4000, DEST_G4, 8'(xs[lane]), 1'b1, $sformatf("destination update on lane %0d", lane));
      clocks(20);
    end

    // two lanes, one index, one cycle: the lower lane wins, now and once written
    set_estimate(0, 4, 100);
    set_estimate(5, 2, 50);
    clocks(20);
    set_lfsr(0, 16'h5A42);
    clocks(2);
    at_negedge();
    link_control(1, 2, 0);
    link_control(3, 2, 4095);
    repeat (UPDATE_VISIBLE - 1) at_negedge();
    id = send_packet(0, 0, 2, 0, DEST_G4, 0);
    expect_route(id, 1'b1, "tie between lanes 1 and 3");
    clocks(40);
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b1, "tie between lanes 1 and 3, written");

    // the same between lanes 0 and 1, both still pending behind four older updates
    set_estimate(5, 2, 50);
    clocks(20);
    set_lfsr(0, 16'h5A42);
    clocks(2);
    at_negedge();
    for (int k = 2; k < NUM_LINKS; k++) begin
      link_control(k, 48 + k, 5);
    end
    at_negedge();
    link_control(0, 2, 0);
    link_control(1, 2, 4095);
    repeat (UPDATE_VISIBLE - 1) at_negedge();
    id = send_packet(0, 0, 2, 0, DEST_G4, 0);
    expect_route(id, 1'b1, "tie between lanes 0 and 1");
    clocks(40);
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b1, "tie between lanes 0 and 1, written");

    // age limit on the destination and on the candidate
    set_age_limit(0, 16'd300);
    set_estimate(1, 4, 4000);
    set_estimate(2, 2, 0);
    clocks(100);
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b1, "both estimates fresh");
    clocks(100);
    set_estimate(2, 2, 0);
    clocks(200);
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b0, "destination estimate stale");
    clocks(200);
    set_estimate(1, 4, 4000);
    clocks(100);
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b0, "candidate estimate stale");
    set_estimate(2, 2, 0);
    clocks(40);
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b1, "both estimates fresh again");
    set_age_limit(0, 16'hFFFF);

    // every slice: the cost compare at its BIAS boundary (200 against 140 + BIAS),
    // then decided heads, which the same estimates must not turn
    set_estimate(1, 4, 100);
    set_estimate(2, 2, 20);
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_bias(s, 16'd59);
    end
    ugal_every(0, DEST_G4, 8'd66, 1'b1, "minimal cost 200 above 140 plus BIAS 59");
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_bias(s, 16'd60);
    end
    ugal_every(0, DEST_G4, 8'd66, 1'b0, "minimal cost 200 equal to 140 plus BIAS 60");
    set_estimate(2, 4, 100);
    set_estimate(1, 2, 20);
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_bias(s, 16'd59);
    end
    ugal_every(0, DEST_G4, 8'd66, 1'b1, "minimal cost 200 above 140 plus BIAS 59, lanes swapped");
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_bias(s, 16'd0);
    end
    ugal_every(1, DEST_G4, 8'd66, 1'b0, "decided head");

    // One index from lane 5 and a cycle later from lane 0, both pending behind
    // four older updates. Lane 0 holds the newest estimate, in the merge and
    // in both copies.
    lfsr_every(8'd66);
    set_estimate(1, 4, 100);
    clocks(20);
    at_negedge();
    for (int k = 1; k < 5; k++) begin
      link_control(k, 48 + k, 5);
    end
    at_negedge();
    link_control(5, 2, 4095);
    at_negedge();
    link_control(0, 2, 0);
    clocks(30);
    heads_every(0, DEST_G4, ids);
    expect_every(ids, 1'b1, "index 2 from lane 5, then from lane 0");

    // Heads on every VC of every slice, decided and undecided, behind the
    // costly global link 4. Every queue slot takes decisions both ways, and
    // mixed lengths vary the order in which the four VCs' heads arrive.
    set_estimate(1, 4, 4000);
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_bias(s, 16'(rand_below(64)));
      set_lfsr(s, 16'(1 + rand_below(65535)));
    end
    clocks(20);
    at_negedge();
    for (int n = 0; n < 36; n++) begin
      for (int s = 0; s < NUM_LINKS; s++) begin
        for (int v = 0; v < NUM_VC; v++) begin
          int kind;
          int dest;
          kind = (rand_below(10) < 6) ? 0 : 1 + rand_below(2);
          dest = 68 + 64 * rand_below(3);
          void'(send_packet(s, v, 2 + rand_below(2), kind, dest, rand_below(256)));
        end
      end
    end
    wait_idle(6000, "heads on every VC of every slice");
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_bias(s, 16'd0);
    end

    // R16: control flits on every link in two consecutive cycles, then in three.
    // One write per copy per cycle leaves at least five first updates pending
    // when the second ones arrive, and at least four seconds held for the thirds.
    set_estimate(0, 4, 100);
    clocks(20);
    for (int s = 0; s < NUM_LINKS; s++) begin
      reg_write(slice_address(s, A_ERR_RATE), 32'd0);
    end
    at_negedge();
    for (int k = 0; k < 5; k++) begin
      link_control(k, 40 + k, 7);
      link_control(k, 40 + k, 9);
    end
    link_control(5, 2, 4095);
    link_control(5, 2, 0);
    clocks(80);
    check_rate_count(5, 6, "second control flits in the next cycle");
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b1, "candidate read from copy B after a rate violation");
    ugal_head(66, 8'(DEST_G4), id);
    expect_route(id, 1'b0, "destination read from copy A after a rate violation");
    set_estimate(0, 4, 1000);
    clocks(20);
    at_negedge();
    for (int k = 0; k < 5; k++) begin
      link_control(k, 40 + k, 1);
      link_control(k, 40 + k, 2);
      link_control(k, 40 + k, 3);
    end
    link_control(5, 2, 100);
    link_control(5, 2, 200);
    link_control(5, 2, 300);
    clocks(80);
    check_rate_count(9, 12, "second and third control flits");
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b0, "third update replaces the second");

    // R9: our own global output congested turns decisions non-minimal
    set_estimate(0, 4, 1);
    set_estimate(1, 2, 8);
    set_own_global(6'd4, 6'd5, 1'b1);
    clocks(100);
    ugal_every(0, DEST_G4, 8'd66, 1'b0, "own global output idle");
    set_stall(4, 1'b1);
    at_negedge();
    for (int v = 0; v < NUM_VC; v++) begin
      for (int n = 0; n < 10; n++) begin
        void'(send_routed(1, v, 2, 1, 4));
      end
    end
    clocks(400);
    if (filter_step(host_qest[4], 64, filter_weight) != host_qest[4] || host_qest[4] > 12'd2048) begin
      fail($sformatf("queue estimate of link 4 with 64 credits in use settled at %0d", host_qest[4]));
    end
    reg_read(TOP_QEST0 + 16'd16, data);
    if (data[11:0] != host_qest[4]) begin
      fail($sformatf("QEST4 reads %0d, host_qest_4 shows %0d", data[11:0], host_qest[4]));
    end
    set_estimate(1, 2, 8);
    clocks(20);
    // Slice 1 is left out, because its VCs are full of packets for the stalled output.
    ugal_every(0, DEST_G4, 8'd66, 1'b1, "own global output congested", 6'h3D);

    // Lane 6 at indexes 2 (link 4 congested) and 3 (link 5 idle), queued behind
    // six link updates and the decision reads of slice 3. Its writes must land at
    // the index they were sent for, whatever the phase between the lanes. The
    // indexes behind output 4 are made costly, so no decision waits on it, and
    // indexes 4 and 5 get control flits after lane 6 has left them.
    set_own_global(6'd2, 6'd3, 1'b1);
    at_negedge();
    for (int k = 0; k < NUM_LINKS; k++) begin
      link_control(k, 12 + 8 * k, 4095);
    end
    clocks(17);
    at_negedge();
    link_control(0, 60, 4095);
    link_control(1, 4, 4095);
    link_control(2, 5, 4095);
    clocks(30);
    at_negedge();
    for (int n = 0; n < 60; n++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        void'(send_packet(3, v, 2, 0, 66 + (n + v) % 2, rand_below(256)));
      end
    end
    for (int r = 0; r < 36; r++) begin
      clocks(17);
      at_negedge();
      for (int k = 0; k < NUM_LINKS; k++) begin
        link_control(k, 12 + 8 * ((r + k) % 7), 4095);
      end
    end
    set_stall(4, 1'b0);
    wait_idle(3000, "congestion");
    check_settled("congestion");

    // A core reset empties the histories, also of an update still pending when
    // it comes. Lane 4 queues behind five older updates, so it is pending when
    // the slices enter reset, and afterwards its candidate reads as never written.
    set_own_global(6'd0, 6'd0, 1'b0);
    at_negedge();
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (k != 4) begin
        link_control(k, 48 + k, 5);
      end
    end
    at_negedge();
    link_control(4, 2, 0);
    at_negedge();
    core_reset();
    wait_core_up();
    restore_after_core_reset();
    set_bias(0, 16'd0);
    set_estimate(1, 4, 4000);
    clocks(40);
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b0, "candidate last written before a core reset");
    set_estimate(2, 2, 0);
    clocks(40);
    ugal_head(DEST_G4, 8'd66, id);
    expect_route(id, 1'b1, "candidate written after the core reset");
    wait_idle(1000, "after a core reset");
    check_settled("after a core reset");
  endtask

  // an entry idle for one and for two stamp wraps reads as stale
  task automatic run_stampwrap();
    longint t0;
    logic [31:0] data;
    longint stamp_cycle;
    power_on();
    configure(127, 16'hFFFF, 6'h00);
    for (int s = 0; s < NUM_LINKS; s++) begin
      program_routes(s, 64, 127);
      set_bias(s, 16'd0);
    end
    index_routes();
    reg_read(TOP_STAMP, data);
    stamp_cycle = cycle - longint'(data[15:0]);
    t0 = cycle;
    set_estimate(3, 6, 4000);
    set_estimate(1, 4, 4000);
    set_estimate(2, 2, 0);
    clocks(50);
    ugal_every(0, DEST_G4, 8'd66, 1'b1, "fresh estimates");

    clocks(int'(t0 + 60000 - cycle));
    set_estimate(2, 2, 0);
    clocks(30);
    ugal_every(0, DEST_G4, 8'd66, 1'b1, "destination estimate 60000 cycles old");

    clocks(int'(t0 + 65536 + 1000 - cycle));
    reg_read(TOP_STAMP, data);
    if (((cycle - stamp_cycle) % 65536) - longint'(data[15:0]) > 40 || longint'(data[15:0]) > (cycle - stamp_cycle) % 65536) begin
      fail($sformatf("STAMP reads %0d after the wrap, expected about %0d", data[15:0], (cycle - stamp_cycle) % 65536));
    end
    set_estimate(2, 2, 0);
    clocks(30);
    ugal_every(0, DEST_G4, 8'd66, 1'b0, "destination estimate one wrap old");

    // Entries written after the wrap are fresh: each index once as the
    // candidate, behind the costly global link 12. Index 4 stays one wrap old.
    for (int g = 0; g < 64; g += NUM_LINKS) begin
      at_negedge();
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (g + k < 64 && g + k != 4) begin
          link_control(k, g + k, (g + k == 12) ? 4000 : 8);
        end
      end
      clocks(17);
    end
    for (int g = 0; g < 64; g++) begin
      if (g != 4 && g != 12) begin
        ugal_every(0, 76, 8'(64 + g), 1'b1, $sformatf("candidate index %0d written after the wrap", g));
      end
    end

    clocks(int'(t0 + 131072 + 500 - cycle));
    set_estimate(2, 2, 0);
    clocks(30);
    ugal_every(0, DEST_G4, 8'd66, 1'b0, "destination estimate two wraps old");
    wait_idle(2000, "stamp wrap");
    check_settled("stampwrap");
  endtask

  //--------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------

  // rst_n low for exactly its minimum length, from a falling edge of clk
  task automatic core_reset_pin();
    at_negedge();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) at_negedge();
    rst_n = 1'b1;
  endtask

  // Reads right after a reset until one answers OKAY. Every answer is judged
  // against the AHB side's copy of the core reset state, edge by edge.
  task automatic probe_after_reset(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      ahb_access(1'b0, address, 32'd0, 3'd2, data, error, aborted, what, 1'b1);
      tries++;
    end while (error && tries < 12);
    if (u_ahb.last_address_edge - ahb_release_edge < 100) begin
      $display("note: %s: first OKAY at hclk edge %0d after hresetn rose, after %0d ERROR answers", what,
               u_ahb.last_address_edge - ahb_release_edge + 1, tries - 1);
    end
    if (error) begin
      fail($sformatf("%s: still ERROR after %0d accesses", what, tries));
    end else if (data != expected) begin
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, address, data, expected));
    end
  endtask

  // One reset (0 rst_n, 1 hresetn, 2 both), then reads that start delay hclk
  // cycles after it. With delay 0 the first address phase is sampled at the
  // second hclk edge after hresetn rises, the first a reset master can use.
  task automatic reset_then_probe(int kind, int delay, logic [15:0] address, logic [31:0] expected);
    string what;
    what = $sformatf("%s, read %0d hclk cycles later", kind == 0 ? "rst_n" : (kind == 1 ? "hresetn" : "both resets"), delay);
    if (kind != 1) begin
      forgive_in_flight('1);
    end
    fork
      if (kind != 1) begin
        core_reset_pin();
      end
      if (kind != 0) begin
        ahb_reset();
      end
    join
    repeat (delay) @(negedge hclk);
    probe_after_reset(address, expected, what);
    if (kind != 1) begin
      scoreboard_reset();
      config_reset_values();
    end
  endtask

  task automatic restore_after_core_reset();
    reg_write(TOP_CTRL, 32'd1);
    for (int s = 0; s < NUM_LINKS; s++) begin
      set_bias(s, 16'hFFFF);
      set_age_limit(s, 16'hFFFF);
      set_enable(s, 1'b1);
    end
    wait_links_up(300);
  endtask

  task automatic check_reset_values(string what);
    reg_expect(TOP_CTRL, 32'h1, 32'h0, {what, " top CTRL"});
    reg_expect(TOP_FILTER, 32'h7, 32'h3, {what, " FILTER"});
    reg_expect(TOP_OWN_GLOBAL, 32'h13F3F, 32'h0, {what, " OWN_GLOBAL"});
    reg_expect(slice_address(2, A_CTRL), 32'h1, 32'h0, {what, " slice CTRL"});
    reg_expect(slice_address(2, A_BIAS), 32'hFFFF, 32'h0, {what, " BIAS"});
    reg_expect(slice_address(2, A_LFSR), 32'hFFFF, 32'hACE1, {what, " LFSR"});
    for (int e = 0; e < 4; e++) begin
      reg_expect(slice_address(e, 10'(e * 37)), '1, route_word[e][e * 37], {what, " kept route entry"});
    end
  endtask

  // One route-table write with a reset started offset cycles into it: rst_n
  // steps in clk cycles, hresetn and both together in hclk cycles.
  task automatic reset_during_transfer(int kind, int offset, int endpoint, logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    string what;
    what = $sformatf("reset kind %0d at offset %0d", kind, offset);
    old_value = route_word[2][endpoint];
    if (kind != 1) begin
      forgive_in_flight('1);
    end
    fork
      ahb_access(1'b1, slice_address(2, 10'(endpoint)), value, 3'd2, data, error, aborted, what, 1'b1);
      begin
        @(negedge hclk);
        if (kind == 0) begin
          repeat (offset) at_negedge();
          core_reset_pin();
        end else begin
          repeat (offset) @(negedge hclk);
          fork
            if (kind == 2) begin
              core_reset_pin();
            end
            ahb_reset();
          join
        end
      end
    join
    if (kind != 1) begin
      config_reset_values();
      scoreboard_reset();
    end

    // an access in the first cycle after the reset, then the entry
    probe_after_reset(slice_address(2, 10'(endpoint + 1)), route_word[2][endpoint + 1],
                      $sformatf("first access after %s", what));
    reg_read(slice_address(2, 10'(endpoint)), data);
    if (!aborted && !error && data != value) begin
      fail($sformatf("%s: route entry reads 0x%08x after its write answered OKAY, written 0x%08x", what, data, value));
    end else if (data != old_value && data != value) begin
      fail($sformatf("%s: route entry reads 0x%08x, neither old 0x%08x nor new 0x%08x", what, data, old_value, value));
    end
    route_word[2][endpoint] = data;
  endtask

  // reads of one register in a loop, each judged against the reset window
  task automatic reads_through(logic [15:0] address, int count, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    repeat (count) begin
      ahb_access(1'b0, address, 32'd0, 3'd2, data, error, aborted, what, 1'b1);
    end
  endtask

  task automatic run_resets();
    int span;
    longint started;
    power_on();
    configure(127, 16'hFFFF);
    background_streams();
    clocks(300 + rand_below(50));

    // rst_n alone in mid-traffic, with AHB reads before, during and after it
    fork
      reads_through(slice_address(0, A_BIAS), 12, "reads through rst_n");
      begin
        repeat (2 + rand_below(10)) @(negedge hclk);
        core_reset();
      end
    join
    probe_after_reset(slice_address(1, A_AGE_LIMIT), 32'h0400, "rst_n alone");
    check_reset_values("after rst_n");
    restore_after_core_reset();
    clocks(400);

    // hresetn alone in mid-traffic: forwarding goes on untouched
    fork
      begin
        logic [31:0] data;
        bit error;
        bit aborted;
        ahb_access(1'b0, slice_address(3, 10'd5), 32'd0, 3'd2, data, error, aborted, "read cut by hresetn");
      end
      begin
        repeat (1 + rand_below(3)) @(negedge hclk);
        ahb_reset();
      end
    join
    probe_after_reset(slice_address(3, 10'd6), route_word[3][6], "first access after hresetn alone");
    reg_expect(slice_address(3, A_BIAS), 32'hFFFF, 32'hFFFF, "BIAS kept through hresetn");
    clocks(400);

    // both together
    fork
      core_reset();
      ahb_reset();
    join
    probe_after_reset(slice_address(1, A_AGE_LIMIT), 32'h0400, "both resets");
    restore_after_core_reset();
    clocks(400);
    stop_streams();
    wait_idle(4000, "resets in traffic");
    check_settled("resets in traffic");

    // the window after each reset, read by read: starts 0 to 4 hclk cycles after it
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= 4; delay++) begin
        reset_then_probe(kind, delay, slice_address(2, 10'(37 * 2)), route_word[2][37 * 2]);
      end
    end

    // the queue filters start from zero, read as early as the port answers
    reset_then_probe(0, 0, TOP_QEST0, 32'd0);
    reset_then_probe(2, 0, TOP_QEST0 + 16'd20, 32'd0);

    // length of one route-table write
    started = cycle;
    write_route(2, 10, route_word[2][10]);
    span = int'((cycle - started) * 96 / 200) + 3;
    $display("note: a route-table write takes about %0d hclk cycles", span);

    // a reset in each cycle of a transfer: core (clk cycles), AHB, both (hclk cycles)
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= (kind == 0 ? 2 * span : span); offset++) begin
        reset_during_transfer(kind, offset, 20 + 2 * offset,
                              route_encode(test_route(2, 20 + 2 * offset), 19'(mix64(64'(kind * 100 + offset)))));
      end
    end

    // test_mode holds the synchronized AHB reset inactive, so with hresetn low
    // the AHB port still answers
    set_bias(2, 16'h1234);
    test_mode = 1'b1;
    clocks(4);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    reg_expect(TOP_ID, '1, 32'h47574601, "ID with hresetn low in test_mode");
    reg_expect(slice_address(2, A_BIAS), '1, 32'h1234, "BIAS with hresetn low in test_mode");
    reg_expect(slice_address(2, 10'(37 * 2)), '1, route_word[2][37 * 2], "route entry with hresetn low in test_mode");
    @(negedge hclk);
    hresetn = 1'b1;
    clocks(4 * CORE_RESET_CYCLES);
    test_mode = 1'b0;
    clocks(4);
    reg_expect(slice_address(2, A_BIAS), '1, 32'h1234, "BIAS after test_mode");

    // traffic again, and every credit back
    restore_after_core_reset();
    background_streams();
    clocks(600);
    stop_streams();
    wait_idle(4000, "after resets");
    credit_probe("after resets");
  endtask

  //--------------------------------------------------------------------------
  // registers and BIST
  //--------------------------------------------------------------------------

  task automatic bist_pass(output int cycles_taken, output logic [41:0] flags);
    logic [31:0] data;
    bit error;
    int polls;
    at_negedge();
    judge = 1'b0;
    rst_n = 1'b0;
    repeat (4) at_negedge();
    bist_mode = 1'b1;
    repeat (CORE_RESET_CYCLES) at_negedge();
    rst_n = 1'b1;
    clocks(8);
    judge = 1'b1;
    scoreboard_reset();
    config_reset_values();
    wait_core_up();
    reg_expect(TOP_BIST_STATUS, 32'h3, 32'h2, "BIST_STATUS while running");
    reg_read(slice_address(1, 10'd3), data, 1'b1);
    reg_write(slice_address(4, 10'd200), 32'h1234, 1'b1);
    reg_expect(slice_address(1, A_AGE_LIMIT), 32'hFFFF, 32'h0400, "AGE_LIMIT during BIST");
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (link_out_ready[k]) begin
        fail($sformatf("link %0d ready during BIST", k));
      end
    end
    polls = 0;
    do begin
      clocks(200);
      reg_read(TOP_BIST_STATUS, data);
      polls++;
    end while (!data[0] && polls < 40);
    if (!data[0]) begin
      fail("BIST never finished");
    end
    reg_read(TOP_BIST_CYCLES, data);
    cycles_taken = int'(data[15:0]);
    reg_read(TOP_BIST_FAIL0, data);
    flags[31:0] = data;
    reg_read(TOP_BIST_FAIL1, data);
    flags[41:32] = data[9:0];
    reg_read(TOP_BIST_STATUS, data);
    if (data[2] != (flags != 0)) begin
      fail($sformatf("BIST_STATUS any-fail bit %0d with flags 0x%011x", data[2], flags));
    end
    at_negedge();
    judge = 1'b0;
    rst_n = 1'b0;
    repeat (4) at_negedge();
    bist_mode = 1'b0;
    repeat (CORE_RESET_CYCLES) at_negedge();
    rst_n = 1'b1;
    clocks(8);
    judge = 1'b1;
    config_reset_values();
    wait_core_up();
  endtask

  task automatic check_bist_length(int taken);
    $display("FIGURE bist_cycles %0d", taken);
    if (taken < march_c_cycles(BIST_DEPTH) || taken > march_c_cycles(BIST_DEPTH) + 20) begin
      fail($sformatf("BIST_CYCLES %0d, expected %0d plus a few", taken, march_c_cycles(BIST_DEPTH)));
    end
  endtask

  // a one-flit packet on VC 2 or an orphan body on VC 3 of link 0, left 30 cycles to settle
  task automatic discard_on_link0(int vc);
    flit_t f;
    at_negedge();
    discards.delete();
    f.vc = 2'(vc);
    if (vc == 2) begin
      f.head = 1'b1;
      f.tail = 1'b1;
      f.data = head_data(next_id++, 1, 0, 2, pick_dest(0, 3), 0, 1'b1, 1'b0, 0, 0);
    end else begin
      f.head = 1'b0;
      f.tail = 1'b0;
      f.data = body_data(next_id++, 1, 2, 0, 3);
    end
    partner_push(0, vc, f);
    clocks(30);
  endtask

  // the credit of the one flit discarded since discard_on_link0
  function automatic void check_discard_credit(string what, bit granted_first);
    longint credit_at;
    longint due;
    if (discards.size() != 1) begin
      fail($sformatf("%s: link 0 saw %0d discarded flits, expected 1", what, discards.size()));
      return;
    end
    credit_at = -1;
    due = discards[0].at + DISCARD_CREDIT_DELAY;
    foreach (credit_times[i]) begin
      if (credit_at < 0 && credit_times[i].link == 0 && credit_times[i].vc == discards[0].vc
          && credit_times[i].at >= discards[0].at) begin
        credit_at = credit_times[i].at;
      end
    end
    if (granted_first ? (credit_at != due + 1) : (credit_at != due && credit_at != due + 1)) begin
      fail($sformatf("%s: link 0 credit for a flit discarded on VC %0d at cycle %0d came at %0d, expected %s%0d",
                     what, discards[0].vc, discards[0].at, credit_at,
                     granted_first ? "" : $sformatf("%0d or ", due), due + 1));
    end
  endfunction

  // Six lanes violate in every cycle of the flood, so 12,000 cycles count about 72,000.
  localparam int RATE_FLOOD = 12000;

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] words [256];
    logic [41:0] flags;
    int taken;
    bit error;
    power_on();

    // reset values
    reg_expect(TOP_ID, '1, 32'h47574601, "ID");
    reg_expect(TOP_CTRL, 32'h1, 32'h0, "top CTRL");
    reg_expect(TOP_FILTER, 32'h7, 32'h3, "FILTER");
    reg_expect(TOP_OWN_GLOBAL, 32'h13F3F, 32'h0, "OWN_GLOBAL");
    reg_expect(TOP_BIST_STATUS, 32'h7, 32'h0, "BIST_STATUS");
    reg_expect(TOP_BIST_CYCLES, 32'hFFFF, 32'h0, "BIST_CYCLES");
    reg_expect(TOP_BIST_FAIL0, '1, 32'h0, "BIST_FAIL0");
    reg_expect(TOP_BIST_FAIL1, 32'h3FF, 32'h0, "BIST_FAIL1");
    for (int q = 0; q < NUM_LINKS; q++) begin
      reg_expect(TOP_QEST0 + 16'(4 * q), 32'hFFF, 32'h0, $sformatf("QEST%0d", q));
    end
    for (int s = 0; s < NUM_LINKS; s++) begin
      reg_expect(slice_address(s, A_CTRL), 32'h1, 32'h0, $sformatf("CTRL of slice %0d", s));
      reg_expect(slice_address(s, A_BIAS), 32'hFFFF, 32'h0, $sformatf("BIAS of slice %0d", s));
      reg_expect(slice_address(s, A_AGE_LIMIT), 32'hFFFF, 32'h0400, $sformatf("AGE_LIMIT of slice %0d", s));
      reg_expect(slice_address(s, A_LFSR), 32'hFFFF, 32'hACE1, $sformatf("LFSR of slice %0d", s));
      reg_expect(slice_address(s, A_STATUS), 32'hF6, 32'h0, $sformatf("STATUS of slice %0d", s));
      check_counters(s, 0, 0, 0, "reset");
    end

    // read-write registers
    reg_write(TOP_FILTER, 32'h5);
    reg_expect(TOP_FILTER, 32'h7, 32'h5, "FILTER written");
    reg_write(TOP_FILTER, 32'h3);
    reg_write(TOP_OWN_GLOBAL, 32'h0001_2A15);
    reg_expect(TOP_OWN_GLOBAL, 32'h13F3F, 32'h0001_2A15, "OWN_GLOBAL written");
    write_route(1, 3, 32'h0000_0A03);
    reg_expect(TOP_OWN_GLOBAL, 32'h13F3F, 32'h0001_2A15, "OWN_GLOBAL after a route write at its word address");
    reg_write(TOP_OWN_GLOBAL, 32'h0);
    write_route(4, 3, 32'h0001_0B04);
    reg_expect(TOP_OWN_GLOBAL, 32'h13F3F, 32'h0, "OWN_GLOBAL cleared after a route write at its word address");
    reg_expect(slice_address(1, 10'd3), '1, 32'h0000_0A03, "route entry 3 of slice 1");
    reg_write(TOP_CTRL, 32'h1);
    reg_expect(TOP_CTRL, 32'h1, 32'h1, "top CTRL written");
    for (int s = 0; s < NUM_LINKS; s++) begin
      reg_write(slice_address(s, A_BIAS), 32'h0000_A5C3 ^ 32'(s));
      reg_expect(slice_address(s, A_BIAS), 32'hFFFF, 32'h0000_A5C3 ^ 32'(s), "BIAS written");
      reg_write(slice_address(s, A_AGE_LIMIT), 32'h0000_3C5A + 32'(s));
      reg_expect(slice_address(s, A_AGE_LIMIT), 32'hFFFF, 32'h0000_3C5A + 32'(s), "AGE_LIMIT written");
      reg_write(slice_address(s, A_LFSR), 32'h0);
      reg_expect(slice_address(s, A_LFSR), 32'hFFFF, 32'h1, "LFSR written with 0");
      reg_write(slice_address(s, A_LFSR), 32'h1234 + 32'(s));
      reg_expect(slice_address(s, A_LFSR), 32'hFFFF, 32'h1234 + 32'(s), "LFSR written");
      lfsr[s] = 16'h1234 + 16'(s);
      bias[s] = 16'hA5C3 ^ 16'(s);
      age_limit[s] = 16'h3C5A + 16'(s);
    end

    // read-only registers ignore writes
    reg_write(TOP_ID, 32'h0);
    reg_expect(TOP_ID, '1, 32'h47574601, "ID after a write");
    reg_write(TOP_BIST_CYCLES, 32'h55);
    reg_expect(TOP_BIST_CYCLES, 32'hFFFF, 32'h0, "BIST_CYCLES after a write");
    reg_write(TOP_QEST0, 32'h55);
    reg_expect(TOP_QEST0, 32'hFFF, 32'h0, "QEST0 after a write");
    reg_write(slice_address(0, A_STATUS), 32'hFF);
    reg_expect(slice_address(0, A_STATUS), 32'hF6, 32'h0, "STATUS after a write");

    // the stamp counts clk cycles
    begin
      logic [31:0] first;
      longint at;
      reg_read(TOP_STAMP, first);
      at = cycle;
      clocks(500);
      reg_read(TOP_STAMP, data);
      if (longint'(data[15:0] - first[15:0]) < cycle - at - 8 || longint'(data[15:0] - first[15:0]) > cycle - at + 8) begin
        fail($sformatf("STAMP moved by %0d in %0d cycles", data[15:0] - first[15:0], cycle - at));
      end
    end

    // ERROR answers: unmapped, sizes, read-only is fine
    reg_read(16'h7000, data, 1'b1);
    reg_write(16'h7004, 32'h1, 1'b1);
    reg_read(slice_address(3, 10'h108), data, 1'b1);
    reg_read(slice_address(5, 10'h3FF), data, 1'b1);
    reg_read(16'h603C, data, 1'b1);
    reg_read(16'h6FFC, data, 1'b1);
    begin
      bit aborted;
      u_ahb.access(1'b0, TOP_ID, 32'd0, 3'd0, data, error, aborted);
      if (!error) fail("byte read of ID answered OKAY");
      u_ahb.access(1'b0, slice_address(0, 10'd7), 32'd0, 3'd1, data, error, aborted);
      if (!error) fail("halfword read of a route entry answered OKAY");
      u_ahb.access(1'b1, slice_address(0, 10'd7), 32'hFFFF_FFFF, 3'd0, data, error, aborted);
      if (!error) fail("byte write of a route entry answered OKAY");
    end

    // every route entry of slice 0 holds 32 bits; a few of every other slice
    for (int e = 0; e < 256; e++) begin
      words[e] = 32'(mix64(64'(e) ^ 64'hABCD));
      write_route(0, e, words[e]);
    end
    for (int e = 0; e < 256; e++) begin
      reg_expect(slice_address(0, 10'(e)), '1, words[e], $sformatf("route entry %0d", e));
    end
    for (int s = 1; s < NUM_LINKS; s++) begin
      for (int e = 0; e < 256; e += 51) begin
        write_route(s, e, ~words[e] ^ 32'(s));
      end
      for (int e = 0; e < 256; e += 51) begin
        reg_expect(slice_address(s, 10'(e)), '1, ~words[e] ^ 32'(s), $sformatf("route entry %0d of slice %0d", e, s));
      end
    end

    // links up, then a one-flit data packet and an orphan body are discarded
    configure(127, 16'hFFFF);
    for (int s = 0; s < NUM_LINKS; s++) begin
      reg_expect(slice_address(s, A_STATUS), 32'h7, 32'h7, $sformatf("STATUS of slice %0d with its link up", s));
    end
    at_negedge();
    begin
      flit_t f;
      f.head = 1'b1;
      f.tail = 1'b1;
      f.vc = 2'd1;
      f.data = head_data(next_id++, 1, 2, 1, pick_dest(2, 0), 0, 1'b1, 1'b0, 0, 0);
      partner_push(2, 1, f);
      f.head = 1'b0;
      f.tail = 1'b0;
      f.vc = 2'd2;
      f.data = body_data(next_id++, 1, 2, 2, 2);
      partner_push(2, 2, f);
    end
    void'(send_routed(2, 1, 2, 1, 0));
    clocks(60);
    check_counters(2, 0, expected_drops[2], 0, "discards");
    reg_write(slice_address(2, A_ERR_DROP), 32'h0);
    check_counters(2, 0, 0, 0, "discards cleared");
    expected_drops[2] = 0;
    wait_idle(500, "discards");
    check_settled("discards");

    // Discards on link 0 while its own stream is granted in every cycle, so a
    // discarded flit's credit meets a granted flit's credit. Every one returns.
    stream(0, 3, 4'b0010, 2, 4, 3'b010);
    clocks(100);
    for (int n = 0; n < 4; n++) begin
      flit_t f;
      at_negedge();
      f.head = 1'b1;
      f.tail = 1'b1;
      f.vc = 2'd2;
      f.data = head_data(next_id++, 1, 0, 2, pick_dest(0, 3), 0, 1'b1, 1'b0, 0, 0);
      partner_push(0, 2, f);
      f.head = 1'b0;
      f.tail = 1'b0;
      f.vc = 2'd3;
      f.data = body_data(next_id++, 1, 2, 0, 3);
      partner_push(0, 3, f);
      clocks(30);
    end
    stop_streams();
    wait_idle(1000, "discards under a stream");
    check_counters(0, 0, expected_drops[0], 0, "discards under a stream");
    reg_write(slice_address(0, A_ERR_DROP), 32'hFFFF_FFFF);
    check_counters(0, 0, 0, 0, "discards cleared by a write of ones");
    expected_drops[0] = 0;
    check_settled("discards under a stream");

    // One discard at a time under the same stream. With nothing else owed,
    // the discarded flit's credit leaves 3 cycles after the flit, or 4 when
    // a granted flit's credit has the turn.
    stream(0, 3, 4'b0010, 2, 4, 3'b010);
    clocks(100);
    for (int n = 0; n < 6; n++) begin
      discard_on_link0(2 + n % 2);
      check_discard_credit($sformatf("round %0d", n), 1'b0);
    end

    // After the link comes up the granted flit's credit has the first turn,
    // so the first discard under the stream returns its credit in 4 cycles.
    for (int n = 0; n < 2; n++) begin
      stop_streams();
      wait_idle(1000, "link 0 before it comes up again");
      set_enable(0, 1'b0);
      clocks(20);
      set_enable(0, 1'b1);
      wait_links_up(400);
      stream(0, 3, 4'b0010, 2, 4, 3'b010);
      clocks(100);
      discard_on_link0(2 + n);
      check_discard_credit($sformatf("first discard after link up, round %0d", n), 1'b1);
    end
    stop_streams();
    wait_idle(1000, "one discard at a time");
    check_counters(0, 0, expected_drops[0], 0, "one discard at a time");
    reg_write(slice_address(0, A_ERR_DROP), 32'h0);
    expected_drops[0] = 0;
    check_settled("one discard at a time");

    // STATUS shows held flits and QEST follows the credits in use
    set_stall(3, 1'b1);
    at_negedge();
    for (int n = 0; n < 10; n++) begin
      void'(send_routed(0, 1, 2, 1, 3));
    end
    clocks(300);
    reg_expect(slice_address(0, A_STATUS), 32'hF0, 32'h20, "STATUS of slice 0 with VC 1 held");
    reg_read(TOP_QEST0 + 16'd12, data);
    if (data[11:0] != host_qest[3] || filter_step(host_qest[3], 16, filter_weight) != host_qest[3]
        || host_qest[3] > 12'd512) begin
      fail($sformatf("QEST3 reads %0d and host_qest_3 shows %0d with 16 credits in use", data[11:0], host_qest[3]));
    end
    set_stall(3, 1'b0);
    wait_idle(1000, "held flits");
    check_settled("registers");

    // Control flits in every cycle on every link. Each slice counts the
    // violations of all lanes, so ERR_RATE passes 0xFFFF, holds there and
    // clears on a write of any value.
    at_negedge();
    for (int n = 0; n < RATE_FLOOD; n++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        link_control(k, 60 + k % 4, n % 4096);
      end
    end
    clocks(RATE_FLOOD + 40);
    for (int s = 0; s < NUM_LINKS; s++) begin
      reg_read(slice_address(s, A_ERR_RATE), data);
      $display("note: ERR_RATE of slice %0d reads 0x%04x after the flood", s, data[15:0]);
      if (data[15:0] != 16'hFFFF) begin
        fail($sformatf("ERR_RATE of slice %0d reads 0x%04x after %0d control flits a link, expected 0xFFFF", s,
                       data[15:0], RATE_FLOOD));
      end
      reg_write(slice_address(s, A_ERR_RATE), 32'h0000_5A5A);
    end
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "after the flood and a clearing write");
    end

    // access while the core is in reset
    fork
      core_reset();
      reads_through(TOP_ID, 6, "reads through rst_n");
    join
    wait_core_up();

    // clean BIST
    bist_pass(taken, flags);
    check_bist_length(taken);
    if (flags != 0) begin
      fail($sformatf("clean BIST flagged 0x%011x", flags));
    end
  endtask

  // BIST with a stuck bit in the SRAM named by +stuck_sram, which is SRAM
  // +expect_sram (0 to 3 buffer, 4 route table, 5 and 6 histories) of slice +expect_slice
  task automatic run_bist();
    logic [41:0] flags;
    logic [41:0] expected;
    int taken;
    int slice;
    int sram;
    slice = -1;
    sram = -1;
    void'($value$plusargs("expect_slice=%d", slice));
    void'($value$plusargs("expect_sram=%d", sram));
    expected = (slice >= 0 && sram >= 0) ? (42'd1 << bist_flag(slice, sram)) : 42'd0;
    power_on();
    bist_pass(taken, flags);
    $display("note: BIST took %0d cycles and flagged 0x%011x", taken, flags);
    if (taken < march_c_cycles(BIST_DEPTH) || taken > march_c_cycles(BIST_DEPTH) + 20) begin
      fail($sformatf("BIST_CYCLES %0d, expected %0d plus a few", taken, march_c_cycles(BIST_DEPTH)));
    end
    if (flags != expected) begin
      fail($sformatf("BIST flagged 0x%011x, expected 0x%011x", flags, expected));
    end
  endtask

  //--------------------------------------------------------------------------
  // one side of a link reset
  //--------------------------------------------------------------------------

  task automatic run_linkreset();
    int cuts;
    int cuts_before;
    longint fell_cycle;
    logic [31:0] data;
    power_on();
    configure(127, 16'hFFFF);
    stream(2, 4, 4'b1111, 4, 8, 3'b010);
    stream(0, 2, 4'b0111, 4, 8, 3'b010);
    stream(HOST_PORT, 2, 1, 3, 6, 1);
    stream(5, 6, 4'b1111, 2, 4, 3'b011);
    clocks(300);

    // the partner NIC resets with packets open both ways
    cuts_before = partner_cuts(2);
    at_negedge();
    partner_reset(2, 1'b1);
    clocks(2);
    fell_cycle = cycle;
    clocks(40);
    if (ready_fell[2] < fell_cycle - 2 || ready_fell[2] > fell_cycle + 4) begin
      fail($sformatf("link 2 ready fell at cycle %0d after the partner's fell at %0d", ready_fell[2], fell_cycle - 2));
    end
    at_negedge();
    partner_reset(2, 1'b0);
    cuts = partner_cuts(2) - cuts_before;
    $display("note: the partner reset cut %0d packets", cuts);
    wait_links_up(400);
    clocks(300);
    check_counters(2, cuts, 0, 0, "partner reset");
    reg_write(slice_address(2, A_ERR_CUT), 32'd0);

    // Quick re-enable under traffic: CTRL.enable cleared and set again by two
    // back-to-back writes. Nothing may leave on link 2 until the partner's
    // ready has fallen and risen again, and no partner VC holds more than 16.
    begin
      longint first_write;
      cuts_before = partner_cuts(2);
      first_write = cycle;
      set_enable(2, 1'b0);
      set_enable(2, 1'b1);
      $display("note: enable of slice 2 cleared and set again within %0d cycles", cycle - first_write);
      wait_links_up(400);
      clocks(300);
      cuts = partner_cuts(2) - cuts_before;
      check_counters(2, cuts, 0, 0, "quick re-enable");
      reg_write(slice_address(2, A_ERR_CUT), 32'd0);
    end

    // Uneven bring-up and a disable in mid-packet: the partner is ready for 300
    // cycles while our ready stays low, and every packet open at our input is
    // cut once, so no later head lands on an open packet.
    cuts_before = partner_cuts(2);
    set_enable(2, 1'b0);
    clocks(300);
    if (link_out_ready[2] || !link_in_ready[2]) begin
      fail("link 2: expected the partner ready and our ready low while the slice is disabled");
    end
    set_enable(2, 1'b1);
    wait_links_up(400);
    clocks(300);
    stop_streams();
    wait_idle(4000, "link reset");
    cuts = partner_cuts(2) - cuts_before;
    check_counters(2, cuts, 0, 0, "disable in mid-packet");
    check_settled("disable in mid-packet");

    // A head discarded on a down output, then the output comes up before the
    // body: the body and tail are discarded too, the receiver there drops
    // nothing, and every credit comes back.
    partner_enable(3, 1'b0);
    clocks(40);
    at_negedge();
    begin
      int id;
      int dest;
      flit_t f;
      id = next_id++;
      dest = pick_dest(1, 3);
      f.head = 1'b1;
      f.tail = 1'b0;
      f.vc = 2'd0;
      f.data = head_data(id, 3, 1, 0, dest, 0, 1'b1, 1'b0, 0, 0);
      partner_push(1, 0, f);
      clocks(40);
      partner_enable(3, 1'b1);
      wait_links_up(400);
      clocks(20);
      at_negedge();
      for (int i = 1; i < 3; i++) begin
        f.head = 1'b0;
        f.tail = (i == 2);
        f.data = body_data(id, i, 3, 1, 0);
        partner_push(1, 0, f);
      end
      clocks(60);
      for (int n = 0; n < 12; n++) begin
        void'(send_routed(1, 0, 3, 1, 3));
      end
      wait_idle(2000, "body after a discarded head");
      check_counters(1, 0, 0, 0, "body after a discarded head");
      check_settled("body after a discarded head");
    end

    // A cut that finds only the head buffered sets its tail bit: one ERR_CUT
    // here, and the one-flit packet is discarded by the next receiver.
    set_stall(3, 1'b1);
    at_negedge();
    for (int n = 0; n < VC_DEPTH / 2; n++) begin
      void'(send_routed(1, 0, 2, 1, 3));
    end
    clocks(100);
    at_negedge();
    cuts_before = partner_cuts(1);
    begin
      flit_t f;
      f.head = 1'b1;
      f.tail = 1'b0;
      f.vc = 2'd0;
      f.data = head_data(next_id++, 4, 1, 0, pick_dest(1, 3), 0, 1'b1, 1'b0, 0, 0);
      partner_push(1, 0, f);
    end
    clocks(40);
    partner_reset(1, 1'b1);
    clocks(40);
    partner_reset(1, 1'b0);
    set_stall(3, 1'b0);
    wait_links_up(400);
    wait_idle(2000, "cut with only the head buffered");
    if (partner_cuts(1) - cuts_before != 1) begin
      fail($sformatf("link 1 partner cut %0d packets, expected 1", partner_cuts(1) - cuts_before));
    end
    if (expected_out_drops[3] != 1) begin
      fail($sformatf("%0d one-flit packets left on output 3 after a cut with only the head buffered, expected 1",
                     expected_out_drops[3]));
    end
    check_counters(1, 1, 0, 0, "cut with only the head buffered");

    // The same cut on link 0, with eight whole packets of VC 1 buffered behind
    // the stalled output. They must leave intact. A three-flit packet between
    // the rounds puts their tails at the other half of the buffer positions.
    for (int round = 0; round < 2; round++) begin
      set_stall(3, 1'b1);
      at_negedge();
      for (int n = 0; n < VC_DEPTH; n++) begin
        void'(send_routed(0, 1, 2, 1, 3));
      end
      for (int n = 0; n < VC_DEPTH / 2; n++) begin
        void'(send_routed(0, 0, 2, 1, 3));
      end
      clocks(100);
      at_negedge();
      cuts_before = partner_cuts(0);
      begin
        flit_t f;
        f.head = 1'b1;
        f.tail = 1'b0;
        f.vc = 2'd0;
        f.data = head_data(next_id++, 4, 0, 0, pick_dest(0, 3), 0, 1'b1, 1'b0, 0, 0);
        partner_push(0, 0, f);
      end
      clocks(40);
      partner_reset(0, 1'b1);
      clocks(40);
      partner_reset(0, 1'b0);
      set_stall(3, 1'b0);
      wait_links_up(400);
      wait_idle(2000, $sformatf("cut on link 0 with VC 1 buffered, round %0d", round));
      if (partner_cuts(0) - cuts_before != 1) begin
        fail($sformatf("link 0 partner cut %0d packets in round %0d, expected 1", partner_cuts(0) - cuts_before, round));
      end
      void'(send_routed(0, 1, 3, 1, 3));
      wait_idle(500, "three-flit packet on VC 1");
    end
    check_counters(0, 2, 0, 0, "two cuts on link 0");
    check_settled("link reset");
    credit_probe("after link resets");
  endtask

  //--------------------------------------------------------------------------
  // host port across a core reset and an egress disable
  //--------------------------------------------------------------------------

  task automatic wait_host_taken(int limit, string what);
    int waited;
    waited = 0;
    while (u_host.queued() != 0 && waited < limit) begin
      clocks(1);
      waited++;
    end
    if (u_host.queued() != 0) begin
      fail($sformatf("%s: host ingress took no flit for %0d cycles with %0d flits waiting", what, limit,
                     u_host.queued()));
    end
  endtask

  task automatic expect_delivered(int ids [$], int limit, string what);
    int waited;
    int left;
    waited = 0;
    do begin
      clocks(1);
      waited++;
      left = 0;
      foreach (ids[i]) begin
        if (!packets.exists(ids[i]) || packets[ids[i]].state != 2) begin
          left++;
        end
      end
    end while (left != 0 && waited < limit);
    if (left != 0) begin
      fail($sformatf("%s: %0d of %0d packets not delivered within %0d cycles", what, left, ids.size(), limit));
    end
  endtask

  // rst_n two flits into a 12-flit host packet; the host engine goes on with the rest of it
  task automatic run_hostresume();
    int id;
    int ids [$];
    longint head_at;
    power_on();
    configure(127, 16'hFFFF);

    // head and first body, two cycles apart
    id = next_id++;
    at_negedge();
    u_host.push(host_flit(id, 0, 12, 1, 0));
    do @(posedge clk); while (!(host_in_valid && host_in_ready));
    head_at = cycle;
    at_negedge();
    u_host.push(host_flit(id, 1, 12, 1, 0));
    do @(posedge clk); while (!(host_in_valid && host_in_ready));
    $display("note: host packet %0d head taken at cycle %0d, first body at %0d", id, head_at, cycle);

    // The host engine keeps its ingress going through the reset.
    at_negedge();
    forgive_in_flight('1);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) at_negedge();
    rst_n = 1'b1;
    scoreboard_reset();
    config_reset_values();

    // the packet's other ten flits, headless now, while software brings the block up
    fork
      begin
        clocks(2);
        for (int seq = 2; seq < 12; seq++) begin
          at_negedge();
          u_host.push(host_flit(id, seq, 12, 1, 0));
          clocks(2);
        end
        wait_host_taken(100, "headless host flits after rst_n");
      end
      begin
        wait_core_up();
        restore_after_core_reset();
      end
    join

    // the next whole packets are forwarded
    at_negedge();
    ids.push_back(host_packet(3, 1, 0));
    ids.push_back(host_packet(4, 2, 0));
    wait_host_taken(100, "host packets after the headless flits");
    expect_delivered(ids, 200, "host packets after rst_n in mid-packet");
    wait_idle(1000, "host resume");
    check_settled("host resume");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "host resume");
    end
  endtask

  // Twelve 2-flit packets for the host on VC 0. The host engine returns no
  // credit, so it must hold exactly 16 flits afterwards, never more.
  task automatic host_packets_held(int src, int settle, string what);
    at_negedge();
    for (int n = 0; n < 12; n++) begin
      void'(send_routed(src, 0, 2, 1, HOST_PORT));
    end
    clocks(settle);
    if (held_flits(HOST_PORT, 0) != VC_DEPTH) begin
      fail($sformatf("%s: the host engine holds %0d flits of VC 0, expected %0d", what,
                     held_flits(HOST_PORT, 0), VC_DEPTH));
    end
  endtask

  task automatic fill_host_vc0(int src, string what);
    set_stall(HOST_PORT, 1'b1);
    host_packets_held(src, 150, what);
  endtask

  // The host engine frees its entries behind a low host_out_ready, and egress
  // must come up and deliver again.
  task automatic host_frees_entries(int src, string what);
    int ids [$];
    at_negedge();
    u_host.enable = 1'b0;
    clocks(4);
    set_stall(HOST_PORT, 1'b0);
    u_host.enable = 1'b1;
    wait_links_up(100);
    unstable_ports &= ~(1 << HOST_PORT);
    at_negedge();
    for (int n = 0; n < 12; n++) begin
      ids.push_back(send_routed(src, 0, 2, 1, HOST_PORT));
    end
    expect_delivered(ids, 400, what);
  endtask

  task automatic run_hostegress();
    power_on();
    configure(127, 16'hFFFF);

    // top CTRL bit 0 cleared and set again while host_out_ready stays high
    fill_host_vc0(1, "egress disable");
    forgive_in_flight(1 << HOST_PORT);
    unstable_ports |= 1 << HOST_PORT;
    reg_write(TOP_CTRL, 32'd0);
    reg_write(TOP_CTRL, 32'd1);
    host_packets_held(2, 200, "egress disabled and enabled");
    host_frees_entries(3, "host egress after the host engine freed its entries");

    // rst_n alone, with the host engine's ready high throughout
    fill_host_vc0(1, "core reset");
    forgive_in_flight('1);
    unstable_ports |= 1 << HOST_PORT;
    u_host.follow_reset = 1'b0;
    core_reset_pin();
    u_host.follow_reset = 1'b1;
    scoreboard_reset();
    config_reset_values();
    wait_core_up();
    restore_after_core_reset();
    host_packets_held(2, 200, "core reset");
    host_frees_entries(3, "host egress after a core reset and the host engine freed its entries");

    wait_idle(2000, "host egress");
    check_settled("host egress");
  endtask

  //--------------------------------------------------------------------------
  // blocked VCs and owed credits on one input
  //--------------------------------------------------------------------------

  // Link 0 streams VC 0 to output 1 while 1 to 3 of its other VCs wait at
  // outputs whose partners return no credit.
  task automatic run_blockedvc();
    int worst;
    int per_port [NUM_PORTS];
    // input link and number of blocked VCs: 1 to 3 on link 0, then 3 on every other link
    int cases [8][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 3}, '{2, 3}, '{3, 3}, '{4, 3}, '{5, 3}};
    power_on();
    configure(127, 16'hFFFF);
    foreach (cases[c]) begin
      int link;
      int n;
      int free_out;
      int blocked_out [3];
      link = cases[c][0];
      n = cases[c][1];
      free_out = (link + 1) % NUM_LINKS;
      for (int b = 0; b < 3; b++) begin
        blocked_out[b] = (link + 2 + b) % NUM_LINKS;
      end
      for (int b = 0; b < n; b++) begin
        set_stall(blocked_out[b], 1'b1);
      end
      at_negedge();
      for (int b = 0; b < n; b++) begin
        for (int i = 0; i < 40; i++) begin
          void'(send_routed(link, 1 + b, 2, 1, blocked_out[b]));
        end
      end
      stream(link, free_out, 4'b0001, 2, 4, 3'b010);
      clocks(200);
      measure(800, worst, per_port);
      for (int b = 0; b < n; b++) begin
        int out_vc;
        out_vc = int'(output_vc(link, 1 + b, blocked_out[b]));
        if (held_flits(blocked_out[b], out_vc) != VC_DEPTH || source_vc_queued(link, 1 + b) == 0) begin
          fail($sformatf("bench: link %0d VC %0d is not blocked at output %0d", link, 1 + b, blocked_out[b]));
        end
      end
      $display("note: %0d blocked VC%s on link %0d: output %0d carries %0d permille", n, n > 1 ? "s" : "", link,
               free_out, per_port[free_out]);
      if (per_port[free_out] < 950) begin
        fail($sformatf("with %0d blocked VCs on link %0d the free output carries %0d permille, below 950", n,
                       link, per_port[free_out]));
      end
      stop_streams();
      for (int b = 0; b < n; b++) begin
        set_stall(blocked_out[b], 1'b0);
      end
      wait_idle(3000, $sformatf("%0d blocked VCs on link %0d", n, link));
    end
    check_settled("blocked VCs");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "blocked VCs");
    end
  endtask

  // Owed and granted credits take turns, so a discarded flit's credit waits
  // at most for one owed credit of each other VC.
  localparam int OWED_CREDIT_BOUND = DISCARD_CREDIT_DELAY + 2 * (NUM_VC - 1) + 1;

  bit owed_watch = 1'b0;
  int owed_worst = 0;
  int owed_seen = 0;

  always @(posedge clk) begin
    if (owed_watch && link_out_credit_valid[0] && link_out_credit_vc[0] != 2'd0) begin
      int found;
      longint delay;
      found = -1;
      foreach (discards[i]) begin
        if (found < 0 && discards[i].link == 0 && discards[i].vc == int'(link_out_credit_vc[0])) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("link 0 credit on VC %0d with no discarded flit owed", link_out_credit_vc[0]));
      end else begin
        delay = cycle - discards[found].at;
        owed_seen++;
        if (int'(delay) > owed_worst) begin
          owed_worst = int'(delay);
        end
        if (delay > OWED_CREDIT_BOUND) begin
          fail($sformatf("link 0 credit for a flit discarded on VC %0d at cycle %0d left %0d cycles later, bound %0d",
                         discards[found].vc, discards[found].at, delay, OWED_CREDIT_BOUND));
        end
        discards.delete(found);
      end
    end
  end

  task automatic run_owedcredit();
    int worst;
    int per_port [NUM_PORTS];
    power_on();
    configure(127, 16'hFFFF);

    // a backlog on link 0 VC 0 behind output 1, then a flit per cycle
    set_stall(1, 1'b1);
    stream(0, 1, 4'b0001, 2, 2, 3'b010);
    clocks(120);
    set_stall(1, 1'b0);
    clocks(30);

    // ten one-flit data packets on VCs 1, 2 and 3 in turn, 26 cycles apart
    discards.delete();
    owed_watch = 1'b1;
    fork
      measure(270, worst, per_port);
      for (int n = 0; n < 10; n++) begin
        flit_t f;
        at_negedge();
        f.head = 1'b1;
        f.tail = 1'b1;
        f.vc = 2'(1 + n % 3);
        f.data = head_data(next_id++, 1, 0, 1 + n % 3, pick_dest(0, 3), 0, 1'b1, 1'b0, 0, 0);
        partner_push(0, 1 + n % 3, f);
        clocks(26);
      end
    join
    $display("note: output 1 carried %0d permille while the one-flit packets were discarded", per_port[1]);
    if (per_port[1] < 900) begin
      fail($sformatf("bench: the VC 0 stream on output 1 ran at %0d permille, not about a flit per cycle", per_port[1]));
    end
    stop_streams();
    wait_idle(2000, "owed credits");
    owed_watch = 1'b0;
    $display("note: %0d owed credits of discarded flits, the worst left %0d cycles after its flit", owed_seen, owed_worst);
    if (owed_seen != 10 || discards.size() != 0) begin
      fail($sformatf("owed credits: %0d returned and %0d still owed, expected 10 and 0", owed_seen, discards.size()));
    end
    check_settled("owed credits");
    check_counters(0, 0, 10, 0, "owed credits");
  endtask

  //--------------------------------------------------------------------------
  // a waiting head beside another input's stream
  //--------------------------------------------------------------------------

  // The head is refused while the other input's packet holds the output VC,
  // and only its input waits for that VC, so the next hand-over is its own.
  // Its input has this one waiting VC, which gets a retry turn every 32 cycles.
  // The bound adds the idle latency, one cycle for a decision slot and one for
  // the round robin between the input's two ready VCs, the rest of the packet
  // that holds the VC, one retry period and the 3 cycles of the request pipeline.
  localparam int RETRY_PERIOD = 32;
  localparam int REQUEST_PIPELINE = 3;
  localparam int WAITING_HEADS = 4;

  // Heads go 67 cycles apart, more than the bound and a multiple of neither
  // 2, 3 nor 4, so each meets the stream at another phase.
  localparam int HEAD_SPACING = 67;

  function automatic int waiting_head_bound(int len);
    return IDLE_LATENCY + 2 + len + RETRY_PERIOD + REQUEST_PIPELINE;
  endfunction

  // Link 0 drains a backlog on VC 0 to output 2 while link 1 streams VC 1 to
  // output 3, which carries it on output VC 2. Heads on link 0 VC 1 for
  // output 3 then need output VC 2 while VC 0 keeps their input busy.
  task automatic run_waitinghead();
    int lengths [3] = '{2, 3, 4};
    power_on();
    configure(127, 16'hFFFF);
    foreach (lengths[i]) begin
      int refused;
      refused = 0;

      // A head that reaches the arbiter as a packet of link 1 ends takes the
      // VC at once. The two streams keep in step, so link 1 starts one cycle
      // later in the second pass to move its packet ends.
      for (int skew = 0; skew < 2; skew++) begin
        waiting_heads(lengths[i], skew, refused);
      end
      if (refused == 0) begin
        fail($sformatf("bench: no head from link 0 was refused beside %0d-flit packets", lengths[i]));
      end
    end
    waiting_turns(HOST_PORT, '{0, 1, 2, 3}, 1);
    waiting_turns(HOST_PORT, '{0, 1, 2, 3}, 0);
    waiting_turns(3, '{0, 1, 2, 4}, 1);
    waiting_turns(3, '{0, 1, 2, 4}, 2);
    check_settled("waiting head");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "waiting head");
    end
  endtask

  task automatic waiting_heads(int len, int skew, inout int refused);
    int bound;
    int sent;
    int left;
    int ids [WAITING_HEADS];
    int stream_left [WAITING_HEADS];
    int backlog_left [WAITING_HEADS];
    string waits;
    longint next_at;
    longint give_up;
    bound = waiting_head_bound(len);

    // backlog on link 0 VC 0, stream on link 1 VC 1
    set_stall(2, 1'b1);
    at_negedge();
    for (int n = 0; n < 400; n++) begin
      void'(send_routed(0, 0, 2, 1, 2));
    end
    repeat (skew) at_negedge();
    for (int n = 0; n < 1200 / len; n++) begin
      void'(send_routed(1, 1, len, 1, 3));
    end
    repeat (40 - skew) at_negedge();
    set_stall(2, 1'b0);

    // heads for output 3
    for (int h = 0; h < WAITING_HEADS; h++) begin
      stream_left[h] = -1;
      backlog_left[h] = -1;
    end
    sent = 0;
    left = 0;
    next_at = cycle + 160 + rand_below(32);
    give_up = next_at + 4000;
    while ((left < WAITING_HEADS || backlog_left[WAITING_HEADS - 1] < 0) && cycle < give_up) begin
      at_negedge();
      if (sent < WAITING_HEADS && cycle >= next_at) begin
        ids[sent] = send_routed(0, 1, 2, 1, 3);
        sent++;
        next_at = cycle + HEAD_SPACING;
      end
      for (int h = 0; h < sent; h++) begin
        if (packets.exists(ids[h])) begin
          if (backlog_left[h] < 0 && cycle > packets[ids[h]].arrival + bound) begin
            backlog_left[h] = source_vc_queued(0, 0);
          end
          if (stream_left[h] < 0 && packets[ids[h]].state != 0) begin
            stream_left[h] = source_vc_queued(1, 1);
            left++;
          end
        end
      end
    end

    // waits against the bound
    waits = "";
    for (int h = 0; h < sent; h++) begin
      int waited;
      if (stream_left[h] < 0) begin
        fail($sformatf("head %0d from link 0 beside %0d-flit packets did not leave output 3", h, len));
        continue;
      end
      waited = int'(packets[ids[h]].out_time - packets[ids[h]].arrival);
      waits = {waits, $sformatf(" %0d", waited)};
      if (waited > IDLE_LATENCY + 2) begin
        refused++;
      end
      if (waited > bound) begin
        fail($sformatf("head %0d from link 0 waited %0d cycles for output 3 VC 2 beside %0d-flit packets, bound %0d",
                       h, waited, len, bound));
      end
      if (stream_left[h] == 0) begin
        fail($sformatf("bench: the %0d-flit stream from link 1 had ended when head %0d left", len, h));
      end
      if (backlog_left[h] == 0) begin
        fail($sformatf("bench: link 0 VC 0 ran out of backlog within %0d cycles of head %0d", bound, h));
      end
    end
    $display("note: beside %0d-flit packets from link 1 (skew %0d), heads from link 0 left output 3 after%s cycles, bound %0d",
             len, skew, waits, bound);
    wait_idle(3000, $sformatf("waiting heads beside %0d-flit packets", len));
  endtask

  // A head that has been ready this long has surely been refused once, and so
  // marked waiting: its first request, or the retry after losing only the
  // arbiter, reaches the output while the VC is owned or kept.
  localparam int MARK_MARGIN = RETRY_PERIOD + REQUEST_PIPELINE + 8;
  localparam int TURN_CYCLES = 1500;

  // Four inputs keep packets queued on one input VC for one output, so they
  // all wait for the same output VC. The second input also streams its other
  // VC of the pair to output 2, which leaves its waiting head only the retry
  // turns, while the other three retry every few cycles. Every head that takes the VC must be the
  // first input after the last taker among those that have waited since
  // before.
  task automatic waiting_turns(int out, int sources [4], int vc);
    int queued [4][$];
    int front [4];
    longint tail_time [int];
    int taker;
    int last;
    int handovers;
    int contested;
    int skips;
    int busy_worst;
    longint stop_at;
    int out_vc;
    out_vc = int'(output_vc(sources[0], vc, out));

    // traffic
    stream(sources[1], 2, 4'(1 << (vc ^ 1)), 2, 2, 3'b010);
    for (int i = 0; i < 4; i++) begin
      front[i] = 0;
    end
    stop_at = cycle + TURN_CYCLES;
    while (cycle < stop_at || front[0] < queued[0].size() || front[1] < queued[1].size()
           || front[2] < queued[2].size() || front[3] < queued[3].size()) begin
      at_negedge();
      if (cycle > stop_at + 3000) begin
        fail($sformatf("packets for output %0d VC %0d still queued 3000 cycles after the last was sent", out, out_vc));
        break;
      end
      for (int i = 0; i < 4; i++) begin
        if (cycle < stop_at && source_vc_queued(sources[i], vc) < 8) begin
          queued[i].push_back(send_routed(sources[i], vc, 2 + rand_below(3), 1, out));
        end
        while (front[i] < queued[i].size() && packets.exists(queued[i][front[i]])
               && packets[queued[i][front[i]]].state == 2) begin
          tail_time[queued[i][front[i]]] = cycle;
          front[i]++;
        end
      end
    end
    stop_streams();

    // heads in the order they took the VC
    handovers = 0;
    contested = 0;
    skips = 0;
    busy_worst = 0;
    last = -1;
    for (int i = 0; i < 4; i++) begin
      front[i] = 0;
    end
    forever begin
      longint t;
      bit pending;
      taker = -1;
      for (int i = 0; i < 4; i++) begin
        if (front[i] < queued[i].size() && tail_time.exists(queued[i][front[i]])
            && (taker < 0 || packets[queued[i][front[i]]].out_time < t)) begin
          taker = i;
          t = packets[queued[i][front[i]]].out_time;
        end
      end
      if (taker < 0) break;

      if (last >= 0) begin
        handovers++;
        pending = 1'b0;
        for (int w = 0; w < 4; w++) begin
          if (w != taker && front[w] < queued[w].size() && tail_time.exists(queued[w][front[w]])) begin
            longint since;
            since = packets[queued[w][front[w]]].arrival + IDLE_LATENCY;
            if (front[w] > 0 && tail_time[queued[w][front[w] - 1]] + 1 > since) begin
              since = tail_time[queued[w][front[w] - 1]] + 1;
            end
            if (since <= t) begin
              pending = 1'b1;
            end
            if (since + MARK_MARGIN <= t) begin
              if ((sources[w] - sources[last] - 1 + NUM_PORTS) % NUM_PORTS
                  < (sources[taker] - sources[last] - 1 + NUM_PORTS) % NUM_PORTS) begin
                skips++;
                if (skips <= 3) begin
                  fail($sformatf("output %0d VC %0d went to input %0d after input %0d at cycle %0d while input %0d had waited since cycle %0d",
                                 out, out_vc, sources[taker], sources[last], t, sources[w], since));
                end
              end
            end
          end
        end
        if (pending) contested++;
        if (taker == 1 && int'(t - tail_time[queued[last][front[last] - 1]]) > busy_worst) begin
          busy_worst = int'(t - tail_time[queued[last][front[last] - 1]]);
        end
      end
      last = taker;
      front[taker]++;
    end
    $display("note: output %0d VC %0d turns among inputs %0d, %0d, %0d, %0d: %0d hand-overs, %0d with another head pending, %0d out of turn, input %0d took it at most %0d cycles after the previous tail",
             out, out_vc, sources[0], sources[1], sources[2], sources[3], handovers, contested, skips, sources[1],
             busy_worst);
    if (contested < 20) begin
      fail($sformatf("bench: only %0d hand-overs of output %0d VC %0d had another head pending", contested, out, out_vc));
    end
    wait_idle(3000, $sformatf("waiting turns on output %0d", out));
  endtask

  //--------------------------------------------------------------------------
  // streams sharing an output with a VC kept for waiting heads
  //--------------------------------------------------------------------------

  localparam int SHARE_WINDOW = 1200;
  localparam int SHARE_OTHERS = NUM_PORTS - 1;

  // Consecutive heads of one link take the VC two hand-overs apart, each
  // within a retry period and the request pipeline after the other link's
  // two flits, with four cycles for the grants of its own two flits.
  localparam int SHARE_HANDOVERS = 2 * (RETRY_PERIOD + REQUEST_PIPELINE + 2) + 4;

  // Links 0 and 4 keep their inputs busy with VC 0 packets for outputs 2 and
  // 1, and queue VC 1 packets for output 3, which all need its VC 2. Their
  // heads are refused while the other link owns or is in turn for that VC, so
  // the VC is kept for one of them most of the time. Links 1 and 2 meanwhile
  // stream back to back into output 3 on its VCs 1 and 3 and have a flit
  // ready in every cycle, so each must be served after at most six grants to
  // other inputs, and the kept VC must still change hands.
  task automatic run_waitingshare();
    int worst;
    int per_port [NUM_PORTS];
    int waiting_ids [2][$];
    int sources [2] = '{1, 2};
    int passed [2];
    int passed_worst [2];
    int gap_worst;
    longint start;
    power_on();
    configure(127, 16'hFFFF);

    // backlogs behind withheld credits
    start = cycle;
    set_stall(2, 1'b1);
    set_stall(1, 1'b1);
    at_negedge();
    for (int n = 0; n < 900; n++) begin
      void'(send_routed(0, 0, 2, 1, 2));
      void'(send_routed(4, 0, 2, 1, 1));
    end
    while (cycle < start + 40) at_negedge();
    set_stall(2, 1'b0);
    set_stall(1, 1'b0);

    // heads that wait for output 3 VC 2
    for (int n = 0; n < 60; n++) begin
      waiting_ids[0].push_back(send_routed(0, 1, 2, 1, 3));
      waiting_ids[1].push_back(send_routed(4, 1, 2, 1, 3));
    end

    // streams on output 3 VCs 1 and 3
    while (cycle < start + 140) at_negedge();
    for (int n = 0; n < 600; n++) begin
      void'(send_routed(1, 0, 2, 1, 3));
      void'(send_routed(2, 2, 2, 1, 3));
    end
    while (cycle < start + 240) at_negedge();
    order_log.delete();
    order_port = 3;
    measure(SHARE_WINDOW, worst, per_port);
    order_port = -1;
    if (source_vc_queued(1, 0) == 0 || source_vc_queued(2, 2) == 0) begin
      fail("bench: a stream into output 3 ran dry inside the window");
    end

    // grants to other inputs between two grants of each stream
    foreach (sources[k]) begin
      passed[k] = -1;
      passed_worst[k] = 0;
    end
    foreach (order_log[i]) begin
      foreach (sources[k]) begin
        if (order_log[i] == sources[k]) begin
          if (passed[k] > passed_worst[k]) passed_worst[k] = passed[k];
          passed[k] = 0;
        end else if (passed[k] >= 0) begin
          passed[k]++;
        end
      end
    end
    $display("note: output 3 in %0d cycles: %0d flits of link 1, %0d of link 2, %0d of link 0, %0d of link 4",
             SHARE_WINDOW, window_share[3][1], window_share[3][2], window_share[3][0], window_share[3][4]);
    foreach (sources[k]) begin
      $display("note: link %0d was passed over by at most %0d grants to other inputs", sources[k], passed_worst[k]);
      if (passed_worst[k] > SHARE_OTHERS) begin
        fail($sformatf("link %0d, with a flit ready in every cycle, was passed over by %0d grants of output 3 to other inputs, more than %0d",
                       sources[k], passed_worst[k], SHARE_OTHERS));
      end
    end
    if (window_share[3][0] == 0 || window_share[3][4] == 0) begin
      fail("no packet of link 0 or link 4 took output 3 VC 2 inside the window");
    end

    // hand-overs of the kept VC
    wait_idle(20000, "streams beside kept VCs");
    gap_worst = 0;
    foreach (waiting_ids[k]) begin
      for (int n = 1; n < waiting_ids[k].size(); n++) begin
        int gap;
        gap = int'(packets[waiting_ids[k][n]].out_time - packets[waiting_ids[k][n - 1]].out_time);
        if (gap > gap_worst) gap_worst = gap;
      end
    end
    $display("note: consecutive heads of links 0 and 4 left output 3 at most %0d cycles apart", gap_worst);
    if (gap_worst > SHARE_HANDOVERS) begin
      fail($sformatf("heads of links 0 and 4 left output 3 up to %0d cycles apart, bound %0d", gap_worst, SHARE_HANDOVERS));
    end
    check_settled("streams beside kept VCs");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "streams beside kept VCs");
    end
  endtask

  //--------------------------------------------------------------------------
  // a waiting VC that only loses the arbiter
  //--------------------------------------------------------------------------

  // A waiting VC that is eligible at its output and only loses the arbiter is
  // granted at its first presentation after that refusal, and its input
  // presents it at least once per retry period while other VCs keep the input
  // busy. A two-flit packet then leaves within the latency limit plus a retry
  // period and the request pipeline for each flit.
  localparam int LATENCY_LIMIT = 15;
  localparam int LOST_PER_FLIT = RETRY_PERIOD + REQUEST_PIPELINE;
  localparam int LOST_BOUND = LATENCY_LIMIT + 2 * LOST_PER_FLIT;
  localparam int LOST_TRIALS = 16;
  localparam int LOST_BACKLOG = 700;
  localparam int LOST_STREAM = 500;

  // The waiting input drains a backlog on VC 0 to output 2, so it has a flit
  // ready in every cycle, while two other links alternate back to back on
  // output 3 VCs 1 and 3. A packet on the waiting input's VC 1 then wants
  // output 3 VC 2, which is free and has its credits, and loses only the
  // arbiter. Link 0 waits beside links 1 and 2, then link 1 beside links 0
  // and 2, so that the waiting input sits below and between the streams.
  // Each trial starts at the same retry phase, and the trials move the
  // streams and the packet across it.
  task automatic run_lostarbiter();
    int head_worst;
    int tail_worst;
    int late;
    string waits;
    power_on();
    configure(127, 16'hFFFF);
    head_worst = 0;
    tail_worst = 0;
    late = 0;
    waits = "";
    for (int pass = 0; pass < 2; pass++) begin
      int waiter;
      int streams [2];
      waiter = pass;
      streams = (pass == 0) ? '{1, 2} : '{0, 2};
      waits = {waits, $sformatf(" link %0d:", waiter)};
      for (int k = 0; k < LOST_TRIALS; k++) begin
        int id;
        int head_wait;
        int tail_wait;
        int backlog_left;
        bit stream_dry;
        longint start;
        longint give_up;

        // backlog on the waiting input's VC 0 behind output 2
        align_to_retry();
        start = cycle;
        set_stall(2, 1'b1);
        at_negedge();
        for (int n = 0; n < LOST_BACKLOG; n++) begin
          void'(send_routed(waiter, 0, 2, 1, 2));
        end

        // streams into output 3 VCs 1 and 3
        while (cycle < start + 40 + k) at_negedge();
        set_stall(2, 1'b0);
        for (int n = 0; n < LOST_STREAM; n++) begin
          void'(send_routed(streams[0], 0, 2, 1, 3));
          void'(send_routed(streams[1], 2, 2, 1, 3));
        end

        // packet for output 3 VC 2
        while (cycle < start + 140 + 2 * k) at_negedge();
        id = send_routed(waiter, 1, 2, 1, 3);
        give_up = cycle + 4000;
        backlog_left = -1;
        stream_dry = 1'b0;
        while (!(packets.exists(id) && packets[id].state == 2) && cycle < give_up) begin
          at_negedge();
          if (source_vc_queued(streams[0], 0) == 0 || source_vc_queued(streams[1], 2) == 0) begin
            stream_dry = 1'b1;
          end
          if (backlog_left < 0 && packets.exists(id) && cycle > packets[id].arrival + LOST_BOUND) begin
            backlog_left = source_vc_queued(waiter, 0);
          end
        end
        if (backlog_left < 0) begin
          backlog_left = source_vc_queued(waiter, 0);
        end

        // waits against the bound
        if (!packets.exists(id) || packets[id].state != 2) begin
          fail($sformatf("trial %0d: the packet from link %0d VC 1 did not leave output 3 within 4000 cycles", k, waiter));
          late++;
        end else begin
          head_wait = int'(packets[id].out_time - packets[id].arrival);
          tail_wait = int'(packets[id].tail_time - packets[id].arrival);
          waits = {waits, $sformatf(" %0d/%0d", head_wait, tail_wait)};
          if (head_wait > head_worst) head_worst = head_wait;
          if (tail_wait > tail_worst) tail_worst = tail_wait;
          if (tail_wait > LOST_BOUND) begin
            late++;
            fail($sformatf("trial %0d: the packet from link %0d VC 1 left output 3 VC 2 after %0d cycles (head %0d), bound %0d",
                           k, waiter, tail_wait, head_wait, LOST_BOUND));
          end
        end
        if (stream_dry) begin
          fail($sformatf("bench: trial %0d: a stream of link %0d or %0d ran dry before the packet from link %0d left",
                         k, streams[0], streams[1], waiter));
        end
        if (backlog_left == 0) begin
          fail($sformatf("bench: trial %0d: link %0d VC 0 ran out of backlog within %0d cycles of the packet", k, waiter, LOST_BOUND));
        end
        wait_idle(6000, $sformatf("lost arbiter trial %0d", k));
      end
    end
    $display("note: packets on VC 1 beside the input's VC 0 backlog left output 3 after (head/tail)%s cycles", waits);
    $display("note: worst head wait %0d, worst tail wait %0d cycles, bound %0d, %0d of %0d trials late",
             head_worst, tail_worst, LOST_BOUND, late, 2 * LOST_TRIALS);
    check_settled("lost arbiter");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "lost arbiter");
    end
  endtask

  //--------------------------------------------------------------------------
  // hand-over of a claimed output VC
  //--------------------------------------------------------------------------

  // With one VC of the output claimed, the input in turn presents its head
  // within four retry turns and the request pipeline of the VC becoming free,
  // and that presentation is granted.
  localparam int HANDOVER_BOUND = 4 * RETRY_PERIOD + REQUEST_PIPELINE;
  localparam int HANDOVER_BLOCKED = 16;
  localparam int HANDOVER_FIRST_ARRIVAL = 171;

  typedef struct {
    int len;
    int skew;
    int link4_at;
  } handover_t;

  // Link 0 keeps VCs 2 and 3 blocked behind outputs 1 and 3, which return no
  // credit, and VC 0 busy toward output 2, so its VC 1 is presented only at
  // its retry turns. Its head for output 5 VC 1 is refused while link 1's
  // stream owns that VC, and link 0 is then the input in turn. Link 4's head
  // for the free output VC 3 arrives in each cycle of one retry period, so in
  // some trial it first becomes eligible just before link 0's presentation.
  task automatic run_handover();
    handover_t trials [$];
    int worst [2][4];
    int worst_at [2][4];
    int overall;
    int overall_trial;
    int late;
    int stuck;
    power_on();
    configure(127, 16'hFFFF);

    // A packet that arrives in the first 64 cycles after its link came up
    // again may be lost without blame, and the blocked packets are counted
    // below, so they wait until the links are settled.
    clocks(64);

    // blocked VCs on link 0
    set_stall(1, 1'b1);
    set_stall(3, 1'b1);
    at_negedge();
    for (int n = 0; n < HANDOVER_BLOCKED; n++) begin
      void'(send_routed(0, 2, 2, 1, 1));
      void'(send_routed(0, 3, 2, 1, 3));
    end
    clocks(200);
    stuck = unfinished();
    if (held_flits(1, 3) != VC_DEPTH || held_flits(3, 3) != VC_DEPTH || stuck != HANDOVER_BLOCKED) begin
      fail($sformatf("bench: link 0 VCs 2 and 3 are not blocked (%0d and %0d flits held, %0d packets waiting)",
                     held_flits(1, 3), held_flits(3, 3), stuck));
    end

    // trials
    for (int len = 2; len <= 3; len++) begin
      for (int skew = 0; skew < 4; skew++) begin
        worst[len - 2][skew] = -1;
        worst_at[len - 2][skew] = -1;
        for (int at = HANDOVER_FIRST_ARRIVAL; at < HANDOVER_FIRST_ARRIVAL + RETRY_PERIOD; at++) begin
          trials.push_back('{len: len, skew: skew, link4_at: at});
        end
      end
    end
    overall = -1;
    overall_trial = -1;
    late = 0;
    foreach (trials[t]) begin
      int figure;
      int len;
      int skew;
      len = trials[t].len;
      skew = trials[t].skew;
      handover_trial(trials[t], stuck, figure);
      if (figure > worst[len - 2][skew]) begin
        worst[len - 2][skew] = figure;
        worst_at[len - 2][skew] = trials[t].link4_at;
      end
      if (figure > overall) begin
        overall = figure;
        overall_trial = t;
      end
      if (figure > HANDOVER_BOUND) begin
        late++;
        fail($sformatf("link 0 took output 5 VC 1 %0d cycles after it became free, bound %0d (%0d-flit packets on link 1, streams %0d cycles late, link 4 at cycle %0d)",
                       figure, HANDOVER_BOUND, len, skew, trials[t].link4_at));
      end
    end

    // worst hand-overs
    for (int len = 2; len <= 3; len++) begin
      for (int skew = 0; skew < 4; skew++) begin
        $display("note: %0d-flit packets on link 1, streams %0d cycles late: worst hand-over %0d cycles (link 4 at cycle %0d)",
                 len, skew, worst[len - 2][skew], worst_at[len - 2][skew]);
      end
    end
    if (overall_trial < 0) begin
      fail("bench: no hand-over of output 5 VC 1 was measured");
    end else begin
      $display("note: %0d hand-overs of output 5 VC 1 to link 0, worst %0d cycles (%0d-flit packets on link 1, streams %0d cycles late, link 4 at cycle %0d), bound %0d, %0d late",
               trials.size(), overall, trials[overall_trial].len, trials[overall_trial].skew,
               trials[overall_trial].link4_at, HANDOVER_BOUND, late);
    end

    // release the blocked VCs
    set_stall(1, 1'b0);
    set_stall(3, 1'b0);
    wait_idle(3000, "hand-over");
    check_settled("hand-over");
    for (int s = 0; s < NUM_LINKS; s++) begin
      check_counters(s, 0, 0, 0, "hand-over");
    end
  endtask

  // The retry counter runs freely from the core reset. Each trial starts a
  // whole number of retry periods after it, so the retry turns fall on the
  // same cycles of every trial and of every seed.
  task automatic align_to_retry();
    at_negedge();
    while ((cycle - core_reset_seen) % RETRY_PERIOD != 0) at_negedge();
  endtask

  // One trial. The figure runs from the tail of the last packet on output 5
  // VC 1 before link 0's head to that head, both at the output pins, and is
  // -1 when the trial could not be measured.
  task automatic handover_trial(handover_t trial, int stuck, output int figure);
    int id;
    int owners [$];
    int stream_left;
    longint start;
    longint give_up;
    longint freed;
    figure = -1;

    // link 0 VC 0 behind output 2
    align_to_retry();
    start = cycle;
    set_stall(2, 1'b1);
    at_negedge();
    for (int n = 0; n < 160; n++) begin
      void'(send_routed(0, 0, 2, 1, 2));
    end
    while (cycle < start + 40) at_negedge();
    set_stall(2, 1'b0);

    // streams into output 5 VCs 1, 0 and 2
    while (cycle < start + 43 + trial.skew) at_negedge();
    for (int n = 0; n < 60; n++) begin
      owners.push_back(send_routed(1, 1, trial.len, 1, 5));
      void'(send_routed(2, 0, 2, 1, 5));
      void'(send_routed(3, 2, 2, 1, 5));
    end

    // the waiting head and link 4's head
    while (cycle < start + 70) at_negedge();
    id = send_routed(0, 1, 2, 1, 5);
    while (cycle < start + trial.link4_at) at_negedge();
    void'(send_routed(4, 2, 2, 1, 5));

    give_up = cycle + 3000;
    stream_left = -1;
    while (!(packets.exists(id) && packets[id].state != 0) && cycle < give_up) begin
      at_negedge();
    end
    if (packets.exists(id) && packets[id].state != 0) begin
      stream_left = source_vc_queued(1, 1);
    end

    // drain down to the blocked packets
    give_up = cycle + 3000;
    while ((traffic_left() != 0 || unfinished() != stuck) && cycle < give_up) begin
      clocks(16);
    end
    clocks(32);
    if (traffic_left() != 0 || unfinished() != stuck) begin
      fail($sformatf("hand-over trial: traffic did not drain in 3000 cycles (%0d packets left)", unfinished() - stuck));
      return;
    end

    // the figure
    if (stream_left < 0) begin
      fail("hand-over trial: the head from link 0 did not leave output 5");
      return;
    end
    freed = -1;
    foreach (owners[i]) begin
      if (packets[owners[i]].tail_time < packets[id].out_time && packets[owners[i]].tail_time > freed) begin
        freed = packets[owners[i]].tail_time;
      end
    end
    if (freed < 0) begin
      fail("bench: hand-over trial: the head from link 0 took output 5 VC 1 before any packet of link 1");
      return;
    end
    if (stream_left == 0) begin
      fail("bench: hand-over trial: the stream of link 1 had ended when the head from link 0 left");
    end
    figure = int'(packets[id].out_time - freed);
  endtask

  //--------------------------------------------------------------------------
  // main
  //--------------------------------------------------------------------------

  string  test_name = "workload";
  longint watchdog_ns = 200000;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      streams[p] = '{on: 1'b0, out: 0, vc_mask: 0, len_min: 2, len_max: 2, kind_mask: 1, control_period: 0};
      for (int v = 0; v < NUM_VC; v++) begin
        flow_count[p][v] = 0;
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      expected_out_drops[o] = 0;
    end
    for (int k = 0; k < NUM_LINKS; k++) begin
      expected_drops[k] = 0;
      if (k < 2) begin
        qest_last[k] = 12'd0;
      end
      ready_fell[k] = -1000;
      ready_seen[k] = 1'b0;
      link_was_up[k] = 1'b0;
      link_up_at[k] = 0;
      for (int e = 0; e < 256; e++) begin
        route_known[k][e] = 1'b0;
        route_word[k][e] = 32'd0;
      end
    end
    config_reset_values();
    scoreboard_reset();
    void'($value$plusargs("test=%s", test_name));
    if ($test$plusargs("seed=")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      rng_state = mix64(64'(seed));
    end else begin
      int first_length;
      first_length = 0;
      while (first_length < test_name.len() && test_name[first_length] != ",") begin
        first_length++;
      end
      rng_state = mix64(64'(first_length) ^ 64'h5eed);
    end
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    run_test();
    finish_run();
  end

  // A run may name several tests, separated by commas. The run's main test
  // goes first, and the directed tests named after it follow in order.
  task automatic run_test();
    string main_test;
    int directed [$];
    split_tests(test_name, main_test, directed);
    if (main_test != "") begin
      run_one(main_test);
    end
    foreach (directed[i]) begin
      run_directed(directed[i]);
    end
  endtask

  function automatic void split_tests(string list, output string main_test, output int directed [$]);
    int start;
    string name;
    main_test = "";
    directed.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        case (name)
          "hostresume": directed.push_back(1);
          "hostegress": directed.push_back(2);
          "blockedvc": directed.push_back(3);
          "owedcredit": directed.push_back(4);
          "waitinghead": directed.push_back(5);
          "waitingshare": directed.push_back(6);
          "lostarbiter": directed.push_back(7);
          "handover": directed.push_back(8);
          default: begin
            if (main_test != "") begin
              fail($sformatf("run %s names two main tests", list));
            end
            main_test = name;
          end
        endcase
      end
    end
  endfunction

  task automatic run_one(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "arbitration": run_arbitration();
      "headqueue": run_headqueue();
      "congestion": run_congestion();
      "stampwrap": run_stampwrap();
      "resets": run_resets();
      "registers": run_registers();
      "linkreset": run_linkreset();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The host port, blocked-VC, owed-credit, waiting-head, lost-arbiter and
  // hand-over tests run in a process of their own. Verilator makes each
  // process one C++ function, whose compile time grows much faster than its
  // length: with these tests inside the main process and its test list read
  // in a loop, the compile at -O1 took 43 minutes instead of 8.
  int directed_test = 0;

  task automatic run_directed(int which);
    directed_test = which;
    wait (directed_test == 0);
  endtask

  initial begin
    forever begin
      wait (directed_test != 0);
      case (directed_test)
        1: run_hostresume();
        2: run_hostegress();
        3: run_blockedvc();
        4: run_owedcredit();
        5: run_waitinghead();
        6: run_waitingshare();
        7: run_lostarbiter();
        default: run_handover();
      endcase
      directed_test = 0;
    end
  end

  // watchdog of every run
  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = bench_errors + agent_errors();
    $display("run %s: %0d packets and %0d flits delivered, %0d errors", test_name, delivered_packets,
             delivered_flits, total);
    if (total != 0) begin
      $display("BENCH FAIL %0d errors in run %s", total, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
