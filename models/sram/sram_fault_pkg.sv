package sram_fault_pkg;

  // A testbench imports this package and makes one bit of one word stuck, naming the
  // macro's instance or any instance above it that holds only that macro:
  //   add_fault("tfe_tb.dut.u_slice2.u_collar_descriptor", 5, 17, 1'b1);
  // A word of -1 sticks the bit in every word, and clear_faults removes all faults.
  // Call through the import, because Icarus rejects a package-scoped call as a statement.
  localparam int FAULT_SLOTS = 8;
  localparam int MAX_DATA_BITS = 256;

  int    fault_count = 0;
  string fault_path [FAULT_SLOTS];
  int    fault_word [FAULT_SLOTS];
  int    fault_bit [FAULT_SLOTS];
  logic  fault_value [FAULT_SLOTS];

  function automatic void add_fault(string path, int word, int bit_index, logic value);
    if (fault_count < FAULT_SLOTS) begin
      fault_path[fault_count] = path;
      fault_word[fault_count] = word;
      fault_bit[fault_count] = bit_index;
      fault_value[fault_count] = value;
      fault_count++;
    end
  endfunction

  function automatic void clear_faults();
    fault_count = 0;
  endfunction

  // Escaped names and slashes of a flattened netlist are brought back to dotted form.
  function automatic string normalize(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      byte c = path[i];
      if (c == "/")
        result = {result, "."};
      else if (c != "\\" && c != " ")
        result = {result, string'(c)};
    end
    if (result.len() > 4 && result.substr(0, 3) == "TOP.")
      result = result.substr(4, result.len() - 1);

    // The gate-level flattener keeps each macro as an instance named u_ and its hierarchical name, so
    // ".u_u_" is read back as ".u_". No RTL instance name starts with u_u_.
    for (int i = 0; i + 5 <= result.len(); i++) begin
      if (result.substr(i, i + 4) == ".u_u_")
        result = {result.substr(0, i + 2), result.substr(i + 5, result.len() - 1)};
    end
    return result;
  endfunction

  function automatic bit path_matches(string model_path, string fault);
    string key = normalize(fault);
    if (model_path == key)
      return 1'b1;
    if (model_path.len() > key.len() && model_path.substr(0, key.len() - 1) == key && model_path[key.len()] == ".")
      return 1'b1;
    return 1'b0;
  endfunction

  // Read data of a model with every matching stuck bit applied
  function automatic logic [MAX_DATA_BITS-1:0] apply_faults(string model_path, int word, logic [MAX_DATA_BITS-1:0] data);
    logic [MAX_DATA_BITS-1:0] result = data;
    for (int i = 0; i < fault_count; i++) begin
      if ((fault_word[i] == word || fault_word[i] == -1) && path_matches(model_path, fault_path[i]))
        result[fault_bit[i]] = fault_value[i];
    end
    return result;
  endfunction

endpackage
