// Simulation model of fakeram7_64x28 with an optional stuck read bit
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] mem [0:63];
  reg [27:0] stuck_mask;
  reg [27:0] stuck_level;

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
    stuck_mask = 28'd0;
    stuck_level = 28'd0;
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

  // a write cycle leaves the read data unchanged
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= (mem[addr_in] & ~stuck_mask) | (stuck_level & stuck_mask);
    end
  end

endmodule
