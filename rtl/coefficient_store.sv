// Tap sets of the pending, current and previous windows, and the channel masks.
module coefficient_store
  import burdekin_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  config_mask_write,
  input  logic [7:0]            config_mask,
  input  logic                  config_tap_write,
  input  logic [1:0]            config_tap_group,
  input  logic [63:0]           config_taps,

  input  logic                  window_start,
  output logic [7:0]            mask_pending,
  output logic [7:0]            mask_current,

  input  logic [LANES-1:0][3:0] tap_index,
  input  logic [LANES-1:0]      tap_high,
  input  logic [LANES-1:0]      tap_previous,
  output logic [LANES-1:0][16:0] tap_value
);

  // MASKS
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_pending <= 8'hFF;
      mask_current <= 8'hFF;
    end else begin
      if (config_mask_write) mask_pending <= config_mask;
      if (window_start) mask_current <= mask_pending;
    end
  end

  // LOW-PASS TAP SETS
  logic [TAPS-1:0][15:0] taps_pending;
  logic [TAPS-1:0][15:0] taps_current;
  logic [TAPS-1:0][15:0] taps_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      taps_pending <= DEFAULT_TAPS;
      taps_current <= DEFAULT_TAPS;
      taps_previous <= DEFAULT_TAPS;
    end else begin
      if (config_tap_write) begin
        for (int j = 0; j < 4; j++) begin
          taps_pending[{config_tap_group, 2'(j)}] <= config_taps[16 * j +: 16];
        end
      end
      if (window_start) begin
        taps_current <= taps_pending;
        taps_previous <= taps_current;
      end
    end
  end

  // TAP READ
  // The high-pass tap g[k] = (-1)^k h[15-k] reads h at ~k and negates odd k.
  // The flip of -32768 is +32768, hence 17 bits.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_tap_read
    logic [3:0]         address;
    logic signed [15:0] stored;
    logic signed [16:0] extended;

    assign address = tap_high[lane] ? ~tap_index[lane] : tap_index[lane];
    assign stored = tap_previous[lane] ? taps_previous[address] : taps_current[address];
    assign extended = 17'(stored);
    assign tap_value[lane] = tap_high[lane] && tap_index[lane][0] ? -extended : extended;
  end

endmodule
