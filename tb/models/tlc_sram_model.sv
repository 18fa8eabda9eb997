// Behavioural single-port SRAM for the kit's macros, with a planted fault.
module tlc_sram_model #(
  parameter int WORDS = 32,
  parameter int BITS  = 46,
  parameter int ADDR_W = 5
) (
  output logic [BITS-1:0] rd_out,
  input  logic [ADDR_W-1:0] addr_in,
  input  logic        we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [BITS-1:0] mem [WORDS];

  // PLANTED FAULT
  // +sram_fault=TAG,ADDR,BIT,VALUE holds bit BIT of word ADDR at VALUE in each model whose
  // instance path holds the dot-separated names of TAG in order, each as a whole name.
  // TAG u_chan3.u_tag1 matches tb.dut.u_chan3.u_collar.u_tag1.u_macro.u_model, for example.
  // A name also matches with a prefix joined by an underscore, as a flattened netlist may
  // rename u_chan3 to u_u_chan3. +sram_fault2 plants a second stuck bit in the same way.
  bit fault_on [2];
  int fault_addr [2];
  int fault_bit [2];
  bit fault_value [2];

  function automatic int find_from(string text, string part, int start);
    for (int i = start; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    end
    return -1;
  endfunction

  function automatic bit path_holds(string path, string tag);
    string padded;
    string name;
    int position;
    int found;
    int prefixed;
    padded = {".", path, "."};
    position = 0;
    name = "";
    for (int i = 0; i <= tag.len(); i++) begin
      if (i == tag.len() || tag.getc(i) == ".") begin
        found = find_from(padded, {".", name, "."}, position);
        prefixed = find_from(padded, {"_", name, "."}, position);
        if (found < 0 || (prefixed >= 0 && prefixed < found))
          found = prefixed;
        if (name.len() == 0 || found < 0)
          return 0;
        position = found + name.len() + 1;
        name = "";
      end else begin
        name = {name, tag.substr(i, i)};
      end
    end
    return 1;
  endfunction

  initial begin : fault_setup
    string path;
    string spec;
    bit given;
    string fields [4];
    int count;
    path = $sformatf("%m");
    for (int f = 0; f < 2; f++) begin
      fault_on[f] = 0;
      fault_addr[f] = 0;
      fault_bit[f] = 0;
      fault_value[f] = 0;
      if (f == 0)
        given = $value$plusargs("sram_fault=%s", spec);
      else
        given = $value$plusargs("sram_fault2=%s", spec);
      if (given) begin
        count = 0;
        for (int i = 0; i < 4; i++)
          fields[i] = "";
        for (int i = 0; i < spec.len(); i++) begin
          if (spec.getc(i) == ",")
            count++;
          else if (count < 4)
            fields[count] = {fields[count], spec.substr(i, i)};
        end
        if (count == 3 && path_holds(path, fields[0])) begin
          fault_on[f] = 1;
          fault_addr[f] = fields[1].atoi();
          fault_bit[f] = fields[2].atoi();
          fault_value[f] = fields[3].atoi() != 0;
          $display("%s: bit %0d of word %0d stuck at %0d", path, fault_bit[f], fault_addr[f], fault_value[f]);
        end
      end
    end
  end

  function automatic logic [BITS-1:0] with_fault(logic [BITS-1:0] word, logic [ADDR_W-1:0] address);
    logic [BITS-1:0] result;
    result = word;
    for (int f = 0; f < 2; f++)
      if (fault_on[f] && int'(address) == fault_addr[f] && fault_bit[f] < BITS)
        result[fault_bit[f]] = fault_value[f];
    return result;
  endfunction

  // ACCESS
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= with_fault(wd_in, addr_in);
    if (ce_in && !we_in)
      rd_out <= with_fault(mem[addr_in], addr_in);
  end

endmodule
