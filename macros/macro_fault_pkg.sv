// test hook for the behavioural macro models: a model whose instance path
// contains both scope strings returns read bit stuck_bit stuck at 1. The
// models read the scopes again whenever generation changes.
package macro_fault_pkg;

  int    generation        = 0;
  string stuck_scope_outer = "";
  string stuck_scope_inner = "";
  int    stuck_bit         = 0;

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_stuck(string path);
    return path_contains(path, stuck_scope_outer) && path_contains(path, stuck_scope_inner);
  endfunction

endpackage
