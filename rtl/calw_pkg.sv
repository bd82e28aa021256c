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

  // Reset values of the register bank
  localparam logic [15:0]     DEFAULT_SEED            = 16'hACE1;
  localparam logic [12:0]     DEFAULT_CROSS_THRESHOLD = 13'd640;
  localparam logic [12:0]     DEFAULT_MATCH_THRESHOLD = 13'd256;
  localparam logic [55:0]     DEFAULT_PENALTY         = {8'd16, 8'd6, 8'd6, 8'd12, 8'd4, 8'd8, 8'd0};
  localparam logic [7:0]      DEFAULT_ROWS            = 8'd135;
  localparam logic [6:0]      DEFAULT_WORDS           = 7'd120;

  // Keep the fields in declaration order, because Icarus takes no named pattern here
  localparam config_t CONFIG_DEFAULT = {
    DEFAULT_SEED,
    DEFAULT_CROSS_THRESHOLD,
    DEFAULT_MATCH_THRESHOLD,
    DEFAULT_PENALTY,
    DEFAULT_ROWS,
    DEFAULT_WORDS
  };

  // Status counters returned to the register bank
  typedef struct packed {
    logic [4:0][7:0] discards;
    logic [7:0]      fields;
    logic [7:0]      parity_errors;
    logic [4:0][7:0] extra_beats;
    logic [4:0][7:0] early_starts;
  } status_t;

endpackage
