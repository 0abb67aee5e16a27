// Quarter-wave sine, round(1024 sin(2 pi index / 256)) for index 0 to 64
module heq_sine_table (
    input  wire [6:0]  index,
    output reg  [10:0] value
);

    always @(*) begin
        case (index)
            7'd0: value = 11'd0;
            7'd1: value = 11'd25;
            7'd2: value = 11'd50;
            7'd3: value = 11'd75;
            7'd4: value = 11'd100;
            7'd5: value = 11'd125;
            7'd6: value = 11'd150;
            7'd7: value = 11'd175;
            7'd8: value = 11'd200;
            7'd9: value = 11'd224;
            7'd10: value = 11'd249;
            7'd11: value = 11'd273;
            7'd12: value = 11'd297;
            7'd13: value = 11'd321;
            7'd14: value = 11'd345;
            7'd15: value = 11'd369;
            7'd16: value = 11'd392;
            7'd17: value = 11'd415;
            7'd18: value = 11'd438;
            7'd19: value = 11'd460;
            7'd20: value = 11'd483;
            7'd21: value = 11'd505;
            7'd22: value = 11'd526;
            7'd23: value = 11'd548;
            7'd24: value = 11'd569;
            7'd25: value = 11'd590;
            7'd26: value = 11'd610;
            7'd27: value = 11'd630;
            7'd28: value = 11'd650;
            7'd29: value = 11'd669;
            7'd30: value = 11'd688;
            7'd31: value = 11'd706;
            7'd32: value = 11'd724;
            7'd33: value = 11'd742;
            7'd34: value = 11'd759;
            7'd35: value = 11'd775;
            7'd36: value = 11'd792;
            7'd37: value = 11'd807;
            7'd38: value = 11'd822;
            7'd39: value = 11'd837;
            7'd40: value = 11'd851;
            7'd41: value = 11'd865;
            7'd42: value = 11'd878;
            7'd43: value = 11'd891;
            7'd44: value = 11'd903;
            7'd45: value = 11'd915;
            7'd46: value = 11'd926;
            7'd47: value = 11'd936;
            7'd48: value = 11'd946;
            7'd49: value = 11'd955;
            7'd50: value = 11'd964;
            7'd51: value = 11'd972;
            7'd52: value = 11'd980;
            7'd53: value = 11'd987;
            7'd54: value = 11'd993;
            7'd55: value = 11'd999;
            7'd56: value = 11'd1004;
            7'd57: value = 11'd1009;
            7'd58: value = 11'd1013;
            7'd59: value = 11'd1016;
            7'd60: value = 11'd1019;
            7'd61: value = 11'd1021;
            7'd62: value = 11'd1023;
            7'd63: value = 11'd1024;
            // index 64
            default: value = 11'd1024;
        endcase
    end

endmodule
