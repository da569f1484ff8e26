// Macro model checks and faults
package xpic_macro_pkg;

  // The bench clears this around a core reset, because an asynchronous reset may
  // drop the BIST enables next to an access, which the datasheet forbids but which
  // only loses contents that the reset discards anyway.
  bit checks = 0;
  int violations = 0;
  string first_violation = "";

  function automatic void report(string path, string message);
    if (!checks) return;
    violations++;
    if (violations <= 10) $display("ERROR %s: %s at %0t", path, message, $realtime);
    if (first_violation == "") first_violation = {path, ": ", message};
  endfunction

  // Find the fault of one instance in +fault=NAME:ADDRESS:BIT[:LEVEL][,...]
  function automatic bit find_fault(string path, output int address, output int position, output bit level);
    string text, item;
    int fields[3];
    int count, start, value;
    bit found;
    address = 0;
    position = 0;
    level = 1;
    found = 0;
    if (!$value$plusargs("fault=%s", text)) return 0;
    text = {text, ","};
    start = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        item = text.substr(start, i - 1);
        start = i + 1;
        count = 0;
        value = 0;
        for (int j = 0; j <= item.len(); j++) begin
          if (j == item.len() || item[j] == ":") begin
            if (count == 0) begin
              if (!contains(path, item.substr(0, j - 1))) break;
            end else if (count <= 3) begin
              fields[count - 1] = value;
            end
            count++;
            value = 0;
          end else if (count > 0) begin
            value = value * 10 + (item[j] - "0");
          end
        end
        if (count >= 3) begin
          address = fields[0];
          position = fields[1];
          level = (count >= 4) ? fields[2][0] : 1'b1;
          found = 1;
        end
      end
    end
    return found;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        if (i + part.len() == text.len()) return 1;
        if (text[i + part.len()] == "." || text[i + part.len()] == "[") return 1;
      end
    end
    return 0;
  endfunction

endpackage
