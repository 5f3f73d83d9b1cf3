// 7x7 flit crossbar, an AND-OR multiplexer per output with a one-hot select. Each output's
// select comes in copies, one for each segment of the flit and one for valid, head and tail.
module gwf_crossbar
  import gwf_pkg::*;
(
  input  logic [NUM_PORTS-1:0]           source_valid,
  input  logic [NUM_PORTS-1:0]           source_head,
  input  logic [NUM_PORTS-1:0]           source_tail,
  input  logic [NUM_PORTS*FLIT_W-1:0]    source_data,
  input  logic [NUM_PORTS*SELECT_COPIES*NUM_PORTS-1:0] select,
  output logic [NUM_PORTS-1:0]           valid,
  output logic [NUM_PORTS-1:0]           head,
  output logic [NUM_PORTS-1:0]           tail,
  output logic [NUM_PORTS*FLIT_W-1:0]    data
);

  localparam int SEGMENT_W = FLIT_W / SELECT_SEGMENTS;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      logic [NUM_PORTS-1:0] chosen;
      logic [FLIT_W-1:0]    flit;
      chosen = select[(o*SELECT_COPIES + SELECT_SEGMENTS)*NUM_PORTS +: NUM_PORTS];
      flit = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        for (int s = 0; s < SELECT_SEGMENTS; s++) begin
          flit[s*SEGMENT_W +: SEGMENT_W] = flit[s*SEGMENT_W +: SEGMENT_W]
            | (source_data[i*FLIT_W + s*SEGMENT_W +: SEGMENT_W] & {SEGMENT_W{select[(o*SELECT_COPIES + s)*NUM_PORTS + i]}});
        end
      end
      valid[o] = |(chosen & source_valid);
      head[o] = |(chosen & source_head);
      tail[o] = |(chosen & source_tail);
      data[o*FLIT_W +: FLIT_W] = flit;
    end
  end

endmodule
