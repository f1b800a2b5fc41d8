package wru_sim_fault;

  // one stuck bit, seen on reads of every memory model whose instance path
  // contains both path_part strings
  bit enable = 1'b0;
  string path_part_first = "";
  string path_part_second = "";
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit stuck_value = 1'b0;

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0) return 1'b1;
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit hits(string path, int unsigned word_address);
    if (!enable) return 1'b0;
    if (word_address != address) return 1'b0;
    return path_contains(path, path_part_first) && path_contains(path, path_part_second);
  endfunction

endpackage
