module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] mem [0:255];

  // fault injection: +sram_stuck=NAME sticks bit +sram_stuck_bit=N of every word at
  // +sram_stuck_value=V in each instance whose path contains NAME, where * stands for any text
  string stuck_name;
  int stuck_bit;
  int stuck_value;
  bit stuck;

  initial begin
    stuck = 1'b0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("sram_stuck=%s", stuck_name)) begin
      stuck = path_matches(plain_path($sformatf("%m")), stuck_name);
      void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
      void'($value$plusargs("sram_stuck_value=%d", stuck_value));
    end
  end

  // a flattened netlist names the macro by an escaped identifier, so escapes and blanks are dropped
  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  // each part between stars must follow the one before it
  function automatic bit path_matches(string text, string pattern);
    int start;
    int star;
    string part;
    start = 0;
    while (pattern.len() > 0) begin
      star = pattern.len();
      for (int i = 0; i < pattern.len(); i++) begin
        if (pattern[i] == "*" && star == pattern.len()) begin
          star = i;
        end
      end
      part = (star > 0) ? pattern.substr(0, star - 1) : "";
      pattern = (star + 1 < pattern.len()) ? pattern.substr(star + 1, pattern.len() - 1) : "";
      if (part.len() > 0) begin
        start = find_part(text, part, start);
        if (start < 0) begin
          return 1'b0;
        end
        start = start + part.len();
      end
    end
    return 1'b1;
  endfunction

  function automatic int find_part(string text, string part, int first);
    for (int i = first; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [127:0] apply_fault(logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (stuck) begin
      result[stuck_bit] = stuck_value[0];
    end
    return result;
  endfunction

  // single port: a write stores wd_in, a read returns the old word one cycle later,
  // and the output is unknown after a cycle without ce_in
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= apply_fault(wd_in);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
