package dcb_macro_pkg;

  // every macro model enrols its own path, and the bench picks the faulty one by index
  string paths [$];
  int words [$];
  int fault_instance = -1;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b1;

  // the idle rule is checked only once the bench has seen the reset act
  bit checking = 1'b0;
  int violations = 0;
  int switches = 0;

  // from a BIST start to the partitions' restart no functional access is allowed
  bit quiet = 1'b0;
  int quiet_accesses = 0;

  function automatic int enrol(string path, int size);
    paths.push_back(path);
    words.push_back(size);
    return paths.size() - 1;
  endfunction

endpackage
