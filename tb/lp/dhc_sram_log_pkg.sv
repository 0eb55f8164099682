// Port activity of the testbench's SRAM cores, for the bench's pass reads and SRAM power
package dhc_sram_log_pkg;

  localparam int BANKS = 8;

  // Ports of the activity tables: the functional ports and the BIST ports
  localparam int PORT_A = 0;
  localparam int PORT_B = 1;
  localparam int PORT_A_BIST = 2;
  localparam int PORT_B_BIST = 3;

  // Input pin groups that draw energy when they toggle
  localparam int PINS_ADDRESS = 0;
  localparam int PINS_DATA = 1;
  localparam int PINS_WRITE = 2;
  localparam int PINS_READ = 3;
  localparam int PINS_ENABLE = 4;
  localparam int PIN_GROUPS = 5;

  // Energies of RM_IHPSG13_2P_512x16_c2_bm_bist in the kit's typical Liberty
  // view (library RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C), in pJ.
  // A clock pin's internal power by its port's {MEN, WEN, REN} at the rising
  // edge; every fall is 0. The BIST clock pins carry the same table.
  localparam real CLOCK_RISE_PJ [8] = '{0.0, 0.3077, 0.5315, 0.7640, 0.0, 19.5664, 23.4667, 25.7036};
  localparam real CLOCK_FALL_PJ = 0.0;

  // Other input pins, per toggling bit, with the port's MEN high [1] or
  // low [0]: address, data and bit mask, WEN, REN and MEN (no condition).
  // DLY and BIST_EN draw nothing.
  localparam real PIN_RISE_PJ [PIN_GROUPS][2] = '{'{0.0168, 0.0110}, '{0.0603, 0.0570}, '{0.0043, 0.0046},
                                                   '{0.0062, 0.0061}, '{0.0449, 0.0449}};
  localparam real PIN_FALL_PJ [PIN_GROUPS][2] = '{'{0.0004, 0.0056}, '{0.0244, 0.0255}, '{0.0040, 0.0039},
                                                   '{0.0025, 0.0021}, '{0.0052, 0.0052}};

  // cell_leakage_power of the same view, per macro
  localparam real LEAKAGE_NW = 159.4504;

  // Cores that found their bank in their instance path
  int cores = 0;

  // Clock edges by bank, port and {MEN, WEN, REN}, and input pin toggles by
  // bank, port, group and MEN, over the whole simulation. The tables are flat
  // so that they can start at zero.
  localparam int CLOCK_STATES = BANKS * 4 * 8;
  localparam int PIN_STATES = BANKS * 4 * PIN_GROUPS * 2;
  longint unsigned clock_rises [CLOCK_STATES] = '{default: 0};
  longint unsigned clock_falls [CLOCK_STATES] = '{default: 0};
  longint unsigned pin_rises [PIN_STATES] = '{default: 0};
  longint unsigned pin_falls [PIN_STATES] = '{default: 0};

  function automatic int clock_index(input int bank, input int port, input int state);
    return (bank * 4 + port) * 8 + state;
  endfunction

  function automatic int pin_index(input int bank, input int port, input int group, input int level);
    return ((bank * 4 + port) * PIN_GROUPS + group) * 2 + level;
  endfunction

  // Accesses for the bench, stamped with the bench's count of clk edges.
  // The bench advances edge_number with a nonblocking write at each rising
  // edge, so a core sees the number of the edge that it is clocked by.
  typedef struct {
    int bank;
    bit port_b;
    bit write;
    logic [8:0] address;
    logic [15:0] data;
    longint at_edge;
  } access_t;

  bit logging = 0;
  longint edge_number = 0;
  access_t accesses [$];

  function automatic void add_core();
    cores++;
  endfunction

  function automatic void log_access(input int bank, input bit port_b, input bit write, input logic [8:0] address,
                                     input logic [15:0] data);
    access_t entry;
    if (!logging) return;
    entry.bank = bank;
    entry.port_b = port_b;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.at_edge = edge_number;
    accesses.push_back(entry);
  endfunction

  // Clock edge with the port's control pins; an unknown state is not counted
  function automatic void clock_edge(input int bank, input int port, input bit rise, input logic [2:0] state);
    int index;
    if ($isunknown(state)) return;
    index = clock_index(bank, port, int'(state));
    if (rise) clock_rises[index]++;
    else clock_falls[index]++;
  endfunction

  // Toggles of one pin group between two samples, by MEN as sampled with
  // the new value. Unknown bits toggle nothing.
  function automatic void pin_toggles(input int bank, input int port, input int group, input logic enable,
                                      input logic [15:0] was, input logic [15:0] now);
    int index;
    index = pin_index(bank, port, group, (enable === 1'b1) ? 1 : 0);
    pin_rises[index] += longint'($countones(now & ~was));
    pin_falls[index] += longint'($countones(was & ~now));
  endfunction

  // Energy in pJ of every clock edge so far, and of every other pin toggle
  function automatic real clock_energy_pj();
    real total;
    int index;
    total = 0.0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < 4; port++)
        for (int state = 0; state < 8; state++) begin
          index = clock_index(bank, port, state);
          total += real'(clock_rises[index]) * CLOCK_RISE_PJ[state] + real'(clock_falls[index]) * CLOCK_FALL_PJ;
        end
    return total;
  endfunction

  function automatic real pin_energy_pj();
    real total;
    int index;
    total = 0.0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int port = 0; port < 4; port++)
        for (int group = 0; group < PIN_GROUPS; group++)
          for (int level = 0; level < 2; level++) begin
            index = pin_index(bank, port, group, level);
            total += real'(pin_rises[index]) * PIN_RISE_PJ[group][level] + real'(pin_falls[index]) * PIN_FALL_PJ[group][level];
          end
    return total;
  endfunction

  // Reads (MEN and REN high, WEN low) and writes (MEN and WEN high) at a
  // port's rising clock edges
  function automatic longint unsigned port_reads(input int bank, input int port);
    return clock_rises[clock_index(bank, port, 3'b101)];
  endfunction

  function automatic longint unsigned port_writes(input int bank, input int port);
    longint unsigned writes;
    writes = clock_rises[clock_index(bank, port, 3'b110)];
    writes += clock_rises[clock_index(bank, port, 3'b111)];
    return writes;
  endfunction

endpackage
