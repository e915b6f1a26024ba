// Flop census shared by the BIST testbench and the probes bound into the flop cells.
package bist_gate_pkg;

  event census;
  int flops;
  int unknown_flops;
  int unknown_groups [string];

  function automatic bit contains(string text, string part, output int position);
    for (position = 0; position + part.len() <= text.len(); position++) begin
      if (text.substr(position, position + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // The probe's path is its cell's path and its own name. A netlist flop
  // keeps its RTL register name, with the bit index and the synthesized
  // register kind ($_DFF_P_, $_SDFF_PP0_, ...) appended. The eight slices
  // and the bit indices are folded into one group.
  function automatic string group_name(string path);
    string name = "";
    bit in_index = 0;
    int start = 0;
    int stop = path.len();
    int position;
    if (contains(path, ".dut.", position)) start = position + 5;
    while (stop > start && path[stop - 1] != ".") stop--;
    stop--;
    if (contains(path, "$", position) && position < stop) stop = position;
    for (int index = start; index < stop; index++) begin
      byte letter = path[index];
      if (letter == "[") begin
        in_index = 1;
        name = {name, "[*]"};
      end else if (letter == "]") begin
        in_index = 0;
      end else if (!in_index && letter != "\\" && letter != " ") begin
        name = {name, string'(letter)};
      end
    end
    if (contains(name, "u_slice", position) && position + 7 < name.len()) begin
      name = {name.substr(0, position + 6), "*", name.substr(position + 8, name.len() - 1)};
    end
    return name;
  endfunction

  function automatic void note_unknown(string path);
    string name = group_name(path);
    unknown_flops++;
    unknown_groups[name] = unknown_groups.exists(name) ? unknown_groups[name] + 1 : 1;
  endfunction

  function automatic void clear();
    unknown_flops = 0;
    unknown_groups.delete();
  endfunction

endpackage
