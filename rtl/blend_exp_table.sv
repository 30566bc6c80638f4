// Exponential table
module blend_exp_table (
  input  logic [5:0] index,
  output logic [12:0] value,
  output logic [8:0] slope
);

  // Look up E[k] and E[k] - E[k+1]
  always_comb begin
    case (index)
      6'd0: {value, slope} = {13'd4096, 9'd481};
      6'd1: {value, slope} = {13'd3615, 9'd425};
      6'd2: {value, slope} = {13'd3190, 9'd375};
      6'd3: {value, slope} = {13'd2815, 9'd331};
      6'd4: {value, slope} = {13'd2484, 9'd292};
      6'd5: {value, slope} = {13'd2192, 9'd257};
      6'd6: {value, slope} = {13'd1935, 9'd228};
      6'd7: {value, slope} = {13'd1707, 9'd200};
      6'd8: {value, slope} = {13'd1507, 9'd177};
      6'd9: {value, slope} = {13'd1330, 9'd156};
      6'd10: {value, slope} = {13'd1174, 9'd138};
      6'd11: {value, slope} = {13'd1036, 9'd122};
      6'd12: {value, slope} = {13'd914, 9'd107};
      6'd13: {value, slope} = {13'd807, 9'd95};
      6'd14: {value, slope} = {13'd712, 9'd84};
      6'd15: {value, slope} = {13'd628, 9'd74};
      6'd16: {value, slope} = {13'd554, 9'd65};
      6'd17: {value, slope} = {13'd489, 9'd57};
      6'd18: {value, slope} = {13'd432, 9'd51};
      6'd19: {value, slope} = {13'd381, 9'd45};
      6'd20: {value, slope} = {13'd336, 9'd39};
      6'd21: {value, slope} = {13'd297, 9'd35};
      6'd22: {value, slope} = {13'd262, 9'd31};
      6'd23: {value, slope} = {13'd231, 9'd27};
      6'd24: {value, slope} = {13'd204, 9'd24};
      6'd25: {value, slope} = {13'd180, 9'd21};
      6'd26: {value, slope} = {13'd159, 9'd19};
      6'd27: {value, slope} = {13'd140, 9'd16};
      6'd28: {value, slope} = {13'd124, 9'd15};
      6'd29: {value, slope} = {13'd109, 9'd13};
      6'd30: {value, slope} = {13'd96, 9'd11};
      6'd31: {value, slope} = {13'd85, 9'd10};
      6'd32: {value, slope} = {13'd75, 9'd9};
      6'd33: {value, slope} = {13'd66, 9'd8};
      6'd34: {value, slope} = {13'd58, 9'd6};
      6'd35: {value, slope} = {13'd52, 9'd6};
      6'd36: {value, slope} = {13'd46, 9'd6};
      6'd37: {value, slope} = {13'd40, 9'd5};
      6'd38: {value, slope} = {13'd35, 9'd4};
      6'd39: {value, slope} = {13'd31, 9'd3};
      6'd40: {value, slope} = {13'd28, 9'd4};
      6'd41: {value, slope} = {13'd24, 9'd3};
      6'd42: {value, slope} = {13'd21, 9'd2};
      6'd43: {value, slope} = {13'd19, 9'd2};
      6'd44: {value, slope} = {13'd17, 9'd2};
      6'd45: {value, slope} = {13'd15, 9'd2};
      6'd46: {value, slope} = {13'd13, 9'd1};
      6'd47: {value, slope} = {13'd12, 9'd2};
      6'd48: {value, slope} = {13'd10, 9'd1};
      6'd49: {value, slope} = {13'd9, 9'd1};
      6'd50: {value, slope} = {13'd8, 9'd1};
      6'd51: {value, slope} = {13'd7, 9'd1};
      6'd52: {value, slope} = {13'd6, 9'd1};
      6'd53: {value, slope} = {13'd5, 9'd0};
      6'd54: {value, slope} = {13'd5, 9'd1};
      6'd55: {value, slope} = {13'd4, 9'd0};
      6'd56: {value, slope} = {13'd4, 9'd1};
      6'd57: {value, slope} = {13'd3, 9'd0};
      6'd58: {value, slope} = {13'd3, 9'd0};
      6'd59: {value, slope} = {13'd3, 9'd1};
      6'd60: {value, slope} = {13'd2, 9'd0};
      6'd61: {value, slope} = {13'd2, 9'd0};
      6'd62: {value, slope} = {13'd2, 9'd0};
      default: {value, slope} = {13'd2, 9'd1};
    endcase
  end

endmodule
