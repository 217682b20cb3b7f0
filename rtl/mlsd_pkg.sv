package mlsd_pkg;

  // Sizes
  localparam int NUM_ENGINES = 10;
  localparam int NUM_EVENTS = 4;

  // Timing of the engine record output and the ordered reader
  localparam int ENGINE_RECORD_DELAY = 57;
  localparam int READ_OFFSET = ENGINE_RECORD_DELAY + 128;

  // Stream end
  localparam int TIMEOUT_MIN = 32;

  // Register defaults
  localparam logic [5:0] TAP_DEFAULT = 6'd32;
  localparam logic [1:0] CLIP_DEFAULT = 2'd2;
  localparam logic [7:0] TIMEOUT_DEFAULT = 8'd64;
  localparam logic [63:0] EVENT_DEFAULTS = 64'h11_15_31_05_DD_1D_0D_01;

endpackage
