// ---------------------------------------------------------------
// jd_slicer.sv  soft slicer of one part
// ---------------------------------------------------------------
module jd_slicer (
  input  logic [11:0] z,
  input  logic [1:0]  modulation,
  output logic [11:0] v
);

  logic signed [11:0] value;
  logic signed [11:0] threshold;
  logic signed [11:0] spacing;
  logic signed [11:0] half;
  logic signed [12:0] offset;
  logic signed [11:0] linear;

  assign value = signed'(z);

  // ---------------------------------------------------------------
  // Nearest decision threshold
  // ---------------------------------------------------------------
  // The threshold index is held to the thresholds inside the level
  // range; beyond them the offset test below yields the outer level,
  // which is where the clamp would put it.
  always_comb begin
    case (modulation)
      2'd1: begin
        spacing = 12'sd162;
        half    = 12'sd81;
        if (value >= 12'sd162)
          threshold = 12'sd324;
        else if (value >= -12'sd162)
          threshold = 12'sd0;
        else
          threshold = -12'sd324;
      end
      2'd2: begin
        spacing = 12'sd79;
        half    = 12'sd39;
        if (value >= 12'sd395)
          threshold = 12'sd474;
        else if (value >= 12'sd237)
          threshold = 12'sd316;
        else if (value >= 12'sd79)
          threshold = 12'sd158;
        else if (value >= -12'sd79)
          threshold = 12'sd0;
        else if (value >= -12'sd237)
          threshold = -12'sd158;
        else if (value >= -12'sd395)
          threshold = -12'sd316;
        else
          threshold = -12'sd474;
      end
      default: begin
        spacing   = 12'sd362;
        half      = 12'sd181;
        threshold = 12'sd0;
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Linear part or constellation level
  // ---------------------------------------------------------------
  assign offset = 13'(value) - 13'(threshold);
  assign linear = value + value - threshold;

  always_comb begin
    if (offset >= 13'(half))
      v = 12'(threshold + spacing);
    else if (offset <= -13'(half))
      v = 12'(threshold - spacing);
    else
      v = linear;
  end

endmodule
