// Reciprocal seeds R[i] = ((2^24 div (65 + 2i)) + 1) div 2

module npa_solver_seed_table (
  input  logic [4:0]  index,
  output logic [16:0] seed
);

  always_comb begin
    case (index)
      5'd0:  seed = 17'h1f820;
      5'd1:  seed = 17'h1e913;
      5'd2:  seed = 17'h1dae6;
      5'd3:  seed = 17'h1cd85;
      5'd4:  seed = 17'h1c0e0;
      5'd5:  seed = 17'h1b4e8;
      5'd6:  seed = 17'h1a98f;
      5'd7:  seed = 17'h19ec9;
      5'd8:  seed = 17'h1948b;
      5'd9:  seed = 17'h18acc;
      5'd10: seed = 17'h18182;
      5'd11: seed = 17'h178a5;
      5'd12: seed = 17'h1702e;
      5'd13: seed = 17'h16817;
      5'd14: seed = 17'h16058;
      5'd15: seed = 17'h158ed;
      5'd16: seed = 17'h151d0;
      5'd17: seed = 17'h14afd;
      5'd18: seed = 17'h14470;
      5'd19: seed = 17'h13e23;
      5'd20: seed = 17'h13814;
      5'd21: seed = 17'h1323e;
      5'd22: seed = 17'h12ca0;
      5'd23: seed = 17'h12735;
      5'd24: seed = 17'h121fb;
      5'd25: seed = 17'h11cf0;
      5'd26: seed = 17'h11812;
      5'd27: seed = 17'h1135d;
      5'd28: seed = 17'h10ecf;
      5'd29: seed = 17'h10a68;
      5'd30: seed = 17'h10625;
      5'd31: seed = 17'h10204;
    endcase
  end

endmodule
