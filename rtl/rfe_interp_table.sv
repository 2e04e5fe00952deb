// =============================================================================
// rfe_interp_table.sv : 32-phase cubic Lagrange coefficient table
// =============================================================================

module rfe_interp_table (
  input  logic [4:0]        table_index,
  output logic signed [2:0] coefficient_0,
  output logic [6:0]        coefficient_1,
  output logic [5:0]        coefficient_2,
  output logic signed [2:0] coefficient_3
);

  // Outer taps are never positive and inner taps never negative, so the
  // inner ones are held without a sign bit.
  logic [18:0] row;

  always_comb begin
    case (table_index)
      5'd0  : row = { 3'sd0, 7'd64, 6'd0,   3'sd0};
      5'd1  : row = {-3'sd1, 7'd63, 6'd2,   3'sd0};
      5'd2  : row = {-3'sd1, 7'd62, 6'd4,  -3'sd1};
      5'd3  : row = {-3'sd2, 7'd60, 6'd6,  -3'sd1};
      5'd4  : row = {-3'sd2, 7'd59, 6'd8,  -3'sd1};
      5'd5  : row = {-3'sd3, 7'd58, 6'd11, -3'sd2};
      5'd6  : row = {-3'sd3, 7'd56, 6'd13, -3'sd2};
      5'd7  : row = {-3'sd3, 7'd54, 6'd15, -3'sd2};
      5'd8  : row = {-3'sd4, 7'd53, 6'd18, -3'sd3};
      5'd9  : row = {-3'sd4, 7'd51, 6'd20, -3'sd3};
      5'd10 : row = {-3'sd4, 7'd49, 6'd22, -3'sd3};
      5'd11 : row = {-3'sd4, 7'd47, 6'd24, -3'sd3};
      5'd12 : row = {-3'sd4, 7'd45, 6'd27, -3'sd3};
      5'd13 : row = {-3'sd4, 7'd43, 6'd29, -3'sd4};
      5'd14 : row = {-3'sd4, 7'd40, 6'd31, -3'sd4};
      5'd15 : row = {-3'sd4, 7'd38, 6'd34, -3'sd4};
      5'd16 : row = {-3'sd4, 7'd36, 6'd36, -3'sd4};
      5'd17 : row = {-3'sd4, 7'd34, 6'd38, -3'sd4};
      5'd18 : row = {-3'sd4, 7'd31, 6'd40, -3'sd4};
      5'd19 : row = {-3'sd4, 7'd29, 6'd43, -3'sd4};
      5'd20 : row = {-3'sd3, 7'd27, 6'd45, -3'sd4};
      5'd21 : row = {-3'sd3, 7'd24, 6'd47, -3'sd4};
      5'd22 : row = {-3'sd3, 7'd22, 6'd49, -3'sd4};
      5'd23 : row = {-3'sd3, 7'd20, 6'd51, -3'sd4};
      5'd24 : row = {-3'sd3, 7'd18, 6'd53, -3'sd4};
      5'd25 : row = {-3'sd2, 7'd15, 6'd54, -3'sd3};
      5'd26 : row = {-3'sd2, 7'd13, 6'd56, -3'sd3};
      5'd27 : row = {-3'sd2, 7'd11, 6'd58, -3'sd3};
      5'd28 : row = {-3'sd1, 7'd8,  6'd59, -3'sd2};
      5'd29 : row = {-3'sd1, 7'd6,  6'd60, -3'sd2};
      5'd30 : row = {-3'sd1, 7'd4,  6'd62, -3'sd1};
      5'd31 : row = { 3'sd0, 7'd2,  6'd63, -3'sd1};
      default : row = '0;
    endcase
  end

  assign coefficient_0 = row[18:16];
  assign coefficient_1 = row[15:9];
  assign coefficient_2 = row[8:3];
  assign coefficient_3 = row[2:0];

endmodule
