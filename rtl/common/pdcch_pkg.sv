// Sizes, field layouts and bundle types shared by the slice and the spine.
package pdcch_pkg;

  // SIZING
  localparam int LANES = 2;                 // receive ports handled per cycle: 1, 2 or 4
  localparam int SLOTS = 4 / LANES;         // cycles per beat

  // GRID
  localparam int MAX_GROUPS = 11;
  localparam int MAX_RB = 66;
  localparam int PORTS = 4;
  localparam int BEAMS = 8;
  localparam int CORESETS = 3;

  // WIDTHS
  localparam int SAMPLE_W = 12;             // received I or Q
  localparam int DEROT_W = 13;              // derotated I or Q
  localparam int CHAN_W = 14;               // channel estimate I or Q
  localparam int CPE_W = 24;                // CPE partial sum I or Q
  localparam int PHASE_W = 16;

  // LLR CREDITS
  // Entries of each spine LLR FIFO, which the slice holds as credits after reset. The credit loop
  // is longer in cycles at fewer lanes but spans fewer REGs, so the depth follows LANES.
  localparam int LLR_CREDITS = (LANES == 4) ? 12 : (LANES == 2) ? 8 : 6;

  // CORE RESET
  localparam int CORE_RESET_STAGES = 5;     // one more than the spine's reset pipeline

  // CONFIGURATION
  typedef struct packed {
    logic [2:0] beam;                       // TCI beam
    logic [3:0] first;                      // first symbol
    logic [1:0] duration;                   // symbols, 1 to 3
    logic [3:0] groups;                     // 6-RB groups
    logic [3:0] start;                      // first 6-RB group
    logic       enable;
  } coreset_cfg_t;

  typedef struct packed {
    logic [15:0] nid;                       // DMRS scrambling identity
    logic [3:0]  groups;                    // 6-RB groups of the carrier
    logic        enable;
  } carrier_cfg_t;

  typedef struct packed {
    coreset_cfg_t [CORESETS-1:0] coreset;
    carrier_cfg_t                carrier;
  } carrier_setup_t;

  // SYMBOL COMMAND
  typedef struct packed {
    logic [9:0] reserved;
    logic [1:0] tag;                        // symbol sequence number, modulo 4
    logic       apply;                      // staged configuration takes effect here
    logic [6:0] slot;
    logic [3:0] symbol;
    logic [7:0] panel;                      // panel serving each beam
  } sym_cmd_t;

  // BEAM STATE
  typedef struct packed {
    logic [1:0]  cls;                       // Doppler class
    logic [15:0] tau;                       // phase ramp per subcarrier
    logic [15:0] theta;                     // start phase
  } beam_state_t;

  // RE CONTEXT, ONE PER BEAT
  typedef struct packed {
    logic       zero;                       // beat made up after an early re_last
    logic       pass_last;                  // last beat of the pass
    logic       carrier_last;               // last beat of this carrier in the pass
    logic       last_reg;                   // RB is the carrier's last owned RB
    logic [7:0] reg_index;
    logic       panel;
    logic [2:0] beam;
    logic [1:0] coreset;
    logic       owned;
    logic [4:0] pilot_in_group;             // 0 to 17, valid on pilots
    logic       pilot;                      // sc is 1, 5 or 9
    logic [2:0] rb_in_group;
    logic [3:0] group;
    logic [3:0] sc;
    logic [6:0] rb;
    logic [9:0] k;                          // subcarrier within the carrier
    logic       carrier;                    // 0: carrier 2s, 1: carrier 2s+1
    logic       full;                       // 0: pilot pass, 1: full pass
  } re_ctx_t;

  // SATURATION
  function automatic logic signed [7:0] sat8(input logic signed [39:0] value);
    if (value > 40'sd127) return 8'sd127;
    if (value < -40'sd128) return -8'sd128;
    return value[7:0];
  endfunction

endpackage
