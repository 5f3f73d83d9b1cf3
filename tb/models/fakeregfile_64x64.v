// Simulation model of fakeregfile_64x64 with an optional stuck read bit
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  reg [63:0] stuck_mask;
  reg [63:0] stuck_level;

  // +stuck_sram=<instance path suffix> +stuck_bit=<n> +stuck_value=<0|1>
  string target;
  string here;
  /* verilator lint_off UNUSEDSIGNAL */
  integer bit_index;
  integer level;
  /* verilator lint_on UNUSEDSIGNAL */


  // A gate-level netlist flattens the slice, so its SRAMs carry one escaped
  // name such as \u_u_buffer.g_macro[1].u_ram, and a flattened top names a
  // slice \u_u_slice1. The target matches when its first name (the slice),
  // alone or after u_, is a name in the path and its last two names end the
  // path, with brackets and escapes left out on both sides.
  function automatic string plain(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[" || path[i] == "]") begin
        result = {result, "_"};
      end else if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit names_the_instance(input string path, input string target);
    string full;
    string wanted;
    string head;
    string tail;
    int dots;
    int first_dot;
    int cut;
    full = plain(path);
    wanted = plain(target);
    first_dot = -1;
    dots = 0;
    cut = -1;
    for (int i = wanted.len() - 1; i >= 0; i--) begin
      if (wanted[i] == ".") begin
        dots++;
        if (dots == 2) begin
          cut = i;
        end
        first_dot = i;
      end
    end
    if (dots < 2) begin
      return full.len() >= wanted.len() && full.substr(full.len() - wanted.len(), full.len() - 1) == wanted;
    end
    head = {".", wanted.substr(0, first_dot)};
    tail = wanted.substr(cut, wanted.len() - 1);
    if (full.len() < tail.len() || full.substr(full.len() - tail.len(), full.len() - 1) != tail) begin
      return 1'b0;
    end
    for (int i = 0; i + head.len() <= full.len(); i++) begin
      if (full.substr(i, i + head.len() - 1) == head) begin
        return 1'b1;
      end
    end
    head = {".u_", wanted.substr(0, first_dot)};
    for (int i = 0; i + head.len() <= full.len(); i++) begin
      if (full.substr(i, i + head.len() - 1) == head) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_mask = 64'd0;
    stuck_level = 64'd0;
    here = $sformatf("%m");
    if ($value$plusargs("stuck_sram=%s", target)) begin
      bit_index = 0;
      level = 0;
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", level));
      if (names_the_instance(here, target)) begin
        stuck_mask[bit_index] = 1'b1;
        stuck_level[bit_index] = level[0];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // a read in the same cycle as a write to the same address returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (mem[raddr_in] & ~stuck_mask) | (stuck_level & stuck_mask);
    end
  end

endmodule
