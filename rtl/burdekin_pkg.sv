// Constants and tree arithmetic shared by the burdekin units.
package burdekin_pkg;

  // SIZES
  localparam int CHANNELS = 8;
  localparam int LEVELS = 7;
  localparam int TAPS = 16;
  localparam int BANDS = 76;
  localparam int JOBS = 8;                          // in-flight table entries
  localparam int HISTORY_SLOTS = 18;                // samples kept per parent node
  localparam int WORDS_PER_NODE = 6;
  localparam int CHANNEL_STRIDE = 468;              // history words per channel of a bank
  localparam int MIN_WINDOW = 512;
  localparam int RELEASE_LIMIT = 65535;             // saturation of N

  // DEFAULT LOW-PASS TAPS
  // A flat vector with h[0] in the low bits, because Icarus takes no array parameters.
  localparam logic [16*TAPS-1:0] DEFAULT_TAPS = {
    -16'sd3, 16'sd16, -16'sd9, -16'sd113, 16'sd203, 16'sd324, -16'sd1022, -16'sd402,
    16'sd2983, 16'sd11, -16'sd6581, -16'sd367, 16'sd13563, 16'sd15655, 16'sd7249, 16'sd1261
  };

  // NODES KEPT PER LEVEL
  function automatic logic [6:0] kept(input logic [2:0] level);
    case (level)
      3'd0: return 7'd1;
      3'd1: return 7'd2;
      3'd2: return 7'd3;
      3'd3: return 7'd5;
      3'd4: return 7'd10;
      3'd5: return 7'd19;
      3'd6: return 7'd38;
      default: return 7'd76;
    endcase
  endfunction

  // HISTORY NODE OF LEVEL 0 .. 6, FREQUENCY 0
  function automatic logic [6:0] node_base(input logic [2:0] level);
    case (level)
      3'd0: return 7'd0;
      3'd1: return 7'd1;
      3'd2: return 7'd3;
      3'd3: return 7'd6;
      3'd4: return 7'd11;
      3'd5: return 7'd21;
      default: return 7'd40;
    endcase
  endfunction

  // JOB ORDER OF THE CHANNELS
  function automatic logic [2:0] channel_order(input logic [2:0] index);
    return {index[1:0], index[2]};
  endfunction

  // WORD AND POSITION OF A HISTORY SLOT
  function automatic logic [2:0] slot_word(input logic [4:0] slot);
    return 3'(slot / 3);
  endfunction

  function automatic logic [1:0] slot_position(input logic [4:0] slot);
    return 2'(slot % 3);
  endfunction

endpackage
