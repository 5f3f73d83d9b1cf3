// Register access bridge on clk, the core side of the AHB crossing.
// A request is pending while the synchronized request toggle differs from
// acknowledge_toggle. The bridge then pulses cfg_valid to the target (slices
// 0 to 5, top registers 6), waits for that target's cfg_ack and toggles
// acknowledge_toggle with the answer held in response_error and
// response_rdata, which tracks the target's read data during the wait.
// Requests in core reset, and route-table words in BIST mode, are answered
// ERROR without reaching the target.
module gwf_cfg_bridge
  import gwf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      core_reset_n,
  input  logic                      bist_mode,

  // request from the hclk side, stable while pending
  input  logic                      request_toggle,
  input  logic [2:0]                request_target,
  input  logic [9:0]                request_addr,
  input  logic                      request_write,
  input  logic [31:0]               request_wdata,

  // answer to the hclk side
  output logic                      acknowledge_toggle,
  output logic                      response_error,
  output logic [31:0]               response_rdata,

  // targets
  output logic [NUM_LINKS:0]        cfg_valid,
  output logic                      cfg_write,
  output logic [9:0]                cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic [NUM_LINKS:0]        cfg_ack,
  input  logic [NUM_LINKS:0]        cfg_error,
  input  logic [(NUM_LINKS+1)*32-1:0] cfg_rdata
);

  logic request_synced;
  logic pending;
  logic waiting;
  logic refuse;
  logic [NUM_LINKS:0] selected;
  logic [31:0] selected_rdata;

  gwf_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(reset_n),
    .d(request_toggle),
    .q(request_synced)
  );

  assign pending = request_synced ^ acknowledge_toggle;

  // route table words sit below 0x100 in every slice
  assign refuse = ~core_reset_n | (bist_mode & (request_target != 3'(NUM_LINKS)) & (request_addr[9:8] == 2'd0));

  // answer of the selected target
  always_comb begin
    selected_rdata = '0;
    for (int k = 0; k <= NUM_LINKS; k++) begin
      selected_rdata = selected_rdata | ({32{selected[k]}} & cfg_rdata[32*k +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      selected <= '0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      acknowledge_toggle <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      cfg_valid <= '0;

      // new request
      if (!waiting && pending) begin
        if (refuse) begin
          response_error <= 1'b1;
          acknowledge_toggle <= ~acknowledge_toggle;
        end else begin
          waiting <= 1'b1;
          selected <= (NUM_LINKS+1)'(1) << request_target;
          cfg_valid <= (NUM_LINKS+1)'(1) << request_target;
          cfg_write <= request_write;
          cfg_addr <= request_addr;
          cfg_wdata <= request_wdata;
        end
      end

      // The read data follows the selected target on every cycle of the
      // wait and is held from the acknowledge on, so the acknowledge drives
      // three registers here and not the 32 data registers' enables: from
      // the far slices it missed setup by 187 ps at the slow corner (run
      // top-route-2). The hclk side reads the data only after the
      // acknowledge toggle has come through its synchronizer.
      if (waiting) begin
        response_rdata <= selected_rdata;
      end

      // A core reset ends the access with ERROR, since the target's
      // acknowledge is lost in its reset.
      if (waiting) begin
        if (!core_reset_n) begin
          waiting <= 1'b0;
          response_error <= 1'b1;
          acknowledge_toggle <= ~acknowledge_toggle;
        end else if ((cfg_ack & selected) != '0) begin
          waiting <= 1'b0;
          response_error <= (cfg_error & selected) != '0;
          acknowledge_toggle <= ~acknowledge_toggle;
        end
      end
    end
  end

endmodule
