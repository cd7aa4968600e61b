// Behavioural model of fakeram_256x64

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  reg     fault_on;
  integer fault_addr;
  integer fault_bit;
  integer fault_value;
  string  fault_path;
  string  own_path;

  // Arm one stuck bit when the plusarg names the end of this instance's path
  initial begin
    fault_on = 1'b0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    own_path = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", fault_path)) begin
      if (path_matches(own_path, fault_path)) begin
        void'($value$plusargs("mbist_fault_addr=%d", fault_addr));
        void'($value$plusargs("mbist_fault_bit=%d", fault_bit));
        void'($value$plusargs("mbist_fault_value=%d", fault_value));
        fault_on = (fault_addr >= 0) && (fault_addr < WORD_DEPTH) && (fault_bit >= 0) && (fault_bit < BITS);
        $display("%m: stuck-at-%0d fault at address %0d bit %0d", fault_value, fault_addr, fault_bit);
      end
    end
  end

  // Split a path into instance names
  function automatic void split_path(input string path, output string names[$]);
    string name;
    names = {};
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "." || path[i] == "/") begin
        names.push_back(name);
        name = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        name = {name, path.substr(i, i)};
      end
    end
    names.push_back(name);
  endfunction

  // Match the plusarg against the tail of the path, name by name. A netlist
  // escapes a flattened name (\u_data2.u_macro ) and the gate-level flattener
  // prefixes it (u_u_data2), so escapes are dropped and a name may carry a
  // prefix that ends in an underscore.
  function automatic bit path_matches(input string path, input string wanted);
    string path_names[$];
    string wanted_names[$];
    string name;
    string tail;
    int start;
    split_path(path, path_names);
    split_path(wanted, wanted_names);
    if (wanted.len() == 0 || wanted_names.size() > path_names.size())
      return 1'b0;
    for (int k = 1; k <= wanted_names.size(); k++) begin
      name = path_names[path_names.size() - k];
      tail = wanted_names[wanted_names.size() - k];
      if (tail.len() == 0 || tail.len() > name.len())
        return 1'b0;
      start = name.len() - tail.len();
      if (name.substr(start, name.len() - 1) != tail)
        return 1'b0;
      if (start > 0 && name[start - 1] != "_")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic [BITS-1:0] apply_fault(input [BITS-1:0] word, input [ADDR_WIDTH-1:0] addr);
    apply_fault = word;
    if (fault_on && addr == fault_addr[ADDR_WIDTH-1:0])
      apply_fault[fault_bit] = fault_value[0];
  endfunction

  // Write replaces the word, read returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= apply_fault(mem[addr_in], addr_in);
      if (we_in)
        mem[addr_in] <= apply_fault(wd_in, addr_in);
    end
  end

endmodule
