// Macro model checks and faults
package xpic_macro_pkg;

  // The bench clears this around a core reset, because an asynchronous reset may
  // drop the BIST enables next to an access, which the datasheet forbids but which
  // only loses contents that the reset discards anyway.
  bit checks = 0;
  int violations = 0;
  string first_violation = "";

  // The bench sets these around a core reset after start-up. reset_held is set while
  // core_rst_n is low, and banks_idle from then until the first sample of the next burst is
  // taken. Both are judged whatever checks says, because checks is off around a reset.
  bit reset_held = 0;
  bit banks_idle = 0;

  // Set by the bench while in_ready is high outside core reset, so that no MBIST run can be
  // in progress
  bit bist_idle = 0;

  function automatic void violation(string path, string message);
    violations++;
    if (violations <= 10) $display("ERROR %s: %s at %0t", path, message, $realtime);
    if (first_violation == "") first_violation = {path, ": ", message};
  endfunction

  function automatic void report(string path, string message);
    if (checks) violation(path, message);
  endfunction

  // Macro instances in MBIST index order
  localparam int MACROS = 14;

  // Functional writes of each macro
  longint writes[MACROS];

  function automatic string macro_name(int index);
    string names[MACROS];
    names = '{"u_ovl_0", "u_ovl_1", "u_fwd_bank_0", "u_fwd_bank_1", "u_fwd_bank_2", "u_fwd_bank_3",
              "u_wgt_bank_0", "u_wgt_bank_1", "u_wgt_bank_2", "u_wgt_bank_3",
              "u_inv_bank_0", "u_inv_bank_1", "u_inv_bank_2", "u_inv_bank_3"};
    if (index < 0 || index >= MACROS) return "";
    return names[index];
  endfunction

  function automatic int macro_index(string name);
    for (int m = 0; m < MACROS; m++) if (macro_name(m) == name) return m;
    return -1;
  endfunction

  // Find the index of a model from its hierarchical path
  function automatic int macro_number(string path);
    for (int m = 0; m < MACROS; m++) if (contains(path, macro_name(m))) return m;
    return -1;
  endfunction

  function automatic bit two_port(int index);
    return (index >= 2 && index <= 5) || index >= 10;
  endfunction

  // Forward and inverse banks, which only a frame uses
  function automatic bit bank(int index);
    return two_port(index);
  endfunction

  // Judge one port's enables at a rising clock edge. An unknown enable counts as high.
  function automatic void check_enables(string path, int index, string port, logic men, logic bist_en,
                                        logic bist_men, logic bist_wen, logic bist_ren);
    if (reset_held && (men !== 1'b0 || bist_men !== 1'b0))
      violation(path, $sformatf("port %s selected while core_rst_n is low", port));
    if (banks_idle && bank(index) && bist_en !== 1'b1 && men !== 1'b0)
      violation(path, $sformatf("port %s selected after a core reset, before the first burst", port));
    if (bist_idle && (bist_en !== 1'b0 || bist_men !== 1'b0 || bist_wen !== 1'b0 || bist_ren !== 1'b0))
      report(path, $sformatf("port %s BIST enables not all low outside an MBIST run", port));
  endfunction

  // Fault kinds
  typedef enum int {
    CELL,       // stuck cell, seen by every port
    READ_A,     // stuck bit in port A's read data only
    READ_B,     // stuck bit in port B's read data only
    COUPLING    // a 0 to 1 write of the bit at aggressor forces the same bit at address
  } fault_kind_t;

  typedef struct {
    int macro;
    fault_kind_t kind;
    int address;
    int position;
    bit level;
    int aggressor;
  } fault_t;

  fault_t faults[$];
  int fault_count[MACROS];

  function automatic void clear_faults();
    faults.delete();
    foreach (fault_count[m]) fault_count[m] = 0;
  endfunction

  function automatic void add_fault(int macro, fault_kind_t kind, int address, int position, bit level,
                                    int aggressor = 0);
    fault_t fault;
    fault.macro = macro;
    fault.kind = kind;
    fault.address = address;
    fault.position = position;
    fault.level = level;
    fault.aggressor = aggressor;
    faults.push_back(fault);
    fault_count[macro]++;
  endfunction

  function automatic string describe(fault_t fault);
    case (fault.kind)
      CELL: return $sformatf("%s cell %0d bit %0d stuck at %0d", macro_name(fault.macro), fault.address,
                             fault.position, fault.level);
      READ_A: return $sformatf("%s port A read of %0d bit %0d stuck at %0d", macro_name(fault.macro),
                               fault.address, fault.position, fault.level);
      READ_B: return $sformatf("%s port B read of %0d bit %0d stuck at %0d", macro_name(fault.macro),
                               fault.address, fault.position, fault.level);
      default: return $sformatf("%s bit %0d rising at %0d forces %0d at %0d", macro_name(fault.macro),
                                fault.position, fault.aggressor, fault.level, fault.address);
    endcase
  endfunction

  // Apply stuck cells to a stored word
  function automatic bit [63:0] stored(int macro, int address, bit [63:0] value);
    if (macro < 0 || fault_count[macro] == 0) return value;
    foreach (faults[i])
      if (faults[i].macro == macro && faults[i].kind == CELL && faults[i].address == address)
        value[faults[i].position] = faults[i].level;
    return value;
  endfunction

  // Apply stuck cells and the port's read faults to a word read on port 0 (A) or 1 (B)
  function automatic bit [63:0] read_word(int macro, int port, int address, bit [63:0] value);
    fault_kind_t kind;
    if (macro < 0 || fault_count[macro] == 0) return value;
    kind = port ? READ_B : READ_A;
    value = stored(macro, address, value);
    foreach (faults[i])
      if (faults[i].macro == macro && faults[i].kind == kind && faults[i].address == address)
        value[faults[i].position] = faults[i].level;
    return value;
  endfunction

  // Find the coupling fault that a write at the aggressor sets off
  function automatic bit coupled(int macro, int address, bit [63:0] old_word, bit [63:0] new_word,
                                 output int victim, output int position, output bit level);
    victim = 0;
    position = 0;
    level = 0;
    if (macro < 0 || fault_count[macro] == 0) return 0;
    foreach (faults[i]) begin
      if (faults[i].macro == macro && faults[i].kind == COUPLING && faults[i].aggressor == address &&
          !old_word[faults[i].position] && new_word[faults[i].position]) begin
        victim = faults[i].address;
        position = faults[i].position;
        level = faults[i].level;
        return 1;
      end
    end
    return 0;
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

  // Find the model's index and load its +fault stuck cell
  function automatic int register_macro(string path);
    int index, address, position;
    bit level;
    index = macro_number(path);
    if (index >= 0 && find_fault(path, address, position, level)) begin
      add_fault(index, CELL, address, position, level);
      $display("%s: bit %0d of address %0d stuck at %0d", path, position, address, level);
    end
    return index;
  endfunction

  // Match an instance name at a hierarchy boundary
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
