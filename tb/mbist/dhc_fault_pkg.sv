// Faults of the testbench's SRAM model, armed and cleared by the bench
package dhc_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK0,
    FAULT_STUCK1,
    FAULT_UP,
    FAULT_DOWN,
    FAULT_DECODER,
    FAULT_INVERSION,
    FAULT_IDEMPOTENT,
    FAULT_STATE,
    FAULT_SHORT,
    FAULT_READ_BESIDE_WRITE,
    FAULT_WRITE_BESIDE_READ,
    FAULT_A_WRITE_PATH,
    FAULT_B_WRITE_PATH,
    FAULT_A_READ_PATH,
    FAULT_A_ADDRESS_PATH,
    FAULT_B_ADDRESS_PATH,
    FAULT_WRITE_UNDER_READ
  } fault_class_t;

  // Cell faults act on bit fault_bit of fault_word in bank fault_bank. A
  // coupling fault has its aggressor in the same bit of fault_aggressor, and
  // the decoder fault sends fault_word to fault_aggressor. fault_value is
  // the stuck or forced value, and fault_rise picks the aggressor's
  // transition (1 for 0 to 1), or for state coupling the aggressor's state.
  // fault_copies marks further banks with the same fault.
  fault_class_t fault_class = FAULT_NONE;
  int fault_bank = 0;
  logic [7:0] fault_copies = 8'h00;
  int fault_word = 0;
  int fault_bit = 0;
  int fault_aggressor = 1;
  bit fault_value = 1'b0;
  bit fault_rise = 1'b1;

  // Accesses that each bank's model has seen since the bench last cleared
  // them: port A reads and writes, port B reads and writes
  int unsigned a_reads [8];
  int unsigned a_writes [8];
  int unsigned b_reads [8];
  int unsigned b_writes [8];

  function automatic void clear_accesses();
    for (int k = 0; k < 8; k++) begin
      a_reads[k] = 0;
      a_writes[k] = 0;
      b_reads[k] = 0;
      b_writes[k] = 0;
    end
  endfunction

  function automatic void clear_fault();
    fault_class = FAULT_NONE;
    fault_copies = 8'h00;
  endfunction

  function automatic string fault_name(input fault_class_t kind);
    case (kind)
      FAULT_STUCK0:            return "stuck0";
      FAULT_STUCK1:            return "stuck1";
      FAULT_UP:                return "up";
      FAULT_DOWN:              return "down";
      FAULT_DECODER:           return "decoder";
      FAULT_INVERSION:         return "inversion";
      FAULT_IDEMPOTENT:        return "idempotent";
      FAULT_STATE:             return "state";
      FAULT_SHORT:             return "short";
      FAULT_READ_BESIDE_WRITE: return "read_beside_write";
      FAULT_WRITE_BESIDE_READ: return "write_beside_read";
      FAULT_A_WRITE_PATH:      return "a_write_path";
      FAULT_B_WRITE_PATH:      return "b_write_path";
      FAULT_A_READ_PATH:       return "a_read_path";
      FAULT_A_ADDRESS_PATH:    return "a_address_path";
      FAULT_B_ADDRESS_PATH:    return "b_address_path";
      FAULT_WRITE_UNDER_READ:  return "write_under_read";
      default:                 return "none";
    endcase
  endfunction

  function automatic bit fault_by_name(input string name, output fault_class_t kind);
    for (int k = 0; k <= int'(FAULT_WRITE_UNDER_READ); k++)
      if (fault_name(fault_class_t'(k)) == name) begin
        kind = fault_class_t'(k);
        return 1;
      end
    kind = FAULT_NONE;
    return 0;
  endfunction

endpackage
