// Stored-bit upsets that a testbench plants in the SRAM model.
package fakeram_upset_pkg;

  localparam int SLOTS = 512;

  typedef struct packed {
    bit found;
    bit [7:0] word;
    bit [127:0] bits;
  } fakeram_upset_t;

  // PLANTED UPSETS
  // Slots 0 to pending - 1 hold the upsets not yet applied.
  int pending = 0;
  string place [SLOTS];                // instance names to match, in path order, dot separated
  bit [7:0] address [SLOTS];
  bit [127:0] flip [SLOTS];

  function automatic int next_dot(string text, int from);
    for (int i = from; i < text.len(); i++)
      if (text[i] == ".")
        return i;
    return text.len();
  endfunction

  // A flattened netlist names the macro by one escaped identifier that holds
  // the whole path, with "/" or "." inside and a "u_" in front, so escapes and
  // spaces are dropped and "/" is read as ".".
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        plain = {plain, "."};
      else if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    return plain;
  endfunction

  // Each name of the place is a whole name of the path, in path order, or
  // that name with the flattener's "u_" in front.
  function automatic bit placed_in(string raw_path, string names);
    int from;
    int at;
    string name;
    string path;
    string part;
    path = plain_path(raw_path);
    from = 0;
    at = 0;
    while (from < names.len()) begin
      name = names.substr(from, next_dot(names, from) - 1);
      from = next_dot(names, from) + 1;
      part = path.substr(at, next_dot(path, at) - 1);
      while (at < path.len() && part != name && part != {"u_", name}) begin
        at = next_dot(path, at) + 1;
        part = path.substr(at, next_dot(path, at) - 1);
      end
      if (at >= path.len())
        return 0;
      at = next_dot(path, at) + 1;
    end
    return 1;
  endfunction

  // Plants one upset, applied at the macro's next clock edge.
  function automatic void plant(string names, bit [7:0] word, bit [127:0] bits);
    if (pending == SLOTS)
      $fatal(1, "more than %0d SRAM upsets planted at once", SLOTS);
    place[pending] = names;
    address[pending] = word;
    flip[pending] = bits;
    pending++;
  endfunction

  // Takes the upsets planted for one instance in one word, merged.
  function automatic fakeram_upset_t take(string path);
    fakeram_upset_t upset;
    int slot;
    upset = 0;
    slot = 0;
    while (slot < pending) begin
      if ((!upset.found || address[slot] == upset.word) && placed_in(path, place[slot])) begin
        upset.found = 1;
        upset.word = address[slot];
        upset.bits ^= flip[slot];
        pending--;
        place[slot] = place[pending];
        address[slot] = address[pending];
        flip[slot] = flip[pending];
      end
      else
        slot++;
    end
    return upset;
  endfunction

endpackage
