// Shared constants and size functions of the circuit-emulation engine.
package ces_pkg;

  // IN-BAND CONFIGURATION
  localparam logic [19:0] CONFIG_LABEL = 20'hFFFFF;
  localparam int MAX_COMMANDS = 8;

  // MEMORY GEOMETRY
  localparam int JBUF_BANKS = 8;
  localparam int JBUF_WORDS = 4096;
  localparam int PAYLOAD_WORDS = 512;
  localparam int TEMPLATE_WORDS = 256;

  function automatic int depth_words(input int paths);
    return JBUF_WORDS / paths;
  endfunction

  function automatic int half_words(input int paths);
    return PAYLOAD_WORDS / (2 * paths);
  endfunction

  function automatic int template_stride(input int paths);
    return TEMPLATE_WORDS / paths;
  endfunction

  // PLAYOUT STATES
  localparam logic [1:0] STATE_DISABLED = 2'd0;
  localparam logic [1:0] STATE_ACQUIRE = 2'd1;
  localparam logic [1:0] STATE_FILL = 2'd2;
  localparam logic [1:0] STATE_PLAY = 2'd3;

  // COMMAND STATUS
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_BAD_PATH = 4'd2;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] STATUS_REJECTED = 4'd4;

endpackage
