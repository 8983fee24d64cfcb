// Phasor table

module pcd_notch_phasor (
  input  logic        [5:0]  index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sum,
  output logic signed [15:0] difference
);

  logic [47:0] row;

  // Pack cosine, cosine plus sine and sine minus cosine
  function automatic logic [47:0] entry(input logic signed [15:0] c, input logic signed [15:0] s);
    logic signed [15:0] total;
    logic signed [15:0] gap;
    total = c + s;
    gap = s - c;
    return {c, total, gap};
  endfunction

  // Look up round(16384 cos) and round(16384 sin) of 2 pi index / 64
  always_comb begin
    case (index)
      6'd0:  row = entry(16'sd16384, 16'sd0);
      6'd1:  row = entry(16'sd16305, 16'sd1606);
      6'd2:  row = entry(16'sd16069, 16'sd3196);
      6'd3:  row = entry(16'sd15679, 16'sd4756);
      6'd4:  row = entry(16'sd15137, 16'sd6270);
      6'd5:  row = entry(16'sd14449, 16'sd7723);
      6'd6:  row = entry(16'sd13623, 16'sd9102);
      6'd7:  row = entry(16'sd12665, 16'sd10394);
      6'd8:  row = entry(16'sd11585, 16'sd11585);
      6'd9:  row = entry(16'sd10394, 16'sd12665);
      6'd10: row = entry(16'sd9102,  16'sd13623);
      6'd11: row = entry(16'sd7723,  16'sd14449);
      6'd12: row = entry(16'sd6270,  16'sd15137);
      6'd13: row = entry(16'sd4756,  16'sd15679);
      6'd14: row = entry(16'sd3196,  16'sd16069);
      6'd15: row = entry(16'sd1606,  16'sd16305);
      6'd16: row = entry(16'sd0,     16'sd16384);
      6'd17: row = entry(-16'sd1606, 16'sd16305);
      6'd18: row = entry(-16'sd3196, 16'sd16069);
      6'd19: row = entry(-16'sd4756, 16'sd15679);
      6'd20: row = entry(-16'sd6270, 16'sd15137);
      6'd21: row = entry(-16'sd7723, 16'sd14449);
      6'd22: row = entry(-16'sd9102, 16'sd13623);
      6'd23: row = entry(-16'sd10394, 16'sd12665);
      6'd24: row = entry(-16'sd11585, 16'sd11585);
      6'd25: row = entry(-16'sd12665, 16'sd10394);
      6'd26: row = entry(-16'sd13623, 16'sd9102);
      6'd27: row = entry(-16'sd14449, 16'sd7723);
      6'd28: row = entry(-16'sd15137, 16'sd6270);
      6'd29: row = entry(-16'sd15679, 16'sd4756);
      6'd30: row = entry(-16'sd16069, 16'sd3196);
      6'd31: row = entry(-16'sd16305, 16'sd1606);
      6'd32: row = entry(-16'sd16384, 16'sd0);
      6'd33: row = entry(-16'sd16305, -16'sd1606);
      6'd34: row = entry(-16'sd16069, -16'sd3196);
      6'd35: row = entry(-16'sd15679, -16'sd4756);
      6'd36: row = entry(-16'sd15137, -16'sd6270);
      6'd37: row = entry(-16'sd14449, -16'sd7723);
      6'd38: row = entry(-16'sd13623, -16'sd9102);
      6'd39: row = entry(-16'sd12665, -16'sd10394);
      6'd40: row = entry(-16'sd11585, -16'sd11585);
      6'd41: row = entry(-16'sd10394, -16'sd12665);
      6'd42: row = entry(-16'sd9102, -16'sd13623);
      6'd43: row = entry(-16'sd7723, -16'sd14449);
      6'd44: row = entry(-16'sd6270, -16'sd15137);
      6'd45: row = entry(-16'sd4756, -16'sd15679);
      6'd46: row = entry(-16'sd3196, -16'sd16069);
      6'd47: row = entry(-16'sd1606, -16'sd16305);
      6'd48: row = entry(16'sd0,     -16'sd16384);
      6'd49: row = entry(16'sd1606,  -16'sd16305);
      6'd50: row = entry(16'sd3196,  -16'sd16069);
      6'd51: row = entry(16'sd4756,  -16'sd15679);
      6'd52: row = entry(16'sd6270,  -16'sd15137);
      6'd53: row = entry(16'sd7723,  -16'sd14449);
      6'd54: row = entry(16'sd9102,  -16'sd13623);
      6'd55: row = entry(16'sd10394, -16'sd12665);
      6'd56: row = entry(16'sd11585, -16'sd11585);
      6'd57: row = entry(16'sd12665, -16'sd10394);
      6'd58: row = entry(16'sd13623, -16'sd9102);
      6'd59: row = entry(16'sd14449, -16'sd7723);
      6'd60: row = entry(16'sd15137, -16'sd6270);
      6'd61: row = entry(16'sd15679, -16'sd4756);
      6'd62: row = entry(16'sd16069, -16'sd3196);
      6'd63: row = entry(16'sd16305, -16'sd1606);
    endcase
  end

  assign cosine = row[47:32];
  assign sum = row[31:16];
  assign difference = row[15:0];

endmodule
