// Calw-ME shared types

package calw_pkg;

  // Configuration set
  typedef struct packed {
    logic [15:0]     seed;
    logic [12:0]     cross_threshold;
    logic [12:0]     match_threshold;
    logic [6:0][7:0] penalty;
    logic [7:0]      rows;
    logic [6:0]      words;
  } config_t;

  // Keep the fields in declaration order, because Icarus takes no named pattern here
  localparam config_t CONFIG_DEFAULT = {
    16'hACE1,
    13'd640,
    13'd256,
    8'd16, 8'd6, 8'd6, 8'd12, 8'd4, 8'd8, 8'd0,
    8'd135,
    7'd120
  };

  // Status counters returned to the register bank
  typedef struct packed {
    logic [7:0]      fields;
    logic [7:0]      parity_errors;
    logic [4:0][7:0] extra_beats;
    logic [4:0][7:0] early_starts;
  } status_t;

endpackage
