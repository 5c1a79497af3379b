// Reciprocal seed table

module xtc_recip_seed (
  input  logic [5:0]  index,
  output logic [15:0] seed
);

  always_comb begin
    case (index)
      6'd0 : seed = 16'd65028;
      6'd1 : seed = 16'd64035;
      6'd2 : seed = 16'd63072;
      6'd3 : seed = 16'd62138;
      6'd4 : seed = 16'd61231;
      6'd5 : seed = 16'd60350;
      6'd6 : seed = 16'd59494;
      6'd7 : seed = 16'd58662;
      6'd8 : seed = 16'd57852;
      6'd9 : seed = 16'd57065;
      6'd10: seed = 16'd56299;
      6'd11: seed = 16'd55554;
      6'd12: seed = 16'd54828;
      6'd13: seed = 16'd54120;
      6'd14: seed = 16'd53431;
      6'd15: seed = 16'd52759;
      6'd16: seed = 16'd52103;
      6'd17: seed = 16'd51464;
      6'd18: seed = 16'd50840;
      6'd19: seed = 16'd50231;
      6'd20: seed = 16'd49637;
      6'd21: seed = 16'd49056;
      6'd22: seed = 16'd48489;
      6'd23: seed = 16'd47935;
      6'd24: seed = 16'd47393;
      6'd25: seed = 16'd46864;
      6'd26: seed = 16'd46346;
      6'd27: seed = 16'd45839;
      6'd28: seed = 16'd45344;
      6'd29: seed = 16'd44859;
      6'd30: seed = 16'd44384;
      6'd31: seed = 16'd43919;
      6'd32: seed = 16'd43464;
      6'd33: seed = 16'd43019;
      6'd34: seed = 16'd42582;
      6'd35: seed = 16'd42154;
      6'd36: seed = 16'd41734;
      6'd37: seed = 16'd41323;
      6'd38: seed = 16'd40920;
      6'd39: seed = 16'd40525;
      6'd40: seed = 16'd40137;
      6'd41: seed = 16'd39756;
      6'd42: seed = 16'd39383;
      6'd43: seed = 16'd39017;
      6'd44: seed = 16'd38657;
      6'd45: seed = 16'd38304;
      6'd46: seed = 16'd37958;
      6'd47: seed = 16'd37617;
      6'd48: seed = 16'd37283;
      6'd49: seed = 16'd36954;
      6'd50: seed = 16'd36631;
      6'd51: seed = 16'd36314;
      6'd52: seed = 16'd36003;
      6'd53: seed = 16'd35696;
      6'd54: seed = 16'd35395;
      6'd55: seed = 16'd35099;
      6'd56: seed = 16'd34808;
      6'd57: seed = 16'd34521;
      6'd58: seed = 16'd34239;
      6'd59: seed = 16'd33962;
      6'd60: seed = 16'd33689;
      6'd61: seed = 16'd33421;
      6'd62: seed = 16'd33157;
      6'd63: seed = 16'd32897;
    endcase
  end

endmodule
